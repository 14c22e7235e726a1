Abstract against block timing at the ports, run r10
===================================================

Written by ``scripts/compare_abstract.py`` from ``6_final.odb`` of run r10 and the views that ``make handoff`` built
from it. Every figure is in ps, against an ideal clock edge at the block's clock pin and without uncertainty, and is
the worst over the bits of a bus. Bare is the block timed as the abstract was written, without input drivers and
derates. Sign-off adds the BUFx2_ASAP7_75t_R drivers and the derates of the mode's constraints. The last two columns
give the largest difference of any single port between the abstract and the block.

Mode func, slow corner
----------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - Abstract
     - Block, bare
     - Block, sign-off
     - Apart, bare
     - Apart, sign-off
   * - ``apb_addr[*] (10)``
     - Setup
     - 803.6
     - 803.6
     - 813.4
     - 0.0
     - 10.1
   * - ``apb_enable``
     - Setup
     - 766.6
     - 766.6
     - 780.5
     - 0.0
     - 13.8
   * - ``apb_sel``
     - Setup
     - 592.6
     - 592.6
     - 600.6
     - 0.0
     - 8.0
   * - ``apb_wdata[*] (25)``
     - Setup
     - 210.8
     - 210.8
     - 193.4
     - 0.0
     - 20.6
   * - ``apb_write``
     - Setup
     - 615.8
     - 615.8
     - 617.3
     - 0.0
     - 1.5
   * - ``bist_start``
     - Setup
     - -135.0
     - -135.0
     - -149.9
     - 0.0
     - 14.9
   * - ``m_axis_tready``
     - Setup
     - 1.4
     - 1.4
     - -5.8
     - 0.0
     - 7.2
   * - ``s_axis_tdata[*] (32)``
     - Setup
     - -93.7
     - -93.7
     - -115.8
     - 0.0
     - 29.4
   * - ``s_axis_tlast``
     - Setup
     - -185.9
     - -185.9
     - -212.5
     - 0.0
     - 26.5
   * - ``s_axis_tuser``
     - Setup
     - -212.3
     - -212.3
     - -240.5
     - 0.0
     - 28.2
   * - ``s_axis_tvalid``
     - Setup
     - -152.8
     - -152.8
     - -178.5
     - 0.0
     - 25.7
   * - ``apb_addr[*] (10)``
     - Hold
     - -92.6
     - -92.6
     - -42.6
     - 0.0
     - 64.6
   * - ``apb_enable``
     - Hold
     - -335.8
     - -335.8
     - -267.3
     - 0.0
     - 68.5
   * - ``apb_rdata[*] (32)``
     - Clock to output, late
     - 330.9
     - 331.4
     - 399.4
     - 2.5
     - 68.5
   * - ``apb_rdata[*] (32)``
     - Clock to output, early
     - 242.5
     - 226.0
     - 260.7
     - 18.0
     - 18.8
   * - ``apb_ready``
     - Clock to output, late
     - 265.6
     - 266.9
     - 331.6
     - 1.2
     - 66.0
   * - ``apb_ready``
     - Clock to output, early
     - 258.8
     - 240.9
     - 274.9
     - 17.9
     - 16.1
   * - ``apb_sel``
     - Hold
     - -142.8
     - -142.8
     - -87.6
     - 0.0
     - 55.2
   * - ``apb_slverr``
     - Clock to output, late
     - 267.3
     - 267.9
     - 332.7
     - 0.6
     - 65.4
   * - ``apb_slverr``
     - Clock to output, early
     - 263.8
     - 247.5
     - 281.1
     - 16.3
     - 17.3
   * - ``apb_wdata[*] (25)``
     - Hold
     - -91.4
     - -91.4
     - -31.0
     - 0.0
     - 61.6
   * - ``apb_write``
     - Hold
     - -98.3
     - -98.3
     - -37.7
     - 0.0
     - 60.6
   * - ``bist_done``
     - Clock to output, late
     - 604.0
     - 610.8
     - 715.6
     - 6.8
     - 111.6
   * - ``bist_done``
     - Clock to output, early
     - 592.3
     - 580.5
     - 616.7
     - 11.8
     - 24.3
   * - ``bist_fail``
     - Clock to output, late
     - 606.8
     - 613.6
     - 718.6
     - 6.8
     - 111.8
   * - ``bist_fail``
     - Clock to output, early
     - 595.4
     - 584.0
     - 619.9
     - 11.5
     - 24.5
   * - ``bist_start``
     - Hold
     - 193.1
     - 193.1
     - 282.8
     - 0.0
     - 89.6
   * - ``m_axis_tdata[*] (32)``
     - Clock to output, late
     - 613.2
     - 613.7
     - 718.6
     - 2.0
     - 105.5
   * - ``m_axis_tdata[*] (32)``
     - Clock to output, early
     - 551.6
     - 532.5
     - 571.0
     - 22.1
     - 20.5
   * - ``m_axis_tlast``
     - Clock to output, late
     - 571.3
     - 573.8
     - 676.8
     - 2.6
     - 105.5
   * - ``m_axis_tlast``
     - Clock to output, early
     - 562.1
     - 543.1
     - 581.1
     - 19.0
     - 19.0
   * - ``m_axis_tready``
     - Hold
     - 280.8
     - 280.8
     - 366.6
     - 0.0
     - 85.8
   * - ``m_axis_tuser``
     - Clock to output, late
     - 573.6
     - 575.5
     - 678.6
     - 1.9
     - 105.0
   * - ``m_axis_tuser``
     - Clock to output, early
     - 564.1
     - 544.6
     - 582.5
     - 19.5
     - 18.4
   * - ``m_axis_tvalid``
     - Clock to output, late
     - 695.5
     - 695.9
     - 805.0
     - 0.4
     - 109.5
   * - ``m_axis_tvalid``
     - Clock to output, early
     - 685.0
     - 623.3
     - 657.3
     - 61.7
     - 27.7
   * - ``s_axis_tdata[*] (32)``
     - Hold
     - 272.7
     - 272.7
     - 370.8
     - 0.0
     - 103.0
   * - ``s_axis_tlast``
     - Hold
     - 233.1
     - 233.1
     - 330.4
     - 0.0
     - 97.3
   * - ``s_axis_tready``
     - Clock to output, late
     - 794.0
     - 794.3
     - 908.3
     - 0.3
     - 114.3
   * - ``s_axis_tready``
     - Clock to output, early
     - 778.5
     - 657.7
     - 690.0
     - 120.8
     - 88.5
   * - ``s_axis_tuser``
     - Hold
     - 261.5
     - 261.5
     - 358.2
     - 0.0
     - 96.7
   * - ``s_axis_tvalid``
     - Hold
     - 196.0
     - 196.0
     - 297.9
     - 0.0
     - 101.9

