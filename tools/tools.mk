# synthesis is gatesyn, layout is OpenROAD-flow-scripts on laypnr, equivalence is eqcheck

LAYPNR := $(shell command -v laypnr)
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(CONFIG)) WORK_HOME=$(abspath $(LEVEL_BUILD)/orfs) \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' PARTITION=$(abspath $(BUILD)/mme_part/abstract)

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis of $(LEVEL), log in $(SYNTH_DIR)/synth.log"
	@DESIGN=$(LEVEL) SYNTH_DIR=$(SYNTH_DIR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES)' \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) RTL_FILES='$(RTL_FILES)' SDC_FILE=$(SDC_FUNC) \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth do-floorplan

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha | $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place

# timing of the placed design in both modes, and its DEF for the open tools
$(RESULTS)/3_place.def: $(STAMPS)/reports.sha | $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_timing.tcl) RUN_LOG_NAME_STEM=report_place_func \
	  REPORT_ODB=$(abspath $(RESULTS)/3_place.odb) REPORT_SDC=$(abspath $(SDC_FUNC)) REPORT_MODE=func \
	  REPORT_DIR=$(abspath $(REPORTS)/place) REPORT_DEF=$(abspath $@)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_timing.tcl) RUN_LOG_NAME_STEM=report_place_shift \
	  REPORT_ODB=$(abspath $(RESULTS)/3_place.odb) REPORT_SDC=$(abspath $(SDC_SHIFT)) REPORT_MODE=shift \
	  REPORT_DIR=$(abspath $(REPORTS)/place)

# the abstract of the placed partition, one corner a session
$(ABSTRACT)/$(LEVEL).lef: $(STAMPS)/abstract.sha | $(RESULTS)/3_place.odb
	@mkdir -p $(ABSTRACT)
	grep -v set_driving_cell $(SDC_FUNC) > $(ABSTRACT)/views.sdc
	for corner in $(ABSTRACT_CORNERS); do \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$$corner CORNER=$$corner \
	    ABSTRACT_ODB=$(abspath $(RESULTS)/3_place.odb) ABSTRACT_SDC=$(abspath $(ABSTRACT)/views.sdc) \
	    ABSTRACT_DIR=$(abspath $(ABSTRACT)) || exit 1; \
	done

# equivalence of the placed netlist with the RTL, in functional mode (scan enable and test mode low)
EQUIVALENCE = $(LEVEL_BUILD)/eqcheck
EQUIVALENCE_CLOCKS_mme_part = 'clk'
EQUIVALENCE_CLOCKS_mme_top = 'clk', 'hclk'
EQUIVALENCE_RESETS_mme_part = rst_n: 0
EQUIVALENCE_RESETS_mme_top = rst_n: 0, hresetn: 0
# the top has two clocks, so glitches and crossings are left to the crossing checks
EQUIVALENCE_EXTRA_mme_top = control_rule: off

equivalence: $(RESULTS)/3_place.odb
	rm -rf $(EQUIVALENCE)
	mkdir -p $(EQUIVALENCE)/in
	$(ORFS) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) RUN_LOG_NAME_STEM=write_netlist \
	  NETLIST_ODB=$(abspath $<) NETLIST_OUT=$(abspath $(RESULTS)/3_place.v) \
	  NETLIST_EQUIVALENCE=$(abspath $(EQUIVALENCE)/in/net.v)
	gatesyn ref --top $(LEVEL) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$(SYNTH_BLACKBOXES)) \
	  --remove-port scan_out -o $(EQUIVALENCE)/in/ref.v $(RTL_FILES)
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE)/in/stages
	sed -e "s|@TOP@|$(LEVEL)|" -e "s|@CLOCKS@|$(EQUIVALENCE_CLOCKS_$(LEVEL))|" -e "s|@RESETS@|$(EQUIVALENCE_RESETS_$(LEVEL))|" \
	  -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))|" \
	  -e "s|@EXTRA@|$(EQUIVALENCE_EXTRA_$(LEVEL))|" -e "s|@THREADS@|$(NUM_CORES)|" tools/eqcheck.job.in > $(EQUIVALENCE)/job.yaml
	cd "$$(realpath $(EQUIVALENCE))" && eqcheck --config job.yaml
