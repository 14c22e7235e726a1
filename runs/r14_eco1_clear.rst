Run r14: the port registers' clear taken at the reset synchronizer
===================================================================

Run r14 repeated functional ECO 1 (the plan, Functional ECO 1) on run r11's routed database with the ECO stage of
commit a9fe78a, and signed off the result with release 1.1's configuration and ``--record``. It ran in run r11's
checkout and build with eight threads. The stage file differed from the committed one only by the two comment lines
above the clear inverter's name, which were added while the run went on.

Cause
-----

OpenSTA passes no edge through a flip-flop's clear-to-output arc unless told to, so neither the sign-off nor the
flow had timed the path from ``rst_n`` to ``s_axis_tready`` and ``m_axis_tvalid``. The design review left it open
(ER-9). Timed with those arcs enabled against the 1 ns bound that ``constraints/func.sdc`` puts on ``rst_n``, less
the output delays of 400 ps and 450 ps, run r12's layout missed at SS::

    Startpoint: rst_n (input port)
    Endpoint: m_axis_tvalid (output port clocked by clk)
      99.8 ^ u_resets.u_core_reset_sync.rst_n_out$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
     387.4 v _066167_/Y (INVx1_ASAP7_75t_R)
     723.1 v u_pixel.u_axis_out.port_tvalid$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L)
     858.0 v m_axis_tvalid (out)
    -308.0   slack (VIOLATED)

The cone copy joins a port register's clear at the source of the D net of the core-in-reset synchronizer, which is
an inverter at the end of four buffers of the synchronized reset's tree. Repair then put ten buffers on that net,
nine of them on the way to the south pin. Release 1.0's output gates took the same signal after one or two buffers
of the tree.

Fix
---

The ECO stage now drives both clears from a new inverter (``eco1_port_clear_driver0``) placed at the synchronizer,
whose input is the synchronizer's own output net, ahead of its buffer tree. ``scripts/reset_assert.tcl`` times the
two paths at SS and FF, and ``make signoff`` fails on a negative slack or a missing path, in both releases. It fails
on run r12's database and passes on run r11's.

The first try of this run stopped in the own check ``scan-shift``, whose Verilator compile refused the final netlist,
since the inverter and its net had the same name. The inverter is now named apart from its net. That try's layout had
met the bound too (296.5 ps and 316.9 ps at SS). The stage was run again in full.

Result
------

.. code-block:: text

    ECO: 2 clears driven by eco1_port_clear_driver0 beside u_resets.u_core_reset_sync.rst_n_out$_DFF_PN0_
    ECO: removed _117522_ NOR2x1_ASAP7_75t_R
    ECO: removed place11138 BUFx2_ASAP7_75t_L
    ECO: removed _117514_ NOR2x1_ASAP7_75t_R
    ECO: repair added eco1_wire25460 (BUFx4f_ASAP7_75t_L)
    ECO: repair added eco1_wire25462 (BUFx6f_ASAP7_75t_L)
    ECO: repair added eco1_wire25461 (BUFx3_ASAP7_75t_L)
    ECO: repair added eco1_wire25463 (BUFx6f_ASAP7_75t_L)
    ECO: 140954 fillers, 140936 put back, 18 places refilled with 23 fillers
    signoff: 10 passed, 0 failed
    SIGNOFF PASS slaney_bnr_eco1: 30 passed; not applicable: antenna, levels, faults, record

``make handoff-eco1`` took 45 minutes (``eco1-route`` 2,018 s, with detailed routing at 311, 12, 1 and 0 markers,
and ``eco1-final`` 326 s), and the sign-off 38 minutes. Repair put four buffers on the two long nets where run r12
needed 13, and repair sized the new inverter up to INVx4. Sign-off's ``frozen`` check counted ``cells_added`` 11,
``cells_removed`` 3, ``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 305, with the same five
exceptions as before. Every own check passed: floorplan, SLVT share, scan shift through all 16 chains, four-state
reset, clock report, reset assertion at SS and FF, the abstract comparison at 30 ps and the proof.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run r11)
     - Run r12
     - Run r14
   * - ``rst_n`` to ``s_axis_tready`` falling, SS / FF (ps, at most 600)
     - 396.1 / 204.9
     - 677.0 / 350.0
     - 336.7 / 176.7
   * - ``rst_n`` to ``m_axis_tvalid`` falling, SS / FF (ps, at most 550)
     - 292.8 / 158.4
     - 858.0 / 446.3
     - 359.9 / 194.1
   * - Earliest change before the model arc, ``s_axis_tready``, SS / FF (ps)
     - 120.8 / 69.1
     - 17.7 / 9.5
     - 17.7 / 9.5
   * - Earliest change before the model arc, ``m_axis_tvalid``, SS / FF (ps)
     - 61.7 / 42.8
     - 16.1 / 8.8
     - 16.1 / 8.8
   * - Largest of every output, SS (ps)
     - 120.8
     - 27.6 (``scan_out[11]``)
     - 27.6 (``scan_out[11]``)
   * - Setup slack (ps)
     - +6.1
     - +6.1
     - +6.1
   * - Hold slack, FF and SS (ps)
     - +5.1 and +14.9
     - +5.1 and +14.9
     - +5.2 and +14.9
   * - Port skew of ``clk``, SS (ps)
     - 39.8
     - 36.0
     - 36.0
   * - Worst slew, SS and FF (ns)
     - 0.2987 and 0.2754
     - 0.2987 and 0.2754
     - 0.2987 and 0.2754
   * - IR drop, VDD and VSS (estimate)
     - 1.60% and 1.74%
     - 1.60% and 1.74%
     - 1.60% and 1.74%
   * - Cells placed, cell area
     - 86,705, 13,047 um2
     - 86,721, 13,049 um2
     - 86,713, 13,049 um2

Release 1.0's reset assertion figures come from ``scripts/reset_assert.tcl`` run by hand on run r11's database and
SPEF, which run r16 repeated through the sign-off script, and run r12's from the same script on run r12's saved
database. The abstract comparison of this run is the
run record "Abstract against block timing at the ports, run r14".

The Liberty views moved by up to about 1.5 ps against run r12's, since the rerouted nets differ. The views in
``views/eco1/`` were copied from this run's build before its sign-off, so its ``rebuilt`` check compared them with
themselves. The figures that ``--release`` compares were recorded by this sign-off (``--record``) in
``runs/signoff.csv``. Timing, power and IR rest on the macros' typical-only views and are estimates.

Before this run, a ``make`` in another build whose release 1.0 results folder was a link to run r11's deleted
run r11's ``1_synth.odb`` and stage stamps. ``1_synth.odb`` was rewritten from run r11's netlist by the flow's own
``do-1_synth`` step, and the stamps were computed again from the unchanged inputs. Each equals the one that run
r11's log prints, so every stage of release 1.0 was up to date in this run. A release run of commit 786d20b was
also started, and stopped after 15 minutes once the miss above was found.

Not done in this run: release 1.1's release run, one ``make signoff`` from a clean checkout that rebuilds release 1.0
and then the ECO, and ``signoff run signoff/slaney_bnr_eco1.toml --release`` on that build.

Run r15 then ran ``make handoff-eco1`` in the same checkout and build with the stage of commit c5613aa, which reads
the cone file and the router's marker report through closed file handles and looks up each output's cone net once.
Every other stage was up to date, ``eco1-route`` took 2,215 s and ``eco1-final`` 394 s, and its ``5_route.odb``,
``6_final.odb``, final DEF and netlist, LEF and four Liberty views are byte for byte equal to run r14's. Run r15 ran
no sign-off.
