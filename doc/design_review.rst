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

Functional ECO 1
----------------

The plan of functional ECO 1 (the plan, Functional ECO 1) was reviewed against the requirements and the interface
specification alone. A first draft of the RTL patch already existed when the review began, and the findings were worked
into the plan, the patch and the ECO stage before run r12. The cases marked ER came from that review. Its cases on reset
assertion, release, minimum and short reset pulses, ``bist``, the scan chains, crossings and register names held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - If a handshake register sat behind a clock gate, its D net would not hold its next state while the gate is
       closed. With ``m_axis_tready`` low and a beat offered, ``port_tvalid`` would then fall before the beat is
       taken.
     - serious if gated
     - The ECO stage copies each new register's own next-state cone from the patched netlist, where the port
       registers are clocked from ``clk`` alone, and takes a gate of release 1.0 only where its logic has the same
       structure, so no register's D net stands in for another's next state.
     - Sign-off ``equiv`` on runs r18 and r19. Proof ``make eco2-proof``.
   * - ER-2
     - The routed database is filled, so no site beside an output buffer is free for the new cells.
     - moderate
     - The stage takes the fillers out, legalizes the new cells and puts back the fillers that they do not overlap.
     - ``check_placement`` in the stage, sign-off ``placement``.
   * - ER-3
     - The 30 ps target was not derived. Much of run r10's spread came from clock arrival and analysis, not wire.
     - moderate
     - Derived in the plan from the outputs that already had one start point (22.1 ps at SS on run r10).
     - Abstract comparisons of runs r12 and r14 (``scripts/compare_abstract.py``).
   * - ER-4
     - If clear-to-output arcs were timed, the synchronizer's path through a port register's clear would again be
       the latest path to the pin.
     - moderate
     - OpenSTA does not time through them in sign-off or in the model writer. The plan says so.
     - Abstract comparisons of runs r12 and r14 (start points of the early and late paths).
   * - ER-5
     - Repair on the changed nets may resize or remove their locked drivers, which breaks the frozen placement.
     - moderate
     - During repair every net that no new cell drives is held (``dont_touch``), and every cell but the new ones, the
       registers whose D pins take a new cone and the output buffers, which stay locked in place. Sign-off counts any
       resized cell.
     - Sign-off ``frozen`` on release 1.1.
   * - ER-6
     - Joined at the port, the new cone would drive the port net beside its buffer, and the old gates would keep
       their load.
     - minor
     - Each output's cone drives its output buffer's input, and the cells left without a load are removed.
     - ECO stage log, sign-off ``structure``, ``lvs`` and ``equiv``.
   * - ER-7
     - DFFASRHQNx1 has only an inverted output, so a register built by hand would show the wrong level in reset.
     - minor
     - Cells, pins and polarity are copied from the patched netlist (an inverter follows each port register).
     - Sign-off ``equiv``, own four-state reset check.
   * - ER-8
     - The plan said that both outputs toggle in shift as in release 1.0. They show the next state instead of the
       chain's bits.
     - minor
     - Plan corrected. Nothing reads the two outputs in shift.
     - None needed. Scan shift simulation covers the chains.
   * - ER-9
     - The delay from ``rst_n`` falling to the two outputs falling is not timed, so "no beat on the edge after
       ``rst_n`` falls" holds only for a ``rst_n`` edge that comes early enough.
     - minor
     - The path is timed with OpenSTA's clear-to-output arcs enabled, against the 1 ns bound on ``rst_n`` in the
       functional constraints less the output delays (600 ps for ``s_axis_tready``, 550 ps for ``m_axis_tvalid``).
       That found run r12's layout 308 ps over at SS, since its clears hung deep in the synchronized reset's buffer
       tree, so the ECO stage now drives them from an inverter of their own at the synchronizer.
     - ``scripts/reset_assert.tcl``, checks ``reset-assert-slow`` and ``reset-assert-fast`` of ``make signoff`` in
       both releases. Run r14: 336.7 ps and 359.9 ps at SS. It fails on run r12's database (858.0 ps).
   * - ER-10
     - Equivalence compares with the patched RTL, so nothing showed that release 1.1 equals release 1.0 at the two
       outputs.
     - moderate
     - A k-induction proof of both outputs against release 1.0's gated handshakes, from reset with ``rst_n`` free.
     - ``make eco2-proof`` (``tests/port_registers/run.sh``), also run by CI and sign-off. It fails on a patch
       without the reset term.
   * - ER-11
     - The target covers every output in every model, but run r10 gave figures for two only.
     - moderate
     - The comparison covers every output of both models at both corners. In ``shift`` it covers the stream and
       BIST ports besides ``scan_*``.
     - Abstract comparisons of runs r11, r12 and r14.
   * - ER-12
     - The port register's leaf is chosen by distance, while sign-off judges arrival against the mean.
     - minor
     - Kept by distance, since every ungated leaf near the pins belongs to the same balanced tree. Checked by
       sign-off.
     - Sign-off ``clocks`` (port skew) on release 1.1.
   * - ER-13
     - The frozen start is a build product, and the plan did not say where the patch lives.
     - minor
     - ``make eco2`` depends on release 1.0's ``final`` stage. The patch is ``eco/eco2.patch``, applied to a copy.
     - ``make signoff`` from a clean checkout.
   * - ER-14
     - Logic on ``pixel_enable`` ahead of the clears could glitch them.
     - minor
     - The clears take the synchronizer's output through one inverter and buffers only.
     - Netlists of runs r12 and r14, sign-off ``crossings``.

