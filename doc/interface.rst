Slaney-BNR interface
====================

Slaney-BNR takes decoded 4:2:0 pictures in macroblock (MB) order, estimates the quantizer of each MB from its luma DCT
coefficients, filters every 8x8 block edge with a strength chosen from that estimate and the local activity, and
returns the filtered pictures in MB order. This document gives everything that can be seen at the ports and through
the registers. A testbench or a reference model can be written from it alone.

Ports
-----

Every port is registered inside the block. Inputs are sampled on the rising edge of their clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``clk``
     - in
     -
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``s_axis_tdata[31:0]``
     - in
     - clk
     - Input samples, four a beat, sample 0 in bits [7:0]
   * - ``s_axis_tvalid``
     - in
     - clk
     - Input beat valid
   * - ``s_axis_tuser``
     - in
     - clk
     - First beat of a picture
   * - ``s_axis_tlast``
     - in
     - clk
     - Last beat of an MB
   * - ``s_axis_tready``
     - out
     - clk
     - Input beat accepted when high together with ``s_axis_tvalid``
   * - ``m_axis_tdata[31:0]``
     - out
     - clk
     - Output samples, four a beat, sample 0 in bits [7:0]
   * - ``m_axis_tvalid``
     - out
     - clk
     - Output beat valid
   * - ``m_axis_tuser``
     - out
     - clk
     - First beat of an output picture
   * - ``m_axis_tlast``
     - out
     - clk
     - Last beat of an output MB
   * - ``m_axis_tready``
     - in
     - clk
     - Output beat taken when high together with ``m_axis_tvalid``
   * - ``pclk``
     - in
     -
     - APB clock, up to 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``apb_addr[11:0]``
     - in
     - pclk
     - Byte address, bits [1:0] ignored
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - pclk
     - APB select, enable and direction
   * - ``apb_wdata[31:0]``
     - in
     - pclk
     - Write data
   * - ``apb_rdata[31:0]``
     - out
     - pclk
     - Read data, valid with ``apb_ready``
   * - ``apb_ready``
     - out
     - pclk
     - Ends the access phase
   * - ``apb_slverr``
     - out
     - pclk
     - Error response, valid with ``apb_ready``
   * - ``bist_mode``
     - in
     - asynchronous
     - Memory test mode, synchronized to ``clk`` (see Input stream and Memory test)
   * - ``bist_start``
     - in
     - clk
     - Starts a BIST run on a rising edge
   * - ``bist_done``
     - out
     - clk
     - High from the end of a BIST run until the next start or core reset
   * - ``bist_fail``
     - out
     - clk
     - OR of the per-macro fail flags, valid while ``bist_done`` is high
   * - ``scan_mode``, ``scan_en``
     - in
     - static
     - Scan test mode and shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - clk
     - Scan chain inputs and outputs

Both streams follow AMBA AXI4-Stream. A beat is transferred on a rising edge of ``clk`` on which ``tvalid`` and
``tready`` are both high.

Input stream
------------

A picture is ``width_mb`` x ``height_mb`` MBs (register PIC_SIZE). MBs arrive in raster order, row 0 first. An MB is
96 beats: the luma blocks Y0 (top left), Y1 (top right), Y2 (bottom left) and Y3 (bottom right), then Cb and then Cr.
Each 8x8 block is sent in raster order, two beats a line, so beat 2y of a block holds samples x = 0 to 3 of line y and
beat 2y+1 holds x = 4 to 7. Sample x = 4b + i of the beat is in ``tdata[8i+7:8i]``.

``s_axis_tuser`` marks the first beat of a picture. ``s_axis_tlast`` marks the 96th beat of each MB. The block counts
beats itself from PIC_SIZE. A ``tlast`` on any other beat, a missing ``tlast``, or a ``tuser`` inside a picture sets
STATUS.framing_err and is otherwise ignored.

