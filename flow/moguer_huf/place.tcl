# ============================================================================
# place.tcl : top placement and scan chains
# ============================================================================

source flow/common.tcl
source flow/scan.tcl
source flow/spares.tcl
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
# Clock gates at the root
# ============================================================================

# The gates that clk drives directly stand in a row beside the clk port, so
# that the tree above them is a few cells long and stands still with them.
# The register that drives each enable, and any buffers between, move with
# the gate, because the enable is timed against the gate's early clock.
proc enable_drivers {gate} {
    set drivers {}
    set net [[$gate findITerm ENA] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        lappend drivers $driver
        if {[[$driver getMaster] isSequential]} break
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    return $drivers
}

set block      [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core       [$block getCoreArea]
set clock_port [$block findBTerm [lindex $clock_ports 0]]
set port_box   [$clock_port getBBox]
set dbu        [$block getDbUnitsPerMicron]
set gate_x     [expr {[$core xMin] + int($root_gate_offset * $dbu)}]
set gate_y     [expr {[$core yMin] + (([$port_box yMin] - [$core yMin]) / $row_height) * $row_height}]
set gate_step  [expr {int($root_gate_step * $dbu)}]

set root_gates {}
foreach iterm [[$clock_port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match $clock_gate_cells [[$inst getMaster] getName]]} { lappend root_gates $inst }
}
if {[llength $root_gates] != $root_gate_count} {
    error "found [llength $root_gates] clock gates on [lindex $clock_ports 0], expected $root_gate_count"
}
set slot 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates] {
    set x [expr {$gate_x + $slot * $gate_step}]
    $gate setLocation $x $gate_y
    $gate setPlacementStatus PLACED
    set layer 1
    foreach driver [enable_drivers $gate] {
        $driver setLocation $x [expr {$gate_y + $layer * $row_height}]
        $driver setPlacementStatus PLACED
        incr layer
    }
    puts "root gates: [$gate getName] at [micron $x] [micron $gate_y] with [expr {$layer - 1}] enable cells"
    incr slot
}

# Free registers that stood alone across the die each took a branch of the
# free tree, which is clocked in every cycle, idle or not. Those that drive
# a partition's reset and clock enable pins, and the core enable's hold,
# stand beside the root gates instead; their paths have a whole cycle.
set root_free {}
foreach iterm [[$clock_port getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential] || [string match $clock_gate_cells [[$inst getMaster] getName]]} continue
    foreach pattern $root_free_registers {
        if {[string match $pattern [$inst getName]]} { lappend root_free $inst; break }
    }
}
set free_x [expr {$gate_x + $slot * $gate_step}]
set layer 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_free] {
    $inst setLocation $free_x [expr {$gate_y + $layer * $row_height}]
    $inst setPlacementStatus PLACED
    incr layer
    if {$layer == 4} {
        set layer 0
        incr free_x $gate_step
    }
}
puts "root gates: [llength $root_free] free registers beside them"
detailed_placement

# The tree builder moves clock gates towards their loads unless they are locked.
foreach gate $root_gates {
    $gate setPlacementStatus LOCKED
    foreach driver [enable_drivers $gate] { $driver setPlacementStatus LOCKED }
}
foreach inst $root_free { $inst setPlacementStatus LOCKED }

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

# ============================================================================
# Spare gates
# ============================================================================

# Spares in the north band join its group with the repair buffers.
place_spare_groups
join_region_groups
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 3_place
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/reports/3_place_ends.txt
report_checks -path_delay max -digits 1 > $build_dir/reports/3_place_path.txt
save_stage 3_place 1
