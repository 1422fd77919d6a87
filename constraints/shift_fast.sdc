# CLOCKS
# Both clocks come from the tester at the shift rate.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk pclk}]
}

# MODE
# Shift mode holds the test mode and the scan enable high, so the flops take SI and the reset
# synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 110 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the derate of the cells.
set sram_masters [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late 1.10 -cell_delay $sram_masters

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# north: chains 15 to 0 on clk, chain 16 on pclk
set core_chain_inputs {}
set core_chain_outputs {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    lappend core_chain_inputs "scan_in\[$chain\]"
    lappend core_chain_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 4000 [get_ports $core_chain_inputs]
set_input_delay {*}$core_edge -min 0 [get_ports $core_chain_inputs]
set_output_delay {*}$core_edge -max 4000 [get_ports $core_chain_outputs]
set_output_delay {*}$core_edge -min 0 [get_ports $core_chain_outputs]
set_input_delay {*}$apb_edge -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_edge -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[16]}]

# FUNCTIONAL PORTS
# The tester holds every functional input still while the chains shift.
set_case_analysis 0 [get_ports -filter "direction == input" {fill_* rename_* redirect_* retire_* apb_*}]

set core_outputs [get_ports -filter "direction == output" {fill_* miss_* rename_*}]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# The tester compares only the chain outputs while shifting. The functional outputs follow the chain
# contents and are never strobed, so their paths are false in this mode.
set_false_path -to $core_outputs
set_false_path -to $apb_outputs

# CROSSINGS
# Every path between clk and pclk goes through a synchronizer or a handshake whose data is held until
# acknowledged, so its delay is bounded to one clk period and its hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The resets are asynchronous at the pin and reach the flops directly while scan_mode bypasses the
# synchronizers, so they are bounded like a crossing and have no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
