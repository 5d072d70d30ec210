# OWN SIGN-OFF CHECKS
O ?= build/own-checks
SIGNOFF_OUT := build/signoff
# Top configurations whose partitions draw the power of the partition's run on the same workload
SIGNOFF_CONFIGS := build/signoff_configs
SLVT_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
OWN_LEFS = $(TECH_LEF) $(SC_LEFS) $(SLVT_LEF) $(MACRO_LEFS)
TARGET_CASES := tests/cases/targets
FLAT_CORNERS := SS FF
FLAT_JOBS ?= 2

.PHONY: signoff own-checks own-checks-selftest own-targets own-flat-timing own-ir

# LAYOUT TARGETS
# $(call check_targets,PARTITION_LEF,PARTITION_DEF,TOP_DEF,OPTIONS)
check_targets = python3 scripts/check_targets.py $(foreach lef,$(OWN_LEFS),--lef $(lef)) \
  --partition-lef $(1) --partition-def $(2) --top-def $(3) $(4)

own_targets = $(call check_targets,$(PARTITION_LEF),$(P)/final.def,$(T)/final.def)

own-targets:
	@$(own_targets)

# FLAT TIMING
# A level is timed from sign-off's netlist and SPEF when its run is newer than the
# level's final layout, and otherwise from an extraction of that layout.
flat_libs = $(foreach corner,$(FLAT_CORNERS),$(foreach lib,$(call cell_libs,$(corner)) $(MACRO_LIBS),--liberty $(corner) $(lib)))

# $(call flat_level,NAME,LAYOUT,OPTION)
flat_level = $(if $(shell test $(SIGNOFF_OUT)/$(1)/parasitics/SS.spef -nt $(2) \
  && test -f $(SIGNOFF_OUT)/$(1)/parasitics/FF.spef && test -f $(SIGNOFF_OUT)/$(1)/layout/final.v && echo signoff),\
  --$(3)-netlist $(SIGNOFF_OUT)/$(1)/layout/final.v \
  $(foreach corner,$(FLAT_CORNERS),--$(3)-spef $(corner) $(SIGNOFF_OUT)/$(1)/parasitics/$(corner).spef),\
  --$(3)-layout $(2))

# $(call check_flat_timing,LEVELS,SDC_DIR,CONSTRAINTS,WORK,OPTIONS,PARTITION_LEF)
check_flat_timing = python3 scripts/check_flat_timing.py $(1) --sdc-dir $(2) --constraints $(3) --work $(4) \
  --corners $(FLAT_CORNERS) $(flat_libs) $(foreach lef,$(OWN_LEFS),--lef $(lef)) \
  --extraction-rules $(PLATFORM_DIR)/rcx_patterns.rules --partition-lef $(or $(6),$(PARTITION_LEF)) \
  --jobs $(FLAT_JOBS) $(5)

own_flat_timing = $(call check_flat_timing,$(call flat_level,hsr_partition,$(P)/final.def,partition) \
  $(call flat_level,hsr_top,$(T)/final.def,top),$(TOP_SDC_DIR),constraints,$(O)/flat)

own-flat-timing:
	@mkdir -p $(O)
	@$(own_flat_timing)

# IR DROP
# Sign-off's IR output must be newer than the level's final layout.
# $(call check_ir,PARTITION_IR,TOP_IR,TOP_DEF,PARTITION_LEF,OPTIONS)
check_ir = python3 scripts/check_ir.py --partition-ir $(1) --top-ir $(2) --top-def $(3) --partition-lef $(4) \
  $(foreach lef,$(OWN_LEFS),--lef $(lef)) $(5)

# The base levels answer for the sustained workload, on all eight partitions and on four;
# the virus is the IR ECO's.
# $(call own_ir,RUN_SUFFIX,WORKLOAD)
own_ir = $(call check_ir,$(SIGNOFF_OUT)/hsr_partition$(1)/ir,$(SIGNOFF_OUT)/hsr_top$(1)/ir,$(T)/final.def,$(PARTITION_LEF),\
  --partition-layout $(P)/final.def --top-layout $(T)/final.def --workload $(2))

own-ir:
	@$(call own_ir,,sustained)
	@$(call own_ir,_four,four-partitions)

# After the IR ECO both levels answer for the virus, on the ECO's layouts.
PE ?= build/hsr_partition_eco
TE ?= build/hsr_top_eco