Mode shift, slow corner
-----------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - Abstract
     - Block, bare
     - Block, sign-off
     - Apart, bare
     - Apart, sign-off
   * - ``scan_in[*] (16)``
     - Setup
     - -65.0
     - -65.0
     - -85.0
     - 0.0
     - 26.5
   * - ``scan_in[*] (16)``
     - Hold
     - 293.1
     - 293.1
     - 376.7
     - 0.0
     - 103.9
   * - ``scan_out[*] (16)``
     - Clock to output, late
     - 666.9
     - 669.2
     - 777.0
     - 8.1
     - 112.6
   * - ``scan_out[*] (16)``
     - Clock to output, early
     - 516.9
     - 497.0
     - 533.3
     - 27.6
     - 23.6

Mode func, fast corner
----------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - Abstract
     - Block, bare
     - Block, sign-off
     - Apart, bare
     - Apart, sign-off
   * - ``apb_addr[*] (10)``
     - Setup
     - 380.1
     - 380.1
     - 392.9
     - 0.0
     - 12.9
   * - ``apb_enable``
     - Setup
     - 363.5
     - 363.5
     - 378.7
     - 0.0
     - 15.2
   * - ``apb_sel``
     - Setup
     - 281.4
     - 281.4
     - 293.0
     - 0.0
     - 11.6
   * - ``apb_wdata[*] (25)``
     - Setup
     - 81.9
     - 81.9
     - 79.8
     - 0.0
     - 2.7
   * - ``apb_write``
     - Setup
     - 271.3
     - 271.3
     - 278.9
     - 0.0
     - 7.7
   * - ``bist_start``
     - Setup
     - -125.5
     - -125.5
     - -121.8
     - 0.0
     - 3.7
   * - ``m_axis_tready``
     - Setup
     - -28.0
     - -28.0
     - -20.5
     - 0.0
     - 7.5
   * - ``s_axis_tdata[*] (32)``
     - Setup
     - -105.7
     - -105.7
     - -105.3
     - 0.0
     - 2.6
   * - ``s_axis_tlast``
     - Setup
     - -136.0
     - -136.0
     - -137.1
     - 0.0
     - 1.1
   * - ``s_axis_tuser``
     - Setup
     - -158.0
     - -158.0
     - -160.2
     - 0.0
     - 2.1
   * - ``s_axis_tvalid``
     - Setup
     - -121.0
     - -121.0
     - -121.6
     - 0.0
     - 0.5
   * - ``apb_addr[*] (10)``
     - Hold
     - -35.2
     - -35.2
     - -16.1
     - 0.0
     - 25.5
   * - ``apb_enable``
     - Hold
     - -144.8
     - -144.8
     - -117.5
     - 0.0
     - 27.3
   * - ``apb_rdata[*] (32)``
     - Clock to output, late
     - 183.7
     - 184.2
     - 210.9
     - 2.1
     - 27.2
   * - ``apb_rdata[*] (32)``
     - Clock to output, early
     - 137.6
     - 130.3
     - 139.4
     - 8.2
     - 2.2
   * - ``apb_ready``
     - Clock to output, late
     - 145.7
     - 146.9
     - 171.6
     - 1.2
     - 25.9
   * - ``apb_ready``
     - Clock to output, early
     - 145.5
     - 137.5
     - 146.2
     - 8.0
     - 0.7
   * - ``apb_sel``
     - Hold
     - -57.7
     - -57.7
     - -36.4
     - 0.0
     - 21.4
   * - ``apb_slverr``
     - Clock to output, late
     - 146.7
     - 147.3
     - 172.1
     - 0.6
     - 25.4
   * - ``apb_slverr``
     - Clock to output, early
     - 146.2
     - 138.7
     - 147.4
     - 7.5
     - 1.2
   * - ``apb_wdata[*] (25)``
     - Hold
     - -30.8
     - -30.8
     - -7.8
     - 0.0
     - 23.5
   * - ``apb_write``
     - Hold
     - -35.9
     - -35.9
     - -12.9
     - 0.0
     - 23.1
   * - ``bist_done``
     - Clock to output, late
     - 355.5
     - 364.7
     - 409.1
     - 9.2
     - 53.6
   * - ``bist_done``
     - Clock to output, early
     - 353.9
     - 353.4
     - 358.8
     - 0.5
     - 5.0
   * - ``bist_fail``
     - Clock to output, late
     - 356.5
     - 365.8
     - 410.3
     - 9.2
     - 53.8
   * - ``bist_fail``
     - Clock to output, early
     - 354.8
     - 354.5
     - 359.9
     - 0.4
     - 5.0
   * - ``bist_start``
     - Hold
     - 153.0
     - 153.0
     - 191.0
     - 0.0
     - 37.9
   * - ``m_axis_tdata[*] (32)``
     - Clock to output, late
     - 356.5
     - 356.9
     - 401.0
     - 1.7
     - 44.6
   * - ``m_axis_tdata[*] (32)``
     - Clock to output, early
     - 327.8
     - 318.4
     - 325.6
     - 11.5
     - 5.5
   * - ``m_axis_tlast``
     - Clock to output, late
     - 338.1
     - 340.0
     - 383.3
     - 1.9
     - 45.2
   * - ``m_axis_tlast``
     - Clock to output, early
     - 337.6
     - 328.2
     - 334.9
     - 9.4
     - 2.7
   * - ``m_axis_tready``
     - Hold
     - 192.6
     - 192.6
     - 229.1
     - 0.0
     - 36.5
   * - ``m_axis_tuser``
     - Clock to output, late
     - 338.9
     - 340.4
     - 383.7
     - 1.6
     - 44.9
   * - ``m_axis_tuser``
     - Clock to output, early
     - 338.5
     - 328.5
     - 335.2
     - 10.0
     - 3.3
   * - ``m_axis_tvalid``
     - Clock to output, late
     - 415.3
     - 415.7
     - 462.8
     - 0.4
     - 47.4
   * - ``m_axis_tvalid``
     - Clock to output, early
     - 407.1
     - 364.3
     - 369.2
     - 42.8
     - 37.9
   * - ``s_axis_tdata[*] (32)``
     - Hold
     - 183.7
     - 183.7
     - 225.1
     - 0.0
     - 43.3
   * - ``s_axis_tlast``
     - Hold
     - 160.4
     - 160.4
     - 202.3
     - 0.0
     - 41.9
   * - ``s_axis_tready``
     - Clock to output, late
     - 459.7
     - 460.0
     - 509.2
     - 0.3
     - 49.5
   * - ``s_axis_tready``
     - Clock to output, early
     - 454.2
     - 385.1
     - 389.0
     - 69.1
     - 65.2
   * - ``s_axis_tuser``
     - Hold
     - 182.1
     - 182.1
     - 223.4
     - 0.0
     - 41.4
   * - ``s_axis_tvalid``
     - Hold
     - 145.9
     - 145.9
     - 189.4
     - 0.0
     - 43.5

