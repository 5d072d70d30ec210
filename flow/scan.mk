# SCAN SHIFT AND X CHECKS
S ?= build/scan
SCAN_CHECK := python3 scripts/scan_shift_check.py
SCAN_SEED ?= 1
SCAN_KIT_MODELS = $(PLATFORM_DIR)/verilog/stdcell
SCAN_MODELS := tb/scan/scan_cells.v tb/scan/clock_gates.v rtl/models/fakeram_256x128.v rtl/models/fakeram7_64x256.v
SCAN_CASES := $(sort $(wildcard tests/cases/scan/*.case))
XCHECK_SOURCES = $(PARTITION_RTL) rtl/models/fakeram_256x128.v rtl/models/fakeram7_64x256.v
XCHECK_BENCH := tb/scan/clock_gates.v tb/scan/scan_cells.v tb/scan/xcheck_tb.sv
XCHECK_CASES := $(sort $(wildcard tests/cases/xcheck/*.case))

.PHONY: scan-check-partition scan-check-top xcheck scan-selftest xcheck-selftest

# $(call scan_prepare,NETLIST,TOP,CHAINS,BENCH,DIR,OPTIONS)
scan_prepare = $(SCAN_CHECK) prepare --netlist $(1) --top $(2) --chains $(3) --kit-models $(SCAN_KIT_MODELS) \
  $(foreach model,$(SCAN_MODELS),--model $(model)) --bench tb/scan/scan_shift_driver.sv --bench $(4) \
  --seed $(SCAN_SEED) --out $(5) $(6)

# $(call scan_shift,DIR,BENCH_TOP): a simulator failure stops the check before it is judged
scan_shift = $(call simulate,$(1)/files.f,$(2),$(SCAN_SEED),$(1)/sim.log,+stimulus=$(1)/stimulus.txt \
  +observed=$(1)/observed.txt +cycles=$$(cat $(1)/cycles)) || { tail -20 $(1)/sim.log; echo "FAIL: simulation of $(1) did not complete"; exit 1; }

# $(call scan_judge,DIR)
scan_judge = $(SCAN_CHECK) judge --out $(1) > $(1)/report.txt; status=$$?; cat $(1)/report.txt; exit $$status

# PARTITION
scan-check-partition: $(P)/placed.def
	@test -f $(P)/placed.v || { echo "FAIL: $(P)/placed.v is missing"; exit 1; }
	@rm -rf $(S)/partition && mkdir -p $(S)/partition
	@$(call scan_prepare,$(P)/placed.v,hsr_partition,4,tb/scan/scan_partition_tb.sv,$(S)/partition)
	@$(call scan_shift,$(S)/partition,scan_partition_tb)
	@$(call scan_judge,$(S)/partition)

# TOP
# The netlist is written from the placed database, without the tap cells. The partitions
# inside it are simulated from their own placed netlist.
$(S)/top/hsr_top.v: $(T)/placed.def
	@mkdir -p $(S)/top
	@printf '%s\n' 'read_db $(T)/placed.odb' \
	  'write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L} $@.tmp' > $(S)/top/write_netlist.tcl
	@$(call pnr,$(S)/top/write_netlist.tcl,$(S)/top/write_netlist.log) || { tail -20 $(S)/top/write_netlist.log; exit 1; }
	@mv $@.tmp $@

scan-check-top: $(S)/top/hsr_top.v $(P)/placed.def
	@test -f $(P)/placed.v || { echo "FAIL: $(P)/placed.v is missing"; exit 1; }
	@rm -rf $(S)/top/shift && mkdir -p $(S)/top/shift
	@$(call scan_prepare,$(S)/top/hsr_top.v,hsr_top,32,tb/scan/scan_top_tb.sv,$(S)/top/shift,--partition-netlist $(P)/placed.v)
	@$(call scan_shift,$(S)/top/shift,scan_top_tb)
	@$(call scan_judge,$(S)/top/shift)

# FINAL NETLISTS
# The same checks on the routed netlists of both levels and on both ECO layouts, with
# every clock gate copy, hold buffer and ECO cell in the chains' clock and data paths.
.PHONY: scan-check-final scan-check-partition-final scan-check-top-final scan-check-partition-eco scan-check-top-eco
scan-check-final: scan-check-partition-final scan-check-top-final scan-check-partition-eco scan-check-top-eco

# $(call scan_partition_netlist,NETLIST,DIR)
define scan_partition_netlist
	@test -f $(1) || { echo "FAIL: $(1) is missing"; exit 1; }
	@rm -rf $(2) && mkdir -p $(2)
	@$(call scan_prepare,$(1),hsr_partition,4,tb/scan/scan_partition_tb.sv,$(2))
	@$(call scan_shift,$(2),scan_partition_tb)
	@$(call scan_judge,$(2))
endef

# $(call scan_top_netlist,TOP_NETLIST,PARTITION_NETLIST,DIR)
define scan_top_netlist
	@test -f $(1) || { echo "FAIL: $(1) is missing"; exit 1; }
	@test -f $(2) || { echo "FAIL: $(2) is missing"; exit 1; }
	@rm -rf $(3) && mkdir -p $(3)
	@$(call scan_prepare,$(1),hsr_top,32,tb/scan/scan_top_tb.sv,$(3),--partition-netlist $(2))
	@$(call scan_shift,$(3),scan_top_tb)
	@$(call scan_judge,$(3))
endef

scan-check-partition-final:
	$(call scan_partition_netlist,$(P)/final.v,$(S)/final/partition)

scan-check-top-final:
	$(call scan_top_netlist,$(T)/final.v,$(P)/final.v,$(S)/final/top)

scan-check-partition-eco:
	$(call scan_partition_netlist,$(PE)/eco.v,$(S)/eco/partition)

scan-check-top-eco:
	$(call scan_top_netlist,$(TE)/eco.v,$(PE)/eco.v,$(S)/eco/top)

.PHONY: scan-check-top-counter-eco
scan-check-top-counter-eco:
	$(call scan_top_netlist,$(CE)/eco.v,$(PE)/eco.v,$(S)/counter/top)

.PHONY: scan-check-top-bist-eco
scan-check-top-bist-eco:
	$(call scan_top_netlist,$(BE)/eco.v,$(PE)/eco.v,$(S)/bist/top)

# SCAN SELF-TEST
# Each case puts one planned fault into a copy of the placed partition. The simulation
# must run to its end and the check must fail on exactly the chains and kinds the case
# expects, so that a crash or a missing input is not taken for the planned failure.
scan-selftest: $(P)/placed.def
	@test -n "$(SCAN_CASES)" || { echo "FAIL: no case in tests/cases/scan"; exit 1; }
	@passed=0; failed=0; \
	for case in $(SCAN_CASES); do \
	  name=$$(basename $$case .case); dir=$(S)/selftest/$$name; \
	  rm -rf $$dir && mkdir -p $$dir; \
	  if ! $(call scan_prepare,$(P)/placed.v,hsr_partition,4,tb/scan/scan_partition_tb.sv,$$dir,--case $$case) > $$dir/prepare.log 2>&1; then \
	    cat $$dir/prepare.log; echo "case $$name: the faulty netlist was not prepared"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if ! $(call simulate,$$dir/files.f,scan_partition_tb,$(SCAN_SEED),$$dir/sim.log,+stimulus=$$dir/stimulus.txt \
	      +observed=$$dir/observed.txt +cycles=$$(cat $$dir/cycles)); then \
	    tail -20 $$dir/sim.log; echo "case $$name: the simulation did not complete"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if $(SCAN_CHECK) judge --out $$dir > $$dir/report.txt 2>&1; then \
	    cat $$dir/report.txt; echo "case $$name: the check passed a faulty netlist"; failed=$$((failed + 1)); continue; \
	  fi; \
	  sed -n 's/^expect //p' $$case | sort > $$dir/expected.txt; sort $$dir/verdict.txt > $$dir/found.txt; \
	  if ! diff $$dir/expected.txt $$dir/found.txt > $$dir/diff.txt; then \
	    cat $$dir/report.txt $$dir/diff.txt; echo "case $$name: failed on other chains or kinds than planned"; \
	    failed=$$((failed + 1)); continue; \
	  fi; \
	  echo "case $$name: planned failure, $$(grep '^FAIL [0-9a]' $$dir/report.txt | tr '\n' ' ')"; \
	  passed=$$((passed + 1)); \
	done; \
	echo "scan self-test: $$passed passed, $$failed failed"; test $$failed -eq 0

# X CHECK
xcheck:
	@rm -rf $(S)/xcheck && mkdir -p $(S)/xcheck
	@printf '%s\n' $(abspath $(XCHECK_SOURCES) $(XCHECK_BENCH)) > $(S)/xcheck/files.f
	@$(call simulate,$(S)/xcheck/files.f,xcheck_tb,$(SCAN_SEED),$(S)/xcheck/sim.log,); status=$$?; \
	  grep '^X \|^XCHECK' $(S)/xcheck/sim.log; \
	  errors=$$($(call sim_errors,$(S)/xcheck/sim.log)); \
	  if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(S)/xcheck/sim.log; then \
	    grep -A1 '^ERROR' $(S)/xcheck/sim.log | head -20; \
	    echo "xcheck: FAIL, simulator exit $$status, $$errors error reports ($(S)/xcheck/sim.log)"; exit 1; \
	  fi; \
	  echo "xcheck: 1 passed, 0 failed"

# X CHECK SELF-TEST
# Each case removes one reset from a copy of the RTL. The run must reach its summary and
# report exactly the outputs that the case expects as unknown.
xcheck-selftest:
	@test -n "$(XCHECK_CASES)" || { echo "FAIL: no case in tests/cases/xcheck"; exit 1; }
	@passed=0; failed=0; \
	for case in $(XCHECK_CASES); do \
	  name=$$(basename $$case .case); dir=$(S)/xcheck-selftest/$$name; \
	  rm -rf $$dir && mkdir -p $$dir; \
	  if ! $(SCAN_CHECK) mutate-rtl --case $$case --out $$dir $(XCHECK_SOURCES); then \
	    echo "case $$name: the faulty RTL was not written"; failed=$$((failed + 1)); continue; \
	  fi; \
	  printf '%s\n' $(abspath $(XCHECK_BENCH)) >> $$dir/files.f; \
	  $(call simulate,$$dir/files.f,xcheck_tb,$(SCAN_SEED),$$dir/sim.log,); \
	  if ! grep -q '^XCHECK FAIL: [0-9]* unknown control samples' $$dir/sim.log; then \
	    tail -20 $$dir/sim.log; echo "case $$name: the run ended without its failing summary"; failed=$$((failed + 1)); continue; \
	  fi; \
	  sed -n 's/^X \([^ ]*\) .*/\1/p' $$dir/sim.log | sort > $$dir/found.txt; sort -o $$dir/expected.txt $$dir/expected.txt; \
	  if ! diff $$dir/expected.txt $$dir/found.txt > $$dir/diff.txt; then \
	    cat $$dir/diff.txt; echo "case $$name: other outputs unknown than planned"; failed=$$((failed + 1)); continue; \
	  fi; \
	  echo "case $$name: planned failure, $$(grep '^X ' $$dir/sim.log | tr '\n' ' ')"; \
	  passed=$$((passed + 1)); \
	done; \
	echo "xcheck self-test: $$passed passed, $$failed failed"; test $$failed -eq 0
