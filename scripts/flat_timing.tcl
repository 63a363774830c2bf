# ============================================================================
# flat_timing.tcl : one mode and corner of flat timing
# ============================================================================

set start_ms        [clock milliseconds]
set level           $::env(FLAT_LEVEL)
set mode            $::env(FLAT_MODE)
set corner          $::env(FLAT_CORNER)
set build_dir       $::env(FLAT_BUILD)
set report_dir      $::env(FLAT_REPORTS)
set block           huf_partition
file mkdir $report_dir

set summary [open $report_dir/summary.txt w]
proc record {key args} {
    puts $::summary [list $key {*}$args]
    flush $::summary
}
record session $level $mode $corner

proc capture {command} {
    with_output_to_variable text $command
    return $text
}

# ============================================================================
# Views
# ============================================================================

foreach lef $::env(CELL_LEFS) { read_lef $lef }

# Cell views of the corner, memories by their one typical view
foreach lib $::env([string toupper $corner]_LIBS) { read_liberty $lib }

set levels [expr {$level eq $block ? $block : [list $block $level]}]
set block_macros {}
foreach name $levels {
    source $build_dir/$name/macros.tcl
    foreach lef $macro_lefs { read_lef $lef }
    foreach lib $macro_libs { read_liberty $lib }
    if {$name ne $level} { set block_macros $macro_names }
}

# ============================================================================
# Netlists
# ============================================================================

read_verilog $::env(FLAT_BLOCK_NETLIST)
if {$level ne $block} { read_verilog $::env(FLAT_TOP_NETLIST) }

if {[catch {link_design -hier $level} message]} {
    record error "unlinked instance: link_design stopped ($message, see session.log)"
    error "flat_timing: $message"
}

# A cell that no Liberty file holds is linked from its LEF alone and has no
# paths, so it is counted as unlinked too.
set masters {}
foreach instance [[ord::get_db_block] getInsts] {
    dict incr masters [[$instance getMaster] getName]
}
set unlinked {}
dict for {master count} $masters {
    if {![llength [get_lib_cells -quiet */$master]]} { lappend unlinked "$master ($count)" }
}
if {[llength $unlinked]} {
    record error "unlinked instance: no Liberty cell for [join $unlinked {, }]"
    error "flat_timing: no Liberty cell for [join $unlinked {, }]"
}
record cells [dict size $masters] [tcl::mathop::+ {*}[dict values $masters]]

# ============================================================================
# Parasitics
# ============================================================================

set instances {}
if {$level ne $block} {
    read_spef $::env(FLAT_TOP_SPEF)

    # The link gives each copy a module of its own (huf_partition_u_partition_1)
    foreach instance [get_cells -filter "is_hierarchical == true" *] {
        if {[string match $block* [get_property $instance ref_name]]} {
            lappend instances [get_full_name $instance]
        }
    }
    set instance_spefs [expr {[info exists ::env(FLAT_INSTANCE_SPEFS)] ? $::env(FLAT_INSTANCE_SPEFS) : {}}]
    foreach instance $instances {
        set spef $::env(FLAT_BLOCK_SPEF)
        if {[dict exists $instance_spefs $instance]} { set spef [dict get $instance_spefs $instance] }
        read_spef -path $instance $spef
        record spef $instance $spef
    }
} else {
    read_spef $::env(FLAT_BLOCK_SPEF)
}
record instances {*}$instances

# Outputs that drive nothing have no net in the SPEF, so only drivers with a
# load count as unannotated.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
set unannotated {}
set floating 0
set partial 0
foreach line [split $annotation \n] {
    if {[regexp {Found (\d+) partially unannotated} $line -> count]} {
        set partial $count
        continue
    }
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set loads 0
    if {[llength $net]} {
        incr loads [llength [get_pins -of_objects $net -filter "direction != output"]]
        incr loads [llength [get_ports -of_objects $net -filter "direction == output"]]
    }
    if {$loads} { lappend unannotated $name } else { incr floating }
}
record unannotated [llength $unannotated]
record partially_unannotated $partial
record floating_drivers $floating
set listing [open $report_dir/unannotated.txt w]
puts $listing [join $unannotated \n]
close $listing

# ============================================================================
# Constraints
# ============================================================================

# The constraints take port budgets from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc

# The block's memories have a typical view only, like the top's own, but the
# top's constraints can't name them because the top sees the block as one
# cell. They get the same 10% here.
foreach name $block_macros {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$name]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$name]
}

