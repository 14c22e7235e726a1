Flow runs
=========

Each row is one run of the flow. Timing is at the slow corner in ``func`` (``bist`` reads the same at placement),
before parasitic extraction unless the stage says otherwise. Hold is at the fast corner. Area is standard-cell area
without fill, tap or decap. A record of each run that decided something sits beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells
     - Area (um2)
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Record
   * - r01
     - working tree before 390b95a
     - global placement
     - 79,889
     - 11,106
     - -41.2
     - -620
     - -17.5 (no repair)
     - 0.19 (placer)
     - not run
     - ``r01_first_placement.rst``
   * - r02
     - 5996cea
     - global placement
     - 74,264
     - 9,941
     - -11.5
     - -32.5
     - not run
     - 0.19 (placer)
     - not run
     - ``r02_registered_inputs.rst``
