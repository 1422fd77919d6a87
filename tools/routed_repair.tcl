# ROUTED REPAIR
# laypnr repairs the last setup, hold and transition misses on extracted wires in one command, with the
# delay cells freed as in hold repair.
free_hold_cells
repair_routed_timing -setup_margin 10 -hold_margin 10 -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -design_args {-slew_margin 20 -cap_margin 10}
bar_hold_cells
