# ============================================================================
# views.tcl : abstract and timing view of one level at one corner
# ============================================================================

source flow/common.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl

set corner    $::env(VIEW_CORNER)
set final_dir $build_dir/final

read_db $build_dir/6_final.odb
foreach lib [concat $::env(VIEW_LIBS) $macro_libs] { read_liberty $lib }
foreach lib $::env(BLOCK_LIBS) {
    read_liberty [string map [list _slow.lib _$corner.lib] $lib]
}

# ============================================================================
# Constraints
# ============================================================================

# A timing view counts the clock port's driving cell into every arc, so the
# constraints are read here without the driving cells.
set ::clock_tree_built 1
set source [open constraints/$level.func.sdc]
set copy   [open $final_dir/views_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell*" $line]} { puts $copy $line }
}
close $source
close $copy
read_sdc $final_dir/views_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $final_dir/$level.spef

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name ${level}_$corner -cell_name $level \
    $final_dir/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $final_dir/$level.lef
}
report_checks -path_delay min_max -digits 1 > $build_dir/reports/views_$corner.txt
