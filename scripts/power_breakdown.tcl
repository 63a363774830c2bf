# ============================================================================
# power_breakdown.tcl : top power by unit and by clock
# ============================================================================

proc fail {message} {
    puts "power_breakdown: FAIL: $message"
    exit 1
}

# ============================================================================
# Design
# ============================================================================

foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_DESIGN)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# ============================================================================
# Group rules
# ============================================================================

# Macros go by master, other cells by name. A name must match exactly one
# unit rule, and a group name may take the rule's first capture as \1.
# Synthesis keeps the hierarchy only in register and wrapper names, so the
# units' combinational cells and the repair buffers fall under the top.
set macro_rules {
    "partition blocks"  {^huf_partition$}
    "SRAM macros"       {^fakeram}
}

set unit_rules {
    u_core_gate         {^u_core_gate\.}
    u_desc_queue        {^u_desc_queue\.}
    u_scheduler         {^u_scheduler\.}
    u_fetch             {^u_fetch\.}
    u_weight_dec        {^u_weight_dec\.}
    u_table_build       {^u_table_build\.}
    u_litbuf            {^u_litbuf\.}
    u_out_align         {^u_out_align\.}
    u_regs              {^u_regs\.}
    {\1}                {^(g_bnd\[[0-9]+\])\.}
    "top unprefixed"    {^[^.]+$}
}

# A clock cell whose every sink is a partition clock pin is part of the trunk.
set trunk_sinks "partition blocks"

# ============================================================================
# Macros
# ============================================================================

set cells [get_cells *]
array set macro_group {}
foreach cell $cells {
    set master [get_property $cell ref_name]
    foreach {group pattern} $macro_rules {
        if {[regexp $pattern $master]} {
            set macro_group([get_full_name $cell]) $group
            break
        }
    }
}

# ============================================================================
# Clock network
# ============================================================================

# Each buffer, inverter and clock gate found from a clock port takes the
# name of its clock, or that of the nearest gate above it. Registers take
# the same name at their clock pin. Any other cell on a clock net stops the
# script, since its power would be counted in the wrong table.
array set clock_label {}
array set register_label {}
array set clock_sinks {}

proc gate_name {cell} {
    regsub {\.u_cell$} [get_full_name $cell] {} name
    return $name
}

proc trace_clock {cell label} {
    global clock_label clock_sinks
    set name [get_full_name $cell]
    if {[info exists clock_label($name)]} {
        if {$clock_label($name) ne $label} {
            fail "clock cell $name is reached from $clock_label($name) and from $label"
        }
        return $clock_sinks($name)
    }
    set clock_label($name) $label
    set sinks {}
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if {$net eq ""} { continue }
        set sinks [concat $sinks [trace_net $net $label]]
    }
    set clock_sinks($name) [lsort -unique $sinks]
    return $clock_sinks($name)
}

proc trace_net {net label} {
    global register_label macro_group
    set sinks {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[info exists macro_group($name)]} {
            lappend sinks $macro_group($name)
        } elseif {[get_property $cell is_clock_gate]} {
            set sinks [concat $sinks [trace_clock $cell [gate_name $cell]]]
        } elseif {[get_property $cell is_sequential]} {
            if {![get_property $pin is_register_clock]} {
                fail "clock $label reaches data pin [get_full_name $pin]"
            }
            if {[info exists register_label($name)] && $register_label($name) ne $label} {
                fail "register $name is clocked from $register_label($name) and from $label"
            }
            set register_label($name) $label
            lappend sinks register
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set sinks [concat $sinks [trace_clock $cell $label]]
        } else {
            fail "clock $label reaches [get_full_name $pin] of [get_property $cell ref_name],\
                  neither buffer, gate, register nor macro"
        }
    }
    return [lsort -unique $sinks]
}

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach source [get_property $clock sources] {
        trace_net [get_nets -of_objects $source] $clock_name
    }
}

# ============================================================================
# Cell groups
# ============================================================================

proc unit_of {name} {
    global unit_rules
    set found {}
    foreach {group pattern} $unit_rules {
        if {[regexp $pattern $name whole first]} {
            lappend found [string map [list {\1} $first] $group]
        }
    }
    if {[llength $found] == 0} {
        fail "cell $name matches no unit rule"
    }
    if {[llength $found] > 1} {
        fail "cell $name matches the unit rules of [join $found {, }]"
    }
    return [lindex $found 0]
}

