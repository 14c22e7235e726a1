Slaney-BNR integration notes
============================

``slaney_bnr`` is one flat ASAP7 block of 418.77 x 139.59 um for the strip between the video decoder to the north and
the display scaler to the south. It contains 16 SRAM macros, memory BIST and 16 scan chains, runs its core at 1.0 GHz
and is configured over APB. These notes give what you need to place, connect, time, power and test it. The behaviour
at the ports and registers is in the Slaney-BNR interface document, and the test procedures are in the Slaney-BNR test
guide.

The figures below come from run r11, ``make signoff`` from a clean checkout of commit e1db34b, which signed the block
off (``SIGNOFF PASS``). They were read from the files of run r10, which run r11 repeated (same netlist, DEF, views and
sign-off figures). Every macro has a typical-only timing and power view, so timing, power and IR figures are
estimates.

Release 1.1 is release 1.0's routed block after functional ECO 2 (the Slaney-BNR plan, Functional ECO 2), which
drives ``s_axis_tready`` and ``m_axis_tvalid`` from port registers beside their pins and mends three faults of release
1.0: a delay-buffer read before its MB is written after an output stall, the latency of back-to-back pictures of two
MBs, and ``bist_mode``, which release 1.1 synchronizes to ``clk``. The next-picture rule and the ``bist_mode`` pin of
the interface document changed with it. Its pins, outline, placement and clock tree are release 1.0's. Its views are
in ``views/eco2/``, and ``make handoff-eco2`` builds them into ``build/handoff-eco2/``. Release 1.1's figures below
come from run r19, the ECO on run r17's database (release 1.0 rebuilt), signed off with release 1.1's own
configuration. Where a figure is given for release 1.0 alone, release 1.1 reads the same.

Views
-----

``make handoff`` builds the views of the routed block into ``build/handoff/``. ``make handoff-views
FLOW_RESULTS=FOLDER`` builds them from the flow results in FOLDER without running any flow stage.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``slaney_bnr.gds``
     - Layout. The 16 macros are instances of the kit's macro cells (fakeram7_256x256, fakeram7_128x64,
       fakeregfile_64x64), which are empty in the block's GDS, so your stream-out must merge the macro layouts.
   * - ``slaney_bnr.lef``
     - Abstract with the pins as placed and obstructions on M1 to M9
   * - ``slaney_bnr_func_slow.lib``, ``slaney_bnr_func_fast.lib``
     - Timing models of mode ``func`` at SS (0.63 V, 100 C) and FF
   * - ``slaney_bnr_shift_slow.lib``, ``slaney_bnr_shift_fast.lib``
     - Timing models of mode ``shift``, for the scan ports at the top
   * - ``slaney_bnr.v``
     - Final netlist, without taps, fill and decaps
   * - ``slaney_bnr_slow.spef``, ``slaney_bnr_fast.spef``
     - Parasitics of the routed block at each corner
   * - ``slaney_bnr_func.sdc``, ``slaney_bnr_bist.sdc``, ``slaney_bnr_shift.sdc``
     - Constraints of each mode as the block was signed off, with every reference resolved to a pin of the netlist
   * - ``scan_chains.txt``
     - Scan chain description (see the test guide)

The LEF and the four Liberty files of run r10, equal to run r11's, are also committed in ``views/``.

Each timing model is written in an OpenROAD session of its own corner and mode, from the mode's constraints without
input drivers and output loads. With both corners loaded the fast model would take the slow clock-to-output, every
arc would count the driver of the clock port, and each output arc would count its load twice. The models contain no
OCV derate. They include the block's clock tree, which each model also gives as the clock tree paths of its clock
pins:

.. list-table:: Clock tree paths of the models, run r11 (ps, rising edge)
   :header-rows: 1

   * - Model
     - ``clk`` earliest
     - ``clk`` latest
     - ``pclk`` earliest
     - ``pclk`` latest
   * - ``func``, SS
     - 266
     - 491
     - 101
     - 122
   * - ``func``, FF
     - 165
     - 324
     - 61
     - 76
   * - ``shift``, SS
     - 266
     - 491
     -
     -
   * - ``shift``, FF
     - 165
     - 324
     -
     -

