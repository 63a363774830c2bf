# ============================================================================
# spare_check.tcl : spare groups and their reach from the registers
# ============================================================================

source flow/common.tcl
source flow/spares.tcl
source flow/moguer_huf/setup.tcl

set database    $::env(SPARE_DB)
set report_file $::env(SPARE_REPORT)
if {![file exists $database]} { error "spare_check: $database is missing" }

read_db $database
set block [ord::get_db_block]
set lines {}
proc out {line} { lappend ::lines $line }

out "database   $database"
out "reach      $spare_reach um (Manhattan)"

# ============================================================================
# Groups
# ============================================================================

set wanted [dict create $spare_tie_cell 1]
foreach {cell count} $spare_cells { dict incr wanted $cell $count }

set groups      [dict create]
set kinds       [dict create]
set unprotected {}
set spare_count 0
set spare_area  0.0
set cell_count  0
set cell_area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
    dict incr kinds [$master getName]
    dict lappend groups $group $inst
    if {![$inst isDoNotTouch]} { lappend unprotected [$inst getName] }
}

# A group is complete when it holds every kind and count that setup.tcl lists.
set complete {}
set incomplete {}
dict for {group members} $groups {
    set held [dict create]
    set x 0.0
    set y 0.0
    foreach inst $members {
        dict incr held [[$inst getMaster] getName]
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set whole 1
    dict for {cell count} $wanted {
        if {![dict exists $held $cell] || [dict get $held $cell] < $count} { set whole 0 }
    }
    set centre [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    if {$whole} { lappend complete [list $group {*}$centre] } else { lappend incomplete $group }
}

out ""
out [format "%-26s %8d" "spare groups" [dict size $groups]]
out [format "%-26s %8d" "complete groups" [llength $complete]]
dict for {cell count} [lsort -stride 2 $kinds] {
    out [format "  %-24s %8d" $cell $count]
}
out [format "%-26s %8d of %d (%.2f%%)" "spare cells" $spare_count $cell_count \
    [expr {$cell_count ? 100.0 * $spare_count / $cell_count : 0.0}]]
out [format "%-26s %8.1f of %.1f um2 (%.2f%%)" "spare cell area" $spare_area $cell_area \
    [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]]
out [format "%-26s %8d" "spares without dont_touch" [llength $unprotected]]

# ============================================================================
# Grid
# ============================================================================

set pitch [expr {$spare_pitch * [$block getDbUnitsPerMicron]}]
set bands [spare_bands $partition_master]
out ""
out [format "grid pitch %.1f um" $spare_pitch]
foreach band $bands {
    lassign $band x0 y0 x1 y1
    set columns [expr {int(ceil(($x1 - $x0) / $pitch))}]
    set rows    [expr {int(ceil(($y1 - $y0) / $pitch))}]
    set held 0
    foreach group $complete {
        lassign $group -> x y
        if {$y >= $y0 && $y < $y1} { incr held }
    }
    out [format "  band %6.1f to %6.1f um: %2d x %d cells of %.2f x %.2f um, %d complete groups" \
        [micron $y0] [micron $y1] $columns $rows \
        [micron [expr {($x1 - $x0) / $columns}]] [micron [expr {($y1 - $y0) / $rows}]] $held]
}

# ============================================================================
# Reach from the registers
# ============================================================================

set registers 0
set beyond 0
set worst -1.0
set worst_line "none"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set inside 0
    foreach band $bands {
        lassign $band x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1; break }
    }
    if {!$inside} continue
    incr registers
    set nearest ""
    set distance Inf
    foreach group $complete {
        lassign $group name gx gy
        set d [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$d < $distance} {
            set distance $d
            set nearest $name
        }
    }
    set distance [micron $distance]
    if {$distance > $spare_reach} { incr beyond }
    if {$distance > $worst} {
        set worst $distance
        set worst_line [format "%s at %.1f %.1f um, group %s" [$inst getName] [micron $x] [micron $y] $nearest]
    }
}

out ""
out [format "%-26s %8d" "registers in the bands" $registers]
out [format "%-26s %8.1f um" "farthest from a group" $worst]
out "  $worst_line"
out [format "%-26s %8d" "beyond the reach" $beyond]

# ============================================================================
# Verdict
# ============================================================================

set pass [expr {$registers > 0 && [llength $complete] > 0 && $beyond == 0 && [llength $unprotected] == 0}]
out ""
if {$pass} {
    out [format "spare_check: PASS, every register within %.1f um of a complete group (worst %.1f um)" $spare_reach $worst]
} else {
    out [format "spare_check: FAIL, %d registers beyond %.1f um, %d complete groups, %d spares without dont_touch" \
        $beyond $spare_reach [llength $complete] [llength $unprotected]]
}

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$pass ? 0 : 1}]
