r07: shift-mode hold, slew and the chain-end crossing
=====================================================

Run r06 left three classes open. Run r07 batched one fix for each:

.. list-table::
   :header-rows: 1

   * - Class
     - Cause in r06
     - Fix in r07
   * - Hold in ``shift``, -23.6 ps at TT on 11 to 13 endpoints
     - The APB inputs into the ``pclk`` registers. In ``shift`` those registers take ``clk`` through the test clock
       multiplexer, and they arrived 57 ps after the mean of the ``clk`` registers at TT, from which the APB budget
       counts. The flow never saw it: its constraints clock the ``pclk`` registers from ``pclk`` alone. The
       request into the ``clk`` side's synchronizer also missed by 12 ps.
     - A stage after the clock tree (``make shift-hold``, ``flow/shift_hold.tcl``) loads the ``shift`` constraints in
       a session of its own and repairs hold on every path into, out of or between the ``pclk`` registers.
   * - Slew, 33 pins up to 0.347 ns at SS against 0.32
     - Drivers sized on estimated wires: a NAND2x1 with 6 loads over 45 um, a BUFx6f with 88 loads, an INVx1 across
       79 um into a clock gate's enable and an HB4xp67 hold buffer.
     - ``repair_design`` works 15% inside the slew and load limits (``SLEW_MARGIN``, ``CAP_MARGIN``).
   * - Crossing into ``scan_out[9]``
     - Chain 9 ended on ``u_apb_regs.req_wdata[17]``. The static entry for chain ends named only ``apb_rdata``, and
       the qualified entry of the request data, which comes first, took the crossing.
     - The static entry for chain ends comes first and names every ``u_apb_regs`` register.

Run
---

``make signoff NUM_CORES=8 JOBS=11 SIGNOFF_ARGS=--record`` was started from a fresh clone of commit 13dca72 with an
empty ``build/`` and ran through in 157 minutes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - Synthesis
     - 118
   * - Floorplan
     - 59
   * - Global placement
     - 837
   * - Detailed placement and repair
     - 212
   * - Clock tree
     - 435
   * - Shift-mode hold
     - 59
   * - Global and detailed route
     - 5,779 (detailed route 83 minutes, 37.3 GB peak)
   * - ECO
     - 99
   * - Finishing
     - 279

The shift-hold stage found 55 endpoints under its 15 ps margin, the worst at -71.8 ps on ``u_apb_regs.req_addr[5]``
at the placement estimate, and inserted 90 hold buffers::

    Shift hold: 81 pclk registers, 15237 clk registers
    Shift hold before repair:
    worst slack min -71.78
    [INFO RSZ-0046] Found 55 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 90 hold buffers.
    Shift hold after repair:
    worst slack min 15.21

Detailed routing ended with 0 violations. The ECO took 20 cells to SLVT for setup and slowed 15 for hold, from
+2.18 to +8.89 ps of setup and from -4.15 to +2.92 ps of hold in its own analysis.

The sign-off command gave::

    SIGNOFF FAIL slaney_bnr (not signed off): 27 passed; failed: electrical, rebuilt; not applicable: frozen,
    antenna, levels, faults, record

Every own check passed (floorplan, SLVT share, scan shift of 16 chains, reset to known outputs, clock report).
``rebuilt`` failed because ``views/`` still held the views of run r06, as the first pass of every run does.
``electrical`` failed on slew:

    slew/func/SS fail 73 pins over; worst _087221_/A1 0.4246 ns (at most 0.32)
    slew/func/TT fail 46 pins over; worst _087221_/A1 0.3963 ns (at most 0.32)
    slew/func/FF fail 46 pins over; worst _087221_/A1 0.4047 ns (at most 0.32)

Slew in r07
-----------

The margin moved the misses to other nets. At SS, 64 of the 73 pins are AOI21x1 inputs on one net of the
``u_mbist.bist_en`` tree, driven by a BUFx5 (``place11193``) with 77 loads in a 6.4 x 21.6 um box. Its load is
73 to 94 fF, of which 17 fF is wire. The driver's own output slew is 258 ps at SS, inside the margin that placement
repaired to, and the wires add up to 167 ps more at the far pins, which the placement estimate does not show. The
other 9 pins are on the nets of three HB4xp67 hold buffers (each output and its two loads, over about 42 um).
Swapping all four drivers to SLVT left 54 pins over, the worst at 0.402 ns, so a flavour swap is not enough.

