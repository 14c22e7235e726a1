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

Detailed route took 106 minutes on 6 threads (peak 31.5 GB) and went from 29,370 violations in its first iteration
through 2,672 and 2,215 to 0 in the fourth. Finishing took 290 s; the flow's own IR estimate, fed at every strap,
read 3.09%.

The full sign-off took 22 minutes on 11 threads::

    SIGNOFF FAIL slaney_bnr (not signed off): 21 passed; failed: structure, crossings, clocks, record;
    open: rtl, ir, slack, electrical
    fail setup/func/SS: -0.044073 ns, u_pixel.u_ctrl.above_cr$_DFF_P_/QN to
         u_pixel.u_filter_h.window_q[0][21]$_SDFF_PN0_/D; 19 of 33033 endpoints miss, by 0.2749 ns in all
    fail hold/shift/SS: -0.48979 ns, u_core_regs.g_wmat[60].entry[13]$_DFF_P_/QN to u_apb_regs.state[1]$_DFF_P_/SI;
         122 of 33002 endpoints miss
    fail drop/VDD: 5.1264 % (at most 3), 35.9 mV at u_hist_bank3.u_macro (116.74, 15.024)

``structure``, ``crossings`` and ``record`` failed only on rows of the pending list that no longer had a miss under
them (the scan outputs are driven, the crossing entries hold, and this run wrote ``runs/signoff.csv``); the rows were
removed. Against r03, setup improved from -75.0 to -44.1 ps on 19 endpoints instead of 83, hold in ``func`` from
-11.5 to -0.25 ps, and the slew misses fell from 265 pins (2.84 ns) to 189 (0.84 ns). The threshold products that led
at global route were repaired by the flow and no longer miss.

Still open, with their causes in ``signoff/pending``: the horizontal-edge filter's window select (setup), the chain
links into the APB registers in ``shift`` (hold), the unbuffered ``scan_mode`` and ``bist_mode`` nets (slew and a
port buffer), port skew on six port registers, IR drop at the histogram banks, and 178 registers of
``u_dct_col.odd_half`` that the ``rtl`` check finds different from the RTL although ``equiv`` and ``gatesim`` pass.

The project's own checks on this database all pass::

    FLOORPLAN CHECK PASS (0 failed)
    SLVT CHECK PASS      1073 of 86190 cells, 1.2% (limit 32%)
    SCAN SHIFT PASS      (0 of 16 chains failed), 938 and 939 flip-flops
    XCHECK PASS          (0 of 8 control outputs unknown after reset)

Figures: die 418.77 x 139.59 um (58,456 um2), cell area 12,869 um2, 73,788 cells after synthesis, wire length
587,034 um, power 138.1 mW at the workload (estimate, typical-only macro views).
