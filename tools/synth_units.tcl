# ============================================================================
# synth_units.tcl : gatesyn synthesis of the top by unit
# ============================================================================

set top          $env(SYNTH_TOP)
set out_dir      $env(SYNTH_OUT)
set sdc          $env(SYNTH_SDC)
set units        $env(SYNTH_UNITS)
set flat_results $env(SYNTH_FLAT)
set report       $env(SYNTH_REPORT)

set_thread_count 4

# ============================================================================
# Libraries
# ============================================================================

read_liberty -dont_use $env(DONT_USE_CELLS) {*}$env(SYNTH_LIBS)
read_liberty {*}$env(SYNTH_MACRO_LIBS)
read_lef {*}$env(SYNTH_LEFS)

# ============================================================================
# Design
# ============================================================================

set boxes {}
foreach box $env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $box }

# register policy of the flat synthesis
set register_list tools/$top.registers
if {[file exists $register_list]} {
    read_rtl -top $top -arrays bits {*}$boxes {*}$env(SYNTH_RTL)
    set_register_policy keep -like $register_list
} else {
    read_rtl -top $top {*}$boxes {*}$env(SYNTH_RTL)
    set_register_policy keep
}
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised across the module borders, as in the flat synthesis,
# and each cell is then given to a module. Keeping the borders instead adds
# an inverter at every port bit that a register drives through its QN pin.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc

# ============================================================================
# Synthesis
# ============================================================================

synthesize

write_netlist $out_dir/$top.v
report_results    > $out_dir/units_results.txt
report_cell_usage > $out_dir/units_cells.txt
write_register_record -declared $out_dir/units_registers.tsv

# ============================================================================
# Cells by unit
# ============================================================================

# A cell of a unit is named after the unit's instance and a slash. A cell of
# a generate block of the top, such as g_bnd[2].cmd_addr_q[5]$_DFFE_PP_,
# goes to the block. The rest, clock gates included, belongs to the top.
proc group_of_name {name} {
    global units
    if {[regexp {^([^/]+)/} $name -> unit] && $unit in $units} {
        return $unit
    }
    if {[regexp {^([A-Za-z_]\w*)\[\d+\]\.} $name -> block]} {
        return $block
    }
    return top
}

# flip-flops, without macros
set register_names [dict create]
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} {
        dict set register_names [get_full_name $cell] 1
    }
}

# groups by name
set cell_of   [dict create]
set group_of  [dict create]
set top_logic [dict create]
set box_rows  {}
foreach cell [get_cells *] {
    set name   [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {$master in $env(SYNTH_BLACKBOXES)} {
        lappend box_rows [list $name $master]
        continue
    }
    dict set cell_of $name $cell
    set group [group_of_name $name]
    if {$group eq "top" && ![dict exists $register_names $name]} {
        dict set top_logic $name $cell
        continue
    }
    dict set group_of $name $group
}

# The logic cells of the top go with the registers of the top that they
# load, or else with those that drive them. A cell that reaches registers of
# two groups, such as a reset buffer, stays with the top. A cell that reaches
# none joins two units, and is counted between them.
proc logic_groups {cell direction} {
    global group_of register_names top_logic logic_memo units
    set name [get_full_name $cell]
    if {[dict exists $logic_memo $direction $name]} {
        return [dict get $logic_memo $direction $name]
    }
    dict set logic_memo $direction $name {}
    set own_direction [expr {$direction eq "out" ? "output" : "input"}]
    set far_direction [expr {$direction eq "out" ? "input" : "output"}]
    set found {}
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == $own_direction"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach far_pin [get_pins -quiet -of_objects $net -filter "direction == $far_direction"] {
            set far_cell [get_cells -quiet -of_objects $far_pin]
            if {$far_cell eq ""} {
                continue
            }
            set far_name [get_full_name $far_cell]
            if {[dict exists $register_names $far_name]} {
                set far_group [dict get $group_of $far_name]
                if {$far_group ni $units} {
                    lappend found $far_group
                }
            } elseif {[dict exists $top_logic $far_name]} {
                lappend found {*}[logic_groups $far_cell $direction]
            }
        }
    }
    set found [lsort -unique $found]
    dict set logic_memo $direction $name $found
    return $found
}

set logic_memo [dict create out {} in {}]
dict for {name cell} $top_logic {
    set reached [logic_groups $cell out]
    if {$reached eq {}} {
        set reached [logic_groups $cell in]
    }
    switch [llength $reached] {
        0       { set group "between units" }
        1       { set group [lindex $reached 0] }
        default { set group top }
    }
    dict set group_of $name $group
}

set channel [open $out_dir/units_top_cells.txt w]
dict for {name cell} $top_logic {
    puts $channel [format "%-16s %-24s %s" [dict get $group_of $name] [get_property $cell ref_name] $name]
}
close $channel

# totals by group
set groups $units
foreach group [lsort -unique [dict values $group_of]] {
    if {$group ni $groups && $group ni {top "between units"}} {
        lappend groups $group
    }
}
lappend groups top "between units"

foreach group $groups {
    foreach table {cells flops macros} { dict set $table $group 0 }
    foreach table {area macro_area}    { dict set $table $group 0.0 }
}
dict for {name group} $group_of {
    set cell [dict get $cell_of $name]
    set cell_area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        dict incr macros $group
        dict set macro_area $group [expr {[dict get $macro_area $group] + $cell_area}]
        continue
    }
    dict incr cells $group
    dict set area $group [expr {[dict get $area $group] + $cell_area}]
    if {[dict exists $register_names $name]} {
        dict incr flops $group
    }
}

