# Slaney-BNR functional mode

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test pins in functional mode, which also selects pclk at the test clock multiplexer
if {![info exists ::test_pins_free]} {
  set_case_analysis 0 [get_ports {bist_mode scan_mode scan_en}]
} else {
  # Select pclk at the multiplexer's own pins in the flow, which leaves the test pins free to be buffered
  set_case_analysis 0 [get_pins u_pclk_mux.u_mux/B2]
  # Open the pclk side of the same multiplexer
  set_case_analysis 1 [get_pins u_pclk_mux.u_mux/A2]
}

# Environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 4 [get_ports s_axis_tready]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the memories 10%, since the kit gives them one typical view for every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram7_128x64 */fakeregfile_64x64}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# Pixel input
set pixel_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$core_side -max 400 $pixel_in
set_input_delay {*}$core_side -min 0 $pixel_in
set_output_delay {*}$core_side -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_side -min 0 [get_ports s_axis_tready]

# Pixel output
set pixel_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}$core_side -max 450 $pixel_out
set_output_delay {*}$core_side -min 0 $pixel_out
set_input_delay {*}$core_side -max 450 [get_ports m_axis_tready]
set_input_delay {*}$core_side -min 0 [get_ports m_axis_tready]

# BIST and scan pins, at the project's own budget
set_input_delay {*}$core_side -max 500 [get_ports {bist_start scan_in[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {bist_start scan_in[*]}]
set_output_delay {*}$core_side -max 500 [get_ports {bist_done bist_fail scan_out[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {bist_done bist_fail scan_out[*]}]

# APB
set apb_in [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_out [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_side -max 5000 $apb_in
set_input_delay {*}$apb_side -min 0 $apb_in
set_output_delay {*}$apb_side -max 5000 $apb_out
set_output_delay {*}$apb_side -min 0 $apb_out

# Bound every crossing between pclk and clk to one core period, and drop its hold check. Each crossing is a
# two-flop synchronizer on a request or acknowledge, or data held until that synchronizer qualifies it, which
# is at least two receiving cycles after the data launched, so only wire length and settling need a limit.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Same bound toward the APB side
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The receiving synchronizer resolves whatever arrives, so a crossing has no hold requirement
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Same for crossings toward the APB side
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Bound the asynchronous resets to one core period, so that assertion reaches the reset synchronizers'
# clear pins and the gated handshake outputs within a cycle. Release is synchronized, so hold is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Release of either reset is taken through its synchronizer, so the raw input has no hold requirement
set_false_path -hold -from [get_ports {rst_n presetn}]
