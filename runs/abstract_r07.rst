Abstract against block timing at the ports, run r07
===================================================

Written by ``scripts/compare_abstract.py`` from ``6_final.odb`` of run r07 and the views that ``make handoff`` built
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
     - 725.7
     - 725.7
     - 755.9
     - 0.0
     - 30.2
   * - ``apb_enable``
     - Setup
     - 753.5
     - 753.5
     - 788.8
     - 0.0
     - 35.3
   * - ``apb_sel``
     - Setup
     - 583.2
     - 583.2
     - 610.0
     - 0.0
     - 26.8
   * - ``apb_wdata[*] (25)``
     - Setup
     - 364.1
     - 364.1
     - 371.8
     - 0.0
     - 7.7
   * - ``apb_write``
     - Setup
     - 737.9
     - 737.9
     - 763.7
     - 0.0
     - 25.8
   * - ``bist_start``
     - Setup
     - -142.2
     - -142.2
     - -150.2
     - 0.0
     - 8.0
   * - ``m_axis_tready``
     - Setup
     - 3.6
     - 3.6
     - -7.5
     - 0.0
     - 11.0
   * - ``s_axis_tdata[*] (32)``
     - Setup
     - -56.5
     - -56.5
     - -79.5
     - 0.0
     - 30.9
   * - ``s_axis_tlast``
     - Setup
     - -182.6
     - -182.6
     - -210.6
     - 0.0
     - 28.0
   * - ``s_axis_tuser``
     - Setup
     - -188.7
     - -188.7
     - -217.4
     - 0.0
     - 28.7
   * - ``s_axis_tvalid``
     - Setup
     - -131.5
     - -131.5
     - -157.5
     - 0.0
     - 26.0
   * - ``apb_addr[*] (10)``
     - Hold
     - -212.6
     - -212.6
     - -176.0
     - 0.0
     - 45.1
   * - ``apb_enable``
     - Hold
     - -352.5
     - -352.5
     - -307.7
     - 0.0
     - 44.7
   * - ``apb_rdata[*] (32)``
     - Clock to output, late
     - 295.1
     - 295.7
     - 339.8
     - 3.4
     - 44.9
   * - ``apb_rdata[*] (32)``
     - Clock to output, early
     - 227.2
     - 211.6
     - 227.3
     - 15.6
     - 3.9
   * - ``apb_ready``
     - Clock to output, late
     - 254.7
     - 256.6
     - 298.8
     - 2.0
     - 44.1
   * - ``apb_ready``
     - Clock to output, early
     - 247.7
     - 234.3
     - 248.9
     - 13.4
     - 1.1
   * - ``apb_sel``
     - Hold
     - -165.8
     - -165.8
     - -134.3
     - 0.0
     - 31.5
   * - ``apb_slverr``
     - Clock to output, late
     - 255.2
     - 255.8
     - 298.0
     - 0.6
     - 42.8
   * - ``apb_slverr``
     - Clock to output, early
     - 252.2
     - 238.9
     - 253.2
     - 13.3
     - 1.0
   * - ``apb_wdata[*] (25)``
     - Hold
     - -134.3
     - -134.3
     - -97.3
     - 0.0
     - 45.0
   * - ``apb_write``
     - Hold
     - -189.2
     - -189.2
     - -147.5
     - 0.0
     - 41.7
   * - ``bist_done``
     - Clock to output, late
     - 583.0
     - 591.0
     - 694.0
     - 8.1
     - 111.1
   * - ``bist_done``
     - Clock to output, early
     - 569.5
     - 557.4
     - 593.9
     - 12.1
     - 24.4
   * - ``bist_fail``
     - Clock to output, late
     - 584.1
     - 590.9
     - 693.9
     - 6.8
     - 109.8
   * - ``bist_fail``
     - Clock to output, early
     - 572.0
     - 560.8
     - 597.2
     - 11.2
     - 25.2
   * - ``bist_start``
     - Hold
     - 195.7
     - 195.7
     - 271.0
     - 0.0
     - 75.3
   * - ``m_axis_tdata[*] (32)``
     - Clock to output, late
     - 580.7
     - 581.2
     - 683.7
     - 2.2
     - 103.0
   * - ``m_axis_tdata[*] (32)``
     - Clock to output, early
     - 511.9
     - 492.6
     - 532.4
     - 22.2
     - 20.7
   * - ``m_axis_tlast``
     - Clock to output, late
     - 557.6
     - 559.5
     - 660.9
     - 1.8
     - 103.2
   * - ``m_axis_tlast``
     - Clock to output, early
     - 548.0
     - 527.8
     - 565.9
     - 20.2
     - 17.8
   * - ``m_axis_tready``
     - Hold
     - 289.0
     - 289.0
     - 373.8
     - 0.0
     - 84.8
   * - ``m_axis_tuser``
     - Clock to output, late
     - 562.5
     - 564.7
     - 666.4
     - 2.2
     - 103.9
   * - ``m_axis_tuser``
     - Clock to output, early
     - 552.1
     - 532.3
     - 570.1
     - 19.8
     - 18.0
   * - ``m_axis_tvalid``
     - Clock to output, late
     - 643.0
     - 643.4
     - 749.0
     - 0.4
     - 106.0
   * - ``m_axis_tvalid``
     - Clock to output, early
     - 630.6
     - 580.9
     - 616.2
     - 49.8
     - 14.4
   * - ``s_axis_tdata[*] (32)``
     - Hold
     - 264.8
     - 264.8
     - 355.3
     - 0.0
     - 101.3
   * - ``s_axis_tlast``
     - Hold
     - 232.9
     - 232.9
     - 328.5
     - 0.0
     - 95.6
   * - ``s_axis_tready``
     - Clock to output, late
     - 755.5
     - 755.8
     - 867.0
     - 0.3
     - 111.5
   * - ``s_axis_tready``
     - Clock to output, early
     - 739.3
     - 684.0
     - 714.2
     - 55.3
     - 25.1
   * - ``s_axis_tuser``
     - Hold
     - 237.0
     - 237.0
     - 333.1
     - 0.0
     - 96.2
   * - ``s_axis_tvalid``
     - Hold
     - 173.7
     - 173.7
     - 275.9
     - 0.0
     - 102.2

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
     - -41.1
     - -41.1
     - -61.2
     - 0.0
     - 27.9
   * - ``scan_in[*] (16)``
     - Hold
     - 274.1
     - 274.1
     - 358.7
     - 0.0
     - 102.1
   * - ``scan_out[*] (16)``
     - Clock to output, late
     - 677.9
     - 680.3
     - 787.7
     - 5.6
     - 109.8
   * - ``scan_out[*] (16)``
     - Clock to output, early
     - 498.9
     - 480.3
     - 517.4
     - 30.2
     - 25.8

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
     - 336.5
     - 336.5
     - 353.8
     - 0.0
     - 17.2
   * - ``apb_enable``
     - Setup
     - 361.9
     - 361.9
     - 381.0
     - 0.0
     - 19.1
   * - ``apb_sel``
     - Setup
     - 278.7
     - 278.7
     - 294.2
     - 0.0
     - 15.6
   * - ``apb_wdata[*] (25)``
     - Setup
     - 157.8
     - 157.8
     - 164.2
     - 0.0
     - 6.5
   * - ``apb_write``
     - Setup
     - 332.5
     - 332.5
     - 347.4
     - 0.0
     - 14.9
   * - ``bist_start``
     - Setup
     - -123.6
     - -123.6
     - -116.7
     - 0.0
     - 6.9
   * - ``m_axis_tready``
     - Setup
     - -19.6
     - -19.6
     - -14.1
     - 0.0
     - 5.4
   * - ``s_axis_tdata[*] (32)``
     - Setup
     - -79.7
     - -79.7
     - -79.4
     - 0.0
     - 3.5
   * - ``s_axis_tlast``
     - Setup
     - -145.7
     - -145.7
     - -146.8
     - 0.0
     - 1.1
   * - ``s_axis_tuser``
     - Setup
     - -153.3
     - -153.3
     - -154.9
     - 0.0
     - 1.6
   * - ``s_axis_tvalid``
     - Setup
     - -117.4
     - -117.4
     - -117.3
     - 0.0
     - 0.1
   * - ``apb_addr[*] (10)``
     - Hold
     - -96.7
     - -96.7
     - -79.8
     - 0.0
     - 19.3
   * - ``apb_enable``
     - Hold
     - -157.3
     - -157.3
     - -137.4
     - 0.0
     - 19.9
   * - ``apb_rdata[*] (32)``
     - Clock to output, late
     - 154.8
     - 155.4
     - 174.5
     - 2.8
     - 20.6
   * - ``apb_rdata[*] (32)``
     - Clock to output, early
     - 123.7
     - 117.3
     - 121.5
     - 6.6
     - 3.5
   * - ``apb_ready``
     - Clock to output, late
     - 133.1
     - 134.8
     - 152.8
     - 1.7
     - 19.7
   * - ``apb_ready``
     - Clock to output, early
     - 132.8
     - 127.3
     - 131.0
     - 5.4
     - 1.7
   * - ``apb_sel``
     - Hold
     - -75.1
     - -75.1
     - -60.2
     - 0.0
     - 14.8
   * - ``apb_slverr``
     - Clock to output, late
     - 134.0
     - 134.6
     - 152.6
     - 0.6
     - 18.6
   * - ``apb_slverr``
     - Clock to output, early
     - 133.4
     - 127.7
     - 131.4
     - 5.7
     - 2.0
   * - ``apb_wdata[*] (25)``
     - Hold
     - -57.7
     - -57.7
     - -41.8
     - 0.0
     - 19.5
   * - ``apb_write``
     - Hold
     - -87.5
     - -87.5
     - -69.3
     - 0.0
     - 18.1
   * - ``bist_done``
     - Clock to output, late
     - 342.1
     - 352.6
     - 395.8
     - 10.5
     - 53.6
   * - ``bist_done``
     - Clock to output, early
     - 340.3
     - 340.3
     - 345.8
     - 0.0
     - 5.4
   * - ``bist_fail``
     - Clock to output, late
     - 343.1
     - 352.7
     - 395.8
     - 9.6
     - 52.7
   * - ``bist_fail``
     - Clock to output, early
     - 341.4
     - 341.3
     - 346.7
     - 0.1
     - 5.3
   * - ``bist_start``
     - Hold
     - 150.0
     - 150.0
     - 182.3
     - 0.0
     - 32.3
   * - ``m_axis_tdata[*] (32)``
     - Clock to output, late
     - 340.6
     - 341.2
     - 383.7
     - 1.7
     - 43.2
   * - ``m_axis_tdata[*] (32)``
     - Clock to output, early
     - 303.3
     - 294.0
     - 301.8
     - 11.7
     - 5.7
   * - ``m_axis_tlast``
     - Clock to output, late
     - 329.3
     - 330.8
     - 372.9
     - 1.5
     - 43.5
   * - ``m_axis_tlast``
     - Clock to output, early
     - 328.7
     - 318.2
     - 324.8
     - 10.4
     - 3.9
   * - ``m_axis_tready``
     - Hold
     - 196.4
     - 196.4
     - 231.3
     - 0.0
     - 34.9
   * - ``m_axis_tuser``
     - Clock to output, late
     - 331.4
     - 333.1
     - 375.3
     - 1.8
     - 43.9
   * - ``m_axis_tuser``
     - Clock to output, early
     - 330.7
     - 320.6
     - 327.0
     - 10.2
     - 3.7
   * - ``m_axis_tvalid``
     - Clock to output, late
     - 387.3
     - 387.7
     - 432.6
     - 0.4
     - 45.3
   * - ``m_axis_tvalid``
     - Clock to output, early
     - 378.8
     - 336.5
     - 342.2
     - 42.3
     - 36.6
   * - ``s_axis_tdata[*] (32)``
     - Hold
     - 174.7
     - 174.7
     - 212.8
     - 0.0
     - 41.9
   * - ``s_axis_tlast``
     - Hold
     - 171.5
     - 171.5
     - 212.8
     - 0.0
     - 41.3
   * - ``s_axis_tready``
     - Clock to output, late
     - 433.9
     - 434.2
     - 481.4
     - 0.3
     - 47.5
   * - ``s_axis_tready``
     - Clock to output, early
     - 430.9
     - 402.4
     - 404.8
     - 28.5
     - 26.1
   * - ``s_axis_tuser``
     - Hold
     - 178.9
     - 178.9
     - 220.1
     - 0.0
     - 41.2
   * - ``s_axis_tvalid``
     - Hold
     - 143.6
     - 143.6
     - 187.0
     - 0.0
     - 43.3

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
     - -87.4
     - -87.4
     - -85.9
     - 0.0
     - 3.0
   * - ``scan_in[*] (16)``
     - Hold
     - 186.1
     - 186.1
     - 221.4
     - 0.0
     - 42.7
   * - ``scan_out[*] (16)``
     - Clock to output, late
     - 391.4
     - 393.2
     - 438.3
     - 6.5
     - 49.5
   * - ``scan_out[*] (16)``
     - Clock to output, early
     - 300.4
     - 292.2
     - 298.8
     - 16.3
     - 12.5

