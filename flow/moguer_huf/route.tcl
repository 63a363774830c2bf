# ============================================================================
# route.tcl : top global and detailed routing
# ============================================================================

source flow/common.tcl
source flow/moguer_huf/setup.tcl

set ::clock_tree_built 1
open_stage 4_clock both
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Global route
# ============================================================================

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 50 \
    -congestion_report_file $build_dir/reports/5_route_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_held_nets $scan_enable_port
set_propagated_clock [all_clocks]
# Hold is not repaired on global-route estimates. They read hold up to
# 65 ps worse than extraction, so repair here put 5,000 buffers on 600
# endpoints and left some with 150 ps to spare. The extracted repair after
# detailed routing mends the real misses.
repair_timing -setup
join_region_groups
detailed_placement
global_route -end_incremental

# ============================================================================
# Detailed route
# ============================================================================

detailed_route \
    -output_drc $build_dir/reports/5_route_drc.rpt \
    -droute_end_iter 64
filler_placement $filler_cells
check_placement

report_stage 5_route
save_stage 5_route 1
