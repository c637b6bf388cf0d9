# the project's own checks that run on laypnr (flat timing, clock trees) and Poppy (scan shift,
# four-state reset, memory test); their settings and file lists are in scripts/checks.mk

.PHONY: check-flat-timing check-clock-tree check-scan-shift check-reset-x check-gate-enables check-bist-gates check-bist-gates-faults

# the machine's lock for heavy runs; CHECK_LOCK= runs a check beside a sign-off run where memory allows
CHECK_LOCK ?= flock /tmp/mme-signoff.lock

# stops before the lock is taken when a layout or its parasitics are missing
check_inputs = missing=0; for file in $(1); do [ -r $$file ] || { echo "missing $$file"; missing=1; }; done; exit $$missing

# wire estimates and a matching netlist of each placed level, for development only
$(CHECKS)/estimate/%.spef $(CHECKS)/estimate/%.v: FORCE
	@mkdir -p $(@D)
	MACRO_LEFS="$(if $(filter mme_top,$*),$(CHECK_PART_LEF),$(PLATFORM_DIR)/lef/fakeram_256x64.lef)" \
	MACRO_LIBS="$(if $(filter mme_top,$*),$(CHECK_PART_LIB),$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib)" \
	DEF=$(if $(filter mme_top,$*),$(CHECK_TOP_DEF),$(CHECK_PART_DEF)) SPEF=$(CHECKS)/estimate/$*.spef \
	NETLIST=$(CHECKS)/estimate/$*.v laypnr -exit scripts/estimate_spef.tcl > $(CHECKS)/estimate/$*.log 2>&1 \
	  || { tail -20 $(CHECKS)/estimate/$*.log; exit 1; }

CHECK_ESTIMATES = $(if $(filter place,$(CHECK_STAGE)),$(CHECKS)/estimate/mme_part.spef $(CHECKS)/estimate/mme_top.spef)