Mode shift, fast corner
-----------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - Abstract
     - Block, bare
     - Block, sign-off
     - Apart, bare
     - Apart, sign-off
   * - ``scan_in[*] (16)``
     - Setup
     - -100.8
     - -100.8
     - -99.3
     - 0.0
     - 5.0
   * - ``scan_in[*] (16)``
     - Hold
     - 197.6
     - 197.6
     - 233.5
     - 0.0
     - 44.1
   * - ``scan_out[*] (16)``
     - Clock to output, late
     - 384.9
     - 386.6
     - 432.2
     - 10.9
     - 55.2
   * - ``scan_out[*] (16)``
     - Clock to output, early
     - 316.0
     - 306.8
     - 312.9
     - 15.1
     - 10.1

Findings
--------

Setup and hold at every input of the models equal the block's own figures to 0.0 ps, in both modes and at both
corners, when the block is timed as the models were written. The late clock-to-output of the models is within 2.6 ps
of the block on the pixel outputs and within 2.5 ps on APB. Larger differences come from the same three causes as in
run r07, each shown below with lines from ``report_checks`` in an OpenSTA session set up as the block side of the
comparison (same database, SPEF, constraints and bare conditions).

Late clock-to-output. The models read up to 6.8 ps early at SS and 9.2 ps at FF on ``bist_done`` and ``bist_fail``,
and up to 8.1 and 10.9 ps on ``scan_out``. Their output buffers drive a long wire to the west edge. On ``bist_done``
at SS the buffer sees 21.2 fF and the wire alone adds 32 ps, and on ``scan_out[13]`` at FF 17.8 fF and 29 ps::

     1   21.2  143.1   57.9  578.8 ^ output153/Y (BUFx2_ASAP7_75t_L)
               169.9   32.0  610.8 ^ bist_done (out)

     1   17.8   54.9   22.7  331.7 ^ output195/Y (BUFx2_ASAP7_75t_L)
               102.8   29.3  361.0 ^ scan_out[13] (out)

