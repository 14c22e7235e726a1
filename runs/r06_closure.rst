r06: the sign-off misses of r05 closed at their causes
======================================================

The flow was run by ``make signoff`` from a fresh clone of commit 01f8a76, with an empty ``build/``, at eight threads.
It batched one fix for each class of r05's misses:

.. list-table::
   :header-rows: 1

   * - Class
     - Cause in r05
     - Fix in r06
   * - Setup, -44.1 ps on 19 endpoints
     - The window select of the horizontal-edge filter: ``above_cr`` drove about 90 loads through two BUFx5
       (0.29 ns), then an 8:1 word select, the source case and a long wire into ``window_q``, against a capture clock
       46 ps earlier after pessimism removal.
     - The line buffer registers its held words from one-hot selects, the window is an AND-OR of registered one-hot
       selects, and the filter holds the beat one cycle more (latency 324 cycles). The ECO swaps what is left to SLVT.
   * - Hold in ``shift``, -490 ps on 122 endpoints
     - Chain links from ``clk`` flip-flops into ``pclk`` flip-flops, which ``shift`` clocks from ``clk`` through the
       test clock multiplexer behind 20 delay buffers that the tree builder put on its ``clk`` input.
     - ``clk`` flip-flops first and ``pclk`` flip-flops last in each chain, with a lock-up latch between, and the
       multiplexer's ``clk`` input hung on the tree level that balances the ``pclk`` registers with the ``clk``
       registers.
   * - Hold in ``func`` and ``bist``, -0.25 ps at FF
     - The flow repairs hold on estimated wires; the routed clock skew between two leaves (75 ps) left one path short.
     - The ECO stage repairs on the extracted wires, as sign-off reads them.
   * - Slew on ``scan_mode`` and ``bist_mode``, no port buffer on ``bist_mode``
     - The flow held both by case analysis, so neither ``buffer_ports`` nor ``repair_design`` touched them.
     - The flow holds only the multiplexer's own select pins, so both nets are buffered and repaired.
   * - ``scan_en`` untimed
     - Held by case analysis in all three modes.
     - Timed in ``shift`` at 100 MHz with the scan ports' 0 to 2 ns budget.
   * - Port skew, 56.4 ps on 6 registers
     - Six ``u_qest.window`` registers on a gated leaf that arrives 56 ps early.
     - ``cts.tcl`` moves far port flip-flops to nearer leaves and gives early gated ones buffers of their own.
   * - Clock slew 62.7 ps at TT on 6 pins
     - A leaf BUFx12 driving 12 sinks over 58 um.
     - Leaves over 40 um of sinks get BUFx16f.
   * - IR drop, VDD 5.13%, VSS 3.97%
     - The register files' M4 pins reached the grid through one or two 0.12 um M5 straps, and the M8 and M9 straps
       stood 21.6 um apart.
     - Macro grids with their own M5 to M7 straps, M8 and M9 at 5.4 um, M6 to M8 to the core's edges.
   * - ``rtl``, 178 registers
     - Synthesis widened the ``odd_half`` memories and recoded the binary window selects one-hot under the same
       names, so the check paired the wrong registers.
     - ``odd_half`` packed, and the window selects one-hot in the RTL.

Run
---

``make signoff`` was started at eight threads from a fresh clone of commit 01f8a76 with an empty ``build/``. It stopped
in the clock-tree step::

    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    [INFO DPL-0035]  clkbuf_6_54__f_clk_regs
    [INFO DPL-0035]  clkload28
    [ERROR DPL-0036] Detailed placement failed.

The tree builder had put a buffer whose sinks lie in the channels on both sides of a line-buffer pair over the
abutting backs of ``u_lbuf_y1`` and its neighbour, at the north edge. The nearest row lay 84 um below and the
nearest channel row 41 um aside, beyond the legalizer's default reach of 500 sites and 100 rows. Commit bd05417 lets
the tree's legalization reach 1,000 sites sideways, and the run resumed in the same clone, where synthesis,
floorplan and placement were up to date by content.