Time the top with propagated clocks. On an ideal clock OpenSTA takes these tree delays back out of the model's arcs.
In ``shift`` the APB registers take ``clk`` through the test clock multiplexer, whose ``clk`` input hangs on the tree
level that balances them with the other registers, so the ``shift`` models give the same ``clk`` paths as ``func``.

The run record "Abstract against block timing at the ports, run r10" compares the models with the block's own timing
at every port. Run r11 built the same netlist, parasitics and models as run r10. Setup and hold at the inputs agree
exactly. The late clock-to-output agrees within 2.6 ps on the pixel outputs and within 10.9 ps on the others
(``scan_out`` at FF), where the model leaves out the delay of the wire to the pin. Each output has one clock-to-output
arc, though, taken from its latest path. In release 1.0 two outputs also took a second path, from the core reset
synchronizer, so their models show the earliest change up to 121 ps too late. Release 1.1 gives each output one
start point, and the earliest change of every output lies within 30 ps of its model arc. Leave that much margin in
the hold of the registers that capture the block's outputs, or take the early column of the run record. The models
also carry no OCV of the block's own clock tree, so sign off the top flat.

.. list-table:: Earliest output change before the model's arc, without drivers and derates (ps)
   :header-rows: 1

   * - Output
     - Release 1.0, SS
     - Release 1.1, SS
     - Release 1.0, FF
     - Release 1.1, FF
   * - ``s_axis_tready``
     - 120.8
     - 17.7
     - 69.1
     - 9.5
   * - ``m_axis_tvalid``
     - 61.7
     - 16.1
     - 42.8
     - 8.8
   * - Largest of the other outputs
     - 27.6 (``scan_out[11]``)
     - 27.6 (``scan_out``)
     - 15.1 (``scan_out``)
     - 15.1 (``scan_out``)

Release 1.1's figures come from run r19 (the run record "Abstract against block timing at the ports, run r19"), and
release 1.0's from the same comparison on run r11's database and views, whose figures at ``s_axis_tready`` and
``m_axis_tvalid`` equal those of the run record for run r10. Both compare the ``shift`` models at the stream and BIST
outputs too.

Placement and pins
------------------

The block is a 3:1 rectangle with its long axis east-west. The pixel input pins lie on the north edge west of the
line buffers, facing the decoder. The pixel output pins lie on the south edge in the east half, facing the scaler.
APB, BIST and scan pins lie on the west edge. ``clk`` and ``rst_n`` enter on the north edge at the mouth of the
westernmost line-buffer channel, where the block's clock tree has its root. Pins on the north and south edges are on
M5, those on the west edge on M4.

.. Pin tables begin

Written by ``scripts/lef_pins.py`` from ``slaney_bnr.lef`` of run r11. The block is 418.77 x 139.59 um. Coordinates
are pin centres in um from its lower left corner, and each edge lists its pins west to east or north to south.

