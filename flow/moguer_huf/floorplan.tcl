# ============================================================================
# floorplan.tcl : top outline, bands, partitions, buffers and pins
# ============================================================================

source flow/common.tcl
source flow/scan.tcl
source flow/moguer_huf/setup.tcl

read_physical_views
read_verilog $build_dir/synth/$level.v
link_design moguer_huf
read_timing_views
read_constraints

# ============================================================================
# Scan flops
# ============================================================================

swap_scan_flops $scan_enable_port

# ============================================================================
# Outline
# ============================================================================

set site_width 0.054
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc snap_up   {value step} { expr {ceil($value / $step - 1e-6) * $step} }

set block [ord::get_db_block]
set partitions {}
set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        regexp {(\d+)$} [$inst getName] -> index
        dict set partitions $index $inst
    } elseif {[regexp $buffer_pattern [$inst getName] -> index]} {
        dict set buffers $index $inst
    }
}
set partition_master_db [[dict get $partitions 0] getMaster]
set part_w [micron [$partition_master_db getWidth]]
set part_h [micron [$partition_master_db getHeight]]
set buffer_master [[dict get $buffers 0] getMaster]
set buffer_w [micron [$buffer_master getWidth]]
set buffer_h [micron [$buffer_master getHeight]]

# Two partitions side by side set the width. The height follows from the
# aspect, and what the two partition rows and the north band leave is the
# middle band, which must hold the buffer macros with a logic strip on each
# side. Side margins widen the die, and the aspect raises the band with them,
# until the top's own cells fill no more than the band density of what the
# partitions and buffers leave free.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
    }
}
set buffer_count [dict size $buffers]
set channel     [expr {[snap_up [expr {$part_w + $partition_channel}] $partition_grid] - $part_w}]
if {$channel > $partition_channel} {
    set channel [expr {[snap_down [expr {$part_w + $partition_channel}] $partition_grid] - $part_w}]
}
set side_margin 0.0
while 1 {
    set core_w [expr {2 * $part_w + $channel + 2 * $side_margin}]
    set die_w  [snap_up [expr {$core_w + 2 * $core_margin}] $partition_grid]
    set die_h  [snap_up [expr {$aspect * $die_w}] $grid_step]
    set core_h [expr {$die_h - 2 * $core_margin}]
    set middle [expr {$core_h - $north_band - $south_band - 2 * $part_h}]
    set free [expr {$core_w * $core_h - 4 * $part_w * $part_h - $buffer_count * $buffer_w * $buffer_h}]
    if {$middle >= $buffer_h + 2 * $min_logic_strip && $cell_area <= $band_density * $free} break
    set side_margin [expr {$side_margin + $partition_grid}]
}

initialize_floorplan \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set core_x0 $core_margin
set core_x1 [expr {$die_w - $core_margin}]
set core_y0 $core_margin
set core_y1 [expr {$die_h - $core_margin}]
puts [format "floorplan: die %.2f x %.2f um, partition %.2f um, channel %.2f um, middle band %.2f um, side margin %.2f um" \
    $die_w $die_h $part_w $channel $middle $side_margin]
puts [format "floorplan: top cells %.0f um2 in %.0f um2 left free, %.1f%%" $cell_area $free [expr {100 * $cell_area / $free}]]

# ============================================================================
# Partitions
# ============================================================================

