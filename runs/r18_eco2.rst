Run r18: functional ECO 2, first layout
=======================================

Run r18 laid out functional ECO 2 (the plan, Functional ECO 2) on run r17's routed database of release 1.0, with
``make eco2`` at eight threads, and signed it off with release 1.1's configuration and ``--record``. The patch
carries release 1.1's port registers and the mends of RF-1 to RF-3 (the design review, Faults found after functional
ECO 1).

Tests of the mends
------------------

The four bench tests that the patch adds (``eco/README.rst``) ran through ``signoff run --only lock,design,bench``
and by hand at 8 and 12 scorers on the RTL of release 1.0, of functional ECO 1 and of functional ECO 2. ECO 2's RTL
passed all 16 bench items. Worst latency of back-to-back pictures in cycles (test ``latency``, limit 336):

.. list-table::
   :header-rows: 1

   * - Size
     - Release 1.0 and ECO 1, 8 / 12 scorers
     - ECO 2, 8 / 12 scorers
   * - 2 x 1, three pictures
     - 348 / 344
     - 322 / 310
   * - 1 x 2
     - 243 / 233
     - 227 / 215
   * - 3 x 1, 4 x 1
     - 322 / 314
     - 322 / 314
   * - 2 x 2
     - 324 / 314
     - 324 / 314
   * - 3 x 2, 480 x 2
     - 324 / 315
     - 324 / 315
   * - 1 x 1
     - 225 / 213
     - 225 / 213

``stall_pause`` failed on release 1.0's and ECO 1's RTL at output beat 418 (MB 5, Cb line 3), which left before the
input beat after the pause had been taken. ``stall_random`` failed there for 28 of seeds 1 to 30 at both scorer
counts, and passed all 30 on ECO 2's RTL. ``bist_entry`` passed on all three, as expected of a simulation without
delays. ``tests/crossing/run.sh`` failed on release 1.0's RTL (``bist_mode`` reaches ``bist_mode_q`` and the input's
ready register) and on ECO 1's (three registers), and passed on ECO 2's.

ECO stage
---------

The first two tries stopped in repair. ``repair_design`` could not buffer the new cone of the input's ready register
ahead of that register's held D pin (RSZ-3006), and ``repair_timing`` then tried to disconnect a held gate of release
1.0 that a new cone also loaded (ODB-0370). The stage now repairs only the nets that new cells drive. The third try
ran through:

.. code-block:: text

    eco cones: 15428 registers and macros, 5 paired, new: u_bist_mode_sync.meta u_bist_mode_sync.q
        u_pixel.u_axis_in.port_tready u_pixel.u_axis_out.port_tvalid
    eco cones: wrote .../eco2_cones.json, 4 registers, 223 gates, 5 changed inputs, 2 outputs
    ECO: 2 clears driven by eco2_port_clear_driver0 beside u_resets.u_core_reset_sync.rst_n_out$_DFF_PN0_
    ECO: 1144 nets to route again
    ECO: 140954 fillers, 140685 put back, 269 places refilled with 296 fillers

The cone copy paired three numbered registers and two merged ones with their release 1.0 names. ``eco2-route`` took
1,844 s, with detailed routing at 1,791 markers after its first pass and none after the stubborn tiles, and
``eco2-final`` 272 s. Sign-off's ``equiv``, run alone on the stage's globally routed database
(``5_1_eco2_grt.odb``), passed, so ``eco/eco2.registers`` names every register whose next state the patch changes.

Sign-off
--------

The sign-off gave ``SIGNOFF FAIL`` with 27 checks passed and three failed. Every own check passed but the listed size
miss (``OPEN size-cells``, 72,035 cells): floorplan, SLVT share, scan shift through all 16 chains, four-state reset,
clock report, reset assertion at both corners (333.6 ps and 351.0 ps at SS), the abstract comparison (27.6 ps at
most), the port-register proof and the crossing check.

.. code-block:: text

    FAIL  crossings    fail synchroniser/bist_mode: u_bist_mode_sync.q: matches no crossing that an earlier
                       entry has not taken
    FAIL  lvs          fail wells: 1 n-wells reach no tap (fill every row): 135.378,52.65 um
    FAIL  slack        fail setup/func/SS: -0.053288 ns, u_pixel.u_ctrl.v_job[3]$_SDFFE_PP0P_/QN to
                       u_pixel.u_ctrl.v_sequence[1]$_SDFFE_PP0P_/D; 6 of 33579 endpoints miss, by 0.2038 ns in all
                       fail hold/shift/SS: -0.007132 ns, bist_mode to u_bist_mode_sync.meta$_DFF_P_/D

Causes:

- The synchronizer's crossing entry named its second stage as a crossing's end, where only the first stage takes
  one. The entry now names the first stage alone.
- The stage refilled only the places of fillers that new cells overlapped, and left the 37 removed cells' places
  empty, so one row's n-well had a gap with no tap beyond it. The stage now fills every empty site.
- The new cones loaded nets of release 1.0 directly, among them the sequencer's ``v_job`` decode and the buffered job
  handshake (``place9544``, fanout 14), with wires to gates placed at the middle of their loads. Six of the
  sequencer's endpoints then missed by up to 53 ps, where release 1.0's worst path had +6.1 ps. Repair could not mend
  them, since it holds the release's nets.
- ``bist_mode`` has an input delay of 0 ps at least in ``shift``, and its input buffer now drives the synchronizer's
  first stage beside it with no gate between.

The stage now taps every net of release 1.0 that new cells load through a buffer of its own beside the net's driver
(run r19). The figures that this run wrote into ``runs/signoff.csv`` were replaced by run r19's.
