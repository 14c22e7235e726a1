Abstract against block timing at the ports, run r05
===================================================

Written by ``scripts/compare_abstract.py`` from ``6_final.odb`` of run r05 and the views that ``make handoff`` built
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
     - 488.1
     - 488.1
     - 472.6
     - 0.0
     - 18.9
   * - ``apb_enable``
     - Setup
     - 369.1
     - 369.1
     - 416.9
     - 0.0
     - 47.8
   * - ``apb_sel``
     - Setup
     - 414.8
     - 414.8
     - 392.0
     - 0.0
     - 22.8
   * - ``apb_wdata[*] (25)``
     - Setup
     - -5.5
     - -5.5
     - 13.8
     - 0.0
     - 25.1
   * - ``apb_write``
     - Setup
     - 309.9
     - 309.9
     - 281.7
     - 0.0
     - 28.2
   * - ``bist_start``
     - Setup
     - -101.0
     - -101.0
     - -99.8
     - 0.0
     - 1.2
   * - ``m_axis_tready``
     - Setup
     - 10.2
     - 10.2
     - -6.4
     - 0.0
     - 16.5
   * - ``s_axis_tdata[*] (32)``
     - Setup
     - -116.2
     - -116.2
     - -136.9
     - 0.0
     - 26.5
   * - ``s_axis_tlast``
     - Setup
     - -199.9
     - -199.9
     - -222.3
     - 0.0
     - 22.4
   * - ``s_axis_tuser``
     - Setup
     - -191.5
     - -191.5
     - -215.9
     - 0.0
     - 24.5
   * - ``s_axis_tvalid``
     - Setup
     - -209.9
     - -209.9
     - -233.9
     - 0.0
     - 24.0
   * - ``apb_addr[*] (10)``
     - Hold
     - 92.7
     - 92.7
     - 141.8
     - 0.0
     - 81.1
   * - ``apb_enable``
     - Hold
     - -0.1
     - -0.1
     - 20.0
     - 0.0
     - 20.1
   * - ``apb_rdata[*] (32)``
     - Clock to output, late
     - 391.0
     - 399.4
     - 491.5
     - 9.3
     - 100.5
   * - ``apb_rdata[*] (32)``
     - Clock to output, early
     - 297.3
     - 287.6
     - 335.5
     - 17.8
     - 39.3
   * - ``apb_ready``
     - Clock to output, late
     - 352.1
     - 359.5
     - 449.6
     - 7.4
     - 97.5
   * - ``apb_ready``
     - Clock to output, early
     - 333.6
     - 323.1
     - 369.2
     - 10.5
     - 35.6
   * - ``apb_sel``
     - Hold
     - -27.8
     - -27.8
     - 52.9
     - 0.0
     - 80.7
   * - ``apb_slverr``
     - Clock to output, late
     - 355.0
     - 362.7
     - 452.9
     - 7.7
     - 97.9
   * - ``apb_slverr``
     - Clock to output, early
     - 336.6
     - 328.5
     - 374.3
     - 8.1
     - 37.7
   * - ``apb_wdata[*] (25)``
     - Hold
     - 81.1
     - 81.1
     - 127.8
     - 0.0
     - 46.7
   * - ``apb_write``
     - Hold
     - -10.5
     - -10.5
     - 70.8
     - 0.0
     - 81.4
   * - ``bist_done``
     - Clock to output, late
     - 632.6
     - 637.9
     - 738.1
     - 5.3
     - 105.5
   * - ``bist_done``
     - Clock to output, early
     - 618.1
     - 603.8
     - 633.4
     - 14.3
     - 15.3
   * - ``bist_fail``
     - Clock to output, late
     - 608.8
     - 617.0
     - 716.2
     - 8.3
     - 107.5
   * - ``bist_fail``
     - Clock to output, early
     - 593.6
     - 579.8
     - 610.6
     - 13.8
     - 17.0
   * - ``bist_start``
     - Hold
     - 151.3
     - 151.3
     - 226.2
     - 0.0
     - 74.9
   * - ``m_axis_tdata[*] (32)``
     - Clock to output, late
     - 572.8
     - 573.5
     - 670.5
     - 2.5
     - 98.5
   * - ``m_axis_tdata[*] (32)``
     - Clock to output, early
     - 531.1
     - 512.9
     - 547.0
     - 20.9
     - 16.8
   * - ``m_axis_tlast``
     - Clock to output, late
     - 553.8
     - 555.0
     - 651.1
     - 1.2
     - 97.3
   * - ``m_axis_tlast``
     - Clock to output, early
     - 545.6
     - 526.5
     - 559.9
     - 19.1
     - 14.3
   * - ``m_axis_tready``
     - Hold
     - 289.3
     - 289.3
     - 374.4
     - 0.0
     - 85.1
   * - ``m_axis_tuser``
     - Clock to output, late
     - 560.9
     - 561.4
     - 657.8
     - 0.5
     - 96.9
   * - ``m_axis_tuser``
     - Clock to output, early
     - 552.0
     - 532.5
     - 565.6
     - 19.5
     - 13.6
   * - ``m_axis_tvalid``
     - Clock to output, late
     - 692.0
     - 694.2
     - 797.2
     - 2.2
     - 105.2
   * - ``m_axis_tvalid``
     - Clock to output, early
     - 682.5
     - 583.1
     - 613.7
     - 99.4
     - 68.8
   * - ``s_axis_tdata[*] (32)``
     - Hold
     - 278.9
     - 278.9
     - 368.4
     - 0.0
     - 93.9
   * - ``s_axis_tlast``
     - Hold
     - 251.1
     - 251.1
     - 342.2
     - 0.0
     - 91.1
   * - ``s_axis_tready``
     - Clock to output, late
     - 775.8
     - 776.1
     - 883.2
     - 0.3
     - 107.4
   * - ``s_axis_tready``
     - Clock to output, early
     - 759.3
     - 616.6
     - 645.6
     - 142.6
     - 113.7
   * - ``s_axis_tuser``
     - Hold
     - 239.6
     - 239.6
     - 331.1
     - 0.0
     - 91.5
   * - ``s_axis_tvalid``
     - Hold
     - 269.6
     - 269.6
     - 360.9
     - 0.0
     - 91.3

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
     - -53.1
     - -53.1
     - -67.5
     - 0.0
     - 20.9
   * - ``scan_in[*] (16)``
     - Hold
     - 285.9
     - 285.9
     - 364.8
     - 0.0
     - 98.4
   * - ``scan_out[*] (16)``
     - Clock to output, late
     - 639.0
     - 642.3
     - 742.7
     - 5.3
     - 104.5
   * - ``scan_out[*] (16)``
     - Clock to output, early
     - 483.4
     - 466.7
     - 499.4
     - 26.9
     - 18.8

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
     - 242.3
     - 242.3
     - 246.7
     - 0.0
     - 17.3
   * - ``apb_enable``
     - Setup
     - 191.5
     - 191.5
     - 214.7
     - 0.0
     - 23.2
   * - ``apb_sel``
     - Setup
     - 201.0
     - 201.0
     - 203.3
     - 0.0
     - 2.4
   * - ``apb_wdata[*] (25)``
     - Setup
     - 0.1
     - 0.1
     - 13.9
     - 0.0
     - 14.2
   * - ``apb_write``
     - Setup
     - 148.8
     - 148.8
     - 148.4
     - 0.0
     - 0.4
   * - ``bist_start``
     - Setup
     - -105.2
     - -105.2
     - -94.0
     - 0.0
     - 11.2
   * - ``m_axis_tready``
     - Setup
     - -22.4
     - -22.4
     - -15.1
     - 0.0
     - 7.2
   * - ``s_axis_tdata[*] (32)``
     - Setup
     - -108.5
     - -108.5
     - -107.3
     - 0.0
     - 13.1
   * - ``s_axis_tlast``
     - Setup
     - -145.4
     - -145.4
     - -144.5
     - 0.0
     - 0.9
   * - ``s_axis_tuser``
     - Setup
     - -142.1
     - -142.1
     - -142.5
     - 0.0
     - 0.4
   * - ``s_axis_tvalid``
     - Setup
     - -146.5
     - -146.5
     - -147.2
     - 0.0
     - 0.6
   * - ``apb_addr[*] (10)``
     - Hold
     - 64.3
     - 64.3
     - 79.2
     - 0.0
     - 27.7
   * - ``apb_enable``
     - Hold
     - 3.9
     - 3.9
     - 12.2
     - 0.0
     - 8.3
   * - ``apb_rdata[*] (32)``
     - Clock to output, late
     - 232.7
     - 245.9
     - 279.8
     - 13.5
     - 47.1
   * - ``apb_rdata[*] (32)``
     - Clock to output, early
     - 174.9
     - 176.7
     - 186.7
     - 8.6
     - 14.1
   * - ``apb_ready``
     - Clock to output, late
     - 206.2
     - 218.0
     - 250.4
     - 11.8
     - 44.3
   * - ``apb_ready``
     - Clock to output, early
     - 204.3
     - 207.3
     - 215.8
     - 3.0
     - 11.6
   * - ``apb_sel``
     - Hold
     - -6.6
     - -6.6
     - 21.9
     - 0.0
     - 28.5
   * - ``apb_slverr``
     - Clock to output, late
     - 209.4
     - 222.3
     - 254.9
     - 12.9
     - 45.6
   * - ``apb_slverr``
     - Clock to output, early
     - 207.1
     - 211.7
     - 220.0
     - 4.6
     - 12.9
   * - ``apb_wdata[*] (25)``
     - Hold
     - 55.5
     - 55.5
     - 69.3
     - 0.0
     - 13.7
   * - ``apb_write``
     - Hold
     - 7.1
     - 7.1
     - 35.0
     - 0.0
     - 27.9
   * - ``bist_done``
     - Clock to output, late
     - 371.4
     - 379.2
     - 421.4
     - 7.8
     - 50.0
   * - ``bist_done``
     - Clock to output, early
     - 369.3
     - 367.2
     - 369.3
     - 2.1
     - 0.0
   * - ``bist_fail``
     - Clock to output, late
     - 356.8
     - 367.6
     - 409.3
     - 10.8
     - 52.5
   * - ``bist_fail``
     - Clock to output, early
     - 354.9
     - 354.7
     - 357.4
     - 0.3
     - 2.4
   * - ``bist_start``
     - Hold
     - 132.9
     - 132.9
     - 164.6
     - 0.0
     - 31.7
   * - ``m_axis_tdata[*] (32)``
     - Clock to output, late
     - 335.6
     - 336.0
     - 376.1
     - 2.1
     - 41.6
   * - ``m_axis_tdata[*] (32)``
     - Clock to output, early
     - 317.1
     - 308.0
     - 313.0
     - 10.5
     - 6.4
   * - ``m_axis_tlast``
     - Clock to output, late
     - 323.8
     - 324.9
     - 364.4
     - 1.0
     - 40.5
   * - ``m_axis_tlast``
     - Clock to output, early
     - 323.7
     - 314.3
     - 319.0
     - 9.4
     - 4.7
   * - ``m_axis_tready``
     - Hold
     - 194.4
     - 194.4
     - 228.9
     - 0.0
     - 34.5
   * - ``m_axis_tuser``
     - Clock to output, late
     - 326.7
     - 327.1
     - 366.7
     - 0.4
     - 40.0
   * - ``m_axis_tuser``
     - Clock to output, early
     - 326.4
     - 316.4
     - 321.0
     - 10.0
     - 5.4
   * - ``m_axis_tvalid``
     - Clock to output, late
     - 406.3
     - 408.3
     - 451.9
     - 1.9
     - 45.6
   * - ``m_axis_tvalid``
     - Clock to output, early
     - 405.5
     - 347.5
     - 350.5
     - 58.0
     - 55.0
   * - ``s_axis_tdata[*] (32)``
     - Hold
     - 185.0
     - 185.0
     - 222.1
     - 0.0
     - 39.0
   * - ``s_axis_tlast``
     - Hold
     - 170.5
     - 170.5
     - 209.3
     - 0.0
     - 38.8
   * - ``s_axis_tready``
     - Clock to output, late
     - 474.0
     - 474.2
     - 521.2
     - 0.3
     - 47.2
   * - ``s_axis_tready``
     - Clock to output, early
     - 465.5
     - 373.8
     - 375.5
     - 91.8
     - 90.0
   * - ``s_axis_tuser``
     - Hold
     - 165.8
     - 165.8
     - 204.2
     - 0.0
     - 38.4
   * - ``s_axis_tvalid``
     - Hold
     - 172.0
     - 172.0
     - 209.8
     - 0.0
     - 37.8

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
     - -98.0
     - -98.0
     - -93.6
     - 0.0
     - 4.5
   * - ``scan_in[*] (16)``
     - Hold
     - 194.4
     - 194.4
     - 227.3
     - 0.0
     - 41.5
   * - ``scan_out[*] (16)``
     - Clock to output, late
     - 371.0
     - 373.8
     - 415.7
     - 5.4
     - 47.0
   * - ``scan_out[*] (16)``
     - Clock to output, early
     - 290.5
     - 283.9
     - 288.7
     - 15.0
     - 11.8

