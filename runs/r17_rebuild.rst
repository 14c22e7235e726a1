Run r17: release 1.0 rebuilt on a new machine
=============================================

The build folder of runs r11 to r16 did not survive a change of machine, and functional ECO 2 starts from release
1.0's routed database. Run r17 rebuilt release 1.0 to GDS with ``make final`` at eight threads, in a checkout of
commit a09cc96 with ``build/`` linked to an empty folder. Release 1.0's RTL, constraints, flow settings and stage
scripts at that commit are those of e1db34b.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synth
     - 147
   * - floorplan
     - 83
   * - gplace
     - 534
   * - place
     - 289
   * - cts
     - 610
   * - shift-hold
     - 49
   * - route
     - 6,805
   * - eco
     - 99
   * - final
     - 313

The whole flow took 8,929 s (2 h 29 min), of which detailed routing took most of the route stage, with 28,724
markers after its first pass and none after the seventh pass of the stubborn tiles. Run r11 took 6,048 s for the route
stage on the machine before. ``make handoff-views`` then wrote the LEF abstract and the four Liberty models, and each
equals its file in ``views/`` (run r10) byte for byte, so the rebuilt database is taken as release 1.0's.

``scripts/signoff.sh`` (release 1.0's half of ``make signoff``, without ``--record``) then ran on this database:

.. code-block:: text

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS slaney_bnr: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: OPEN size-cells (pending: 71,969 cells after synthesis in run r11 ...)
    signoff: 8 passed, 1 open, 0 failed

Every own check passed but the listed size miss: floorplan, SLVT share, scan shift through all 16 chains, four-state
reset, clock report, and the reset assertion at 396.1 ps and 292.8 ps at SS and 204.9 ps and 158.4 ps at FF, as in
run r16. The synthesized netlist counts 71,969 cells, as in run r11, and setup is +6.1 ps.
