create_clock -name clk -period 1176 [get_ports clk]

# Case analysis holds scan_en, so this bound covers no endpoint.
set_case_analysis 0 [get_ports scan_en]
set_max_delay 500 -from [get_ports scan_en]

# A port that the design does not have.
set_false_path -from [get_ports missing_port]