# Three groupings of every cell: by unit with the clock network apart, by
# the clock of each register, and by clock domain (tree and registers).
array set members {}
set unit_order {}
set register_order {}
set domain_order {}
set registers 0

proc add_member {table group cell} {
    global members ${table}_order
    if {![info exists members($table,$group)]} {
        lappend ${table}_order $group
        set members($table,$group) {}
    }
    lappend members($table,$group) $cell
}

foreach cell $cells {
    set name [get_full_name $cell]
    if {[info exists macro_group($name)]} {
        set group "$macro_group($name) (apart)"
        foreach table {unit register domain} { add_member $table $group $cell }
        continue
    }
    if {[info exists clock_label($name)]} {
        set domain $clock_label($name)
        set ungated [expr {[get_clocks -quiet $domain] ne ""}]
        if {$ungated && $clock_sinks($name) eq [list $trunk_sinks]} {
            set domain "partition trunk"
            set label $domain
        } elseif {$ungated} {
            set label "$domain tree"
        } else {
            set label "$domain and below"
        }
        add_member unit "clock: $label" $cell
        add_member register "clock network" $cell
        add_member domain $domain $cell
        continue
    }
    set unit [unit_of $name]
    add_member unit $unit $cell
    if {[info exists register_label($name)]} {
        set domain $register_label($name)
        set label $domain
        if {[get_clocks -quiet $domain] ne ""} {
            set label "$domain ungated"
        }
        add_member register "$label / $unit" $cell
        add_member domain $domain $cell
        incr registers
    } elseif {[get_property $cell is_sequential]} {
        fail "register $name is reached from no clock"
    } else {
        add_member register "other cells" $cell
        add_member domain "other cells" $cell
    }
}

foreach table {unit register domain} {
    set counted 0
    foreach group [set ${table}_order] { incr counted [llength $members($table,$group)] }
    if {$counted != [llength $cells]} {
        fail "the $table table holds $counted cells of [llength $cells]"
    }
}

# ============================================================================
# Power
# ============================================================================

set number {[-+0-9.eE]+}

proc add_power {left right} {
    set sum {}
    foreach a $left b $right { lappend sum [expr {$a + $b}] }
    return $sum
}

proc sum_power {cells file} {
    global number
    set power {0 0 0 0}
    if {[llength $cells] == 0} { return [list 0 $power] }
    report_power -instances $cells -digits 9 -format json > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pattern "\"internal\": ($number),\\s*\"switching\": ($number),\\s*\"leakage\": ($number),\\s*\"total\": ($number)"
    set count 0
    foreach {whole internal switching leakage total} [regexp -all -inline $pattern $text] {
        set power [add_power $power [list $internal $switching $leakage $total]]
        incr count
    }
    if {$count != [llength $cells]} {
        fail "report_power listed $count of [llength $cells] cells in $file"
    }
    return [list $count $power]
}

proc design_power {file} {
    global number
    report_power -digits 9 -format json > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set power {}
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        set pattern "\"$group\": .\\s*\"internal\": ($number),\\s*\"switching\": ($number),\\s*\"leakage\": ($number),\\s*\"total\": ($number)"
        if {![regexp $pattern $text whole internal switching leakage total]} {
            fail "no $group group in $file"
        }
        dict set power $group [list $internal $switching $leakage $total]
    }
    return $power
}

# ============================================================================
# Tables
# ============================================================================

set rule [string repeat - 103]

proc table_line {label count power reference} {
    set line [format "%-42s %8s" $label $count]
    foreach value $power { append line [format " %10.4f" [expr {1000 * $value}]] }
    if {$reference > 0} {
        append line [format " %7.2f%%" [expr {100 * [lindex $power 3] / $reference}]]
    }
    return $line
}

proc reference_line {label power} {
    return [format "%-42s %8s %43.4f" $label "" [expr {1000 * $power}]]
}

proc check_sum {what sum reference} {
    set difference [expr {abs($sum - $reference)}]
    if {$reference == 0 || $difference > 0.001 * abs($reference)} {
        fail [format "%s sums to %.6f mW, report_power gives %.6f mW" $what \
                  [expr {1000 * $sum}] [expr {1000 * $reference}]]
    }
}