# The virus from each level's ECO sign-off, the sustained and four-partition workloads from
# their own runs on the same layouts.
# $(call own_ir_eco,RUN_SUFFIX,WORKLOAD)
own_ir_eco = $(call check_ir,$(SIGNOFF_OUT)/hsr_partition_eco$(1)/ir,$(SIGNOFF_OUT)/hsr_top_eco$(1)/ir,$(TE)/eco.def,\
  $(PE)/hsr_partition.lef,--partition-layout $(PE)/eco.def --top-layout $(TE)/eco.def --workload $(2))

.PHONY: own-ir-eco own-flat-timing-eco
own-ir-eco:
	@mkdir -p $(O)
	@status=0; \
	$(call own_ir_eco,,virus-after-eco) > $(O)/ir_eco_virus.log 2>&1 || status=1; cat $(O)/ir_eco_virus.log; \
	$(call own_ir_eco,_workload,sustained-after-eco) > $(O)/ir_eco_sustained.log 2>&1 || status=1; \
	cat $(O)/ir_eco_sustained.log; \
	$(call own_ir_eco,_four,four-partitions-after-eco) > $(O)/ir_eco_four.log 2>&1 || status=1; cat $(O)/ir_eco_four.log; \
	exit $$status

# Flat timing on the ECO's layouts, the ones that are handed off
own-flat-timing-eco:
	@mkdir -p $(O)
	@$(call check_flat_timing,$(call flat_level,hsr_partition_eco,$(PE)/eco.def,partition) \
	  $(call flat_level,hsr_top_eco,$(TE)/eco.def,top),$(TOP_SDC_DIR),constraints,$(O)/flat_eco,,$(PE)/hsr_partition.lef) \
	  > $(O)/flat_timing_eco.log 2>&1; status=$$?; cat $(O)/flat_timing_eco.log; exit $$status

# The same on the counter clear change's top, the one that is handed off
.PHONY: own-ir-counter own-flat-timing-counter
own-ir-counter:
	@mkdir -p $(O)
	@$(call check_ir,$(SIGNOFF_OUT)/hsr_partition_eco/ir,$(SIGNOFF_OUT)/hsr_top_counter_eco/ir,$(CE)/eco.def,\
	  $(PE)/hsr_partition.lef,--partition-layout $(PE)/eco.def --top-layout $(CE)/eco.def --workload virus-after-counter-clear) \
	  > $(O)/ir_counter.log 2>&1; status=$$?; cat $(O)/ir_counter.log; exit $$status

own-flat-timing-counter:
	@mkdir -p $(O)
	@$(call check_flat_timing,$(call flat_level,hsr_partition_eco,$(PE)/eco.def,partition) \
	  $(call flat_level,hsr_top_counter_eco,$(CE)/eco.def,top),$(TOP_SDC_DIR),constraints,$(O)/flat_counter,,$(PE)/hsr_partition.lef) \
	  > $(O)/flat_timing_counter.log 2>&1; status=$$?; cat $(O)/flat_timing_counter.log; exit $$status

# The same on the BIST start change's top, the one that is handed off
.PHONY: own-ir-bist own-flat-timing-bist
# $(call own_ir_bist,RUN_SUFFIX,WORKLOAD)
own_ir_bist = $(call check_ir,$(SIGNOFF_OUT)/hsr_partition_eco$(1)/ir,$(SIGNOFF_OUT)/hsr_top_bist_eco$(1)/ir,$(BE)/eco.def,\
  $(PE)/hsr_partition.lef,--partition-layout $(PE)/eco.def --top-layout $(BE)/eco.def --workload $(2))

own-ir-bist:
	@mkdir -p $(O)
	@status=0; \
	$(call own_ir_bist,,virus-after-bist-start) > $(O)/ir_bist.log 2>&1 || status=1; cat $(O)/ir_bist.log; \
	$(call own_ir_bist,_workload,sustained-after-bist-start) > $(O)/ir_bist_sustained.log 2>&1 || status=1; \
	cat $(O)/ir_bist_sustained.log; \
	exit $$status

own-flat-timing-bist:
	@mkdir -p $(O)
	@$(call check_flat_timing,$(call flat_level,hsr_partition_eco,$(PE)/eco.def,partition) \
	  $(call flat_level,hsr_top_bist_eco,$(BE)/eco.def,top),$(TOP_SDC_DIR),constraints,$(O)/flat_bist,,$(PE)/hsr_partition.lef) \
	  > $(O)/flat_timing_bist.log 2>&1; status=$$?; cat $(O)/flat_timing_bist.log; exit $$status

