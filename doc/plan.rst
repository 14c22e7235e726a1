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

The requirements give the block's size as about 50,000 standard cells, and that is the target. The block misses it.
Release 1.0 has 71,969 cells after synthesis (run r11), 43.9% over, and 86,705 placed cells with taps, clock tree and
repair buffers. Release 1.1 has 72,035 cells after synthesis (run r18).

``make signoff`` checks the synthesized netlist of each release against the target (``flow/check_size.py``, check
``size-cells``). It counts every standard cell, buffers and ties included, with macros, taps, fill and decaps aside,
as the sign-off figure ``synth_cells`` does. The requirements give the size to one significant figure, which stands
for any count from 45,000 to 55,000, so the check allows 10% either way. The check fails, and the miss stands in
``signoff/pending``.

The table counts the frozen netlist (run r05) by unit: 73,788 cells after synthesis, 15,138 of them flip-flops and
clock gates. Synthesis flattens the design, so each logic cell is counted with the first register or macro whose
input cone reaches it (flow/size_by_unit.py).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - Horizontal-edge filter (``u_pixel.u_filter_h``)
     - 13,502
     - 2,297
   * - DCT column transform (``u_dct_col``)
     - 9,046
     - 1,278
   * - Normalization (``u_norm``)
     - 8,159
     - 524
   * - Line-buffer wrappers (``u_lbuf_*``)
     - 7,310
     - 1,665
   * - Vertical-edge filter (``u_pixel.u_filter_v``)
     - 5,603
     - 1,448
   * - DCT row transform (``u_dct_row``)
     - 5,514
     - 893
   * - Estimator (``u_qest``)
     - 5,425
     - 1,377
   * - Line-buffer control (``u_pixel.u_linebuf``)
     - 4,192
     - 2,019
   * - Settings and weight matrix (``u_core_regs``)
     - 3,739
     - 1,259
   * - Histogram (``u_hist``) and its bank wrappers
     - 4,214
     - 975
   * - Pixel sequencer (``u_pixel.u_ctrl``)
     - 2,657
     - 345
   * - Input, output and delay buffer (``u_axis_in``, ``u_axis_out``, ``u_delay``, ``u_dly_bank*``)
     - 2,908
     - 766
   * - DCT bank wrappers, BIST, APB and resets
     - 1,394
     - 285
   * - Top level, and logic that reaches no register
     - 125
     - 7

The estimate was low mainly for the pixel path (the staging lines and window registers of the two filters), for the
DCT and normalization arithmetic, and for the wrappers' 256-bit input registers. ``SCORERS`` moves the count by
about 250 cells a scorer, so no value within 8 to 12 brings the block near 50,000. Eight scorers are used, the
smallest count that meets the latency limit, which six (340 cycles) and seven (338 cycles) miss.

Every scan flip-flop has only a QN output. In the frozen netlist 6,813 inverters (9.2% of the cells) sit on the QN
nets, and 5,227 of the 15,030 flip-flops drive nothing but inverters. Synthesis folds the inversion into the driven
logic for the rest, but not for these. Synthesis is left as it is, and this is the first place to look for
area recovery.

The RTL fixes after the freeze, each recorded with its run, took the count from the table's 73,788 to 71,969.

The locked ``cells`` figure of the sign-off limits (100,000) is the base of the command's own ``size`` check, which
allows 1.5 times it. It is not the target.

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
     - 64 writes of one value (16 words), 16 reads of a whole word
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

The column transform reads each word of a DCT bank at most once after the row transform writes it, and March C- reads
each word once after each of its writes, so no word of a DCT bank is read twice with no write in between. The read port
of a DCT bank is otherwise idle, and the model of fakeregfile_64x64 reports an error on such a second read.

Memory test
~~~~~~~~~~~

March C- makes 10 operations an address. With the solid and the checkerboard background that is 20 operations an
address, and 256 addresses give 5,120 cycles with all 16 macros tested at once, against the limit of 25,000. Testing
the macros one after another would take about 46,000 cycles.

Scan
~~~~

