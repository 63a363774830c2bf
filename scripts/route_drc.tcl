# ============================================================================
# route_drc.tcl : router's rule check of the final layout
# ============================================================================

source flow/common.tcl
source tools/layout.tcl

read_db $build_dir/6_final.odb
drt::check_drc -output_file $build_dir/reports/6_final_drc.rpt -fixed_pairs off
set faults [count_wiring_faults]
set channel [open $build_dir/reports/6_final_wiring.txt w]
puts $channel [format "%-22s %d" "wiring faults" $faults]
close $channel
