# The project's own checks of the final layouts, beside the sign-off command. Each reads what the
# sign-off runs of both levels leave in build/signoff. With CHECK_STAGE=place the timing, scan,
# reset and floorplan checks read the placed layouts instead, and flat timing then reports
# estimates.
CHECK_STAGE ?= final
CHECKS = $(BUILD)/checks
SIGNOFF_OUT = $(BUILD)/signoff
CHECK_CORNERS = SS FF
CHECK_CLOCK_CORNERS = SS TT FF
CHECK_MODES = func shift

ifeq ($(CHECK_STAGE),final)
CHECK_PART_DEF ?= $(BUILD)/mme_part/final/mme_part.def
CHECK_TOP_DEF ?= $(BUILD)/$(TOP_RUN)/final/mme_top.def
CHECK_PART_NETLIST ?= $(SIGNOFF_OUT)/mme_part/layout/final.v
CHECK_TOP_NETLIST ?= $(SIGNOFF_OUT)/$(TOP_RUN)/layout/final.v
check_spef = $(SIGNOFF_OUT)/$(if $(filter mme_top,$(1)),$(TOP_RUN),$(1))/parasitics/$(2).spef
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

# the RTL of the top that the checks read: the patched copy for the ECO'd top
CHECK_RTL_FILES ?= $(if $(filter mme_top_eco,$(TOP_RUN)),$(ECO_RTL_FILES),$(RTL_FILES))
CHECK_RTL_READY = $(if $(filter mme_top_eco,$(TOP_RUN)),$(ECO_SRC)/applied)

CHECK_PART_LEF ?= $(BUILD)/mme_part/abstract/mme_part.lef
CHECK_PART_LIB ?= $(BUILD)/mme_part/abstract/mme_part_WC.lib
CHECK_BUMP_PLAN ?= $(BUILD)/mme_top/reports/bump_plan.txt

.PHONY: check-ir check-floorplan-top check-floorplan-levels

# the kit's sequential Liberty with the clock gate's rising arc always enabled, for the timer
CHECK_SEQ_LIBS = $(CHECKS)/liberty
$(CHECK_SEQ_LIBS)/asap7sc7p5t_SEQ_%.lib: $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(@D)
	@sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@
