Slaney-BNR integration notes
============================

These notes are for the SoC team that places ``slaney_bnr`` in the strip between the video decoder and the display
scaler. The interface document gives the behaviour at the ports and registers. This document gives what you need to
place, connect, time and test the block.

Views
-----

``make handoff`` writes the views of the routed block into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``slaney_bnr.gds``
     - Layout, with the 16 macros as instances of the kit's macro cells
   * - ``slaney_bnr.lef``
     - Abstract with pins and obstructions, M1 to M9
   * - ``slaney_bnr_slow.lib``, ``slaney_bnr_fast.lib``
     - Timing models at the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF)
   * - ``slaney_bnr.v``
     - Final netlist
   * - ``slaney_bnr_slow.spef``, ``slaney_bnr_fast.spef``
     - Parasitics of the routed block
   * - ``slaney_bnr.sdc``
     - Functional-mode constraints as the block was timed
   * - ``scan_chains.txt``
     - Scan chains: order, length and polarity of each

Each timing model is written in an OpenROAD session with only its own corner loaded, and with the input drivers
removed, so that neither the slow clock-to-output nor the driver's delay is counted into the fast view.

Placement and pins
------------------

The block is a 3:1 rectangle with its long axis east-west. The pixel input pins lie on the north edge west of the
line buffers, facing the decoder. The pixel output pins lie on the south edge in the east half, facing the scaler.
APB, BIST and scan pins lie on the west edge. ``clk`` and ``rst_n`` enter on the north edge at the mouth of the
westernmost line-buffer channel, where the block's clock tree has its root.

Signals use M1 to M7. M8 and M9 carry power only, and the M9 straps are the block's supply pins for VDD and VSS. Feed
them from the SoC grid at every strap crossing that your bump plan allows.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 1.0 ns (``func``, ``bist``), 10 ns (``shift``)
     - Drives every flip-flop in ``shift``, the ``pclk`` domain through the block's test clock multiplexer
   * - ``pclk``
     - 10 ns
     - Asynchronous to ``clk``. Every crossing is synchronized inside the block.

``rst_n`` and ``presetn`` may be asserted at any time and must stay low for at least 50 ns. Each is released through a
synchronizer inside the block, so you don't need to synchronize them.

Port budgets
------------

The block was timed with these external delays, against the mean clock arrival at its port registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay
     - Driver and load
   * - ``s_axis_*``
     - 400 ps on ``clk``
     - BUFx2_ASAP7_75t_R, 4 fF on ``s_axis_tready``
   * - ``m_axis_*``
     - 450 ps on ``clk``
     - BUFx2_ASAP7_75t_R, 10 fF
   * - ``apb_*``
     - 5 ns on ``pclk``
     - BUFx2_ASAP7_75t_R, 10 fF
   * - ``bist_start``, ``bist_done``, ``bist_fail``
     - 500 ps on ``clk``
     - BUFx2_ASAP7_75t_R, 10 fF
   * - ``scan_in``, ``scan_out``
     - 2 ns on ``clk`` in ``shift``
     - BUFx2_ASAP7_75t_R, 10 fF

``bist_mode``, ``scan_mode`` and ``scan_en`` are static in each mode.

Power
-----

The IR-drop analysis used these macro powers at full load, from the specification:

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Power each
   * - fakeram7_256x256
     - 6
     - 5.0 mW
   * - fakeram7_128x64
     - 2
     - 1.5 mW
   * - fakeregfile_64x64
     - 8
     - 1.0 mW

The static IR-drop limit of 3% per rail is shared between the block and the SoC grid above it, since their drops add.

Test
----

Memory BIST runs in ``bist_mode`` from ``bist_start`` or the BIST_CTRL register and tests all 16 macros at once in
about 5,200 cycles. Per-macro results are in BIST_FAIL.

In ``shift`` (``scan_mode`` and ``scan_en`` high) the 16 chains run from ``scan_in[i]`` to ``scan_out[i]`` on ``clk``.
Every scan flip-flop is an SDFH cell with only a QN output, so each stage inverts. ``scan_chains.txt`` lists each
chain's cells in shift order with the number of inversions. The macros are disabled while ``scan_mode`` is high.