Findings
--------

Setup and hold at every input of the models equal the block's own figures to 0.0 ps, in both modes and at both
corners, when the block is timed as the models were written. The clock-to-output arcs and the conditions of sign-off
account for every larger difference, as follows.

Late clock-to-output. The first models of this run were written from the mode's constraints with their output loads
(10 fF, and 4 fF on ``s_axis_tready``). ``write_timing_model`` measured each output's delay with that load and then
added the load again through the load table of the arc, so every late clock-to-output came out 21 to 28 ps late at
SS and 11 to 13 ps late at FF. ``flow/handoff.tcl`` now writes the models from constraints without loads. Largest
difference of the model from the bare block, in ps (+ is later):

.. list-table::
   :header-rows: 1

   * - Ports
     - SS, with loads
     - SS, without
     - FF, with loads
     - FF, without
   * - ``m_axis_tdata[*]``
     - +27.1
     - -2.5
     - +12.5
     - -2.1
   * - ``s_axis_tready``
     - +10.9
     - -0.3
     - +5.8
     - -0.3
   * - ``apb_rdata[*]``
     - +27.5
     - -9.3
     - +12.2
     - -13.5
   * - ``bist_fail``
     - +25.5
     - -8.3
     - +11.5
     - -10.8
   * - ``scan_out[*]``
     - +27.4
     - -5.3
     - +12.6
     - -5.4