.. csv-table:: North edge, 38 pins
   :header: Pin, Direction, Layer, x, y

   ``s_axis_tdata[0]``, input, M5, 61.836, 139.548
   ``s_axis_tdata[5]``, input, M5, 61.932, 139.548
   ``s_axis_tdata[15]``, input, M5, 62.028, 139.548
   ``s_axis_tdata[7]``, input, M5, 62.124, 139.548
   ``s_axis_tdata[22]``, input, M5, 62.220, 139.548
   ``s_axis_tdata[19]``, input, M5, 62.316, 139.548
   ``s_axis_tdata[14]``, input, M5, 62.412, 139.548
   ``s_axis_tvalid``, input, M5, 62.508, 139.548
   ``s_axis_tdata[9]``, input, M5, 62.604, 139.548
   ``s_axis_tdata[27]``, input, M5, 62.700, 139.548
   ``s_axis_tdata[30]``, input, M5, 62.796, 139.548
   ``s_axis_tdata[28]``, input, M5, 62.892, 139.548
   ``s_axis_tdata[25]``, input, M5, 62.988, 139.548
   ``s_axis_tdata[12]``, input, M5, 63.084, 139.548
   ``s_axis_tdata[1]``, input, M5, 63.180, 139.548
   ``s_axis_tdata[17]``, input, M5, 63.276, 139.548
   ``s_axis_tdata[6]``, input, M5, 63.372, 139.548
   ``s_axis_tdata[11]``, input, M5, 63.468, 139.548
   ``s_axis_tdata[29]``, input, M5, 63.564, 139.548
   ``s_axis_tready``, output, M5, 63.660, 139.548
   ``s_axis_tdata[23]``, input, M5, 63.756, 139.548
   ``s_axis_tdata[13]``, input, M5, 63.852, 139.548
   ``s_axis_tdata[18]``, input, M5, 63.948, 139.548
   ``s_axis_tdata[3]``, input, M5, 64.044, 139.548
   ``s_axis_tdata[2]``, input, M5, 64.140, 139.548
   ``s_axis_tdata[16]``, input, M5, 64.236, 139.548
   ``s_axis_tdata[26]``, input, M5, 64.332, 139.548
   ``s_axis_tlast``, input, M5, 64.428, 139.548
   ``s_axis_tuser``, input, M5, 64.524, 139.548
   ``s_axis_tdata[21]``, input, M5, 64.620, 139.548
   ``s_axis_tdata[10]``, input, M5, 64.716, 139.548
   ``s_axis_tdata[31]``, input, M5, 64.812, 139.548
   ``s_axis_tdata[20]``, input, M5, 64.908, 139.548
   ``s_axis_tdata[4]``, input, M5, 65.004, 139.548
   ``s_axis_tdata[8]``, input, M5, 65.100, 139.548
   ``s_axis_tdata[24]``, input, M5, 65.196, 139.548
   ``rst_n``, input, M5, 208.764, 139.494
   ``clk``, input, M5, 209.772, 139.494

.. csv-table:: South edge, 36 pins
   :header: Pin, Direction, Layer, x, y

   ``m_axis_tvalid``, output, M5, 209.388, 0.042
   ``m_axis_tready``, input, M5, 209.484, 0.042
   ``m_axis_tdata[23]``, output, M5, 276.204, 0.042
   ``m_axis_tdata[21]``, output, M5, 276.300, 0.042
   ``m_axis_tdata[28]``, output, M5, 276.492, 0.042
   ``m_axis_tdata[24]``, output, M5, 277.260, 0.042
   ``m_axis_tdata[27]``, output, M5, 277.644, 0.042
   ``m_axis_tdata[22]``, output, M5, 277.836, 0.042
   ``m_axis_tdata[29]``, output, M5, 278.124, 0.042
   ``m_axis_tdata[26]``, output, M5, 278.220, 0.042
   ``m_axis_tdata[30]``, output, M5, 278.604, 0.042
   ``m_axis_tdata[25]``, output, M5, 279.180, 0.042
   ``m_axis_tlast``, output, M5, 289.644, 0.042
   ``m_axis_tdata[31]``, output, M5, 291.276, 0.042
   ``m_axis_tuser``, output, M5, 291.372, 0.042
   ``m_axis_tdata[20]``, output, M5, 295.884, 0.042
   ``m_axis_tdata[0]``, output, M5, 296.556, 0.042
   ``m_axis_tdata[19]``, output, M5, 297.516, 0.042
   ``m_axis_tdata[18]``, output, M5, 298.764, 0.042
   ``m_axis_tdata[1]``, output, M5, 299.148, 0.042
   ``m_axis_tdata[16]``, output, M5, 300.300, 0.042
   ``m_axis_tdata[3]``, output, M5, 301.644, 0.042
   ``m_axis_tdata[17]``, output, M5, 301.836, 0.042
   ``m_axis_tdata[2]``, output, M5, 303.084, 0.042
   ``m_axis_tdata[15]``, output, M5, 304.716, 0.042
   ``m_axis_tdata[4]``, output, M5, 305.484, 0.042
   ``m_axis_tdata[5]``, output, M5, 307.020, 0.042
   ``m_axis_tdata[14]``, output, M5, 307.788, 0.042
   ``m_axis_tdata[6]``, output, M5, 308.844, 0.042
   ``m_axis_tdata[12]``, output, M5, 309.804, 0.042
   ``m_axis_tdata[7]``, output, M5, 310.188, 0.042
   ``m_axis_tdata[11]``, output, M5, 311.244, 0.042
   ``m_axis_tdata[13]``, output, M5, 311.628, 0.042
   ``m_axis_tdata[8]``, output, M5, 312.204, 0.042
   ``m_axis_tdata[10]``, output, M5, 313.548, 0.042
   ``m_axis_tdata[9]``, output, M5, 314.028, 0.042

