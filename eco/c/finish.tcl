source eco/c/setup.tcl
load_eco_stage 6_route
read_base_record
file mkdir $build_dir/reports

# ANTENNAS AND FILL
check_antennas -report_file $build_dir/reports/antennas_eco_c.rpt
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build_dir/reports/route_check_eco_c.rpt

# Saved before extraction, which would drop the router's patches.
check_names
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# REPORTS
# On the flow's own extraction of the routed layout, as the base stage's second report is.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_slack after
set flops {}
foreach name [dict get [cell_changes] added] {
    if {[[[[ord::get_db_block] findInst $name] getMaster] findMTerm CLK] ne "NULL"} {
        lappend flops $name
    }
}
report_new_sinks after $flops
report_changes after
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
