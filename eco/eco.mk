# release 1.3: the COUNT register, as a functional ECO on the released top. rtl/ and tb/ stay as
# released, and the patches in eco/ are applied to copies in $(ECO_SRC). The released top's routed
# database is the ECO's start, and its result goes to build/mme_top_eco, where the ECO's sign-off
# configuration reads it.
ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_NETLIST = $(ECO)/synth/mme_top.v
ECO_STAMPS = $(ECO)/stamps
ECO_TOP_RESULTS = $(BUILD)/mme_top/orfs/results/asap7/mme_top
ECO_START = $(ECO_TOP_RESULTS)/base/5_route.odb
ECO_RESULTS = $(ECO_TOP_RESULTS)/eco
ECO_FINAL = $(BUILD)/mme_top_eco/final
ECO_REPORTS = $(ECO)/reports
# margins of the ECO's repair on its own extraction, as the routed stage keeps them
ECO_SETUP_MARGIN = 10
ECO_HOLD_MARGIN = 5
# the local trees' cell, for the buffers under a new clock gate
ECO_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L

.PHONY: eco-src eco-synth eco-start eco eco-final
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*.f tb/models/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

# the patched copy through the project's synthesis script
eco-synth: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory synth LEVEL=mme_top LEVEL_BUILD=$(ECO) RTL_FILES='$(ECO_RTL_FILES)'

# the released top's routed database, which make builds as before
eco-start:
	$(MAKE) --no-print-directory route LEVEL=mme_top

$(ECO_STAMPS)/scan.sha: eco-start FORCE
	$(call stamp,$(ECO_START) flow/mme_top/eco_scan.tcl,)

$(ECO)/scan.tsv: $(ECO_STAMPS)/scan.sha
	$(MAKE) --no-print-directory eco-run LEVEL=mme_top ECO_STEP=scan ECO_SCRIPT=flow/mme_top/eco_scan.tcl

$(ECO_STAMPS)/target.sha: $(ECO)/scan.tsv eco-synth FORCE
	$(call stamp,$(ECO)/scan.tsv $(ECO_NETLIST) flow/mme_top/eco_target.tcl,)

$(ECO)/target.v: $(ECO_STAMPS)/target.sha
	$(MAKE) --no-print-directory eco-run LEVEL=mme_top ECO_STEP=target ECO_SCRIPT=flow/mme_top/eco_target.tcl

$(ECO_STAMPS)/eco.sha: $(ECO)/target.v FORCE
	$(call stamp,$(ECO)/target.v $(ECO_START) flow/mme_top/eco.tcl $(ECO_HOOKS),$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_CLOCK_BUFFER))

$(ECO_RESULTS)/5_route.odb: $(ECO_STAMPS)/eco.sha
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(MAKE) --no-print-directory eco-run LEVEL=mme_top ECO_STEP=eco ECO_SCRIPT=flow/mme_top/eco.tcl

eco: $(ECO_RESULTS)/5_route.odb

# fill, the final report and the GDS of the ECO's variant, where its configuration reads them
$(ECO_FINAL)/mme_top.def: $(ECO_RESULTS)/5_route.odb
	$(MAKE) --no-print-directory eco-finish LEVEL=mme_top
	@mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/mme_top.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/mme_top.v
	cp $(ECO_RESULTS)/6_final.def $@

eco-final: $(ECO_FINAL)/mme_top.def

# the frozen table's exceptions, from the ECO stage's lists, into the ECO's sign-off configuration
.PHONY: eco-frozen
eco-frozen: $(ECO_RESULTS)/5_route.odb
	python3 eco/frozen_except.py --reports $(ECO_REPORTS) --renames $(ECO)/renames.tsv --config signoff/mme_top_eco.toml

# the ECO's new cells on the routed top, committed as doc/images/mme_top_eco.png with this rule as
# its generator
.PHONY: eco-picture
eco-picture: $(ECO_FINAL)/mme_top.def
	PICTURE_DEF=$< PICTURE_PNG=$(ECO_REPORTS)/eco.png PICTURE_CELLS=$(ECO_REPORTS)/added.txt QT_QPA_PLATFORM=offscreen \
	PICTURE_LEFS="$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(BUILD)/mme_part/abstract/mme_part.lef" \
	openroad -exit -no_splash flow/mme_top/eco_picture.tcl
	mkdir -p doc/images
	convert $(ECO_REPORTS)/eco.png -resize 900x doc/images/mme_top_eco.png

# how many of the ECO's new cells (fill and decap left out) lie in the windows that the ECO'd top's
# sign-off drc check drew; reads that run's drc folder, the final DEF and the list of added cells.
# It names no prerequisite, since even an order-only one makes make bring the layout up to date,
# which rebuilds every stage when the build was made from another checkout.
.PHONY: eco-drc-windows
eco-drc-windows:
	$(or $(PYTHON_EXE),python3) scripts/drc_window_cover.py $(BUILD)/signoff/mme_top_eco/drc $(ECO_FINAL)/mme_top.def \
	  $(ECO_REPORTS)/added.txt
