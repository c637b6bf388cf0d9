# The project's own checks of the final layouts, beside the sign-off command. Each reads what the
# sign-off runs of both levels leave in build/signoff. With CHECK_STAGE=place the timing, scan,
# reset and floorplan checks read the placed layouts instead, and flat timing then reports
# estimates.
CHECK_STAGE ?= final
CHECKS = $(BUILD)/checks
SIGNOFF_OUT = $(BUILD)/signoff
CHECK_CORNERS = SS FF
CHECK_MODES = func shift

ifeq ($(CHECK_STAGE),final)
CHECK_PART_DEF ?= $(BUILD)/mme_part/final/mme_part.def
CHECK_TOP_DEF ?= $(BUILD)/mme_top/final/mme_top.def
CHECK_PART_NETLIST ?= $(SIGNOFF_OUT)/mme_part/layout/final.v
CHECK_TOP_NETLIST ?= $(SIGNOFF_OUT)/mme_top/layout/final.v
check_spef = $(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef
CHECK_PARASITICS = extracted
else ifeq ($(CHECK_STAGE),place)
CHECK_PART_DEF ?= $(BUILD)/mme_part/orfs/results/asap7/mme_part/base/3_place.def
CHECK_TOP_DEF ?= $(BUILD)/mme_top/orfs/results/asap7/mme_top/base/3_place.def
CHECK_PART_NETLIST ?= $(CHECKS)/estimate/mme_part.v
CHECK_TOP_NETLIST ?= $(CHECKS)/estimate/mme_top.v
check_spef = $(CHECKS)/estimate/$(1).spef
CHECK_PARASITICS = estimate
else
$(error CHECK_STAGE is final or place)
endif

CHECK_PART_LEF ?= $(BUILD)/mme_part/abstract/mme_part.lef
CHECK_PART_LIB ?= $(BUILD)/mme_part/abstract/mme_part_WC.lib
CHECK_BUMP_PLAN ?= $(BUILD)/mme_top/reports/bump_plan.txt

.PHONY: check-ir check-floorplan-top check-floorplan-levels

# the kit's sequential Liberty with the clock gate's rising arc always enabled, for the timer
CHECK_SEQ_LIBS = $(CHECKS)/liberty
$(CHECK_SEQ_LIBS)/asap7sc7p5t_SEQ_%.lib: $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(@D)
	@sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@
CHECK_SEQ_FILES = $(foreach vt,RVT LVT SLVT,$(foreach corner,$(CHECK_CORNERS),$(CHECK_SEQ_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

# functional models of every cell from the kit's Liberty, for the netlist simulations
CHECK_CELL_MODELS = $(CHECKS)/cells/cells.v
$(CHECK_CELL_MODELS):
	@mkdir -p $(@D)
	@yosys -q -p "$(foreach family,INVBUF SIMPLE AO OA SEQ,$(foreach vt,RVT LVT SLVT,read_liberty -ignore_miss_func \
	  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_TT_nldm_2*.lib*);)) write_verilog -noattr $@"

# clock gates and physical cells, which the Liberty models leave out
CHECK_OWN_MODELS = $(CHECKS)/cells/own.v
$(CHECK_OWN_MODELS): $(CHECK_CELL_MODELS) $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST) FORCE
	@python3 scripts/cell_models.py --cells $(CHECK_CELL_MODELS) --own mme_part fakeram_256x64 \
	  --output $(CHECK_OWN_MODELS) $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST)
CHECK_GATE_FILES = $(CHECK_CELL_MODELS) $(CHECK_OWN_MODELS) scripts/scan_icg.sv tb/models/fakeram_256x64.sv \
  $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST)

# static IR drop of every partition instance and of the top's logic at 1.25 times the peak power
check-ir:
	python3 scripts/ir_instances.py --top-ir $(SIGNOFF_OUT)/mme_top/ir --part-ir $(SIGNOFF_OUT)/mme_part/ir \
	  --report $(SIGNOFF_OUT)/mme_top/report.json --platform $(PLATFORM_DIR)

# utilization, Vt mix, partition grid, channels, M6 corridors and bumps of both levels, then the
# clock trees of the whole cluster
check-floorplan-top:
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan-levels || status=1; \
	$(MAKE) --no-print-directory check-clock-tree || status=1; \
	exit $$status

check-floorplan-levels:
	@mkdir -p $(CHECKS)/floorplan
	@rm -f $(CHECKS)/floorplan/corridors.txt
	@LEVEL=mme_part DEF=$(CHECK_PART_DEF) MACRO_LEFS=$(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	CORRIDORS=$(CHECKS)/floorplan/corridors.txt \
	openroad -exit -no_splash scripts/check_floorplan_top.tcl > $(CHECKS)/floorplan/mme_part.log 2>&1; \
	status=$$?; grep -E '^(ok|FAIL) |^check_floorplan_top' $(CHECKS)/floorplan/mme_part.log; \
	LEVEL=mme_top DEF=$(CHECK_TOP_DEF) MACRO_LEFS=$(CHECK_PART_LEF) \
	CORRIDORS=$(CHECKS)/floorplan/corridors.txt BUMP_PLAN=$(CHECK_BUMP_PLAN) \
	openroad -exit -no_splash scripts/check_floorplan_top.tcl > $(CHECKS)/floorplan/mme_top.log 2>&1 || status=1; \
	grep -E '^(ok|FAIL) |^check_floorplan_top' $(CHECKS)/floorplan/mme_top.log; \
	exit $$status
