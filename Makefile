# a stage is redone when the content of its inputs changes, whatever their dates: each stage has a
# stamp holding the sha256 of its inputs and of the stamp before it, and the stamp is rewritten only
# when that sum changes. The tools themselves are named in tools/tools.mk.

LEVEL ?= mme_part
BUILD ?= build
# threads of the layout steps, pinned for each level, since a layout repeats exactly only at a
# fixed count
NUM_CORES_mme_part = 6
NUM_CORES_mme_top = 8
NUM_CORES ?= $(NUM_CORES_$(LEVEL))
LEVELS = mme_part mme_top
STAGES = synth floorplan place abstract check-floorplan check-placed equivalence early picture \
  cts grt route final views signoff-level

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LEVEL_BUILD = $(BUILD)/$(LEVEL)
STAMPS = $(LEVEL_BUILD)/stamps
SYNTH_DIR = $(LEVEL_BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(LEVEL).v
RESULTS = $(LEVEL_BUILD)/orfs/results/asap7/$(LEVEL)/base
LOGS = $(LEVEL_BUILD)/orfs/logs/asap7/$(LEVEL)/base
REPORTS = $(LEVEL_BUILD)/reports
ABSTRACT = $(LEVEL_BUILD)/abstract
FINAL = $(LEVEL_BUILD)/final
CONFIG = flow/$(LEVEL)/config.mk
comma = ,

RTL_FILES ?= rtl/mme_pkg.sv $(filter-out rtl/mme_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC = constraints/$(LEVEL)_func.sdc
# the sign-off and layout func SDCs and the file that both source
SDC_FUNC_FILES = $(wildcard constraints/$(LEVEL)_func*.sdc)
SDC_SHIFT = constraints/$(LEVEL)_shift.sdc
# the layout's own SDC, as the level's flow settings name it
SDC_LAYOUT := $(shell sed -n 's|^export SDC_FILE *= *$$(ROOT)/||p' $(CONFIG))

# the stock flop map takes DFFHQx4, which has no scan twin, and the platform resets this list,
# so it is given on the flow's command line
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# synthesis reads the slow corner of every threshold voltage that the level's layout loads
VTS := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(CONFIG))
SYNTH_LIBS = $(foreach vt,$(VTS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
# SLVT counts as this much larger than its twins, so that it stays under a quarter of the cells
SYNTH_LEAK_PRICE = 0.04

FLOORPLAN_SCRIPTS = $(wildcard flow/$(LEVEL)/outline.tcl flow/$(LEVEL)/pins.tcl flow/$(LEVEL)/macros.tcl \
  flow/$(LEVEL)/partitions.tcl flow/$(LEVEL)/pdn.tcl flow/$(LEVEL)/supply_pins.tcl) flow/scan_swap.tcl flow/corridors.tcl \
  flow/landings.tcl
PLACE_SCRIPTS = flow/$(LEVEL)/scan_stitch.tcl flow/scan_chains.tcl flow/repair_placed.tcl \
  $(wildcard flow/$(LEVEL)/repair_placed.tcl)
CTS_SCRIPTS = $(wildcard flow/$(LEVEL)/before_tree.tcl flow/$(LEVEL)/after_tree.tcl)
GRT_SCRIPTS = $(wildcard flow/$(LEVEL)/route.mk) $(if $(filter mme_top,$(LEVEL)),tools/clock_routing.tcl)
ROUTE_SCRIPTS = $(wildcard flow/$(LEVEL)/route.mk) $(if $(filter mme_top,$(LEVEL)),tools/eco_routed.tcl,tools/recover_part.tcl)

ifeq ($(LEVEL),mme_part)
SYNTH_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
SYNTH_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SYNTH_BLACKBOXES =
PARTITION_VIEWS =
else
SYNTH_BLACKBOXES = mme_part
PARTITION_VIEWS = $(BUILD)/mme_part/abstract/mme_part.lef $(BUILD)/mme_part/abstract/mme_part_WC.lib \
  $(BUILD)/mme_part/abstract/mme_part_insertion_WC.tcl $(BUILD)/mme_part/abstract/mme_part_insertion_BC.tcl
endif

# the top that the project's own checks and the hand-off views read: the ECO'd top of release 1.3
TOP_RUN ?= mme_top_eco

include eco/eco.mk

.PHONY: bumps $(STAGES) ci-flow partition-views FORCE $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES)))
FORCE:

synth: $(NETLIST)
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.def
abstract: $(ABSTRACT)/$(LEVEL).lef
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(FINAL)/$(LEVEL).def
views: abstract

$(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES))): FORCE
	$(MAKE) $(patsubst $(firstword $(subst -, ,$@))-%,%,$@) LEVEL=$(firstword $(subst -, ,$@))

# $(call stamp,FILES,WORDS)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(LEVEL): $(basename $(@F)) inputs changed"; fi
endef

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC_FILES) tools/synth.tcl,$(LEVEL) $(SYNTH_LIBS) $(SYNTH_LEFS) $(DONT_USE_CELLS) $(SYNTH_BLACKBOXES) $(SYNTH_LEAK_PRICE) $(SYNTH_VERSION))

