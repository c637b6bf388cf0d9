# a stage is redone when the content of its inputs changes, whatever their dates: each stage has a
# stamp holding the sha256 of its inputs and of the stamp before it, and the stamp is rewritten only
# when that sum changes. The tools themselves are named in tools/tools.mk.

LEVEL ?= mme_part
BUILD ?= build
NUM_CORES ?= 6
LEVELS = mme_part mme_top
STAGES = synth floorplan place abstract check-floorplan check-placed equivalence early picture

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LEVEL_BUILD = $(BUILD)/$(LEVEL)
STAMPS = $(LEVEL_BUILD)/stamps
SYNTH_DIR = $(LEVEL_BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(LEVEL).v
RESULTS = $(LEVEL_BUILD)/orfs/results/asap7/$(LEVEL)/base
LOGS = $(LEVEL_BUILD)/orfs/logs/asap7/$(LEVEL)/base
REPORTS = $(LEVEL_BUILD)/reports
ABSTRACT = $(LEVEL_BUILD)/abstract
CONFIG = flow/$(LEVEL)/config.mk
comma = ,

RTL_FILES ?= rtl/mme_pkg.sv $(filter-out rtl/mme_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC = constraints/$(LEVEL)_func.sdc
SDC_SHIFT = constraints/$(LEVEL)_shift.sdc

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
  flow/$(LEVEL)/partitions.tcl flow/$(LEVEL)/pdn.tcl) flow/scan_swap.tcl flow/corridors.tcl
PLACE_SCRIPTS = flow/$(LEVEL)/scan_stitch.tcl flow/scan_chains.tcl flow/repair_placed.tcl

ifeq ($(LEVEL),mme_part)
SYNTH_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
SYNTH_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SYNTH_BLACKBOXES =
PARTITION_VIEWS =
else
SYNTH_BLACKBOXES = mme_part
PARTITION_VIEWS = $(BUILD)/mme_part/abstract/mme_part.lef $(BUILD)/mme_part/abstract/mme_part_WC.lib
endif

.PHONY: $(STAGES) ci-flow partition-views FORCE $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES)))
FORCE:

synth: $(NETLIST)
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.def
abstract: $(ABSTRACT)/$(LEVEL).lef

$(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES))): FORCE
	$(MAKE) $(patsubst $(firstword $(subst -, ,$@))-%,%,$@) LEVEL=$(firstword $(subst -, ,$@))

# $(call stamp,FILES,WORDS)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(LEVEL): $(basename $(@F)) inputs changed"; fi
endef

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl,$(LEVEL) $(SYNTH_LIBS) $(SYNTH_LEFS) $(DONT_USE_CELLS) $(SYNTH_BLACKBOXES) $(SYNTH_LEAK_PRICE) $(SYNTH_VERSION))

$(STAMPS)/floorplan.sha: $(NETLIST) $(if $(PARTITION_VIEWS),partition-views) FORCE
	$(call stamp,$(NETLIST) $(PARTITION_VIEWS) $(SDC_FUNC) $(CONFIG) flow/$(LEVEL)/floorplan.mk $(FLOORPLAN_SCRIPTS),$(DONT_USE_CELLS) $(LAYOUT_VERSION))

$(STAMPS)/place.sha: $(STAMPS)/floorplan.sha FORCE
	$(call stamp,$(STAMPS)/floorplan.sha flow/$(LEVEL)/place.mk $(PLACE_SCRIPTS),)

$(STAMPS)/reports.sha: $(STAMPS)/place.sha FORCE
	$(call stamp,$(STAMPS)/place.sha flow/report_timing.tcl $(SDC_FUNC) $(SDC_SHIFT),)

# the partition's views for the fast, typical and slow corners
ABSTRACT_CORNERS = BC TC WC
$(STAMPS)/abstract.sha: $(STAMPS)/place.sha FORCE
	$(call stamp,$(STAMPS)/place.sha flow/abstract.tcl,$(ABSTRACT_CORNERS))

partition-views:
	$(MAKE) abstract LEVEL=mme_part

check-floorplan: $(RESULTS)/3_place.def
	LEVEL=$(LEVEL) DEF=$(RESULTS)/3_place.def PARTITION_LEF=$(BUILD)/mme_part/abstract/mme_part.lef \
	openroad -exit -no_splash scripts/check_floorplan.tcl

# the sign-off command's constraint and tap checks on the placed DEF
early: $(RESULTS)/3_place.def $(if $(PARTITION_VIEWS),partition-views)
	signoff run signoff/$(LEVEL).toml --early $(RESULTS)/3_place.def

# a picture of the placed layout
PICTURE_LEFS_mme_part = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
PICTURE_LEFS_mme_top = $(BUILD)/mme_part/abstract/mme_part.lef
picture: $(RESULTS)/3_place.def
	PICTURE_DEF=$< PICTURE_PNG=$(REPORTS)/place.png QT_QPA_PLATFORM=offscreen \
	PICTURE_LEFS="$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PICTURE_LEFS_$(LEVEL))" \
	openroad -exit -no_splash flow/picture.tcl

# the placed design in both modes: no unconstrained endpoint, no constraint that matches nothing,
# and every supply pin on its grid
check-placed: $(RESULTS)/3_place.def
	@for mode in func shift; do \
	  if [ -s $(REPORTS)/place/$$mode.check_setup.rpt ]; then cat $(REPORTS)/place/$$mode.check_setup.rpt; exit 1; fi; \
	  if grep -E 'STA-[0-9]+\].*(not found|does nothing|matches nothing)' $(LOGS)/report_place_$$mode.log; then exit 1; fi; \
	done
	$(ORFS) run RUN_SCRIPT=$(abspath flow/check_supply.tcl) RUN_LOG_NAME_STEM=check_supply CHECK_ODB=$(abspath $(RESULTS)/3_place.odb)

# continuous integration: the partition through placement, its checks and its equivalence with the RTL
ci-flow:
	$(MAKE) -k LEVEL=mme_part place check-floorplan check-placed equivalence

include tools/tools.mk
