lassign $argv output_dir sdc_file
set rtl_files [lrange $argv 2 end]
source tools/libraries.tcl

# DESIGN
read_rtl -top uop_cache {*}$rtl_files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 8

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
synthesize -effort medium -stages $output_dir/stages
write_netlist $output_dir/synth.v
write_register_record $output_dir/registers.txt
report_results
report_cell_usage
report_design_area
report_checks -path_count 5 -format end
report_checks -path_count 1