The model now reads up to 13.5 ps early, on the APB outputs, whose buffers drive a long wire to their pins. On
``apb_rdata[22]`` at SS the buffer sees 29.3 fF and the wire alone adds 54 ps::

     1   29.3  196.1   65.9  301.4 ^ output131/Y (BUFx2_ASAP7_75t_L)
               249.2   54.2  355.6 ^ apb_rdata[22] (out)

The model adds the top's load as a lumped load on the buffer and leaves out its delay through the wire's resistance.
That is optimistic for setup at the top by less than 14 ps, against a 5 ns budget on APB. On the pixel outputs it is
under 3 ps.

Early clock-to-output. ``write_timing_model`` gives each output one arc, from its latest arrival, so the model's
earliest output change is as late as its latest. The block's earliest comes 8 to 27 ps sooner on most outputs, and
99 ps sooner on ``m_axis_tvalid`` and 143 ps on ``s_axis_tready`` at SS (58 and 92 ps at FF). Both outputs are gated
by the asynchronously asserted core reset. Their latest path starts at the reset synchronizer's output flip-flop and
runs through two buffers on a 15 fF net, their earliest at the output's own register (SS, bare)::

    Startpoint: u_resets.u_core_reset_sync.rst_n_out$_DFF_PN0_    776.1   data arrival time (late)
    Startpoint: u_pixel.u_axis_in.s_axis_tready$_SDFF_PP0_         616.6   data arrival time (early)

A top timed with the models therefore reads the hold of the registers that capture the block's outputs up to 143 ps
better than it is. Time that hold flat, from the final netlist and the SPEF, or take the early column of the block
here.

Sign-off conditions. Timed as signed off, with BUFx2_ASAP7_75t_R on every input and the 5% derates, the block reads
up to 108 ps later clock-to-output and 98 ps more hold than the models at SS (53 and 42 ps at FF). About 63 ps of
this at SS is the clock driver. The views written before this change from the same database kept the BUFx2 on
``clk``, because the ``set_drive 0`` that was meant to drop it leaves a driving cell in place, and their ``clk``
clock tree paths were 300 and 546 ps against 237 and 481 ps now. The rest is the derates, which
``write_timing_model`` sets aside. Both are left out on purpose, since the top drives ``clk`` from its own tree and
applies its own OCV. The models then carry no OCV of the block's own clock tree, which is a further reason to sign off
the top flat.

Not compared: mode ``bist``, which has no model (its ports are those of ``func``), the bounds on ``rst_n`` and
``presetn``, and the typical corner.