foreach unit $units {
    if {[dict get $cells $unit] == 0} {
        error "unit_area: FAIL, no cell of unit $unit"
    }
}

# ============================================================================
# Register arrays
# ============================================================================

# Bits are named by element, as in u_litbuf/g_queue[1].storage[3][200]. The
# last index is the bit and any before it the entry. Copies made by a
# generate loop are counted together, as g_queue[*].storage.
set array_least 128

set arrays [dict create]
set channel [open $out_dir/units_registers.tsv]
while {[gets $channel line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    lassign [split $line \t] source fate instance
    if {$fate ne "kept"} {
        continue
    }
    if {![dict exists $group_of $instance]} {
        error "unit_area: FAIL, register $instance has no cell"
    }
    regexp {^(.*?)((?:\[\d+\])*)$} $source -> base indexes
    set indexes  [regexp -all -inline {\d+} $indexes]
    set variable [string map {/ .} [regsub {^[^/]+/} $base {}]]
    set key [list [dict get $group_of $instance] [regsub -all {\[\d+\]} $variable {[*]}]]
    dict lappend arrays $key [list $base [lrange $indexes 0 end-1] [lindex $indexes end]]
}
close $channel

# copies, entries and width
set array_rows {}
dict for {key bits} $arrays {
    if {[llength $bits] < $array_least} {
        continue
    }
    set copies  [dict create]
    set entries [dict create]
    foreach bit $bits {
        lassign $bit base entry column
        dict set copies $base 1
        dict lappend entries [list $base $entry] $column
    }
    set width 0
    dict for {entry columns} $entries {
        set width [expr {max($width, [llength [lsort -unique $columns]])}]
    }
    set copy_count [dict size $copies]
    set depth [expr {[dict size $entries] / $copy_count}]
    lappend array_rows [list {*}$key $copy_count $depth $width [llength $bits]]
}

# unit order, largest first
set ordered_rows {}
foreach group $groups {
    set rows [lsearch -all -inline -exact -index 0 $array_rows $group]
    lappend ordered_rows {*}[lsort -integer -decreasing -index 5 $rows]
}

# ============================================================================
# Flat synthesis of the same files
# ============================================================================

set flat [dict create]
set channel [open $flat_results]
while {[gets $channel line] >= 0} {
    if {[regexp {^(cells|registers|area) ([0-9.]+)$} $line -> figure value]} {
        dict set flat $figure $value
    }
}
close $channel
foreach figure {cells registers area} {
    if {![dict exists $flat $figure]} {
        error "unit_area: FAIL, no $figure in $flat_results"
    }
}

# ============================================================================
# Report
# ============================================================================

proc total {table} {
    set sum 0
    dict for {group value} $table {
        set sum [expr {$sum + $value}]
    }
    return $sum
}

set total_cells      [total $cells]
set total_flops      [total $flops]
set total_area       [total $area]
set total_macros     [total $macros]
set total_macro_area [total $macro_area]

set unit_figures [dict create \
    cells     [expr {$total_cells + $total_macros + [llength $box_rows]}] \
    registers $total_flops \
    area      [expr {$total_area + $total_macro_area}]]

# The netlist is the flat one, grouped into modules, so its totals must
# agree with the flat synthesis.
set flat_tolerance 0.1
set change [dict create]
foreach figure {cells registers area} {
    set reference [dict get $flat $figure]
    set share [expr {100.0 * ([dict get $unit_figures $figure] - $reference) / $reference}]
    dict set change $figure [format "%+.2f%%" $share]
    if {abs($share) > $flat_tolerance} {
        error "unit_area: FAIL, $figure [dict get $unit_figures $figure] against $reference of the flat synthesis"
    }
}

set channel [open $report w]
puts $channel "Standard cells, flip-flops and area of $top by unit, with macros apart"
puts $channel ""
set line   "%-16s %8s %7s %10s %7s %10s"
set values "%-16s %8d %7d %10.1f %7d %10.1f"
puts $channel [format $line unit cells flops area_um2 macros macro_um2]
foreach group $groups {
    puts $channel [format $values $group [dict get $cells $group] [dict get $flops $group] \
        [dict get $area $group] [dict get $macros $group] [dict get $macro_area $group]]
}
foreach box [lsort -index 0 $box_rows] {
    puts $channel [format $line [lindex $box 0] - - - box -]
}
puts $channel [format $values total $total_cells $total_flops $total_area $total_macros $total_macro_area]
puts $channel ""
puts $channel "The top's cells that reach none of its registers, mostly inverters on nets"
puts $channel "from a unit to another unit, a partition or a port, are counted between units."
puts $channel ""

puts $channel "Totals against the flat synthesis, with macros and boxes"
puts $channel ""
set line   "%-16s %9s %9s %10s"
set values "%-16s %9d %9d %10.1f"
puts $channel [format $line synthesis instances registers area_um2]
puts $channel [format $values "by unit" {*}[dict values $unit_figures]]
puts $channel [format $values flat [dict get $flat cells] [dict get $flat registers] [dict get $flat area]]
puts $channel [format $line change {*}[dict values $change]]
puts $channel ""

puts $channel "Register arrays of $array_least flip-flops or more"
puts $channel ""
set line "%-16s %-36s %6s %7s %6s %7s"
puts $channel [format $line unit array copies entries width flops]
foreach array $ordered_rows {
    puts $channel [format $line {*}$array]
}
close $channel
