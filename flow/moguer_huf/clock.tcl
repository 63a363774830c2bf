# ============================================================================
# clock.tcl : top clock trees and repair at both corners
# ============================================================================

source flow/common.tcl
source flow/moguer_huf/setup.tcl

open_stage 3_place both
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Tree
# ============================================================================

# The tree is routed on M5, whose resistance is well below the platform's
# clock wire estimate.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf  $clock_root_buffer \
    -buf_list  $clock_buffers \
    -sink_clustering_enable \
    -max_skew  $clock_max_skew

# The band's fence keeps the tree's buffers out, so the leaves of the read
# data registers were driven from the band's ends over 80 to 100 um of wire.
# A leaf buffer whose registers all stand in a fenced group moves to their
# centre and joins the group.
proc hold_leaves_in_groups {} {
    set block [ord::get_db_block]
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] } else { lappend sinks [$term getInst] }
        }
        if {$driver eq "" || [llength $sinks] == 0 || [$driver getGroup] ne "NULL"} continue
        set group [[lindex $sinks 0] getGroup]
        if {$group eq "NULL"} continue
        set x 0
        set y 0
        foreach sink $sinks {
            if {[$sink getGroup] ne $group} { set group "NULL"; break }
            set box [$sink getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {$group eq "NULL"} continue
        $driver setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
        $group addInst $driver
        incr moved
    }
    puts "regions: $moved leaf buffers moved to their registers in a fenced group"
}

hold_leaves_in_groups

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again now.
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Balance
# ============================================================================

# Mean arrival at the register clock pins of a clock, blocks left out
proc clock_mean {clock} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock $clock] -filter "direction == input"] {
        if {![get_property $pin is_clock]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} continue
        set value [get_property $pin arrival_max_rise]
        if {$value eq ""} continue
        set total [expr {$total + $value}]
        incr count
    }
    expr {$total / $count}
}

# reg_clk is a divided copy of clk, and paths join the two trees, so its
# root is delayed by buffers at the port until its registers meet the mean
# arrival of clk's.
proc delay_clock_root {clock reference buffer} {
    set block [ord::get_db_block]
    set port  [$block findBTerm $clock]
    set box   [$port getBBox]
    set place [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set added 0
    while {$added < 64} {
        estimate_parasitics -placement
        set gap [expr {[clock_mean $reference] - [clock_mean $clock]}]
        if {$gap < 10.0} break
        insert_buffer -net [get_nets -of_objects [get_ports $clock]] -buffer_cell $buffer \
            -location $place -buffer_name ${clock}_delay_$added -net_name ${clock}_delay_net_$added
        incr added
    }
    puts "balance: $added buffers at the root of $clock, [format %.1f $gap] ps from $reference"
}

delay_clock_root [lindex $clock_ports 1] [lindex $clock_ports 0] $clock_delay_buffer
detailed_placement
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
repair_design
if {$hold_repair} {
    repair_timing -setup -hold -hold_margin $hold_repair_margin
} else {
    repair_timing -setup
}
join_region_groups
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_clock
report_clock_skew > $build_dir/reports/4_clock_skew.txt
report_checks -path_delay min -digits 1 > $build_dir/reports/4_clock_hold.txt
report_checks -path_delay max -digits 1 > $build_dir/reports/4_clock_path.txt
save_stage 4_clock
