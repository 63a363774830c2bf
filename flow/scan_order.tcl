# ============================================================================
# scan_order.tcl : scan chain order by clock leaf after the tree
# ============================================================================
# The driver of a net, as an instance terminal, or "" for a port or none.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The scan flop or port that feeds a flop's SI, through any buffers or
# inverters that repair put on the chain.
proc chain_predecessor {inst} {
    set net [[$inst findITerm SI] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} { return "" }
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        if {[string match SDFH* [[$cell getMaster] getName]]} { return $cell }
        set input [$cell findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# A hop between flops on different clock leaves sees the clock skew and the
# variation of the tree below their common branch, so nearly every such hop
# needs hold delay. Once the tree is built, each chain keeps its flops but
# takes them leaf by leaf, in the order in which it first reached each leaf,
# so that only the hops between leaves remain to be repaired. A leaf is
# split into squares of a few tens of microns, since some leaves also clock
# registers far apart.
proc order_chains_by_leaf {scan_in_ports reset_ports hop_buffer {bin_um 40} {far_um 20}} {
    set bin [expr {round($bin_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set far [expr {round($far_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set far_hops {}
    set block [ord::get_db_block]
    set next [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set previous [chain_predecessor $inst]
        if {$previous ne ""} { dict set next $previous $inst }
    }
    set hops_before 0
    set hops_after 0
    set old_nets {}
    set new_orders [dict create]
    set length_before 0
    set length_after 0
    set ::longest_hop {0 ""}
    foreach scan_in $scan_in_ports {
        set members {}
        set current $scan_in
        while {[dict exists $next $current]} {
            set current [dict get $next $current]
            lappend members $current
        }
        if {[llength $members] < 2} continue
        set first_net [[[lindex $members 0] findITerm SI] getNet]
        set last_net  [[[lindex $members end] findITerm QN] getNet]

        # leaf groups, split where a leaf also clocks registers far apart
        set groups [dict create]
        set previous_leaf ""
        foreach inst $members {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {$leaf ne $previous_leaf} { incr hops_before }
            set previous_leaf $leaf
            lassign [inst_center $inst] x y
            dict lappend groups "$leaf/[expr {$x / $bin}]/[expr {$y / $bin}]" $inst
        }

        # groups in the order in which the chain first reached them, each
        # one's flops nearest first
        set ordered {}
        set place [inst_center [lindex $members 0]]
        foreach key [dict keys $groups] {
            foreach inst [nearest_order [dict get $groups $key] $place] {
                lappend ordered $inst
            }
            set place [inst_center [lindex $ordered end]]
        }

        # a reset's first stage never ends a chain
        set last [lindex $ordered end]
        if {[is_reset_first_stage $last $reset_ports]} {
            set ordered [lreplace $ordered end-1 end $last [lindex $ordered end-1]]
        }

        set length_before [expr {$length_before + [chain_length $members]}]
        set length_after  [expr {$length_after + [chain_length $ordered 1]}]
        set previous_net $first_net
        set previous_leaf ""
        set previous_inst ""
        foreach inst $ordered {
            set si [$inst findITerm SI]
            lappend old_nets [$si getNet]
            $si disconnect
            $si connect $previous_net
            if {$previous_inst ne ""} { lappend far_hops [list $previous_inst $inst] }
            set previous_inst $inst
            set previous_net [[$inst findITerm QN] getNet]
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {$leaf ne $previous_leaf} { incr hops_after }
            set previous_leaf $leaf
        }

        dict set new_orders $scan_in $ordered

        # The chain's output port moves to its new last flop. The buffers that
        # led to it from the old last flop can also drive that flop's own
        # loads, so the port is moved, not the buffers, and those left
        # without a load are removed below.
        set new_last_net [[[lindex $ordered end] findITerm QN] getNet]
        if {$new_last_net ne $last_net} {
            set port [$block findBTerm [string map {scan_in scan_out} $scan_in]]
            lappend old_nets [$port getNet]
            $port disconnect
            $port connect $new_last_net
        }
    }
    remove_unloaded_buffers $old_nets

    # A long hop would load the functional net of its flop's output, so it
    # gets a buffer beside that flop.
    set buffered 0
    foreach hop $far_hops {
        lassign $hop from to
        lassign [inst_center $from] x0 y0
        lassign [inst_center $to] x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) < $far} continue
        set si "[$to getName]/SI"
        insert_buffer -buffer_cell $hop_buffer -load_pins [get_pins [string map {[ \\[ ] \\]} $si]] \
            -location [list [micron $x0] [micron $y0]] -buffer_name scan_hop_$buffered -net_name scan_hop_net_$buffered
        incr buffered
    }
    puts "scan: $buffered hops over [micron $far] um buffered at their flop"
    check_chain_orders $new_orders
    puts "scan: chains take their flops leaf by leaf, $hops_before leaf changes before, $hops_after after"
    puts [format "scan: chain wire %.0f um before, %.0f um after, longest hop %.1f um at %s" \
        [micron $length_before] [micron $length_after] [micron [lindex $::longest_hop 0]] [lindex $::longest_hop 1]]
}

# Sum of the distances between neighbours on a chain
proc chain_length {flops {track 0}} {
    set total 0
    set previous ""
    foreach inst $flops {
        set place [inst_center $inst]
        if {$previous ne ""} {
            set hop [expr {abs([lindex $place 0] - [lindex $previous 0]) + abs([lindex $place 1] - [lindex $previous 1])}]
            incr total $hop
            if {$track && $hop > [lindex $::longest_hop 0]} { set ::longest_hop [list $hop [$inst getName]] }
        }
        set previous $place
    }
    return $total
}

# Flops of one leaf, each followed by the nearest one left, from a start.
proc nearest_order {flops start} {
    set left [lmap inst $flops { list $inst {*}[inst_center $inst] }]
    lassign $start x y
    set ordered {}
    while {[llength $left]} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $left {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] inst x y
        lappend ordered $inst
        set left [lreplace $left $best $best]
    }
    return $ordered
}

# Each chain, traced again from its input port, must hold the new order
# and end on its output port.
proc check_chain_orders {orders} {
    set block [ord::get_db_block]
    set next [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set previous [chain_predecessor $inst]
        if {$previous ne ""} { dict set next $previous $inst }
    }
    dict for {scan_in ordered} $orders {
        set traced {}
        set current $scan_in
        while {[dict exists $next $current]} {
            set current [dict get $next $current]
            lappend traced $current
        }
        set last_net [[[lindex $traced end] findITerm QN] getNet]
        if {$traced ne $ordered || [scan_out_entry [string map {scan_in scan_out} $scan_in] $last_net] eq ""} {
            error "scan: chain $scan_in does not trace to its new order and its output port"
        }
    }
    puts "scan: [dict size $orders] chains traced again from their ports in their new order"
}

# The terminal that takes a scan output port's signal from the net of its
# chain's last flop: the port itself, or the input of the first buffer or
# inverter on the way to it.
proc scan_out_entry {port_name last_net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    if {$net eq $last_net} { return $bterm }
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { return "" }
        if {[$input getNet] eq $last_net} { return $input }
        set net [$input getNet]
    }
    return ""
}

# Buffers and inverters that the new order leaves without a load, traced
# back from the nets that the flops' SI pins left.
proc remove_unloaded_buffers {nets} {
    set removed 0
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        if {$loads > 0 || $driver eq ""} continue
        set cell [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} continue
        set input [[$cell findITerm A] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        incr removed
        lappend nets $input
    }
    puts "scan: $removed buffers without a load removed"
}
