# ============================================================================
# eco.tcl : functional change on the routed top
# ============================================================================

source flow/common.tcl
source flow/moguer_huf/setup.tcl

set ::clock_tree_built 1
set base_db     $::env(ECO_BASE_DB)
set patch       $::env(ECO_PATCH_TCL)
set prefix      $::env(ECO_PREFIX)
set reports     $build_dir/reports
set final_dir   $build_dir/final
file mkdir $reports $final_dir

read_db $base_db
read_corner_views
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# hold buffers of the repair steps, named holdN
proc hold_buffers {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold\d+$} [$inst getName]]} { incr count }
    }
    return $count
}
set start_hold [hold_buffers]

# ============================================================================
# Patch helpers
# ============================================================================

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name in the routed database" }
    return $inst
}

# A patch written by hand names the master that it expects, so that a
# database other than the one it was written for stops the stage.
proc eco_master {inst master} {
    if {$master ne "" && [[$inst getMaster] getName] ne $master} {
        error "eco: [$inst getName] is [[$inst getMaster] getName], not $master"
    }
}

proc eco_pin_net {name pin {master ""}} {
    eco_master [eco_inst $name] $master
    set iterm [[eco_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $name/$pin has no net" }
    return [$iterm getNet]
}

proc eco_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "eco: no port $name" }
    return [$bterm getNet]
}

proc eco_new_cell {master name} {
    global eco_new_insts
    set cell_master [[ord::get_db] findMaster $master]
    if {$cell_master eq "NULL"} { error "eco: no cell $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $cell_master $name]
    lappend eco_new_insts $inst
    return $inst
}

# The pin leaves its old net, whose driver may then serve nothing.
proc eco_move_pin {name pin net} {
    global eco_old_nets eco_endpoints
    set iterm [[eco_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend eco_old_nets [$old getName]
    }
    $iterm connect $net
    lappend eco_endpoints [eco_inst $name]
}

# A spare gate leaves its group's tie net, and the patch joins its pins to
# the change. The tie net and the gate are dont_touch until then.
proc eco_spare {name {master ""}} {
    global eco_spare_insts eco_touched_nets
    set inst [eco_inst $name]
    if {![regexp {^spare_\d+_\d+$} $name]} { error "eco: $name is not a spare gate" }
    eco_master $inst $master
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^spare_\d+_low$} [$net getName]]} {
            error "eco: spare gate $name is already in use"
        }
        $net setDoNotTouch 0
        $iterm disconnect
        lappend eco_touched_nets [$net getName]
    }
    lappend eco_spare_insts $inst
    return $inst
}

# ============================================================================
# Netlist change
# ============================================================================

# The incremental session follows every edit, so that only the nets that
# the edits touch are routed again at its end.
set eco_endpoints {}
set eco_spare_insts {}
global_route -start_incremental
source $patch

# Every pin of a spare gate in use is joined, and each group's tie net
# keeps its dont_touch for the gates left on it.
foreach inst $eco_spare_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "eco: spare gate [$inst getName] has its pin [[$iterm getMTerm] getName] open"
        }
    }
}
foreach name [lsort -unique $eco_touched_nets] {
    if {[regexp {^spare_\d+_low$} $name]} { [$block findNet $name] setDoNotTouch 1 }
}

# Sweep: a cell whose outputs load nothing is removed, back from the nets
# that the changed pins left, until a net still has a load.
proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    incr loads [llength [$net getBTerms]]
    return $loads
}

set swept {}
set swept_nets {}
set queue $eco_old_nets
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [net_loads $net] > 0} continue
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set name [$net getName]
    set eco_touched_nets [lsearch -all -inline -not -exact $eco_touched_nets $name]
    lappend swept_nets $name
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        error "eco: a register or block lost its last load: [$driver getName]"
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} {
            set inputs {}
            break
        }
    }
    lappend swept "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
    foreach input $inputs {
        lappend queue [$input getName]
        lappend eco_touched_nets [$input getName]
    }
}

