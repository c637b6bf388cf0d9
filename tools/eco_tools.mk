# the ECO's steps on laypnr, and the equivalence of its final netlist with the patched RTL on
# eqcheck; the steps and their inputs are in eco/eco.mk

ECO_HOOKS = tools/eco_netlist.tcl tools/eco_route.tcl

.PHONY: eco-run eco-finish eco-equivalence eco-equivalence-run
eco-run:
	$(ORFS) run RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=eco_$(ECO_STEP) \
	  ECO_START_ODB=$(abspath $(ECO_START)) ECO_SCAN=$(abspath $(ECO)/scan.tsv) \
	  ECO_NETLIST=$(abspath $(ECO_NETLIST)) ECO_TARGET=$(abspath $(ECO)/target.v) ECO_RENAMES=$(abspath $(ECO)/renames.tsv) \
	  ECO_NETLIST_HOOK=$(abspath tools/eco_netlist.tcl) ECO_ROUTE_HOOK=$(abspath tools/eco_route.tcl) \
	  ECO_REPORT_DIR=$(abspath $(ECO_REPORTS)) ECO_ODB=$(abspath $(ECO_RESULTS)/5_route.odb) \
	  ECO_SDC=$(abspath $(ECO_RESULTS)/5_route.sdc) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER)

eco-finish:
	$(ORFS) FLOW_VARIANT=eco do-finish do-gds

# the ECO's final netlist against the patched RTL, in functional mode, as for the placed netlists
ECO_EQUIVALENCE = $(ECO)/eqcheck
ECO_EQUIVALENCE_THREADS ?= 6
eco-equivalence: $(ECO_FINAL)/mme_top.def
	$(MAKE) --no-print-directory eco-equivalence-run LEVEL=mme_top

eco-equivalence-run:
	rm -rf $(ECO_EQUIVALENCE)
	mkdir -p $(ECO_EQUIVALENCE)/in
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) RUN_LOG_NAME_STEM=write_netlist \
	  NETLIST_ODB=$(abspath $(ECO_RESULTS)/6_final.odb) NETLIST_OUT=$(abspath $(ECO)/final_full.v) \
	  NETLIST_EQUIVALENCE=$(abspath $(ECO_EQUIVALENCE)/in/net.v)
	gatesyn ref --top mme_top $(addprefix --lib ,$(SYNTH_LIBS)) --blackbox mme_part \
	  --remove-port scan_out -o $(ECO_EQUIVALENCE)/in/ref.v $(ECO_RTL_FILES)
	cp -r $(ECO)/synth/stages $(ECO_EQUIVALENCE)/in/stages
	sed -e "s|@TOP@|mme_top|" -e "s|@CLOCKS@|$(EQUIVALENCE_CLOCKS_mme_top)|" -e "s|@RESETS@|$(EQUIVALENCE_RESETS_mme_top)|" \
	  -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))|" \
	  -e "s|@EXTRA@|$(EQUIVALENCE_EXTRA_mme_top)|" -e "s|@THREADS@|$(ECO_EQUIVALENCE_THREADS)|" tools/eqcheck.job.in > $(ECO_EQUIVALENCE)/job.yaml
	cd "$$(realpath $(ECO_EQUIVALENCE))" && eqcheck --config job.yaml

