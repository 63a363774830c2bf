# ============================================================================
# hold_census.tcl : top hold misses and hold buffers by path class
# ============================================================================

source flow/common.tcl
source flow/moguer_huf/setup.tcl

set database    $::env(CENSUS_DB)
set spef        $::env(CENSUS_SPEF)
set corner      $::env(CENSUS_CORNER)
set mode        $::env(CENSUS_MODE)
set margin      $::env(CENSUS_MARGIN)
set report_file $::env(CENSUS_REPORT)

foreach file [list $database $spef constraints/$level.$mode.sdc] {
    if {![file exists $file]} { error "hold_census: $file is missing" }
}

# ============================================================================
# Views of one corner
# ============================================================================

read_db $database
foreach lib $::env([string toupper $corner]_LIBS) { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }
set block_libs {}
foreach lib $::env(BLOCK_LIBS) {
    set lib [string map [list _slow.lib _$corner.lib] $lib]
    read_liberty $lib
    lappend block_libs $lib
}

# Sign-off reads the constraints on the extracted layout, so the reference
# pins of the port budgets are chosen on extracted wires. The SPEF is read
# again after the constraints, because a port load set after it is timed
# wrongly until then.
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

set block [ord::get_db_block]
set lines {}
proc out {line} { lappend ::lines $line }

out "database   $database"
out "parasitics $spef"
out "corner     $corner"
out "mode       $mode"
out "margin     $margin ps"

# ============================================================================
# Clock arrivals
# ============================================================================

# Midway between the early and the late arrival, as the port budgets count
proc mid_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { return "" }
    expr {($early + $late) / 2.0}
}

