Slaney-BNR plan
===============

Slaney-BNR removes block artifacts from decoded MPEG-2 pictures of up to 7680 samples a line in an 8K TV SoC. It is
one flat ASAP7 block, ``slaney_bnr``, clocked at 1.0 GHz, with 16 SRAM macros, memory BIST and 16 scan chains. It
sits in a strip between the video decoder to the north and the display scaler to the south. This document is the
specification of its structure, clocking and floorplan. What is seen at the ports and registers is in the Slaney-BNR
interface document.

Data flow
---------

Pixels flow from west to east. The input unit accepts four samples a cycle, writes every sample into the delay buffer
and passes the luma samples to the DCT. The DCT, the histogram and the quantizer estimator work ahead of the filters,
and the filters read each MB back from the delay buffer once its estimate and its right neighbour's estimate are known.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Function
   * - Input
     - ``bnr_axis_in``
     - Skid buffer, picture framing, MB pacing, writes the delay buffer, sends luma to the DCT
   * - DCT
     - ``bnr_dct_row``, ``bnr_dct_col``
     - Row transform, transpose through the four DCT banks, column transform, four coefficients a cycle
   * - Normalization
     - ``bnr_norm``
     - Weight-matrix product, bin and band of each AC coefficient
   * - Histogram
     - ``bnr_hist``
     - Read-modify-write of one bank per band, two-stage bypass
   * - Estimator
     - ``bnr_qest``, ``bnr_qest_scorer``
     - Window histogram W, in-place update, rounds of ``SCORERS`` scorers, confidence rule
   * - Delay buffer
     - ``bnr_delay``
     - Five MB slots in the two delay banks
   * - Filters
     - ``bnr_filter_v``, ``bnr_filter_h``
     - Vertical-edge pass on lines, horizontal-edge pass on the vertically filtered pixels
   * - Line buffers
     - ``bnr_linebuf``
     - Three bottom lines of luma and of chroma of the MB row above
   * - Output
     - ``bnr_axis_out``
     - Skid buffer to ``m_axis``
   * - Registers
     - ``bnr_apb_regs``, ``bnr_core_regs``
     - APB slave on ``pclk``, core registers behind a request and acknowledge handshake
   * - BIST
     - ``bnr_mbist``
     - One March C- sequencer for all 16 macros, a comparator and a sticky fail flag in each macro wrapper

Throughput
~~~~~~~~~~

An MB is 384 samples, or 96 beats of four samples. At one beat a cycle the block sustains 4.0 Gsamples/s, against
7680 x 4320 x 1.5 x 60 = 2.99 Gsamples/s for 8K at 60 pictures a second. The input paces the first beats of MBs at
the MB interval

   I = max(96, 16 ceil(31 / SCORERS)) cycles,

because the estimator needs 16 cycles for each round of ``SCORERS`` candidates. ``SCORERS`` is 8, so an estimate
takes four rounds, 64 cycles, and I = 96.

Histogram port budget
~~~~~~~~~~~~~~~~~~~~~

