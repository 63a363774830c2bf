# ============================================================================
# clock.tcl : top clock trees and repair at both corners
# ============================================================================

source flow/common.tcl
source flow/scan.tcl
source flow/scan_order.tcl
source flow/moguer_huf/setup.tcl

open_stage 3_place both
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Tree
# ============================================================================

# The partitions' clock pins are taken off the net while the tree is built.
# The tree builder would otherwise balance their 345 ps of internal latency
# by reaching them late and delaying every register of the top behind
# them; they get their own trunk below instead.
set block [ord::get_db_block]
set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set iterm [$inst findITerm [lindex $clock_ports 0]]
    lappend partition_pins $iterm
    $iterm disconnect
}

# The tree is routed on M5, whose resistance is well below the platform's
# clock wire estimate. Its cells are LVT, which at the slow corner take a
# third less time a level than RVT over the ten levels of the tree.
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
        set input [[$driver findITerm A] getNet]
        if {$input ne "NULL"} { dict lappend ::moved_leaves [$input getName] "[$driver getName]/A" }
        incr moved
    }
    puts "regions: $moved leaf buffers moved to their registers in a fenced group"
}

# A moved leaf hangs at the end of a long wire from a branch that also
# drives nearby leaves, which made it up to 95 ps late once routed. Each
# branch's moved leaves get a buffer of their own beside the branch, so the
# long wire has a strong driver and the branch's other leaves keep theirs.
proc feed_moved_leaves {buffer} {
    set block [ord::get_db_block]
    set fed 0
    dict for {net_name pins} $::moved_leaves {
        set net [$block findNet $net_name]
        set loads 0
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] } else { incr loads }
        }
        if {$driver eq "" || $loads == [llength $pins]} continue
        set box [$driver getBBox]
        set place [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
        set feed [insert_buffer -buffer_cell $buffer -load_pins [get_pins [string map {[ \\[ ] \\]} $pins]] \
            -location $place -buffer_name band_feed_$fed -net_name band_feed_net_$fed]
        incr fed
    }
    foreach net [$block getNets] {
        if {[string match band_feed_net* [$net getName]]} { $net setSigType CLOCK }
    }
    puts "regions: $fed branches feed their moved leaves through a buffer of their own"
}

set moved_leaves [dict create]
hold_leaves_in_groups
feed_moved_leaves $clock_root_buffer

# ============================================================================
# Partition trunk
# ============================================================================

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The trunk starts beside the clock port, runs to the channel between the
# partitions at the middle band's centre, and splits there to a branch
# buffer beside each pair of partition pins, north and south of the band.
set clock_net   [[$block findBTerm [lindex $clock_ports 0]] getNet]
set port_box    [[$block findBTerm [lindex $clock_ports 0]] getBBox]
set port_y      [micron [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

set trunk_root [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] clk_trunk_root]
set trunk_net  [odb::dbNet_create $block clk_trunk_root_net]
[$trunk_root findITerm A] connect $clock_net
[$trunk_root findITerm Y] connect $trunk_net
$trunk_root setLocation [expr {[$port_box xMax] + 3 * [$block getDbUnitsPerMicron]}] [$port_box yMin]
$trunk_root setPlacementStatus PLACED
foreach iterm $partition_pins { $iterm connect $trunk_net }

set north {}
set south {}
set west_edge  {}
set east_edge  {}
set pin_ys {}
foreach iterm $partition_pins {
    lassign [pin_centre $iterm] x y
    lappend pin_ys $y
    set inst_box [[$iterm getInst] getBBox]
    lappend west_edge [micron [$inst_box xMax]]
    lappend east_edge [micron [$inst_box xMin]]
}
set middle_y [expr {([tcl::mathfunc::max {*}$pin_ys] + [tcl::mathfunc::min {*}$pin_ys]) / 2}]
foreach iterm $partition_pins {
    if {[lindex [pin_centre $iterm] 1] > $middle_y} { lappend north $iterm } else { lappend south $iterm }
}
set channel_x [expr {([tcl::mathfunc::min {*}$west_edge] + [tcl::mathfunc::max {*}$east_edge]) / 2}]
set north_y   [expr {[tcl::mathfunc::max {*}$pin_ys] - $trunk_pin_offset}]
set south_y   [expr {[tcl::mathfunc::min {*}$pin_ys] + $trunk_pin_offset}]

set north_buffer [insert_buffer -buffer_cell $trunk_branch_buffer \
    -load_pins [get_pins [lmap iterm $north { pin_name $iterm }]] \
    -location [list $channel_x $north_y] -buffer_name clk_trunk_north -net_name clk_trunk_north_net]
set south_buffer [insert_buffer -buffer_cell $trunk_branch_buffer \
    -load_pins [get_pins [lmap iterm $south { pin_name $iterm }]] \
    -location [list $channel_x $south_y] -buffer_name clk_trunk_south -net_name clk_trunk_south_net]
set centre_buffer [insert_buffer -buffer_cell $trunk_buffer \
    -load_pins [get_pins [list [get_full_name $north_buffer]/A [get_full_name $south_buffer]/A]] \
    -location [list $channel_x $middle_y] -buffer_name clk_trunk_centre -net_name clk_trunk_centre_net]
insert_buffer -buffer_cell $trunk_buffer \
    -load_pins [get_pins [get_full_name $centre_buffer]/A] \
    -location [list [expr {$channel_x / 2}] $port_y] -buffer_name clk_trunk_middle -net_name clk_trunk_middle_net

# The trunk's nets are clock nets at twice the width and spacing.
create_ndr -name clock_trunk -spacing *2 -width *2
foreach net [$block getNets] {
    if {![string match clk_trunk* [$net getName]]} continue
    $net setSigType CLOCK
    assign_ndr -ndr clock_trunk -net [$net getName]
}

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

# The band's leaves are moved after the tree builder has balanced them, and
# with the core gate at the root they came out up to 50 ps early against the
# mean of the top's registers, beyond the window of the port registers. A
# moved leaf that is early gets delay buffers ahead of it, beside it, until
# its registers lie within band_leaf_window of the mean.
proc leaf_mean {leaf} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/Y]] -filter "direction == input"] {
        set value [get_property $pin arrival_max_rise]
        if {$value eq ""} continue
        set total [expr {$total + $value}]
        incr count
    }
    expr {$count ? $total / $count : 0.0}
}