$(STAMPS)/floorplan.sha: $(NETLIST) $(if $(PARTITION_VIEWS),partition-views) FORCE
	$(call stamp,$(NETLIST) $(PARTITION_VIEWS) $(SDC_FUNC_FILES) $(CONFIG) flow/$(LEVEL)/floorplan.mk $(FLOORPLAN_SCRIPTS),$(DONT_USE_CELLS) $(LAYOUT_VERSION))

$(STAMPS)/place.sha: $(STAMPS)/floorplan.sha FORCE
	$(call stamp,$(STAMPS)/floorplan.sha flow/$(LEVEL)/place.mk $(PLACE_SCRIPTS),)

$(STAMPS)/reports.sha: $(STAMPS)/place.sha FORCE
	$(call stamp,$(STAMPS)/place.sha flow/report_timing.tcl $(SDC_FUNC_FILES) $(SDC_SHIFT),)

$(STAMPS)/cts.sha: $(STAMPS)/place.sha FORCE
	$(call stamp,$(STAMPS)/place.sha $(wildcard flow/$(LEVEL)/cts.mk) $(CTS_SCRIPTS),)

$(STAMPS)/grt.sha: $(STAMPS)/cts.sha FORCE
	$(call stamp,$(STAMPS)/cts.sha $(GRT_SCRIPTS),)

$(STAMPS)/route.sha: $(STAMPS)/grt.sha FORCE
	$(call stamp,$(STAMPS)/grt.sha $(ROUTE_SCRIPTS),)

$(STAMPS)/final.sha: $(STAMPS)/route.sha FORCE
	$(call stamp,$(STAMPS)/route.sha,)

# the partition's views for the fast, typical and slow corners
ABSTRACT_CORNERS = BC TC WC
$(STAMPS)/abstract.sha: $(STAMPS)/final.sha FORCE
	$(call stamp,$(STAMPS)/final.sha flow/abstract.tcl flow/corridors.tcl $(SDC_LAYOUT),$(ABSTRACT_CORNERS))

# the top reads the partition's views, and its placed DEF for the length of the joined scan chains
partition-views:
	$(MAKE) place abstract LEVEL=mme_part

check-floorplan: $(RESULTS)/3_place.def
	LEVEL=$(LEVEL) DEF=$(RESULTS)/3_place.def PARTITION_LEF=$(BUILD)/mme_part/abstract/mme_part.lef \
	openroad -exit -no_splash scripts/check_floorplan.tcl

# the top's bump plan and the sign-off command's supply sources, from its final DEF
bumps: $(FINAL)/mme_top.def
	@mkdir -p $(REPORTS)
	BUMP_DEF=$< BUMP_LEFS=$(BUILD)/mme_part/abstract/mme_part.lef \
	BUMP_PLAN=$(REPORTS)/bump_plan.txt BUMP_SOURCES=$(REPORTS)/bump_sources.toml \
	openroad -exit -no_splash flow/mme_top/bumps.tcl

# the sign-off command's constraint and tap checks on the placed DEF
early: $(RESULTS)/3_place.def $(if $(PARTITION_VIEWS),partition-views)
	flock /tmp/mme-signoff.lock signoff run signoff/$(LEVEL).toml --early $(RESULTS)/3_place.def

# a picture of the placed layout
PICTURE_LEFS_mme_part = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
PICTURE_LEFS_mme_top = $(BUILD)/mme_part/abstract/mme_part.lef
picture: $(RESULTS)/3_place.def
	PICTURE_DEF=$< PICTURE_PNG=$(REPORTS)/place.png QT_QPA_PLATFORM=offscreen \
	PICTURE_LEFS="$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PICTURE_LEFS_$(LEVEL))" \
	openroad -exit -no_splash flow/picture.tcl

# a picture of the routed layout, and the README's pictures of both routed levels, committed with
# this rule as their generator
picture-routed: $(FINAL)/$(LEVEL).def
	PICTURE_DEF=$< PICTURE_PNG=$(REPORTS)/routed.png QT_QPA_PLATFORM=offscreen \
	PICTURE_LEFS="$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PICTURE_LEFS_$(LEVEL))" \
	openroad -exit -no_splash flow/picture.tcl

.PHONY: picture-routed routed-pictures
routed-pictures:
	$(MAKE) picture-routed LEVEL=mme_part
	$(MAKE) picture-routed LEVEL=mme_top
	mkdir -p doc/images
	convert $(BUILD)/mme_part/reports/routed.png -resize 640x doc/images/mme_part_routed.png
	convert $(BUILD)/mme_top/reports/routed.png -resize 900x doc/images/mme_top_routed.png

