source flow/setup.tcl
load_stage 6_scan

# GLOBAL PLACEMENT
# Placement is not timing-driven, because its early repair added some 2,000 buffers that the repair after
# stitching did not need.
global_placement -routability_driven -density 0.62 -pad_left 1 -pad_right 1

save_stage 7_global_place