CHECK_SEQ_FILES = $(foreach vt,RVT LVT SLVT,$(foreach corner,$(sort $(CHECK_CORNERS) $(CHECK_CLOCK_CORNERS)),$(CHECK_SEQ_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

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

# memory test of the whole cluster through the registers. BIST_FAULT=part3.bank5 gives that bank's
# model one faulty bit (BIST_FAULT_KIND sa0, sa1 or x, BIST_FAULT_WORD, BIST_FAULT_BIT), and the
# check must then fail.
BIST_DIR = $(CHECKS)/bist
BIST_THREADS ?= 4
BIST_WALL_SECONDS ?= 600
BIST_PLUSARGS = $(if $(BIST_FAULT),+bist_fault=$(BIST_FAULT)) $(if $(BIST_FAULT_KIND),+bist_fault_kind=$(BIST_FAULT_KIND)) \
  $(if $(BIST_FAULT_WORD),+bist_fault_word=$(BIST_FAULT_WORD)) $(if $(BIST_FAULT_BIT),+bist_fault_bit=$(BIST_FAULT_BIT))
BIST_LOG = $(BIST_DIR)/$(or $(BIST_FAULT),clean).log
BIST_GATE_FILES = $(CHECK_CELL_MODELS) $(BIST_DIR)/own.v scripts/scan_icg.sv $(BIST_DIR)/fakeram_256x64_storage.sv \
  scripts/bist_fakeram.sv $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST) tb/mme_tb_ahb.sv scripts/bist_cluster_tb.sv

# the bench's SRAM model under another name, for the wrapper in scripts/bist_fakeram.sv
$(BIST_DIR)/fakeram_256x64_storage.sv: tb/models/fakeram_256x64.sv
	@mkdir -p $(@D)
	@sed 's/^module fakeram_256x64 /module fakeram_256x64_storage /' $< > $@.new
	@grep -q '^module fakeram_256x64_storage ' $@.new || { echo "BIST FAIL no module fakeram_256x64 in $<"; rm -f $@.new; exit 1; }
	@mv $@.new $@

# the netlists are checked here rather than listed, so that a missing one ends in a FAIL line
$(BIST_DIR)/own.v: $(CHECK_CELL_MODELS) FORCE
	@mkdir -p $(@D)
	@( $(call check_inputs,$(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST)) ) || { echo "BIST FAIL netlist missing"; exit 1; }
	@python3 scripts/cell_models.py --cells $(CHECK_CELL_MODELS) --own mme_part fakeram_256x64 \
	  --output $@ $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST) || { echo "BIST FAIL cell models"; exit 1; }

# static IR drop of the top with each partition's current taken at its M7-to-M6 landings. The
# partition's supply pins are those landings, a rectangle each. The landing analysis first checks
# that every rectangle has an M7 stripe and a V6 via over it in all eight placements, and makes each
# a pin of its own, so that each landing takes an equal share. The calibration run reads the LEF
# unchanged and must give the sign-off's worst nodes.
IR_OWN = $(BUILD)/ir_own
# the layouts the sign-off runs read, which the top's own flow may have replaced since
IR_TOP_DEF ?= $(SIGNOFF_OUT)/$(TOP_RUN)/layout/final.def
IR_PART_DEF ?= $(SIGNOFF_OUT)/mme_part/layout/final.def
IR_BUMPS ?= $(BUILD)/mme_top/reports/bump_sources.toml
IR_TOP_SIGNOFF = $(SIGNOFF_OUT)/$(TOP_RUN)
IR_PART_SIGNOFF = $(SIGNOFF_OUT)/mme_part
IR_LANDINGS = $(IR_OWN)/landings
IR_INPUTS = $(IR_TOP_DEF) $(CHECK_PART_LEF) $(IR_BUMPS) $(IR_TOP_SIGNOFF)/report.json \
  $(IR_PART_SIGNOFF)/report.json $(IR_TOP_SIGNOFF)/power/instances.tsv

.PHONY: ir-calibrate ir-landings ir-landings-run ir-maps

# both rails side by side on two threads each: $(1) folder, $(2) partition LEF
define ir_solve
@mkdir -p $(1)
@( $(call check_inputs,$(IR_INPUTS) $(2)) ) || { echo "ir_landings: FAIL input missing"; exit 1; }
@part_power=$$(python3 scripts/ir_landings.py power --top-report $(IR_TOP_SIGNOFF)/report.json \
  --part-report $(IR_PART_SIGNOFF)/report.json --table $(IR_TOP_SIGNOFF)/power/instances.tsv) \
  || { echo "$$part_power"; exit 1; }; \
export PLATFORM_DIR=$(PLATFORM_DIR) PART_LEF=$(2) DEF=$(IR_TOP_DEF) POWER_TABLE=$(IR_TOP_SIGNOFF)/power/instances.tsv \
  PART_POWER=$$part_power SOURCES=$(IR_BUMPS) OUT_DIR=$(1); \
rm -f $(1)/VDD.voltage.csv $(1)/VSS.voltage.csv; \
$(CHECK_LOCK) sh -c 'NET=VDD openroad -no_splash -no_init -threads 2 -exit scripts/ir_landings.tcl > $(1)/VDD.log 2>&1 & vdd=$$!; \
  NET=VSS openroad -no_splash -no_init -threads 2 -exit scripts/ir_landings.tcl > $(1)/VSS.log 2>&1 & vss=$$!; \
  wait $$vdd; first=$$?; wait $$vss; exit $$(( first | $$? ))'; \
status=$$?; [ $$status -eq 0 ] || echo "ir_landings: FAIL the analysis ended with status $$status"; \
for net in VDD VSS; do \
  grep -q "^ir_landings: done $$net" $(1)/$$net.log || { grep -E "ir_landings: FAIL|ERROR|Error" $(1)/$$net.log | head -5; \
    echo "ir_landings: FAIL $$net did not finish, see $(1)/$$net.log"; status=1; }; \
  grep -E "Worstcase IR drop|Percentage drop" $(1)/$$net.log | sed "s/^/$$net /"; \
done; exit $$status
endef

ir-calibrate:
	$(call ir_solve,$(IR_OWN)/calibration,$(CHECK_PART_LEF))
	@python3 scripts/ir_landings.py calibrate --ir $(IR_OWN)/calibration --report $(IR_TOP_SIGNOFF)/report.json

# The layouts are not prerequisites, because their own rules would rebuild them. The solve is
# skipped only while its result is newer than every input.
ir-landings:
	@( $(call check_inputs,$(IR_INPUTS)) ) || { echo "ir_landings: FAIL input missing"; exit 1; }
	@if [ -s $(IR_LANDINGS)/drops.json ] && [ -z "$$(find $(IR_INPUTS) scripts/ir_landings.tcl scripts/ir_landings.py \
	  -newer $(IR_LANDINGS)/drops.json)" ]; then echo "ir_landings: $(IR_LANDINGS)/drops.json is up to date"; \
	else $(MAKE) --no-print-directory ir-landings-run; fi

ir-landings-run:
	@mkdir -p $(IR_LANDINGS)
	@rm -f $(IR_LANDINGS)/drops.json
	@python3 scripts/ir_landings.py lef --lef $(CHECK_PART_LEF) --top-def $(IR_TOP_DEF) --split pins \
	  --output $(IR_LANDINGS)/mme_part.lef --table $(IR_LANDINGS)/straps.json
	$(call ir_solve,$(IR_LANDINGS),$(IR_LANDINGS)/mme_part.lef)
	@python3 scripts/ir_landings.py report --ir $(IR_LANDINGS) --table $(IR_LANDINGS)/straps.json \
	  --lef $(IR_LANDINGS)/mme_part.lef --top-def $(IR_TOP_DEF) --part-report $(IR_PART_SIGNOFF)/report.json \
	  --run landings --output $(IR_LANDINGS)/drops.json

# drop maps of both rails and levels at 1.25 times the power, titled with the sign-off runs named in
# IR_RUN (the top) and IR_PART_RUN (the partition), each scaled to its level's share of the budget
ir-maps: ir-landings
	@test -n "$(IR_RUN)" -a -n "$(IR_PART_RUN)" || { echo "ir_maps: FAIL name the sign-off runs, as IR_RUN=top_signoff_5 IR_PART_RUN=signoff_partition_4"; exit 1; }
	@status=0; for rail in VDD VSS; do \
	  python3 scripts/ir_maps.py --voltage $(IR_TOP_SIGNOFF)/ir/$$rail.voltage.csv --landings $(IR_LANDINGS)/$$rail.voltage.csv \
	    --rail $$rail --level mme_top --def $(IR_TOP_DEF) --lef $(CHECK_PART_LEF) --run $(IR_RUN) --limit-pct 1.75 \
	    --output $(IR_OWN)/maps/mme_top_$$rail.png || status=1; \
	  python3 scripts/ir_maps.py --voltage $(IR_PART_SIGNOFF)/ir/$$rail.voltage.csv --rail $$rail --level mme_part \
	    --def $(IR_PART_DEF) --run $(IR_PART_RUN) --limit-pct 1.25 --output $(IR_OWN)/maps/mme_part_$$rail.png || status=1; \
	done; exit $$status

# drop of every partition instance (the top's at its landings plus its own) and of the top's logic,
# at 1.25 times the peak power, once the sign-off analysis's own files show every partition terminal
# on a landing
check-ir: ir-landings
	@python3 scripts/ir_landings.py report --ir $(IR_TOP_SIGNOFF)/ir --table $(IR_LANDINGS)/straps.json \
	  --lef $(CHECK_PART_LEF) --top-def $(IR_TOP_DEF) --part-report $(IR_PART_SIGNOFF)/report.json \
	  --run sign-off --terminals one --output $(IR_OWN)/signoff_landings.json > $(IR_OWN)/signoff_landings.log \
	  || { cat $(IR_OWN)/signoff_landings.log; exit 1; }
	@echo "ir_landings: the sign-off analysis takes every partition's current at its pins, one at each landing"
	@python3 scripts/ir_instances.py --top-ir $(IR_TOP_SIGNOFF)/ir --part-ir $(IR_PART_SIGNOFF)/ir \
	  --landings $(IR_LANDINGS)/drops.json --report $(IR_TOP_SIGNOFF)/report.json --platform $(PLATFORM_DIR)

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