The model adds the top's load as a lumped load on the buffer and leaves out its delay through the wire's resistance,
as in runs r05 and r07. That is optimistic for setup at the top by at most 10.9 ps, against budgets of 500 ps on the
BIST pins and 2 ns on the scan pins.

Early clock-to-output. ``write_timing_model`` gives each output one arc, from its latest arrival, so the model's
earliest output change is close to its latest. On most outputs the block's earliest comes up to 22.1 ps sooner at SS
(11.5 ps at FF), because the early analysis takes the smaller pin capacitances at every stage of the tree and the
faster edge of the register. On ``m_axis_tdata[20]`` the register is clocked 12.9 ps sooner and its output changes
4.6 ps sooner after the clock, and the bit leaves at 574.4 ps against 606.6 ps late (596.5 ps in the model)::

                21.8    1.5  421.6 ^ u_pixel.u_axis_out.m_axis_tdata[20]$_DFFE_PP_/CLK    (late)
     3    2.8   43.4   71.8  493.5 v u_pixel.u_axis_out.m_axis_tdata[20]$_DFFE_PP_/QN
                20.0    1.3  408.7 ^ u_pixel.u_axis_out.m_axis_tdata[20]$_DFFE_PP_/CLK    (early)
     3    2.1   38.9   67.2  475.9 ^ u_pixel.u_axis_out.m_axis_tdata[20]$_DFFE_PP_/QN