proc delay_early_leaves {buffer window} {
    set block [ord::get_db_block]
    set leaves {}
    dict for {net_name pins} $::moved_leaves {
        foreach pin $pins { lappend leaves [file dirname $pin] }
    }
    set added 0
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set target [clock_mean clk]
        set early 0
        foreach leaf $leaves {
            if {[leaf_mean $leaf] > $target - $window} continue
            set box [[$block findInst $leaf] getBBox]
            set place [list [micron [$box xMin]] [micron [$box yMin]]]
            # The new net's name can carry a number after the one given.
            set delay [insert_buffer -buffer_cell $buffer -load_pins [get_pins [string map {[ \\[ ] \\]} $leaf/A]] \
                -location $place -buffer_name band_delay_$added -net_name band_delay_net_$added]
            [[[$block findInst [get_full_name $delay]] findITerm Y] getNet] setSigType CLOCK
            incr added
            incr early
        }
        if {$early == 0} break
    }
    puts "balance: $added delay buffers ahead of early band leaves"
}

delay_early_leaves $clock_delay_buffer $band_leaf_window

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
        set gap [expr {[clock_mean $reference] - [dict get $::estimate_excess $reference]
                       - [clock_mean $clock] + [dict get $::estimate_excess $clock]}]
        if {$gap < 10.0} break
        insert_buffer -net [get_nets -of_objects [get_ports $clock]] -buffer_cell $buffer \
            -location $place -buffer_name ${clock}_delay_$added -net_name ${clock}_delay_net_$added
        incr added
    }
    puts "balance: $added buffers at the root of $clock, [format %.1f $gap] ps from $reference"
}

# A partition's registers follow its clock pin by the clock tree path of its
# timing view, taken at the pin's slew.
proc partition_latency {pin} {
    set slew [get_property $pin slew_max_rise]
    set channel [open [lindex $::env(BLOCK_LIBS) 0]]
    set text [read $channel]
    close $channel
    regexp {lu_table_template\(template_2\) \{[^\}]*index_1\("([^"]+)"\)} $text -> index
    regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([^"]+)"\)} $text -> values
    set index  [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc partition_mean {} {
    global partition_pins
    set total 0.0
    foreach iterm $partition_pins {
        set pin [get_pins [pin_name $iterm]]
        set total [expr {$total + [get_property $pin arrival_max_rise] + [partition_latency $pin]}]
    }
    expr {$total / [llength $partition_pins]}
}

# The top's own tree is delayed ahead of its root, where the delay is common
# to all of its registers, until they meet the partitions' registers.
set top_loads {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm getInst] ne $trunk_root && [$iterm isInputSignal]} { lappend top_loads [pin_name $iterm] }
}
set added 0
while {$added < 16} {
    estimate_parasitics -placement
    set gap [expr {[partition_mean] - [dict get $estimate_excess partitions]
                   - [clock_mean [lindex $clock_ports 0]] + [dict get $estimate_excess clk]}]
    if {$gap < $trunk_balance_gap} break
    set delay [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $top_loads] \
        -location [list [micron [$port_box xMax]] $port_y] -buffer_name clk_delay_$added -net_name clk_delay_net_$added]
    set top_loads [list [get_full_name $delay]/A]
    incr added
}
puts [format "balance: %d buffers ahead of the top's tree, partitions' registers %.1f ps, top's %.1f ps, as estimated" \
    $added [partition_mean] [clock_mean [lindex $clock_ports 0]]]

# ============================================================================
# Scan chains by leaf
# ============================================================================

set chain_ports {}
foreach chain [concat $core_chains $register_chain] { lappend chain_ports "$scan_in_port\[$chain\]" }
order_chains_by_leaf $chain_ports $reset_ports $scan_hop_buffer

delay_clock_root [lindex $clock_ports 1] [lindex $clock_ports 0] $clock_delay_buffer
detailed_placement
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
repair_design
repair_timing -setup
if {$hold_repair} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_repair_margin
    set_dont_use $hold_cells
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