# ============================================================================
# Placement of the new cells
# ============================================================================

# Each cell starts at the middle of the pins that its cone joins. Fill cells
# nearest that point give way until twice the new width is free, and only
# the new cells are then legalized, every other cell locked.
set removed_fills {}
if {[llength $eco_new_insts]} {
    set points {}
    foreach inst $eco_endpoints { lappend points [$inst getLocation] }
    foreach name $eco_touched_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend points [[$iterm getInst] getLocation] }
        }
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set centre_x [expr {$sum_x / [llength $points]}]
    set centre_y [expr {$sum_y / [llength $points]}]

    set needed 0
    foreach inst $eco_new_insts {
        incr needed [[$inst getMaster] getWidth]
        $inst setLocation $centre_x $centre_y
        $inst setPlacementStatus PLACED
    }

    set fills {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        set box [$inst getBBox]
        set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x)}]
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
        if {$dx < 20000 && $dy < 5000} { lappend fills [list [expr {$dx + 4 * $dy}] $inst] }
    }
    set freed 0
    foreach entry [lsort -integer -index 0 $fills] {
        if {$freed >= 2 * $needed} break
        set inst [lindex $entry 1]
        incr freed [[$inst getMaster] getWidth]
        lappend removed_fills "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_new_insts $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
global_connect

# ============================================================================
# Routing of the changed nets
# ============================================================================

set rerouted {}
foreach name [lsort -unique [concat $eco_touched_nets $eco_new_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter 64
filler_placement -prefix ${prefix}FILLER_ $filler_cells
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $reports/6_eco_antenna.rpt

# ============================================================================
# Record of the change
# ============================================================================

set channel [open $reports/6_eco_change.txt w]
puts $channel "base database     $base_db"
puts $channel "cells at start    $start_cells"
puts $channel "cells at end      [llength [$block getInsts]]"
puts $channel "hold buffers      $start_hold at start, [hold_buffers] at end"
puts $channel "cells added       [llength $eco_new_insts]"
foreach inst $eco_new_insts {
    set location [$inst getLocation]
    puts $channel [format "  %-28s %-16s %.3f %.3f" [[$inst getMaster] getName] [$inst getName] \
        [micron [lindex $location 0]] [micron [lindex $location 1]]]
}
puts $channel "spare cells used  [llength $eco_spare_insts]"
foreach inst $eco_spare_insts {
    set location [$inst getLocation]
    puts $channel [format "  %-28s %-16s %.3f %.3f" [[$inst getMaster] getName] [$inst getName] \
        [micron [lindex $location 0]] [micron [lindex $location 1]]]
}
puts $channel "cells swept       [llength $swept]"
foreach entry $swept { puts $channel "  $entry" }
puts $channel "fill cells taken  [llength $removed_fills]"
foreach entry $removed_fills { puts $channel "  $entry" }
puts $channel "nets rerouted     [llength $rerouted]"
foreach name $rerouted { puts $channel "  $name" }
close $channel

# ============================================================================
# Database, DEF, netlist and parasitics
# ============================================================================

save_stage 6_final
write_def $final_dir/$level.def

set physical_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_cells [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical_cells] $final_dir/$level.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$level.spef
read_spef $final_dir/$level.spef

report_stage 6_eco
report_checks -path_delay max -digits 1 -corner slow > $reports/6_final_setup.txt
report_checks -path_delay min -digits 1 -corner fast > $reports/6_final_hold.txt
set eco_pins [get_pins $::env(ECO_PINS)]
if {![llength $eco_pins]} { error "eco: no pin $::env(ECO_PINS) in the changed top" }
report_checks -path_delay max -digits 1 -corner slow -through $eco_pins > $reports/6_eco_pin_setup.txt
report_checks -path_delay min -digits 1 -corner fast -through $eco_pins > $reports/6_eco_pin_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/6_final_electrical.txt
