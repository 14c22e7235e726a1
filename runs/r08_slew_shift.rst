r08: slew by a fanout limit, and shift-mode hold on the routed wires
===================================================================

Run r07 left slew open. Run r08 batched two fixes for it:

.. list-table::
   :header-rows: 1

   * - Class
     - Cause in r07
     - Fix in r08
   * - Slew, 73 pins up to 0.425 ns at SS against 0.32
     - 64 pins on one BUFx5 net of 77 AOI21 loads in the ``u_mbist.bist_en`` tree. The routed wires added 167 ps to
       the driver's 258 ps, which neither the placement nor the global-route estimate showed.
     - ``set_max_fanout 32`` in the flow's constraints, so that repair splits such nets before the tree
       (``doc/plan.rst``, Electrical repair).
   * - Slew on 9 pins of three HB4xp67 hold-buffer nets (about 42 um each)
     - Hold buffers sized on estimated wires
     - The timing ECO's SLVT swap of slew drivers, taken out before r07, returns, judged one driver at a time.

Run
---

``make signoff NUM_CORES=8 JOBS=11 SIGNOFF_ARGS=--record`` was started from a fresh clone of commit 1992c97 with an
empty ``build/`` and ran through in 164 minutes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - Synthesis
     - 138
   * - Floorplan
     - 71
   * - Global placement
     - 467
   * - Detailed placement and repair
     - 241
   * - Clock tree
     - 535
   * - Shift-mode hold
     - 63
   * - Global and detailed route
     - 6,398 (global route 727, detailed route 94 minutes, 39.1 GB peak)
   * - ECO
     - 102
   * - Finishing
     - 293

After placement no signal net had more than 32 loads (603 in r07), for 79,654 instances against 79,147. Global
routing ended without overflow, with a worst setup slack of +0.018 ns at its estimate. Detailed routing ended with
0 violations after seven passes. The timing ECO took 60 cells to SLVT for setup and slowed 3 for hold, and its slew
step took 10 drivers to SLVT, which left 8 pins over 304 ps (5% inside the limit), the worst at 310 ps::

    ECO: slew round 1, 36 pins over 304 ps, 10 of 10 drivers to SLVT
    ECO: 10 drivers swapped to SLVT for slew, 8 pins still over 304 ps
    ECO after:
    worst slack max 8.21
    worst slack min 5.80

The sign-off command gave::

    SIGNOFF FAIL slaney_bnr (not signed off): 26 passed; failed: slack, electrical, rebuilt; not applicable: frozen,
    antenna, levels, faults, record

