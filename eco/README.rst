Functional ECO patches
======================

Release 1.0's RTL (``rtl/``) and testbench (``tb/``) are frozen. A functional ECO changes copies of them, which make
builds under ``build/``, so that release 1.0 still builds from the tree.

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``eco2.patch``
     - Release 1.1 (the plan, Functional ECO 2). ``make eco2-rtl`` applies it to copies of ``rtl/`` and ``tb/`` in
       ``build/eco2/``.
   * - ``eco2.registers``
     - The registers whose next state ``eco2.patch`` changes, which the ECO stage gives new cones.
   * - ``eco1.patch``
     - Functional ECO 1, the port registers alone. It is no longer built. Commit a09cc96 builds and signs it off.

``eco2.patch`` adds these bench tests to the testbench copy. The sign-off command runs at most 12 bench runs, so each
follows an existing run through ``+then=``, from a fresh reset and the run's seed.

.. list-table::
   :header-rows: 1

   * - Test
     - Run after
     - What it checks
   * - ``stall_pause``
     - ``stress``
     - A 6 x 1 picture (``tests/cases/size_6x1``) with ``m_axis_tready`` low for the first 1,000 cycles and the source
       paused for 700 cycles after MB 5's first 70 beats. Every output beat is compared with the model.
   * - ``stall_random``
     - ``stress``
     - Two rounds over pictures of 3 x 1 to 8 x 2 MBs, with a sink that takes a beat in about half the cycles and one
       to three source pauses of 100 to 1,500 cycles at random beats. Every output beat is compared with the model.
   * - ``latency``
     - ``small``
     - Back-to-back pictures at full rate of 2 x 1 (three pictures), 1 x 2, 3 x 1, 2 x 2, 4 x 1, 3 x 2, 1 x 1 and
       480 x 2 MBs. The latency of every sample but the three bottom lines of each MB must be at most 336 cycles.
   * - ``bist_entry``
     - ``bist``
     - Six entries into memory-test mode at a random cycle and phase while the source offers beats, some between
       pictures with a BIST run by pin or register, some inside a picture without one. The pictures and STATUS are
       checked after each.
