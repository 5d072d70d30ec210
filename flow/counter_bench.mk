# COUNTER CLEAR BENCH
CE_BENCH_DIR := $(CE)/bench
CE_BENCH_PATCHES := eco/counter_clear/tb.patch eco/counter_clear/model.patch
CE_BENCH_SOURCES := $(CE_SRC)/model/hsr_model.sv $(CE_SRC)/tb/hsr_tb.sv
LOCKED_BENCH_SOURCES := model/hsr_model.sv tb/hsr_tb.sv
CE_RTL_MODELS := $(patsubst rtl/%,$(CE_SRC)/rtl/%,$(sort $(wildcard rtl/models/*.v)))
COUNTER_BENCH_SEED ?= 1
COUNTER_CASES := $(sort $(wildcard tests/cases/counter_clear/*.patch))

# The RTL instantiates the kit's clock gate and reset flip-flop, so it needs their models
# from the scan benches.
COUNTER_CELL_MODELS := tb/scan/clock_gates.v tb/scan/scan_cells.v

# The locked bench writes both counters in its registers run and expects no effect. Its
# counter reads are the only checks that the clear may fail.
COUNTER_LOCKED_CHANGED := registers
COUNTER_READ_ERROR := ^BENCH ERROR: cycle [0-9]*: \(HIT\|WARP\)_COUNT reads

# $(call design_tests,DESIGN): the runs in the bench plusargs of a design file
design_tests = $(shell python3 -c 'import json, sys; \
  print(" ".join(arg.split("=", 1)[1] for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1))

COUNTER_BENCH_TESTS = $(call design_tests,designs/hsr_top_counter_eco.json)
LOCKED_BENCH_TESTS = $(call design_tests,design.json)
COUNTER_NETLIST_TESTS ?= $(LOCKED_BENCH_TESTS)

.PHONY: counter-eco-bench-sources counter-eco-bench counter-eco-locked-bench counter-eco-locked-bench-netlist \
  counter-eco-bench-selftest

counter-eco-bench-sources: $(CE_SRC)/bench.done

# PATCHED BENCH AND MODEL
$(CE_SRC)/bench.stamp: FORCE
	@$(STAMP) $@ $(LOCKED_BENCH_SOURCES) $(CE_BENCH_PATCHES)

$(CE_SRC)/bench.done: $(CE_SRC)/bench.stamp
	@rm -rf $(CE_SRC)/tb $(CE_SRC)/model && mkdir -p $(CE_SRC)/tb $(CE_SRC)/model
	@cp tb/hsr_tb.sv $(CE_SRC)/tb/hsr_tb.sv
	@cp model/hsr_model.sv $(CE_SRC)/model/hsr_model.sv
	@for patch in $(CE_BENCH_PATCHES); do patch -s -d $(CE_SRC) -p1 < $$patch || exit 1; done
	@touch $@

# RUNS
# $(call counter_runs,DIR,FILELIST,TESTS,CHANGED,NAME): a run passes when the simulator exits 0
# and the bench's only verdict is BENCH PASS. A run of a test in CHANGED also passes when every
# check that failed is a counter read. The bench shows at most 30 errors of each kind, so a
# failure with more than it shows is never taken for that.
counter_runs = test -n "$(strip $(3))" || { echo "FAIL: no test to run"; exit 1; }; \
	passed=0; failed=0; \
	for test in $(3); do \
	  log=$(1)/$$test.log; start=$$(date +%s%N); \
	  $(call simulate,$(2),hsr_tb,$(COUNTER_BENCH_SEED),$$log,+test=$$test); status=$$?; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); took="$$((tenths / 10)).$$((tenths % 10)) s"; \
	  verdict=$$(grep '^BENCH \(PASS\|FAIL\)' $$log); \
	  total=$$(echo "$$verdict" | sed -n 's/^BENCH FAIL: \([0-9]*\) errors$$/\1/p'); \
	  shown=$$(grep -c '^BENCH ERROR' $$log); \
	  others=$$(grep '^BENCH ERROR' $$log | grep -vc '$(COUNTER_READ_ERROR)'); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "$$test: PASS in $$took"; passed=$$((passed + 1)); \
	  elif [ $$status -eq 0 ] && [ -n "$$total" ] && [ "$$total" = "$$shown" ] && [ $$others -eq 0 ] \
	       && echo " $(4) " | grep -q " $$test "; then \
	    echo "$$test: $$verdict in $$took, counter reads only"; grep '^BENCH ERROR' $$log | sed 's/^/  /'; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "$$test: FAIL in $$took, simulator exit $$status, $${verdict:-no verdict}"; \
	    grep '^BENCH ERROR' $$log | head -30 | sed 's/^/  /'; [ -n "$$verdict" ] || tail -10 $$log | sed 's/^/  /'; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$(5): $$passed passed, $$failed failed"; test $$failed -eq 0

# PATCHED BENCH ON THE PATCHED RTL
counter-eco-bench: $(CE_SRC)/rtl.done $(CE_SRC)/bench.done
	@rm -rf $(CE_BENCH_DIR)/patched && mkdir -p $(CE_BENCH_DIR)/patched
	@printf '%s\n' $(abspath $(COUNTER_RTL) $(CE_RTL_MODELS) $(COUNTER_CELL_MODELS) $(CE_BENCH_SOURCES)) \
	  > $(CE_BENCH_DIR)/patched/files.f
	@$(call counter_runs,$(CE_BENCH_DIR)/patched,$(CE_BENCH_DIR)/patched/files.f,$(COUNTER_BENCH_TESTS),,counter-eco-bench)

# LOCKED BENCH ON THE PATCHED RTL
counter-eco-locked-bench: $(CE_SRC)/rtl.done
	@rm -rf $(CE_BENCH_DIR)/locked && mkdir -p $(CE_BENCH_DIR)/locked
	@printf '%s\n' $(abspath $(COUNTER_RTL) $(CE_RTL_MODELS) $(COUNTER_CELL_MODELS) $(LOCKED_BENCH_SOURCES)) \
	  > $(CE_BENCH_DIR)/locked/files.f
	@$(call counter_runs,$(CE_BENCH_DIR)/locked,$(CE_BENCH_DIR)/locked/files.f,$(LOCKED_BENCH_TESTS),$(COUNTER_LOCKED_CHANGED),counter-eco-locked-bench)

# LOCKED BENCH ON NETLISTS
# Four-state from X, with the kit's cell models as the scan check prepares them. The scan
# check's chain trace and stimulus are written beside the file list and not used here.
counter-eco-locked-bench-netlist:
	@test -n "$(TOP_NETLIST)" && test -n "$(PARTITION_NETLIST)" \
	  || { echo "FAIL: give TOP_NETLIST=... and PARTITION_NETLIST=..."; exit 1; }
	@test -f $(TOP_NETLIST) || { echo "FAIL: $(TOP_NETLIST) is missing"; exit 1; }
	@test -f $(PARTITION_NETLIST) || { echo "FAIL: $(PARTITION_NETLIST) is missing"; exit 1; }
	@rm -rf $(CE_BENCH_DIR)/netlist && mkdir -p $(CE_BENCH_DIR)/netlist
	@$(SCAN_CHECK) prepare --netlist $(TOP_NETLIST) --top hsr_top --chains 32 --kit-models $(SCAN_KIT_MODELS) \
	  $(foreach model,$(SCAN_MODELS),--model $(model)) $(foreach bench,$(LOCKED_BENCH_SOURCES),--bench $(bench)) \
	  --partition-netlist $(PARTITION_NETLIST) --seed $(COUNTER_BENCH_SEED) --out $(CE_BENCH_DIR)/netlist \
	  > $(CE_BENCH_DIR)/netlist/prepare.log 2>&1 || { tail -20 $(CE_BENCH_DIR)/netlist/prepare.log; exit 1; }
	@$(call counter_runs,$(CE_BENCH_DIR)/netlist,$(CE_BENCH_DIR)/netlist/files.f,$(COUNTER_NETLIST_TESTS),$(COUNTER_LOCKED_CHANGED),counter-eco-locked-bench-netlist)

# SELF-TEST
# Each case is a patch that puts one fault into a copy of the patched RTL. Its header names
# the bench, the runs and what must fail, so that a crash or another failure is not taken
# for the planned one. With the patched bench every error line must match the pattern in
# "expect:", and "expect: pass" marks a fault that the ports cannot show, whose run must
# still pass. With the locked bench the runs are judged as counter-eco-locked-bench judges
# them, and exactly the runs in "fails:" must be judged failed.
counter-eco-bench-selftest: $(CE_SRC)/rtl.done $(CE_SRC)/bench.done
	@test -n "$(COUNTER_CASES)" || { echo "FAIL: no case in tests/cases/counter_clear"; exit 1; }
	@passed=0; failed=0; missed=0; \
	for case in $(COUNTER_CASES); do \
	  name=$$(basename $$case .patch); dir=$(CE_BENCH_DIR)/selftest/$$name; \
	  bench=$$(sed -n 's/^bench: //p' $$case); runs=$$(sed -n 's/^test: //p' $$case); \
	  expect=$$(sed -n 's/^expect: //p' $$case); fails=$$(sed -n 's/^fails: //p' $$case); \
	  rm -rf $$dir && mkdir -p $$dir && cp -r $(CE_SRC)/rtl $$dir/rtl; \
	  if [ -z "$$runs" ] || ! patch -s -d $$dir -p1 < $$case; then \
	    echo "case $$name: the faulty RTL was not written"; failed=$$((failed + 1)); continue; \
	  fi; \
	  printf '%s\n' $(abspath $(COUNTER_RTL) $(CE_RTL_MODELS) $(COUNTER_CELL_MODELS)) \
	    | sed "s#^$(abspath $(CE_SRC))/rtl/#$(abspath $(CE_BENCH_DIR))/selftest/$$name/rtl/#" > $$dir/files.f; \
	  case "$$bench" in \
	  locked) \
	    printf '%s\n' $(abspath $(LOCKED_BENCH_SOURCES)) >> $$dir/files.f; \
	    ( $(call counter_runs,$$dir,$$dir/files.f,$$runs,$(COUNTER_LOCKED_CHANGED),locked runs) ) > $$dir/judge.log 2>&1; \
	    status=$$?; \
	    found=$$(sed -n 's/^\([a-z_]*\): FAIL in .*/\1/p' $$dir/judge.log | sort | xargs); \
	    want=$$(echo $$fails | tr ' ' '\n' | sort | xargs); \
	    if [ $$status -eq 0 ] || [ -z "$$want" ] || [ "$$found" != "$$want" ]; then \
	      cat $$dir/judge.log; echo "case $$name: runs judged failed: '$$found', planned: '$$want'"; \
	      failed=$$((failed + 1)); continue; \
	    fi; \
	    echo "case $$name: planned failure of $$found"; grep -v '^  ' $$dir/judge.log | sed 's/^/  /'; \
	    passed=$$((passed + 1)); continue;; \
	  patched) printf '%s\n' $(abspath $(CE_BENCH_SOURCES)) >> $$dir/files.f;; \
	  *) echo "case $$name: no bench named"; failed=$$((failed + 1)); continue;; \
	  esac; \
	  $(call simulate,$$dir/files.f,hsr_tb,$(COUNTER_BENCH_SEED),$$dir/sim.log,+test=$$runs); status=$$?; \
	  verdict=$$(grep '^BENCH \(PASS\|FAIL\)' $$dir/sim.log); \
	  total=$$(echo "$$verdict" | sed -n 's/^BENCH FAIL: \([0-9]*\) errors$$/\1/p'); \
	  shown=$$(grep -c '^BENCH ERROR' $$dir/sim.log); \
	  if [ "$$expect" = pass ]; then \
	    if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	      echo "case $$name: listed miss, $$runs passes"; missed=$$((missed + 1)); \
	    else \
	      echo "case $$name: listed as a miss but $$runs gives simulator exit $$status, $${verdict:-no verdict}"; \
	      failed=$$((failed + 1)); \
	    fi; \
	    continue; \
	  fi; \
	  others=$$(grep '^BENCH ERROR' $$dir/sim.log | grep -vc "$$expect"); \
	  if [ -z "$$expect" ] || [ $$status -ne 0 ] || [ -z "$$total" ] || [ "$$total" != "$$shown" ] || [ $$others -ne 0 ]; then \
	    grep '^BENCH' $$dir/sim.log | head -20; [ -n "$$verdict" ] || tail -10 $$dir/sim.log; \
	    echo "case $$name: simulator exit $$status, $${verdict:-no verdict}, $$others errors other than planned"; \
	    failed=$$((failed + 1)); continue; \
	  fi; \
	  echo "case $$name: planned failure, $$verdict"; grep '^BENCH ERROR' $$dir/sim.log | head -3 | sed 's/^/  /'; \
	  passed=$$((passed + 1)); \
	done; \
	echo "counter bench self-test: $$passed passed, $$failed failed ($$missed listed misses)"; test $$failed -eq 0
