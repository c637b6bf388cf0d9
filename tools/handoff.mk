# the views that chip integration receives, written from the final layouts of both levels and
# their sign-off runs, and the check that times them in clean sessions of the open timer

HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)_work
HANDOFF_LEVELS = mme_part mme_top
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_JOBS ?= 4
HANDOFF_TIMEOUT ?= 1800
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# the flow names the partition's corners after the cell libraries it read
HANDOFF_FLOW_CORNER_SS = WC
HANDOFF_FLOW_CORNER_TT = TC
HANDOFF_FLOW_CORNER_FF = BC

# Inputs go by absolute path. Make then takes them as plain files, whereas under their own names
# the final DEF and the partition's abstract are targets whose stamps would redo synthesis and
# layout wherever an input has changed since.
HANDOFF_ABSTRACT ?= $(abspath $(BUILD)/mme_part/abstract)
# the top's views come from the ECO'd top and its sign-off run
HANDOFF_DEF_mme_top ?= $(abspath $(BUILD)/$(TOP_RUN)/final/mme_top.def)
HANDOFF_GDS_mme_top ?= $(abspath $(BUILD)/$(TOP_RUN)/final/mme_top.gds)
HANDOFF_NETLIST_mme_top ?= $(abspath $(if $(filter mme_top_eco,$(TOP_RUN)),$(BUILD)/mme_top_eco/final/mme_top.v,\
  $(BUILD)/mme_top/orfs/results/asap7/mme_top/base/6_final.v))
HANDOFF_SIGNOFF_mme_top ?= $(abspath $(BUILD)/signoff/$(TOP_RUN))
HANDOFF_STAMP_mme_part = $(BUILD)/mme_part/stamps/final.sha
HANDOFF_STAMP_mme_top = $(if $(filter mme_top_eco,$(TOP_RUN)),$(ECO_STAMPS)/eco.sha,$(BUILD)/mme_top/stamps/final.sha)
HANDOFF_FOLDER_mme_part = mme_part
HANDOFF_FOLDER_mme_top = $(TOP_RUN)
$(foreach level,$(HANDOFF_LEVELS),$(eval HANDOFF_DEF_$(level) ?= $(abspath $(BUILD)/$(level)/final/$(level).def)))
$(foreach level,$(HANDOFF_LEVELS),$(eval HANDOFF_GDS_$(level) ?= $(abspath $(BUILD)/$(level)/final/$(level).gds)))
$(foreach level,$(HANDOFF_LEVELS),$(eval HANDOFF_NETLIST_$(level) ?= \
  $(abspath $(BUILD)/$(level)/orfs/results/asap7/$(level)/base/6_final.v)))
$(foreach level,$(HANDOFF_LEVELS),$(eval HANDOFF_SIGNOFF_$(level) ?= $(abspath $(BUILD)/signoff/$(level))))

# cell libraries of a corner, with the sequential ones from the copies below
handoff_cell_libs = $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(HANDOFF_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
HANDOFF_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
handoff_macro_libs_mme_part = $(HANDOFF_SRAM_LIB)
handoff_macro_libs_mme_top = $(HANDOFF)/mme_part/mme_part_$(1).lib
handoff_libs = $(call handoff_cell_libs,$(2)) $(call handoff_macro_libs_$(1),$(2))

HANDOFF_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_MACRO_LEFS_mme_part = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
HANDOFF_MACRO_LEFS_mme_top = $(HANDOFF)/mme_part/mme_part.lef

HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc))))

# $(call handoff_run,LOG,COMMAND): a session with a time limit, its log kept and shown on failure.
# A net of the parasitics that the layout lacks, or the reverse, is only a warning of the timer.
handoff_run = timeout $(HANDOFF_TIMEOUT) $(2) > $(1) 2>&1 || { tail -20 $(1); echo "FAIL $(1)"; exit 1; }; \
  if grep -m 5 -E 'STA-(1650|3366)' $(1); then echo "FAIL $(1): the parasitics do not fit the layout"; exit 1; fi

