# HAND-OFF
# Views of both levels for chip integration. They are built from the top after the BIST start
# change and the partition's power-virus ECO (HANDOFF_SOURCE=bist, the default), from the top
# after the counter clear change (HANDOFF_SOURCE=counter), from both power-virus ECO databases
# (HANDOFF_SOURCE=eco), or from the levels' own final databases (HANDOFF_SOURCE=base). Each source folder must hold STEM.odb, STEM.def and STEM.v, and the
# top's also STEM.gds, the unit's merged layout, with STEM eco or final.
HANDOFF_SOURCE ?= bist
HANDOFF_OUT ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF_OUT).work

ifeq ($(HANDOFF_SOURCE),bist)
HANDOFF_PARTITION ?= build/hsr_partition_eco
HANDOFF_TOP ?= build/hsr_top_bist_eco
HANDOFF_STEM ?= eco
handoff_ir_runs := hsr_top_bist_eco_workload hsr_top_bist_eco hsr_partition_eco_workload hsr_partition_eco
handoff_run_hsr_partition := hsr_partition_eco
handoff_run_hsr_top := hsr_top_bist_eco
else ifeq ($(HANDOFF_SOURCE),counter)
HANDOFF_PARTITION ?= build/hsr_partition_eco
HANDOFF_TOP ?= build/hsr_top_counter_eco
HANDOFF_STEM ?= eco
handoff_ir_runs := hsr_top_counter_eco_workload hsr_top_counter_eco hsr_partition_eco_workload hsr_partition_eco
handoff_run_hsr_partition := hsr_partition_eco
handoff_run_hsr_top := hsr_top_counter_eco
else ifeq ($(HANDOFF_SOURCE),eco)
HANDOFF_PARTITION ?= build/hsr_partition_eco
HANDOFF_TOP ?= build/hsr_top_eco
HANDOFF_STEM ?= eco
handoff_ir_runs := hsr_top_eco_workload hsr_top_eco hsr_partition_eco_workload hsr_partition_eco
handoff_run_hsr_partition := hsr_partition_eco
handoff_run_hsr_top := hsr_top_eco
else ifeq ($(HANDOFF_SOURCE),base)
HANDOFF_PARTITION ?= $(P)
HANDOFF_TOP ?= $(T)
HANDOFF_STEM ?= final
handoff_ir_runs := hsr_top hsr_top_virus hsr_partition hsr_partition_virus
handoff_run_hsr_partition := hsr_partition
handoff_run_hsr_top := hsr_top
else
$(error HANDOFF_SOURCE must be bist, counter, eco or base)
endif

# Sources are named by full path, so that make never takes them for a level's own targets
# and never rebuilds a level from here.
handoff_partition := $(abspath $(HANDOFF_PARTITION))
handoff_top := $(abspath $(HANDOFF_TOP))
handoff_modes := func scan_shift mbist
handoff_levels := hsr_partition hsr_top

handoff_inputs := $(foreach kind,odb def v,$(handoff_partition)/$(HANDOFF_STEM).$(kind) $(handoff_top)/$(HANDOFF_STEM).$(kind)) \
  $(handoff_top)/$(HANDOFF_STEM).gds $(handoff_partition)/$(HANDOFF_STEM).gds \
  $(foreach run,$(handoff_ir_runs),$(foreach rail,VDD VSS,$(SIGNOFF_OUT)/$(run)/ir/$(rail).voltage.csv $(SIGNOFF_OUT)/$(run)/ir/$(rail).log))

handoff_files := hsr_top.gds $(foreach level,$(handoff_levels),$(level).lef $(level).v) \
  $(foreach level,$(handoff_levels),$(foreach corner,ss tt ff,$(level)_$(corner).lib)) \
  $(foreach level,$(handoff_levels),$(foreach corner,ss tt ff,spef/$(level)_$(corner).spef)) \
  $(foreach level,$(handoff_levels),$(foreach mode,$(handoff_modes),sdc/$(level)_$(mode).sdc)) \
  $(foreach run,$(handoff_ir_runs),$(foreach rail,VDD VSS,ir_maps/$(run)_$(rail).png))

