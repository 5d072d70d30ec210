# TOOLS
# The rest of the build names only the functions below. Changing a tool means changing this file.
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy

# Versions enter every stage's content hash, so a new tool rebuilds the stages it runs.
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1; $(PNR_TOOL) -version 2>&1; $(EQUIV_TOOL) --version 2>&1)

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium

# SYNTHESIS
# $(call synthesize,LOG): the script reads its inputs from the exported SYNTH_* variables.
synthesize = $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1) 2>&1

# $(call synth_summary,LOG): prints the note in which synthesis relaxes a missed clock
synth_summary = grep -h "FLOW-042\|FLOW-040" $(1) || true

# PLACE AND ROUTE
# $(call pnr,SCRIPT,LOG)
pnr = $(PNR_TOOL) -no_init -no_splash -threads $(FLOW_THREADS) -exit $(1) > $(2) 2>&1

# EQUIVALENCE
# $(call equiv_reference,TOP,LIBS,REMOVED_PORTS,OUT,SOURCES): the RTL as a flat reference,
# with the SRAMs as black boxes whose ports go to OUT.boxes.
equiv_reference = $(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(2),--lib $(lib)) \
  $(foreach port,$(3),--remove-port $(port)) --findings $(4).findings -o $(4) $(5)

# $(call equiv_job,DIR,TOP,LIBS,CONSTANTS,WALL): writes DIR/job.yaml for a reference in
# DIR/in/ref.v, a candidate in DIR/in/net.v and the synthesis stages in DIR/in/stages.
# The checker refuses paths through links and inputs in its own folder, so it runs in
# DIR with its inputs one folder below.
define equiv_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(3),'$(lib)')))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {$(4)}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: $(5)" \
	  "report_json: report.json" \
	  "log_file: equiv.log" > $(1)/job.yaml
endef
comma := ,
empty :=
space := $(empty) $(empty)

# $(call equiv_run,DIR,LOG)
equiv_run = cd $(1) && $(EQUIV_TOOL) --config job.yaml > $(2) 2>&1

# SIMULATION
# $(call simulate,FILELIST,TOP,SEED,LOG,PLUSARGS): four-state from X, zero delay, with the
# timing blocks of the kit's cell models left out. The exit is non-zero on a compile error,
# $error, $fatal or a failed assertion.
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) -nospecify --timescale 1ns/1ps $(5) > $(4) 2>&1

# $(call sim_errors,LOG): counts the simulator's error reports in a log
sim_errors = grep -c '^ERROR' $(1) || true

# LAYOUT SETTINGS
# Settings that only the place-and-route tool's own commands can give. The top's layout
# stages source the file and call its procedures at fixed points.
export FLOW_TOOL_SETTINGS := tools/pnr_settings.tcl