proc clock_of {group} {
    return [lindex [split [string map {" / " |} $group] |] 0]
}

proc breakdown {table title first scratch totals} {
    global members ${table}_order rule
    set standard_reference 0
    foreach group {Sequential Combinational Clock Pad} {
        set standard_reference [expr {$standard_reference + [lindex [dict get $totals $group] 3]}]
    }
    set total_reference [lindex [dict get $totals Total] 3]

    # ---- group sums
    set rows {}
    set apart {}
    set standard {0 0 0 0}
    set everything {0 0 0 0}
    set standard_cells 0
    set all_cells 0
    foreach group [set ${table}_order] {
        lassign [sum_power $members($table,$group) $scratch] count power
        set everything [add_power $everything $power]
        incr all_cells $count
        if {[string match "* (apart)" $group]} {
            lappend apart [list $group $count $power]
        } else {
            lappend rows [list $group $count $power]
            set standard [add_power $standard $power]
            incr standard_cells $count
        }
    }
    check_sum "$table table, standard cells" [lindex $standard 3] $standard_reference
    check_sum "$table table, all cells" [lindex $everything 3] $total_reference

    # ---- subtotals of clocks that hold registers of several units
    set subtotals {}
    foreach row $rows {
        lassign $row group count power
        if {![string match "* / *" $group]} { continue }
        set clock [clock_of $group]
        if {![dict exists $subtotals $clock]} { dict set subtotals $clock {0 0 {0 0 0 0}} }
        lassign [dict get $subtotals $clock] units subcount subpower
        dict set subtotals $clock [list [incr units] [expr {$subcount + $count}] [add_power $subpower $power]]
    }

    set lines [list "" $title "" \
                   [format "%-42s %8s %10s %10s %10s %10s %8s" $first cells internal switching leakage total share] \
                   $rule]
    set rows [lsort -index 0 -dictionary $rows]
    foreach row $rows next [lrange $rows 1 end] {
        lassign $row group count power
        lappend lines [table_line $group $count $power [lindex $standard 3]]
        set clock [clock_of $group]
        if {[dict exists $subtotals $clock] && [clock_of [lindex $next 0]] ne $clock} {
            lassign [dict get $subtotals $clock] units subcount subpower
            if {$units > 1} {
                lappend lines [table_line "$clock / all" $subcount $subpower [lindex $standard 3]]
            }
        }
    }
    lappend lines $rule
    lappend lines [table_line "standard cells" $standard_cells $standard [lindex $standard 3]]
    lappend lines [reference_line "report_power, standard cells" $standard_reference]
    foreach row $apart {
        lassign $row group count power
        lappend lines [table_line $group $count $power 0]
    }
    lappend lines [table_line "all cells" $all_cells $everything 0]
    lappend lines [reference_line "report_power, all cells" $total_reference]
    return $lines
}

# ============================================================================
# Windows
# ============================================================================

# Each entry names a result, an activity file and the scope of this level in
# it, as for the idle-power check. The tables go to the log and to
# RESULT.breakdown.txt.
foreach {result activity scope} $::env(POWER_RUNS) {
    read_saif -scope $scope $activity
    report_activity_annotation > $result.annotation
    set channel [open $result.annotation]
    set annotation [read $channel]
    close $channel
    if {![regexp -line {^saif\s+([0-9]+)} $annotation whole annotated] || $annotated == 0} {
        fail "no pin of $::env(POWER_DESIGN) is annotated from $activity"
    }
    set scratch $result.instances.json
    set totals [design_power $result.totals.json]

    set lines [list "Window [file tail $result], activity $activity, $annotated pins annotated" \
                    "Power in mW at the typical corner. Shares are of the standard cells."]
    lappend lines {*}[breakdown unit "By unit, with the clock network apart" group $scratch $totals]
    lappend lines {*}[breakdown register "By clock of the register" "clock / unit" $scratch $totals]
    lappend lines {*}[breakdown domain "By clock domain, clock cells and registers" domain $scratch $totals]
    file delete $scratch

    set channel [open $result.breakdown.txt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

puts "power_breakdown: PASS, $registers registers, [llength $cells] cells"