``scan_out[11]`` differs by 27.6 ps at SS. The last flip-flop of chain 11 (``u_dct_row.diff_q[2][1]``) reaches the
pin through ``place13241``, a BUFx2 that also drives 30 functional loads, and its rising output takes 79.8 ps
against 61.8 ps falling.

The two outputs that the asynchronously asserted core reset gates differ most: ``s_axis_tready`` by 120.8 ps at SS
and 69.1 ps at FF, ``m_axis_tvalid`` by 61.7 and 42.8 ps. Each has two paths, one from its own register and one from
the reset synchronizer's output flip-flop, and the model keeps only the later one. At SS, bare::

    s_axis_tready  late   794.3  from u_resets.u_core_reset_sync.rst_n_out$_DFF_PN0_
                   early  657.7  from u_pixel.u_axis_in.s_axis_tready$_SDFF_PP0_
    m_axis_tvalid  late   695.9  from u_resets.u_core_reset_sync.rst_n_out$_DFF_PN0_
                   early  623.3  from u_pixel.u_axis_out.m_axis_tvalid$_SDFFE_PP0P_

In run r10 the reset path is the later one on both outputs. The synchronizer is clocked at 450.5 ps, and on the way
to the gate of ``s_axis_tready`` its output passes two buffers of the reset net, 121 ps together::

                25.9    4.0  450.5 ^ u_resets.u_core_reset_sync.rst_n_out$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_L)
     1    0.7   22.6   61.6  512.1 ^ u_resets.u_core_reset_sync.rst_n_out$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
     2   19.8   92.2   42.1  554.2 ^ place12120/Y (BUFx3_ASAP7_75t_L)
     2   14.2   95.4   78.9  633.2 ^ place12119/Y (BUFx2_ASAP7_75t_L)

The register of ``s_axis_tready`` is clocked at 417.6 ps in the early analysis and reaches the same gate through one
buffer. It has no hold buffer in this run, where run r07 had ``hold15969`` (100 ps) on that path and the register
path was the later one. That is why the difference on ``s_axis_tready`` grew from 55.3 to 120.8 ps at SS. A top
timed with the models therefore reads the hold of the registers that capture the block's outputs up to 121 ps better
than it is at SS (69 ps at FF). Time that hold flat, from the final netlist and the SPEF, or take the early column
of the block here.

Sign-off conditions. Timed as signed off, with BUFx2_ASAP7_75t_R on every input and the 5% derates, the block reads
up to 114.3 ps later clock-to-output and 103.9 ps more hold than the models at SS (55.2 and 44.1 ps at FF). On
``m_axis_tdata[0]`` at SS the latest arrival goes from 613.7 to 718.6 ps. The driver on ``clk`` adds 52.3 ps at the
pin, and its 126.9 ps slew slows the first tree buffer from 26.6 to 48.1 ps, so 74 ps of the 104.9 ps come from the
clock driver and the rest from the derates. At FF the driver takes 26.6 ps of 44.1 ps. Both are left out of the
models on purpose, since the top drives ``clk`` from its own tree and applies its own OCV. The models then carry no
OCV of the block's own clock tree, which is a further reason to sign off the top flat.

.. list-table:: Largest difference of the models from the bare block (ps)
   :header-rows: 1

   * - Figure
     - r07, SS
     - r10, SS
     - r07, FF
     - r10, FF
   * - Setup and hold at the inputs
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - Late clock-to-output
     - 8.1 (``bist_done``)
     - 8.1 (``scan_out``)
     - 10.5 (``bist_done``)
     - 10.9 (``scan_out``)
   * - Early clock-to-output
     - 55.3 (``s_axis_tready``)
     - 120.8 (``s_axis_tready``)
     - 42.3 (``m_axis_tvalid``)
     - 69.1 (``s_axis_tready``)
   * - ``scan_out``, early
     - 30.2
     - 27.6
     - 16.3
     - 15.1

Not compared: mode ``bist``, which has no model (its ports are those of ``func``), the bounds on ``rst_n`` and
``presetn``, and the typical corner.
