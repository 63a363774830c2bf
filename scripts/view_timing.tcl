# ============================================================================
# view_timing.tcl : port timing of one level at one corner
# ============================================================================

set level           $::env(VIEW_LEVEL)
set corner          $::env(VIEW_CORNER)
set build_dir       $::env(VIEW_BUILD)
set report_dir      $::env(VIEW_SESSION_REPORTS)
set sdc_file        $::env(VIEW_SDC)
set block           huf_partition
file mkdir $report_dir

set table [open $report_dir/ports.tsv w]
proc record {args} {
    puts $::table [join $args \t]
    flush $::table
}
proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }
record session $level $corner $::env(VIEW_NETLIST) $::env(VIEW_SPEF) $sdc_file

# ============================================================================
# Views
# ============================================================================

foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lib $::env([string toupper $corner]_LIBS) { read_liberty $lib }

source $build_dir/$level/macros.tcl
foreach lef $macro_lefs { read_lef $lef }
foreach lib $macro_libs { read_liberty $lib }

# The top times its partitions by their own views of this corner, as its
# sign-off does.
if {$level ne $block} {
    read_lef $build_dir/$block/final/$block.lef
    read_liberty $build_dir/$block/final/${block}_$corner.lib
}

read_verilog $::env(VIEW_NETLIST)
link_design $level
read_spef $::env(VIEW_SPEF)

# ============================================================================
# Constraints
# ============================================================================

# The views are written from the function constraints without their driving
# cells. They are read the same way first, and the driving cells are added
# for the second reading, which is the sign-off's.
set source [open $sdc_file]
set lines [split [read $source] \n]
close $source
set drivers {}
set views_sdc [open $report_dir/views.sdc w]
foreach line $lines {
    if {[string match "set_driving_cell*" $line]} {
        lappend drivers $line
    } else {
        puts $views_sdc $line
    }
}
close $views_sdc
if {![llength $drivers]} { error "view_timing: no set_driving_cell in $sdc_file" }

set ::clock_tree_built 1
read_sdc $report_dir/views.sdc
set_propagated_clock [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

# ============================================================================
# Measurements
# ============================================================================

# Latency of every register clock pin of a clock, rise and fall, from the
# clock's edge and from the port pin. Memories are left out, as in the port
# budgets. A partition's clock pin is listed with its slew, so that its own
# tree can be added from its timing view. A driving cell's delay is the growth of
# the arrival at the loads of the port's net over the reading without it.
proc port_load_arrival {port edge side} {
    set values {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
        set value [get_property $pin arrival_${side}_$edge]
        if {$value ne ""} { lappend values $value }
    }
    if {![llength $values]} { return 0.0 }
    tcl::mathfunc::[expr {$side eq "min" ? "min" : "max"}] {*}$values
}

proc measure_clock {reading clock} {
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set fall [sta::time_sta_ui [lindex [$clock waveform] 1]]
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    foreach edge {rise fall} edge_time [list $rise $fall] {
        foreach side {min max} {
            set at [port_load_arrival [get_ports $port] $edge $side]
            if {$reading eq "views"} { set ::port_loads($port,$edge,$side) $at }
            set driver($side) [expr {$at - $::port_loads($port,$edge,$side)}]
        }
        set early {}
        set late {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set low [get_property $pin arrival_min_$edge]
            set high [get_property $pin arrival_max_$edge]
            if {$low eq "" || $high eq ""} continue
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell ref_name] eq $::block} {
                record block_sink $reading [get_name $clock] $edge [get_full_name $pin] \
                    [format %.3f [expr {$low - $edge_time}]] [format %.3f [expr {$high - $edge_time}]] \
                    [format %.3f [get_property $pin slew_max_$edge]]
                continue
            }
            if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
            lappend early [expr {$low - $edge_time}]
            lappend late [expr {$high - $edge_time}]
        }
        if {![llength $early]} {
            record clock $reading [get_name $clock] $port $edge none
            continue
        }
        set middle 0.0
        foreach low $early high $late { set middle [expr {$middle + ($low + $high) / 2}] }
        set middle [expr {$middle / [llength $early]}]
        set first [tcl::mathfunc::min {*}$early]
        set last [tcl::mathfunc::max {*}$late]
        record clock $reading [get_name $clock] $port $edge \
            [format %.3f [expr {$first - $driver(min)}]] [format %.3f [expr {$last - $driver(max)}]] \
            [format %.3f $first] [format %.3f $last] [format %.3f $middle] [llength $early] \
            [format %.3f [get_property [get_ports $port] slew_max_$edge]] \
            [format %.3f $driver(min)] [format %.3f $driver(max)]
    }
}

