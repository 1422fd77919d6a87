set corners {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
load_stage 13_route
file mkdir $build_dir/reports

# REPAIR ON EXTRACTED WIRES
# The layout tool's own command for this step stands in tools/.
source tools/routed_repair.tcl

# ANTENNAS AND FILL
# The kit's technology LEF has no antenna rules, so this check is expected to find nothing.
check_antennas -report_file $build_dir/reports/antennas.rpt

# Each threshold's rows take its own fillers.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build_dir/reports/route_check.rpt

# The database and DEF are written before any extraction, which would drop the router's patches.
save_stage 14_final
write_def $build_dir/14_final.def
write_verilog $build_dir/14_final.v

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
foreach corner $corners {
    puts "CORNER $corner"
    report_check_types -min_delay -max_delay -scenes $corner
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
}
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