# ALL OWN CHECKS
# Every check runs on what exists, and a missing input fails its items.
own-checks:
	@mkdir -p $(O)
	@echo "== layout targets"; $(own_targets) | tee $(O)/targets.log
	@echo "== flat timing"; $(own_flat_timing) | tee $(O)/flat_timing.log
	@echo "== IR drop"; $(call own_ir,,sustained) | tee $(O)/ir.log
	@echo "== IR drop, four partitions"; $(call own_ir,_four,four-partitions) | tee $(O)/ir_four.log
	@status=0; \
	for check in targets flat_timing ir ir_four; do \
	  grep -q '^check_[a-z_]*: [0-9]* passed, 0 failed' $(O)/$$check.log || status=1; \
	done; \
	passed=$$(cat $(O)/targets.log $(O)/flat_timing.log $(O)/ir.log $(O)/ir_four.log | grep -c '^PASS'); \
	failed=$$(cat $(O)/targets.log $(O)/flat_timing.log $(O)/ir.log $(O)/ir_four.log | grep -c '^FAIL'); \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$status -eq 0 -a $$failed -eq 0

# SELF-TEST
# A good case must pass and each bad case must fail on exactly the items that its list
# names, so that a crash or a missing input is not taken for the planned failure.
# $(call own_case,NAME,EXPECTED,COMMAND): EXPECTED empty for a case that must pass
define own_case
	log=$(O)/selftest/$(1).log; \
	$(3) > $$log 2>&1; status=$$?; \
	sed -n 's/^FAIL \([^:]*\):.*/\1/p' $$log | sort > $(O)/selftest/$(1).found; \
	if [ -z "$(2)" ]; then sort /dev/null > $(O)/selftest/$(1).expected; else sort $(2) > $(O)/selftest/$(1).expected; fi; \
	if [ -z "$(2)" ] && [ $$status -ne 0 ]; then \
	  cat $$log; echo "case $(1): the good case failed"; failed=$$((failed + 1)); \
	elif [ -n "$(2)" ] && [ $$status -eq 0 ]; then \
	  cat $$log; echo "case $(1): the bad case passed"; failed=$$((failed + 1)); \
	elif ! diff $(O)/selftest/$(1).expected $(O)/selftest/$(1).found; then \
	  cat $$log; echo "case $(1): failed on other items than planned"; failed=$$((failed + 1)); \
	else \
	  echo "case $(1): $$(if [ -n "$(2)" ]; then echo "planned failure, $$(tr '\n' ',' < $(O)/selftest/$(1).found | sed 's/,$$//; s/,/, /g')"; else echo passed; fi)"; \
	  passed=$$((passed + 1)); \
	fi
endef

# The cases hold a few cells, so their plan is the good case's own count.
CASE_PLAN := --cells-plan 20 4

FLAT_CASES := $(TARGET_CASES)/flat
flat_case = $(call check_flat_timing,--top-netlist $(FLAT_CASES)/$(1)_top.v \
  $(foreach corner,$(FLAT_CORNERS),--top-spef $(corner) $(FLAT_CASES)/$(2).spef) \
  --partition-netlist $(FLAT_CASES)/partition.v \
  $(foreach corner,$(FLAT_CORNERS),--partition-spef $(corner) $(FLAT_CASES)/partition.spef),\
  $(FLAT_CASES)/$(3)_sdc,$(FLAT_CASES)/$(3)_sdc,$(O)/selftest/flat_$(4),--instances 2 --modes func)

