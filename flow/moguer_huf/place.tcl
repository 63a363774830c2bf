# ============================================================================
# place.tcl : top placement and scan chains
# ============================================================================

source flow/common.tcl
source flow/scan.tcl
source flow/moguer_huf/setup.tcl

open_stage 2_pdn
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Global placement and scan chains
# ============================================================================

global_placement -density $place_density -routability_driven

# Chains 0 to 39 pass through the partitions. The top's own clk flops fill
# the core chains, and the register file's reg_clk flops the last one.
set core_list {}
foreach chain $core_chains {
    lappend core_list [list "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"]
}
set register_list [list [list "$scan_in_port\[$register_chain\]" "$scan_out_port\[$register_chain\]"]]
file delete $build_dir/scan_chains.txt
stitch_chains [lindex $clock_ports 0] $core_list     $reset_ports $build_dir/scan_chains.txt
stitch_chains [lindex $clock_ports 1] $register_list $reset_ports $build_dir/scan_chains.txt

global_placement -density $place_density -incremental -timing_driven

# ============================================================================
# Repair
# ============================================================================

buffer_ports
estimate_parasitics -placement
repair_design
repair_held_nets $scan_enable_port
repair_timing -setup
join_region_groups
detailed_placement

# Legalization moves the buffers that repair left over the partitions by up
# to 90 um, so timing is repaired once more from legal positions.
estimate_parasitics -placement
repair_timing -setup
join_region_groups
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 3_place
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/reports/3_place_ends.txt
report_checks -path_delay max -digits 1 > $build_dir/reports/3_place_path.txt
save_stage 3_place 1