.. csv-table:: West edge, 121 pins
   :header: Pin, Direction, Layer, x, y

   ``apb_addr[0]``, input, M4, 0.042, 138.732
   ``apb_addr[1]``, input, M4, 0.042, 138.636
   ``apb_wdata[25]``, input, M4, 0.042, 138.540
   ``apb_wdata[26]``, input, M4, 0.042, 138.444
   ``apb_wdata[27]``, input, M4, 0.042, 138.348
   ``apb_wdata[28]``, input, M4, 0.042, 138.252
   ``apb_wdata[29]``, input, M4, 0.042, 138.156
   ``apb_wdata[30]``, input, M4, 0.042, 138.060
   ``apb_wdata[31]``, input, M4, 0.042, 137.964
   ``scan_en``, input, M4, 0.042, 137.868
   ``scan_out[15]``, output, M4, 0.042, 125.484
   ``scan_in[15]``, input, M4, 0.042, 117.804
   ``scan_out[14]``, output, M4, 0.042, 115.788
   ``scan_in[14]``, input, M4, 0.042, 109.836
   ``scan_out[13]``, output, M4, 0.042, 103.404
   ``scan_in[13]``, input, M4, 0.042, 93.804
   ``scan_out[12]``, output, M4, 0.042, 89.964
   ``scan_in[12]``, input, M4, 0.042, 88.236
   ``scan_out[11]``, output, M4, 0.042, 85.740
   ``scan_in[11]``, input, M4, 0.042, 81.516
   ``scan_out[10]``, output, M4, 0.042, 76.620
   ``scan_in[10]``, input, M4, 0.042, 70.860
   ``scan_in[9]``, input, M4, 0.042, 61.548
   ``apb_addr[4]``, input, M4, 0.042, 60.684
   ``apb_addr[5]``, input, M4, 0.042, 60.588
   ``apb_addr[2]``, input, M4, 0.042, 60.492
   ``apb_addr[6]``, input, M4, 0.042, 60.396
   ``apb_addr[3]``, input, M4, 0.042, 60.108
   ``apb_addr[7]``, input, M4, 0.042, 59.820
   ``apb_write``, input, M4, 0.042, 59.724
   ``apb_addr[8]``, input, M4, 0.042, 59.628
   ``apb_wdata[0]``, input, M4, 0.042, 59.148
   ``apb_wdata[10]``, input, M4, 0.042, 59.052
   ``apb_wdata[14]``, input, M4, 0.042, 58.956
   ``apb_wdata[16]``, input, M4, 0.042, 58.860
   ``apb_wdata[15]``, input, M4, 0.042, 58.764
   ``apb_wdata[6]``, input, M4, 0.042, 58.668
   ``apb_wdata[8]``, input, M4, 0.042, 58.572
   ``apb_wdata[7]``, input, M4, 0.042, 58.476
   ``apb_wdata[12]``, input, M4, 0.042, 58.284
   ``apb_wdata[9]``, input, M4, 0.042, 58.188
   ``apb_wdata[1]``, input, M4, 0.042, 58.092
   ``apb_wdata[13]``, input, M4, 0.042, 57.996
   ``apb_wdata[4]``, input, M4, 0.042, 57.900
   ``apb_wdata[24]``, input, M4, 0.042, 57.804
   ``apb_wdata[5]``, input, M4, 0.042, 57.708
   ``apb_wdata[3]``, input, M4, 0.042, 57.612
   ``apb_wdata[2]``, input, M4, 0.042, 57.516
   ``apb_addr[11]``, input, M4, 0.042, 57.420
   ``apb_addr[9]``, input, M4, 0.042, 57.324
   ``apb_addr[10]``, input, M4, 0.042, 57.228
   ``apb_wdata[11]``, input, M4, 0.042, 57.036
   ``apb_sel``, input, M4, 0.042, 56.940
   ``apb_enable``, input, M4, 0.042, 56.844
   ``apb_rdata[6]``, output, M4, 0.042, 56.748
   ``apb_ready``, output, M4, 0.042, 56.652
   ``apb_rdata[1]``, output, M4, 0.042, 56.460
   ``apb_slverr``, output, M4, 0.042, 56.268
   ``bist_start``, input, M4, 0.042, 55.788
   ``apb_rdata[4]``, output, M4, 0.042, 55.692
   ``apb_rdata[5]``, output, M4, 0.042, 55.596
   ``apb_rdata[10]``, output, M4, 0.042, 55.404
   ``apb_rdata[0]``, output, M4, 0.042, 55.212
   ``apb_rdata[8]``, output, M4, 0.042, 55.116
   ``apb_wdata[17]``, input, M4, 0.042, 55.020
   ``apb_rdata[26]``, output, M4, 0.042, 54.924
   ``scan_out[9]``, output, M4, 0.042, 54.828
   ``apb_rdata[2]``, output, M4, 0.042, 54.732
   ``apb_rdata[29]``, output, M4, 0.042, 54.636
   ``presetn``, input, M4, 0.042, 54.540
   ``apb_rdata[3]``, output, M4, 0.042, 54.444
   ``apb_rdata[13]``, output, M4, 0.042, 54.348
   ``apb_rdata[7]``, output, M4, 0.042, 54.252
   ``apb_rdata[25]``, output, M4, 0.042, 54.060
   ``apb_rdata[31]``, output, M4, 0.042, 53.964
   ``scan_out[8]``, output, M4, 0.042, 53.868
   ``apb_rdata[12]``, output, M4, 0.042, 53.772
   ``apb_rdata[28]``, output, M4, 0.042, 53.484
   ``scan_mode``, input, M4, 0.042, 53.196
   ``pclk``, input, M4, 0.042, 53.100
   ``apb_rdata[16]``, output, M4, 0.042, 53.004
   ``apb_rdata[9]``, output, M4, 0.042, 52.908
   ``apb_rdata[18]``, output, M4, 0.042, 52.716
   ``apb_rdata[15]``, output, M4, 0.042, 52.620
   ``apb_rdata[11]``, output, M4, 0.042, 52.524
   ``apb_rdata[27]``, output, M4, 0.042, 52.428
   ``bist_mode``, input, M4, 0.042, 52.332
   ``apb_rdata[30]``, output, M4, 0.042, 52.236
   ``apb_wdata[19]``, input, M4, 0.042, 52.140
   ``apb_wdata[18]``, input, M4, 0.042, 52.044
   ``apb_rdata[22]``, output, M4, 0.042, 51.948
   ``apb_rdata[14]``, output, M4, 0.042, 51.852
   ``apb_rdata[17]``, output, M4, 0.042, 51.756
   ``apb_rdata[19]``, output, M4, 0.042, 51.564
   ``apb_wdata[21]``, input, M4, 0.042, 51.276
   ``apb_wdata[20]``, input, M4, 0.042, 51.180
   ``apb_wdata[23]``, input, M4, 0.042, 51.084
   ``apb_rdata[24]``, output, M4, 0.042, 50.988
   ``apb_wdata[22]``, input, M4, 0.042, 50.892
   ``scan_in[8]``, input, M4, 0.042, 50.700
   ``apb_rdata[23]``, output, M4, 0.042, 50.508
   ``apb_rdata[21]``, output, M4, 0.042, 50.412
   ``apb_rdata[20]``, output, M4, 0.042, 50.028
   ``bist_fail``, output, M4, 0.042, 49.644
   ``bist_done``, output, M4, 0.042, 48.300
   ``scan_out[7]``, output, M4, 0.042, 47.628
   ``scan_in[7]``, input, M4, 0.042, 46.188
   ``scan_out[6]``, output, M4, 0.042, 45.036
   ``scan_in[6]``, input, M4, 0.042, 42.924
   ``scan_out[5]``, output, M4, 0.042, 42.156
   ``scan_in[5]``, input, M4, 0.042, 39.660
   ``scan_out[4]``, output, M4, 0.042, 36.684
   ``scan_in[4]``, input, M4, 0.042, 34.764
   ``scan_out[3]``, output, M4, 0.042, 30.636
   ``scan_in[3]``, input, M4, 0.042, 28.812
   ``scan_out[2]``, output, M4, 0.042, 23.532
   ``scan_in[2]``, input, M4, 0.042, 20.556
   ``scan_out[1]``, output, M4, 0.042, 16.140
   ``scan_in[1]``, input, M4, 0.042, 13.356
   ``scan_out[0]``, output, M4, 0.042, 9.804
   ``scan_in[0]``, input, M4, 0.042, 4.332

