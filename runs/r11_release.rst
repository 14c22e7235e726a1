r11: release run
================

Run r11 is ``make signoff`` from a clean checkout of commit e1db34b, which holds the flow of run r10
(``runs/r10_route_slew.rst``) and the views that r10 built.

Run
---

``make signoff NUM_CORES=8 JOBS=11 SIGNOFF_ARGS="--record --release"`` ran from a fresh clone of commit e1db34b with
an empty ``build/``. The flow, the hand-off and the project's own checks (floorplan, SLVT share, scan shift,
four-state reset, clock report) passed in 143 minutes (route 6,048 s). The sign-off command then stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``--record`` and ``--release`` cannot be given together. The sign-off step of ``make signoff``
(``scripts/signoff.sh``, own checks and ``signoff run``) was run again alone on the same build with
``SIGNOFF_ARGS=--record`` and ``JOBS=7``, in 30 minutes, and all five own checks passed again. Beside it, ``signoff
run signoff/slaney_bnr.toml --release -j 6`` ran with its own ``--out`` on the same build, from a checkout of commit
8eeaf37, which differs from e1db34b only in ``README.md``, ``doc/`` and ``runs/`` and whose ``runs/signoff.csv`` holds
run r10's figures.

Every stage gave what it gave in run r10. The repair after global route found 367 slew violations and inserted 460
buffers in 237 nets, the timing ECO wrote the same 47 swaps, and the final netlist, DEF and swap list have the same
SHA-256 as r10's. The SPEF differs only in its date line and the GDS in its time stamps. Global routing ended
without overflow and detailed routing with 0 violations.

The sign-off command gave::

    SIGNOFF PASS slaney_bnr: 29 passed; not applicable: frozen, antenna, levels, faults, record
    N/A   record       16 figures were written to runs/signoff.csv, not compared

and with ``--release``::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS slaney_bnr: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r11
   * - Setup, SS
     - +6.1 ps
   * - Hold, FF (every mode) / SS
     - +5.1 ps / +14.9 ps
   * - Slew, worst at SS / FF
     - 0.2987 ns / 0.2754 ns
   * - Port skew of ``clk``, SS
     - 39.8 ps
   * - Clock-pin slew, TT
     - 39.6 ps
   * - Static IR drop, VDD / VSS (estimate)
     - 1.60% / 1.74%
   * - Power at the workload (estimate)
     - 138.2 mW
   * - Placed cells
     - 86,705
   * - DRC, LVS, routing
     - clean

Not checked
-----------

The sign-off step ran a second time on the build of the first, not in the same ``make signoff`` invocation. The
release run took ``runs/signoff.csv`` from a later commit than e1db34b, since e1db34b's file held run r08's figures.

The ``runs/signoff.csv`` that the record run wrote equals the file committed from run r10, so it is not committed
again.