``electrical`` failed only because slew had closed and its pending row was still listed::

    pending/slew/* fail nothing fails under the pending row slaney_bnr:electrical:slew/*: remove the row

``rebuilt`` failed because ``views/`` held the views of run r07. ``slack`` failed on hold in ``shift``::

    hold/shift/SS fail -0.037952 ns (at least 0), apb_addr[2] to u_apb_regs.req_addr[0]$_DFFE_PP_/D; 4 of 48942 endpoints miss
    hold/shift/TT fail -0.033953 ns (at least 0), apb_addr[2] to u_apb_regs.req_addr[0]$_DFFE_PP_/D; 4 of 48942 endpoints miss
    hold/shift/FF fail -0.034145 ns (at least 0), apb_addr[2] to u_apb_regs.req_addr[0]$_DFFE_PP_/D; 26 of 48942 endpoints miss

Shift-mode hold in r08
----------------------

Every failing endpoint is an APB input into a ``pclk`` register. In ``shift`` those inputs count from the ``clk``
register nearest the mean clock arrival (``at_mean_arrival`` in the shift constraints). Sign-off loads one corner at
a time and took ``u_pixel.u_linebuf.g_line[2].chroma_low[93]``, clocked at 0.442 ns at SS. The flow's sessions load
both corners, and the register nearest both means was ``u_lbuf_y0.wdata_q[0]``, clocked at 0.501 ns at SS. With the
``pclk`` register clocked at 0.541 ns, the flow's two-corner session on the routed, extracted database read +20.7 ps
on ``apb_addr[2]`` into ``u_apb_regs.req_addr[0]`` at SS, where sign-off read -38.0 ps. The shift-hold stage after
the tree repairs in the same kind of session, so its 15 ps of margin stood against another reference than
sign-off's. With the same stage, run r07 met hold in ``shift`` by 4.1 ps at SS.

Swapping the four delay buffers ahead of the test clock multiplexer and the multiplexer to SLVT, which speeds up only
the ``shift`` clock of the ``pclk`` registers, was tried in an analysis session at each corner. It brought the worst
to -6.0 ps at SS and -23.8 ps at FF, not enough.

A stage after the timing ECO (``make eco-shift``, ``flow/eco_shift.tcl``, commits 4aa4245 to 0b223fa) loaded the
shift constraints at the fast corner alone, where the reference is sign-off's, read the wires that the timing ECO
extracted, repaired hold on the ``pclk`` registers' paths with delay cells, and routed the nets of every new cell
again by incremental global and detailed routing. That session read -23.7 ps at FF where sign-off read -34.1 ps.
The two reports differ in the clock arrivals from the ``clk`` port on, so the stage repaired to 25 ps.

The stage ran on run r08's routed database in r08's clone, at eight threads. Its session found 78 endpoints under
25 ps, the worst at -23.7 ps, and repair inserted 65 HB4xp67 delay cells (72 cells new or resized in all, 144 nets
to route again)::

    ECO shift: 81 pclk registers, 15237 clk registers
    ECO shift before repair:
    worst slack min -23.70
    [INFO RSZ-0046] Found 78 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 65 hold buffers.

Its detailed route was tried three ways:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Outcome
   * - Nets of the new cells routed again
     - Stopped 19 minutes in, at 90% of the first pass with 700 violations, with
       ``[ERROR DRT-1231] Pin u_core_regs.g_wmat\[3\].entry\[6\]$_DFF_P_/SE does not have access point``
   * - New cells a site clear of their neighbours, and the nets of their row neighbours (219 more) routed again
     - The same error on the same pin, at 80% of the first pass with 769 violations
   * - New cells a site clear, and the pins' access points found again (``pin_access``) before detailed routing
     - The same error on the same pin, at 80% of the first pass with 688 violations

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r07
     - r08
   * - Slew over 0.32 ns (SS)
     - 73 pins, worst 0.425 ns
     - none
   * - Setup, SS
     - +8.9 ps
     - +8.2 ps
   * - Hold in ``func`` and ``bist``, FF
     - +2.9 ps
     - +5.8 ps
   * - Hold in ``shift``
     - +4.1 ps (SS), +2.9 ps (FF)
     - -38.0 ps (SS), -34.1 ps (FF)
   * - Placed cells
     - 84,111
     - 86,097
   * - Utilization
     - 57.1%
     - 57.4%
   * - Port skew, SS
     - 42.9 ps
     - 40.2 ps
   * - Clock-pin slew, TT
     - 43.3 ps
     - 40.5 ps
   * - IR drop
     - VDD 1.56%, VSS 1.71%
     - VDD 1.60%, VSS 1.74%
   * - Power at the workload
     - 138.1 mW
     - 138.2 mW
   * - Sign-off
     - OPEN, 28 passed, slew open (second pass)
     - FAIL, 26 passed, failed slack, electrical (the slew row left in ``signoff/pending``) and rebuilt

Each first pass took about 20 minutes at eight threads over the whole die, though only the new cells' nets (and in
the second try their neighbours') had lost their wires. The stage was taken out of the flow again, so that the flow is the one that ran r08. Why the
router finds no access point on that one SE pin was not found: the new cells' positions next to it were not read.

Next
----

The shift-hold stage after the tree repaired against the two-corner reference. Since commit 7930447 it loads the
``shift`` constraints at the fast corner alone, where the reference is sign-off's, and repairs to 30 ps, a margin
that covers the 10.4 ps by which the flow's extraction reads this hold better than sign-off's and the step from the
placement estimate to the routed wires. On r08's tree it then found 117 endpoints under the margin, the worst at
-33.4 ps (-22.4 ps with both corners loaded), and inserted 128 hold buffers::

    Shift hold: 81 pclk registers, 15237 clk registers
    Shift hold before repair:
    worst slack min -33.40
    [INFO RSZ-0046] Found 117 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 128 hold buffers.
    Shift hold after repair:
    worst slack min 30.42

Not checked
-----------

The views of r08 were committed after its sign-off, which compared r07's. ``signoff run --only rebuilt`` was run
again alone against r08's ``build/handoff/`` with r08's views in ``views/``, and passed (5 of 5). No second pass of
the whole sign-off was run. CI (``.ci/run``) passed at commit 8383cda, after the record, in 762 s.
