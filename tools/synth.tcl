# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

set top         $env(SYNTH_TOP)
set out_dir     $env(SYNTH_OUT)
set sdc         $env(SYNTH_SDC)

set_thread_count 4

# ============================================================================
# Libraries
# ============================================================================

# Slow corner cells with RVT first, so flops and clock buffers come out RVT
# and the faster flavours go only where timing asks for them. Memories come
# last, since the first file sets the time unit.
set barred {
    DFFHQx4_ASAP7_75t_*  DFFLQx4_ASAP7_75t_*  DFFLQN*_ASAP7_75t_*
    DFFASRHQN*_ASAP7_75t_*  DHL*_ASAP7_75t_*  DLL*_ASAP7_75t_*
    SDF*_ASAP7_75t_*  ICG*_ASAP7_75t_*  *x1p*_ASAP7_75t_*  *xp*_ASAP7_75t_*
}
read_liberty -dont_use $barred {*}$env(SYNTH_LIBS)
read_liberty {*}$env(SYNTH_MACRO_LIBS)
read_lef {*}$env(SYNTH_LEFS)

# ============================================================================
# Design
# ============================================================================

set boxes {}
foreach box $env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $box }

# Registers keep their names, polarity and count, so that the sign-off RTL
# checks and the scan swap see every flop of the source. A level with a
# register list numbers the bits of unpacked arrays across the whole array,
# as the sign-off RTL reader does, and keeps the array rows that it lists.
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

read_sdc -read_dir /opt/signoff $sdc

# ============================================================================
# Synthesis
# ============================================================================

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_results             > $out_dir/synth_results.txt
report_cell_usage          > $out_dir/synth_cells.txt
report_estimate            > $out_dir/synth_estimate.txt
report_checks -path_count 4 > $out_dir/synth_paths.txt

# ============================================================================
# Threshold mix
# ============================================================================

array set flavour_count {R 0 L 0 SL 0 macro 0}
set total 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        incr flavour_count($flavour)
        incr total
    } else {
        incr flavour_count(macro)
    }
}
set channel [open $out_dir/synth_vt.txt w]
puts $channel [format "%-8s %8s %7s" flavour cells share]
foreach flavour {R L SL} {
    set share [expr {$total ? 100.0 * $flavour_count($flavour) / $total : 0.0}]
    puts $channel [format "%-8s %8d %6.1f%%" $flavour $flavour_count($flavour) $share]
}
puts $channel [format "%-8s %8d" other $flavour_count(macro)]
close $channel
