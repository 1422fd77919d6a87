source eco/c/setup.tcl
source eco/d/setup.tcl
load_eco_stage 2_route
read_base_record
file mkdir $build_dir/reports

# CHECKS
# D's fill stays as it is, so no filler is placed or removed.
check_antennas -report_file $build_dir/reports/antennas_eco_d1.rpt
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build_dir/reports/route_check_eco_d1.rpt
metal_only finish

# Saved before extraction, which would drop the router's patches.
check_names
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_slack after
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
