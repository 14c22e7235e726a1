Abstract against block timing at the ports, run r14
===================================================

Written by ``scripts/compare_abstract.py`` from ``6_final.odb`` of run r14 and the views that ``make handoff`` built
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
     - -135.1
     - -135.1
     - -150.0
     - 0.0
     - 14.9
   * - ``m_axis_tready``
     - Setup
     - 1.8
     - 1.8
     - -5.5
     - 0.0
     - 7.3
   * - ``s_axis_tdata[*] (32)``
     - Setup
     - -93.8
     - -93.8
     - -115.9
     - 0.0
     - 29.4
   * - ``s_axis_tlast``
     - Setup
     - -186.0
     - -186.0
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
     - -153.0
     - -153.0
     - -178.7
     - 0.0
     - 25.6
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
     - 17.9
     - 18.8
   * - ``apb_ready``
     - Clock to output, late
     - 265.6
     - 266.9
     - 331.6
     - 1.3
     - 66.0
   * - ``apb_ready``
     - Clock to output, early
     - 258.8
     - 241.0
     - 274.9
     - 17.8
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
     - -91.3
     - -91.3
     - -31.0
     - 0.0
     - 61.7
   * - ``apb_write``
     - Hold
     - -98.3
     - -98.3
     - -37.7
     - 0.0
     - 60.6
   * - ``bist_done``
     - Clock to output, late
     - 604.1
     - 610.9
     - 715.7
     - 6.8
     - 111.6
   * - ``bist_done``
     - Clock to output, early
     - 592.5
     - 580.7
     - 616.8
     - 11.8
     - 24.3
   * - ``bist_fail``
     - Clock to output, late
     - 607.0
     - 613.8
     - 718.7
     - 6.8
     - 111.8
   * - ``bist_fail``
     - Clock to output, early
     - 595.6
     - 584.1
     - 620.0
     - 11.5
     - 24.4
   * - ``bist_start``
     - Hold
     - 193.3
     - 193.3
     - 282.9
     - 0.0
     - 89.6
   * - ``m_axis_tdata[*] (32)``
     - Clock to output, late
     - 613.3
     - 613.8
     - 718.7
     - 2.0
     - 105.4
   * - ``m_axis_tdata[*] (32)``
     - Clock to output, early
     - 551.7
     - 532.6
     - 571.1
     - 22.1
     - 20.5
   * - ``m_axis_tlast``
     - Clock to output, late
     - 571.4
     - 573.9
     - 676.9
     - 2.6
     - 105.5
   * - ``m_axis_tlast``
     - Clock to output, early
     - 562.2
     - 543.2
     - 581.1
     - 19.0
     - 18.9
   * - ``m_axis_tready``
     - Hold
     - 279.9
     - 279.9
     - 365.9
     - 0.0
     - 86.0
   * - ``m_axis_tuser``
     - Clock to output, late
     - 573.7
     - 575.6
     - 678.6
     - 1.9
     - 105.0
   * - ``m_axis_tuser``
     - Clock to output, early
     - 564.2
     - 544.7
     - 582.5
     - 19.5
     - 18.4
   * - ``m_axis_tvalid``
     - Clock to output, late
     - 567.6
     - 568.0
     - 670.6
     - 0.4
     - 103.1
   * - ``m_axis_tvalid``
     - Clock to output, early
     - 560.8
     - 544.7
     - 582.6
     - 16.1
     - 21.8
   * - ``s_axis_tdata[*] (32)``
     - Hold
     - 272.6
     - 272.6
     - 370.4
     - 0.0
     - 103.0
   * - ``s_axis_tlast``
     - Hold
     - 233.1
     - 233.1
     - 330.4
     - 0.0
     - 97.4
   * - ``s_axis_tready``
     - Clock to output, late
     - 552.5
     - 552.9
     - 654.7
     - 0.4
     - 102.3
   * - ``s_axis_tready``
     - Clock to output, early
     - 548.6
     - 530.9
     - 569.5
     - 17.7
     - 20.9
   * - ``s_axis_tuser``
     - Hold
     - 261.5
     - 261.5
     - 358.2
     - 0.0
     - 96.7
   * - ``s_axis_tvalid``
     - Hold
     - 196.2
     - 196.2
     - 298.1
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
   * - ``bist_start``
     - Setup
     - -135.1
     - -135.1
     - -150.0
     - 0.0
     - 14.9
   * - ``m_axis_tready``
     - Setup
     - 1.8
     - 1.8
     - -5.5
     - 0.0
     - 7.3
   * - ``s_axis_tdata[*] (32)``
     - Setup
     - -93.8
     - -93.8
     - -115.9
     - 0.0
     - 29.4
   * - ``s_axis_tlast``
     - Setup
     - -186.0
     - -186.0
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
     - -153.0
     - -153.0
     - -178.7
     - 0.0
     - 25.6
   * - ``scan_in[*] (16)``
     - Setup
     - -65.2
     - -65.2
     - -85.2
     - 0.0
     - 26.4
   * - ``bist_done``
     - Clock to output, late
     - 604.1
     - 610.9
     - 715.7
     - 6.8
     - 111.6
   * - ``bist_done``
     - Clock to output, early
     - 592.5
     - 580.7
     - 616.8
     - 11.8
     - 24.3
   * - ``bist_fail``
     - Clock to output, late
     - 607.0
     - 613.8
     - 718.7
     - 6.8
     - 111.8
   * - ``bist_fail``
     - Clock to output, early
     - 595.6
     - 584.1
     - 620.0
     - 11.5
     - 24.4
   * - ``bist_start``
     - Hold
     - 193.3
     - 193.3
     - 282.9
     - 0.0
     - 89.6
   * - ``m_axis_tdata[*] (32)``
     - Clock to output, late
     - 613.3
     - 613.8
     - 718.7
     - 2.0
     - 105.4
   * - ``m_axis_tdata[*] (32)``
     - Clock to output, early
     - 551.7
     - 532.6
     - 571.1
     - 22.1
     - 20.5
   * - ``m_axis_tlast``
     - Clock to output, late
     - 571.4
     - 573.9
     - 676.9
     - 2.6
     - 105.5
   * - ``m_axis_tlast``
     - Clock to output, early
     - 562.2
     - 543.2
     - 581.1
     - 19.0
     - 18.9
   * - ``m_axis_tready``
     - Hold
     - 279.9
     - 279.9
     - 365.9
     - 0.0
     - 86.0
   * - ``m_axis_tuser``
     - Clock to output, late
     - 573.7
     - 575.6
     - 678.6
     - 1.9
     - 105.0
   * - ``m_axis_tuser``
     - Clock to output, early
     - 564.2
     - 544.7
     - 582.5
     - 19.5
     - 18.4
   * - ``m_axis_tvalid``
     - Clock to output, late
     - 567.6
     - 568.0
     - 670.6
     - 0.4
     - 103.1
   * - ``m_axis_tvalid``
     - Clock to output, early
     - 560.8
     - 544.7
     - 582.6
     - 16.1
     - 21.8
   * - ``s_axis_tdata[*] (32)``
     - Hold
     - 272.6
     - 272.6
     - 370.4
     - 0.0
     - 103.0
   * - ``s_axis_tlast``
     - Hold
     - 233.1
     - 233.1
     - 330.4
     - 0.0
     - 97.4
   * - ``s_axis_tready``
     - Clock to output, late
     - 552.5
     - 552.9
     - 654.7
     - 0.4
     - 102.3
   * - ``s_axis_tready``
     - Clock to output, early
     - 548.6
     - 530.9
     - 569.5
     - 17.7
     - 20.9
   * - ``s_axis_tuser``
     - Hold
     - 261.5
     - 261.5
     - 358.2
     - 0.0
     - 96.7
   * - ``s_axis_tvalid``
     - Hold
     - 196.2
     - 196.2
     - 298.1
     - 0.0
     - 101.9
   * - ``scan_in[*] (16)``
     - Hold
     - 297.1
     - 297.1
     - 380.9
     - 0.0
     - 103.9
   * - ``scan_out[*] (16)``
     - Clock to output, late
     - 667.0
     - 669.4
     - 777.1
     - 8.1
     - 112.6
   * - ``scan_out[*] (16)``
     - Clock to output, early
     - 516.9
     - 497.0
     - 533.4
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
     - -125.6
     - -125.6
     - -121.9
     - 0.0
     - 3.7
   * - ``m_axis_tready``
     - Setup
     - -27.8
     - -27.8
     - -20.3
     - 0.0
     - 7.4
   * - ``s_axis_tdata[*] (32)``
     - Setup
     - -105.8
     - -105.8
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
     - -158.1
     - -158.1
     - -160.2
     - 0.0
     - 2.1
   * - ``s_axis_tvalid``
     - Setup
     - -121.1
     - -121.1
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
     - 171.7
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
     - 355.6
     - 364.8
     - 409.2
     - 9.2
     - 53.7
   * - ``bist_done``
     - Clock to output, early
     - 353.9
     - 353.5
     - 358.9
     - 0.5
     - 4.9
   * - ``bist_fail``
     - Clock to output, late
     - 356.6
     - 365.9
     - 410.4
     - 9.2
     - 53.7
   * - ``bist_fail``
     - Clock to output, early
     - 354.9
     - 354.6
     - 359.9
     - 0.4
     - 5.0
   * - ``bist_start``
     - Hold
     - 153.1
     - 153.1
     - 191.1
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
     - 318.5
     - 325.6
     - 11.5
     - 5.6
   * - ``m_axis_tlast``
     - Clock to output, late
     - 338.1
     - 340.1
     - 383.3
     - 1.9
     - 45.1
   * - ``m_axis_tlast``
     - Clock to output, early
     - 337.6
     - 328.2
     - 334.9
     - 9.4
     - 2.8
   * - ``m_axis_tready``
     - Hold
     - 192.2
     - 192.2
     - 228.8
     - 0.0
     - 36.6
   * - ``m_axis_tuser``
     - Clock to output, late
     - 338.9
     - 340.5
     - 383.7
     - 1.6
     - 44.8
   * - ``m_axis_tuser``
     - Clock to output, early
     - 338.5
     - 328.5
     - 335.2
     - 10.0
     - 3.3
   * - ``m_axis_tvalid``
     - Clock to output, late
     - 336.9
     - 337.3
     - 380.4
     - 0.4
     - 43.5
   * - ``m_axis_tvalid``
     - Clock to output, early
     - 336.8
     - 328.0
     - 334.7
     - 8.8
     - 2.1
   * - ``s_axis_tdata[*] (32)``
     - Hold
     - 183.5
     - 183.5
     - 224.9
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
     - 328.4
     - 328.7
     - 371.4
     - 0.3
     - 43.0
   * - ``s_axis_tready``
     - Clock to output, early
     - 328.0
     - 318.6
     - 325.7
     - 9.5
     - 2.3
   * - ``s_axis_tuser``
     - Hold
     - 182.1
     - 182.1
     - 223.5
     - 0.0
     - 41.4
   * - ``s_axis_tvalid``
     - Hold
     - 146.0
     - 146.0
     - 189.5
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
   * - ``bist_start``
     - Setup
     - -125.6
     - -125.6
     - -121.9
     - 0.0
     - 3.7
   * - ``m_axis_tready``
     - Setup
     - -27.8
     - -27.8
     - -20.3
     - 0.0
     - 7.4
   * - ``s_axis_tdata[*] (32)``
     - Setup
     - -105.8
     - -105.8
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
     - -158.1
     - -158.1
     - -160.2
     - 0.0
     - 2.1
   * - ``s_axis_tvalid``
     - Setup
     - -121.1
     - -121.1
     - -121.6
     - 0.0
     - 0.5
   * - ``scan_in[*] (16)``
     - Setup
     - -100.9
     - -100.9
     - -99.4
     - 0.0
     - 5.0
   * - ``bist_done``
     - Clock to output, late
     - 355.6
     - 364.8
     - 409.2
     - 9.2
     - 53.7
   * - ``bist_done``
     - Clock to output, early
     - 353.9
     - 353.5
     - 358.9
     - 0.5
     - 4.9
   * - ``bist_fail``
     - Clock to output, late
     - 356.6
     - 365.9
     - 410.4
     - 9.2
     - 53.7
   * - ``bist_fail``
     - Clock to output, early
     - 354.9
     - 354.6
     - 359.9
     - 0.4
     - 5.0
   * - ``bist_start``
     - Hold
     - 153.1
     - 153.1
     - 191.1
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
     - 318.5
     - 325.6
     - 11.5
     - 5.6
   * - ``m_axis_tlast``
     - Clock to output, late
     - 338.1
     - 340.1
     - 383.3
     - 1.9
     - 45.1
   * - ``m_axis_tlast``
     - Clock to output, early
     - 337.6
     - 328.2
     - 334.9
     - 9.4
     - 2.8
   * - ``m_axis_tready``
     - Hold
     - 192.2
     - 192.2
     - 228.8
     - 0.0
     - 36.6
   * - ``m_axis_tuser``
     - Clock to output, late
     - 338.9
     - 340.5
     - 383.7
     - 1.6
     - 44.8
   * - ``m_axis_tuser``
     - Clock to output, early
     - 338.5
     - 328.5
     - 335.2
     - 10.0
     - 3.3
   * - ``m_axis_tvalid``
     - Clock to output, late
     - 336.9
     - 337.3
     - 380.4
     - 0.4
     - 43.5
   * - ``m_axis_tvalid``
     - Clock to output, early
     - 336.8
     - 328.0
     - 334.7
     - 8.8
     - 2.1
   * - ``s_axis_tdata[*] (32)``
     - Hold
     - 183.5
     - 183.5
     - 224.9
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
     - 328.4
     - 328.7
     - 371.4
     - 0.3
     - 43.0
   * - ``s_axis_tready``
     - Clock to output, early
     - 328.0
     - 318.6
     - 325.7
     - 9.5
     - 2.3
   * - ``s_axis_tuser``
     - Hold
     - 182.1
     - 182.1
     - 223.5
     - 0.0
     - 41.4
   * - ``s_axis_tvalid``
     - Hold
     - 146.0
     - 146.0
     - 189.5
     - 0.0
     - 43.5
   * - ``scan_in[*] (16)``
     - Hold
     - 200.6
     - 200.6
     - 237.4
     - 0.0
     - 44.1
   * - ``scan_out[*] (16)``
     - Clock to output, late
     - 385.0
     - 386.7
     - 432.3
     - 10.9
     - 55.2
   * - ``scan_out[*] (16)``
     - Clock to output, early
     - 316.1
     - 306.8
     - 312.9
     - 15.1
     - 10.1
