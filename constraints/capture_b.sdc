# CLOCKS
# Both clocks come from the tester at the test rate, one clock pulsed in each capture cycle.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk pclk}]
}

# MODE
# Capture mode holds the test mode high and the scan enable low, so the flops take D and the reset
# synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]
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

# west, east and south: the core's interfaces, from and to the neighbours' scan flops on clk
set core_inputs [get_ports -filter "direction == input" {fill_* rename_* redirect_* retire_*}]
set core_outputs [get_ports -filter "direction == output" {fill_* miss_* rename_*}]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# north: APB on pclk
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# north: scan chains, 15 to 0 on clk, 16 on pclk
# scan_en is 0, so no flop reads a chain input. The outputs follow the last flop of each chain and are
# strobed after the capture cycle, as in shift.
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

# resets
# The tester drives both resets as data. Through the bypasses rst_n reaches the core flops, and presetn
# the APB flops and the core domain's copy of it. Both are constrained against both clocks.
set reset_ports [get_ports {rst_n presetn}]
set_input_delay {*}$core_edge -max 4000 $reset_ports
set_input_delay {*}$core_edge -min 0 $reset_ports
set_input_delay {*}$apb_edge -max 4000 -add_delay $reset_ports
set_input_delay {*}$apb_edge -min 0 -add_delay $reset_ports

# A capture cycle pulses one clock, so a reset's hold is checked against the clock that captures it. Its
# launch on the other clock keeps the setup check of the test period and has no hold check.
set reset_loads [get_pins -of_objects [get_nets {rst_n presetn}] -filter "direction == input"]
set_false_path -hold -from [get_clocks pclk] -through $reset_loads -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -through $reset_loads -to [get_clocks pclk]

# CROSSINGS
# Only one clock is pulsed in a capture cycle, so a path from one clock's registers to the other's
# launches and captures in different patterns. It keeps func's bound and has no hold check. The bound
# starts at the registers, because the ports of both clocks are timed at the test rate.
set core_registers [all_registers -clock clk]
set apb_registers [all_registers -clock pclk]
set_max_delay 1176 -ignore_clock_latency -from $core_registers -to [get_clocks pclk]
set_max_delay 1176 -ignore_clock_latency -from $apb_registers -to [get_clocks clk]
set_false_path -hold -from $core_registers -to [get_clocks pclk]
set_false_path -hold -from $apb_registers -to [get_clocks clk]

# The synchronizers' own clear and set pins take the reset asynchronously, and scan_mode deselects their
# outputs in this mode, so their removal check is dropped. Their recovery check stays, against the test
# clock with the tester's budget.
set synchronizer_pins [get_pins {u_core_reset_sync.u_stage0/RESETN u_core_reset_sync.u_stage1/SETN
    u_apb_regs.u_reset_sync.u_stage0/RESETN u_apb_regs.u_reset_sync.u_stage1/SETN
    u_core_registers.u_apb_reset_sync.u_stage0/RESETN u_core_registers.u_apb_reset_sync.u_stage1/SETN}]
set_false_path -hold -from $reset_ports -to $synchronizer_pins