When the block expects the first beat of a picture, it accepts and discards every beat without ``tuser``, and these
beats set no framing error, whatever their ``tlast``. It starts its MB and picture counts at the first beat with
``tuser``. This holds after a core reset too, so a source that was not reset can go on sending the rest of an old
picture, which is dropped.

The input accepts no beat while the core is in reset, while it initializes (STATUS.init_busy), while ``bist_mode`` is
high, or while either field of PIC_SIZE is 0, with one exception after a write of 0. A beat taken on the edge on which
the core takes a write of 0 to a field of PIC_SIZE, or on the next edge, is dropped. From the second edge on the input
takes no beat. It also holds ``s_axis_tready`` low in these cases:

* Pacing. The first beat of an MB is accepted no sooner than 96 cycles after the first beat of the previous MB.
* Delay buffer. The first beat of an MB waits until the delay buffer has a free MB slot (five slots).
* Next picture. After the last beat of a picture, the first beat of the next picture is accepted only when at most
  168 output beats of the previous picture remain to be sent. A picture of two MBs has 192 output beats, so its
  output must have begun before the next picture starts.

``bist_mode`` may change at any time, since it passes a two-flop synchronizer on ``clk``. Take as E1 the first
rising edge of ``clk`` at which the synchronizer samples the new level (the first edge after the change, or the next
one if the change comes within its setup window). ``s_axis_tready`` falls at E3 after ``bist_mode`` rises, so the
last beat can be taken at E3, and it can rise again at E3 after ``bist_mode`` falls. A picture whose input has begun
when ``bist_mode`` rises stays in flight, and its input goes on when ``bist_mode`` falls.

Output stream
-------------

Filtered pixels leave in MB order. Because the horizontal-edge filter at the top of MB row r changes the three lines
above it, output MB (r, c) holds the three bottom lines of MB (r-1, c) followed by the top lines of MB (r, c):

.. list-table::
   :header-rows: 1

   * - Output MB
     - Luma lines (16 samples, 4 beats each)
     - Cb lines, then Cr lines (8 samples, 2 beats each)
     - Beats
   * - row 0
     - 0 to 12
     - 0 to 4
     - 72
   * - row r, 0 < r < ``height_mb``
     - 16r-3 to 16r+12
     - 8r-3 to 8r+4
     - 96
   * - flush row, r = ``height_mb``
     - 16r-3 to 16r-1
     - 8r-3 to 8r-1
     - 24

Line numbers are picture lines. Luma columns are 16c to 16c+15 and chroma columns 8c to 8c+7. Within an output MB all
luma lines come first, top to bottom, then all Cb lines, then all Cr lines. Each line is sent left to right, four
samples a beat, sample 0 of the beat in ``tdata[7:0]``. Output MBs leave row by row, row 0 first, and the flush row of
``width_mb`` output MBs ends the picture. A picture one MB high gives a row 0 and a flush row.

``m_axis_tuser`` marks the first beat of output MB (0, 0). ``m_axis_tlast`` marks the last beat of every output MB,
flush MBs included. ``m_axis_tvalid`` does not depend on ``m_axis_tready``, and a beat once offered stays unchanged
until it is taken.

Processing
----------

The filtered picture is defined on whole pictures below. Pixel values are unsigned 8-bit. Rounding points are exactly
those named. ``rnd(v, s)`` is the exact value v / 2^s rounded to the nearest integer, ties to even. In hardware it
is the integer v shifted right arithmetically by s, plus one when the guard bit (bit s-1 of v) is set and either a
lower bit of v (the sticky bit) or bit s of v is set.

Forward DCT
~~~~~~~~~~~

Only the four luma blocks of each MB are transformed. The integer cosine matrix is
T[u][x] = round(128 c(u) cos((2x+1) u pi / 16)), with c(0) = 1/sqrt(2) and c(u) = 1 otherwise:

.. list-table::
   :header-rows: 1

   * - u
     - T[u][0..7]
   * - 0
     - 91 91 91 91 91 91 91 91
   * - 1
     - 126 106 71 25 -25 -71 -106 -126
   * - 2
     - 118 49 -49 -118 -118 -49 49 118
   * - 3
     - 106 -25 -126 -71 71 126 25 -106
   * - 4
     - 91 -91 -91 91 91 -91 -91 91
   * - 5
     - 71 -126 25 106 -106 -25 126 -71
   * - 6
     - 49 -118 118 -49 -49 118 -118 49
   * - 7
     - 25 -71 106 -126 126 -106 71 -25

For block samples f[y][x], the row transform gives R[y][l] = rnd(sum over x of T[l][x] (f[y][x] - 128), 4), and the
column transform gives F[k][l] = rnd(sum over y of T[k][y] R[y][l], 12). k is the vertical and l the horizontal
frequency. R fits in 14 bits and F in 12 bits, both signed.

Normalization and bins
~~~~~~~~~~~~~~~~~~~~~~

Each AC coefficient (k, l) other than (0, 0) is normalized by the weight matrix: n = rnd(abs(F[k][l]) M[k][l], 12),
with the 17-bit unsigned M of register WMAT. Its bin is min(n, 63). Its band is k / 2 (integer division), so band 0
holds the 15 AC positions of k = 0 and 1, and bands 1 to 3 hold 16 positions each. Software normally loads
M[k][l] = 2^12 x 16 / W[k][l] x s, for the MPEG-2 weight W and a bin scale s chosen so that the reconstruction levels
of quantiser_scale_code q fall on bins that are multiples of q.

The histogram h[m][band][bin] of MB m counts the AC coefficients of its four luma blocks. Each count is exact, also
when coefficients of one band hit the same bin on consecutive cycles.

Quantizer estimate
~~~~~~~~~~~~~~~~~~

MB m in column c of its row is estimated from the window histogram W = h[m-j] summed over j = 0 to min(c, 6). The
window restarts at the start of each MB row.

For each candidate q = 1 to 31, with bins b from 1 to 62 (bin 0 and the saturating bin 63 are left out) and all four
bands:

* A(q) is the sum of W[band][b] over the bins b that are multiples of q,
* T is the sum of W[band][b] over all those bins,
* the score is S(q) = q A(q) - T.

The best candidate q* has the largest score, the smaller q on a tie. The estimate e[m] is q* when S(q*) is greater
than EST_CTRL.conf_thresh, and 0 otherwise. An estimate of 0 turns off the filtering that depends on it. S(1) is
always 0, so the estimate is never 1. LAST_EST reads the estimate of the latest MB.

Deblocking
~~~~~~~~~~

The picture is filtered in two passes, each on the whole picture, luma and chroma planes alike. The vertical-edge pass
filters every vertical block edge (x a multiple of 8, 0 < x < picture width) on each line of the input picture. The
horizontal-edge pass then filters every horizontal block edge (y a multiple of 8, 0 < y < picture height) on each
column of the result. The picture's own left, right, top and bottom borders are not filtered.

Each edge line has three samples on each side, p2 p1 p0 on the left or top and q0 q1 q2 on the right or bottom. The
windows of neighbouring edges never overlap, so the order of edges within a pass does not matter.

Edge strength Q comes from the estimates:

* An edge inside an MB (luma x or y = 8 within the MB) and the top edge of an MB (luma and chroma) use e of that MB.
* The vertical edge between MB m and MB m+1 of one row uses (e[m] + e[m+1] + 1) / 2, rounded down after adding one,
  and is not filtered when either estimate is 0.
* Q = 0 means the edge is not filtered.

Thresholds, with the fields of FILT_CTRL: alpha = min(255, (alpha_scale Q) / 4), beta = min(255, (beta_scale Q) / 16),
tc = min(255, (tc_scale Q) / 16), each division rounding down.

