# POWER-VIRUS ECO
# Straps and spread clock buffers on the partition's final database. The ECO reads the
# final database as it stands and never rebuilds it, so that the partition's own build
# stays the ECO's fixed start.
PE ?= build/hsr_partition_eco
eco_views := $(PE)/hsr_partition.lef $(foreach corner,$(PARTITION_VIEW_CORNERS),$(PE)/hsr_partition_$(corner).lib)

.PHONY: hsr_partition-eco
hsr_partition-eco: $(PE)/eco.def $(PE)/eco.gds $(eco_views)

# HOT SPOTS
# Found in the drop map of the partition's virus run on this final layout, which must be
# newer than the layout. The file changes, and the ECO runs again, only when they move.
# $(call hot_spots,IR_DIR,LAYOUT,OUT,OPTIONS)
define hot_spots
	@mkdir -p $(dir $(3))
	@test $(1)/VDD.voltage.csv -nt $(2) && test $(1)/VSS.voltage.csv -nt $(2) \
	  || { echo "FAIL: $(1) holds no virus drop map newer than $(2); run the virus sign-off first"; exit 1; }
	@python3 scripts/hot_spots.py --ir $(1) --out $(3).tmp $(4)
	@if cmp -s $(3).tmp $(3); then rm $(3).tmp; else mv $(3).tmp $(3); fi
endef

$(PE)/hot_spots.txt: FORCE
	$(call hot_spots,$(SIGNOFF_OUT)/hsr_partition_virus/ir,$(P)/final.def,$@,--share 0.8)

$(PE)/eco.stamp: FORCE | $(PE)/hot_spots.txt
	@mkdir -p $(PE)/logs
	@$(STAMP) $@ $(P)/final.odb $(PE)/hot_spots.txt $(partition_flow) flow/hsr_partition/eco.tcl $(PARTITION_SDCS) \
	  $(partition_route_kit) $(PLATFORM_DIR)/rcx_patterns.rules --settings "$(TOOL_VERSIONS) $(FLOW_THREADS)"

$(PE)/eco.def: export BUILD_DIR := $(PE)
$(PE)/eco.def: export ECO_START := $(P)/final.odb
$(PE)/eco.def: export ECO_HOT_SPOTS := $(PE)/hot_spots.txt
$(PE)/eco.def: $(PE)/eco.stamp
	@echo "power ECO: $(PE)/logs/eco.log"
	@$(call pnr,flow/hsr_partition/eco.tcl,$(PE)/logs/eco.log) || { tail -40 $(PE)/logs/eco.log; exit 1; }
	@cat $(PE)/reports/eco.summary.txt

$(PE)/eco.gds: $(PE)/eco.def $(KLAYOUT_TECH) $(CELL_GDS)
	@sed 's#<lef-files>.*</lef-files>#$(foreach lef,$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS),<lef-files>$(lef)</lef-files>)#' \
	  $(KLAYOUT_TECH) > $(PE)/eco.lyt
	@echo "GDS merge: $(PE)/logs/gds.log"
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=hsr_partition -rd in_def=$(PE)/eco.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(PE)/eco.lyt \
	  -rd out_file=$(PE)/eco.tmp.gds -rm $(FLOW_HOME)/util/def2stream.py > $(PE)/logs/gds.log 2>&1 \
	  || { tail -20 $(PE)/logs/gds.log; exit 1; }
	@! grep -q "ERROR\|WARNING.*\(not found\|Could not\)" $(PE)/logs/gds.log || { grep "ERROR\|WARNING" $(PE)/logs/gds.log | head; exit 1; }
	@mv $(PE)/eco.tmp.gds $@

# VIEWS
# One session a corner, as for the partition. The top places the ECO'd partition in the
# same slots, so its abstract must equal the start's in everything but the obstructions.
$(PE)/hsr_partition_%.lib: export BUILD_DIR := $(PE)
$(PE)/hsr_partition_%.lib: $(PE)/eco.def flow/lib/views.tcl $(PARTITION_SDCS)
	@printf '%s\n' 'source flow/hsr_partition/setup.tcl' 'source flow/lib/views.tcl' \
	  'flow_write_views hsr_partition $$build/eco.odb $(VIEWS_SDC) $$corner $$build' > $(PE)/views_$*.tcl
	@echo "ECO views at $*: $(PE)/logs/views_$*.log"
	@FLOW_CORNER=$(shell echo $* | tr a-z A-Z) \
	  $(call pnr,$(PE)/views_$*.tcl,$(PE)/logs/views_$*.log) || { tail -40 $(PE)/logs/views_$*.log; exit 1; }

lef_without_obstructions = sed '/^ *OBS *$$/,/^ *END *$$/d' $(1)

$(PE)/hsr_partition.lef: $(PE)/hsr_partition_ss.lib
	@$(call lef_without_obstructions,$(P)/hsr_partition.lef) > $(PE)/start_abstract.txt
	@$(call lef_without_obstructions,$@) > $(PE)/eco_abstract.txt
	@cmp -s $(PE)/start_abstract.txt $(PE)/eco_abstract.txt \
	  || { diff $(PE)/start_abstract.txt $(PE)/eco_abstract.txt | head -20; rm -f $@; \
	       echo "the ECO's abstract differs from the start's"; exit 1; }
