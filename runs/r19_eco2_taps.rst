Run r19: functional ECO 2 with the release's nets tapped
========================================================

Run r19 laid out functional ECO 2 again on run r17's routed database of release 1.0, at eight threads, with the
mends of run r18's failures (``runs/r18_eco2.rst``), and signed it off with release 1.1's configuration and
``--record``.

Fix
---

The ECO stage taps each net of release 1.0 that new cells load through a buffer of its own, placed at the net's
driver, so that the release's paths see one more pin and not the new cones' wires. That also puts a buffer between
the ``bist_mode`` input buffer and the synchronizer's first stage. The synchronizer's crossing entry names only the
first stage as the crossing's end; with that alone, ``signoff run --only crossings`` passed on run r18's layout.

.. code-block:: text

    ECO: 145 nets of the release tapped by a buffer beside their drivers
    ECO after repair, placement estimate:
    u_dct_col.even_sum[2][19]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1505.30 1586.81  -81.52 (VIOLATED)
    ECO: 1630 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

At the placement estimate the sequencer's endpoints, which were the worst at -99 ps in run r18's stage, no longer
appear among the five worst. The five worst are paths of the DCT and the estimator that the ECO does not touch, and
that the same estimate puts at -81 ps in run r18's stage too, since it reads the release's routed nets with placement
wire loads.

The stage, as committed at 3402b7f, filled the removed cells' places with ``filler_placement`` after putting the
fillers back, and stopped there after a clean detailed route (DPL-0033): ``filler_placement`` ignores fillers that
are already placed and put its own over them. The fill now runs in a stage of its own, ``eco2-fill`` (commit
e197416), which fills every empty site of the routed database with ``filler_placement``, as the flow's own fill step
does. Commit e197416's ``flow/eco2.tcl`` differs from the one that routed only after the routed database is written,
where it prints the counts and stops, so its stamp was written for the routed database of this run without routing
it again, and ``eco2-fill`` and ``eco2-final`` ran from there:

.. code-block:: text

    [INFO DPL-0001] Placed 140861 filler instances.
    ECO fill: 383 cells added and 37 removed against the start
    stage eco2-fill: done in 18 s
    stage eco2-final: done in 260 s

The 383 added cells are the 4 new registers, 223 copied gates, 145 tap buffers, the clear inverter and 10 buffers
from repair. The views were written by the sessions of ``make handoff-views``, the two functional sessions side by
side and the rest one at a time, since two sessions side by side overwrite each other's working copy of a Liberty
file.

Result
------

The sign-off took 35 minutes and gave ``SIGNOFF PASS slaney_bnr_eco2: 30 passed; not applicable: antenna, levels,
faults, record``, and its ``--record`` wrote the figures into ``runs/signoff.csv``. Every own check passed but the
listed size miss (``signoff: 11 passed, 1 open, 0 failed``): floorplan, SLVT share, scan shift through all 16 chains,
four-state reset, clock report, reset assertion at SS and FF, the abstract comparison, the port-register proof and the
crossing check. Sign-off's ``frozen`` counted ``cells_added`` 383, ``cells_removed`` 37, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 1,765, within the listed exceptions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (runs r11 and r17)
     - Run r18
     - Run r19
   * - Setup, worst (ps)
     - +6.1
     - -53.3 (6 endpoints)
     - +6.1
   * - Hold at FF, ``func`` (ps)
     - +5.1
     - +3.4
     - +4.2
   * - Hold at SS, ``shift`` (ps)
     - +14.9
     - -7.1 (``bist_mode``)
     - +14.9
   * - Port skew at SS (ps, at most 50)
     - 39.8
     - 35.7
     - 36.1
   * - Earliest change before the model arc, ``s_axis_tready`` / ``m_axis_tvalid`` at SS (ps, at most 30)
     - 120.8 / 61.7
     - 17.8 / 16.1
     - 17.7 / 16.1
   * - Largest of the other outputs at SS (ps)
     - 27.6
     - 27.6
     - 27.6
   * - ``rst_n`` to ``s_axis_tready`` / ``m_axis_tvalid`` falling at SS (ps, at most 600 / 550)
     - 396.1 / 292.8
     - 333.6 / 351.0
     - 335.7 / 358.4
   * - LVS wells, crossings
     - clean
     - 1 n-well without a tap, 1 entry failed
     - clean

The abstract comparison is in ``runs/abstract_r19.rst``. Power reads 138.2 mW and the static drop 1.60% and 1.74%,
as in release 1.0, and the worst slew 0.2987 ns at SS. The synthesized netlist has 72,035 cells.

Run r20 ran ``make eco2`` again with the stage of commit 724205b, whose new drivers share one procedure, on the same
database and build. It rerouted the same 1,630 nets and wrote ``5_2_eco2_route.odb``, ``eco2.txt`` and
``6_final.odb`` byte for byte equal to this run's, without a sign-off.

Not done in this run: the release run, which rebuilds release 1.0 and then both ECO stages from a clean checkout and
compares ``views/eco2`` with a rebuild. The views committed from this run were compared with themselves.