Decision, with absolute differences d0 = abs(p0-q0), dp = abs(p1-p0), dq = abs(q1-q0), ap = abs(p2-p0),
aq = abs(q2-q0):

* The edge line is filtered when d0 < alpha, dp < beta and dq < beta.
* It is filtered strongly when in addition ap < beta, aq < beta and d0 < alpha / 4 + 2 (division rounding down).

Strong filter (the q side is the mirror image):

* p0' = (p2 + p1 + 2 p0 + 2 q0 + q1 + q2 + 4) / 8
* p1' = (p2 + 2 p1 + 2 p0 + 2 q0 + q1 + 4) / 8
* p2' = (4 p2 + 2 p1 + p0 + q0 + 4) / 8

Weak filter: delta = clip(-tc, tc, (4 (q0 - p0) + (p1 - q1) + 4) / 8), with the division rounding toward minus
infinity. Then p0' = clip(0, 255, p0 + delta) and q0' = clip(0, 255, q0 - delta). Other samples are unchanged.

Throughput and latency
----------------------

With the input always valid and the output always ready, the input accepts one MB every 96 cycles. The latency of a
sample is the number of ``clk`` cycles from the edge on which its input beat is accepted to the edge on which the output
beat that carries it is taken. It is at most 336 cycles for every sample, except for the three bottom lines of each MB
(luma lines 13 to 15, chroma lines 5 to 7), which wait for the MB row below.

Registers
---------

The APB port follows AMBA APB3. ``pclk`` can run at any frequency up to 100 MHz, asynchronous to ``clk``, and may be
stopped low between accesses. Wait states are then counted in the ``pclk`` edges that occur. Core registers are reached
through a request and acknowledge handshake between the clocks, which adds wait states (see Wait states). A read of an
unmapped address returns 0 with ``apb_slverr``. A write to an unmapped address or to a read-only register ends with
``apb_slverr`` and has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Side
     - Access
     - Fields (reset value)
   * - 0x000
     - ID
     - pclk
     - RO
     - [31:0] 0x424E5201
   * - 0x004
     - SYS_STATUS
     - pclk
     - RO
     - [0] core_in_reset
   * - 0x010
     - PIC_SIZE
     - core
     - RW
     - [8:0] width_mb (0), [24:16] height_mb (0)
   * - 0x014
     - EST_CTRL
     - core
     - RW
     - [15:0] conf_thresh (0x0040)
   * - 0x018
     - FILT_CTRL
     - core
     - RW
     - [7:0] alpha_scale (12), [15:8] beta_scale (8), [23:16] tc_scale (16)
   * - 0x020
     - STATUS
     - core
     - RO, bit 2 W1C
     - [0] in_flight, [1] init_busy, [2] framing_err, [3] bist_running
   * - 0x024
     - LAST_EST
     - core
     - RO
     - [4:0] estimate of the latest MB (0), [8] valid (0)
   * - 0x030
     - BIST_CTRL
     - core
     - WO
     - [0] start
   * - 0x034
     - BIST_STATUS
     - core
     - RO
     - [0] done (0), [1] fail (0), [2] running (0)
   * - 0x038
     - BIST_FAIL
     - core
     - RO
     - [15:0] fail flag of each macro (0)
   * - 0x03C
     - BIST_CYCLES
     - core
     - RO
     - [31:0] cycles of the last run (0)
   * - 0x100 to 0x1FC
     - WMAT
     - core
     - RW
     - [16:0] M[k][l] at 0x100 + 4 (8k + l), (4096)

Unused bits read 0. Write-only registers read 0.

PIC_SIZE accepts a width of 0 to 480 and a height of 0 to 511. A value out of range ends with ``apb_slverr`` and
changes nothing. A picture is in flight (STATUS.in_flight) from two cycles after its first beat is accepted until two
cycles after its last output beat is taken.

LAST_EST.valid is set by the first estimate after a core reset. STATUS.framing_err stays set until a 1 is written to
bit 2 of STATUS.

