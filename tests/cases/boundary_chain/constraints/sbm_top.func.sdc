create_clock -name clk -period 943 [get_ports clk]
set_input_delay 0 -clock clk [get_ports source]
set_output_delay 0 -clock clk [get_ports result]