# $(call handoff_source,FILE,TEXT): the manifest's source column for FILE
handoff_source = mkdir -p $(HANDOFF_WORK)/sources && echo "$(2)" > $(HANDOFF_WORK)/sources/$(subst /,_,$(1))

# $(call handoff_stale,NAME,TEXT): kept for the end of the target, which then fails
handoff_stale = mkdir -p $(HANDOFF_WORK)/stale && echo "$(2)" > $(HANDOFF_WORK)/stale/$(1)

# $(call handoff_fresh,NAME)
handoff_fresh = rm -f $(HANDOFF_WORK)/stale/$(1)

# $(call handoff_check_sdc,FILE): a hand-off SDC must run alone, so it may source nothing
handoff_check_sdc = { { test -s $(1) && ! grep -v '^[[:space:]]*\#' $(1) \
  | grep -E '(^|[[:space:];[{])source[[:space:]]|\.tcl([[:space:]]|$$)|/opt/'; } || { echo "FAIL: $(1) reads other files"; false; }; }

.PHONY: handoff handoff-inputs handoff-selftest

handoff: handoff-inputs $(HANDOFF_OUT)/MANIFEST.txt
	@if ls $(HANDOFF_WORK)/stale/* > /dev/null 2>&1; then \
	  echo "hand-off built from stale inputs:"; cat $(HANDOFF_WORK)/stale/*; exit 1; \
	fi
	@echo "hand-off: $(HANDOFF_OUT)/MANIFEST.txt"

handoff-inputs:
	@missing=0; \
	for file in $(handoff_inputs); do \
	  test -s $$file || { echo "FAIL: hand-off input $$file is missing"; missing=$$((missing + 1)); }; \
	done; \
	test $$missing -eq 0

# TIMING MODELS AND ABSTRACTS
# As for the partition's own views: one session a corner, from the final database and
# constraints without drivers, with the abstract in the slow corner's session. The top's
# constraints set their drivers and modes unconditionally, so the model reads copies without
# those lines. Its model then holds the arcs of every mode, and the chip's case analysis picks
# them.
$(HANDOFF_OUT)/hsr_partition_%.lib: export BUILD_DIR := $(HANDOFF_WORK)/hsr_partition
$(HANDOFF_OUT)/hsr_partition_%.lib: $(handoff_partition)/$(HANDOFF_STEM).odb flow/lib/views.tcl flow/hsr_partition/setup.tcl \
  $(PARTITION_SDCS)
	@mkdir -p $(HANDOFF_OUT) $(HANDOFF_WORK)/hsr_partition/logs
	@printf '%s\n' 'source flow/hsr_partition/setup.tcl' 'source flow/lib/views.tcl' \
	  'flow_write_views hsr_partition $< $(VIEWS_SDC) $$corner $(HANDOFF_OUT)' > $(HANDOFF_WORK)/hsr_partition/views_$*.tcl
	@echo "partition views at $*: $(HANDOFF_WORK)/hsr_partition/logs/views_$*.log"
	@FLOW_CORNER=$(shell echo $* | tr a-z A-Z) $(call pnr,$(HANDOFF_WORK)/hsr_partition/views_$*.tcl,\
	  $(HANDOFF_WORK)/hsr_partition/logs/views_$*.log) || { tail -40 $(HANDOFF_WORK)/hsr_partition/logs/views_$*.log; exit 1; }
	@$(call handoff_source,hsr_partition_$*.lib,written at $* from $(HANDOFF_PARTITION)/$(HANDOFF_STEM).odb with $(VIEWS_SDC))
	@$(if $(filter ss,$*),$(call handoff_source,hsr_partition.lef,written from $(HANDOFF_PARTITION)/$(HANDOFF_STEM).odb))

$(HANDOFF_OUT)/hsr_partition.lef: $(HANDOFF_OUT)/hsr_partition_ss.lib

handoff_partition_views := $(HANDOFF_OUT)/hsr_partition.lef $(foreach corner,ss tt ff,$(HANDOFF_OUT)/hsr_partition_$(corner).lib)
handoff_view_sdcs := $(foreach name,func common crossing core_ports,$(HANDOFF_WORK)/views_sdc/$(name).sdc)

$(HANDOFF_WORK)/views_sdc/%.sdc: $(TOP_SDC_DIR)/%.sdc
	@mkdir -p $(dir $@)
	@sed '/^set_driving_cell /d; /^set_case_analysis /d' $< > $@
	@! grep -n 'set_driving_cell\|set_case_analysis' $@ || { echo "FAIL: $@ keeps drivers or modes"; rm $@; exit 1; }

# The top's sessions read the partition's views from the hand-off, so that both levels come
# from the same source.
handoff_top_targets := $(foreach corner,ss tt ff,$(HANDOFF_OUT)/hsr_top_$(corner).lib) \
  $(foreach mode,$(handoff_modes),$(HANDOFF_OUT)/sdc/hsr_top_$(mode).sdc) \
  $(foreach corner,ss tt ff,$(HANDOFF_OUT)/spef/hsr_top_$(corner).spef)
$(handoff_top_targets): export BUILD_DIR := $(HANDOFF_WORK)/hsr_top
$(handoff_top_targets): export PARTITION_LEF := $(HANDOFF_OUT)/hsr_partition.lef
$(handoff_top_targets): export PARTITION_LIBS := SS $(HANDOFF_OUT)/hsr_partition_ss.lib TT $(HANDOFF_OUT)/hsr_partition_tt.lib \
  FF $(HANDOFF_OUT)/hsr_partition_ff.lib

$(HANDOFF_OUT)/hsr_top_%.lib: $(handoff_top)/$(HANDOFF_STEM).odb $(handoff_partition_views) $(handoff_view_sdcs) flow/lib/views.tcl \
  flow/hsr_top/setup.tcl
	@mkdir -p $(HANDOFF_WORK)/hsr_top/logs
	@printf '%s\n' 'set analysis_corners $(shell echo $* | tr a-z A-Z)' 'source flow/hsr_top/setup.tcl' \
	  'source flow/lib/views.tcl' \
	  'flow_write_views hsr_top $< $(HANDOFF_WORK)/views_sdc/func.sdc $(shell echo $* | tr a-z A-Z) $(HANDOFF_OUT)' \
	  > $(HANDOFF_WORK)/hsr_top/views_$*.tcl
	@echo "top views at $*: $(HANDOFF_WORK)/hsr_top/logs/views_$*.log"
	@$(call pnr,$(HANDOFF_WORK)/hsr_top/views_$*.tcl,$(HANDOFF_WORK)/hsr_top/logs/views_$*.log) \
	  || { tail -40 $(HANDOFF_WORK)/hsr_top/logs/views_$*.log; exit 1; }
	@$(call handoff_source,hsr_top_$*.lib,written at $* from $(HANDOFF_TOP)/$(HANDOFF_STEM).odb with constraints/hsr_top/func.sdc less its drivers and modes)
	@$(if $(filter ss,$*),$(call handoff_source,hsr_top.lef,written from $(HANDOFF_TOP)/$(HANDOFF_STEM).odb))

$(HANDOFF_OUT)/hsr_top.lef: $(HANDOFF_OUT)/hsr_top_ss.lib

# LAYOUT AND NETLISTS
# A GDS older than its DEF, or than the partition's GDS that it merges, belongs to an earlier
# layout.
$(HANDOFF_OUT)/hsr_top.gds: $(handoff_top)/$(HANDOFF_STEM).gds $(handoff_top)/$(HANDOFF_STEM).def \
  $(handoff_partition)/$(HANDOFF_STEM).gds
	@mkdir -p $(HANDOFF_OUT)
	@cp $< $@.tmp && mv $@.tmp $@
	@if test $< -nt $(handoff_top)/$(HANDOFF_STEM).def -a $< -nt $(handoff_partition)/$(HANDOFF_STEM).gds; then \
	  $(call handoff_fresh,gds); \
	else \
	  $(call handoff_stale,gds,$(HANDOFF_TOP)/$(HANDOFF_STEM).gds is older than its DEF or than the partition's GDS); \
	fi
	@$(call handoff_source,hsr_top.gds,copy of $(HANDOFF_TOP)/$(HANDOFF_STEM).gds$(comma) with the partitions merged)

$(HANDOFF_OUT)/hsr_partition.v: $(handoff_partition)/$(HANDOFF_STEM).v
	@mkdir -p $(HANDOFF_OUT)
	@cp $< $@.tmp && mv $@.tmp $@
	@$(call handoff_source,hsr_partition.v,copy of $(HANDOFF_PARTITION)/$(HANDOFF_STEM).v$(comma) with its scan chains$(comma) without taps and fill)

$(HANDOFF_OUT)/hsr_top.v: $(handoff_top)/$(HANDOFF_STEM).v
	@mkdir -p $(HANDOFF_OUT)
	@cp $< $@.tmp && mv $@.tmp $@
	@$(call handoff_source,hsr_top.v,copy of $(HANDOFF_TOP)/$(HANDOFF_STEM).v$(comma) with its scan chains$(comma) without taps and fill)

# PARASITICS
# Sign-off's files serve when its run of the source (hsr_partition_eco and hsr_top_bist_eco
# for the default sources) read the same DEF. Otherwise the router extracts the
# final database itself, without sign-off's via resistances, and the manifest says so.
# $(call handoff_spef,LEVEL,SOURCE,SOURCE_NAME)
define handoff_spef
	@mkdir -p $(HANDOFF_OUT)/spef $(HANDOFF_WORK)/$(1)/logs
	@if cmp -s $(SIGNOFF_OUT)/$(handoff_run_$(1))/layout/final.def $(2)/$(HANDOFF_STEM).def \
	    && test -s $(SIGNOFF_OUT)/$(handoff_run_$(1))/parasitics/SS.spef \
	      -a -s $(SIGNOFF_OUT)/$(handoff_run_$(1))/parasitics/TT.spef \
	      -a -s $(SIGNOFF_OUT)/$(handoff_run_$(1))/parasitics/FF.spef; then \
	  for corner in SS TT FF; do \
	    lower=$$(echo $$corner | tr A-Z a-z); \
	    cp $(SIGNOFF_OUT)/$(handoff_run_$(1))/parasitics/$$corner.spef $(HANDOFF_OUT)/spef/$(1)_$$lower.spef.tmp \
	      && mv $(HANDOFF_OUT)/spef/$(1)_$$lower.spef.tmp $(HANDOFF_OUT)/spef/$(1)_$$lower.spef || exit 1; \
	    $(call handoff_source,spef/$(1)_$$lower.spef,copy of sign-off's $(SIGNOFF_OUT)/$(handoff_run_$(1))/parasitics/$$corner.spef$(comma) extracted from the same DEF); \
	  done; \
	else \
	  echo "$(1): sign-off's parasitics are missing or belong to another layout, so the router extracts them"; \
	  printf '%s\n' 'source flow/$(1)/setup.tcl' 'source flow/lib/handoff.tcl' \
	    'handoff_write_spef $(2)/$(HANDOFF_STEM).odb {$(foreach corner,ss tt ff,$(HANDOFF_OUT)/spef/$(1)_$(corner).spef)}' \
	    > $(HANDOFF_WORK)/$(1)/spef.tcl; \
	  $(call pnr,$(HANDOFF_WORK)/$(1)/spef.tcl,$(HANDOFF_WORK)/$(1)/logs/spef.log) \
	    || { tail -40 $(HANDOFF_WORK)/$(1)/logs/spef.log; exit 1; }; \
	  for corner in ss tt ff; do \
	    $(call handoff_source,spef/$(1)_$$corner.spef,extracted by the router from $(3)/$(HANDOFF_STEM).odb with the kit's rules$(comma) without sign-off's via resistances$(comma) one extraction for every corner); \
	  done; \
	fi
endef

$(foreach corner,ss tt ff,$(HANDOFF_OUT)/spef/hsr_partition_$(corner).spef): export BUILD_DIR := $(HANDOFF_WORK)/hsr_partition
$(foreach corner,ss tt ff,$(HANDOFF_OUT)/spef/hsr_partition_$(corner).spef) &: $(handoff_partition)/$(HANDOFF_STEM).odb \
  $(handoff_partition)/$(HANDOFF_STEM).def flow/lib/handoff.tcl
	$(call handoff_spef,hsr_partition,$(handoff_partition),$(HANDOFF_PARTITION))

$(foreach corner,ss tt ff,$(HANDOFF_OUT)/spef/hsr_top_$(corner).spef) &: $(handoff_top)/$(HANDOFF_STEM).odb $(handoff_top)/$(HANDOFF_STEM).def \
  $(handoff_partition_views) flow/lib/handoff.tcl
	$(call handoff_spef,hsr_top,$(handoff_top),$(HANDOFF_TOP))

# CONSTRAINTS
# Each mode's file as the timer resolved it on the final layout, with every corner loaded.
# $(call handoff_sdc,LEVEL,SOURCE,SDC_DIR,MODE,OUT)
define handoff_sdc
	@mkdir -p $(HANDOFF_OUT)/sdc $(HANDOFF_WORK)/$(1)/logs
	@printf '%s\n' 'set analysis_corners {SS TT FF}' 'source flow/$(1)/setup.tcl' 'source flow/lib/handoff.tcl' \
	  'handoff_write_sdc $(2)/$(HANDOFF_STEM).odb $(3)/$(4).sdc $(5)' > $(HANDOFF_WORK)/$(1)/sdc_$(4).tcl
	@echo "$(1) constraints of $(4): $(HANDOFF_WORK)/$(1)/logs/sdc_$(4).log"
	@$(call pnr,$(HANDOFF_WORK)/$(1)/sdc_$(4).tcl,$(HANDOFF_WORK)/$(1)/logs/sdc_$(4).log) \
	  || { tail -40 $(HANDOFF_WORK)/$(1)/logs/sdc_$(4).log; exit 1; }
	@$(call handoff_check_sdc,$(5)) || { rm -f $(5); exit 1; }
endef

$(HANDOFF_OUT)/sdc/hsr_partition_%.sdc: export BUILD_DIR := $(HANDOFF_WORK)/hsr_partition
$(HANDOFF_OUT)/sdc/hsr_partition_%.sdc: $(handoff_partition)/$(HANDOFF_STEM).odb $(PARTITION_SDCS) flow/lib/handoff.tcl
	$(call handoff_sdc,hsr_partition,$(handoff_partition),$(PARTITION_SDC_DIR),$*,$@)
	@$(call handoff_source,sdc/hsr_partition_$*.sdc,$(PARTITION_SDC_DIR)/$*.sdc as the timer wrote it on $(HANDOFF_PARTITION)/$(HANDOFF_STEM).odb)

$(HANDOFF_OUT)/sdc/hsr_top_%.sdc: $(handoff_top)/$(HANDOFF_STEM).odb $(TOP_SDCS) $(handoff_partition_views) flow/lib/handoff.tcl
	$(call handoff_sdc,hsr_top,$(handoff_top),$(TOP_SDC_DIR),$*,$@)
	@$(call handoff_source,sdc/hsr_top_$*.sdc,$(TOP_SDC_DIR)/$*.sdc as the timer wrote it on $(HANDOFF_TOP)/$(HANDOFF_STEM).odb)

# DROP MAPS
# Drawn by ir-maps into the hand-off. A sign-off run that read another DEF than the one handed
# off gives maps of an earlier layout, which fails the target at its end.
handoff_ir_csvs := $(wildcard $(foreach run,$(handoff_ir_runs),$(SIGNOFF_OUT)/$(run)/ir/*.voltage.csv))

$(HANDOFF_WORK)/ir_maps.done: $(handoff_ir_csvs) $(handoff_partition)/$(HANDOFF_STEM).def $(handoff_top)/$(HANDOFF_STEM).def scripts/ir_map.py
	@mkdir -p $(HANDOFF_OUT)/ir_maps
	@$(MAKE) --no-print-directory ir-maps IR_MAPS=$(HANDOFF_OUT)/ir_maps IR_MAP_RUNS="$(handoff_ir_runs)"
	@for run in $(handoff_ir_runs); do \
	  case $$run in hsr_top*) source=$(handoff_top); name=$(HANDOFF_TOP) ;; *) source=$(handoff_partition); name=$(HANDOFF_PARTITION) ;; esac; \
	  if cmp -s $(SIGNOFF_OUT)/$$run/layout/final.def $$source/$(HANDOFF_STEM).def; then \
	    $(call handoff_fresh,ir_$$run); note=""; \
	  else \
	    $(call handoff_stale,ir_$$run,$(SIGNOFF_OUT)/$$run read another DEF than $$name/$(HANDOFF_STEM).def); \
	    note=", whose DEF differs from $$name/$(HANDOFF_STEM).def"; \
	  fi; \
	  for rail in VDD VSS; do \
	    $(call handoff_source,ir_maps/$${run}_$$rail.png,drawn by ir-maps from $(SIGNOFF_OUT)/$$run/ir/$$rail.voltage.csv$$note); \
	  done; \
	done
	@touch $@

# MANIFEST
$(HANDOFF_OUT)/MANIFEST.txt: $(addprefix $(HANDOFF_OUT)/,$(handoff_files)) $(HANDOFF_WORK)/ir_maps.done \
  scripts/handoff_manifest.py flow/handoff.mk
	@python3 scripts/handoff_manifest.py --out $(HANDOFF_OUT) --sources $(HANDOFF_WORK)/sources \
	  --source-name "$(HANDOFF_SOURCE)" $(handoff_files)

$(addprefix $(HANDOFF_OUT)/,$(filter ir_maps/%,$(handoff_files))): $(HANDOFF_WORK)/ir_maps.done

# SELF-TEST
# A mode file that sources its shared files must fail the SDC check, and a folder with a file
# that has no source, or without a listed file, must fail the manifest.
handoff-selftest:
	@rm -rf $(HANDOFF_WORK)/selftest && mkdir -p $(HANDOFF_WORK)/selftest
	@passed=0; failed=0; \
	if $(call handoff_check_sdc,$(TOP_SDC_DIR)/func.sdc) > $(HANDOFF_WORK)/selftest/sdc.log 2>&1; then \
	  cat $(HANDOFF_WORK)/selftest/sdc.log; echo "case sdc_sources: the check passed a file that sources others"; failed=$$((failed + 1)); \
	else echo "case sdc_sources: planned failure, $$(tail -1 $(HANDOFF_WORK)/selftest/sdc.log)"; passed=$$((passed + 1)); fi; \
	printf '%s\n' '# written by the timer' 'create_clock -name clk -period 1000 [get_ports clk]' \
	  'set_input_delay 600 -clock clk -reference_pin [get_pins u_stage/CLK] [get_ports a]' > $(HANDOFF_WORK)/selftest/resolved.sdc; \
	if ! $(call handoff_check_sdc,$(HANDOFF_WORK)/selftest/resolved.sdc) > $(HANDOFF_WORK)/selftest/sdc_good.log 2>&1; then \
	  cat $(HANDOFF_WORK)/selftest/sdc_good.log; echo "case sdc_resolved: the good case failed"; failed=$$((failed + 1)); \
	else echo "case sdc_resolved: passed"; passed=$$((passed + 1)); fi; \
	for case in good stray missing unsourced; do \
	  dir=$(HANDOFF_WORK)/selftest/$$case; mkdir -p $$dir/out $$dir/sources; \
	  echo view > $$dir/out/a.lib; echo "written from a case" > $$dir/sources/a.lib; \
	  echo map > $$dir/out/b.png; echo "drawn from a case" > $$dir/sources/b.png; \
	  case $$case in \
	    stray) echo old > $$dir/out/c.lib.tmp ;; \
	    missing) rm $$dir/out/b.png ;; \
	    unsourced) rm $$dir/sources/b.png ;; \
	  esac; \
	  python3 scripts/handoff_manifest.py --out $$dir/out --sources $$dir/sources --source-name case a.lib b.png \
	    > $$dir/manifest.log 2>&1; status=$$?; \
	  if [ $$case = good ] && [ $$status -ne 0 ]; then \
	    cat $$dir/manifest.log; echo "case manifest_$$case: the good case failed"; failed=$$((failed + 1)); \
	  elif [ $$case != good ] && [ $$status -eq 0 ]; then \
	    cat $$dir/manifest.log; echo "case manifest_$$case: the bad case passed"; failed=$$((failed + 1)); \
	  else \
	    echo "case manifest_$$case: $$(if [ $$case = good ]; then echo passed; else echo "planned failure, $$(grep '^FAIL' $$dir/manifest.log | head -1)"; fi)"; \
	    passed=$$((passed + 1)); \
	  fi; \
	done; \
	echo "hand-off self-test: $$passed passed, $$failed failed"; test $$failed -eq 0
