# ============================================================================
# idle_power.tcl : power of one level over recorded activity windows
# ============================================================================

# ============================================================================
# Design
# ============================================================================

foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_DESIGN)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

set macros [get_cells -quiet -filter "ref_name =~ fakeram*"]

# ============================================================================
# Windows
# ============================================================================

# Each entry names a result, an activity file and the scope of this level in
# it. Every pin that one file annotates is annotated again by the next, so
# the entries can share one session.
foreach {result activity scope} $::env(POWER_RUNS) {
    read_saif -scope $scope $activity
    report_activity_annotation > $result.annotation
    report_power -digits 6 -format json > $result.groups.json
    if {[llength $macros] > 0} {
        report_power -instances $macros -digits 6 -format json > $result.macros.json
    }
}
