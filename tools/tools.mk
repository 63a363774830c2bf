# ============================================================================
# tools.mk : commands of the installed EDA tools
# ============================================================================

SYNTH_TOOL      := gatesyn
LAYOUT_TOOL     := laypnr
SIM_TOOL        := poppy
EQUIV_TOOL      := eqcheck

LAYOUT_THREADS  := 4

# ============================================================================
# Synthesis
# ============================================================================

# $(call synthesize,OUT_DIR): tools/synth.tcl reads its inputs from SYNTH_*.
synthesize = $(SYNTH_TOOL) --run-record $(1)/synth.run.json tools/synth.tcl \
                 > $(1)/synth.log 2>&1

# ============================================================================
# Layout
# ============================================================================

# $(call layout,SCRIPT,LOG): one flow stage in a fresh session.
layout = $(LAYOUT_TOOL) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(2) $(1) > /dev/null

# ============================================================================
# Simulation and equivalence
# ============================================================================

# $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)

# Netlist runs take the cell models without their specify blocks.
NETLIST_SIM_OPTIONS := -nospecify --threads 2 --build-threads 2

# Bench runs on RTL outside the sign-off command take the kit's clock gate
# model without its specify block, on two threads.
RTL_SIM_OPTIONS := -nospecify --threads 2 --build-threads 2

# Netlist runs of the workload for activity, filled in by the scripts with
# {list}, {top}, {seed} and {threads}. The activity options add one window's
# file, the bench path of the design (dotted) and the window start in ps. The
# file covers the start up to $finish and holds nets only, since the cell
# models are cell-defined leaves. Every flop and latch of the cell models
# starts from a random value drawn from the seed, as in silicon, because a
# register that the workload never writes would otherwise stay unknown and
# hide the switching of the logic behind it.
ACTIVITY_RUN     = $(SIM_TOOL) sim -f {list} --top {top} --seed {seed} -nospecify \
                       -initreg random:{seed} \
                       --timescale 1ns/1ps --threads {threads} --build-threads {threads}
ACTIVITY_OPTIONS = --activity {file} --activity-scope {scope} --activity-from {start_ps}

# $(call prove,JOB)
prove = $(EQUIV_TOOL) --config $(1)

TOOL_FILES      := tools/tools.mk tools/synth.tcl $(wildcard tools/*.registers)

# ============================================================================
# Versions
# ============================================================================

# One line a tool, for the release manifest
tool_versions = for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do $$tool --version || exit 1; done