# the drop maps of both rails and levels at 1.25 times the peak power, committed with this rule as
# their generator; IR_RUN and IR_PART_RUN name the sign-off runs in the pictures
.PHONY: ir-pictures
ir-pictures: ir-maps
	mkdir -p doc/images
	for level in mme_top mme_part; do for rail in VDD VSS; do \
	  cp $(IR_OWN)/maps/$${level}_$$rail.png doc/images/ir_$${level}_$$rail.png || exit 1; \
	done; done

# model checking of the window protocol, outside CI (needs rumur)
.PHONY: model readme-picture
model:
	sh model/murphi/run.sh

# the README's picture of the placed partition, committed with this rule as its generator
readme-picture: picture
	mkdir -p doc/images
	convert $(REPORTS)/place.png -resize 480x doc/images/$(LEVEL)_placed.png

# the placed design in both modes: no unconstrained endpoint, no constraint that matches nothing,
# and every supply pin on its grid
check-placed: $(RESULTS)/3_place.def
	@for mode in func shift; do \
	  if [ -s $(REPORTS)/place/$$mode.check_setup.rpt ]; then cat $(REPORTS)/place/$$mode.check_setup.rpt; exit 1; fi; \
	  if grep -E 'STA-[0-9]+\].*(not found|does nothing|matches nothing)' $(LOGS)/report_place_$$mode.log; then exit 1; fi; \
	done
	$(ORFS) run RUN_SCRIPT=$(abspath flow/check_supply.tcl) RUN_LOG_NAME_STEM=check_supply CHECK_ODB=$(abspath $(RESULTS)/3_place.odb)

# the SRAM's view for power and IR, which every sign-off run reads
SRAM_VIEW = $(BUILD)/views/fakeram_256x64.lib
$(SRAM_VIEW): scripts/sram_view.tcl
	tclsh scripts/sram_view.tcl $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $@

early: $(SRAM_VIEW)

# the whole sign-off of one level's final layout, one heavy run on the machine at a time;
# SIGNOFF_FLAGS=--release adds the release bars to both levels' runs of make signoff
SIGNOFF_CORES ?= 14
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-level
signoff-level: $(FINAL)/$(LEVEL).def $(SRAM_VIEW)
	flock /tmp/mme-signoff.lock signoff run signoff/$(LEVEL).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(LEVEL)

# the ECO'd top's sign-off run
.PHONY: eco-signoff
eco-signoff: $(ECO_FINAL)/mme_top.def $(SRAM_VIEW)
	flock /tmp/mme-signoff.lock signoff run signoff/mme_top_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/mme_top_eco

# both levels to GDS, the ECO on the top, the sign-off runs of the partition and the ECO'd top, and
# the project's own checks
signoff:
	BUILD=$(BUILD) scripts/signoff_all.sh

# continuous integration, with its independent parts side by side under make -j
CI = $(BUILD)/ci
CI_CORES = 4
CI_CORES_mme_top = 6
PART_PLACED = $(BUILD)/mme_part/orfs/results/asap7/mme_part/base/3_place.def
.PHONY: ci ci-model ci-place ci-early-mme_part ci-early-mme_top $(addprefix ci-bench-,$(LEVELS)) ci-bench-mme_top_eco

CI_PARTS = ci-model $(addprefix ci-bench-,$(LEVELS)) ci-bench-mme_top_eco ci-flow ci-early-mme_part ci-early-mme_top
ci: $(SRAM_VIEW)
	$(MAKE) -k -j $(words $(CI_PARTS)) $(CI_PARTS)

ci-model:
	python3 model/test_model.py
	python3 model/check_paper.py

$(addprefix ci-bench-,$(LEVELS)): ci-bench-%: $(SRAM_VIEW)
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants \
	  -j $(or $(CI_CORES_$*),$(CI_CORES)) --out $(CI)/$*

# the ECO's configuration on the patched copy of the RTL and the bench
ci-bench-mme_top_eco: $(SRAM_VIEW) $(ECO_SRC)/applied
	signoff run signoff/mme_top_eco.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI)/mme_top_eco

# the partition through placement, its checks and its equivalence with the RTL
ci-place:
	$(MAKE) LEVEL=mme_part NUM_CORES=$(CI_CORES) $(PART_PLACED)

ci-flow: ci-place
	$(MAKE) -k -j 1 LEVEL=mme_part NUM_CORES=$(CI_CORES) check-floorplan check-placed equivalence

ci-early-mme_part: ci-place $(SRAM_VIEW)
	flock /tmp/mme-signoff.lock signoff run signoff/mme_part.toml --early $(PART_PLACED) --out $(CI)/mme_part.early

# the top is judged on its synthesized netlist, with the partition as a black box
ci-early-mme_top: $(SRAM_VIEW)
	$(MAKE) LEVEL=mme_top NUM_CORES=$(CI_CORES) synth
	flock /tmp/mme-signoff.lock signoff run signoff/mme_top.toml --early $(BUILD)/mme_top/synth/mme_top.v --out $(CI)/mme_top.early

include tools/tools.mk
include scripts/checks.mk
include tools/checks_tools.mk
include tools/handoff.mk
include tools/eco_tools.mk
