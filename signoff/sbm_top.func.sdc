create_clock -name clk -period 943 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# budget reference
# Written by flow/scripts/reference.tcl from sbm_top.func.sdc and the final layout.
# The budgets count from the registers nearest the mean clock arrival over the top's own
# registers at SS, TT and FF, where sign-off, with the slices timed by their views, places
# the reference. A flat reader's at_mean_arrival would count the slices' registers as well.
# clk 640.9 ps against 640.5 ps at SS, 487.7 ps against 488.0 ps at TT, 400.4 ps against 400.6 ps at FF
# pclk 199.3 ps against 199.5 ps at SS, 157.2 ps against 157.4 ps at TT, 133.1 ps against 133.1 ps at FF
set outside [list -clock clk -reference_pin [get_pins {u_control.u_planner.entry_valid[3]$_SDFFE_PP0P_/CLK}]]
set apb_outside [list -clock pclk -reference_pin [get_pins {apb_prdata[16]$_SDFFE_PP0P_/CLK}]]

# demapper input
set_input_delay {*}$outside -max 380 [get_ports {dm_tdata* dm_tuser* dm_tlast dm_tvalid}]
set_input_delay {*}$outside -min 0 [get_ports {dm_tdata* dm_tuser* dm_tlast dm_tvalid}]
set_output_delay {*}$outside -max 380 [get_ports dm_tready]
set_output_delay {*}$outside -min 0 [get_ports dm_tready]

# decoder output
set_output_delay {*}$outside -max 425 [get_ports {dec_tdata* dec_tuser* dec_tlast dec_tvalid}]
set_output_delay {*}$outside -min 0 [get_ports {dec_tdata* dec_tuser* dec_tlast dec_tvalid}]
set_input_delay {*}$outside -max 425 [get_ports dec_tready]
set_input_delay {*}$outside -min 0 [get_ports dec_tready]

# grant commands and responses
set_input_delay {*}$outside -max 470 [get_ports {hc_cmd_data* hc_cmd_valid hc_rsp_ready}]
set_input_delay {*}$outside -min 0 [get_ports {hc_cmd_data* hc_cmd_valid hc_rsp_ready}]
set_output_delay {*}$outside -max 470 [get_ports {hc_cmd_ready hc_rsp_data* hc_rsp_valid}]
set_output_delay {*}$outside -min 0 [get_ports {hc_cmd_ready hc_rsp_data* hc_rsp_valid}]

# apb
set_input_delay {*}$apb_outside -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# test ports
# They sit on the south edge beside hc_ and take its budget. Top chains 0 and 1 and the
# slice chains (bits 3 to 10) shift on clk, top chain 2 on pclk.
set test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$outside -max 470 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 470 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
# The slice views carry their shift arcs whatever scan_en is. With scan_en low every slice scan
# flop takes D, and the floorplan check shows that scan_in[3] to scan_in[10] reach nothing but
# scan inputs at both levels, so their setup paths into the slices are false here. Hold stays.
set_false_path -setup -from [get_ports {scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$apb_outside -max 470 [get_ports {scan_in[2]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$apb_outside -max 470 [get_ports {scan_out[2]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[2]}]

# resets
# rst_n and presetn are asynchronous and reach only two-stage synchronizers (rst_n one on
# each clock). The input delay of 0 only gives the timer a start point for the bound. One clk
# period keeps the skew between the clk and pclk copies of rst_n far inside the 8-cycle
# minimum reset, and no hold check applies to an asynchronous input.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# presetn is bounded like rst_n, since its synchronizer resolves any arrival within a pclk cycle.
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 943 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# apb bridge, pclk to clk
# The request level is sampled by the two-stage synchronizer in the register file. It is
# bounded to one clk period so the address and data below settle before it is seen.
set_max_delay 943 -ignore_clock_latency -to [get_pins u_regs.u_req_sync.meta*/D]
set_false_path -hold -to [get_pins u_regs.u_req_sync.meta*/D]
# Address, write data and direction are loaded with the request and held until the acknowledge
# returns. The register file reads them only while the synchronized request is high, at least
# one clk period after the request rose, so their setup is met by the bound and hold cannot fail.
set_max_delay 943 -ignore_clock_latency -from [get_pins {apb_req_addr*/CLK apb_req_wdata*/CLK apb_req_write*/CLK}] -to [get_clocks clk]
set_false_path -hold -from [get_pins {apb_req_addr*/CLK apb_req_wdata*/CLK apb_req_write*/CLK}] -to [get_clocks clk]

# apb bridge, clk to pclk
# The acknowledge level is sampled by the bridge's two-stage synchronizer.
set_max_delay 943 -ignore_clock_latency -to [get_pins u_apb_bridge.u_ack_sync.meta*/D]
set_false_path -hold -to [get_pins u_apb_bridge.u_ack_sync.meta*/D]
# Read data and error flag are loaded before the acknowledge rises and held until the request
# falls. The bridge samples them only after the synchronized acknowledge, two pclk edges later.
set_max_delay 943 -ignore_clock_latency -from [get_pins {apb_ack_rdata*/CLK apb_ack_error*/CLK}] -to [get_clocks pclk]
set_false_path -hold -from [get_pins {apb_ack_rdata*/CLK apb_ack_error*/CLK}] -to [get_clocks pclk]