.. list-table:: Supply pins
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - Left edges x (um)
   * - ``VSS``
     - M9
     - 76
     - 1.600
     - 5.40
     - 6.44 to 411.44
   * - ``VDD``
     - M9
     - 76
     - 1.600
     - 5.40
     - 8.44 to 413.44

.. Pin tables end

Keep-outs
~~~~~~~~~

The LEF of run r11 obstructs M1 to M9 from x = 0 to 415.53 um over the whole height, so route no top-level wire
across the block. The last 3.24 um at the east edge is the core margin and holds no shape of the block. Signals
inside the block use M1 to M7, and M8 and M9 carry its power grid. Inside the block every macro has a 1 um halo, and
soft placement blockages close the mouths of the three line-buffer channels (floorplan check of run r11), so none of
these constrain the top.

Port budgets
------------

The block was signed off with these external delays. Each counts from the mean clock arrival over the block's
registers, not from the clock pin. In run r11, with a BUFx2_ASAP7_75t_R driving each clock pin, that mean was 476 ps
after the edge at ``clk`` and 162 ps after the edge at ``pclk`` at SS, and 277 and 87 ps at FF. The block's 116
``clk`` port registers lie within 39.8 ps of the mean at SS, against the sign-off's limit of 50 ps. Balance the
clocks of the registers that face the block to those arrivals. The delays of the pixel and APB ports are the
specification's, and those of the BIST and scan ports are the block's own.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast`` in, ``s_axis_tready`` out
     - all
     - ``clk``
     - 400 ps, 0
     - 400 ps, 0
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast`` out, ``m_axis_tready`` in
     - all
     - ``clk``
     - 450 ps, 0
     - 450 ps, 0
   * - ``apb_*``
     - ``func``, ``bist``
     - ``pclk``
     - 5 ns, 0
     - 5 ns, 0
   * - ``apb_*``
     - ``shift``
     - ``clk``
     - 5 ns, 0
     - 5 ns, 0
   * - ``bist_start`` in, ``bist_done``, ``bist_fail`` out
     - all
     - ``clk``
     - 500 ps, 0
     - 500 ps, 0
   * - ``scan_in``, ``scan_out``
     - ``func``, ``bist``
     - ``clk``
     - 500 ps, 0
     - 500 ps, 0
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``shift``
     - ``clk``
     - 2 ns, 0
     - 2 ns, 0
   * - ``scan_mode`` and ``scan_en`` outside ``shift``
     - static in each mode
     - 
     - held by case analysis
     -
   * - ``bist_mode``
     - ``func``, ``bist``
     - asynchronous
     - held by case analysis in each mode, and synchronized to ``clk`` inside the block (500 ps in ``shift``)
     -
   * - ``rst_n``, ``presetn``
     - all
     - asynchronous
     - at most 1 ns to the reset synchronizers, no hold
     -

