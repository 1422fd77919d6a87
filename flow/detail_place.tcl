source flow/setup.tcl
load_stage 8_stitch

# PORT BUFFERS
# Every port that switches gets its own buffer. The scan ports are held by case analysis in functional
# mode, which buffer_ports passes over, so they are buffered one by one.
buffer_ports -inputs -outputs
foreach port [get_ports {scan_en scan_mode scan_in[*]}] {
    set net [get_nets -of_objects $port]
    set name [regsub -all {[][]} [get_name $port] _]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -buffer_name ${name}_port -net_name ${name}_port
}

# REPAIR
# The scan enable and the other high-fanout nets get buffer trees here, and the late paths are sized
# against ideal clocks before legalization.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# Buffers of the repair join the supply nets, and every cell must reach the grid.
global_connect
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "the $net grid leaves cells unconnected"
    }
}

save_stage 9_detail_place
write_def $build_dir/9_detail_place.def

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1

# The next-line loop, from the tag arrays back to their read addresses, and the data read into the line
# register.
set tag_arrays [get_cells -hierarchical *u_tag_way*u_macro]
report_checks -from $tag_arrays -to $tag_arrays -fields {fanout} -digits 1
report_checks -from [get_cells -hierarchical *u_data_way*u_macro] -format end -group_path_count 5
report_checks -from [get_ports {redirect_* retire_* fill_*}] -format end -group_path_count 5
