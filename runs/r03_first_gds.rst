r03: first pass to GDS and the first full sign-off
==================================================

The RTL of commit 4529b32 (before the registered pixel inputs, without scan) went through every stage to GDS on 8
threads, with the macro clock branches, the HB delay cells freed for hold repair from the tree on, a BUFx12 tree with
clock wires estimated on M5, and the M8 and M9 resistances set for the final report. Then ``signoff run`` ran in full
on the routed database. It decided the clock-gate balancing, the buffering of the test pins, the crossing and
allowance entries of the configuration, and the power-grid work that is still open.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Cells
     - Cell area (um2)
   * - Placement
     - -120.6
     - -8,882
     - -17.1
     -
     - 73,157
     - 10,232
   * - Clock tree
     - -139.5
     - -7,938
     - +14.8
     -
     - 82,264
     - 11,387
   * - Global route
     - -137.7
     - -7,083
     - +1.0
     - 0
     - 82,624
     - 11,426
   * - Routed, sign-off
     - -75.0
     - -3,620
     - -11.5 (fast)
     - 0 router markers
     - 82,624
     - 11,426

Detailed route took 76 minutes (peak 31.7 GB) and went from 20,852 violations after its first iteration to 0. The
sign-off took 22 minutes::

    SIGNOFF FAIL: 21 passed (lock, design, bench, coverage, mutants, gatesim, size, equiv, placement, macros,
    grid, routing, power, drc, lvs, corners, parasitics, sdc, constrained, exceptions, goals)
    setup/func/SS  -0.075005 ns, u_qest.window[684]$_DFF_P_/QN to u_qest.g_scorer[0].u_scorer.part[10]$_DFF_P_/D;
                   83 of 18023 endpoints miss, by 3.62 ns in all
    hold/func/FF   -0.011508 ns, u_pixel.u_filter_v.stage1_pass[69] to stage2_pass[69]
    drop/VDD       4.9506 % (at most 3), 34.7 mV at u_hist_bank3.u_macro (111.844, 15.024)
    slew/func/SS   265 pins over; worst u_pixel.u_linebuf.g_line[2].u_cr_gate.u_icg/SE 2.837 ns (at most 0.32)

Diagnosis and fixes:

* Hold and setup. The tree builder left the 6,608 clock-gated registers 47 ps ahead of the 8,422 free ones at the
  fast corner (298.5 against 345.7 ps). Repair then put 6,421 HB4xp67 hold cells on paths from the gated line and
  filter registers, two of which pushed the estimator's scorer paths to -75 ps. ``flow/cts.tcl`` now puts a chain of
  BUFx12 at the root of the clock-gate tree until both means agree (r05: 271.6 and 273.7 ps).
* Slew. ``scan_en``, ``scan_mode`` and ``bist_mode`` were never buffered, since the flow's SDC held them by case
  analysis. The flow now reads ``constraints/flow.sdc``, which leaves ``scan_en`` free.
* Shift-mode hold (-425 ps on 76 to 88 endpoints). In ``shift`` the APB registers are clocked from ``clk`` through
  the test clock multiplexer, behind 14 delay buffers that the tree builder added, about 900 ps against a mean of
  476 ps. Not fixed yet.
* Port skew. ``u_resets.u_core_reset_sync.rst_n_out`` is clocked 53.9 ps after the mean (limit 50). Not fixed yet.
* IR drop. The feed points are not the limit: the worst nodes sit on the histogram and DCT banks' supply pins and in
  the top rows between the DCT banks, where the M6 and M7 straps stop 4.6 um short of the core's top edge and the
  last M8 VDD strap lies at y = 114 um. The sign-off power is 137.1 mW, of which 107.7 mW is the macros': the kit's
  macro views carry 2.7 to 5.4 mW of their own at the workload, and the specification's figures are added to them.
  Not fixed yet.
* ``structure``, ``crossings`` and ``rtl`` failed on configuration and version: no ``[[allow]]`` for the ignored APB
  bits, no ``[[crossing]]`` entries (both added after this run), and RTL newer than the netlist.

Figures: die 412.29 x 137.43 um, utilization 56.4% with taps, wire length 497,310 um, power 137.1 mW (typical
corner, workload), clock insertion 299 ps fast and 508 ps slow, skew 103 and 170 ps, macro leads 55 to 90 ps at the
fast corner. Not checked in this run: scan (none in this netlist), the scan shift simulation.