Findings
--------

Setup and hold at every input of the models equal the block's own figures to 0.0 ps, in both modes and at both
corners, when the block is timed as the models were written. The late clock-to-output of the models is within 2.2 ps
of the block on the pixel outputs and within 3.4 ps on APB. Larger differences come from three causes, each shown
below with lines from ``report_checks`` in an OpenSTA session set up as the block side of the comparison (same
database, SPEF, constraints and bare conditions).

Late clock-to-output. The models read up to 8.1 ps early at SS and 10.5 ps at FF on ``bist_done`` and ``bist_fail``,
and up to 5.6 and 6.5 ps on ``scan_out``. Their output buffers drive a long wire to the west edge. On ``bist_done``
at SS the buffer sees 23.9 fF and the wire alone adds 35 ps, and on ``scan_out[3]`` at FF 17.0 fF and 24 ps::

     1   23.9  160.4   62.6  555.9 ^ output153/Y (BUFx2_ASAP7_75t_L)
               188.7   35.1  591.0 ^ bist_done (out)

     1   17.0   54.0   21.3  325.3 ^ output200/Y (BUFx2_ASAP7_75t_L)
                87.7   23.9  349.3 ^ scan_out[3] (out)

The model adds the top's load as a lumped load on the buffer and leaves out its delay through the wire's resistance,
as in run r05. That is optimistic for setup at the top by at most 10.5 ps, against budgets of 500 ps on the BIST
pins and 2 ns on the scan pins.

