create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en and test_mode are low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their delays carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# slice boundary
# Every port is registered on both sides. Outside the slice, the hub register's clock to
# output (about 70 ps), up to 225 um of buffered channel wire (about 150 ps at SS) and the
# clock skew between the levels fit in 40% of the period (377 ps). The slice keeps the other
# 60% for its own pin-to-register wiring.
set_input_delay {*}$outside -max 377 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 377 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
