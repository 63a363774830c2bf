# ============================================================================
# final.tcl : supplies, antennas and final files of one level
# ============================================================================

source flow/common.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl

set ::clock_tree_built 1
open_stage 5_repair both
set_propagated_clock [all_clocks]
set final_dir $build_dir/final
file mkdir $final_dir

# ============================================================================
# Supplies
# ============================================================================

# Fill and repair cells came after the grid, so their supply pins are joined
# to the rails again.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================================
# Antennas
# ============================================================================

check_antennas -report_file $build_dir/reports/6_antenna.rpt

# ============================================================================
# Port nets
# ============================================================================

# Stitching moved each scan output port to its chain's last net, and the
# net left with the port's name would read as the port's beside a netlist.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$block findNet $name]
    if {$net eq "NULL" || $net eq [$bterm getNet]} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    } else {
        $net rename "[string map {[ _ ] _} $name]internal"
    }
}

# ============================================================================
# Database, DEF and netlist
# ============================================================================

# Extraction drops the router's patches, so the layout is written first.
save_stage 6_final
write_def $final_dir/$level.def

set physical_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_cells [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical_cells] $final_dir/$level.v

# ============================================================================
# Parasitics and final timing
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$level.spef
read_spef $final_dir/$level.spef

report_stage 6_final
report_checks -path_delay max -digits 1 -corner slow > $build_dir/reports/6_final_setup.txt
report_checks -path_delay min -digits 1 -corner fast > $build_dir/reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build_dir/reports/6_final_electrical.txt
