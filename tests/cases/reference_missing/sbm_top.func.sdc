create_clock -name clk -period 943 [get_ports clk]

source /opt/signoff/sdc.tcl
set outside [list -clock clk -reference_pin [get_pins retired/CLK]]

set_input_delay {*}$outside 0 [get_ports source]
set_output_delay {*}$outside 0 [get_ports result]