Every flip-flop but the ten synchronizer stages is a scan flip-flop, stitched after global placement into 16 chains.
The core is cut into 16 horizontal strips of equal flip-flop counts. Each chain runs east along the lower half of its
strip and back west along the upper half, so that both ends face the west pins. Within a chain the ``clk`` registers
come first and the ``pclk`` registers last, with a lock-up latch (DLLx1) between the two groups. The latch is
transparent while the clock of the flip-flop ahead of it is low, so a bit reaches the ``pclk`` register half a shift
period after it was launched, and any skew between the trees below 5 ns is covered. The latch adds no shift cycle. A
chain starts on a ``clk`` register because the ``scan_in`` budget counts from the registers of ``clk``.

In ``shift`` every ``scan_*`` port has the project's own budget of 0 to 2 ns against the mean clock arrival at the
registers, ``scan_en`` included. ``scan_en`` is timed there as an input that switches between shift and capture, so
its tree to every SE pin and the capture paths are both checked at 100 MHz. The flow holds every SE pin against the
same minimum of 0 ns, and buffers ``scan_mode`` and ``bist_mode`` like any other input, because it times the
functional mode with all three pins free.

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
domain from ``clk``, so every chain shifts on ``clk``. The ``pclk`` registers then sit behind the multiplexer and a
tree of their own, and a lock-up latch joins the two trees wherever a chain passes from one to the other.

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
     - ``scan_mode`` = 1, ``scan_en`` = 1 while shifting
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

The block is held to a static drop of at most 3% of the 0.7 V supply, 21 mV, on each rail. The drop is measured
from ideal sources at the feed points that ``[power]`` in ``signoff/slaney_bnr.toml`` lists, with every macro at its
full-load power. The feed points stand for the SoC's bumps. Each rail has a bump every 43.2 um along a row and a row
every 43.2 um, with VDD and VSS alternating along a row, and each bump is a 16 um pad fed at three points, 6 um apart,
along the M9 strap under it. The SoC grid, the bumps and the package above those points are taken as ideal: their
drop is not part of the block's 3%, and the chip's budget must leave room for both levels, because the drops add.

Load
^^^^

Powers are those of run r05's sign-off at the typical corner (0.7 V): the workload's Liberty power plus the full-load
figures of the requirements for the macros.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Current
     - Area
     - Density
   * - Register file (fakeregfile_64x64), each of 8
     - 6.5 mW
     - 9.3 mA
     - 8.36 x 28 um
     - 28 W/mm2
   * - Delay buffer (fakeram7_128x64), each of 2
     - 4.3 mW
     - 6.2 mA
     - 16.72 x 21.6 um
     - 12 W/mm2
   * - Line buffer (fakeram7_256x256), each of 6
     - 7.8 mW
     - 11.2 mA
     - 33.25 x 84 um
     - 2.8 W/mm2
   * - Standard cells
     - 30.4 mW
     - 43 mA
     - 37,300 um2
     - 0.8 W/mm2
   * - Block
     - 138.1 mW
     - 197 mA
     - 412.29 x 137.43 um
     - 2.4 W/mm2

The register files draw ten times the block's average, so they set the grid. A bump in the west region, where the
eight register files and the delay buffers stand, feeds about 10 mA on its rail against 6.6 mA on average.

Sizing
^^^^^^

Every metal layer has about 0.4 ohm a square in the sign-off's extraction, M9 included, so each strap layer acts on
one rail as a sheet of R = 0.4 p / w ohm a square for straps of width w at pitch p. The budget is spent in three parts.

* Spreading from a bump on M8 and M9. From the three points under a pad (about 3 um) out to half the bump pitch
  (21.6 um) the drop is about I R ln(21.6 / 3) / 2 pi = 0.31 I R. At the 21.6 um pitch of run r05, R = 5.4 ohm and a
  10 mA bump loses 17 mV, most of the budget. At 5.4 um on M9 and 5.576 um on M8, R is 1.4 ohm and the loss is about
  4 mV. M8 and M9 carry no signals, so their density costs no routing. Width (1.6 um) and spacing (0.4 um) stay as in
  run r05, whose vias passed the DRC deck.