Faults found after functional ECO 1
-----------------------------------

The three faults below were found in the RTL of functional ECO 1 (release 1.0's RTL with the port registers), against
the interface specification and the requirements, after its layout had passed sign-off. RF-1 and RF-2 are faults of
release 1.0 as well. Functional ECO 2 (the plan, Functional ECO 2) mends all three on release 1.0's database, together
with the port registers. The bench tests of RF-1 and RF-2 fail on the RTL of release 1.0 and of functional ECO 1, at
8 and at 12 scorers, and pass on functional ECO 2's. So does the crossing check of RF-3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RF-1
     - A 6 x 1 picture with ``m_axis_tready`` low for its first 1,000 cycles and the source paused for 700 cycles
       inside MB 5's Cb block. MB 5 is started with the delay buffer's ready count at 1, which still counts MB 4,
       whose last job has been taken but whose slot is not yet free. MB 5's chroma is then read from MB 0's old words
       in the same slot (output beat 418 is 0x8a8b8c8c where the filtered picture gives 0x77757673).
     - serious
     - The delay buffer counts an MB as ready until its last job is taken, not until its slot is freed. The other
       counts that the pixel path compares (the estimate queue, the staging lines, the line-buffer epochs and the
       input's slot count) were read for the same fault.
     - Bench tests ``stall_pause`` (the case on the left, on a 6 x 1 picture from the model) and ``stall_random``
       (a sink that takes a beat in about half the cycles and one to three source pauses of 100 to 1,500 cycles at
       random beats, on six sizes from 3 x 1 to 8 x 2, every beat checked), and the delay buffer's assertions that
       every own and neighbour read finds its slot written in full.
   * - RF-2
     - Pictures of 2 x 1 MBs back to back at full rate. Each has exactly 192 output beats, so the next picture was
       accepted before any of them had left, and its worst sample took 348 cycles (344 at 12 scorers).
     - moderate
     - The next picture waits until at most 168 output beats of the one before remain, so a two-MB picture's output
       has begun, and no picture size is exempt.
     - Bench test ``latency``: back-to-back pictures at full rate of 2 x 1 (three), 1 x 2, 3 x 1, 2 x 2, 4 x 1,
       3 x 2, 1 x 1 and 480 x 2 MBs, with every sample measured but the three bottom lines of each MB. The worst is
       322 cycles at 2 x 1 (310 at 12 scorers), against 348 before.
   * - RF-3
     - ``bist_mode`` changes while ``clk`` runs and reached the input's two ready registers through logic, with no
       synchronizer and no timed path. A change between their D pins' arrival times leaves ``s_axis_tready`` and the
       block's acceptance disagreeing for a cycle, so a beat is lost or taken twice.
     - serious
     - A two-flop synchronizer on ``clk`` whose one output holds the input and feeds the BIST start rule. The pin is
       listed as asynchronous, with the edges from a change to the input's response.
     - ``tests/crossing/run.sh`` (``make crossing-check``, CI and release 1.1's own check ``crossing``), which fails
       on the RTL of both earlier releases, and sign-off ``crossings`` with the pin's synchronizer entry.
       Bench test ``bist_entry`` enters and leaves memory-test mode at random phases while the source offers beats and
       checks every picture, which simulation without delays passes on every release.