Placement (floorplan check and the flow's own IR estimate at the sign-off's sources)::

    Floorplan: 30642 um2 of cells and macros, core 412.29 x 137.43 um, 54.1% utilization
    [INFO FLW-0905] IR drop VDD 1.05 % (limit 3), 7.4 mV at u_dct_bank2.u_macro (123.3640, 124.4160)
    [INFO FLW-0905] IR drop VSS 1.07 % (limit 3), 7.5 mV at u_dct_bank3.u_macro (141.7960, 124.4160)

Clock tree::

    Clock tree: port registers of clk from 486.3 to 605.7 ps around a mean of 554.4 ps at the slow corner
    Clock tree: in shift mode the pclk registers arrive at about 305.8 ps, the free clk registers at 304.5 ps,
      fast corner
    final |  18 |  81 |  0 | +2.7% |  5.077 |  0.000 | u_qest.addend[0]$_DFF_P_/SI   (hold repair, 81 buffers)

Global route had no overflow (16.07% of the resources used) and its repair ended with setup at +0.030 ps and hold
at +15.0 ps (221 hold buffers). Detailed route took 84 minutes at eight threads (peak 39.0 GB) and went from 28,890
violations through 3,678, 2,393, 64 and 12 to 0.

The ECO stage first ran with a fault: it walked each path's pins from the capture end and took the launching clock
tree for data, so it swapped clock buffers to SLVT. Setup went from -15.47 to +13.42 ps, but hold from -2.49 to
-23.73 ps on 110 endpoints (``u_core_regs.g_wmat[3].entry[4]/SI``, launched through twelve
``BUFx12_ASAP7_75t_SL``). Commit 5ba1d07 keeps the swaps to the cells between a path's two registers, and the run
resumed from the ECO stage::

    ECO before:  worst slack max -15.47, tns max -58.40, worst slack min -2.49
    ECO: setup round 1, 8 endpoints under 5.0 ps, 63 cells to SLVT
    ECO: 23 cells slowed by a flavour for hold
    ECO: 0 endpoints still miss hold
    ECO after:   worst slack max 9.31, tns max 0.00, worst slack min 5.46

Finishing, hand-off and the project's own checks passed (floorplan, SLVT share, scan shift through all 16 chains,
four-state reset, clock report). The sign-off command, on 11 threads::

    SIGNOFF FAIL slaney_bnr (not signed off): 19 passed; failed: structure, crossings, routing, ir, drc, lvs, slack,
    clocks, rebuilt, record; open: electrical
    setup_slack_func_SS_ns 0.009313    hold_slack_func_FF_ns 0.005458    hold_slack_shift_TT_ns -0.023618
    drop/VDD: 1.597 % (at most 3), 11.2 mV at macro_clkbuf_u_dct_bank2_u_macro (129.978, 136.35)
    drop/VSS: 1.7449 % (at most 3), 12.2 mV at macro_clkbuf_u_dct_bank2_u_macro (129.978, 136.08)
    port_skew/func/SS/clk: 0.040475 ns (at most 0.05), 0 of 116 port registers over
    slew/func/TT: 35.012 ps (at most 60), 0 of 15302 pins over
    routing: Min_Area/M2 30910, Corner_Spacing/M3 5691, ... (43,264 in all)

``ir``, ``slack`` and ``clocks`` failed on rows of the open-items list under which nothing failed any more, and
``rebuilt`` and ``record`` on the committed views and figures of run r05. ``structure`` and ``crossings`` failed
because the configuration's ``[[crossing]]`` and unread-input ``[[allow]]`` entries, with which r05 was signed off,
had never been committed; they are restored in f0a5cbc, together with r06's views, and the sign-off command was run
again on r06's build from that commit with ``--record`` (below).