proc clock_pin_of {inst} {
    foreach pin [get_pins -quiet [get_full_name $inst]/*] {
        if {[get_property $pin is_clock]} { return $pin }
    }
    return ""
}

foreach clock $clock_ports {
    set clock_mean($clock) [mean_clock_arrival $clock]
    set reference [lindex [at_mean_arrival $clock] 3]
    out [format "%-10s mean register arrival %.1f ps, port reference %s (early %.1f, late %.1f)" \
        $clock $clock_mean($clock) [get_full_name $reference] \
        [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
}

# The partition's Liberty gives its internal latency as the clock tree path
# of its clock pin, a table on the pin's slew.
proc liberty_latency {file kind slew} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set table_pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
    if {![regexp $table_pattern $text -> template values]} {
        error "hold_census: no ${kind}_clock_tree_path in $file"
    }
    set index_pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    regexp $index_pattern $text -> index
    set slews  [split $index ,]
    set delays [split $values ,]
    for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
    set s0 [lindex $slews [expr {$i - 1}]]
    set s1 [lindex $slews $i]
    set d0 [lindex $delays [expr {$i - 1}]]
    set d1 [lindex $delays $i]
    expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}
}

# Registers behind each clock gate, through the gate's buffers
proc gated_registers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set sink [$iterm getInst]
                if {[regexp {^(BUF|INV|HB)} [[$sink getMaster] getName]]} {
                    foreach next [$sink getITerms] {
                        if {[$next isOutputSignal] && [$next getNet] ne "NULL"} { lappend nets [$next getNet] }
                    }
                } else {
                    dict set found [$sink getName] 1
                }
            }
        }
    }
    return $found
}

set gated [gated_registers]

proc is_north_band {name} {
    foreach pattern $::north_band_registers {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Arrival groups: registers by clock, gate and band, macros and partitions
set groups {}
set partition_latency {}
foreach clock $clock_ports {
    foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
        set inst [get_property $pin instance]
        set name [get_full_name $inst]
        set value [mid_arrival $pin]
        if {$value eq ""} continue
        set db_inst [sta::sta_to_db_inst $inst]
        set master [$db_inst getMaster]
        if {[$master isBlock]} {
            if {[$master getName] eq $partition_master} {
                dict lappend groups "partition clock pins" $value
                set slew [get_property $pin slew_max_rise]
                set lib [lindex $block_libs 0]
                set early [liberty_latency $lib min $slew]
                set late  [liberty_latency $lib max $slew]
                dict set partition_latency $name [list $early $late]
                dict lappend groups "partition pins + Liberty latency" [expr {$value + ($early + $late) / 2.0}]
            } else {
                dict lappend groups "SRAM clock pins" $value
            }
            continue
        }
        if {[get_property $inst is_clock_gate]} {
            dict lappend groups "clock gates" $value
            continue
        }
        dict lappend groups "$clock registers" $value
        if {$clock ne [lindex $clock_ports 0]} continue
        if {[dict exists $gated [$db_inst getName]]} {
            dict lappend groups "$clock gated" $value
        } else {
            dict lappend groups "$clock free" $value
        }
        if {[is_north_band $name]} { dict lappend groups "$clock north band" $value }
    }
}

# ============================================================================
# Path classes
# ============================================================================

proc port_class {name} {
    switch -glob -- $name {
        scan_*      { return "scan ports" }
        m_axi_r*    { return "AXI read data in" }
        m_axi_*     { return "AXI other in" }
        desc_*      { return "descriptors in" }
        lit_*       { return "literal ready in" }
        s_axil_*    { return "AXI4-Lite in" }
        rst_n       -
        reg_rst_n   { return "resets in" }
        default     { return "other in" }
    }
}

proc pin_name {pin} { get_property [get_property $pin liberty_port] name }

proc instance_master {pin} {
    if {[get_property $pin is_port]} { return "" }
    [[sta::sta_to_db_inst [get_property $pin instance]] getMaster] getName
}

# The class of a path, from its start, its end and their clocks
proc path_class {path_end} {
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]

    if {[get_property $start is_port]} { return [port_class [get_full_name $start]] }
    if {[get_property $end is_port]} {
        if {[string match scan_* [get_full_name $end]]} { return "scan ports" }
        return "output ports"
    }

    set end_master   [instance_master $end]
    set start_master [instance_master $start]
    if {$end_master eq $::partition_master} {
        if {[string match scan_* [pin_name $end]]} { return "scan chain" }
        return "partition in"
    }
    if {$start_master eq $::partition_master} {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[instance_master $pin] ne $::partition_master} continue
            if {[get_property $pin direction] ne "output"} continue
            if {[string match scan_* [pin_name $pin]]} { return "scan chain" }
            break
        }
        return "partition out"
    }
    if {$end_master in $::macro_names || $start_master in $::macro_names} { return "SRAM" }
    if {[pin_name $end] eq "SI"} { return "scan chain" }
    if {[get_property [get_property $end instance] is_clock_gate]} { return "clock gate enable" }

    set launch  [get_name [get_property $path_end startpoint_clock]]
    set capture [get_name [get_property $path_end endpoint_clock]]
    if {$launch ne $capture} { return "$launch to $capture" }
    return "$launch internal"
}

# Clock arrival at a pin, early, late or midway. A partition pin counts with
# its Liberty latency.
proc clock_time {pin side} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { return "" }
    set name [get_full_name [get_property $pin instance]]
    if {[dict exists $::partition_latency $name]} {
        lassign [dict get $::partition_latency $name] inner_early inner_late
        set early [expr {$early + $inner_early}]
        set late  [expr {$late + $inner_late}]
    }
    switch $side {
        early   { return $early }
        late    { return $late }
        default { return [expr {($early + $late) / 2.0}] }
    }
}

# Launch and capture clock of a path, midway and at the side that hold takes.
# A port launches at its own arrival: the reference pin's early clock, the
# input delay and the driving cell.
proc launch_times {path_end} {
    set start [get_property $path_end startpoint]
    set clock [get_name [get_property $path_end startpoint_clock]]
    if {[get_property $start is_port]} {
        set first [get_property [lindex [get_property $path_end points] 0] arrival]
        return [list [expr {$first - $::clock_mean($clock)}] $first]
    }
    set pin [clock_pin_of [get_property $start instance]]
    if {$pin eq ""} { return {} }
    list [expr {[clock_time $pin mid] - $::clock_mean($clock)}] [clock_time $pin early]
}

proc capture_times {path_end} {
    set pin [get_property $path_end endpoint_clock_pin]
    if {$pin eq "NULL" || $pin eq ""} { return {} }
    set clock [get_name [get_property $path_end endpoint_clock]]
    list [expr {[clock_time $pin mid] - $::clock_mean($clock)}] [clock_time $pin late]
}

# Module of a path's start or end, or the port's bus name
proc module_of {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} { return [regsub {\[\d+\]$} $name {}] }
    if {[instance_master $pin] eq $::partition_master} { return [get_full_name [get_property $pin instance]] }
    set parts [split [get_full_name [get_property $pin instance]] .]
    expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}
}

# ============================================================================
# Endpoints under the margin
# ============================================================================

set classes {
    "AXI read data in" "AXI other in" "descriptors in" "literal ready in"
    "AXI4-Lite in" "resets in" "scan ports" "other in" "output ports"
    "partition in" "partition out" "reg_clk to clk" "clk to reg_clk"
    "clk internal" "reg_clk internal" "SRAM" "clock gate enable" "scan chain"
}

set path_ends [find_timing_paths -path_delay min -slack_max $margin \
                   -group_path_count 1000000 -endpoint_path_count 1]
set examples {}
foreach path_end $path_ends {
    set class [path_class $path_end]
    if {$class ni $classes} { lappend classes $class }
    set slack [get_property $path_end slack]
    lappend end_slacks($class) $slack
    lassign [launch_times $path_end] launch launch_early
    lassign [capture_times $path_end] capture capture_late
    if {$launch ne ""}  { lappend end_launches($class) $launch }
    if {$capture ne ""} { lappend end_captures($class) $capture }
    if {$launch ne "" && $capture ne ""} {
        lappend end_skews($class) [expr {$capture - $launch}]
        lappend end_gaps($class) [expr {$capture_late - $launch_early}]
    }
    dict incr pairs($class) "[module_of [get_property $path_end startpoint]] -> [module_of [get_property $path_end endpoint]]"
    if {![dict exists $examples $class] || $slack < [lindex [dict get $examples $class] 0]} {
        dict set examples $class [list $slack [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]] $launch $capture]
    }
}

# ============================================================================
# Hold buffers
# ============================================================================

# Each hold buffer counts for the class of the worst early path through it,
# which runs from the start of its chain to the end that it serves. A chain
# starts at a hold buffer whose driver is no hold buffer.
set buffers {}
set chains {}
set served {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold\d+$} $name]} continue
    set output ""
    set input ""
    set head 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [get_pins $name/[[$iterm getMTerm] getName]]
        } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input [get_pins $name/[[$iterm getMTerm] getName]]
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal] && [regexp {^hold\d+$} [[$other getInst] getName]]} { set head 0 }
            }
        }
    }
    # one path for each path group, of which the worst counts
    set path_end ""
    foreach candidate [find_timing_paths -through $output -path_delay min] {
        if {$path_end eq "" || [get_property $candidate slack] < [get_property $path_end slack]} {
            set path_end $candidate
        }
    }
    if {$path_end eq ""} {
        set class "untimed"
    } else {
        set class [path_class $path_end]
        dict set served $class [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
        dict incr buffer_pairs($class) "[module_of [get_property $path_end startpoint]] -> [module_of [get_property $path_end endpoint]]"
    }
    if {$class ni $classes} { lappend classes $class }
    dict incr buffers $class
    if {$head} { dict incr chains $class }
    set before [get_property $input arrival_min_rise]
    set after  [get_property $output arrival_min_rise]
    if {$before ne "" && $after ne ""} { lappend buffer_delays($class) [expr {$after - $before}] }
}

# ============================================================================
# Report
# ============================================================================

proc stats {values} {
    if {![llength $values]} { return [list - - -] }
    set sorted [lsort -real $values]
    list [format %.1f [lindex $sorted 0]] [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] \
         [format %.1f [lindex $sorted end]]
}

proc field {name class} {
    upvar #0 $name values
    if {[info exists values($class)]} { return $values($class) }
    return {}
}

out ""
out "Hold endpoints under $margin ps and under 0, worst and total slack (ps), clock offsets from the"
out "mean (ps, min/mean/max; a port launches at its own arrival), hold buffers"
out ""
set header [format "%-18s %6s %6s %8s %10s %10s %22s %22s %7s %6s %6s" class "<marg" "<0" worst "total<0" \
    "short" "launch" "capture" buffers chains ends]
out $header
out [string repeat - [string length $header]]
foreach key {under negative total shortfall buffers chains} { set all($key) 0 }
set all(worst) ""
foreach class $classes {
    set slacks [field end_slacks $class]
    set buffer_count [expr {[dict exists $buffers $class] ? [dict get $buffers $class] : 0}]
    if {![llength $slacks] && !$buffer_count} continue
    set under [llength $slacks]
    set negative 0
    set total 0.0
    set shortfall 0.0
    foreach slack $slacks {
        set shortfall [expr {$shortfall + $margin - $slack}]
        if {$slack < 0} {
            incr negative
            set total [expr {$total + $slack}]
        }
    }
    set worst "-"
    if {$under} { set worst [format %.1f [tcl::mathfunc::min {*}$slacks]] }
    set chain_count [expr {[dict exists $chains $class] ? [dict get $chains $class] : 0}]
    set end_count [expr {[dict exists $served $class] ? [dict size [dict get $served $class]] : 0}]
    out [format "%-18s %6d %6d %8s %10.1f %10.1f %22s %22s %7d %6d %6d" $class $under $negative $worst \
        $total $shortfall [join [stats [field end_launches $class]] /] [join [stats [field end_captures $class]] /] \
        $buffer_count $chain_count $end_count]

    incr all(under) $under
    incr all(negative) $negative
    set all(total) [expr {$all(total) + $total}]
    set all(shortfall) [expr {$all(shortfall) + $shortfall}]
    incr all(buffers) $buffer_count
    incr all(chains) $chain_count
    if {$worst ne "-" && ($all(worst) eq "" || $worst < $all(worst))} { set all(worst) $worst }
}
out [string repeat - [string length $header]]
out [format "%-18s %6d %6d %8s %10.1f %10.1f %22s %22s %7d %6d" all $all(under) $all(negative) \
    [expr {$all(worst) eq "" ? "-" : $all(worst)}] $all(total) $all(shortfall) "" "" $all(buffers) $all(chains)]

out ""
out "Endpoints under the margin: skew, capture less launch midway, and the gap that hold"
out "takes, late capture less early launch before reconvergence credit (ps, min/mean/max)"
foreach class $classes {
    set values [field end_skews $class]
    if {![llength $values]} continue
    out [format "  %-18s skew %24s   gap %24s" $class [join [stats $values] /] [join [stats [field end_gaps $class]] /]]
}

out ""
out "Endpoints under the margin by start and end module, three most frequent of each class"
foreach class $classes {
    if {![info exists pairs($class)]} continue
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $pairs($class)]
    foreach {pair count} [lrange $ranked 0 5] {
        out [format "  %-18s %6d  %s" $class $count $pair]
    }
}

out ""
out "Hold buffers by start and end module of their path, three most frequent of each class"
foreach class $classes {
    if {![info exists buffer_pairs($class)]} continue
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $buffer_pairs($class)]
    foreach {pair count} [lrange $ranked 0 5] {
        out [format "  %-18s %6d  %s" $class $count $pair]
    }
}

out ""
out "Ends served by hold buffers: count, slack of the worst path through a buffer (ps, min/mean/max),"
out "and the early delay that the buffers add, with their input wire (ns in all, ps a buffer)"
foreach class $classes {
    if {![dict exists $served $class]} continue
    set values [dict values [dict get $served $class]]
    set delays [field buffer_delays $class]
    set added [expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] : 0.0}]
    out [format "  %-18s %6d %24s %8.1f %6.1f" $class [llength $values] [join [stats $values] /] \
        [expr {$added / 1000.0}] [expr {[llength $delays] ? $added / [llength $delays] : 0.0}]]
}

out ""
out "Worst endpoint of each class: slack, start, end, launch and capture offset (ps)"
foreach class $classes {
    if {![dict exists $examples $class]} continue
    lassign [dict get $examples $class] slack start end launch capture
    set launch  [expr {$launch eq ""  ? "-" : [format %.1f $launch]}]
    set capture [expr {$capture eq "" ? "-" : [format %.1f $capture]}]
    out [format "  %-18s %7.1f  %s -> %s  %s %s" $class $slack $start $end $launch $capture]
}

out ""
out "Clock arrivals, midway between early and late (ps): count, min, mean, max, mean less the clk mean"
foreach group [list "[lindex $clock_ports 0] registers" "[lindex $clock_ports 0] free" "[lindex $clock_ports 0] gated" \
                    "[lindex $clock_ports 0] north band" "[lindex $clock_ports 1] registers" "clock gates" \
                    "SRAM clock pins" "partition clock pins" "partition pins + Liberty latency"] {
    if {![dict exists $groups $group]} continue
    set values [dict get $groups $group]
    lassign [stats $values] low mean high
    out [format "  %-34s %6d %8s %8s %8s %8.1f" $group [llength $values] $low $mean $high \
        [expr {$mean - $clock_mean([lindex $clock_ports 0])}]]
}
dict for {name internal} $partition_latency {
    out [format "  %-34s %.1f to %.1f ps" "Liberty latency of $name" {*}$internal]
}

out ""
out "Instances by name prefix"
set prefixes {}
foreach inst [$block getInsts] {
    if {[regexp {^([a-z_]+?)_?\d+$} [$inst getName] -> prefix]} { dict incr prefixes $prefix }
}
foreach prefix [lsort [dict keys $prefixes]] {
    if {[dict get $prefixes $prefix] >= 10} { out [format "  %-20s %7d" $prefix [dict get $prefixes $prefix]] }
}

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