* Down through M7 to M5 into a register file. In run r05 one 0.12 um M5 strap of each rail crossed a register file,
  so its 9.3 mA passed 18 V4 cuts of 11.8 ohm and five M6 crossings, and its supply sat about 12 mV below the cells
  around it. Each register file now has a grid of its own from M8 down: M7 (0.544 um at 2.7 um), M6 (0.288 um at
  2.7 um) and M5 (0.12 um at 1.08 um), so 8 M5 straps a rail cross its 18 supply pins a rail. The 144 V4 crossings a
  rail take under 1 mV, and the M5 to M7 straps spread the current over 5 M8 straps a rail instead of one M7 strap.
* Standard cells. At 0.8 W/mm2 the straps of run r05 (M5 0.12 um at 5.4 um, M6 0.288 um at 5.4 um, M7 0.544 um at
  10.8 um) keep the cells' own drop to a few mV, so they are unchanged. They take about 7% of the M5 tracks, 14% of
  M6 and 12% of M7 over the standard cells.

.. list-table::
   :header-rows: 1

   * - Layer
     - Grid
     - Width, pitch
     - Connects to
   * - M1, M2
     - Rails along the rows
     - 0.018 um, 0.54 um
     - M5
   * - M5
     - Core
     - 0.12 um, 5.4 um
     - M2, M6
   * - M6
     - Core
     - 0.288 um, 5.4 um
     - M5, M7
   * - M7
     - Core
     - 0.544 um, 10.8 um
     - M6, M8
   * - M8
     - Core
     - 1.6 um, 5.576 um
     - M7, M9
   * - M9
     - Core, the block's supply pins
     - 1.6 um, 5.4 um
     - M8
   * - M5, M6, M7
     - Over each register file
     - 0.12 um at 1.08 um, 0.288 um at 2.7 um, 0.544 um at 2.7 um
     - M4 pins, M8
   * - M5, M6, M7
     - Over each delay buffer
     - 0.12 um at 2.16 um, 0.288 um at 2.7 um, 0.544 um at 5.4 um
     - M4 pins, M8
   * - M5
     - Over each line buffer
     - 0.12 um, 2.16 um
     - M4 pins, core M6

The macro grids add M5 to M7 straps only above the macros. Above the register files and delay buffers (4% of the
core) every layer is added. Above the line buffers only M5 is added, and few signals cross them north to south
because they stand flush with the north edge.

Each layer's offset puts its first VSS and VDD pair at the core's lower or left edge, and its pitch puts the last
pair at the opposite edge: 38 pitches of M7 end 0.6 um inside the east edge, and 24 pitches of M8 end at the north
edge. pdngen ends each strap at the outermost strap that it joins, so in run r05, whose last M7 strap stood 10 um
from the east edge, M8 stopped there too and the east end of the last line buffer was fed through M6 alone. M9 stays
on the bump columns (VSS at x = 7.24 + 5.4 k um, VDD at 9.24 + 5.4 k um), so every feed point lands on a strap of
its rail, and its last pair ends 0.5 um inside the east edge.

The macro grids' halo (0.5 um) is kept inside the 1 um row halo. With the full row halo the core's M5 straps stop
short of the rails of the row beside each macro, and those rails are fed only from the macro's ends, 33 um apart
under a line buffer.

The vias between the M6 and M7 straps (in the macro grids too) and between M8 and M9 use the cut pitches that the
kit's spacing rules need (0.078 um and 0.114 um).

Drop estimate at placement
^^^^^^^^^^^^^^^^^^^^^^^^^^

``flow/ir_drop.tcl`` runs after detailed placement and writes ``3_ir_drop.rpt`` and the terminal voltages of each
rail to the flow's reports. It feeds each rail only at the sign-off's ``[power]`` sources, each a square as wide as
the M9 strap under it, and stops if a source lies on no strap of its rail. It gives M8 and M9 the sign-off's 0.4 ohm
a square and adds each macro's full-load power from the limits to its Liberty power. The cells' power comes from the
slow corner's Liberty at a switching activity of 0.1 a cycle on every net, since the workload's activity is not known
at placement, and is converted to current at 0.7 V. That gives 25 mW for the cells of the RTL-freeze netlist at
placement, against 30.4 mW at run r05's sign-off.

