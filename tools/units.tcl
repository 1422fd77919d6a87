lassign $argv sdc_file
set rtl_files [lrange $argv 1 end]
source tools/libraries.tcl

# DESIGN
# Each module is built apart, so that its cells can be counted. The flow's netlist is built flat.
read_rtl -top uop_cache {*}$rtl_files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 8
set_keep_hierarchy -all
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort medium
stat
