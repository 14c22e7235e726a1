# Slaney-BNR scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan mode on. The test clock multiplexer then clocks the pclk domain from clk, so pclk reaches no register
# and has no clock here.
set_case_analysis 1 [get_ports scan_mode]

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

# Scan chains and shift enable, at the project's own budget of 0 to 2 ns from the clock at the registers. scan_en
# is left free here, so its tree to every SE pin is timed at the shift period.
set_input_delay {*}$core_side -max 2000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_side -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {scan_out[*]}]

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

# BIST pins, at the project's own budget
set_input_delay {*}$core_side -max 500 [get_ports {bist_mode bist_start}]
set_input_delay {*}$core_side -min 0 [get_ports {bist_mode bist_start}]
set_output_delay {*}$core_side -max 500 [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_side -min 0 [get_ports {bist_done bist_fail}]

# APB, whose registers shift on clk
set apb_in [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_out [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$core_side -max 5000 $apb_in
set_input_delay {*}$core_side -min 0 $apb_in
set_output_delay {*}$core_side -max 5000 $apb_out
set_output_delay {*}$core_side -min 0 $apb_out

# Bound the asynchronous resets to one functional core period, as in the other modes, and drop their hold.
# Release is synchronized in each domain.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Release of either reset is taken through its synchronizer, so the raw input has no hold requirement
set_false_path -hold -from [get_ports {rst_n presetn}]