Two things are missing at placement. The clock tree is not built (11 mW of the cells' 30.4 mW in run r05), and its
buffers later sit in the rows between macros, where the rails are fed from fewer straps. The gated clock nets still
hang on their clock gates, so the largest gate shows as a hot spot that the tree later spreads. Where the macros set
the drop the estimate follows the sign-off closely (run r05's grid below). With this grid the cells and the tree set
it, so the sign-off can read somewhat above the estimate, and only the routed run gives the figure.

.. list-table::
   :header-rows: 1

   * - Grid
     - Database
     - Estimate at placement
     - Sign-off ``ir``
   * - Run r05's
     - Run r05, placed
     - VDD 4.97%, VSS 3.87%, at ``u_hist_bank3`` and ``u_hist_bank1``
     - Fails to run on a placed database (extraction found no routed net)
   * - Run r05's
     - Run r05, routed
     - 3.09% in the final report, which fed every M9 strap
     - VDD 5.13%, VSS 3.97%, at ``u_hist_bank3`` and ``u_hist_bank1``
   * - This one
     - RTL-freeze netlist placed with this grid
     - VDD 1.33%, VSS 1.16%, at a clock gate of the vertical filter; 1.05% at the register files
     - Waits for the routed run

On the same placement, global routing with this grid found no overflow, as with run r05's grid. The grid takes
3.8% of the M5 capacity, 0.2% of M6 and 1.5% of M7 more than run r05's, and the usage of M5 to M7 stays under 10%.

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

After the tree, ``flow/cts.tcl`` also balances the port registers. Sign-off holds the registers on port paths within
50 ps of their mean clock arrival at every corner. A port flip-flop more than 25 ps from the mean at the slow corner
moves to a nearby leaf of the same clock gate that arrives nearer it, and an early one with no such leaf gets up to
three buffers of its own ahead of its clock pin. The widest leaves (sinks over more than 40 um) are driven by BUFx16f,
to hold clock-pin slew to 60 ps at the typical corner.

In ``shift`` the ``pclk`` registers take ``clk`` through the test clock multiplexer and the ``pclk`` tree. The tree
builder does not balance that path against the ``clk`` registers, and in run r05 it left the ``pclk`` registers about
0.5 ns late at SS. Hold in ``shift`` then missed by up to 490 ps on 122 endpoints, the worst of them chain links from
``clk`` registers into ``pclk`` registers. The chains therefore pass between the trees through a lock-up latch, which
covers the skew whichever tree is earlier and does not depend on how the tree is built. The APB inputs and the
capture paths from ``clk`` registers into ``pclk`` registers see the skew too, so ``flow/cts.tcl`` takes the
multiplexer's ``clk`` input off the delay buffers that the tree builder gave it and hangs it on the level of the
``clk`` tree at which the ``pclk`` registers, in ``shift``, arrive with the ``clk`` registers at the fast corner.

That balance was struck at the placement estimate, and it did not hold on the routed wires. In run r06 the ``pclk``
registers arrived 57 ps after the mean of the ``clk`` registers in ``shift`` at TT, and hold missed by 23.6 ps on the
APB inputs into them. The flow cannot see such paths, because its constraints clock the ``pclk`` registers from
``pclk`` alone, and a port's input delay with a reference pin cannot be replaced in the same session. After the tree,
``make shift-hold`` (``flow/shift_hold.tcl``) therefore loads the ``shift`` constraints in a session of its own and
repairs hold on every path into, out of or between the ``pclk`` registers. Paths between ``clk`` registers are left
to the functional repair, which times them with the same clock. In run r07 the stage found 55 endpoints under its
15 ps margin, the worst at -71.8 ps, and inserted 90 hold buffers. It writes the database back in place of the
tree's, where global routing reads it.

The stage loads the fast corner alone. The APB inputs in ``shift`` count from the ``clk`` register nearest the mean
clock arrival, and a session with both corners loaded takes the register nearest both means, which on run r08's
routed database clocked 58 ps later at SS than the one that sign-off takes a corner at a time. Repaired against it,
run r08 missed hold in ``shift`` by 38.0 ps at SS (Timing ECO). The stage's margin is 30 ps (``SHIFT_HOLD_MARGIN``),
over the 10.4 ps by which the flow's extraction read that hold better than sign-off's on r08's routed database. On
r08's tree the stage so loaded found 117 endpoints under the margin, the worst at -33.4 ps, and inserted 128 hold
buffers.

Electrical repair
~~~~~~~~~~~~~~~~~

The kit limits slew to 320 ps on every pin. The flow's repair works 15% inside the slew and load limits
(``SLEW_MARGIN`` and ``CAP_MARGIN`` of 15), and its constraints hold every data net to 32 loads
(``set_max_fanout 32`` in the flow's SDC only; sign-off's modes have no fanout limit). The fanout limit is there for
the wrapper's BIST multiplexers: in run r07 the repair left a BUFx5 driving 77 AOI21 inputs of the
``u_mbist.bist_en`` tree, whose routed wires added 167 ps to the driver's 258 ps of output slew at the far pins,
which the placement and global-route estimates did not show. Split before the tree, no such net reaches routing.
The cost seen at placement was 507 buffers on 79,147 instances.

The repair after global route works 35% inside the slew limit (``ROUTE_SLEW_MARGIN`` in ``flow/flow.mk``, passed to
the route stage alone, so that the stages before routing keep their results). In run r09, sign-off at FF found 7 pins
over 320 ps, up to 324.1 ps, all loads of one BUFx5 net (``net12220``, 22 loads, 112 um of wire, 78 um of it on M3)
that the global-route estimate had put at 269 ps, inside the 15% margin. On r09's routed database the ratio of
sign-off's FF slew to the global-route estimate, over the 150 pins above 200 ps, ran from 1.04 to 1.35 (median
1.20); an estimate held to 208 ps stays under 320 ps at 1.35. The ratio comes from the wire resistance: the flow's
estimate takes the kit's per-layer resistance, and that net's extracted resistance was 5.9 kOhm. A global-route
trial on r09's clock tree database with the 35% margin found 370 slew violations and inserted 430 buffers in 227
nets; the estimate at the loads of ``net12220`` fell under 150 ps, and the highest estimate left on an internal pin
was 234.8 ps.
The timing ECO's slew step cannot mend such a net, since its driver is SLVT already.

Timing ECO
~~~~~~~~~~

The flow repairs timing against estimated wires. ``make eco`` (``flow/eco.tcl``) then repairs the routed database
against its extracted wires, the view that sign-off takes, in three steps that change no wire.

#. The cells of every path with less than 5 ps of setup slack go to SLVT, a round at a time, up to four rounds. The
   flavours share footprint and pins, so no wire changes.
#. The gates of every path with less than 5 ps of hold slack go one flavour slower, up to twice, where the setup
   paths through them keep 30 ps. Its launching flip-flop goes slower too where its own setup paths keep 30 ps and
   its own inputs 15 ps of hold, since a slower flip-flop also needs more hold. This reaches the scan links, which
   have no gate between two flip-flops. A round that leaves the worst setup or hold slack, or the count of hold
   misses, worse than before is undone. Slowing every launching flip-flop without that guard turned 12 endpoints
   under 5 ps into 83 misses on run r05's database.
#. The driver of every net over 304 ps of slew (5% inside the kit's 320 ps) goes to SLVT, up to two rounds. A swap
   that leaves hold or setup worse and under its margin is undone, driver by driver. On run r06's routed database
   the first round took 8 drivers to SLVT and brought the pins over 304 ps from 62 to 27, all on one BUFx6f net with
   88 loads. On run r07's database, swapping the four drivers of its 73 pins over 320 ps left 54 over, since most
   of their slew came from the wires. The step mends a few drivers, and long nets are split before routing
   (Electrical repair). In run r08 it took 10 drivers to SLVT and left 8 pins over 304 ps and none over 320 ps.

The stage reports the slack before and after and lists each endpoint that still misses hold. Extraction rewrites
the wires in memory, so the analysis writes only its list of swaps, and a second session (``flow/eco_apply.tcl``)
applies them to the router's database and writes ``5_route.odb``, which the finishing step reads. A database written
after extraction had lost the router's patches: in run r06 it gave the sign-off 43,264 routing markers, where the
router's own output was clean. The stage inserts no cell, since a delay cell needs its nets routed again. On run
r08's routed database a repair of hold in ``shift`` with 65 delay cells (``flow/eco_shift.tcl`` at commit 0b223fa)
was tried as a further stage with incremental global and detailed routing. Each detailed route passed over the whole
die (about 20 minutes for its first pass at eight threads), and each of three tries stopped with DRT-1231, a pin
without an access point, on the scan enable pin of the same flip-flop (``u_core_regs.g_wmat[3].entry[6]``). The
stage is not part of the flow.

The APB inputs in ``shift`` count from the ``clk`` register nearest the mean clock arrival, which the shift
constraints choose in each session. Sign-off loads one corner at a time, while the flow's sessions load both, and
there the register nearest both means is another one. On run r08's routed database it clocked 58 ps later at SS
than sign-off's, and a two-corner session read +20.7 ps of hold on ``apb_addr[2]`` into
``u_apb_regs.req_addr[0]`` where sign-off read -38.0 ps. Loaded at the fast corner alone, the session took
sign-off's register and read -23.7 ps against sign-off's -34.1 ps. The rest lies in the clock arrivals from the
``clk`` port on.


Functional ECO 2
~~~~~~~~~~~~~~~~

Release 1.1 is release 1.0's routed database changed by one functional ECO (``make eco2``), whose patch
(``eco/eco2.patch``) gives the two handshake outputs port registers beside their pins and mends three faults of the
RTL (the design review, Faults found in release 1.1). The RTL and testbench stay frozen, and make applies the patch to
copies under ``build/eco2``.

Port registers
^^^^^^^^^^^^^^

Release 1.0 drives ``s_axis_tready`` and ``m_axis_tvalid`` from a gate of two flip-flops each: the register behind
the handshake (``u_pixel.u_axis_in.ready``, named ``s_axis_tready`` in the netlist, and
``u_pixel.u_axis_out.m_axis_tvalid``) and the output of the core reset synchronizer
(``u_resets.u_core_reset_sync.rst_n_out``, the signal ``pixel_enable``), which sits by ``rst_n`` in the middle of the
north edge. The hand-off models give each output one clock-to-output arc, from its latest path, so on run r10 the
earliest change of ``s_axis_tready`` came 120.8 ps and of ``m_axis_tvalid`` 61.7 ps before the model's arc at SS,
where every other output stays within 27.6 ps. The ready register sits 150 um from its pin, and the synchronizer
145 um. Release 1.1 changes that logic by an ECO on release 1.0's routed database.

Each output gets a port register of its own (``u_pixel.u_axis_in.port_tready`` and
``u_pixel.u_axis_out.port_tvalid``), placed beside its output buffer and driving the pin through an inverter and
that buffer. A port register is loaded from the D net of the handshake register that it copies, which both
registers share in the patched netlist, and is cleared asynchronously while ``pixel_enable`` is low. The clear comes
straight from the synchronizer's output, through an inverter of its own beside the synchronizer and the buffers that
repair puts on its wire, with no other logic on it. The port register is a DFFASRHQNx1, like the
synchronizer stages, since no ASAP7 scan flip-flop has an asynchronous clear, and it stays out of the scan chains.
Both paths to a pin then start at one flip-flop a few microns away. OpenSTA, in sign-off and in the model writer,
does not time through a clear-to-output arc, so the path from the synchronizer ends at the port register's clear
pin as a recovery check and never reaches the pin.

With one start point, the earliest change differs from the model's arc by the early and late analysis of one path,
without derates, since the models are written without them. On run r10 the outputs that already had one start
point differ by up to 22.1 ps at SS and 11.5 ps at FF, from the smaller pin capacitances of the early analysis along
the clock tree and the register's faster edge. The target of 30 ps leaves about 8 ps for the port register's own
clock leaf, which must also arrive within the sign-off's port skew bar of 5% of the period (50 ps) of the mean at
the port registers.

A port register equals the gate of its handshake register and ``pixel_enable`` in every cycle, which was release 1.0's
output. Take the ``clk`` edges after ``rst_n`` rises as E1, E2 and so on. ``pixel_enable`` rises at E2, the core's
registered reset ``rst`` falls at E3, and the handshake registers, reset synchronously by ``rst``, can first be 1 after
E4. A port register is held clear up to E2, loads 0 at E3 because ``rst`` is still high there, and from E4 on loads what
its handshake register loads. Before E2 the old gate was closed, and after E2 and after E3 the handshake register was
still 0. While ``rst_n`` is low, ``pixel_enable`` and both port registers are cleared at once, with no clock, as the
gate was. The first cycle in which ``s_axis_tready`` can rise after a core reset therefore does not move, and the
interface's reset timing does not change. ``tests/port_registers/run.sh`` proves the equality by k-induction for the
input and output units with the reset synchronizer and ``rst``, from reset with ``rst_n`` free afterwards. Each port
register takes its own next-state cone from the patched netlist (see ECO stage).

The port registers' clear is released by a ``clk`` register, so it is timed as recovery and removal within ``clk``,
and ``rst_n`` still reaches only the synchronizer. No new clock-domain crossing arises.

The assertion delay from ``rst_n`` to the two outputs passes two clear-to-output arcs, where release 1.0's passed
one, and OpenSTA leaves both out of every path. ``constraints/func.sdc`` bounds ``rst_n`` to 1 ns, so with its output
delays of 400 ps and 450 ps the outputs must fall within 600 ps (``s_axis_tready``) and 550 ps (``m_axis_tvalid``) of
``rst_n``. ``scripts/reset_assert.tcl`` times these two paths with the clear arcs enabled, at SS and FF, and
``make signoff`` fails on a negative slack or a missing path, in both releases. Run r12's database missed it by
308 ps at SS, since the cone copy joined the clear to the synchronized reset deep in its buffer tree, 390 ps after
``rst_n``, and repair then strung 10 buffers from there to the pins. The ECO stage therefore drives both clears from
a new inverter at the synchronizer's output.
In ``bist`` the handshake registers are held at 0, and the port registers with them. In ``shift`` the handshake
registers shift with their chains, while the port registers load the functional next state, so the two outputs do
not show the chain's bits as in release 1.0. Nothing reads them in shift. The 16 chains, their lengths and the scan
chain description do not change.

Mends
^^^^^

The delay buffer counts the MBs written in full (``written_mbs``, the sequencer's ``mbs_ready``). The sequencer moves
to the next MB as the delay buffer takes the last line job of the current one, while the slot is freed only when that
job's reads end, a few cycles later and more when the job waits for a bank. Release 1.0 decremented the count at the
slot's release, so a sequencer that had fallen behind could start the next MB while the count still held the MB
before, before the next MB's words were written. The count now drops when the last job is taken
(``job_valid & job_ready & job_release``). The slot itself is still freed at the last read, which is what the input's
slot count and the slot-overwrite assertion follow.

The next picture's first beat waits until at most 168 output beats of the previous picture remain to be sent. Release
1.0 waited for 192 and exempted pictures of one or two MBs. A picture of two MBs has exactly 192 output beats, none of
which can leave before its own filtering is done, so the next picture was accepted at once and its samples queued
behind all of them (348 cycles). At 168 the two-MB picture's output has begun, and the next picture's first sample
waits behind at most 168 beats that are already leaving. A one-MB picture (96 beats) never waits. The rule costs a
stream of small pictures throughput, and a stream of large pictures nothing.

``bist_mode`` passes a two-flop synchronizer on ``clk`` (``u_bist_mode_sync``, out of reset like the other
synchronizers), and its output alone holds the pixel input and feeds the BIST start rule. Release 1.0 took the pin
into the ready register's next state, and release 1.1's port register made a second register on the same logic, so a
change of the pin close to an edge could reach one register and not the other. The modes ``func`` and ``bist`` still
hold the pin by case analysis, since each mode has one level, and the synchronizer makes the change between them
safe. ``tests/crossing/run.sh`` checks in the RTL that the pin reaches only the synchronizer's first stage and that
stage only the second.

ECO stage
^^^^^^^^^

The ECO stage reads release 1.0's ``6_final.odb``, release 1.0's synthesized netlist and the patched RTL's netlist,
synthesized with release 1.0's settings (``flow/eco2_cones.py``). It matches the two netlists' registers by name,
without the cell type that synthesis appends. Synthesis keeps one of several equal registers under any of their names
and numbers registers that it cannot name, so a register left over on each side is paired with the one whose inputs
reach the same registers, when that pairing is unique. Registers without a partner in release 1.0 are new (the two
port registers and the two synchronizer stages).

ABC maps unchanged logic differently after any change of the RTL, so a structural comparison cannot find the
registers whose next state the patch changes. They are listed with the patch (``eco/eco2.registers``): the delay
buffer's ready count, the input's ready register and ``bist_mode_q`` of the core registers. Sign-off ``equiv`` proves
the final netlist equal to the patched netlist register by register, which shows the list complete. The cone of each
listed and each new register is copied from the patched netlist back to registers, ports, and gates of the database
whose logic has the same structure in release 1.0's netlist, with buffers passed through. A tie cell is copied for
each use. ``flow/eco2.tcl`` then:

#. takes the fillers out and starts incremental global routing;
#. creates the new registers and gates, joins each listed register's D pin and each output buffer to its new cone,
   and drives the port registers' clears from a new inverter placed at the reset synchronizer, whose output the
   inverter takes ahead of its buffer tree;
#. removes every gate left without a load, the ECO's own copies included;
#. taps each net of release 1.0 that new cells load through a buffer of its own placed at the net's driver, so that
   the release's paths see one more pin and not the new cones' wires (in run r18, without taps, six of the
   sequencer's endpoints missed setup by up to 53 ps);
#. places each output's new cells beside its buffer and the other new cells at the middle of what they connect, and
   hangs each new register on the ``clk`` leaf net of the nearest flip-flop that ``clk`` reaches through buffers
   alone;
#. legalizes the new cells with every other cell locked, and repairs slew, load and timing on the nets that new cells
   drive, with every other net held and every cell but the new ones, the changed registers and the output buffers
   held;
#. destroys the wires of every net whose pins changed and of every net whose M1 or M2 wires cross a new cell,
   finishes the incremental global route, and runs the detailed router;
#. writes ``5_2_eco2_route.odb`` of the flow variant ``eco2``.

The stage ``eco2-fill`` (``flow/eco2_fill.tcl``) then fills every empty site with ``filler_placement``, as the flow's
own fill step does, which covers the removed cells' places, counts the cells added and removed against the start
database into ``eco2.txt``, and writes ``5_route.odb``, which ``make eco2-final`` finishes as release 1.0 was
finished.

Functional ECO 1's stage (``flow/eco1.tcl``, ``flow/eco1_cones.py``, ``eco/eco1.patch``), which added the port
registers alone, is no longer built.

Sign-off
^^^^^^^^

Release 1.1 is signed off with its own configuration, which includes the same locked limits and names release 1.0's
``6_final.odb`` as its frozen start. Ports, pins, pin order, outline, placement and clock tree must be unchanged
except for the cells that the ECO adds or removes, which the configuration lists with the reason. Its own targets are
that at SS and FF, in every model that the hand-off writes, the earliest change of every output lies within 30 ps
of its model arc (``scripts/compare_abstract.py --early-limit 30``), and that release 1.0's figures hold. Sign-off
runs every check of the command on release 1.1, and the project's own checks (floorplan, SLVT share, scan shift
through all 16 chains, four-state reset, cell count, clock report, reset assertion at both corners, the abstract
comparison and the proof above).
