r02: registered pixel inputs and the smaller estimator
======================================================

Run r01 showed that the pixel input ports fed deep logic before any flip-flop. Commit 5996cea puts a plain register
stage behind the ports and locks the settings from the registered first beat. Commit 7cbb074 holds the estimator's
window as 64 bin totals. Both went through synthesis, floorplan and global placement with ``make gplace``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - Cells after synthesis
     - 79,889
     - 74,264
   * - Standard-cell area (um2)
     - 11,106
     - 9,941
   * - Core (um)
     - 410.67 x 136.89
     - 405.81 x 135.27
   * - Setup WNS, slow corner, ``func`` and ``bist`` (ps)
     - -41.2
     - -11.5
   * - Setup TNS (ps)
     - -620
     - -32.5

Timing was read with OpenSTA on the global-placement database, placement parasitics, ideal clocks::

    wns max -11.49
    tns max -32.52
    u_pixel.u_filter_h.g_column[0].u_edge.strong_s$_DFF_P_/D  962.35  973.84  -11.49 (VIOLATED)
    u_pixel.u_axis_out.m_axis_tdata[16]$_DFFE_PP_/D            950.79  956.08   -5.29 (VIOLATED)
    u_norm.g_lane[0].partial[0][61]$_DFF_P_/D                  954.10  958.50   -4.41 (VIOLATED)

The remaining misses are inside the horizontal-edge filter's decision (a window-index select with a fan-out of 36
ahead of a comparator chain), the output register's data select and one normalization partial product. All are
within 2% of the period, inside the 5% that the trial netlist allows, and are left to placement-based repair.

The crossing from the APB request register into the settings registers has 128 ps of slack against its one-period
bound. Not run: clock tree, routing and sign-off.