foreach clock [all_clocks] {
    record clock [get_name $clock] [get_property $clock period] [get_property $clock is_propagated]
    if {![get_property $clock is_propagated]} { set_propagated_clock $clock }
}
foreach clock [all_clocks] {
    set reference [at_mean_arrival [get_name $clock]]
    set pin [expr {[dict exists $reference -reference_pin] ? [get_full_name [dict get $reference -reference_pin]] : "none"}]
    record port_reference [get_name $clock] $pin
}
write_sdc $report_dir/constraints.sdc

# Port paths get a group of their own, so that register paths can be judged
# apart from the port budgets.
group_path -name ports -from [all_inputs]
group_path -name ports -to [all_outputs]

# ============================================================================
# Whole design
# ============================================================================

proc slack_value {text} {
    if {![regexp {worst slack \S+ (-?[0-9.]+|INF|-INF)} $text -> value]} {
        error "flat_timing: no slack in '$text'"
    }
    return $value
}

proc tns_value {text} {
    if {![regexp {tns \S+ (-?[0-9.]+)} $text -> value]} {
        error "flat_timing: no total negative slack in '$text'"
    }
    return $value
}

foreach {check side} {setup -max hold -min} {
    record ${check}_wns [slack_value [capture [list report_worst_slack $side -digits 3]]]
    record ${check}_tns [tns_value [capture [list report_tns $side -digits 3]]]
}

# ============================================================================
# Path classes
# ============================================================================

# Worst path of a class and the sum of its violations, as reported endpoint
# by endpoint (the worst path of each endpoint within each path group).
proc path_class {name delay options {groups {}} {skip {}}} {
    global report_dir
    set listing [capture [list report_checks -path_delay $delay {*}$options -format end \
                              -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -digits 3]]
    set group ""
    set total 0.0
    set count 0
    foreach line [split $listing \n] {
        if {[regexp {group (\S+)$} $line -> group]} continue
        if {([llength $groups] && $group ni $groups) || $group in $skip} continue
        if {[regexp {\s(-?[0-9.]+) \(VIOLATED\)} $line -> slack]} {
            set total [expr {$total + $slack}]
            incr count
        }
    }

    set worst ""
    set paths [capture [list report_checks -path_delay $delay {*}$options -group_path_count 1 \
                            -fields {slew cap fanout} -digits 3]]
    set text ""
    foreach path [regexp -all -inline {Startpoint:.*?slack \([A-Z]+\)} $paths] {
        regexp {Startpoint: (\S+)} $path -> from
        regexp {Endpoint: (\S+)} $path -> to
        regexp {Path Group: (\S+)} $path -> group
        regexp {(-?[0-9.]+)\s+slack} $path -> slack
        if {([llength $groups] && $group ni $groups) || $group in $skip} continue
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $from $to $group]
            set text $path
        }
    }
    set file [open $report_dir/$name.rpt w]
    puts $file $text
    close $file
    if {$worst eq ""} {
        record class $name none 0 0
    } else {
        record class $name [lindex $worst 0] [format %.3f $total] $count [lrange $worst 1 end]
    }
}

# Register paths everywhere, then the ports
foreach {check delay} {setup max hold min} {
    path_class ${check}_registers $delay {} {} ports
    path_class ${check}_ports $delay {} ports
}

# Register paths across each partition edge, and inside each partition
foreach instance $instances {
    set inputs  [get_pins -filter "direction == input" $instance/*]
    set outputs [get_pins -filter "direction == output" $instance/*]
    set cells   [get_cells $instance/*]
    foreach {check delay} {setup max hold min} {
        path_class ${check}_into_$instance $delay [list -through $inputs] {} ports
        path_class ${check}_out_of_$instance $delay [list -through $outputs] {} ports
        path_class ${check}_inside_$instance $delay [list -from $cells -to $cells] {} ports
    }
}
if {$level eq $block} {
    set cells [get_cells *]
    foreach {check delay} {setup max hold min} {
        path_class ${check}_inside $delay [list -from $cells -to $cells] {} ports
    }
}

# ============================================================================
# Session record
# ============================================================================

set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+) kB} [read $status] -> peak_kb
close $status
record runtime_s [format %.1f [expr {([clock milliseconds] - $start_ms) / 1000.0}]]
record peak_mb [expr {$peak_kb / 1024}]
record complete 1
close $summary
