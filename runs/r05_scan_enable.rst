r05: the scan enable buffered, the core sized for scan
======================================================

The flow was run from the tree of commit eb850d3 (commit b21eb85 later names the output queue's head word for
Icarus, with the same logic, and 8ba75d6 skips antenna repair): the output framing bits reset, the flow timed from ``constraints/flow.sdc`` with ``scan_en`` free and
without a port delay, the core sized with each flip-flop at its scan twin's area, and scan flip-flops free to be
resized.

A first attempt gave ``scan_en`` a 500 ps budget at the functional period. After the tree every SE pin missed setup::

    [INFO RSZ-0094] Found 14169 endpoints with setup violations.
    217* | ... | -322.127 | -53196.6 | -1233425.2 | 14169 | u_apb_regs.req_addr\\[5\\]$_DFFE_PP_/SE

The enable is static in ``func`` and ``bist`` and has 10 ns in ``shift``, so its port delay was dropped from the
flow's constraints and the run restarted from synthesis.

Floorplan and placement, from the floorplan check::

    PASS  utilization at floorplan: 54.08% of the core (target 54 +- 1)
    PASS  core aspect: 412.29 x 137.43 um, 3.000:1 (target 3:1 +- 2%)
    PASS  line-buffer channels: 14.99 14.99 15.04 um (target about 15)
    PASS  scan chain count: 16 (target 16)
    PASS  scan chain lengths: 938 to 939 flip-flops, 0.1% apart (target 10%)

The three line-buffer channels (DR-8) are 15 um wide and hold 3,490, 3,163 and 2,763 cells after placement, 43.9%,
42.1% and 37.3% of their area.

Clock tree::

    Clock tree: 6608 gated registers at 271.6 ps, 8422 free at 273.7 ps, fast corner
    Clock tree: u_hist_bank0.u_macro   BUFx12_ASAP7_75t_L   on clknet_1_0_1_clk_regs   lead  63.7 ps at the fast corner
    Clock tree: u_lbuf_y0.u_macro      BUFx12_ASAP7_75t_L   on clknet_1_0_0_clk_regs   lead 100.4 ps at the fast corner

The macro leads came out 55 to 100 ps. Repair after the tree left 316 setup endpoints and inserted 205 hold buffers.
At global route there was no overflow (15.7% of the resources used) and repair ended at::

    73* | 4 | 45 | ... | -40.727 | -51078.3 | -4798.9 | 368 | u_pixel.u_ctrl.thresholds_right\\[20\\]$_DFFE_PP_/D

The worst paths are the pixel path's threshold products, which need a pipeline stage or a register ahead of the
multiplier. Not run yet at this record: detailed route, finishing, sign-off.
