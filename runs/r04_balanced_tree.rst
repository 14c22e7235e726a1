r04: registered inputs, scan and the balanced clock-gate tree, to global route
==============================================================================

Commit 400d5a9 (registered pixel inputs, scan swap and stitching) went through global route with the HB cells
barred until the tree and two BUFx12 at the root of the clock-gate tree::

    Clock tree: 6608 gated registers at 242.6 ps, 8422 free at 263.8 ps, fast corner
    Clock tree: 2 buffers ahead of clkbuf_0_clk, gated registers now at 269.4 ps, free at 263.8 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
   * - Placement
     - -1.0
     - -3.1
     - -13.0
     -
   * - Clock tree
     - +0.19
     - 0
     - -18.5 (16 endpoints, RSZ-0064)
     -
   * - Global route
     - +0.12
     - 0
     - met with 15 ps margin
     - 0

Hold repair after the tree inserted 493 hold buffers, against 2,229 in r03. Antenna repair after global route ran 25
minutes with no output on a kit that has no antenna rules and no diode cell, and was stopped; the flow now skips it.
The run stopped at global route, because detailed route needs about 32 GB, which the machine could not give beside
the sign-off of r03. Not run: detailed route, finishing, sign-off.
