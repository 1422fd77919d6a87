# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk pclk}]
}

# MODE
# Functional mode holds the test controls low, so the reset synchronizers are in use and the flops take D.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# west: fill from decode, miss request
set fill_inputs [get_ports -filter "direction == input" fill_*]
set_input_delay {*}$core_edge -max 530 $fill_inputs
set_input_delay {*}$core_edge -min 0 $fill_inputs
set_output_delay {*}$core_edge -max 530 [get_ports fill_ready]
set_output_delay {*}$core_edge -min 0 [get_ports fill_ready]
set_output_delay {*}$core_edge -max 470 [get_ports miss_*]
set_output_delay {*}$core_edge -min 0 [get_ports miss_*]

# east: lines to rename
set_input_delay {*}$core_edge -max 590 [get_ports rename_ready]
set_input_delay {*}$core_edge -min 0 [get_ports rename_ready]
set rename_outputs [get_ports -filter "direction == output" rename_*]
set_output_delay {*}$core_edge -max 590 $rename_outputs
set_output_delay {*}$core_edge -min 0 $rename_outputs

# south: redirect and retire from the branch unit
set_input_delay {*}$core_edge -max 645 [get_ports redirect_*]
set_input_delay {*}$core_edge -min 0 [get_ports redirect_*]
set_input_delay {*}$core_edge -max 470 [get_ports retire_*]
set_input_delay {*}$core_edge -min 0 [get_ports retire_*]

# north: APB on pclk
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# north: scan chains
# The chains are idle in functional mode. Their inputs are held still, and their outputs, which follow
# the last flop of each chain, are never observed, so the paths to them are false in this mode.
set_case_analysis 0 [get_ports {scan_in[*]}]
set core_chain_outputs {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    lappend core_chain_outputs "scan_out\[$chain\]"
}
set_output_delay {*}$core_edge 0 [get_ports $core_chain_outputs]
set_output_delay {*}$apb_edge 0 [get_ports {scan_out[16]}]
set_false_path -to [get_ports {scan_out[*]}]

# CROSSINGS
# Every path between clk and pclk goes through a synchronizer or a handshake whose data is held until
# acknowledged, so its delay is bounded to one clk period and its hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The resets are asserted asynchronously at the pin and released through their synchronizers, so they are
# bounded like a crossing and have no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# presetn also clears apb_pready through the synchronizer's asynchronous set, while the requester is in
# reset too. That path starts on no clock, and the 4 ns output budget of pclk exceeds the bound above.
set_false_path -from [get_ports presetn] -to [get_ports apb_pready]
