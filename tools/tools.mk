# synthesis is gatesyn, layout is OpenROAD-flow-scripts on laypnr, equivalence is eqcheck

LAYPNR := $(shell command -v laypnr)
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)

# the flow's targets run one after another, also where make runs other work side by side
ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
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

# $(call report_stage,STAGE,ODB): timing of a saved stage in both modes
define report_stage
	for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/report_timing.tcl) RUN_LOG_NAME_STEM=report_$(1)_$$mode \
	    REPORT_ODB=$(abspath $(2)) REPORT_SDC=$(abspath constraints/$(LEVEL))_$$mode.sdc REPORT_MODE=$$mode \
	    REPORT_STAGE=$(1) REPORT_DIR=$(abspath $(REPORTS)/$(1)) || exit 1; \
	done
endef

# clock tree with its timing repair, global route with its repair, detailed route and fill cells
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha | $(RESULTS)/3_place.odb
	$(ORFS) do-cts
	$(call report_stage,cts,$@)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha | $(RESULTS)/4_cts.odb
	$(ORFS) do-grt
	$(call report_stage,grt,$@)

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha | $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call report_stage,route,$@)

# the final database, its DEF and its GDS, where the sign-off configuration finds them
$(FINAL)/$(LEVEL).def: $(STAMPS)/final.sha | $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds
	@mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.gds $(FINAL)/$(LEVEL).gds
	cp $(RESULTS)/6_final.def $@

# the routed partition's views: abstract, Liberty of each corner in a session of its own, netlist,
# parasitics and constraints
$(ABSTRACT)/$(LEVEL).lef: $(STAMPS)/abstract.sha | $(FINAL)/$(LEVEL).def
	@mkdir -p $(ABSTRACT)
	grep -v set_driving_cell $(SDC_LAYOUT) > $(ABSTRACT)/views.sdc
	for corner in $(ABSTRACT_CORNERS); do \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$$corner CORNER=$$corner CORNERS= \
	    ABSTRACT_ODB=$(abspath $(RESULTS)/6_final.odb) ABSTRACT_SDC=$(abspath $(ABSTRACT)/views.sdc) \
	    ABSTRACT_DIR=$(abspath $(ABSTRACT)) || exit 1; \
	done
	cp $(RESULTS)/6_final.v $(ABSTRACT)/$(LEVEL).v
	cp $(RESULTS)/6_final.spef $(ABSTRACT)/$(LEVEL).spef
	cp $(RESULTS)/6_final.sdc $(ABSTRACT)/$(LEVEL).sdc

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