# the level's final layout must be the one that its sign-off run read, with that run's parasitics
handoff_recorded_mme_top = build/mme_part/abstract/mme_part.lef=$(HANDOFF_ABSTRACT)/mme_part.lef \
  $(foreach corner,$(HANDOFF_CORNERS),build/mme_part/abstract/mme_part_$(HANDOFF_FLOW_CORNER_$(corner)).lib=$(HANDOFF_ABSTRACT)/mme_part_$(HANDOFF_FLOW_CORNER_$(corner)).lib)
define handoff_inputs
status=0; for level in $(HANDOFF_LEVELS); do \
	  case $$level in \
	    mme_part) layout=$(HANDOFF_DEF_mme_part) gds=$(HANDOFF_GDS_mme_part) netlist=$(HANDOFF_NETLIST_mme_part) signoff=$(HANDOFF_SIGNOFF_mme_part) \
	      stamp=$(HANDOFF_STAMP_mme_part) folder=$(HANDOFF_FOLDER_mme_part) extra= ;; \
	    mme_top) layout=$(HANDOFF_DEF_mme_top) gds=$(HANDOFF_GDS_mme_top) netlist=$(HANDOFF_NETLIST_mme_top) signoff=$(HANDOFF_SIGNOFF_mme_top) \
	      stamp=$(HANDOFF_STAMP_mme_top) folder=$(HANDOFF_FOLDER_mme_top) extra='$(handoff_recorded_mme_top)' ;; \
	  esac; \
	  python3 scripts/check_handoff_inputs.py --level $$level --def $$layout --netlist $$netlist \
	    --spef $(foreach corner,$(HANDOFF_CORNERS),$$signoff/parasitics/$(corner).spef) --report $$signoff/report.json \
	    --stamp $$stamp \
	    --recorded build/$$folder/final/$$level.def=$$layout build/$$folder/final/$$level.gds=$$gds $$extra || status=1; \
	done; exit $$status
endef

.PHONY: handoff handoff-files check-handoff
handoff:
	@$(handoff_inputs)
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-files
	@echo "inputs again, in case a layout changed meanwhile"
	@$(handoff_inputs)
	@cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) > manifest.sha256
	@sha256sum $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DEF_$(level)) $(HANDOFF_GDS_$(level)) $(HANDOFF_NETLIST_$(level)) \
	  $(HANDOFF_SIGNOFF_$(level))/report.json) > $(HANDOFF)/inputs.sha256
	@echo "hand-off views in $(HANDOFF), sums in manifest.sha256 and inputs.sha256"

handoff-files: $(HANDOFF_FILES)

# The kit's sequential cells, with the clock gate's rising arc always enabled, as sign-off times
# it. The kit disables that arc where the gate's enable or test enable is held high.
$(HANDOFF_WORK)/liberty/asap7sc7p5t_SEQ_%.lib: $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(@D)
	@sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@.new
	@if cmp -s $< $@.new; then echo "FAIL no clock gate arc to enable in $<"; rm $@.new; exit 1; fi
	@mv $@.new $@

# partition: the abstract and timing models that the top was laid out and signed off with
$(HANDOFF)/mme_part/mme_part.lef: $(HANDOFF_ABSTRACT)/mme_part.lef
	@mkdir -p $(@D)
	cp $< $@
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF)/mme_part/mme_part_$(corner).lib: \
  $(HANDOFF_ABSTRACT)/mme_part_$(HANDOFF_FLOW_CORNER_$(corner)).lib ; @mkdir -p $$(@D) && cp $$< $$@))
$(HANDOFF)/mme_part/mme_part.gds: $(HANDOFF_GDS_mme_part)
	@mkdir -p $(@D)
	cp $< $@

