# TOP LEVEL
T ?= build/hsr_top
TOP_SDC_DIR := constraints/hsr_top
TOP_SDCS := $(wildcard $(TOP_SDC_DIR)/*.sdc)
TOP_RTL ?= $(PARTITION_RTL)
PARTITION_LEF ?= $(P)/hsr_partition.lef
PARTITION_LIB ?= $(P)/hsr_partition_ss.lib

top_flow := flow/lib/flow.tcl flow/hsr_top/setup.tcl
top_kit := $(TECH_LEF) $(SC_LEFS) $(call cell_libs,SS) $(PARTITION_LEF) $(PARTITION_LIB)

.PHONY: hsr_top-synth hsr_top-floorplan hsr_top-place hsr_top-check hsr_top-check-selftest hsr_top-picture

hsr_top-synth: $(T)/synth.v
hsr_top-floorplan: $(T)/floorplan.def
hsr_top-place: $(T)/placed.def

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
# Each stage reads the partition's abstract and slow view in place of the kit's macros.
$(T)/floorplan.def $(T)/placed.def: private export BUILD_DIR := $(T)
$(T)/floorplan.def $(T)/placed.def: private export PARTITION_LEF := $(PARTITION_LEF)
$(T)/floorplan.def $(T)/placed.def: private export PARTITION_LIB := $(PARTITION_LIB)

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

# FLOORPLAN CHECK
check_floorplan = python3 scripts/check_floorplan.py --tech-lef $(TECH_LEF) \
  $(foreach lef,$(SC_LEFS) $(MACRO_LEFS),--lef $(lef)) --partition-lef $(1) \
  --top-def $(2) --partition-def $(3) --top-settings $(4) --partition-settings $(5)

hsr_top-check: $(T)/placed.def $(P)/placed.def $(PARTITION_LEF)
	$(call check_floorplan,$(PARTITION_LEF),$(T)/placed.def,$(P)/placed.def,flow/hsr_top/setup.tcl,flow/hsr_partition/setup.tcl)

# The good case must pass and the bad one must fail on exactly the checks that
# its expected list names, so that a crash or a missing input is not taken for
# the planned failure.
CHECK_CASES := tests/cases/check_floorplan
hsr_top-check-selftest:
	@mkdir -p $(T)
	@$(call check_floorplan,$(CHECK_CASES)/partition.lef,$(CHECK_CASES)/good_top.def,$(CHECK_CASES)/good_partition.def,$(CHECK_CASES)/good_settings.tcl,$(CHECK_CASES)/good_settings.tcl) \
	  > $(T)/check_good.log 2>&1 || { cat $(T)/check_good.log; echo "good case failed"; exit 1; }
	@! $(call check_floorplan,$(CHECK_CASES)/bad_partition.lef,$(CHECK_CASES)/bad_top.def,$(CHECK_CASES)/bad_partition.def,$(CHECK_CASES)/bad_top_settings.tcl,$(CHECK_CASES)/good_settings.tcl) \
	  > $(T)/check_bad.log 2>&1 || { cat $(T)/check_bad.log; echo "bad case passed"; exit 1; }
	@sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(T)/check_bad.log | diff $(CHECK_CASES)/bad_failures.txt - \
	  || { cat $(T)/check_bad.log; echo "bad case failed on other checks than planned"; exit 1; }
	@sed -n 's/^FAIL /planned failure, /p' $(T)/check_bad.log
	@echo "check_floorplan self-test: 2 passed, 0 failed"

# PICTURE
hsr_top-picture: doc/images/hsr_top_placed.png

doc/images/hsr_top_placed.png: $(T)/placed.def flow/lib/picture.tcl
	@mkdir -p $(dir $@) $(T)/logs
	@printf '%s\n' 'source flow/lib/picture.tcl' \
	  'flow_save_picture {$(TECH_LEF) $(SC_LEFS) $(PARTITION_LEF)} $(T)/placed.def $@ 1000' > $(T)/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(T)/picture.tcl > $(T)/logs/picture.log 2>&1
