# COUNTER CLEAR ECO
# A metal-only change on the top after its power-virus ECO: a write to HIT_COUNT or
# WARP_COUNT clears that counter. The frozen RTL stays as it is; the change is a patch
# that make applies to a copy.
CE ?= build/hsr_top_counter_eco
CE_SRC := $(CE)/src
COUNTER_RTL_PATCH := eco/counter_clear/rtl.patch
COUNTER_RTL := $(patsubst rtl/%,$(CE_SRC)/rtl/%,$(PARTITION_RTL))

.PHONY: counter-eco-sources

counter-eco-sources: $(CE_SRC)/rtl.done

# PATCHED RTL
$(CE_SRC)/rtl.stamp: FORCE
	@$(STAMP) $@ $(PARTITION_RTL) $(wildcard rtl/models/*.v) $(COUNTER_RTL_PATCH)

$(CE_SRC)/rtl.done: $(CE_SRC)/rtl.stamp
	@rm -rf $(CE_SRC)/rtl && mkdir -p $(CE_SRC)
	@cp -r rtl $(CE_SRC)/rtl
	@patch -s -d $(CE_SRC) -p1 < $(COUNTER_RTL_PATCH)
	@touch $@

# RESYNTHESIS
# The patched RTL synthesized as the top was, for the equivalence of the changed layout.
$(CE)/synth.stamp: FORCE | $(CE_SRC)/rtl.done $(PE)/hsr_partition_ss.lib
	@$(STAMP) $@ $(COUNTER_RTL) $(TOP_SDCS) $(SYNTH_SCRIPT) $(call cell_libs,SS) $(PE)/hsr_partition_ss.lib \
	  --settings "$(TOOL_VERSIONS) $(COUNTER_RTL) $(SYNTH_EFFORT) $(VTS)"

$(CE)/synth.v: private export SYNTH_TOP := hsr_top
$(CE)/synth.v: private export SYNTH_RTL := $(COUNTER_RTL)
$(CE)/synth.v: private export SYNTH_SDC := $(TOP_SDC_DIR)/func.sdc
$(CE)/synth.v: private export SYNTH_LIBS := $(call cell_libs,SS)
$(CE)/synth.v: private export SYNTH_MACRO_LIBS := $(PE)/hsr_partition_ss.lib
$(CE)/synth.v: private export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF*
$(CE)/synth.v: private export SYNTH_EFFORT := $(SYNTH_EFFORT)
$(CE)/synth.v: private export SYNTH_OUT := $(CE)/synth.v
$(CE)/synth.v: private export SYNTH_REPORTS := $(CE)/reports
$(CE)/synth.v: private export SYNTH_STAGES := $(CE)/stages
$(CE)/synth.v: $(CE)/synth.stamp
	@mkdir -p $(CE)/logs
	@echo "synthesis of the patched RTL: $(CE)/logs/synth.log"
	@rm -rf $(CE)/stages
	@$(call synthesize,$(CE)/logs/synth.log) || { tail -40 $(CE)/logs/synth.log; exit 1; }

# LAYOUT
# Three sessions on the power-virus ECO's top: the spares are wired in and the changed
# nets lose their wires; every other net is held while those are routed; the routed
# nets are spliced into the edited layout, which is then checked against the start.
.PHONY: hsr_top-counter-eco
hsr_top-counter-eco: $(CE)/eco.def $(CE)/eco.gds $(CE)/synth.v $(CE_SRC)/bench.done

counter_layout := $(CE)/edited.def $(CE)/routed_changes.def $(CE)/eco.def
$(counter_layout): private export BUILD_DIR := $(CE)
$(counter_layout): private export ECO_START := $(TE)/eco.odb
$(counter_layout): private export PARTITION_LEF := $(ECO_PARTITION_LEF)
$(counter_layout): private export PARTITION_LIBS := $(eco_partition_libs)
$(counter_layout): private export METAL_CHANGE := counter

$(CE)/edit.stamp: FORCE | $(TE)/eco.def
	@mkdir -p $(CE)/logs
	@$(STAMP) $@ $(TE)/eco.odb $(top_route_flow) flow/hsr_top/counter_eco.tcl flow/hsr_top/metal_change.tcl \
	  flow/hsr_top/metal_route.tcl flow/hsr_top/metal_final.tcl scripts/splice_nets.py $(TOP_SDCS) $(TECH_LEF) $(SC_LEFS) \
	  $(call cell_libs,SS) $(call cell_libs,FF) $(eco_partition_views) $(PLATFORM_DIR)/setRC.tcl \
	  $(PLATFORM_DIR)/rcx_patterns.rules --settings "$(TOOL_VERSIONS) $(FLOW_THREADS)"

$(CE)/edited.def: $(CE)/edit.stamp
	@echo "counter ECO, edit: $(CE)/logs/edit.log"
	@$(call pnr,flow/hsr_top/counter_eco.tcl,$(CE)/logs/edit.log) || { tail -40 $(CE)/logs/edit.log; exit 1; }
	@cat $(CE)/reports/counter_eco_changes.rpt | head -3

$(CE)/routed_changes.def: $(CE)/edited.def
	@echo "counter ECO, route with the rest held: $(CE)/logs/route.log"
	@$(call pnr,flow/hsr_top/metal_route.tcl,$(CE)/logs/route.log) || { tail -40 $(CE)/logs/route.log; exit 1; }
	@grep "^held\|^after routing" $(CE)/logs/route.log

$(CE)/eco.def: $(CE)/routed_changes.def
	@python3 scripts/splice_nets.py --into $(CE)/edited.def --take $(CE)/routed_changes.def \
	  --nets $(CE)/counter_nets.txt --out $(CE)/spliced.def
	@echo "counter ECO, checks and outputs: $(CE)/logs/final.log"
	@$(call pnr,flow/hsr_top/metal_final.tcl,$(CE)/logs/final.log) || { tail -40 $(CE)/logs/final.log; exit 1; }
	@cat $(CE)/reports/counter_eco.summary.txt

# As for the power-virus ECO's top
# $(call metal_change_gds,DIR): DIR/eco.gds from DIR/eco.def with the ECO'd partition
define metal_change_gds
	@sed 's#<lef-files>.*</lef-files>#$(foreach lef,$(TECH_LEF) $(SC_LEFS) $(ECO_PARTITION_LEF),<lef-files>$(lef)</lef-files>)#' \
	  $(KLAYOUT_TECH) > $(1)/eco.lyt
	@echo "GDS merge: $(1)/logs/gds.log"
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=hsr_top -rd in_def=$(1)/eco.def \
	  -rd in_files="$(CELL_GDS) $(ECO_PARTITION_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(1)/eco.lyt \
	  -rd out_file=$(1)/eco.tmp.gds -rm $(FLOW_HOME)/util/def2stream.py > $(1)/logs/gds.log 2>&1 \
	  || { tail -20 $(1)/logs/gds.log; exit 1; }
	@! grep -q "ERROR\|WARNING.*\(not found\|Could not\)" $(1)/logs/gds.log || { grep "ERROR\|WARNING" $(1)/logs/gds.log | head; exit 1; }
	@python3 flow/hsr_top/merge_gds.py $(1)/eco.tmp.gds $(1)/eco.joined.gds --top hsr_top \
	  --partition-gds $(ECO_PARTITION_GDS) --partition hsr_partition --instances 8 \
	  $(foreach gds,$(CELL_GDS),--cell-gds $(gds)) >> $(1)/logs/gds.log 2>&1 || { tail -20 $(1)/logs/gds.log; exit 1; }
	@tail -1 $(1)/logs/gds.log
	@rm $(1)/eco.tmp.gds
	@mv $(1)/eco.joined.gds $(1)/eco.gds
endef

$(CE)/eco.gds: $(CE)/eco.def $(KLAYOUT_TECH) $(CELL_GDS) $(ECO_PARTITION_GDS) flow/hsr_top/merge_gds.py
	$(call metal_change_gds,$(CE))
