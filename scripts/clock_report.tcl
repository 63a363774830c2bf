# ============================================================================
# clock_report.tcl : clock gate places and tree arrivals of a level
# ============================================================================

source flow/common.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl

read_db $build_dir/6_final.odb
read_timing_views
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final/$level.spef

set block  [ord::get_db_block]
set lines  {}

proc centre {box} {
    list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc arrival {pin_name} {
    set pin [get_pins $pin_name]
    set value [get_property $pin arrival_max_rise]
    if {$value eq ""} { return -1 }
    return $value
}

# ============================================================================
# Registers
# ============================================================================

foreach clock_port $clock_ports {
    set port_place [centre [[$block findBTerm $clock_port] getBBox]]
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock $clock_port] -filter "direction == input"] {
        if {![get_property $pin is_clock]} continue
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        set value [get_property $pin arrival_max_rise]
        if {$value ne ""} { lappend arrivals $value }
    }
    set arrivals [lsort -real $arrivals]
    set count [llength $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    set registers_mean($clock_port) $mean
    lappend lines [format "%-44s %8s %8s %8s %7d" "registers of $clock_port (min mean max, ps)" \
        [format %.1f [lindex $arrivals 0]] [format %.1f $mean] [format %.1f [lindex $arrivals end]] $count]
    set port_places($clock_port) $port_place
    lappend lines [format "%-44s %.1f %.1f" "clock port $clock_port at (um)" {*}$port_place]
}

# ============================================================================
# Registers on port paths
# ============================================================================

proc port_clock {port} {
    global clock_ports
    if {[info exists ::port_clocks]} {
        foreach {clock patterns} $::port_clocks {
            foreach pattern $patterns {
                if {[string match $pattern $port]} { return $clock }
            }
        }
    }
    return [lindex $clock_ports 0]
}

proc port_register_arrivals {port cells} {
    set arrivals {}
    foreach inst $cells {
        if {[get_full_name $inst] eq "" || ![get_property $inst is_sequential]} continue
        foreach pin [get_pins -quiet [get_full_name $inst]/*] {
            if {[get_property $pin is_clock]} { lappend arrivals [get_property $pin arrival_max_rise] }
        }
    }
    return $arrivals
}

set off_mean 0
set port_count 0
set worst_port ""
set worst_offset 0.0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {[string match scan* $name]} continue
    if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
        set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    set mean $registers_mean([port_clock $name])
    foreach value [port_register_arrivals $port $cells] {
        if {$value eq ""} continue
        incr port_count
        set offset [expr {$value - $mean}]
        if {abs($offset) > 0.05 * [get_property [get_clocks [port_clock $name]] period]} { incr off_mean }
        if {abs($offset) > abs($worst_offset)} {
            set worst_offset $offset
            set worst_port $name
        }
    }
}
lappend lines [format "%-44s %7d, %d over 5%% of the period from the mean, worst %.1f ps at %s" \
    "registers on port paths" $port_count $off_mean $worst_offset $worst_port]

# ============================================================================
# Clock gates
# ============================================================================

lappend lines "" [format "%-52s %16s %10s %10s %12s" "clock gate" "place (um)" "port (um)" "CLK (ps)" "enable (um)"]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name  [$inst getName]
    set place [centre [$inst getBBox]]
    set port_distance {}
    foreach port $clock_ports { lappend port_distance [distance $place $port_places($port)] }
    set enable_distance -
    set enable_net [[$inst findITerm ENA] getNet]
    if {$enable_net ne "NULL"} {
        foreach iterm [$enable_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set enable_distance [format %.1f [distance $place [centre [[$iterm getInst] getBBox]]]]
            }
        }
    }
    lappend lines [format "%-52s %7.1f %8.1f %10.1f %10.1f %12s" $name {*}$place \
        [tcl::mathfunc::min {*}$port_distance] [arrival $name/CLK] $enable_distance]
}

# ============================================================================
# Macros and blocks
# ============================================================================

lappend lines "" [format "%-52s %10s %10s" "macro clock pin" "arrival" "to mean"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni {clk CLK}} continue
        set value [arrival [$inst getName]/$pin_name]
        set clock_port [lindex $clock_ports 0]
        lappend lines [format "%-52s %10.1f %10.1f" [$inst getName]/$pin_name $value \
            [expr {$value - $registers_mean($clock_port)}]]
    }
}

set channel [open $build_dir/reports/clock_report.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