# Clock path from the port pin: a driving cell's delay at the clock port is
# taken off, because a timing view has none and the integrator's timer adds
# its own. The delay is kept by clock and side for the outputs.
proc clock_path_delay {path_end} {
    set path [$path_end target_clk_path]
    if {$path eq "NULL" || $path eq ""} { return [$path_end target_clk_delay] }
    set driver [[$path start_path] arrival]
    set side [expr {[$path_end check_role] eq "setup" ? "early" : "late"}]
    dict set ::clock_drivers [get_name [$path_end target_clk]] $side $driver
    expr {[$path_end target_clk_delay] - $driver}
}

# Worst setup and hold requirement of an input at each capturing clock, as
# a timing view holds them: data from the port pin, less the capture clock's
# latency, plus the register's own check. Path arrivals leave out the edge
# offset of a launch on another clock.
proc measure_input {reading port} {
    set ends [find_timing_paths -from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
    set found {}
    foreach path_end $ends {
        if {![$path_end is_check]} continue
        set clock [get_name [$path_end target_clk]]
        set path [$path_end path]
        set data [expr {[$path arrival] - [[$path start_path] arrival]}]
        set latency [clock_path_delay $path_end]
        set source_latency [$path_end target_clk_delay]
        if {[$path_end check_role] eq "setup"} {
            set kind setup
            set value [expr {$data - $latency + [$path_end margin]}]
            set raw [expr {$data - $source_latency + [$path_end margin]}]
        } else {
            set kind hold
            set value [expr {$latency + [$path_end margin] - $data}]
            set raw [expr {$source_latency + [$path_end margin] - $data}]
        }
        if {![dict exists $found $clock $kind] || $value > [lindex [dict get $found $clock $kind] 0]} {
            dict set found $clock $kind [list $value $raw [get_full_name [$path_end pin]]]
        }
    }
    set name [get_full_name $port]
    if {![dict size $found]} {
        record input $reading $name none
        return
    }
    dict for {clock kinds} $found {
        set row [list input $reading $name $clock]
        foreach kind {setup hold} {
            if {[dict exists $kinds $kind]} {
                lassign [dict get $kinds $kind] value raw endpoint
                lappend row $kind [ps $value] [ps $raw] $endpoint
            } else {
                lappend row $kind none none none
            }
        }
        lappend row [format %.3f [get_property $port slew_max_rise]] [format %.3f [get_property $port slew_max_fall]]
        record {*}$row
    }
}

# Latest and earliest clock-to-output delay from the clock port pin. Path
# arrivals count from the launching edge, and every clock launches on its
# rising edge.
# The view gives the latest and earliest arrival at the port, which need not
# be those of the path with the least slack, since paths get different
# reconvergence credit. Several paths are read and the extreme kept.
proc measure_output {reading port} {
    set ends [find_timing_paths -to $port -path_delay min_max -group_path_count 64 \
        -endpoint_path_count 64 -unique_paths_to_endpoint]
    set found {}
    foreach path_end $ends {
        set clock [$path_end source_clk]
        if {$clock eq "NULL" || $clock eq ""} continue
        set clock [get_name $clock]
        set kind [expr {[$path_end min_max] eq "max" ? "late" : "early"}]
        set driver 0.0
        if {[dict exists $::clock_drivers $clock $kind]} { set driver [dict get $::clock_drivers $clock $kind] }
        set value [expr {[[$path_end path] arrival] - $driver}]
        if {[dict exists $found $clock $kind]} {
            set known [dict get $found $clock $kind]
            if {$kind eq "late"} { set value [expr {max($value, $known)}] } else { set value [expr {min($value, $known)}] }
        }
        dict set found $clock $kind $value
    }
    set name [get_full_name $port]
    if {![dict size $found]} {
        record output $reading $name none
        return
    }
    dict for {clock kinds} $found {
        set row [list output $reading $name $clock]
        foreach kind {late early} {
            if {[dict exists $kinds $kind]} {
                lappend row $kind [ps [dict get $kinds $kind]]
            } else {
                lappend row $kind none
            }
        }
        lappend row load [format %.3f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
        record {*}$row
    }
}

# Worst slack of register paths from one clock to another
proc measure_crossing {reading} {
    foreach launch [all_clocks] {
        foreach capture [all_clocks] {
            if {$launch eq $capture} continue
            set row [list crossing $reading [get_name $launch] [get_name $capture]]
            foreach side {max min} {
                set ends [find_timing_paths -from $launch -to $capture -path_delay $side -group_path_count 1 -endpoint_path_count 1]
                set slack none
                foreach path_end $ends {
                    set value [$path_end slack]
                    if {$slack eq "none" || $value < $slack} { set slack $value }
                }
                lappend row [expr {$slack eq "none" ? "none" : [ps $slack]}]
            }
            record {*}$row
        }
    }
}

proc measure_all {reading} {
    global clock_ports
    set ::clock_drivers {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in $clock_ports} continue
        measure_input $reading $port
    }
    foreach port [all_outputs] { measure_output $reading $port }
    foreach clock [all_clocks] { measure_clock $reading $clock }
    measure_crossing $reading
}

# ============================================================================
# Readings
# ============================================================================

set start_ms [clock milliseconds]
measure_all views

foreach line $drivers { eval $line }
measure_all signoff
record runtime_s [format %.1f [expr {([clock milliseconds] - $start_ms) / 1000.0}]]

# ============================================================================
# Scan enable tree
# ============================================================================

# Both modes hold scan_en by case analysis, so its tree is timed here with
# the case taken off: its setup and hold requirement at the clock pin, as for
# any input, and the spread and slew of its arrivals at the scan enable pins
# of the flops and clock gates, from the port's own arrival.
if {[llength [get_ports -quiet scan_en]]} {
    set scan_enable [get_ports scan_en]
    unset_case_analysis $scan_enable
    if {![llength [get_property $scan_enable clock_domains]]} {
        set_input_delay 0 -clock [lindex [all_clocks] 0] $scan_enable
    }
    measure_input scan $scan_enable

    set port_early [expr {min([get_property $scan_enable arrival_min_rise], [get_property $scan_enable arrival_min_fall])}]
    set port_late [expr {max([get_property $scan_enable arrival_max_rise], [get_property $scan_enable arrival_max_fall])}]
    set early {}
    set late {}
    set slews {}
    foreach pin [get_fanout -from $scan_enable -endpoints_only] {
        if {![string match */SE [get_full_name $pin]]} continue
        set low [get_property $pin arrival_min_rise]
        set high [get_property $pin arrival_max_rise]
        if {$low eq "" || $high eq ""} continue
        lappend early [expr {min($low, [get_property $pin arrival_min_fall]) - $port_early}]
        lappend late [expr {max($high, [get_property $pin arrival_max_fall]) - $port_late}]
        lappend slews [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    set pins {}
    foreach cell [get_cells -quiet -filter "ref_name == $::block" *] {
        lappend pins {*}[get_pins -quiet [get_full_name $cell]/scan_en]
    }
    if {[llength $pins]} {
        set low {}
        set high {}
        foreach pin $pins {
            lappend low [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) - $port_early}]
            lappend high [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $port_late}]
        }
        record scan_block scan [llength $pins] [format %.3f [tcl::mathfunc::min {*}$low]] \
            [format %.3f [tcl::mathfunc::max {*}$high]]
    }
    set row [list scan_tree scan [llength $early]]
    if {[llength $early]} {
        lappend row [format %.3f [tcl::mathfunc::min {*}$early]] [format %.3f [tcl::mathfunc::max {*}$late]] \
            [format %.3f [tcl::mathfunc::max {*}$slews]]
    }
    record {*}$row
}

record complete 1
close $table