Wait states
~~~~~~~~~~~

A wait state is a ``pclk`` cycle of the access phase in which ``apb_ready`` is low. ID, SYS_STATUS and unmapped
addresses answer in the first cycle of the access phase, with no wait state.

A core-register access raises its request on the rising ``pclk`` edge that ends its setup phase. The request passes a
two-flop synchronizer on ``clk``, and the core takes the access on the next ``clk`` edge, two to four ``clk`` cycles
after the request edge, depending on the phase between the clocks. Its acknowledge therefore reaches the ``pclk`` side
before the next ``pclk`` edge at any ``pclk`` frequency up to 100 MHz. Two edges of the acknowledge synchronizer and
one edge of the answer register follow, so a core-register access has exactly three wait states.

The handshake then closes the same way. The request falls on the edge on which ``apb_ready`` rises, and the next
request can rise on the third ``pclk`` edge after the edge on which the access completes, at the earliest. A
core-register access whose setup phase ends sooner waits for that edge:

.. list-table::
   :header-rows: 1

   * - Setup phase of a core-register access ends
     - Wait states
   * - 1 ``pclk`` cycle after the previous core-register access completed (no idle cycle between them)
     - 5
   * - 2 cycles after it
     - 4
   * - 3 or more cycles after it, or with no core-register access before it
     - 3

Accesses to ``pclk``-side registers in between change nothing. A core-register access therefore takes at least three
and at most five wait states, at every phase between the clocks. Resets change these counts in three ways:

* While SYS_STATUS.core_in_reset is 1, a core-register access ends with ``apb_slverr`` and no wait state.
* A core-register access that is waiting when ``rst_n`` falls, or that follows one whose handshake ``rst_n`` cut
  short, can end sooner than the table gives, never later.
* After ``presetn`` rises, the APB side answers from the fourth rising ``pclk`` edge that samples ``presetn`` high.
  An access whose setup phase ends on an earlier edge takes one wait state more for each edge short of the fourth.

Settings
~~~~~~~~

PIC_SIZE, EST_CTRL, FILT_CTRL and WMAT are settings. They can be written only while no picture is in flight, so every
MB of a picture is processed with the same settings. The core takes a settings write on one rising ``clk`` edge (see
Wait states), and the first beat of a picture is taken on the ``clk`` edge on which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. With no other picture in flight, the order of these two edges gives the outcome:

.. list-table::
   :header-rows: 1

   * - Core takes the write on
     - Outcome
   * - an edge before the first beat's edge
     - The write takes effect, and the picture uses the new value.
   * - the first beat's edge
     - The write takes effect, and the picture uses the new value. The write counts as made before the picture.
   * - the edge after the first beat's edge, or any later edge while the picture is in flight
     - ``apb_slverr``, no change.

A write while STATUS.in_flight is 1 ends with ``apb_slverr`` and changes nothing.

Memory test
-----------

A BIST run tests all 16 memories at once with March C- {any w0; up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0);
any r0}, first on a solid background (0 is all zeros) and then on a checkerboard (0 is bit i of the word at address a
equal to (i + a) mod 2). One operation is made on every memory each cycle, over addresses 0 to 255, and a memory with
fewer words sits out the addresses that it lacks. A run takes about 5,200 cycles.

A run starts from a rising edge of ``bist_start`` or from a write of 1 to BIST_CTRL.start. It starts only while
``bist_mode`` is high, no picture is in flight, no run is in progress and the core is not initializing. The start rule
sees ``bist_mode`` one edge after the input does, so a start is taken from E4 on, with E1 as in Input stream. Otherwise
the pin edge is ignored and the APB write ends with ``apb_slverr``. An edge and a write in the same cycle start one run.
A write of 0 to BIST_CTRL starts nothing and ends without ``apb_slverr``.

BIST_FAIL has one bit per memory, set when a read of that memory returned a wrong word during the last run:

