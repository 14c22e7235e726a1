r09: shift-mode hold against sign-off's reference
================================================

Run r08 missed hold in ``shift`` by 38.0 ps at SS on APB inputs into the ``pclk`` registers, because the shift-hold
stage loaded both corners and so repaired against another reference register than sign-off's
(``runs/r08_slew_shift.rst``). Run r09 loads the fast corner alone in that stage and repairs to 30 ps.

Run
---

``make signoff NUM_CORES=8 JOBS=11 SIGNOFF_ARGS=--record`` ran from a fresh clone of commit 7930447 with an empty
``build/`` in 165 minutes (route 6,277 s). The shift-hold stage found 117 endpoints under 30 ps, the worst at
-33.4 ps, and inserted 128 hold buffers. Global routing ended without overflow and detailed routing with 0
violations. The timing ECO's slew step took 10 drivers to SLVT and left 10 pins over 304 ps in its own analysis.

The sign-off command gave::

    SIGNOFF FAIL slaney_bnr (not signed off): 26 passed; failed: slack, electrical, rebuilt; not applicable: frozen,
    antenna, levels, faults, record
    pending/hold/shift/* fail nothing fails under the pending row slaney_bnr:slack:hold/shift/*: remove the row
    slew/func/FF fail 7 pins over; worst _091236_/B2 0.3241 ns (at most 0.32), _091281_/B2 0.324 ns (at most 0.32)

``rebuilt`` failed because ``views/`` held r08's views. ``bist`` and ``shift`` read the same 7 slew pins at FF.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r08
     - r09
   * - Hold in ``shift``
     - -38.0 ps (SS), -34.1 ps (FF)
     - +11.3 ps (SS), +5.7 ps (FF)
   * - Hold in ``func`` and ``bist``, FF
     - +5.8 ps
     - +5.7 ps
   * - Setup, SS
     - +8.2 ps
     - +8.3 ps
   * - Slew over 0.32 ns
     - none
     - 7 pins at FF, worst 0.3241 ns
   * - Placed cells
     - 86,097
     - 86,164

Not checked
-----------

The 7 slew pins are B2 inputs that sat at about 310 ps in r08's ECO analysis. Why they read over the limit at FF
and not at SS was not read from the reports. r09's views, layout picture and ``runs/signoff.csv`` were not
committed, and the README's figures stay those of run r08.
