source eco/setup.tcl
load_eco_stage 4_route
file mkdir $build_dir/reports

# ANTENNAS AND FILL
check_antennas -report_file $build_dir/reports/antennas_eco.rpt
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build_dir/reports/route_check_eco.rpt

# Saved before extraction, which would drop the router's patches.
save_stage 5_final
write_def $build_dir/5_final.def
write_verilog $build_dir/5_final.v

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_final.spef
read_spef $build_dir/5_final.spef
report_eco_timing after
report_design_area
report_worst_slack -max
report_tns
foreach corner $corners {
    puts "CORNER $corner"
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format end
}
report_checks -path_delay max -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