.. list-table::
   :header-rows: 1

   * - Bits
     - Memories
   * - 0 to 2
     - luma line buffers ``u_lbuf_y0`` to ``u_lbuf_y2``
   * - 3 to 5
     - chroma line buffers ``u_lbuf_c0`` to ``u_lbuf_c2``
   * - 6 to 9
     - DCT banks ``u_dct_bank0`` to ``u_dct_bank3``
   * - 10 to 13
     - histogram banks ``u_hist_bank0`` to ``u_hist_bank3``
   * - 14 and 15
     - delay-buffer banks ``u_dly_bank0`` and ``u_dly_bank1``

A run leaves the memories' contents undefined, so the core initializes again (STATUS.init_busy) as the run ends, with
``bist_mode`` still high. The run ends on the ``clk`` edge that sets BIST_STATUS.done and clears BIST_STATUS.running.
STATUS.init_busy rises on the next edge, together with ``bist_done``. The input accepts a picture once the
initialization has ended and ``bist_mode`` is low.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side. Each is asserted asynchronously and released through a
synchronizer in its own clock domain. Each must stay low for at least five ``pclk`` periods (50 ns at 100 MHz), alone
or together, with both clocks running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` low
     - ``s_axis_tready`` and ``m_axis_tvalid`` fall at once, without a clock, within 600 ps and 550 ps of ``rst_n``
       at SS, so no beat is taken on an edge that comes that long plus the receiver's setup time after ``rst_n``
       falls. The core registers return to their reset values, the picture in flight is dropped, and a BIST run
       stops. ``bist_done`` and ``bist_fail`` fall on the second ``clk`` edge after ``rst_n`` falls. Core-register
       accesses, including one that is waiting, end with ``apb_slverr``.
   * - ``rst_n`` released
     - The core initializes for about 70 cycles with ``s_axis_tready`` low, then waits for a beat with ``tuser``.
       SYS_STATUS.core_in_reset falls within four ``pclk`` cycles, and core-register accesses work from then on.
   * - ``presetn`` low
     - ``apb_ready`` and ``apb_slverr`` go low. A core-register write that was in progress takes effect whole or not at
       all. The core and its streams go on.
   * - ``presetn`` released
     - The APB side answers from the fourth rising ``pclk`` edge that samples ``presetn`` high (see Wait states).

Requests that can meet
----------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Settings write while a picture is in flight
     - ``apb_slverr``, no change.
   * - Settings write taken by the core on the ``clk`` edge of a picture's first beat
     - The beat is accepted and, with no other picture in flight, the write takes effect. The picture uses the new
       value. A write taken one edge later ends with ``apb_slverr`` and changes nothing.
   * - BIST start while a picture is in flight or a run is in progress
     - Ignored (pin) or ``apb_slverr`` (register).
   * - ``bist_start`` edge and BIST_CTRL write in the same cycle
     - One run.
   * - Two coefficients of one band in one histogram word, up to two cycles apart
     - Both counted.
   * - Framing error reaching STATUS on the ``clk`` edge on which the core takes a write of 1 to STATUS bit 2
     - The error wins, and STATUS.framing_err stays set.
   * - Core-register access during a core reset
     - ``apb_slverr``, read data 0.
   * - ``presetn`` during a core-register write
     - The write takes effect whole or not at all.
   * - Read and write of one address in the same cycle, single-port line buffer or delay buffer
     - Not possible (one port); a write cycle leaves the read data output unchanged.
   * - Read and write of one address in the same cycle, two-port DCT or histogram bank
     - The read returns the old word.

Test modes
----------

With ``scan_mode`` high, the macros are disabled, the ``pclk`` domain is clocked from ``clk``, and ``scan_en`` shifts
the 16 chains from ``scan_in`` to ``scan_out``. Each chain inverts, so a bit shifted in leaves inverted when the chain
has an odd number of inverting stages. The chains, their lengths and their polarity are listed in the scan chain
description that the flow writes.
