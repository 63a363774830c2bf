# ============================================================================
# repair.tcl : timing repair on the routed and extracted layout
# ============================================================================

source flow/common.tcl
source tools/layout.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl

set ::clock_tree_built 1
open_stage 5_route both
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Repair
# ============================================================================

# The top's settings can leave hold repair out (hold_repair)
set hold_margin $routed_hold_margin
if {[info exists hold_repair] && !$hold_repair} { set hold_margin "" }

# Global-route estimates leave some tens of picoseconds to extraction, so the
# last misses are repaired on extracted wires and routed again in place.
remove_fillers
if {[info exists hold_cells]} { unset_dont_use $hold_cells }
repair_extracted $platform_dir/rcx_patterns.rules $routed_setup_margin $hold_margin
if {[info exists hold_cells]} { set_dont_use $hold_cells }
filler_placement $filler_cells
check_placement

report_stage 5_repair
save_stage 5_repair
