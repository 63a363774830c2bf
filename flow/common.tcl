# ============================================================================
# common.tcl : shared procedures of the layout flow
# ============================================================================

set_thread_count 4

set platform_dir    $::env(PLATFORM_DIR)
set build_dir       $::env(FLOW_BUILD)
set level           $::env(FLOW_LEVEL)

source $build_dir/macros.tcl

# ============================================================================
# Views
# ============================================================================

proc read_physical_views {} {
    global platform_dir macro_lefs
    foreach lef $::env(CELL_LEFS) { read_lef $lef }
    foreach lef $macro_lefs { read_lef $lef }
    foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
}

proc read_timing_views {} {
    global macro_libs
    foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
    foreach lib $macro_libs { read_liberty $lib }
    foreach lib $::env(BLOCK_LIBS) { read_liberty $lib }
}

# Slow and fast corners together, for hold repair after the clock tree. The
# memories have one typical view, which serves both.
proc read_corner_views {} {
    global macro_libs
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
    foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
    foreach lib $macro_libs {
        read_liberty -corner slow $lib
        read_liberty -corner fast $lib
    }
    foreach lib $::env(BLOCK_LIBS) {
        read_liberty -corner slow $lib
        read_liberty -corner fast [string map {_slow.lib _fast.lib} $lib]
    }
}

proc read_constraints {} {
    global platform_dir level
    read_sdc constraints/$level.func.sdc
    source $platform_dir/setRC.tcl
}

# ============================================================================
# Stages
# ============================================================================

proc open_stage {stage {corners slow}} {
    global build_dir
    read_db $build_dir/$stage.odb
    if {$corners eq "slow"} { read_timing_views } else { read_corner_views }
    read_constraints
}

proc save_stage {stage {with_def 0}} {
    global build_dir
    write_db $build_dir/$stage.odb
    if {$with_def} { write_def $build_dir/$stage.def }
}

# ============================================================================
# Held nets
# ============================================================================

# Function mode holds scan_en by case analysis, and repair sees no slew on a
# held net, so its buffer tree is repaired with the case analysis lifted.
proc repair_held_nets {ports} {
    global level
    foreach port $ports { unset_case_analysis [get_ports $port] }
    repair_design
    read_sdc constraints/$level.func.sdc
}

# ============================================================================
# Regions
# ============================================================================

# Repair puts new cells into a region without making them members, and
# legalization then moves them out, far from the registers that they serve.
# Each such cell joins the group of the region that it stands in.
proc join_region_groups {} {
    set block [ord::get_db_block]
    set joined 0
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        set boxes [$region getBoundaries]
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
            if {[[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach boundary $boxes {
                if {$x >= [$boundary xMin] && $x < [$boundary xMax] &&
                    $y >= [$boundary yMin] && $y < [$boundary yMax]} {
                    $group addInst $inst
                    incr joined
                    break
                }
            }
        }
    }
    puts "regions: $joined new cells joined their region's group"
}

# ============================================================================
# Measures
# ============================================================================

proc micron {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc core_area_um2 {} {
    set core [[ord::get_db_block] getCoreArea]
    expr {[micron [$core dx]] * [micron [$core dy]]}
}

# Cells, taps and macros over the core, as the plan counts utilization.
proc utilization {} {
    set used 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
        set used [expr {$used + [micron [$master getWidth]] * [micron [$master getHeight]]}]
    }
    expr {$used / [core_area_um2]}
}

proc report_stage {stage} {
    global build_dir
    set lines {}
    lappend lines [format "%-22s %s" stage $stage]
    lappend lines [format "%-22s %.1f" "utilization (%)" [expr {100.0 * [utilization]}]]
    lappend lines [format "%-22s %d" instances [llength [[ord::get_db_block] getInsts]]]
    if {[llength [all_clocks]]} {
        set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
        lappend lines [format "%-22s %.1f" "setup WNS (ps)" [expr {min(0.0, $worst)}]]
        lappend lines [format "%-22s %.1f" "setup TNS (ps)" $total]
        if {[info exists ::clock_tree_built]} {
            set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
            lappend lines [format "%-22s %.1f" "hold WNS (ps)" [expr {min(0.0, $hold)}]]
        }
    }
    file mkdir $build_dir/reports
    set channel [open $build_dir/reports/$stage.txt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# ============================================================================
# Engineering changes
# ============================================================================

# One ECO round on the routed database: the patch script edits the netlist
# or the placement, and only the nets that it touched are routed again.
proc run_eco {patch} {
    global build_dir
    remove_fillers
    global_route -start_incremental
    source $patch
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/6_eco_drc.rpt
    filler_placement $::filler_cells
    check_placement
}