.. list-table:: Environment assumed at every port
   :header-rows: 1

   * - Item
     - Value
   * - Driver of every input, clocks included
     - BUFx2_ASAP7_75t_R
   * - Load on ``s_axis_tready`` (the decoder abuts)
     - 4 fF
   * - Load on every other output
     - 10 fF
   * - Clock uncertainty, every clock
     - 30 ps setup, 8 ps hold
   * - On-chip variation
     - 5% early and late on cells and nets, 10% on the macros (typical-only views)

The sign-off limits lock the pixel and APB delays, the clock periods and the uncertainties. A top that gives the block
a weaker driver, a larger load or less time than this table must time the ports again.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 1.0 ns in ``func`` and ``bist``, 10 ns in ``shift``
     - Core clock. In ``shift`` it also clocks the ``pclk`` domain through the block's test clock multiplexer.
   * - ``pclk``
     - 10 ns
     - APB clock, asynchronous to ``clk``. Every crossing is synchronized inside the block.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
   * - ``rst_n``
     - core (``clk``)
     - 50 ns (five ``pclk`` periods) low, alone or together with ``presetn``, with both clocks running
   * - ``presetn``
     - APB (``pclk``)
     - 50 ns, as for ``rst_n``

Both resets are active low and may be asserted at any time. Each is released through a synchronizer in its own
domain, so you need not synchronize them.

