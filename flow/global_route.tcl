set corners {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
load_stage 11_hold
file mkdir $build_dir/reports

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/congestion.rpt \
    -guide_file $build_dir/reports/route.guide -verbose

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10 -skip_buffer_removal
repair_hold 10
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt
check_placement -verbose

global_connect
save_stage 12_global_route

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
foreach corner $corners {
    puts "CORNER $corner"
    report_check_types -min_delay -max_delay -scenes $corner
}
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