Each band has its own two-port bank. In an MB interval a bank sees 64 read-modify-writes (16 positions in each of four
luma blocks), which use its read port and its write port for 64 cycles. The 32 chroma beats of the MB leave at least
32 cycles in which the DCT delivers no luma coefficient. The estimator uses them for its 16 reads (the eight words of
the new MB's slot and of the slot seven MBs back) and its 8 clearing writes. The next MB's counts begin no sooner than
96 cycles after the previous MB's, so each first round falls in its own gap.

A count takes four edges: read address, read, write data and write. The coefficient two behind reads on the edge on
which the write lands, and the bank returns the old word then, so the read address is compared with the words in both
write stages and the newer match is forwarded into the increment.

Schedule and latency
~~~~~~~~~~~~~~~~~~~~

The budgets below are counted from the first beat of MB m, with the input valid and the output ready.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - MB m enters (luma in the first 64 beats)
     - 0 to 95
   * - Estimate of MB m at the latest
     - 180
   * - Estimate of MB m+1 at the latest
     - 276
   * - First output beat of MB m at the latest (37 cycles after the estimate of MB m+1)
     - 313
   * - Last output beat of MB m, and MB m's slot free
     - 409
   * - MB m+5 needs that slot
     - 480

The worst sample is the first of MB m. It enters at cycle 0 and leaves in beat 12 of output MB m (after the three held
lines), at cycle 325, within the limit of 336. The loop through the delay buffer closes at 409 cycles, so four slots
(MB m+4 at 384) would stall the input, and five slots (480) leave 71 cycles of margin. The five slots use 240 of the
256 words of the two delay banks.

Size
~~~~

The plan put the block at about 50,000 standard cells. The first synthesis counted 79,889 cells, and after the
estimator's window was held as bin totals, 74,264 (run r02). The counts by unit, from separate syntheses of each
unit, show where the plan's estimates were low:

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan estimate
     - Synthesized
   * - Pixel path (input, delay buffer, filters, line-buffer control, output)
     - 9,500
     - 22,365
   * - DCT row and column, normalization
     - 13,000
     - 18,000 to 24,000
   * - Estimator and histogram
     - 10,000
     - 7,300
   * - Macro wrappers (input flip-flops, BIST multiplexers and comparators)
     - part of 6,000
     - about 10,000

The staging lines of the filters, the line-buffer pair registers and the wrappers' 256-bit input registers hold most
of the 15,000 flip-flops, and every flip-flop drives an inverter, since the scan flip-flops have only a QN output.
``SCORERS`` moves the count by about 250 cells a scorer, so no value within 8 to 12 brings the block near 50,000.
Eight scorers are used, the smallest count that meets the latency limit, which six (340 cycles) and seven (338
cycles) miss.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
     - Accesses in an MB interval
   * - ``u_lbuf_y0`` to ``u_lbuf_y2``, ``u_lbuf_c0`` to ``u_lbuf_c2``
     - fakeram7_256x256, one port
     - One held line each of luma and of interleaved chroma, 16 samples an MB, two MBs a word, 240 words at 480 MBs
     - One read and at most one write
   * - ``u_dct_bank0`` to ``u_dct_bank3``
     - fakeregfile_64x64, two ports
     - Row-transform results, four 16-bit values a word, two MB buffers
     - 16 writes, 16 reads
   * - ``u_hist_bank0`` to ``u_hist_bank3``
     - fakeregfile_64x64, two ports
     - One band each, eight 8-bit counts a word, eight MB slots
     - 64 read-modify-writes, 16 reads, 8 writes
   * - ``u_dly_bank0``, ``u_dly_bank1``
     - fakeram7_128x64, one port
     - Five MB slots of 48 words of eight samples
     - 48 writes, about 80 reads

Every macro sits behind a wrapper (``bnr_sram_lbuf``, ``bnr_sram_dly``, ``bnr_sram_regfile``) whose flip-flops drive the
macro's inputs. The BIST multiplexer sits ahead of those flip-flops, so BIST adds no cycle to a functional access. Read
data returns two cycles after a request reaches the wrapper. The project's behavioural models of the three macros return
the old word on a read of the address that the other port writes in the same cycle, leave the read data unchanged on a
write cycle of a one-port macro, and take a plusarg that plants a stuck bit.

Memory test
~~~~~~~~~~~

March C- makes 10 operations an address. With the solid and the checkerboard background that is 20 operations an
address, and 256 addresses give 5,120 cycles with all 16 macros tested at once, against the limit of 25,000. Testing
the macros one after another would take about 46,000 cycles.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.0 ns in ``func`` and ``bist``, 10 ns in ``shift``
     - Everything but the APB slave
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - APB slave and the request side of the register handshake

Every crossing between the clocks is a request or an acknowledge through a two-flop synchronizer, with held data
qualified by it. Both resets are asserted asynchronously and released through a synchronizer in their own domain. The
flip-flops behind them take a reset registered once more in their own domain, so assertion and release are both timed.
Only the asynchronously asserted output gates ``s_axis_tready`` and ``m_axis_tvalid``. Flip-flops have synchronous
resets because no ASAP7 scan flip-flop has an asynchronous one. The reset synchronizers are the only asynchronous
flip-flops and stay out of the scan chains.

Register arrays that load rarely (the weight matrix and the settings) sit behind ICG clock gates (``bnr_clock_gate``),
whose test enable is ``scan_en``. In ``scan_mode`` a test clock multiplexer (``bnr_clock_mux``) clocks the ``pclk``
domain from ``clk``, so every chain has one clock and needs no lockup latch.

.. list-table::
   :header-rows: 1

   * - Mode
     - Pins
     - Clocks
   * - ``func``
     - ``bist_mode`` = 0, ``scan_mode`` = 0, ``scan_en`` = 0
     - ``clk`` 1.0 GHz, ``pclk`` 100 MHz
   * - ``bist``
     - ``bist_mode`` = 1, ``scan_mode`` = 0, ``scan_en`` = 0
     - ``clk`` 1.0 GHz, ``pclk`` 100 MHz
   * - ``shift``
     - ``scan_mode`` = 1, ``scan_en`` = 1
     - ``clk`` 100 MHz on every flip-flop

Floorplan
---------

The block is a strip between the video decoder to the north and the display scaler to the south. Pixels come in at
the north-west, go east through the transform, estimator and filters, and leave at the south-east.

Outline
~~~~~~~

The core is sized from the synthesized netlist at 54% utilization, counting standard cells and macros over the core
area, with a 3:1 aspect ratio and the long axis east-west. ``flow/floorplan.tcl`` reads the areas from the database.
For the netlist of the first full synthesis:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Macros (6 x 2,793 + 2 x 361 + 8 x 234 um2)
     - 19,353 um2
   * - Standard cells after synthesis
     - 11,106 um2
   * - Core area at 54%
     - 56,406 um2
   * - Core, rounded to whole rows of 0.27 um
     - 410.67 x 136.89 um
   * - Die, with margins of 3.24 um east and west and 1.08 um north and south
     - 417.15 x 139.05 um

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit b21eb85. For its netlist (run r05), with each flip-flop counted at its scan twin's
area, 54% utilization gives:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells and macros
     - 30,643 um2
   * - Core
     - 412.29 x 137.43 um, 56,661 um2
   * - Die
     - 418.77 x 139.59 um, 58,456 um2

After freeze an RTL change needs a reason from a report, a review or a failing test, and is recorded in ``runs/``.

Macro placement
~~~~~~~~~~~~~~~

``flow/floorplan.tcl`` finds every macro by its master and the instance-name prefix and places it on the M4 track grid
and the manufacturing grid, with a 1 um row halo.

* The six line buffers (33.25 x 84 um) stand flush with the north edge and the east end of the core, in three facing
  pairs. The west macro of each pair is mirrored (MY) with its pins east, the east one is R0 with its pins west, and
  the 15 um channel between them holds the pair's wrapper flip-flops, BIST multiplexers and hold buffers. The backs of
  neighbouring pairs are 1 um apart. The line buffers begin at x = 167 um, so every line-buffer read leaves its
  channel to the south into the 53 um band below them, where the filters sit.
* The four DCT banks stand on the north edge of the west region in two facing pairs, next to the row transform that
  writes them and the column transform that reads them.
* The four histogram banks stand on the south edge in two facing pairs, facing the estimator.
* The two delay-buffer banks stand on the south edge at x = 141 um, at the east end of the west region and next to
  the filters.

Soft placement blockages close the mouths of the line-buffer channels, so that global placement does not fill them
with unrelated logic.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``s_axis_*``
     - North, between x = 30 um and the first DCT bank, west of the line buffers (DR-13)
   * - ``m_axis_*``
     - South, east half
   * - ``pclk``, ``presetn``, ``apb_*``, ``bist_*``, ``scan_*``
     - West
   * - ``clk``, ``rst_n``
     - North, at the mouth of the westernmost line-buffer channel, where the clock root buffer sits

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, pitch
   * - M1, M2
     - Rails along the rows
     - 0.018 um, 0.54 um
   * - M5
     - Straps, joined to the macros' M4 supply pins
     - 0.12 um, 5.4 um
   * - M6
     - Straps
     - 0.288 um, 5.4 um
   * - M7
     - Straps
     - 0.544 um, 10.8 um
   * - M8, M9
     - Straps, M9 is the block's supply pins
     - 1.6 um, 21.6 um

Signals route on M1 to M7 only. The vias between the M6 and M7 straps and between M8 and M9 use the cut pitches
that the kit's spacing rules need.

Clock tree
~~~~~~~~~~

The root of the tree sits at the north mouth of the westernmost line-buffer channel, next to the ``clk`` pin and
near the middle of the core. Port registers are timed against the mean clock arrival at the registers, so the tree
is balanced over all registers, with the clock-gated arrays on branches of their own.

Each macro's clock pin is driven from a branch of its own that arrives before the flip-flops feeding the macro. The
macros need 50 ps of setup and 50 ps of hold on every input, derated by 10% because the kit gives them a typical
view only, and their read data leaves 218 ps (240 ps derated) after the clock. The lead L of the macro clock over
the wrapper flip-flops is sized at the fast corner:

.. list-table::
   :header-rows: 1

   * - Path
     - Without the lead
     - With a lead L
   * - Hold at a macro input: clock-to-output of the wrapper flip-flop and the short wire (about 30 ps) against
       55 ps of hold and 8 ps of uncertainty
     - -33 ps
     - L - 33 ps
   * - Setup at a macro input (slow corner): the same path (about 150 ps) against 1,000 ps less 55 ps of setup and
       30 ps of uncertainty
     - +765 ps
     - 765 ps - L
   * - Read data to the next flip-flop (slow corner): 240 ps of access, then the bank select and the wire
     - budget 730 ps
     - budget 730 ps + L

A lead of 60 to 80 ps at the fast corner leaves 27 to 47 ps of hold margin on about 2,900 macro inputs, which would
otherwise each need a hold buffer, and gives the same time back to the read paths. ``flow/cts.tcl`` hangs each macro
clock pin on the level of the register tree that gives that lead.
