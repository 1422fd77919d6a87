# The worst setup path of each class that binds the 1 GHz grade, on a stage's database: PATHS_DB, PATHS_SDC,
# and PATHS_PARASITICS (placement, global_routing, or a sign-off run's SS.spef). For the run records.
set corners {slow}
source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(PATHS_DB)
read_sdc $::env(PATHS_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M2-M7
set parasitics [setting PATHS_PARASITICS placement]
if {[string match *.spef $parasitics]} {
    read_spef $parasitics
} elseif {$parasitics eq "global_routing"} {
    global_route -congestion_iterations 100 -allow_congestion
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

proc worst {label args} {
    set paths [find_timing_paths -path_delay max {*}$args]
    if {[llength $paths] == 0} {
        puts "FAIL grade paths: class $label matches no path"
        return
    }
    set path [lindex $paths 0]
    puts [format "CLASS %-12s slack %8.1f ps  from %s  to %s" $label [get_property $path slack] \
              [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set tag_arrays [get_cells -hierarchical *u_tag_way*u_macro]
set fill_registers [get_cells -hierarchical {u_fill_unit.write_address* u_fill_unit.buffer_address*}]
worst loop -from $tag_arrays -to $tag_arrays
worst ready -from [get_ports rename_ready]
worst increment -from [get_cells -hierarchical u_fill_unit.read_slot*] -to $fill_registers
worst valid_reset -to [get_ports {rename_valid rename_kill_valid}]
worst clk -to [all_registers -clock clk -data_pins]
worst outputs -to [all_outputs]
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -from $tag_arrays -to $tag_arrays -fields {fanout} -digits 1
report_checks -from [get_ports rename_ready] -fields {fanout} -digits 1
report_checks -to [get_ports {rename_valid rename_kill_valid}] -fields {fanout} -digits 1
report_checks -from [get_cells -hierarchical u_fill_unit.read_slot*] -to $fill_registers -digits 1