Early clock-to-output. ``write_timing_model`` gives each output one arc, from its latest arrival, so the model's
earliest output change is close to its latest. On the other outputs the block's earliest comes up to 22.2 ps sooner
at SS (11.7 ps at FF), because the early analysis takes the smaller pin capacitances at every stage of the tree and
the faster edge of the register. On ``m_axis_tdata[31]`` the register is clocked 13.1 ps sooner and its output
changes 4.7 ps sooner, and the bit leaves at 551.6 ps against 581.2 ps late (573.8 ps in the model)::

                47.4   10.6  399.5 ^ u_pixel.u_axis_out.m_axis_tdata[31]$_DFFE_PP_/CLK    (late)
     3    3.3   47.8   80.1  479.6 v u_pixel.u_axis_out.m_axis_tdata[31]$_DFFE_PP_/QN
                41.3    9.2  386.4 ^ u_pixel.u_axis_out.m_axis_tdata[31]$_DFFE_PP_/CLK    (early)
     3    2.6   44.6   75.4  461.9 ^ u_pixel.u_axis_out.m_axis_tdata[31]$_DFFE_PP_/QN

``scan_out[10]`` differs by 30.2 ps at SS, since the last flip-flop of chain 10 (``u_dct_row.diff_q[1][1]``) also
drives its 17 functional loads, and its rising output takes 132.0 ps against 111.4 ps falling.