A routing step was tried in the ECO stage (commit 0b3a3d3, kept on branch ``eco-route``). The analysis on the
extracted wires listed each net over 95% of the limit (304 ps), 12 nets, and a second session read the swapped
database without extraction, put a BUFx4f beside the driver of each of the ten nets with few loads and one at the
centre of each group of up to 24 loads on the two nets with 77 and 85 loads, 18 buffers in all, kept every other
cell in place, removed the wires of the changed nets and routed again. Detailed routing did not converge::

    [INFO DRT-0199]   Number of violations = 990.     (first pass, 20 minutes)
    [INFO DRT-0199]   Number of violations = 776.     (second pass, 20 minutes)

The violations spread over the whole die, not only around the new buffers, and the run was stopped in its third
pass. A trial of the same step on a copy of the database had shown the same growth in its first pass (858). The
step was taken back out (commit 2b5089e), so that the flow is again that of 13dca72.

Slew attempts
-------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result at SS
   * - Run r06: the flow's repair on estimated wires, no margin
     - 33 pins over, worst 0.347 ns
   * - Run r07: repair 15% inside the limits at placement and global route
     - 73 pins over, worst 0.425 ns, on other nets
   * - Drivers of r07's four worst nets swapped to SLVT (analysis only)
     - 54 pins over, worst 0.402 ns
   * - New buffers on r07's 12 nets over 304 ps, rerouted in the ECO stage
     - not routed: 776 violations after two passes

The miss stays open in ``signoff/pending``. The cause is known: the placement estimate misses the resistance of
the wires of high-fanout nets in the wrapper's BIST multiplexers, so repair stops short at placement and global
route. A fanout limit in the flow's constraints (``set_max_fanout``), which would split such nets before the tree,
is the next step. It needs a run from placement. A trial on branch ``fanout`` (commit 927083d, ``set_max_fanout 32`` in
the flow's constraints), run to detailed placement at eight threads, left no signal net over 32 loads, against 603
in r07, for 507 more buffers (79,654 instances before the tree, against 79,147). Its slew after routing is not known.

Second pass
-----------

With the views of r07 committed in ``views/`` and the flow of 13dca72 (commit 2b5089e), ``make signoff`` was run
again in the same checkout and ``build/``. The ECO and finishing stages ran again, since the routing step had
invalidated them, and the hand-off views, the own checks and the sign-off command followed.

It gave::

    SIGNOFF OPEN slaney_bnr (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, levels,
    faults, record

The ECO and finishing stages had the same input hashes as in the first pass, and every figure came out the same,
so their results are those of the first pass. ``rebuilt`` passed on the committed views. The mutation check, which
now ran with the DCT bank check in the macro model, caught 30 of 30 of the general draw and 17 of 20 in control
logic. ``runs/signoff.csv`` is recorded from this pass.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - Setup, worst (SS)
     - +9.3 ps
     - +8.9 ps
   * - Hold in ``func`` and ``bist`` (FF)
     - +5.5 ps
     - +2.9 ps
   * - Hold in ``shift``
     - -23.6 ps (TT), 11 to 13 endpoints
     - +4.1 ps (SS), +9.0 ps (TT), +2.9 ps (FF)
   * - Slew over 0.32 ns (SS)
     - 33 pins, worst 0.347 ns
     - 73 pins, worst 0.425 ns
   * - Crossings
     - one unlisted, into ``scan_out[9]``
     - all 3,453 listed
   * - Port skew (SS)
     - 40.5 ps
     - 42.9 ps
   * - IR drop, VDD and VSS
     - 1.60%, 1.74%
     - 1.56%, 1.71%
   * - Placed cells
     - 84,236
     - 84,111
   * - Mutants caught
     - 29 of 30, 17 of 20
     - 30 of 30, 17 of 20
   * - Sign-off
     - FAIL, 24 passed
     - OPEN, 28 passed, slew open

Not checked: the routing ECO step was not carried to a routed result, and the flavour swap of slew drivers was
analysed on r07's database but not routed or signed off.