# top: the partition's layout merged into its GDS, and its own abstract and timing models
$(HANDOFF)/mme_top/mme_top.gds: $(HANDOFF_GDS_mme_top) $(HANDOFF)/mme_part/mme_part.gds flow/handoff_gds.py
	@mkdir -p $(@D) $(HANDOFF_WORK)/mme_top
	$(call handoff_run,$(HANDOFF_WORK)/mme_top/gds.log,$(HANDOFF_PYTHON) flow/handoff_gds.py \
	  --top $< --partition $(HANDOFF)/mme_part/mme_part.gds --output $@.new)
	@cat $(HANDOFF_WORK)/mme_top/gds.log
	@mv $@.new $@

$(HANDOFF_WORK)/mme_top/layout.odb: $(HANDOFF_DEF_mme_top) $(HANDOFF_MACRO_LEFS_mme_top) flow/handoff_db.tcl
	@mkdir -p $(@D)
	$(call handoff_run,$(@:.odb=.log),env HANDOFF_LEFS='$(HANDOFF_LEFS) $(HANDOFF_MACRO_LEFS_mme_top)' HANDOFF_DEF=$< \
	  HANDOFF_DB=$@ laypnr -threads 1 -no_splash -exit flow/handoff_db.tcl)

$(HANDOFF)/mme_top/mme_top.lef: $(HANDOFF_WORK)/mme_top/layout.odb flow/handoff_lef.tcl flow/corridors.tcl flow/mme_top/geometry.tcl
	$(call handoff_run,$(HANDOFF_WORK)/mme_top/lef.log,env HANDOFF_ODB=$< HANDOFF_LEF=$@ \
	  laypnr -threads 1 -no_splash -exit flow/handoff_lef.tcl)

# the layout's SDC without set_driving_cell, which the timing model would count into every arc
$(HANDOFF_WORK)/model/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@
HANDOFF_MODEL_SDC = $(HANDOFF_WORK)/model/mme_top_func_layout.sdc $(HANDOFF_WORK)/model/mme_top_func_budgets.sdc

define handoff_top_lib
$(HANDOFF)/mme_top/mme_top_$(1).lib: $(HANDOFF_WORK)/mme_top/layout.odb $(HANDOFF)/mme_top/mme_top_$(1).spef \
  $(call handoff_libs,mme_top,$(1)) $(HANDOFF_MODEL_SDC) flow/handoff_views.tcl
	$$(call handoff_run,$(HANDOFF_WORK)/mme_top/lib_$(1).log,env HANDOFF_LIBS='$(call handoff_libs,mme_top,$(1))' \
	  HANDOFF_ODB=$(HANDOFF_WORK)/mme_top/layout.odb HANDOFF_SPEF=$(HANDOFF)/mme_top/mme_top_$(1).spef \
	  CONSTRAINTS_DIR=$(HANDOFF_WORK)/model HANDOFF_SDC=$(HANDOFF_WORK)/model/mme_top_func_layout.sdc \
	  HANDOFF_LIB=$$@ laypnr -threads 1 -no_splash -exit flow/handoff_views.tcl)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_lib,$(corner))))

