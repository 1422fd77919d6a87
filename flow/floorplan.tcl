source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design uop_cache
read_sdc $::flow_sdc

# OUTLINE
# The core is sized from the measured cell area, so make passes it in.
set core_width [expr {[info exists ::env(CORE_WIDTH)] ? $::env(CORE_WIDTH) : 225.0}]
set core_height [expr {[info exists ::env(CORE_HEIGHT)] ? $::env(CORE_HEIGHT) : 197.0}]
set margin 2.16
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]

# TRACKS
source $platform/openRoad/make_tracks.tcl

# Signals route on M1 to M7, with M1 left to the cells' own pins.
set_routing_layers -signal M2-M7 -clock M2-M7

save_stage 1_floorplan
