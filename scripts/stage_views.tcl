# ============================================================================
# stage_views.tcl : netlist and estimated parasitics of a stage
# ============================================================================

source flow/common.tcl
source flow/$level/setup.tcl

set stage    $::env(VIEW_STAGE)
set view_dir $build_dir/stage_views
file mkdir $view_dir

open_stage $stage
set_propagated_clock [all_clocks]

# Taps and fillers have no function and no model in simulation
set physical_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_cells [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical_cells] $view_dir/${level}_$stage.v

estimate_parasitics -placement -spef_file $view_dir/${level}_$stage.spef
report_clock_skew > $view_dir/${level}_${stage}_skew.txt
