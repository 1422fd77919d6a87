# ROUTED REPAIR
# laypnr repairs the last setup, hold and transition misses on extracted wires in one command, with the
# delay cells freed as in hold repair.
set routed_extraction [list -ext_model_file $platform/rcx_patterns.rules]
if {[setting ROUTED_REPAIR_PASSES 1] == 1} {
    free_hold_cells
    repair_routed_timing -setup_margin 10 -hold_margin 10 -hold_args {-hold_missed_only} \
        -extract_args $routed_extraction -design_args {-slew_margin 20 -cap_margin 10}
    bar_hold_cells
} else {
    # Two passes: transitions and setup with the plain buffers, then hold with the delay cells alone, so
    # that a long wire is never split by a delay cell.
    repair_routed_timing -setup_margin 10 -skip_hold -extract_args $routed_extraction \
        -design_args {-slew_margin 20 -cap_margin 10}
    free_hold_cells
    repair_routed_timing -setup_margin 10 -hold_margin 10 -hold_args {-hold_missed_only} -skip_design \
        -extract_args $routed_extraction
    bar_hold_cells
}