When ``rst_n`` falls, ``s_axis_tready`` and ``m_axis_tvalid`` fall without a clock, through the clear arcs of the
reset synchronizer and, in release 1.1, of the port registers. Static timing leaves those arcs out, so ``make
signoff`` times the two paths with them enabled against 600 ps and 550 ps, which is the 1 ns bound on ``rst_n`` less
the output delays above.

.. list-table:: Delay from ``rst_n`` falling to the output falling (ps)
   :header-rows: 1

   * - Output
     - Release 1.0, SS
     - Release 1.1, SS
     - Release 1.0, FF
     - Release 1.1, FF
   * - ``s_axis_tready``
     - 396.1
     - 335.7
     - 204.9
     - 176.6
   * - ``m_axis_tvalid``
     - 292.8
     - 358.4
     - 158.4
     - 193.2

Release 1.1's figures come from run r19, and release 1.0's from run r16, the same check on run r11's database. If
``rst_n`` can fall less than this delay plus your capture register's setup time ahead of a ``clk`` edge, that edge may
still take a beat.

Test pins
---------

.. list-table::
   :header-rows: 1

   * - Pin
     - ``func``
     - ``bist``
     - ``shift``
   * - ``bist_mode``
     - 0
     - 1
     - 0
   * - ``scan_mode``
     - 0
     - 0
     - 1
   * - ``scan_en``
     - 0
     - 0
     - 1 (0 for capture)

The test guide gives the BIST sequence, the chain description and the shift procedure.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide, VDD and VSS side by side and each net at a pitch of 5.4 um
across the whole block (76 straps a net in the LEF of run r11, listed in the pin tables above). Inside the block, M1
and M2 rails run along the rows, with straps on M5 (0.12 um at 5.4 um), M6 (0.288 um at 5.4 um), M7 (0.544 um at
10.8 um), M8 (1.6 um at 5.576 um) and M9. The register files and delay buffers have M5 to M7 straps of their own,
and the line buffers M5 straps, joined to the macros' M4 supply pins. Connect the M9 straps to the SoC's bumps from
above.

