# ============================================================================
# spares.tcl : spare gate groups for metal-only changes
# ============================================================================

# The bands are the spans of the core between and beyond the rows of
# partitions, each as {x0 y0 x1 y1} in database units.
proc spare_bands {partition_master} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set spans {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition_master} continue
        set box [$inst getBBox]
        lappend spans [list [$box yMin] [$box yMax]]
    }
    if {![llength $spans]} { error "spares: no instance of $partition_master" }

    set bands {}
    set y [$core yMin]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span y0 y1
        if {$y0 > $y} { lappend bands [list [$core xMin] $y [$core xMax] $y0] }
        set y [expr {max($y, $y1)}]
    }
    if {[$core yMax] > $y} { lappend bands [list [$core xMin] $y [$core xMax] [$core yMax]] }
    return $bands
}

# One group stands in each cell of a regular grid over each band, in the
# row stretch nearest the cell's centre that lies in the cell and keeps
# clear of every hard block. A cell that only blocks cover gets no group.
# Flops are left out: the tree builder refuses a dont_touch flop, and a
# flop left off the clock would be an unclocked register.
proc place_spare_groups {} {
    global partition_master spare_cells spare_tie_cell spare_pitch spare_macro_keepout
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]

    # Group contents
    set tie_master [$db findMaster $spare_tie_cell]
    if {$tie_master eq "NULL"} { error "spares: no master $spare_tie_cell" }
    set masters {}
    foreach {cell count} $spare_cells {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} { error "spares: no master $cell" }
        for {set i 0} {$i < $count} {incr i} { lappend masters $master }
    }
    set group_width [$tie_master getWidth]
    foreach master $masters { incr group_width [$master getWidth] }

    # Hard blocks and their keep-out
    set keepout [expr {round($spare_macro_keepout * $dbu)}]
    set blocked {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                              [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
    }

    # Row stretches that hold a whole group, as {first_x last_x y height row}
    set stretches {}
    foreach row [$block getRows] {
        set box  [$row getBBox]
        set free [list [list [$box xMin] [$box xMax]]]
        foreach keep $blocked {
            lassign $keep kx0 ky0 kx1 ky1
            if {$ky1 <= [$box yMin] || $ky0 >= [$box yMax]} continue
            set cut {}
            foreach span $free {
                lassign $span sx0 sx1
                if {$kx1 <= $sx0 || $kx0 >= $sx1} { lappend cut $span; continue }
                if {$kx0 > $sx0} { lappend cut [list $sx0 $kx0] }
                if {$kx1 < $sx1} { lappend cut [list $kx1 $sx1] }
            }
            set free $cut
        }
        foreach span $free {
            lassign $span sx0 sx1
            if {$sx1 - $sx0 >= $group_width} {
                lappend stretches [list $sx0 [expr {$sx1 - $group_width}] [$box yMin] [$box dy] $row]
            }
        }
    }

    # Grid over each band
    set pitch [expr {$spare_pitch * $dbu}]
    set index 0
    set empty 0
    foreach band [spare_bands $partition_master] {
        lassign $band bx0 by0 bx1 by1
        set columns [expr {int(ceil(($bx1 - $bx0) / $pitch))}]
        set lines   [expr {int(ceil(($by1 - $by0) / $pitch))}]
        set step_x  [expr {double($bx1 - $bx0) / $columns}]
        set step_y  [expr {double($by1 - $by0) / $lines}]
        for {set line 0} {$line < $lines} {incr line} {
            for {set column 0} {$column < $columns} {incr column} {
                set cx [expr {$bx0 + ($column + 0.5) * $step_x}]
                set cy [expr {$by0 + ($line + 0.5) * $step_y}]
                set best ""
                foreach stretch $stretches {
                    lassign $stretch first last y height row
                    set dy [expr {abs($y + $height / 2.0 - $cy)}]
                    if {$dy > $step_y / 2} continue
                    set x  [expr {min(max($cx - $group_width / 2.0, $first), $last)}]
                    set dx [expr {abs($x + $group_width / 2.0 - $cx)}]
                    if {$dx > $step_x / 2} continue
                    if {$best eq "" || $dx + $dy < [lindex $best 0]} {
                        set best [list [expr {$dx + $dy}] $x $y $row]
                    }
                }
                if {$best eq ""} { incr empty; continue }
                lassign $best -> x y row

                # Cells side by side from a site boundary, inputs on the tie
                set origin [lindex [$row getOrigin] 0]
                set site   [[$row getSite] getWidth]
                set x [expr {$origin + int(ceil(($x - $origin) / double($site))) * $site}]
                set low [odb::dbNet_create $block spare_${index}_low]
                set cells [list [odb::dbInst_create $block $tie_master spare_${index}_tie]]
                set number 0
                foreach master $masters {
                    lappend cells [odb::dbInst_create $block $master spare_${index}_$number]
                    incr number
                }
                foreach cell $cells {
                    foreach iterm [$cell getITerms] {
                        if {[$iterm isInputSignal] || ([$cell getMaster] eq $tie_master && [$iterm isOutputSignal])} {
                            $iterm connect $low
                        }
                    }
                    $cell setOrient [$row getOrient]
                    $cell setLocation $x $y
                    $cell setPlacementStatus PLACED
                    $cell setDoNotTouch 1
                    incr x [[$cell getMaster] getWidth]
                }
                $low setDoNotTouch 1
                incr index
            }
        }
        puts [format "spares: band %.1f to %.1f um, grid of %d x %d at %.2f x %.2f um" \
            [micron $by0] [micron $by1] $columns $lines [micron $step_x] [micron $step_y]]
    }
    puts "spares: $index groups of [expr {[llength $masters] + 1}] cells, $empty grid cells covered by blocks"
    return $index
}