The two outputs that the asynchronously asserted core reset gates differ most: ``s_axis_tready`` by 55.3 ps at SS
and 28.5 ps at FF, ``m_axis_tvalid`` by 49.8 and 42.3 ps. Each has two paths, one from its own register and one from
the reset synchronizer's output flip-flop through ``place10372`` (BUFx3, 21 fF), and the model keeps only the later
one. At SS, bare::

    s_axis_tready  late   755.8  from u_pixel.u_axis_in.s_axis_tready$_SDFF_PP0_
                   early  684.0  from u_resets.u_core_reset_sync.rst_n_out$_DFF_PN0_
    m_axis_tvalid  late   643.4  from u_resets.u_core_reset_sync.rst_n_out$_DFF_PN0_
                   early  580.9  from u_pixel.u_axis_out.m_axis_tvalid$_SDFFE_PP0P_

On ``s_axis_tready`` the register path is now the later one, because a hold buffer sits between the register and the
gate::

     1    0.5   30.7  100.1  552.3 v hold15969/Y (HB4xp67_ASAP7_75t_R)

A top timed with the models therefore reads the hold of the registers that capture the block's outputs up to 55 ps
better than it is at SS. Time that hold flat, from the final netlist and the SPEF, or take the early column of the
block here.

Sign-off conditions. Timed as signed off, with BUFx2_ASAP7_75t_R on every input and the 5% derates, the block reads
up to 111.5 ps later clock-to-output and 102.2 ps more hold than the models at SS (53.6 and 43.3 ps at FF). On
``m_axis_tdata[31]`` at SS the latest arrival goes from 581.2 to 683.7 ps. The driver on ``clk`` adds 54.0 ps at the
pin, and its 127.6 ps slew slows the first tree buffer from 29.8 to 49.0 ps, so 73 ps of the 102.5 ps come from the
clock driver and the rest from the derates. At FF the driver takes 26 ps of 42.5 ps. Both are left out of the models
on purpose, since the top drives ``clk`` from its own tree and applies its own OCV. The models then carry no OCV of
the block's own clock tree, which is a further reason to sign off the top flat.

.. list-table:: Largest difference of the models from the bare block (ps)
   :header-rows: 1

   * - Figure
     - r05, SS
     - r07, SS
     - r05, FF
     - r07, FF
   * - Setup and hold at the inputs
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - Late clock-to-output
     - 9.3 (``apb_rdata``)
     - 8.1 (``bist_done``)
     - 13.5 (``apb_rdata``)
     - 10.5 (``bist_done``)
   * - Early clock-to-output
     - 142.6 (``s_axis_tready``)
     - 55.3 (``s_axis_tready``)
     - 91.8 (``s_axis_tready``)
     - 42.3 (``m_axis_tvalid``)
   * - ``scan_out``, early
     - 26.9
     - 30.2
     - 15.0
     - 16.3

Not compared: mode ``bist``, which has no model (its ports are those of ``func``), the bounds on ``rst_n`` and
``presetn``, and the typical corner.
