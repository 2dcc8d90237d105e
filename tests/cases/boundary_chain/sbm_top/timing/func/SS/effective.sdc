# The constraints of this case as the sign-off writes them once resolved, in ns.
create_clock -name clk -period 0.943 [get_ports clk]
set_input_delay 0 -clock clk [get_ports source]
set_output_delay 0 -clock clk [get_ports result]
