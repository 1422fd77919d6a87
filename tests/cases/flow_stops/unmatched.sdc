set_input_delay -clock clk -max 530 [get_ports fill_valid_in]
