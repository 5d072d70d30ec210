include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: FORCE

FLOW_THREADS := 4
STAMP := python3 scripts/stamp.py

# KIT
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT
VT_TAGS := L R

export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x256.lib

# $(call cell_libs,CORNER): the standard-cell Liberty files of every flavour in VTS
cell_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
CORNERS := SS TT FF
export CORNER_LIBS := $(foreach corner,$(CORNERS),$(corner) {$(strip $(call cell_libs,$(corner)))})

# Signoff's SDC procedures, which the SDCs source for the mean clock arrival
export SIGNOFF_SDC_DIR := /opt/signoff

# PARTITION
P ?= build/hsr_partition
PARTITION_SDC_DIR := constraints/hsr_partition
PARTITION_RTL ?= rtl/hsr_pkg.sv $(filter-out rtl/hsr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PARTITION_SDCS := $(wildcard $(PARTITION_SDC_DIR)/*.sdc)
export FUNC_SDC := $(PARTITION_SDC_DIR)/func.sdc
export MBIST_SDC := $(PARTITION_SDC_DIR)/mbist.sdc
export SCAN_SHIFT_SDC := $(PARTITION_SDC_DIR)/scan_shift.sdc
VIEWS_SDC := $(PARTITION_SDC_DIR)/views.sdc
export PLACE_DENSITY := 0.60
export FLOW_THREADS

partition_flow := flow/lib/flow.tcl flow/lib/scan.tcl flow/lib/spares.tcl flow/hsr_partition/setup.tcl
partition_kit := $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(MACRO_LIBS) $(call cell_libs,SS)
partition_route_kit := $(partition_kit) $(call cell_libs,FF) $(PLATFORM_DIR)/setRC.tcl

.PHONY: hsr_partition-synth hsr_partition-floorplan hsr_partition-place hsr_partition-check \
  hsr_partition-views hsr_partition-equiv hsr_partition-early hsr_partition-picture \
  hsr_partition-cts hsr_partition-groute hsr_partition-route hsr_partition-final

hsr_partition-synth: $(P)/synth.v
hsr_partition-floorplan: $(P)/floorplan.def
hsr_partition-place: $(P)/placed.def
hsr_partition-cts: $(P)/cts.def
hsr_partition-groute: $(P)/groute.def
hsr_partition-route: $(P)/routed.def
hsr_partition-final: $(P)/final.def $(P)/final.gds

# SYNTHESIS
$(P)/synth.stamp: FORCE
	@$(STAMP) $@ $(PARTITION_RTL) $(PARTITION_SDCS) $(SYNTH_SCRIPT) $(call cell_libs,SS) $(MACRO_LIBS) \
	  --settings "$(TOOL_VERSIONS) $(PARTITION_RTL) $(SYNTH_EFFORT) $(VTS)"

$(P)/synth.v: export SYNTH_TOP := hsr_partition
$(P)/synth.v: export SYNTH_RTL := $(PARTITION_RTL)
$(P)/synth.v: export SYNTH_SDC := $(FUNC_SDC)
$(P)/synth.v: export SYNTH_LIBS := $(call cell_libs,SS)
$(P)/synth.v: export SYNTH_MACRO_LIBS := $(MACRO_LIBS)
$(P)/synth.v: export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF*
$(P)/synth.v: export SYNTH_EFFORT := $(SYNTH_EFFORT)
$(P)/synth.v: export SYNTH_OUT := $(P)/synth.v
$(P)/synth.v: export SYNTH_REPORTS := $(P)/reports
$(P)/synth.v: export SYNTH_STAGES := $(P)/stages
$(P)/synth.v: $(P)/synth.stamp
	@mkdir -p $(P)/logs
	@echo "synthesis: $(P)/logs/synth.log"
	@rm -rf $(P)/stages
	@$(call synthesize,$(P)/logs/synth.log) || { tail -40 $(P)/logs/synth.log; exit 1; }
	@$(call synth_summary,$(P)/logs/synth.log)

# FLOORPLAN
$(P)/floorplan.stamp: FORCE | $(P)/synth.v
	@$(STAMP) $@ $(P)/synth.v $(partition_flow) flow/hsr_partition/floorplan.tcl flow/hsr_partition/power.tcl \
	  $(PARTITION_SDCS) $(partition_kit) --settings "$(TOOL_VERSIONS) $(FLOW_THREADS)"

$(P)/floorplan.def: export BUILD_DIR := $(P)
$(P)/floorplan.def: $(P)/floorplan.stamp
	@echo "floorplan: $(P)/logs/floorplan.log"
	@$(call pnr,flow/hsr_partition/floorplan.tcl,$(P)/logs/floorplan.log) || { tail -40 $(P)/logs/floorplan.log; exit 1; }

# PLACEMENT
$(P)/place.stamp: FORCE | $(P)/floorplan.def
	@$(STAMP) $@ $(P)/floorplan.def $(partition_flow) flow/hsr_partition/place.tcl \
	  $(PARTITION_SDCS) $(partition_kit) --settings "$(TOOL_VERSIONS) $(FLOW_THREADS) $(PLACE_DENSITY)"

$(P)/placed.def: export BUILD_DIR := $(P)
$(P)/placed.def: $(P)/place.stamp
	@echo "placement: $(P)/logs/place.log"
	@$(call pnr,flow/hsr_partition/place.tcl,$(P)/logs/place.log) || { tail -40 $(P)/logs/place.log; exit 1; }
	@cat $(P)/reports/place_func.summary.txt $(P)/reports/place_mbist.summary.txt

# CLOCK TREE, ROUTING AND FILL
# Each stage reads the database of the one before and hashes its DEF, which is written
# with it.
$(P)/cts.stamp: FORCE | $(P)/placed.def
	@$(STAMP) $@ $(P)/placed.def $(partition_flow) flow/hsr_partition/clock.tcl flow/lib/clock_gates.tcl \
	  $(PARTITION_SDCS) $(partition_route_kit) --settings "$(TOOL_VERSIONS) $(FLOW_THREADS)"

$(P)/cts.def: export BUILD_DIR := $(P)
$(P)/cts.def: $(P)/cts.stamp
	@echo "clock tree: $(P)/logs/cts.log"
	@$(call pnr,flow/hsr_partition/clock.tcl,$(P)/logs/cts.log) || { tail -40 $(P)/logs/cts.log; exit 1; }
	@cat $(P)/reports/cts.summary.txt
	@tail -1 $(P)/reports/cts_clock.rpt

$(P)/groute.stamp: FORCE | $(P)/cts.def
	@$(STAMP) $@ $(P)/cts.def $(partition_flow) flow/hsr_partition/groute.tcl \
	  $(PARTITION_SDCS) $(partition_route_kit) --settings "$(TOOL_VERSIONS) $(FLOW_THREADS)"

$(P)/groute.def: export BUILD_DIR := $(P)
$(P)/groute.def: $(P)/groute.stamp
	@echo "global route: $(P)/logs/groute.log"
	@$(call pnr,flow/hsr_partition/groute.tcl,$(P)/logs/groute.log) || { tail -40 $(P)/logs/groute.log; exit 1; }
	@cat $(P)/reports/groute.summary.txt

$(P)/route.stamp: FORCE | $(P)/groute.def
	@$(STAMP) $@ $(P)/groute.def $(partition_flow) flow/hsr_partition/route.tcl \
	  $(PARTITION_SDCS) $(partition_route_kit) $(PLATFORM_DIR)/rcx_patterns.rules \
	  --settings "$(TOOL_VERSIONS) $(FLOW_THREADS)"

$(P)/routed.def: export BUILD_DIR := $(P)
$(P)/routed.def: $(P)/route.stamp
	@echo "detailed route: $(P)/logs/route.log"
	@$(call pnr,flow/hsr_partition/route.tcl,$(P)/logs/route.log) || { tail -40 $(P)/logs/route.log; exit 1; }
	@cat $(P)/reports/route.summary.txt

$(P)/hold.stamp: FORCE | $(P)/routed.def
	@$(STAMP) $@ $(P)/routed.def $(partition_flow) flow/hsr_partition/hold.tcl \
	  $(PARTITION_SDCS) $(partition_route_kit) $(PLATFORM_DIR)/rcx_patterns.rules \
	  --settings "$(TOOL_VERSIONS) $(FLOW_THREADS)"

$(P)/hold.def: export BUILD_DIR := $(P)
$(P)/hold.def: $(P)/hold.stamp
	@echo "fast-corner hold repair: $(P)/logs/hold.log"
	@$(call pnr,flow/hsr_partition/hold.tcl,$(P)/logs/hold.log) || { tail -40 $(P)/logs/hold.log; exit 1; }
	@head -1 $(P)/reports/hold_changes.rpt
	@cat $(P)/reports/hold.summary.txt

$(P)/final.stamp: FORCE | $(P)/hold.def
	@$(STAMP) $@ $(P)/hold.def $(partition_flow) flow/hsr_partition/final.tcl $(partition_kit) \
	  --settings "$(TOOL_VERSIONS) $(FLOW_THREADS)"

$(P)/final.def: export BUILD_DIR := $(P)
$(P)/final.def: $(P)/final.stamp
	@echo "fill and final netlist: $(P)/logs/final.log"
	@$(call pnr,flow/hsr_partition/final.tcl,$(P)/logs/final.log) || { tail -40 $(P)/logs/final.log; exit 1; }
	@tail -1 $(P)/reports/final_cells.rpt

# GDS
# KLayout merges the DEF with the kit's cell layouts. Its technology file finds the LEFs
# relative to the DEF unless given full paths, and would then drop the vias with a warning
# only, so a copy with full paths is written. The SRAMs have no layout in the kit.
CELL_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

$(P)/final.gds: $(P)/final.def $(KLAYOUT_TECH) $(CELL_GDS)
	@sed 's#<lef-files>.*</lef-files>#$(foreach lef,$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS),<lef-files>$(lef)</lef-files>)#' \
	  $(KLAYOUT_TECH) > $(P)/final.lyt
	@echo "GDS merge: $(P)/logs/gds.log"
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=hsr_partition -rd in_def=$(P)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(P)/final.lyt \
	  -rd out_file=$(P)/final.tmp.gds -rm $(FLOW_HOME)/util/def2stream.py > $(P)/logs/gds.log 2>&1 \
	  || { tail -20 $(P)/logs/gds.log; exit 1; }
	@! grep -q "ERROR\|WARNING.*\(not found\|Could not\)" $(P)/logs/gds.log || { grep "ERROR\|WARNING" $(P)/logs/gds.log | head; exit 1; }
	@mv $(P)/final.tmp.gds $@

# CLOCK TREE READING
# $(P)/reports/clock_STAGE_CORNER.txt: the tree of a stage's database at one corner, a row
# for each clock gate, with the clock power beside it. clock-reading reads any database.
$(P)/reports/clock_cts_%.txt: $(P)/cts.def
	@$(MAKE) -s clock-reading BUILD_DIR=$(P) READING_DB=$(P)/cts.odb READING_CORNER=$* READING_ROUTED=0 \
	  READING_OUT=$(P)/reports/clock_cts_$* READING_SETUP=flow/hsr_partition/setup.tcl

$(P)/reports/clock_final_%.txt: $(P)/final.def
	@$(MAKE) -s clock-reading BUILD_DIR=$(P) READING_DB=$(P)/final.odb READING_CORNER=$* READING_ROUTED=1 \
	  READING_OUT=$(P)/reports/clock_final_$* READING_SETUP=flow/hsr_partition/setup.tcl

.PHONY: clock-reading
clock-reading: export BUILD_DIR := $(BUILD_DIR)
clock-reading: export FLOW_SETUP := $(READING_SETUP)
clock-reading: export FLOW_CORNER := $(READING_CORNER)
clock-reading: export READING_DB := $(READING_DB)
clock-reading: export READING_OUT := $(READING_OUT)
clock-reading: export READING_ROUTED := $(READING_ROUTED)
clock-reading: export READING_SPEF := $(READING_SPEF)
clock-reading: export READING_SDC := $(or $(READING_SDC),$(FUNC_SDC))
clock-reading:
	@$(call pnr,flow/lib/read_clock.tcl,$(READING_OUT).log) || { tail -20 $(READING_OUT).log; exit 1; }
	@tail -1 $(READING_OUT).txt

# CI
# Stops on a constraint that matches nothing or leaves an endpoint unconstrained, an
# illegal macro, a cell without a tap in reach, and an unconnected supply pin.
hsr_partition-check: $(P)/placed.def

# VIEWS FOR THE TOP
# One session a corner, from the routed database and constraints without drivers and mode
# settings. The abstract comes with the slow corner.
PARTITION_VIEW_CORNERS := ss tt ff
partition_views := $(P)/hsr_partition.lef $(foreach corner,$(PARTITION_VIEW_CORNERS),$(P)/hsr_partition_$(corner).lib)
hsr_partition-views: $(partition_views)

$(P)/hsr_partition_%.lib: export BUILD_DIR := $(P)
$(P)/hsr_partition_%.lib: $(P)/final.def flow/lib/views.tcl $(PARTITION_SDCS)
	@printf '%s\n' 'source flow/hsr_partition/setup.tcl' 'source flow/lib/views.tcl' \
	  'flow_write_views hsr_partition $$build/final.odb $(VIEWS_SDC) $$corner $$build' > $(P)/views_$*.tcl
	@echo "views at $*: $(P)/logs/views_$*.log"
	@FLOW_CORNER=$(shell echo $* | tr a-z A-Z) \
	  $(call pnr,$(P)/views_$*.tcl,$(P)/logs/views_$*.log) || { tail -40 $(P)/logs/views_$*.log; exit 1; }

$(P)/hsr_partition.lef: $(P)/hsr_partition_ss.lib

# EQUIVALENCE
# The placed netlist, scan chains included, against the RTL. The scan outputs are taken off
# both sides and scan_en is held low. The checker runs in the real folder behind build/.
EQUIV_WALL_S := 3600
partition_equiv = $(realpath $(dir $(P)))/$(notdir $(P))/equiv

hsr_partition-equiv: $(P)/placed.def
	@rm -rf $(partition_equiv) && mkdir -p $(partition_equiv)/in
	@$(call equiv_reference,hsr_partition,$(call cell_libs,SS) $(MACRO_LIBS),scan_out,$(partition_equiv)/in/ref.v,$(PARTITION_RTL)) \
	  > $(partition_equiv)/reference.log 2>&1 || { tail -20 $(partition_equiv)/reference.log; exit 1; }
	@python3 scripts/strip_ports.py $(P)/placed.v $(partition_equiv)/in/net.v scan_out
	@cp -r $(P)/stages $(partition_equiv)/in/stages
	@$(call equiv_job,$(partition_equiv),hsr_partition,$(call cell_libs,SS) $(MACRO_LIBS),scan_en: 0,$(EQUIV_WALL_S))
	@echo "equivalence: $(partition_equiv)/run.log"
	@$(call equiv_run,$(partition_equiv),run.log) || { tail -20 $(partition_equiv)/run.log; exit 1; }
	@tail -3 $(partition_equiv)/run.log

# EARLY SIGN-OFF
hsr_partition-early: $(P)/placed.def
	signoff run signoff/hsr_partition.toml --early $(P)/placed.def

# PICTURES
hsr_partition-picture: doc/images/hsr_partition_placed.png doc/images/hsr_partition_routed.png

doc/images/hsr_partition_%.png: $(P)/%.def flow/lib/picture.tcl
	@mkdir -p $(dir $@)
	@printf '%s\n' 'source flow/lib/picture.tcl' \
	  'flow_save_picture {$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)} $(P)/$*.def $@ 800' > $(P)/picture_$*.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(P)/picture_$*.tcl > $(P)/logs/picture_$*.log 2>&1

# TOP LEVEL
-include flow/hsr_top/rules.mk

include flow/scan.mk
include flow/eco.mk
include flow/signoff.mk
include flow/handoff.mk
include flow/counter_eco.mk
include flow/counter_bench.mk
include flow/bist_eco.mk

# LANDING CHECKS
.PHONY: ci
ci:
	@bash scripts/ci.sh
