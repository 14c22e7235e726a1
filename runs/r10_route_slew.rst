r10: slew repair after global route
===================================

Run r09 closed hold in ``shift`` but left 7 pins over the 320 ps slew limit at FF, the worst at 324.1 ps
(``runs/r09_shift_reference.rst``). Run r10 repairs slew 35% inside the limit after global route.

Cause
-----

All 7 pins are loads of one net, ``net12220``, which a BUFx5_ASAP7_75t_SL drives from the scan input of
``u_pixel.u_linebuf.above_luma[49]`` at y = 43 um to 20 OAI22x1 gates at y = 91 to 121 um. The driver switches in
14 ps, so the slew comes from the wire. Of its 112 um of routed wire, 78 um lie on M3, and sign-off's extraction gave
it 5.9 kOhm of resistance, with nearly all of the 47.7 fF of load at the far end::

    Fanout      Cap     Slew    Delay     Time   Description
        22   47.414   13.826   19.650  361.039 v place12221/Y (BUFx5_ASAP7_75t_SL)
         1    0.950   55.164  154.474  515.513 ^ _091236_/Y (OAI22x1_ASAP7_75t_R)

The timing ECO's slew step could not help, since the driver was SLVT already. The pins read over the limit at FF
and not at SS because the gates' input capacitance is higher at FF (1.249 fF against 1.038 fF on OAI22x1 B2).

The repair after global route had judged the net against the flow's estimate, which takes the kit's per-layer
resistance. On r09's clock tree database a global-route trial read the estimate on every pin that sign-off put over
200 ps at FF. The net's loads read up to 269 ps, inside the 15% margin (272 ps), and sign-off's figure was 1.04 to
1.35 times the estimate on those 150 pins (median 1.20).

Fix
---

``flow/flow.mk`` passes ``SLEW_MARGIN=35`` to the route stage alone (``ROUTE_SLEW_MARGIN``), so that an estimate
held to 208 ps stays under 320 ps at the highest ratio seen. The stages before routing keep 15% and their results.
The trial with the new margin found 370 slew violations, inserted 430 buffers in 227 nets and left no internal pin
over 234.8 ps in the estimate.

Run
---

Run r10 resumed run r09's clone at commit f03ed3f with ``make signoff NUM_CORES=8 JOBS=11 SIGNOFF_ARGS=--record``.
The stages up to the shift-hold stage were up to date by their content, and the route stage and all after it ran
again, in 138 minutes (route 6,211 s). The repair after global route found 367 slew violations, resized 161
instances and inserted 460 buffers in 237 nets, and the setup repair that follows it ended at +0.06 ps in the
estimate. Global routing ended without overflow and detailed routing with 0 violations. The timing ECO took 42
cells to SLVT for setup, slowed 4 for hold, and found 3 pins over 304 ps, which one driver swap cleared.

The sign-off command gave::

    SIGNOFF FAIL slaney_bnr (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels,
    faults, record
    slew/func/SS pass 0 pins over; worst _087730_/A2 0.2987 ns (at most 0.32)
    slew/func/FF pass 0 pins over; worst _092437_/A1 0.2754 ns (at most 0.32)

``rebuilt`` failed because the clone held run r08's views. With r10's views committed (commit e1db34b), ``signoff
run --only rebuilt`` against r10's ``build/handoff/`` passed 5 of 5 items.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r09
     - r10
   * - Slew, worst at SS / FF
     - under 0.32 ns / 0.3241 ns (7 pins over)
     - 0.2987 ns / 0.2754 ns (none over)
   * - Setup, SS
     - +8.3 ps
     - +6.1 ps
   * - Hold in ``func`` and ``bist``, FF
     - +5.7 ps
     - +5.1 ps
   * - Hold in ``shift``, SS / FF
     - +11.3 ps / +5.7 ps
     - +14.9 ps / +5.1 ps
   * - Port skew of ``clk``, SS
     - 38.8 ps
     - 39.8 ps
   * - Placed cells
     - 86,164
     - 86,705
   * - Cell area
     - 12,985 um2
     - 13,047 um2
   * - Static IR drop, VDD / VSS
     - 1.60% / 1.74%
     - 1.60% / 1.74%
   * - Power at the workload (estimate)
     - 138.2 mW
     - 138.2 mW

Not checked
-----------

Run r10 is not a run from a clean checkout, since it resumed run r09's clone. It stands in for the stages from
routing on, and its results decide the views committed in e1db34b. The ratio between sign-off's slew and the
global-route estimate was read on run r09's database only.
