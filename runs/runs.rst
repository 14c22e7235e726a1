Flow runs
=========

Each row is one run of the flow. Timing is at the slow corner in ``func`` (``bist`` reads the same at placement),
before parasitic extraction unless the stage says otherwise. Hold is at the fast corner. Area is standard-cell area
without fill, tap or decap. A record of each run that decided something sits beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells
     - Area (um2)
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Record
   * - r01
     - working tree before 390b95a
     - global placement
     - 79,889
     - 11,106
     - -41.2
     - -620
     - -17.5 (no repair)
     - 0.19 (placer)
     - not run
     - ``r01_first_placement.rst``
   * - r02
     - 5996cea
     - global placement
     - 74,264
     - 9,941
     - -11.5
     - -32.5
     - not run
     - 0.19 (placer)
     - not run
     - ``r02_registered_inputs.rst``
   * - r03
     - 4529b32
     - GDS and full sign-off
     - 82,624
     - 11,426
     - -75.0 (sign-off)
     - -3,620 (sign-off)
     - -11.5 (FF), -425 (shift)
     - 0
     - 0
     - ``r03_first_gds.rst``
   * - r04
     - 400d5a9
     - global route
     - 73,118 (placed)
     - 11,320 (placed)
     - +0.12
     - 0
     - met, 15 ps margin
     - 0
     - not run
     - ``r04_balanced_tree.rst``
   * - r05
     - eb850d3
     - GDS and full sign-off
     - 86,190 with taps
     - 12,869
     - -44.1 (sign-off)
     - -275 (sign-off)
     - -0.25 (FF), -490 (shift)
     - 0
     - 0
     - ``r05_scan_enable.rst``
   * - r06
     - 01f8a76 (clock tree on from bd05417, ECO and sign-off on from 99f9220)
     - GDS and full sign-off
     - 84,236 with taps
     - 12,826
     - +9.3 (sign-off)
     - 0 (sign-off)
     - +5.5 (FF), -23.6 (shift)
     - 0
     - 0 (second pass; the first pass's ECO fault gave 43,264 router and 36,648 DRC markers)
     - ``r06_closure.rst``
   * - r07
     - 13dca72 (second pass from 2b5089e, same flow)
     - GDS and full sign-off
     - 84,111 with taps
     - 12,816
     - +8.9 (sign-off)
     - 0 (sign-off)
     - +2.9 (FF), +2.9 (shift, FF)
     - 0
     - 0
     - ``r07_closure.rst``
   * - r08
     - 1992c97
     - GDS and full sign-off
     - 86,097 with taps
     - 12,979
     - +8.2 (sign-off)
     - 0 (sign-off)
     - +5.8 (FF), -38.0 (shift, SS), -34.1 (shift, FF)
     - 0
     - 0
     - ``r08_slew_shift.rst``
   * - r09
     - 7930447
     - GDS and full sign-off
     - 86,164 with taps
     - 12,985
     - +8.3 (sign-off)
     - 0 (sign-off)
     - +5.7 (FF), +11.3 (shift, SS), +5.7 (shift, FF)
     - 0
     - 0
     - ``r09_shift_reference.rst``
   * - r10
     - f03ed3f (r09's clone, from routing on)
     - GDS and full sign-off
     - 86,705 with taps
     - 13,047
     - +6.1 (sign-off)
     - 0 (sign-off)
     - +5.1 (FF), +14.9 (shift, SS), +5.1 (shift, FF)
     - 0
     - 0
     - ``r10_route_slew.rst``
   * - r11
     - e1db34b (clean checkout)
     - GDS, full sign-off and release run, ``SIGNOFF PASS``
     - 86,705 with taps
     - 13,047
     - +6.1 (sign-off)
     - 0 (sign-off)
     - +5.1 (FF), +14.9 (shift, SS), +5.1 (shift, FF)
     - 0
     - 0
     - ``r11_release.rst``
   * - r12
     - e1db34b and ``eco/eco1.patch`` at 001a749
     - functional ECO 1 on r11's routed database, GDS, full sign-off of release 1.1, ``SIGNOFF PASS``
     - 86,721 with taps
     - 13,049
     - +6.1 (sign-off)
     - 0 (sign-off)
     - +5.1 (FF), +14.9 (shift, SS), +5.1 (shift, FF)
     - 0
     - 0
     - ``r12_eco1.rst``
   * - r13
     - e7e309f, in r11's checkout and build
     - ``make handoff-eco1``: the ECO stages and views alone, equal to r12 (no sign-off)
     - 86,721 with taps
     - 13,049
     - as r12
     - as r12
     - as r12
     - 0
     - 0 (router)
     - ``r12_eco1.rst``
   * - r14
     - e1db34b and ``eco/eco1.patch``, ECO stage of a9fe78a
     - functional ECO 1 again on r11's routed database, clears taken at the synchronizer, GDS, full sign-off of
       release 1.1 with ``--record``, ``SIGNOFF PASS``
     - 86,713 with taps
     - 13,049
     - +6.1 (sign-off)
     - 0 (sign-off)
     - +5.2 (FF), +14.9 (shift, SS), +5.2 (shift, FF)
     - 0
     - 0
     - ``r14_eco1_clear.rst``
   * - r15
     - ECO stage of c5613aa, in r11's checkout and build
     - ``make handoff-eco1``: the ECO stages and views alone, equal to r14 (no sign-off)
     - 86,713 with taps
     - 13,049
     - as r14
     - as r14
     - as r14
     - 0
     - 0 (router)
     - ``r14_eco1_clear.rst``
   * - r16
     - e1db34b, sign-off script of 68968a0, in r11's checkout and build
     - release 1.0's sign-off and own checks again on r11's database, with the reset assertion checks, ``SIGNOFF
       PASS``, 8 of 8 own checks (no flow stage)
     - as r11
     - as r11
     - as r11
     - as r11
     - as r11
     - 0
     - 0
     - README, Status
   * - r17
     - a09cc96 (release 1.0's RTL and flow of e1db34b)
     - release 1.0 rebuilt to GDS on a new machine, views equal to r10's, release 1.0's sign-off script (no
       ``--record``), ``SIGNOFF PASS``, own checks passed but the listed size miss
     - as r11
     - as r11
     - +6.1 (sign-off)
     - 0 (sign-off)
     - +5.1 (FF), +14.9 (shift, SS), +5.1 (shift, FF)
     - 0
     - 0
     - ``r17_rebuild.rst``
   * - r18
     - e1db34b and ``eco/eco2.patch``, ECO stage of 43b06dd
     - functional ECO 2 on r17's routed database, GDS, full sign-off of release 1.1 with ``--record``,
       ``SIGNOFF FAIL`` (crossings entry, an n-well without a tap, slack)
     - 86,907 with taps
     - 13,068
     - -53.3 (sign-off)
     - -203.8 (sign-off)
     - +3.4 (FF), -7.1 (shift, SS, ``bist_mode``), -5.4 (shift, FF)
     - 0
     - 0
     - ``r18_eco2.rst``
   * - r19
     - e1db34b and ``eco/eco2.patch``, ECO stages of e197416
     - functional ECO 2 again on r17's routed database, with the release's nets tapped and every empty site filled,
       GDS, full sign-off of release 1.1 with ``--record``, ``SIGNOFF PASS``, own checks passed but the listed size miss
     - 87,051 with taps
     - 13,078
     - +6.1 (sign-off)
     - 0 (sign-off)
     - +4.2 (FF), +14.9 (shift, SS), +4.2 (shift, FF)
     - 0
     - 0
     - ``r19_eco2_taps.rst``
   * - r20
     - ECO stages of 724205b, in r19's checkout and build
     - ``make eco2``: the ECO stages alone, equal to r19 byte for byte (no sign-off)
     - as r19
     - as r19
     - as r19
     - as r19
     - as r19
     - 0
     - 0 (router)
     - ``r19_eco2_taps.rst``
