set corners {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
load_stage 12_global_route
file mkdir $build_dir/reports

# DETAILED ROUTE
# The global route is made again from the saved placement, so that the router has its guides.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100
detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_time_limit 4800 -verbose 1

save_stage 13_route

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_tns
report_worst_slack -min
foreach corner $corners {
    puts "CORNER $corner"
    report_check_types -min_delay -max_delay -scenes $corner
}