# flat timing of the whole cluster in each mode and corner, one session at a time beside sign-off,
# with the paths from scan enable into each clock's registers in shift. CHECK_SDC_DIR names another
# folder of constraints for a trial.
CHECK_SDC_DIR ?= constraints
check-flat-timing: $(CHECK_SEQ_FILES) $(CHECK_ESTIMATES)
	@mkdir -p $(CHECKS)/flat
	@rm -f $(CHECKS)/flat/*.result
	@$(call check_inputs,$(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) $(foreach corner,$(CHECK_CORNERS),$(call check_spef,mme_top,$(corner)) $(call check_spef,mme_part,$(corner))))
	@for corner in $(CHECK_CORNERS); do for mode in $(CHECK_MODES); do \
	  MODE=$$mode CORNER=$$corner PARASITICS=$(CHECK_PARASITICS) REPORT_DIR=$(CHECKS)/flat SEQ_LIBS=$(CHECK_SEQ_LIBS) \
	  SDC_DIR=$(CHECK_SDC_DIR) \
	  TOP_NETLIST=$(CHECK_TOP_NETLIST) PART_NETLIST=$(CHECK_PART_NETLIST) \
	  TOP_SPEF=$(call check_spef,mme_top,$$corner) PART_SPEF=$(call check_spef,mme_part,$$corner) \
	  $(CHECK_LOCK) laypnr -exit scripts/flat_timing.tcl > $(CHECKS)/flat/$${mode}_$$corner.log 2>&1 \
	    || { grep -E '^flat_timing|ERROR' $(CHECKS)/flat/$${mode}_$$corner.log | tail -5; }; \
	done; done
	@$(if $(filter estimate,$(CHECK_PARASITICS)),echo "ESTIMATE: placed layouts with wire estimates and ideal clocks; not for sign-off")
	@printf '%-6s %-3s %9s %11s %9s %11s %6s  %s\n' mode corner "WNS ps" "TNS ps" "hold ps" "hold TNS" "no RC" result
	@status=0; for corner in $(CHECK_CORNERS); do for mode in $(CHECK_MODES); do \
	  if [ -s $(CHECKS)/flat/$${mode}_$$corner.result ]; then cat $(CHECKS)/flat/$${mode}_$$corner.result; \
	  else printf '%-6s %-3s  did not run, see %s\n' $$mode $$corner $(CHECKS)/flat/$${mode}_$$corner.log; status=1; fi; \
	done; done; \
	if grep -q FAIL $(CHECKS)/flat/*.result 2>/dev/null; then status=1; fi; \
	exit $$status

# insertion delay of every clock at each level, the skew of the taps and of the port registers, from
# the flat cluster in one session a corner; a session that ends without a verdict fails the check
check-clock-tree: $(CHECK_SEQ_FILES) $(CHECK_ESTIMATES)
	@mkdir -p $(CHECKS)/clocks
	@rm -f $(CHECKS)/clocks/clock_tree*.log
	@test -n "$(strip $(CHECK_CLOCK_CORNERS))" || { echo "clock_tree: FAIL, no corner in CHECK_CLOCK_CORNERS"; exit 1; }
	@$(call check_inputs,$(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) $(foreach corner,$(CHECK_CLOCK_CORNERS),$(call check_spef,mme_top,$(corner)) $(call check_spef,mme_part,$(corner))))
	@status=0; verdicts=; for corner in $(CHECK_CLOCK_CORNERS); do \
	  log=$(CHECKS)/clocks/clock_tree_$$corner.log; \
	  CORNER=$$corner SEQ_LIBS=$(CHECK_SEQ_LIBS) TOP_NETLIST=$(CHECK_TOP_NETLIST) PART_NETLIST=$(CHECK_PART_NETLIST) \
	  TOP_SPEF=$(call check_spef,mme_top,$$corner) PART_SPEF=$(call check_spef,mme_part,$$corner) PARASITICS=$(CHECK_PARASITICS) \
	  CLOCK_TRANSITIONS="$(CLOCK_TRANSITIONS)" $(CHECK_LOCK) laypnr -threads 4 -exit scripts/clock_tree.tcl > $$log 2>&1; \
	  session=$$?; echo "== $$corner"; sed -n '/^clock /,$$p' $$log; \
	  verdict=$$(grep -E "^clock_tree $$corner: (pass|FAIL)," $$log | tail -1); \
	  if [ -z "$$verdict" ]; then grep -E "^clock_tree $$corner:|ERROR" $$log | tail -3; \
	    verdict="clock_tree $$corner: FAIL, the session ended with status $$session and no verdict, see $$log"; echo "$$verdict"; \
	  elif [ $$session -ne 0 ] && echo "$$verdict" | grep -q ': pass,'; then \
	    verdict="clock_tree $$corner: FAIL, the session ended with status $$session, see $$log"; echo "$$verdict"; fi; \
	  case "$$verdict" in *": pass,"*) ;; *) status=1;; esac; \
	  verdicts="$$verdicts$$verdict\n"; \
	done; echo; printf '%b' "$$verdicts"; exit $$status

# the cluster's clk insertion at each corner with other edges at the clk pin (in ps, default for the
# constraints' driving cell), from the sessions of check-clock-tree
CLOCK_TABLE_TRANSITIONS ?= default 10 70
CLOCK_TABLE = $(CHECKS)/clocks/insertion_table.txt
.PHONY: clock-insertion-table
clock-insertion-table:
	@mkdir -p $(CHECKS)/clocks
	@rm -f $(CLOCK_TABLE)
	@status=0; $(MAKE) --no-print-directory check-clock-tree CLOCK_TRANSITIONS="$(CLOCK_TABLE_TRANSITIONS)" || status=1; \
	{ echo "clk insertion of the cluster from the clk pin, rising edge midway between early and late (laypnr)"; \
	  echo "netlists $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST), parasitics $(CHECK_PARASITICS)"; \
	  printf '%-6s %-8s %7s %10s %10s %8s\n' corner edge "pin ps" "cluster ps" "top ps" "shift ps"; } > $(CLOCK_TABLE).new; \
	for corner in $(CHECK_CLOCK_CORNERS); do \
	  log=$(CHECKS)/clocks/clock_tree_$$corner.log; \
	  grep -E "^insertion $$corner +[^ :]+ " $$log | cut -d' ' -f2- >> $(CLOCK_TABLE).new; \
	  grep -q "^insertion $$corner: done" $$log || { echo "clock_insertion $$corner: FAIL, no complete table, see $$log"; status=1; }; \
	done; \
	mv $(CLOCK_TABLE).new $(CLOCK_TABLE); echo; cat $(CLOCK_TABLE); exit $$status

# a shift through all 34 chains of the final netlists, against the chains traced in them
check-scan-shift: $(CHECK_OWN_MODELS)
	@mkdir -p $(CHECKS)/scan
	@python3 scripts/scan_shift.py trace --top $(CHECK_TOP_NETLIST) --part $(CHECK_PART_NETLIST) \
	  --cells $(CHECK_CELL_MODELS) $(CHECK_OWN_MODELS) --json $(CHECKS)/scan/chains.json
	@printf '%s\n' $(CHECK_GATE_FILES) scripts/scan_shift_tb.sv > $(CHECKS)/scan/files.f
	@poppy sim -f $(CHECKS)/scan/files.f --top scan_shift_tb --seed 1 \
	  +cycles=$$(python3 -c 'import json, sys; print(max(c["length"] for c in json.load(open(sys.argv[1]))["chains"]) + 600)' $(CHECKS)/scan/chains.json) \
	  > $(CHECKS)/scan/shift.log 2>&1 || { tail -20 $(CHECKS)/scan/shift.log; exit 1; }
	@python3 scripts/scan_shift.py judge --json $(CHECKS)/scan/chains.json --log $(CHECKS)/scan/shift.log

# four states from power-up: no control output unknown once the resets have acted, on the RTL and
# on the final netlists
check-reset-x: $(CHECK_OWN_MODELS) $(CHECK_RTL_READY)
	@mkdir -p $(CHECKS)/reset
	@printf '%s\n' $(CHECK_RTL_FILES) tb/models/fakeram_256x64.sv scripts/scan_icg.sv $(CHECK_OWN_MODELS) scripts/reset_x_tb.sv > $(CHECKS)/reset/rtl.f
	@printf '%s\n' $(CHECK_GATE_FILES) scripts/reset_x_tb.sv > $(CHECKS)/reset/gates.f
	@status=0; for design in rtl gates; do \
	  poppy sim -f $(CHECKS)/reset/$$design.f --top reset_x_tb --seed 1 > $(CHECKS)/reset/$$design.log 2>&1 || status=1; \
	  grep -q '^RESETX PASS' $(CHECKS)/reset/$$design.log || status=1; \
	  printf '%-6s %s\n' $$design "$$(grep -E '^RESETX (PASS|FAIL)|RESETX FAIL|Error|error:' $(CHECKS)/reset/$$design.log | head -1)"; \
	  grep -E '^RESETX [0-9]' $(CHECKS)/reset/$$design.log | head -5; \
	  grep -E '^RESETX qualified' $(CHECKS)/reset/$$design.log; \
	done; exit $$status

# the memory test of all 64 banks on the final netlists, started and read back over the bus
check-bist-gates: $(BIST_DIR)/own.v $(BIST_DIR)/fakeram_256x64_storage.sv
	@printf '%s\n' $(BIST_GATE_FILES) > $(BIST_DIR)/files.f
	@timeout $(BIST_WALL_SECONDS) poppy sim -f $(BIST_DIR)/files.f --top bist_cluster_tb --seed 1 \
	  --threads $(BIST_THREADS) --build-threads $(BIST_THREADS) $(BIST_PLUSARGS) > $(BIST_LOG) 2>&1; \
	status=$$?; grep -E '^(BIST|BENCH) ' $(BIST_LOG); \
	if [ $$status -eq 0 ] && [ "$$(grep -E '^BIST (PASS|FAIL)' $(BIST_LOG) | tail -1)" = "BIST PASS 64 of 64 banks" ]; then exit 0; fi; \
	[ $$status -eq 124 ] && echo "BIST FAIL simulation stopped after $(BIST_WALL_SECONDS) s"; \
	grep -q '^BIST FAIL' $(BIST_LOG) || { tail -n 5 $(BIST_LOG); echo "BIST FAIL no verdict, exit $$status, see $(BIST_LOG)"; }; \
	exit 1

# a faulty bit in each bank in turn, over every bit position and words 0 to 255; every run must
# fail and name exactly its own bank
check-bist-gates-faults: $(BIST_DIR)/own.v $(BIST_DIR)/fakeram_256x64_storage.sv
	@mkdir -p $(BIST_DIR)/faults
	@rm -rf $(BIST_DIR)/faults/cache
	@printf '%s\n' $(BIST_GATE_FILES) > $(BIST_DIR)/faults/files.f
	@found=0; for index in $$(seq 0 63); do \
	  part=$$((index / 8)); bank=$$((index % 8)); word=$$((index * 255 / 63)); bit=$$((index * 9 % 64)); \
	  kind=sa$$((index % 2)); log=$(BIST_DIR)/faults/part$$part.bank$$bank.log; \
	  timeout $(BIST_WALL_SECONDS) poppy sim -f $(BIST_DIR)/faults/files.f --top bist_cluster_tb --seed 1 \
	    --threads $(BIST_THREADS) --build-threads $(BIST_THREADS) --cache $(BIST_DIR)/faults/cache \
	    +bist_fault=part$$part.bank$$bank +bist_fault_kind=$$kind +bist_fault_word=$$word +bist_fault_bit=$$bit > $$log 2>&1; \
	  status=$$?; verdict=$$(grep -E '^BIST (PASS|FAIL)' $$log | tail -1); \
	  if [ $$status -ne 0 ] && [ "$$verdict" = "BIST FAIL 1 of 64 banks: u_part$$part bank $$bank" ]; then \
	    found=$$((found + 1)); \
	  else \
	    echo "BIST FAIL $$kind at word $$word bit $$bit of u_part$$part bank $$bank gave: $${verdict:-no verdict, exit $$status}"; \
	  fi; \
	done; \
	rm -rf $(BIST_DIR)/faults/cache; \
	if [ $$found -eq 64 ]; then echo "BIST FAULTS PASS 64 of 64 faults named at their own bank"; \
	else echo "BIST FAULTS FAIL $$found of 64 faults named at their own bank"; exit 1; fi

# top inputs that reach a clock gate's enable, on the final netlists of the whole cluster
check-gate-enables:
	@mkdir -p $(CHECKS)/gates
	@$(call check_inputs,$(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST))
	@TOP_NETLIST=$(CHECK_TOP_NETLIST) PART_NETLIST=$(CHECK_PART_NETLIST) \
	laypnr -exit scripts/gate_enables.tcl > $(CHECKS)/gates/gate_enables.log 2>&1; \
	status=$$?; grep -E '^gate_enables|^[^ []+ +(ENA|SE) ' $(CHECKS)/gates/gate_enables.log; exit $$status