# both levels: netlist, the sign-off run's parasitics, and the constraints of each mode and corner
# resolved by OpenROAD on the final DEF, as sign-off reads the layout. laypnr's clock arrivals lie
# some 0.05 ps from OpenROAD's, enough for it to choose another reference register for clk at SS.
define handoff_level
$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_NETLIST_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF_SIGNOFF_$(1))/parasitics/%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_WORK)/$(1)/open.odb: $(HANDOFF_DEF_$(1)) $(HANDOFF_MACRO_LEFS_$(1)) flow/handoff_db.tcl
	@mkdir -p $$(@D)
	$$(call handoff_run,$$(@:.odb=.log),env HANDOFF_LEFS='$(HANDOFF_LEFS) $(HANDOFF_MACRO_LEFS_$(1))' HANDOFF_DEF=$$< \
	  HANDOFF_DB=$$@ openroad -threads 1 -no_splash -exit flow/handoff_db.tcl)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_WORK)/$(1)/open.odb $(HANDOFF)/$(1)/$(1)_$(3).spef $(HANDOFF)/$(1)/$(1).v \
  $(call handoff_libs,$(1),$(3)) $(wildcard constraints/$(1)_*.sdc) flow/handoff_sdc.tcl scripts/check_handoff_sdc.py
	$$(call handoff_run,$(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log,env HANDOFF_LIBS='$(call handoff_libs,$(1),$(3))' \
	  HANDOFF_DB=$(HANDOFF_WORK)/$(1)/open.odb HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef \
	  HANDOFF_SDC=constraints/$(1)_$(2).sdc HANDOFF_OUT=$$@.new openroad -threads 1 -no_splash -exit flow/handoff_sdc.tcl)
	python3 scripts/check_handoff_sdc.py --sdc $$@.new --level $(1) --mode $(2) --corner $(3) \
	  --signoff $(HANDOFF_SIGNOFF_$(1)) --netlist $(HANDOFF)/$(1)/$(1).v
	@mv $$@.new $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# Every level, mode and corner in a clean session of OpenSTA, the top with the delivered partition
# models. Sign-off times in the same timer from the same netlists, parasitics and constraints, and
# the check met its figures to the femtosecond. The tolerance is far below any fault that matters:
# a dropped reference pin moved the worst slack by 700 ps, one net without its wire by 0.55 ps.
# laypnr's timer took other clock arrivals at the reference pins of output budgets, up to 42 ps off.
HANDOFF_TOLERANCE_PS = 0.1
HANDOFF_CHECKS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(level)-$(mode)-$(corner))))

check-handoff:
	@mkdir -p $(HANDOFF_WORK)/check
	@rm -f $(HANDOFF_WORK)/check/*.log
	@$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) $(addprefix handoff-check-,$(HANDOFF_CHECKS)) || true
	@status=0; for name in $(HANDOFF_CHECKS); do \
	  log=$(HANDOFF_WORK)/check/$$name.log; \
	  if [ "$$(grep -cE '^(PASS|FAIL) ' $$log 2>/dev/null)" -lt 4 ]; then echo "FAIL $$name: no complete result, see $$log"; status=1; fi; \
	  grep -E '^(PASS|FAIL) ' $$log 2>/dev/null; \
	  if grep -q '^FAIL ' $$log 2>/dev/null; then status=1; fi; \
	done; exit $$status

.PHONY: $(addprefix handoff-check-,$(HANDOFF_CHECKS))
$(addprefix handoff-check-,$(HANDOFF_CHECKS)): handoff-check-%: $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_cell_libs,$(corner)))
	@words="$(subst -, ,$*)"; set -- $$words; level=$$1 mode=$$2 corner=$$3; \
	case $$level in \
	  mme_part) macro= report=$(HANDOFF_SIGNOFF_mme_part)/report.json ;; \
	  mme_top) macro=$(HANDOFF)/mme_part/mme_part_$$corner.lib report=$(HANDOFF_SIGNOFF_mme_top)/report.json ;; \
	esac; \
	log=$(HANDOFF_WORK)/check/$*.log; \
	LEVEL=$$level MODE=$$mode CORNER=$$corner TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
	LIBS="$(call handoff_cell_libs,$${corner}) $(HANDOFF_SRAM_LIB) $$macro" \
	NETLIST=$(HANDOFF)/$$level/$$level.v SPEF=$(HANDOFF)/$$level/$${level}_$$corner.spef \
	SDC=$(HANDOFF)/$$level/$${level}_$${mode}_$$corner.sdc REPORT=$$report REPORT_DIR=$(HANDOFF_WORK)/check \
	timeout $(HANDOFF_TIMEOUT) sta -threads 1 -no_splash -exit scripts/check_handoff.tcl > $$log 2>&1; \
	code=$$?; if [ $$code -ne 0 ] && ! grep -q '^FAIL ' $$log; then echo "FAIL $* ended with code $$code" >> $$log; fi
