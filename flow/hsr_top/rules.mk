# TOP LEVEL
T ?= build/hsr_top
TOP_SDC_DIR := constraints/hsr_top
TOP_SDCS := $(wildcard $(TOP_SDC_DIR)/*.sdc)
TOP_RTL ?= $(PARTITION_RTL)
PARTITION_LEF ?= $(P)/hsr_partition.lef
PARTITION_LIB ?= $(P)/hsr_partition_ss.lib
PARTITION_FAST_LIB ?= $(P)/hsr_partition_ff.lib
PARTITION_LIBS := SS $(PARTITION_LIB) TT $(P)/hsr_partition_tt.lib FF $(PARTITION_FAST_LIB)
PARTITION_GDS ?= $(P)/final.gds

top_flow := flow/lib/flow.tcl flow/lib/spares.tcl flow/hsr_top/setup.tcl
top_kit := $(TECH_LEF) $(SC_LEFS) $(call cell_libs,SS) $(PARTITION_LEF) $(PARTITION_LIB)
top_route_flow := $(top_flow) $(FLOW_TOOL_SETTINGS)
top_route_kit := $(top_kit) $(call cell_libs,FF) $(PARTITION_FAST_LIB) $(PLATFORM_DIR)/setRC.tcl

.PHONY: hsr_top-synth hsr_top-floorplan hsr_top-place hsr_top-check hsr_top-check-selftest hsr_top-picture \
  hsr_top-cts hsr_top-groute hsr_top-route hsr_top-eco hsr_top-final

hsr_top-synth: $(T)/synth.v
hsr_top-floorplan: $(T)/floorplan.def
hsr_top-place: $(T)/placed.def
hsr_top-cts: $(T)/cts.def
hsr_top-groute: $(T)/groute.def
hsr_top-route: $(T)/routed.def
hsr_top-eco: $(T)/eco.def
hsr_top-final: $(T)/final.def $(T)/final.gds

# SYNTHESIS
# The partition is a Liberty cell here, so its RTL is not built.
$(T)/synth.stamp: FORCE | $(PARTITION_LIB)
	@mkdir -p $(T)
	@$(STAMP) $@ $(TOP_RTL) $(TOP_SDCS) $(SYNTH_SCRIPT) $(call cell_libs,SS) $(PARTITION_LIB) \
	  --settings "$(TOOL_VERSIONS) $(TOP_RTL) $(SYNTH_EFFORT) $(VTS)"

$(T)/synth.v: private export SYNTH_TOP := hsr_top
$(T)/synth.v: private export SYNTH_RTL := $(TOP_RTL)
$(T)/synth.v: private export SYNTH_SDC := $(TOP_SDC_DIR)/func.sdc
$(T)/synth.v: private export SYNTH_LIBS := $(call cell_libs,SS)
$(T)/synth.v: private export SYNTH_MACRO_LIBS := $(PARTITION_LIB)
$(T)/synth.v: private export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF*
$(T)/synth.v: private export SYNTH_EFFORT := $(SYNTH_EFFORT)
$(T)/synth.v: private export SYNTH_OUT := $(T)/synth.v
$(T)/synth.v: private export SYNTH_REPORTS := $(T)/reports
$(T)/synth.v: private export SYNTH_STAGES := $(T)/stages
$(T)/synth.v: $(T)/synth.stamp
	@mkdir -p $(T)/logs
	@echo "synthesis: $(T)/logs/synth.log"
	@rm -rf $(T)/stages
	@$(call synthesize,$(T)/logs/synth.log) || { tail -40 $(T)/logs/synth.log; exit 1; }

# LAYOUT
# Each stage reads the partition's abstract and timing views in place of the kit's macros.
top_layout := $(foreach stage,floorplan placed cts groute routed eco final,$(T)/$(stage).def)
$(top_layout): private export BUILD_DIR := $(T)
$(top_layout): private export PARTITION_LEF := $(PARTITION_LEF)
$(top_layout): private export PARTITION_LIBS := $(PARTITION_LIBS)

$(T)/floorplan.stamp: FORCE | $(T)/synth.v $(PARTITION_LEF)
	@$(STAMP) $@ $(T)/synth.v $(top_flow) flow/hsr_top/floorplan.tcl flow/hsr_top/power.tcl \
	  $(TOP_SDCS) $(top_kit) --settings "$(TOOL_VERSIONS) $(FLOW_THREADS)"

$(T)/floorplan.def: $(T)/floorplan.stamp
	@mkdir -p $(T)/logs
	@echo "floorplan: $(T)/logs/floorplan.log"
	@$(call pnr,flow/hsr_top/floorplan.tcl,$(T)/logs/floorplan.log) || { tail -40 $(T)/logs/floorplan.log; exit 1; }
	@tail -1 $(T)/logs/floorplan.log

$(T)/place.stamp: FORCE | $(T)/floorplan.def
	@$(STAMP) $@ $(T)/floorplan.def $(top_flow) flow/hsr_top/place.tcl \
	  $(TOP_SDCS) $(top_kit) --settings "$(TOOL_VERSIONS) $(FLOW_THREADS)"

$(T)/placed.def: $(T)/place.stamp
	@echo "placement: $(T)/logs/place.log"
	@$(call pnr,flow/hsr_top/place.tcl,$(T)/logs/place.log) || { tail -40 $(T)/logs/place.log; exit 1; }
	@cat $(T)/reports/place_func.summary.txt $(T)/reports/place_mbist.summary.txt

# CLOCK TREE, ROUTING AND FILL
# Each stage reads the database of the one before and hashes its DEF, which is written
# with it.
$(T)/cts.stamp: FORCE | $(T)/placed.def $(PARTITION_FAST_LIB)
	@$(STAMP) $@ $(T)/placed.def $(top_route_flow) flow/hsr_top/clock.tcl \
	  $(TOP_SDCS) $(top_route_kit) --settings "$(TOOL_VERSIONS) $(FLOW_THREADS)"

$(T)/cts.def: $(T)/cts.stamp
	@echo "clock tree: $(T)/logs/cts.log"
	@$(call pnr,flow/hsr_top/clock.tcl,$(T)/logs/cts.log) || { tail -40 $(T)/logs/cts.log; exit 1; }
	@cat $(T)/reports/cts.summary.txt $(T)/reports/cts_hierarchy.txt

$(T)/groute.stamp: FORCE | $(T)/cts.def
	@$(STAMP) $@ $(T)/cts.def $(top_route_flow) flow/hsr_top/groute.tcl \
	  $(TOP_SDCS) $(top_route_kit) --settings "$(TOOL_VERSIONS) $(FLOW_THREADS)"

$(T)/groute.def: $(T)/groute.stamp
	@echo "global route: $(T)/logs/groute.log"
	@$(call pnr,flow/hsr_top/groute.tcl,$(T)/logs/groute.log) || { tail -40 $(T)/logs/groute.log; exit 1; }
	@cat $(T)/reports/groute.summary.txt $(T)/reports/groute_hierarchy.txt

$(T)/route.stamp: FORCE | $(T)/groute.def
	@$(STAMP) $@ $(T)/groute.def $(top_route_flow) flow/hsr_top/route.tcl \
	  $(TOP_SDCS) $(top_route_kit) $(PLATFORM_DIR)/rcx_patterns.rules \
	  --settings "$(TOOL_VERSIONS) $(FLOW_THREADS)"

$(T)/routed.def: $(T)/route.stamp
	@echo "detailed route: $(T)/logs/route.log"
	@$(call pnr,flow/hsr_top/route.tcl,$(T)/logs/route.log) || { tail -40 $(T)/logs/route.log; exit 1; }
	@cat $(T)/reports/route.summary.txt $(T)/reports/route_hierarchy.txt

# TIMING ECO
$(T)/eco.stamp: FORCE | $(T)/routed.def
	@$(STAMP) $@ $(T)/routed.def $(top_route_flow) flow/hsr_top/eco.tcl flow/hsr_top/input_guard.tcl \
	  $(TOP_SDCS) $(top_route_kit) $(PLATFORM_DIR)/rcx_patterns.rules \
	  --settings "$(TOOL_VERSIONS) $(FLOW_THREADS)"

$(T)/eco.def: $(T)/eco.stamp
	@echo "timing ECO: $(T)/logs/eco.log"
	@$(call pnr,flow/hsr_top/eco.tcl,$(T)/logs/eco.log) || { tail -40 $(T)/logs/eco.log; exit 1; }
	@grep "^cells added\|^nets rerouted" $(T)/reports/eco_changes.rpt
	@cat $(T)/reports/eco.summary.txt $(T)/reports/eco_hierarchy.txt

# Sign-off times the final layout at the typical corner too, so that view is brought up
# to date here.
$(T)/final.stamp: FORCE | $(T)/eco.def $(P)/hsr_partition_tt.lib
	@$(STAMP) $@ $(T)/eco.def $(top_flow) flow/hsr_top/final.tcl $(top_kit) \
	  --settings "$(TOOL_VERSIONS) $(FLOW_THREADS)"

$(T)/final.def: $(T)/final.stamp
	@echo "fill and final netlist: $(T)/logs/final.log"
	@$(call pnr,flow/hsr_top/final.tcl,$(T)/logs/final.log) || { tail -40 $(T)/logs/final.log; exit 1; }
	@tail -1 $(T)/reports/final_cells.rpt

# GDS
# As for the partition, with the partition's own GDS among the layouts that fill the
# cells of the DEF. Every hsr_partition instance then takes that cell whole.
$(T)/final.gds: $(T)/final.def $(KLAYOUT_TECH) $(CELL_GDS) $(PARTITION_GDS) flow/hsr_top/merge_gds.py
	@sed 's#<lef-files>.*</lef-files>#$(foreach lef,$(TECH_LEF) $(SC_LEFS) $(PARTITION_LEF),<lef-files>$(lef)</lef-files>)#' \
	  $(KLAYOUT_TECH) > $(T)/final.lyt
	@echo "GDS merge: $(T)/logs/gds.log"
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=hsr_top -rd in_def=$(T)/final.def \
	  -rd in_files="$(CELL_GDS) $(PARTITION_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(T)/final.lyt \
	  -rd out_file=$(T)/final.tmp.gds -rm $(FLOW_HOME)/util/def2stream.py > $(T)/logs/gds.log 2>&1 \
	  || { tail -20 $(T)/logs/gds.log; exit 1; }
	@! grep -q "ERROR\|WARNING.*\(not found\|Could not\)" $(T)/logs/gds.log || { grep "ERROR\|WARNING" $(T)/logs/gds.log | head; exit 1; }
	@python3 flow/hsr_top/merge_gds.py $(T)/final.tmp.gds $(T)/final.joined.gds --top hsr_top \
	  --partition-gds $(PARTITION_GDS) --partition hsr_partition --instances 8 \
	  $(foreach gds,$(CELL_GDS),--cell-gds $(gds)) >> $(T)/logs/gds.log 2>&1 || { tail -20 $(T)/logs/gds.log; exit 1; }
	@tail -1 $(T)/logs/gds.log
	@rm $(T)/final.tmp.gds
	@mv $(T)/final.joined.gds $@

# FLOORPLAN CHECK
check_floorplan = python3 scripts/check_floorplan.py --tech-lef $(TECH_LEF) \
  $(foreach lef,$(SC_LEFS) $(MACRO_LEFS),--lef $(lef)) --partition-lef $(1) \
  --top-def $(2) --partition-def $(3) --top-settings $(4) --partition-settings $(5) $(6)

hsr_top-check: $(T)/placed.def $(P)/placed.def $(PARTITION_LEF)
	$(call check_floorplan,$(PARTITION_LEF),$(T)/placed.def,$(P)/placed.def,flow/hsr_top/setup.tcl,flow/hsr_partition/setup.tcl)

# The good case must pass and the bad one must fail on exactly the checks that
# its expected list names, so that a crash or a missing input is not taken for
# the planned failure.
CHECK_CASES := tests/cases/check_floorplan
# The cases hold one or two spare clusters beside a few dozen logic cells, so their spare
# share is far above a layout's.
CHECK_CASE_OPTIONS := --spare-share 100 200
hsr_top-check-selftest:
	@mkdir -p $(T)
	@$(call check_floorplan,$(CHECK_CASES)/partition.lef,$(CHECK_CASES)/good_top.def,$(CHECK_CASES)/good_partition.def,$(CHECK_CASES)/good_settings.tcl,$(CHECK_CASES)/good_settings.tcl,$(CHECK_CASE_OPTIONS)) \
	  > $(T)/check_good.log 2>&1 || { cat $(T)/check_good.log; echo "good case failed"; exit 1; }
	@! $(call check_floorplan,$(CHECK_CASES)/bad_partition.lef,$(CHECK_CASES)/bad_top.def,$(CHECK_CASES)/bad_partition.def,$(CHECK_CASES)/bad_top_settings.tcl,$(CHECK_CASES)/good_settings.tcl,$(CHECK_CASE_OPTIONS)) \
	  > $(T)/check_bad.log 2>&1 || { cat $(T)/check_bad.log; echo "bad case passed"; exit 1; }
	@sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(T)/check_bad.log | diff $(CHECK_CASES)/bad_failures.txt - \
	  || { cat $(T)/check_bad.log; echo "bad case failed on other checks than planned"; exit 1; }
	@sed -n 's/^FAIL /planned failure, /p' $(T)/check_bad.log
	@echo "check_floorplan self-test: 2 passed, 0 failed"

# PICTURES
hsr_top-picture: doc/images/hsr_top_placed.png doc/images/hsr_top_routed.png

doc/images/hsr_top_%.png: $(T)/%.def flow/lib/picture.tcl
	@mkdir -p $(dir $@) $(T)/logs
	@printf '%s\n' 'source flow/lib/picture.tcl' \
	  'flow_save_picture {$(TECH_LEF) $(SC_LEFS) $(PARTITION_LEF)} $(T)/$*.def $@ 1000' > $(T)/picture_$*.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(T)/picture_$*.tcl > $(T)/logs/picture_$*.log 2>&1

# BUMP SOURCES
# The sign-off configuration reads the bump points from a committed copy, so that a check can
# run before the top's floorplan is built. Refresh it after an outline change and commit it.
.PHONY: hsr_top-bumps
hsr_top-bumps: $(T)/floorplan.def
	@{ echo "# Generated by make hsr_top-bumps from the points that flow/hsr_top/power.tcl places under"; \
	  echo "# each bump pad of the top's outline. Do not edit."; cat $(T)/bumps.toml; } > signoff/hsr_top_bumps.toml
	@echo "bump sources: signoff/hsr_top_bumps.toml"

# POWER-VIRUS ECO
# Straps, vias and spread root buffers on the frozen final top, with the partition's own
# ECO in its eight slots. The base levels are read as they stand and never rebuilt here,
# so make still rebuilds the start exactly. The partition ECO's views are taken by path.
TE ?= build/hsr_top_eco
PE ?= build/hsr_partition_eco
ECO_PARTITION_LEF ?= $(PE)/hsr_partition.lef
ECO_PARTITION_GDS ?= $(PE)/eco.gds
eco_partition_libs := SS $(PE)/hsr_partition_ss.lib TT $(PE)/hsr_partition_tt.lib FF $(PE)/hsr_partition_ff.lib
eco_partition_views := $(ECO_PARTITION_LEF) $(filter-out SS TT FF,$(eco_partition_libs))

.PHONY: hsr_top-eco-ir
hsr_top-eco-ir: $(TE)/eco.def $(TE)/eco.gds

# Found among the top's own cells in the drop map of the top's virus run on this final
# layout, as for the partition.
$(TE)/hot_spots.txt: FORCE
	$(call hot_spots,$(SIGNOFF_OUT)/hsr_top_virus/ir,$(T)/final.def,$@,--share 0.8 --exclude '^u_partition_')

$(TE)/eco.stamp: FORCE | $(eco_partition_views) $(TE)/hot_spots.txt
	@mkdir -p $(TE)/logs
	@$(STAMP) $@ $(T)/final.odb $(TE)/hot_spots.txt $(top_route_flow) flow/hsr_top/ir_eco.tcl flow/hsr_top/input_guard.tcl $(TOP_SDCS) $(TECH_LEF) $(SC_LEFS) \
	  $(call cell_libs,SS) $(call cell_libs,FF) $(eco_partition_views) \
	  $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules --settings "$(TOOL_VERSIONS) $(FLOW_THREADS)"

$(TE)/eco.def: private export BUILD_DIR := $(TE)
$(TE)/eco.def: private export ECO_START := $(T)/final.odb
$(TE)/eco.def: private export ECO_HOT_SPOTS := $(TE)/hot_spots.txt
$(TE)/eco.def: private export PARTITION_LEF := $(ECO_PARTITION_LEF)
$(TE)/eco.def: private export PARTITION_LIBS := $(eco_partition_libs)
$(TE)/eco.def: $(TE)/eco.stamp
	@echo "power-virus ECO: $(TE)/logs/ir_eco.log"
	@$(call pnr,flow/hsr_top/ir_eco.tcl,$(TE)/logs/ir_eco.log) || { tail -40 $(TE)/logs/ir_eco.log; exit 1; }
	@grep "^cells \|^straps added" $(TE)/reports/ir_eco_changes.rpt
	@cat $(TE)/reports/ir_eco.summary.txt

# As for the final top, with the ECO'd partition's GDS in every slot.
$(TE)/eco.gds: $(TE)/eco.def $(KLAYOUT_TECH) $(CELL_GDS) $(ECO_PARTITION_GDS) flow/hsr_top/merge_gds.py
	@sed 's#<lef-files>.*</lef-files>#$(foreach lef,$(TECH_LEF) $(SC_LEFS) $(ECO_PARTITION_LEF),<lef-files>$(lef)</lef-files>)#' \
	  $(KLAYOUT_TECH) > $(TE)/eco.lyt
	@echo "GDS merge: $(TE)/logs/gds.log"
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=hsr_top -rd in_def=$(TE)/eco.def \
	  -rd in_files="$(CELL_GDS) $(ECO_PARTITION_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(TE)/eco.lyt \
	  -rd out_file=$(TE)/eco.tmp.gds -rm $(FLOW_HOME)/util/def2stream.py > $(TE)/logs/gds.log 2>&1 \
	  || { tail -20 $(TE)/logs/gds.log; exit 1; }
	@! grep -q "ERROR\|WARNING.*\(not found\|Could not\)" $(TE)/logs/gds.log || { grep "ERROR\|WARNING" $(TE)/logs/gds.log | head; exit 1; }
	@python3 flow/hsr_top/merge_gds.py $(TE)/eco.tmp.gds $(TE)/eco.joined.gds --top hsr_top \
	  --partition-gds $(ECO_PARTITION_GDS) --partition hsr_partition --instances 8 \
	  $(foreach gds,$(CELL_GDS),--cell-gds $(gds)) >> $(TE)/logs/gds.log 2>&1 || { tail -20 $(TE)/logs/gds.log; exit 1; }
	@tail -1 $(TE)/logs/gds.log
	@rm $(TE)/eco.tmp.gds
	@mv $(TE)/eco.joined.gds $@

# CLOCK TREE READING
# $(T)/reports/clock_STAGE_CORNER.txt, as for the partition; the partitions are macros here.
top_reading = PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIBS="$(PARTITION_LIBS)" $(MAKE) -s clock-reading BUILD_DIR=$(T) \
  READING_SETUP=flow/hsr_top/setup.tcl READING_SDC=constraints/hsr_top/func.sdc
$(T)/reports/clock_cts_%.txt: $(T)/cts.def
	@$(top_reading) READING_DB=$(T)/cts.odb READING_CORNER=$* READING_ROUTED=0 READING_OUT=$(T)/reports/clock_cts_$*

$(T)/reports/clock_final_%.txt: $(T)/final.def
	@$(top_reading) READING_DB=$(T)/final.odb READING_CORNER=$* READING_ROUTED=1 READING_OUT=$(T)/reports/clock_final_$*
