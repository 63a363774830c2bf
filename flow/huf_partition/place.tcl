# ============================================================================
# place.tcl : partition placement and scan chains
# ============================================================================

source flow/common.tcl
source flow/scan.tcl
source flow/huf_partition/setup.tcl

open_stage 2_pdn
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Global placement and scan chains
# ============================================================================

global_placement -density $place_density -routability_driven

set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend chains [list "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"]
}
file delete $build_dir/scan_chains.txt
stitch_chains [lindex $clock_ports 0] $chains $reset_ports $build_dir/scan_chains.txt

global_placement -density $place_density -incremental -timing_driven

# ============================================================================
# Clock gates at the root
# ============================================================================

# The partition gate stands at the clock pin and the lane gates in a row
# beside it, at the root of the tree. Their enables have little setup time,
# so the registers and gates that drive each enable move with its gate.
proc enable_cone {inst depth} {
    set cone {}
    set net [[$inst findITerm ENA] getNet]
    set frontier [list $net]
    for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {$driver in $cone} continue
                lappend cone $driver
                if {[[$driver getMaster] isSequential]} continue
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return $cone
}

proc move_to {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set block      [ord::get_db_block]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set core       [$block getCoreArea]
set pin_box    [[$block findBTerm [lindex $clock_ports 0]] getBBox]
set root_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y     [expr {[$core yMin] + 2 * $row_height}]
set gate_step  [expr {int(2.0 * [$block getDbUnitsPerMicron])}]

set gates [list [$block findInst u_io.u_part_gate.u_cell]]
foreach inst [$block getInsts] {
    if {[string match {g_lane*u_lane_gate.u_cell} [$inst getName]]} { lappend gates $inst }
}
if {[lindex $gates 0] eq "NULL" || [llength $gates] < 2} { error "clock gates missing from the netlist" }
set slot 0
foreach gate $gates {
    set x [expr {$root_x + (($slot + 1) / 2) * ($slot % 2 ? 1 : -1) * 3 * $gate_step}]
    move_to $gate $x $root_y
    set layer 1
    foreach driver [enable_cone $gate 3] {
        move_to $driver $x [expr {$root_y + $layer * $row_height}]
        incr layer
    }
    incr slot
}
detailed_placement

# The tree builder moves clock gates towards their loads unless they are locked.
foreach gate $gates {
    $gate setPlacementStatus LOCKED
    foreach driver [enable_cone $gate 3] { $driver setPlacementStatus LOCKED }
}

# ============================================================================
# Repair
# ============================================================================

buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 3_place
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/reports/3_place_ends.txt
report_checks -path_delay max -digits 1 > $build_dir/reports/3_place_path.txt
save_stage 3_place 1
