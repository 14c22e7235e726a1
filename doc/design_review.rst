Design review
=============

The plan was reviewed against the requirements before design work began. Each fault below comes with a concrete case
worked through the plan. A second pass over the plan gave the cases marked SR. The table keeps each fault, its fix
and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With three delay-buffer slots, MB m+3 can enter only after MB m has left, about 360 cycles after MB m came in,
       so the interval settles near 130 cycles.
     - serious
     - More delay-buffer slots, each freed after the filter's last read of it. The design uses five (see SR-3).
     - Bench runs ``workload`` (interval figure) and ``stress`` (output bursts), and the slot-overwrite assertion in
       the delay buffer.
   * - DR-2
     - At 480 MBs a row, pictures back to back, the next picture's first MB waits behind the 11,520-beat flush row, so
       its latency is about 11,800 cycles.
     - serious
     - The next picture's first beat is held off until at most two MB intervals of flush remain.
     - Bench run ``wide`` with two full-width pictures back to back, latency of the second picture's first MBs.
   * - DR-3
     - A histogram bypass of one stage loses a count when one band's coefficients fall in bins 0, 9, 0 on consecutive
       cycles, because the third reads on the edge on which the first is written.
     - serious
     - Two bypass stages. The read address is compared with both write stages and the newer match is forwarded.
     - Unit test ``hist`` (0, 9, 0 and 0, 0, 0), bench run ``hist`` (6, 9, 6 and 6, 6, 6 at the ports).
   * - DR-4
     - Histogram slots and W start random after power-up and hold March patterns after BIST, so W overflows and
       estimates stay wrong for a picture. A BIST run during traffic would corrupt every buffer.
     - serious
     - All slots and W are cleared after every core reset and every BIST run before the input accepts a beat. A run
       starts only in ``bist_mode`` with no picture in flight.
     - Bench runs ``workload`` (picture right after reset) and ``bist`` (picture right after a run, refused starts).
   * - DR-5
     - ``rst_n`` falls between edges with a transfer under way, and the synchronously reset ready flip-flop still
       reads 1 at the next edge, so the source completes a beat that the block drops.
     - serious
     - ``s_axis_tready`` and ``m_axis_tvalid`` are gated by the asynchronously asserted reset.
     - Bench run ``reset_core``, reset asserted at several phases in mid-transfer.
   * - DR-6
     - Loading the weight matrix takes over a microsecond through the handshake, so MBs of one picture would see a mix
       of old and new entries that the model cannot predict.
     - serious
     - Settings are written only while no picture is in flight. A write during a picture ends with an error response
       and changes nothing.
     - Bench run ``regs``, a WMAT write during a picture.
   * - DR-7
     - With four or five scorers nothing paces the input, so after a pause one MB's first estimator round falls while
       the next MB is counted, which needs two reads a cycle of a two-port bank.
     - serious
     - MB first beats are paced at max(96, 16 ceil(31/SCORERS)) cycles. SCORERS is held within 8 to 12, since the
       workload at six scorers misses the latency limit (340 cycles).
     - Pacing in the input unit, bench run ``stress`` (input pauses), ``make test-scorers`` at 12.
   * - DR-8
     - With the line buffers starting at x = 170 um, the three channels between them are about 7 um wide, too narrow
       for the input flip-flops, BIST multiplexers and hold buffers of a pair.
     - serious
     - The line-buffer region starts near x = 140 um, which gives channels of about 15 um.
     - Floorplan check, channel widths and placement density in the placement run record.
   * - DR-9
     - At 480 MBs a row, the first MB of a row would take six of its seven window MBs from the far end of the row
       above.
     - minor
     - The window restarts at each MB row.
     - Bench runs ``narrow`` and ``wide``, unit test ``qest``.
   * - DR-10
     - At an odd width the last MB of a row has no partner in its line-buffer word, so its held lines are never
       written.
     - minor
     - The last MB of an odd-width row writes its half word alone.
     - Bench runs ``mixed`` and ``small`` (odd widths).
   * - DR-11
     - A weight of 1 needs M = 65,536, which wraps to 0 in 16 bits.
     - minor
     - M entries are 17 bits wide.
     - Bench case ``mixed`` (entries of 65,536 and 131,071).
   * - DR-12
     - The wrappers' input flip-flops shift with the chains, so the macros would be written during scan shift.
     - minor
     - ``scan_mode`` gates chip enable and write enable low after those flip-flops.
     - Scan shift simulation on the final netlist.
   * - DR-13
     - A clock root at the north centre lies over the westernmost line buffer, where neither the first tree buffer
       nor the pixel-input registers can sit under their pins.
     - minor
     - The clock root sits at the north mouth of the first line-buffer channel, and the pixel-input pins lie west of
       the line buffers.
     - Floorplan check (pin sides and positions).
   * - SR-1
     - ``rst_n`` alone is pulsed after 100 of 270 MB rows. The source goes on with row 101, the block takes it as a new
       picture, waits for rows that never come and holds the input low when the next picture begins. Both sides stop.
     - serious
     - After a core reset the input accepts and discards beats until one with ``s_axis_tuser``, and starts its counts
       there.
     - Bench run ``reset_core``, in which the source is not reset and keeps sending the old picture.
   * - SR-2
     - ``presetn`` alone falls just before the edge that launches a request to the core. Its asynchronous assertion
       reaches the request and data flip-flops at different times, so the core may write a wrong value.
     - serious
     - Both resets are registered once more in their own domain, so assertion is timed like release. The asynchronous
       assertion only gates the stream handshakes. The request's held data has no reset.
     - Bench runs ``reset_apb`` and ``reset_both`` (reset in each cycle of a transfer), unit test ``regs``.
   * - SR-3
     - With four delay-buffer slots and six scorers, the estimate takes 96 cycles and an MB's slot is free 13 cycles
       after the MB four later needs it, so the interval settles near 99 cycles.
     - serious
     - Five delay-buffer slots (240 of the 256 words of the two banks), so the filter may lag one MB more. Six
       scorers also push the latency past 336 cycles, so SCORERS is held within 8 to 12.
     - Bench runs ``workload`` and ``stress`` (interval 96), ``make test-scorers`` at 12 (interval 96, latency 315),
       and ``tests/scorers/run.sh 6`` (latency 340, a listed miss of that setting).
