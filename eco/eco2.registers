# Registers whose next state functional ECO 2 changes, besides the registers that it adds. Synthesis names the
# delay buffer's written_mbs and the input's ready after the outputs mbs_ready and s_axis_tready that they drive.
u_pixel.u_delay.mbs_ready[*]
u_pixel.u_axis_in.s_axis_tready
u_core_regs.bist_mode_q
