Abstract against block timing at the ports, run r19
===================================================

Written by ``scripts/compare_abstract.py`` from ``6_final.odb`` of run r19 and the views that ``make handoff`` built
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
     - 803.4
     - 803.4
     - 813.3
     - 0.0
     - 10.1
   * - ``apb_enable``
     - Setup
     - 766.8
     - 766.8
     - 780.7
     - 0.0
     - 13.8
   * - ``apb_sel``
     - Setup
     - 592.5
     - 592.5
     - 600.4
     - 0.0
     - 8.0
   * - ``apb_wdata[*] (25)``
     - Setup
     - 210.7
     - 210.7
     - 193.2
     - 0.0
     - 20.6
   * - ``apb_write``
     - Setup
     - 615.7
     - 615.7
     - 617.2
     - 0.0
     - 1.5
   * - ``bist_start``
     - Setup
     - -136.8
     - -136.8
     - -151.7
     - 0.0
     - 14.9
   * - ``m_axis_tready``
     - Setup
     - 1.4
     - 1.4
     - -5.9
     - 0.0
     - 7.3
   * - ``s_axis_tdata[*] (32)``
     - Setup
     - -94.2
     - -94.2
     - -116.2
     - 0.0
     - 29.4
   * - ``s_axis_tlast``
     - Setup
     - -187.6
     - -187.6
     - -214.0
     - 0.0
     - 26.4
   * - ``s_axis_tuser``
     - Setup
     - -213.7
     - -213.7
     - -241.8
     - 0.0
     - 28.1
   * - ``s_axis_tvalid``
     - Setup
     - -150.9
     - -150.9
     - -176.3
     - 0.0
     - 25.4
   * - ``apb_addr[*] (10)``
     - Hold
     - -92.5
     - -92.5
     - -42.5
     - 0.0
     - 64.6
   * - ``apb_enable``
     - Hold
     - -335.7
     - -335.7
     - -267.2
     - 0.0
     - 68.5
   * - ``apb_rdata[*] (32)``
     - Clock to output, late
     - 331.0
     - 331.5
     - 399.5
     - 2.5
     - 68.5
   * - ``apb_rdata[*] (32)``
     - Clock to output, early
     - 242.6
     - 226.1
     - 260.8
     - 17.9
     - 18.8
   * - ``apb_ready``
     - Clock to output, late
     - 265.7
     - 267.0
     - 331.8
     - 1.3
     - 66.1
   * - ``apb_ready``
     - Clock to output, early
     - 258.9
     - 241.1
     - 275.0
     - 17.8
     - 16.1
   * - ``apb_sel``
     - Hold
     - -142.7
     - -142.7
     - -87.5
     - 0.0
     - 55.3
   * - ``apb_slverr``
     - Clock to output, late
     - 267.4
     - 268.0
     - 332.9
     - 0.6
     - 65.4
   * - ``apb_slverr``
     - Clock to output, early
     - 263.9
     - 247.6
     - 281.2
     - 16.3
     - 17.3
   * - ``apb_wdata[*] (25)``
     - Hold
     - -91.2
     - -91.2
     - -30.9
     - 0.0
     - 61.7
   * - ``apb_write``
     - Hold
     - -98.2
     - -98.2
     - -37.6
     - 0.0
     - 60.6
   * - ``bist_done``
     - Clock to output, late
     - 605.6
     - 612.3
     - 717.2
     - 6.8
     - 111.6
   * - ``bist_done``
     - Clock to output, early
     - 593.9
     - 582.1
     - 618.1
     - 11.8
     - 24.2
   * - ``bist_fail``
     - Clock to output, late
     - 607.9
     - 614.7
     - 719.6
     - 6.8
     - 111.8
   * - ``bist_fail``
     - Clock to output, early
     - 596.5
     - 585.0
     - 620.9
     - 11.4
     - 24.4
   * - ``bist_start``
     - Hold
     - 195.0
     - 195.0
     - 284.6
     - 0.0
     - 89.6
   * - ``m_axis_tdata[*] (32)``
     - Clock to output, late
     - 613.3
     - 613.8
     - 718.7
     - 2.1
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
     - 280.2
     - 280.2
     - 366.1
     - 0.0
     - 85.9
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
     - 103.0
   * - ``m_axis_tvalid``
     - Clock to output, early
     - 560.8
     - 544.8
     - 582.6
     - 16.1
     - 21.8
   * - ``s_axis_tdata[*] (32)``
     - Hold
     - 273.0
     - 273.0
     - 370.9
     - 0.0
     - 103.0
   * - ``s_axis_tlast``
     - Hold
     - 234.6
     - 234.6
     - 332.0
     - 0.0
     - 97.4
   * - ``s_axis_tready``
     - Clock to output, late
     - 552.8
     - 553.2
     - 655.1
     - 0.4
     - 102.3
   * - ``s_axis_tready``
     - Clock to output, early
     - 549.0
     - 531.2
     - 569.8
     - 17.7
     - 20.8
   * - ``s_axis_tuser``
     - Hold
     - 262.8
     - 262.8
     - 359.6
     - 0.0
     - 96.8
   * - ``s_axis_tvalid``
     - Hold
     - 193.2
     - 193.2
     - 296.2
     - 0.0
     - 103.0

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
     - -136.8
     - -136.8
     - -151.7
     - 0.0
     - 14.9
   * - ``m_axis_tready``
     - Setup
     - 1.4
     - 1.4
     - -5.9
     - 0.0
     - 7.3
   * - ``s_axis_tdata[*] (32)``
     - Setup
     - -94.2
     - -94.2
     - -116.2
     - 0.0
     - 29.4
   * - ``s_axis_tlast``
     - Setup
     - -187.6
     - -187.6
     - -214.0
     - 0.0
     - 26.4
   * - ``s_axis_tuser``
     - Setup
     - -213.7
     - -213.7
     - -241.8
     - 0.0
     - 28.1
   * - ``s_axis_tvalid``
     - Setup
     - -150.9
     - -150.9
     - -176.3
     - 0.0
     - 25.4
   * - ``scan_in[*] (16)``
     - Setup
     - -65.7
     - -65.7
     - -85.6
     - 0.0
     - 26.4
   * - ``bist_done``
     - Clock to output, late
     - 605.6
     - 612.3
     - 717.2
     - 6.8
     - 111.6
   * - ``bist_done``
     - Clock to output, early
     - 593.9
     - 582.1
     - 618.1
     - 11.8
     - 24.2
   * - ``bist_fail``
     - Clock to output, late
     - 607.9
     - 614.7
     - 719.6
     - 6.8
     - 111.8
   * - ``bist_fail``
     - Clock to output, early
     - 596.5
     - 585.0
     - 620.9
     - 11.4
     - 24.4
   * - ``bist_start``
     - Hold
     - 195.0
     - 195.0
     - 284.6
     - 0.0
     - 89.6
   * - ``m_axis_tdata[*] (32)``
     - Clock to output, late
     - 613.3
     - 613.8
     - 718.7
     - 2.1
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
     - 280.2
     - 280.2
     - 366.1
     - 0.0
     - 85.9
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
     - 103.0
   * - ``m_axis_tvalid``
     - Clock to output, early
     - 560.8
     - 544.8
     - 582.6
     - 16.1
     - 21.8
   * - ``s_axis_tdata[*] (32)``
     - Hold
     - 273.0
     - 273.0
     - 370.9
     - 0.0
     - 103.0
   * - ``s_axis_tlast``
     - Hold
     - 234.6
     - 234.6
     - 332.0
     - 0.0
     - 97.4
   * - ``s_axis_tready``
     - Clock to output, late
     - 552.8
     - 553.2
     - 655.1
     - 0.4
     - 102.3
   * - ``s_axis_tready``
     - Clock to output, early
     - 549.0
     - 531.2
     - 569.8
     - 17.7
     - 20.8
   * - ``s_axis_tuser``
     - Hold
     - 262.8
     - 262.8
     - 359.6
     - 0.0
     - 96.8
   * - ``s_axis_tvalid``
     - Hold
     - 193.2
     - 193.2
     - 296.2
     - 0.0
     - 103.0
   * - ``scan_in[*] (16)``
     - Hold
     - 297.4
     - 297.4
     - 381.2
     - 0.0
     - 103.9
   * - ``scan_out[*] (16)``
     - Clock to output, late
     - 667.4
     - 669.8
     - 777.5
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
     - 379.2
     - 379.2
     - 392.0
     - 0.0
     - 12.9
   * - ``apb_enable``
     - Setup
     - 362.7
     - 362.7
     - 377.8
     - 0.0
     - 15.2
   * - ``apb_sel``
     - Setup
     - 280.5
     - 280.5
     - 292.1
     - 0.0
     - 11.6
   * - ``apb_wdata[*] (25)``
     - Setup
     - 81.8
     - 81.8
     - 79.8
     - 0.0
     - 2.7
   * - ``apb_write``
     - Setup
     - 271.2
     - 271.2
     - 278.9
     - 0.0
     - 7.7
   * - ``bist_start``
     - Setup
     - -126.6
     - -126.6
     - -122.8
     - 0.0
     - 3.7
   * - ``m_axis_tready``
     - Setup
     - -27.9
     - -27.9
     - -20.5
     - 0.0
     - 7.4
   * - ``s_axis_tdata[*] (32)``
     - Setup
     - -105.9
     - -105.9
     - -105.5
     - 0.0
     - 2.6
   * - ``s_axis_tlast``
     - Setup
     - -136.7
     - -136.7
     - -137.7
     - 0.0
     - 1.0
   * - ``s_axis_tuser``
     - Setup
     - -158.5
     - -158.5
     - -160.7
     - 0.0
     - 2.1
   * - ``s_axis_tvalid``
     - Setup
     - -119.7
     - -119.7
     - -120.1
     - 0.0
     - 0.4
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
     - 184.3
     - 210.9
     - 2.1
     - 27.2
   * - ``apb_rdata[*] (32)``
     - Clock to output, early
     - 137.6
     - 130.3
     - 139.4
     - 8.2
     - 2.3
   * - ``apb_ready``
     - Clock to output, late
     - 145.8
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
     - -36.3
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
     - 146.3
     - 138.8
     - 147.4
     - 7.5
     - 1.2
   * - ``apb_wdata[*] (25)``
     - Hold
     - -30.7
     - -30.7
     - -7.7
     - 0.0
     - 23.5
   * - ``apb_write``
     - Hold
     - -35.9
     - -35.9
     - -12.8
     - 0.0
     - 23.1
   * - ``bist_done``
     - Clock to output, late
     - 356.4
     - 365.6
     - 410.1
     - 9.2
     - 53.7
   * - ``bist_done``
     - Clock to output, early
     - 354.7
     - 354.2
     - 359.6
     - 0.5
     - 4.9
   * - ``bist_fail``
     - Clock to output, late
     - 357.1
     - 366.3
     - 410.8
     - 9.2
     - 53.8
   * - ``bist_fail``
     - Clock to output, early
     - 355.4
     - 355.0
     - 360.4
     - 0.4
     - 5.0
   * - ``bist_start``
     - Hold
     - 154.1
     - 154.1
     - 192.0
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
     - 192.3
     - 192.3
     - 228.9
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
     - 183.6
     - 183.6
     - 225.0
     - 0.0
     - 43.3
   * - ``s_axis_tlast``
     - Hold
     - 161.1
     - 161.1
     - 203.0
     - 0.0
     - 41.9
   * - ``s_axis_tready``
     - Clock to output, late
     - 328.5
     - 328.8
     - 371.5
     - 0.3
     - 43.0
   * - ``s_axis_tready``
     - Clock to output, early
     - 328.2
     - 318.7
     - 325.8
     - 9.5
     - 2.3
   * - ``s_axis_tuser``
     - Hold
     - 182.5
     - 182.5
     - 223.9
     - 0.0
     - 41.4
   * - ``s_axis_tvalid``
     - Hold
     - 144.6
     - 144.6
     - 188.2
     - 0.0
     - 43.6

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
     - -126.6
     - -126.6
     - -122.8
     - 0.0
     - 3.7
   * - ``m_axis_tready``
     - Setup
     - -27.9
     - -27.9
     - -20.5
     - 0.0
     - 7.4
   * - ``s_axis_tdata[*] (32)``
     - Setup
     - -105.9
     - -105.9
     - -105.5
     - 0.0
     - 2.6
   * - ``s_axis_tlast``
     - Setup
     - -136.7
     - -136.7
     - -137.7
     - 0.0
     - 1.0
   * - ``s_axis_tuser``
     - Setup
     - -158.5
     - -158.5
     - -160.7
     - 0.0
     - 2.1
   * - ``s_axis_tvalid``
     - Setup
     - -119.7
     - -119.7
     - -120.1
     - 0.0
     - 0.4
   * - ``scan_in[*] (16)``
     - Setup
     - -101.1
     - -101.1
     - -99.6
     - 0.0
     - 5.0
   * - ``bist_done``
     - Clock to output, late
     - 356.4
     - 365.6
     - 410.1
     - 9.2
     - 53.7
   * - ``bist_done``
     - Clock to output, early
     - 354.7
     - 354.2
     - 359.6
     - 0.5
     - 4.9
   * - ``bist_fail``
     - Clock to output, late
     - 357.1
     - 366.3
     - 410.8
     - 9.2
     - 53.8
   * - ``bist_fail``
     - Clock to output, early
     - 355.4
     - 355.0
     - 360.4
     - 0.4
     - 5.0
   * - ``bist_start``
     - Hold
     - 154.1
     - 154.1
     - 192.0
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
     - 192.3
     - 192.3
     - 228.9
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
     - 183.6
     - 183.6
     - 225.0
     - 0.0
     - 43.3
   * - ``s_axis_tlast``
     - Hold
     - 161.1
     - 161.1
     - 203.0
     - 0.0
     - 41.9
   * - ``s_axis_tready``
     - Clock to output, late
     - 328.5
     - 328.8
     - 371.5
     - 0.3
     - 43.0
   * - ``s_axis_tready``
     - Clock to output, early
     - 328.2
     - 318.7
     - 325.8
     - 9.5
     - 2.3
   * - ``s_axis_tuser``
     - Hold
     - 182.5
     - 182.5
     - 223.9
     - 0.0
     - 41.4
   * - ``s_axis_tvalid``
     - Hold
     - 144.6
     - 144.6
     - 188.2
     - 0.0
     - 43.6
   * - ``scan_in[*] (16)``
     - Hold
     - 200.7
     - 200.7
     - 237.5
     - 0.0
     - 44.1
   * - ``scan_out[*] (16)``
     - Clock to output, late
     - 385.1
     - 386.8
     - 432.4
     - 10.9
     - 55.2
   * - ``scan_out[*] (16)``
     - Clock to output, early
     - 316.1
     - 306.8
     - 312.9
     - 15.1
     - 10.1
