# ============================================================================
# layout.tcl : the layout tool's own commands, called by the flow
# ============================================================================

# Timing repair on extracted wires, routed again in place. An empty hold
# margin leaves hold out.
proc repair_extracted {rules setup_margin hold_margin} {
    if {$hold_margin eq ""} {
        set hold_options -skip_hold
    } else {
        set hold_options [list -hold_margin $hold_margin]
    }
    repair_routed_timing -extract_args [list -ext_model_file $rules] \
        -setup_margin $setup_margin {*}$hold_options
}

# Wiring faults of the routed layout: opens, shorts and unrouted pins
proc count_wiring_faults {} {
    return [check_wiring]
}