own-checks-selftest:
	@rm -rf $(O)/selftest && mkdir -p $(O)/selftest
	@passed=0; failed=0; \
	$(call own_case,targets_good,,$(call check_targets,$(TARGET_CASES)/partition.lef,$(TARGET_CASES)/good_partition.def,$(TARGET_CASES)/good_top.def,$(CASE_PLAN))); \
	$(call own_case,targets_bad,$(TARGET_CASES)/bad_failures.txt,$(call check_targets,$(TARGET_CASES)/partition.lef,$(TARGET_CASES)/bad_partition.def,$(TARGET_CASES)/bad_top.def,$(CASE_PLAN))); \
	$(call own_case,targets_broken,$(TARGET_CASES)/broken_failures.txt,$(call check_targets,$(TARGET_CASES)/partition.lef,$(TARGET_CASES)/broken_partition.def,$(TARGET_CASES)/good_top.def,$(CASE_PLAN))); \
	$(call own_case,flat_good,,$(call flat_case,good,good_top,good,good)); \
	$(call own_case,flat_bad,$(FLAT_CASES)/bad_failures.txt,$(call flat_case,bad,bad_top,bad,bad)); \
	$(call own_case,flat_missing,$(FLAT_CASES)/missing_failures.txt,$(call flat_case,good,missing_top,good,missing)); \
	$(call own_case,ir_good,,$(call check_ir,$(TARGET_CASES)/ir/good/partition,$(TARGET_CASES)/ir/good/top,$(TARGET_CASES)/good_top.def,$(TARGET_CASES)/partition.lef)); \
	$(call own_case,ir_bad,$(TARGET_CASES)/ir/bad_failures.txt,$(call check_ir,$(TARGET_CASES)/ir/bad/partition,$(TARGET_CASES)/ir/bad/top,$(TARGET_CASES)/good_top.def,$(TARGET_CASES)/partition.lef)); \
	$(call own_case,ir_broken,$(TARGET_CASES)/ir/broken_failures.txt,$(call check_ir,$(TARGET_CASES)/ir/broken/partition,$(TARGET_CASES)/ir/broken/top,$(TARGET_CASES)/good_top.def,$(TARGET_CASES)/partition.lef)); \
	cp -r $(TARGET_CASES)/ir/good $(O)/selftest/ir_stale && touch $(O)/selftest/ir_stale/partition.def \
	  && touch -d 2000-01-01 $(O)/selftest/ir_stale/partition/*; \
	$(call own_case,ir_stale,$(TARGET_CASES)/ir/stale_failures.txt,$(call check_ir,$(O)/selftest/ir_stale/partition,$(O)/selftest/ir_stale/top,$(TARGET_CASES)/good_top.def,$(TARGET_CASES)/partition.lef,--partition-layout $(O)/selftest/ir_stale/partition.def)); \
	echo "own checks self-test: $$passed passed, $$failed failed"; test $$failed -eq 0

# SIGN-OFF
# Builds both levels to GDS, runs sign-off on each level, each power-virus ECO and the two
# metal-only changes of the top (counter clear, then BIST start), then every own check, and
# writes the hand-off views of the last changed top and the partition's ECO. A step that fails does not stop the ones after it. A sign-off run counts as passed
# only on SIGNOFF PASS, since OPEN leaves items pending. Steps on one line run side by side;
# a whole sign-off of the top needs most of the machine's memory and runs alone.
# RELEASE=1 adds the release runs (signoff run --release) of the partition's power-virus ECO and
# of the BIST start change, which compare their figures with the records that this run has
# just written into runs/signoff.csv; they add about 45 minutes.
RELEASE ?= 0
signoff:
	@mkdir -p $(O)/signoff && rm -f $(O)/signoff/*.log $(O)/signoff/*.status
	@step() { \
	  name=$$1; shift; log=$(O)/signoff/$$name.log; start=$$(date +%s); \
	  echo "== $$name: $$*"; \
	  if "$$@" > $$log 2>&1; then \
	    echo passed > $(O)/signoff/$$name.status; echo "== $$name passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo failed > $(O)/signoff/$$name.status; \
	    echo "== $$name FAILED in $$(( $$(date +%s) - start )) s, last lines of $$log:"; tail -25 $$log | sed 's/^/   | /'; \
	  fi; \
	}; \
	verdict() { \
	  signoff run "$$1" --record; \
	  case "$$(grep '^SIGNOFF' $(O)/signoff/$$2.log | tail -1)" in "SIGNOFF PASS"*) true ;; *) false ;; esac; \
	}; \
	measured() { \
	  config=$$1; name=$$2; shift 2; \
	  signoff run "$$config" --only power,ir "$$@"; \
	  grep -q '^PASS  power' $(O)/signoff/$$name.log && grep -q '^\(PASS\|FAIL\)  ir' $(O)/signoff/$$name.log; \
	}; \
	top_workload() { \
	  python3 scripts/macro_power_config.py --config signoff/hsr_top_$$1.toml \
	    --report $(SIGNOFF_OUT)/hsr_partition_$$1/report.json --out $(SIGNOFF_CONFIGS)/hsr_top_$$1.toml \
	  && signoff run $(SIGNOFF_CONFIGS)/hsr_top_$$1.toml --only power,ir --out $(SIGNOFF_OUT)/hsr_top_$$1; \
	}; \
	change_verdict() { \
	  python3 scripts/macro_power_config.py --config signoff/hsr_top_$$1_eco.toml \
	    --report $(SIGNOFF_OUT)/hsr_partition_eco/report.json --out $(SIGNOFF_CONFIGS)/hsr_top_$$1_eco.toml \
	  && verdict $(SIGNOFF_CONFIGS)/hsr_top_$$1_eco.toml $$1-eco-signoff; \
	}; \
	change_workload() { \
	  python3 scripts/macro_power_config.py --config signoff/hsr_top_$$1_eco.toml --workload workload \
	    --report $(SIGNOFF_OUT)/hsr_partition_eco_workload/report.json \
	    --out $(SIGNOFF_CONFIGS)/hsr_top_$$1_eco_workload.toml \
	  && signoff run $(SIGNOFF_CONFIGS)/hsr_top_$$1_eco_workload.toml --only power,ir \
	    --out $(SIGNOFF_OUT)/hsr_top_$$1_eco_workload; \
	}; \
	release() { \
	  signoff run "$$1" --release --out $(SIGNOFF_OUT)/release_$$(basename $$1 .toml); \
	  case "$$(grep '^SIGNOFF' $(O)/signoff/$$2.log | tail -1)" in "SIGNOFF PASS"*) true ;; *) false ;; esac; \
	}; \
	top_eco_verdict() { \
	  python3 scripts/macro_power_config.py --config signoff/hsr_top_eco.toml \
	    --report $(SIGNOFF_OUT)/hsr_partition_eco/report.json --out $(SIGNOFF_CONFIGS)/hsr_top_eco.toml \
	  && verdict $(SIGNOFF_CONFIGS)/hsr_top_eco.toml top-eco-signoff; \
	}; \
	partition_eco_four() { \
	  python3 scripts/macro_power_config.py --config signoff/hsr_partition_eco_workload.toml \
	    --workload four_partitions --out $(SIGNOFF_CONFIGS)/hsr_partition_eco_four.toml \
	  && signoff run $(SIGNOFF_CONFIGS)/hsr_partition_eco_four.toml --only power,ir --out $(SIGNOFF_OUT)/hsr_partition_eco_four; \
	}; \
	top_eco_workload() { \
	  python3 scripts/macro_power_config.py --config signoff/hsr_top_eco.toml --workload $$1 \
	    --report $(SIGNOFF_OUT)/hsr_partition_eco_$$2/report.json --out $(SIGNOFF_CONFIGS)/hsr_top_eco_$$2.toml \
	  && signoff run $(SIGNOFF_CONFIGS)/hsr_top_eco_$$2.toml --only power,ir --out $(SIGNOFF_OUT)/hsr_top_eco_$$2; \
	}; \
	step partition-build $(MAKE) --no-print-directory hsr_partition-final hsr_partition-views; \
	step top-build $(MAKE) --no-print-directory hsr_top-final & \
	step partition-signoff verdict signoff/hsr_partition.toml partition-signoff & wait; \
	step top-signoff verdict signoff/hsr_top.toml top-signoff; \
	step partition-virus measured signoff/hsr_partition_virus.toml partition-virus --out $(SIGNOFF_OUT)/hsr_partition_virus & \
	step partition-four signoff run signoff/hsr_partition_four.toml --only power,ir --out $(SIGNOFF_OUT)/hsr_partition_four & wait; \
	step partition-eco $(MAKE) --no-print-directory hsr_partition-eco & \
	step top-virus top_workload virus & step top-four top_workload four & wait; \
	step partition-eco-signoff verdict signoff/hsr_partition_eco.toml partition-eco-signoff & \
	step partition-eco-sustained signoff run signoff/hsr_partition_eco_workload.toml --only power,ir \
	  --out $(SIGNOFF_OUT)/hsr_partition_eco_workload & \
	step partition-eco-four partition_eco_four & \
	step top-eco $(MAKE) --no-print-directory hsr_top-eco-ir & wait; \
	step top-eco-signoff top_eco_verdict; \
	step top-eco-sustained top_eco_workload workload workload & step top-eco-four top_eco_workload four_partitions four & \
	step counter-eco $(MAKE) --no-print-directory hsr_top-counter-eco & wait; \
	step counter-eco-signoff change_verdict counter; \
	step counter-eco-sustained change_workload counter & \
	step bist-eco $(MAKE) --no-print-directory hsr_top-bist-eco & wait; \
	step bist-eco-signoff change_verdict bist; \
	step bist-eco-sustained change_workload bist & \
	$(if $(filter 1,$(RELEASE)),step partition-eco-release release signoff/hsr_partition_eco.toml partition-eco-release &) wait; \
	$(if $(filter 1,$(RELEASE)),step bist-eco-release release $(SIGNOFF_CONFIGS)/hsr_top_bist_eco.toml bist-eco-release;) \
	step own-ir-eco $(MAKE) --no-print-directory own-ir-eco & \
	step own-flat-timing-eco $(MAKE) --no-print-directory own-flat-timing-eco & \
	step own-checks $(MAKE) --no-print-directory own-checks & \
	step ir-maps $(MAKE) --no-print-directory ir-maps & wait; \
	step own-ir-counter $(MAKE) --no-print-directory own-ir-counter & \
	step own-flat-timing-counter $(MAKE) --no-print-directory own-flat-timing-counter & \
	step counter-eco-bench $(MAKE) --no-print-directory counter-eco-bench & wait; \
	step own-ir-bist $(MAKE) --no-print-directory own-ir-bist & \
	step own-flat-timing-bist $(MAKE) --no-print-directory own-flat-timing-bist & \
	step bist-eco-bench $(MAKE) --no-print-directory bist-eco-bench & \
	step bist-eco-bench-before $(MAKE) --no-print-directory bist-eco-bench-before & wait; \
	step own-checks-selftest $(MAKE) --no-print-directory own-checks-selftest; \
	step floorplan-check $(MAKE) --no-print-directory hsr_top-check; \
	step scan-partition $(MAKE) --no-print-directory scan-check-partition-final & \
	step scan-partition-eco $(MAKE) --no-print-directory scan-check-partition-eco & wait; \
	step scan-top $(MAKE) --no-print-directory scan-check-top-final & \
	step scan-top-eco $(MAKE) --no-print-directory scan-check-top-eco & wait; \
	step scan-top-counter-eco $(MAKE) --no-print-directory scan-check-top-counter-eco & \
	step scan-top-bist-eco $(MAKE) --no-print-directory scan-check-top-bist-eco & wait; \
	step counter-eco-locked-bench $(MAKE) --no-print-directory counter-eco-locked-bench-netlist \
	  TOP_NETLIST=$(CE)/eco.v PARTITION_NETLIST=$(PE)/eco.v; \
	step bist-eco-netlist-bench $(MAKE) --no-print-directory bist-eco-bench-netlist \
	  TOP_NETLIST=$(BE)/eco.v PARTITION_NETLIST=$(PE)/eco.v; \
	step reset-xcheck $(MAKE) --no-print-directory xcheck; \
	step handoff $(MAKE) --no-print-directory handoff; \
	passed=$$(grep -l '^passed' $(O)/signoff/*.status | wc -l); \
	failures=$$(grep -l '^failed' $(O)/signoff/*.status | xargs -r -n1 basename | sed 's/\.status$$//' | tr '\n' ' '); \
	failed=$$(grep -l '^failed' $(O)/signoff/*.status | wc -l); \
	echo; \
	if [ $$failed -ne 0 ]; then echo "failed: $$failures"; fi; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# IR MAPS
# Drop maps of both rails of each level, from sign-off's IR output of the sustained workload
# and of the virus, before the ECO (hsr_top, hsr_top_virus and the partition's) and after it
# (hsr_top_eco_workload, hsr_top_eco and the partition's), and of the two metal-only changes
# (hsr_top_counter_eco and hsr_top_bist_eco, each with its _workload run). Red marks the level's share at the
# workload's power.
IR_MAPS ?= build/ir_maps
IR_MAP_RUNS ?= hsr_top hsr_top_virus hsr_partition hsr_partition_virus hsr_top_bist_eco hsr_top_bist_eco_workload \
  hsr_top_counter_eco hsr_top_counter_eco_workload hsr_top_eco_workload hsr_top_eco hsr_partition_eco_workload hsr_partition_eco

.PHONY: ir-maps
ir-maps:
	@mkdir -p $(IR_MAPS)
	@status=0; \
	for run in $(IR_MAP_RUNS); do \
	  case $$run in hsr_top*) share=1.8 ;; *) share=0.6 ;; esac; \
	  python3 scripts/ir_map.py --ir $(SIGNOFF_OUT)/$$run/ir --rail VDD --scale-pct $$share \
	    --out $(IR_MAPS)/$${run}_VDD.png || status=1; \
	  python3 scripts/ir_map.py --ir $(SIGNOFF_OUT)/$$run/ir --rail VSS --ground --scale-pct $$share \
	    --out $(IR_MAPS)/$${run}_VSS.png || status=1; \
	done; \
	exit $$status