# The north pair stands upright with its pins on its south edge, the south
# pair is mirrored so that its pins face the middle band too.
set west_x  [snap_up [expr {$core_x0 + $side_margin}] $partition_grid]
set east_x  [expr {$west_x + $part_w + $channel}]
set south_y [snap_up [expr {$core_y0 + $south_band}] $grid_step]
set north_y [snap_down [expr {$core_y1 - $north_band - $part_h}] $grid_step]
foreach {index x y orientation} [list \
        0 $west_x $north_y R0  1 $east_x $north_y R0 \
        2 $west_x $south_y MX  3 $east_x $south_y MX] {
    set inst [dict get $partitions $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}
set middle_y0 [expr {$south_y + $part_h}]
set middle_y1 $north_y

# ============================================================================
# Literal buffers
# ============================================================================

# Macro A of each slot lies in the west half, macro B in the east half, so
# each partition's literal bus stays on its own side. Slots pair up across
# a channel that holds their write multiplexers, the west macro of a pair
# mirrored so that both face the channel. Pins on M4 stay on track when a
# macro's origin lies on the M4 pitch. Pairs stand back to back with no gap,
# since a sliver between two blockages breaks the spacing rules.
set slots [expr {[dict size $buffers] / 2}]
set row_width [expr {2 * $slots * $buffer_w + $slots * $buffer_channel + $centre_gap}]
set end_gap [expr {($core_x1 - $core_x0 - $row_width) / 2}]
if {$end_gap < 0} { error "floorplan: the middle band is [format %.1f $end_gap] um too narrow for its buffers" }
set buffer_y [snap_down [expr {$middle_y0 + ($middle_y1 - $middle_y0 - $buffer_h) / 2}] 0.048]
set x [snap_down [expr {$core_x0 + $end_gap}] $site_width]
foreach side {0 1} {
    for {set slot 0} {$slot < $slots} {incr slot 2} {
        foreach {member orientation} [list $slot MY [expr {$slot + 1}] R0] {
            set inst [dict get $buffers [expr {2 * $member + $side}]]
            place_macro -macro_name [$inst getName] -location [list $x $buffer_y] -orientation $orientation
            $inst setPlacementStatus FIRM
            if {$orientation eq "MY"} {
                set x [snap_up [expr {$x + $buffer_w + $buffer_channel}] $site_width]
            } else {
                set x [expr {$x + $buffer_w}]
            }
        }
    }
    set x [snap_up [expr {$x + $centre_gap}] $site_width]
}

# ============================================================================
# North band registers
# ============================================================================

# The read data capture registers and the address slots must stay in the
# north band beside their pins, or their port paths, which have only the port
# budget left, run down into the middle band. The address queue is left free,
# because it is a full cycle from the slots.
set dbu [$block getDbUnitsPerMicron]
set north_region [odb::dbRegion_create $block north_band]
$north_region setRegionType INCLUSIVE
odb::dbBox_create $north_region \
    [expr {round($core_x0 * $dbu)}] [expr {round(($north_y + $part_h + $macro_row_halo) * $dbu)}] \
    [expr {round($core_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
set north_group [odb::dbGroup_create $north_region north_band]
set north_count 0
foreach inst [$block getInsts] {
    foreach pattern $north_band_registers {
        if {[string match $pattern [$inst getName]]} {
            $north_group addInst $inst
            incr north_count
            break
        }
    }
}
puts "floorplan: $north_count port registers held in the north band"

# ============================================================================
# Pins
# ============================================================================

# The chip interface is release 1.2's, so every signal pin takes the layer,
# shape and place that it has in the interface reference, which
# scripts/frame_reference.py wrote from release 1.2's final top. Release 1.2
# placed them with place_pins: side pins within the middle band, the AXI4
# pins on the north edge and the scan pins between the south partitions.
proc reference_pins {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pins {}
    set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
    foreach {-> name layer x0 y0 x1 y1 x y} [regexp -all -inline -- $pattern $text] {
        lappend pins [list $name $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
    return $pins
}

set reference [reference_pins $pin_reference]
set signal_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend signal_ports [$bterm getName] }
}
if {[lsort [lmap pin $reference { lindex $pin 0 }]] ne [lsort $signal_ports]} {
    error "floorplan: the ports differ from those of $pin_reference"
}
foreach pin $reference {
    lassign $pin name layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer \
        -location [list [micron [expr {($x0 + $x1) / 2.0}]] [micron [expr {($y0 + $y1) / 2.0}]]] \
        -pin_size [list [micron [expr {$x1 - $x0}]] [micron [expr {$y1 - $y0}]]]
}
puts "floorplan: [llength $reference] pins placed as in $pin_reference"

# ============================================================================
# Taps
# ============================================================================

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_row_halo \
    -halo_width_y   $macro_row_halo

report_stage 1_floorplan
save_stage 1_floorplan 1
