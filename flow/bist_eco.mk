# BIST START ECO
# A metal-only change on the counter clear change's top: the BIST control judges a start
# against the mbist_mode pin as sampled with the start, the sample that the partitions use.
# The patches of both changes apply, in order, to a copy of the frozen RTL and bench.
BE ?= build/hsr_top_bist_eco
BE_SRC := $(BE)/src
BIST_RTL_PATCHES := $(COUNTER_RTL_PATCH) eco/bist_start/rtl.patch
BIST_RTL := $(patsubst rtl/%,$(BE_SRC)/rtl/%,$(PARTITION_RTL))

.PHONY: bist-eco-sources hsr_top-bist-eco
bist-eco-sources: $(BE_SRC)/rtl.done $(BE_SRC)/bench.done

# PATCHED RTL
$(BE_SRC)/rtl.stamp: FORCE
	@$(STAMP) $@ $(PARTITION_RTL) $(wildcard rtl/models/*.v) $(BIST_RTL_PATCHES)

$(BE_SRC)/rtl.done: $(BE_SRC)/rtl.stamp
	@rm -rf $(BE_SRC)/rtl && mkdir -p $(BE_SRC)
	@cp -r rtl $(BE_SRC)/rtl
	@for patch in $(BIST_RTL_PATCHES); do patch -s -d $(BE_SRC) -p1 < $$patch || exit 1; done
	@touch $@

# RESYNTHESIS
# The patched RTL synthesized as the top was, for the equivalence of the changed layout.
$(BE)/synth.stamp: FORCE | $(BE_SRC)/rtl.done $(PE)/hsr_partition_ss.lib
	@$(STAMP) $@ $(BIST_RTL) $(TOP_SDCS) $(SYNTH_SCRIPT) $(call cell_libs,SS) $(PE)/hsr_partition_ss.lib \
	  --settings "$(TOOL_VERSIONS) $(BIST_RTL) $(SYNTH_EFFORT) $(VTS)"

$(BE)/synth.v: private export SYNTH_TOP := hsr_top
$(BE)/synth.v: private export SYNTH_RTL := $(BIST_RTL)
$(BE)/synth.v: private export SYNTH_SDC := $(TOP_SDC_DIR)/func.sdc
$(BE)/synth.v: private export SYNTH_LIBS := $(call cell_libs,SS)
$(BE)/synth.v: private export SYNTH_MACRO_LIBS := $(PE)/hsr_partition_ss.lib
$(BE)/synth.v: private export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF*
$(BE)/synth.v: private export SYNTH_EFFORT := $(SYNTH_EFFORT)
$(BE)/synth.v: private export SYNTH_OUT := $(BE)/synth.v
$(BE)/synth.v: private export SYNTH_REPORTS := $(BE)/reports
$(BE)/synth.v: private export SYNTH_STAGES := $(BE)/stages
$(BE)/synth.v: $(BE)/synth.stamp
	@mkdir -p $(BE)/logs
	@echo "synthesis of the patched RTL: $(BE)/logs/synth.log"
	@rm -rf $(BE)/stages
	@$(call synthesize,$(BE)/logs/synth.log) || { tail -40 $(BE)/logs/synth.log; exit 1; }

# LAYOUT
# As for the counter clear change, on its database: the pins move and the changed nets lose
# their wires; every other net is held while those are routed; the routed nets are spliced
# into the edited layout, which is then checked against the start.
hsr_top-bist-eco: $(BE)/eco.def $(BE)/eco.gds $(BE)/mode_pin_timing.txt $(BE)/synth.v $(BE_SRC)/bench.done

bist_layout := $(BE)/edited.def $(BE)/routed_changes.def $(BE)/eco.def $(BE)/mode_pin_timing.txt
$(bist_layout): private export BUILD_DIR := $(BE)
$(bist_layout): private export ECO_START := $(CE)/eco.odb
$(bist_layout): private export PARTITION_LEF := $(ECO_PARTITION_LEF)
$(bist_layout): private export PARTITION_LIBS := $(eco_partition_libs)
$(bist_layout): private export METAL_CHANGE := bist

$(BE)/edit.stamp: FORCE | $(CE)/eco.def
	@mkdir -p $(BE)/logs
	@$(STAMP) $@ $(CE)/eco.odb $(top_route_flow) flow/hsr_top/bist_eco.tcl flow/hsr_top/metal_change.tcl \
	  flow/hsr_top/metal_route.tcl flow/hsr_top/metal_final.tcl scripts/splice_nets.py $(TOP_SDCS) $(TECH_LEF) $(SC_LEFS) \
	  $(call cell_libs,SS) $(call cell_libs,FF) $(eco_partition_views) $(PLATFORM_DIR)/setRC.tcl \
	  $(PLATFORM_DIR)/rcx_patterns.rules --settings "$(TOOL_VERSIONS) $(FLOW_THREADS)"

$(BE)/edited.def: $(BE)/edit.stamp
	@echo "BIST start ECO, edit: $(BE)/logs/edit.log"
	@$(call pnr,flow/hsr_top/bist_eco.tcl,$(BE)/logs/edit.log) || { tail -40 $(BE)/logs/edit.log; exit 1; }
	@cat $(BE)/reports/bist_eco_changes.rpt | head -3

$(BE)/routed_changes.def: $(BE)/edited.def
	@echo "BIST start ECO, route with the rest held: $(BE)/logs/route.log"
	@$(call pnr,flow/hsr_top/metal_route.tcl,$(BE)/logs/route.log) || { tail -40 $(BE)/logs/route.log; exit 1; }
	@grep "^held\|^after routing" $(BE)/logs/route.log

$(BE)/eco.def: $(BE)/routed_changes.def
	@python3 scripts/splice_nets.py --into $(BE)/edited.def --take $(BE)/routed_changes.def \
	  --nets $(BE)/bist_nets.txt --out $(BE)/spliced.def
	@echo "BIST start ECO, checks and outputs: $(BE)/logs/final.log"
	@$(call pnr,flow/hsr_top/metal_final.tcl,$(BE)/logs/final.log) || { tail -40 $(BE)/logs/final.log; exit 1; }
	@cat $(BE)/reports/bist_eco.summary.txt

# The mode pin's path into the control, which sign-off holds by case analysis
$(BE)/mode_pin_timing.txt: $(BE)/eco.def flow/hsr_top/bist_timing.tcl
	@echo "BIST start ECO, timing of the mode pin: $(BE)/logs/mode_pin.log"
	@$(call pnr,flow/hsr_top/bist_timing.tcl,$(BE)/logs/mode_pin.log) || { tail -40 $(BE)/logs/mode_pin.log; exit 1; }
	@grep "^mbist_mode to" $(BE)/logs/mode_pin.log | tee $@

$(BE)/eco.gds: $(BE)/eco.def $(KLAYOUT_TECH) $(CELL_GDS) $(ECO_PARTITION_GDS) flow/hsr_top/merge_gds.py
	$(call metal_change_gds,$(BE))

# PATCHED BENCH AND MODEL
BE_BENCH_DIR := $(BE)/bench
BE_BENCH_PATCHES := eco/counter_clear/tb.patch eco/bist_start/tb.patch eco/counter_clear/model.patch
BE_BENCH_SOURCES := $(BE_SRC)/model/hsr_model.sv $(BE_SRC)/tb/hsr_tb.sv
BE_RTL_MODELS := $(patsubst rtl/%,$(BE_SRC)/rtl/%,$(sort $(wildcard rtl/models/*.v)))
BIST_BENCH_TESTS ?= $(call design_tests,designs/hsr_top_bist_eco.json)
BIST_EDGE_TEST := mbist
BIST_EDGE_ERROR := ^BENCH ERROR: cycle [0-9]*: \(a start with mbist_mode \(falling\|rising\)\|BIST not done\)

$(BE_SRC)/bench.stamp: FORCE
	@$(STAMP) $@ $(LOCKED_BENCH_SOURCES) $(BE_BENCH_PATCHES)

$(BE_SRC)/bench.done: $(BE_SRC)/bench.stamp
	@rm -rf $(BE_SRC)/tb $(BE_SRC)/model && mkdir -p $(BE_SRC)/tb $(BE_SRC)/model
	@cp tb/hsr_tb.sv $(BE_SRC)/tb/hsr_tb.sv
	@cp model/hsr_model.sv $(BE_SRC)/model/hsr_model.sv
	@for patch in $(BE_BENCH_PATCHES); do patch -s -d $(BE_SRC) -p1 < $$patch || exit 1; done
	@touch $@

.PHONY: bist-eco-bench bist-eco-bench-before bist-eco-bench-netlist

# RUNS ON THE PATCHED RTL
bist-eco-bench: $(BE_SRC)/rtl.done $(BE_SRC)/bench.done
	@rm -rf $(BE_BENCH_DIR)/patched && mkdir -p $(BE_BENCH_DIR)/patched
	@printf '%s\n' $(abspath $(BIST_RTL) $(BE_RTL_MODELS) $(COUNTER_CELL_MODELS) $(BE_BENCH_SOURCES)) \
	  > $(BE_BENCH_DIR)/patched/files.f
	@$(call counter_runs,$(BE_BENCH_DIR)/patched,$(BE_BENCH_DIR)/patched/files.f,$(BIST_BENCH_TESTS),,bist-eco-bench)

# THE CHANGED RUN BEFORE THE CHANGE
# The mbist run ends with both cases of a start at a change of mbist_mode. On the counter
# clear change's RTL it must fail on both, and on nothing else.
bist-eco-bench-before: $(CE_SRC)/rtl.done $(BE_SRC)/bench.done
	@rm -rf $(BE_BENCH_DIR)/before && mkdir -p $(BE_BENCH_DIR)/before
	@printf '%s\n' $(abspath $(COUNTER_RTL) $(CE_RTL_MODELS) $(COUNTER_CELL_MODELS) $(BE_BENCH_SOURCES)) \
	  > $(BE_BENCH_DIR)/before/files.f
	@log=$(BE_BENCH_DIR)/before/$(BIST_EDGE_TEST).log; \
	$(call simulate,$(BE_BENCH_DIR)/before/files.f,hsr_tb,$(COUNTER_BENCH_SEED),$$log,+test=$(BIST_EDGE_TEST)); status=$$?; \
	grep '^BENCH' $$log | sed 's/^/  /'; \
	if [ $$status -ne 0 ]; then echo "FAIL: simulator exit $$status"; exit 1; fi; \
	grep -q '^BENCH FAIL' $$log || { echo "FAIL: the run passed on the RTL before the change"; exit 1; }; \
	! grep '^BENCH ERROR' $$log | grep -v '$(BIST_EDGE_ERROR)' | grep -q . || { echo "FAIL: other checks failed"; exit 1; }; \
	grep -q 'mbist_mode falling' $$log && grep -q 'mbist_mode rising' $$log \
	  || { echo "FAIL: the run did not fail on both cases"; exit 1; }; \
	echo "bist-eco-bench-before: $(BIST_EDGE_TEST) fails on both cases before the change, and on nothing else, as planned"

# RUNS ON NETLISTS
# Four-state from X, with the kit's cell models as the scan check prepares them
bist-eco-bench-netlist: $(BE_SRC)/bench.done
	@test -n "$(TOP_NETLIST)" && test -n "$(PARTITION_NETLIST)" \
	  || { echo "FAIL: give TOP_NETLIST=... and PARTITION_NETLIST=..."; exit 1; }
	@test -f $(TOP_NETLIST) || { echo "FAIL: $(TOP_NETLIST) is missing"; exit 1; }
	@test -f $(PARTITION_NETLIST) || { echo "FAIL: $(PARTITION_NETLIST) is missing"; exit 1; }
	@rm -rf $(BE_BENCH_DIR)/netlist && mkdir -p $(BE_BENCH_DIR)/netlist
	@$(SCAN_CHECK) prepare --netlist $(TOP_NETLIST) --top hsr_top --chains 32 --kit-models $(SCAN_KIT_MODELS) \
	  $(foreach model,$(SCAN_MODELS),--model $(model)) $(foreach bench,$(BE_BENCH_SOURCES),--bench $(bench)) \
	  --partition-netlist $(PARTITION_NETLIST) --seed $(COUNTER_BENCH_SEED) --out $(BE_BENCH_DIR)/netlist \
	  > $(BE_BENCH_DIR)/netlist/prepare.log 2>&1 || { tail -20 $(BE_BENCH_DIR)/netlist/prepare.log; exit 1; }
	@$(call counter_runs,$(BE_BENCH_DIR)/netlist,$(BE_BENCH_DIR)/netlist/files.f,$(BIST_BENCH_TESTS),,bist-eco-bench-netlist)
