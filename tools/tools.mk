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

# $(call prove,JOB)
prove = $(EQUIV_TOOL) --config $(1)

TOOL_FILES      := tools/tools.mk tools/synth.tcl $(wildcard tools/*.registers)

# ============================================================================
# Versions
# ============================================================================

# One line a tool, for the release manifest
tool_versions = for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do $$tool --version || exit 1; done