.. list-table:: Before and after
   :header-rows: 1

   * - Item
     - r05
     - r06
   * - Setup, SS
     - -44.1 ps, 19 endpoints
     - +9.3 ps
   * - Hold, FF, ``func`` and ``bist``
     - -0.25 ps
     - +5.5 ps
   * - Hold, ``shift``
     - -490 ps, 122 endpoints
     - -23.6 ps, 11 to 13 endpoints (APB inputs)
   * - Slew (electrical), SS
     - 189 pins, worst 0.84 ns
     - 33 pins, worst 0.347 ns
   * - Port buffer on every input
     - ``bist_mode`` without
     - pass
   * - Port skew, SS
     - 56.4 ps
     - 40.5 ps
   * - Clock-pin slew, TT
     - 62.7 ps on 6 pins
     - 35.0 ps
   * - IR drop
     - VDD 5.13%, VSS 3.97%
     - VDD 1.60%, VSS 1.74% (flow's estimate at placement 1.05% and 1.07%)
   * - ``rtl``
     - 178 registers differ
     - pass
   * - Routing and DRC
     - clean
     - 43,264 router markers, 36,648 DRC markers
   * - Cells after synthesis
     - 73,788
     - 71,969
   * - Latency, interval, BIST
     - 323, 96, 5,128 cycles
     - 324, 96, 5,128 cycles

The routing and DRC markers were the new fault of this pass. The router had ended with 0 violations, and
``drt::check_drc`` on one 30 um window (x 100 to 130 um, y 40 to 70 um) showed where they came from::

    MARKERS 5_2_route 51
    MARKERS 5_3_fillcell 51
    MARKERS 5_4_eco 45572
    MARKERS 6_final 45572

The ECO stage had written its database after parasitic extraction, which rewrites the wires in memory and lost the
router's patches. Commit f94758e writes the ECO's swaps instead and applies them to the router's database in a
session of its own (``flow/eco_apply.tcl``): applied so to the same 86 swaps, the window counts 51.

``structure`` and ``crossings`` had failed because the configuration's ``[[crossing]]`` and unread-input
``[[allow]]`` entries, with which r05 was signed off, had never been committed. They are restored (f0a5cbc), with one
entry more for ``scan_out``, which chains 7 and 8 now reach from ``pclk`` registers (a907bfb).

A second pass of the tail then ran from commit 99f9220. The restored configuration had changed a file that the
placement stage hashed, which invalidated the stamps of placement and every later stage, so the tail was run by its
stage commands on the same databases: the ECO from ``5_3_fillcell.odb``, finishing, the views, the project's own
checks and the sign-off command with ``--record``. Commit 99f9220 takes the configuration out of the placement
stage's inputs, since the IR estimate there changes nothing in the database.

The second pass, on 11 threads::

    SIGNOFF FAIL slaney_bnr (not signed off): 24 passed; failed: crossings, drc, lvs; open: slack, electrical;
    not applicable: frozen, antenna, levels, faults, record
    fail qualified/u_apb_regs.req_addr: scan_out[9] takes u_apb_regs.req_wdata with no select, enable or clock gate
         that follows from a listed synchroniser out of pclk
    fail hold/shift/TT: -0.023618 ns, apb_addr[8] to u_apb_regs.req_addr[6]$_DFFE_PP_/D; 11 of 48942 endpoints miss
    fail slew/func/SS: 33 pins over; worst place9904/A 0.3469 ns (at most 0.32)

Routing, DRC and LVS pass with no marker, and ``drc`` and ``lvs`` failed only on the open-items rows of the first
pass, now removed. ``runs/signoff.csv`` is recorded from this pass. The project's own checks passed (floorplan at
the frozen die, SLVT share, scan shift through all 16 chains, four-state reset, clock report).

Still open, in ``signoff/pending``: the held request data of the register handshake reaches ``scan_out[9]`` at the
end of chain 9 (a crossing that only the test output sees), hold in ``shift`` on the APB inputs (-23.6 ps, whose
budget counts from the ``clk`` registers while ``shift`` clocks the ``pclk`` registers through the multiplexer), and
33 pins up to 27 ps over the slew limit.

Not checked in this run: the abstract comparison of the hand-off models (``runs/abstract_r05.rst`` is from r05).