The sign-off power analysis adds the specification's full-load power of each macro to the power that its
typical-only Liberty view gives at the workload, and the IR analysis uses the sum. In run r11 that gave:

.. list-table:: Macro power, run r11 (estimate)
   :header-rows: 1

   * - Macro
     - Instances
     - Liberty power at the workload, each
     - Full-load power added, each
     - Total
   * - fakeram7_256x256
     - 6
     - 2.82 mW
     - 5.0 mW
     - 46.9 mW
   * - fakeram7_128x64
     - 2
     - 2.83 and 2.84 mW
     - 1.5 mW
     - 8.7 mW
   * - fakeregfile_64x64
     - 8
     - 5.51 and 5.52 mW
     - 1.0 mW
     - 52.1 mW

These are estimates, since the kit gives the macros only typical views without real power data.

The sign-off power analysis of run r11 measured 138.2 mW on the workload run of the bench (mode ``func``, typical
corner, 25.1 us of activity simulated on the final netlist without cell delays, extracted parasitics). This is an
estimate, because its macro share is the sum above, and glitch power is left out:

.. list-table:: Power at the workload, run r11 (estimate)
   :header-rows: 1

   * - Part
     - Power
   * - Macros
     - 107.7 mW
   * - Clock tree
     - 11.4 mW
   * - Flip-flops
     - 13.1 mW
   * - Other logic
     - 6.0 mW
   * - Total (of which leakage 2.1 mW)
     - 138.2 mW

The block's own static IR drop in run r11 was 1.60% (11.2 mV) on VDD and 1.74% (12.2 mV) on VSS, both at the clock
buffer of ``u_dct_bank2`` near x = 130.0 um, y = 136.2 um. That is within the specification's 3%, which the block
and the SoC grid share. It is an estimate, for the same reason as the power.

IR budget
~~~~~~~~~

The block is held to 3% of the 0.7 V supply (21 mV) of static drop on each rail, measured from ideal sources at the
feed points listed under ``[power]`` in ``signoff/slaney_bnr.toml``. The feed points assume one VDD and one VSS bump
every 43.2 um in both directions on the block's M9 straps (VDD at x = 9.24 + 43.2k um, VSS at x = 28.84 + 43.2k um,
rows at y = 25.5, 68.7 and 111.9 um), each a 16 um pad joined to its strap at three points 6 um apart. That is 30
VDD and 27 VSS bumps. Your bumps, package and any grid above M9 must deliver each rail at those points from the
chip's budget beyond the block's 3%, because the drops add. At full load the block draws about 197 mA a rail
(138.2 mW at 0.7 V, run r11's sign-off power), about 6.6 mA a VDD bump on average. The grid is derived in the plan
(Power grid).

Open items
----------

Run r11 passed every check of the sign-off, among them setup and hold in every mode and corner (worst setup +6.1 ps
at SS, worst hold +5.1 ps at FF), slew (worst 0.299 ns at SS against 0.32 ns), port skew, clock slew, static IR drop,
routing, DRC, LVS, the committed views and the bench on RTL and on both netlists. The project's own checks
(floorplan, SLVT share, scan shift through all 16 chains, four-state reset, clock report) passed too. The rows below
do not fail the sign-off.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (run r11)
     - What it means for you
   * - Control mutants
     - 17 of 20 caught (85%, at least 70% required), so the check passes. The three survivors are argued
       equivalent in ``tb/README.rst``.
     - None at the ports.
   * - Early clock-to-output in the models
     - Release 1.0: up to 120.8 ps later than the block on ``s_axis_tready`` and 61.7 ps on ``m_axis_tvalid`` at SS.
       Release 1.1: every output within 27.6 ps (run r19).
     - With release 1.0, time the hold at the block's outputs flat. With release 1.1, leave 30 ps of margin (see
       Views).
