Slaney-BNR test guide
=====================

Slaney-BNR has two test structures. A memory BIST controller tests all 16 SRAM macros at once with a March algorithm
at the core clock. Every flip-flop outside the synchronizers is a scan flip-flop on one of 16 chains, which you
shift at 100 MHz. This guide tells you how to run both from the SoC and what a good and a failing block look like.
The ports and registers named here are specified in the Slaney-BNR interface document.

Memory BIST
-----------

Algorithm
~~~~~~~~~

A BIST run applies March C- to every macro:

   {any w0; up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); any r0}

This is 10 operations an address. The run repeats the march with two backgrounds:

.. list-table::
   :header-rows: 1

   * - Pass
     - Background (the word written as 0)
   * - 1
     - Solid: every bit 0
   * - 2
     - Checkerboard: bit i of the word at address a is (i + a) mod 2

All 16 macros take one operation each cycle over addresses 0 to 255. A macro with fewer words (the 64-word DCT and
histogram banks, the 128-word delay banks) sits out the addresses that it lacks, so every macro finishes together.
A run takes 20 operations an address over 256 addresses.

Run length
~~~~~~~~~~

A run takes exactly 5,128 core cycles, as BIST_CYCLES reads after it (the bench's ``FIGURE bist_cycles 5128`` in
the ``test=bist`` run of the r11 sign-off). From the rising edge of ``bist_start`` on the pin to the rise of
``bist_done`` the bench counted 5,131 cycles, since the pin is registered and its edge detected first. At 1.0 GHz a
run takes 5.1 us, against the specification's limit of 25,000 cycles.

Starting a run
~~~~~~~~~~~~~~

You can start a run from the pins or over APB:

1. Stop the pixel source once the block has taken the last beat of a picture, then raise ``bist_mode`` and keep it
   high for the whole run. While it is high the pixel input accepts no beat, so a picture whose input had begun would
   stay in flight until ``bist_mode`` fell, and step 2 would not end.
2. Wait until no picture is in flight and the core is not initializing (STATUS.in_flight and STATUS.init_busy are 0).
3. Start the run, either with a rising edge of ``bist_start`` or with a write of 1 to BIST_CTRL.start. The pin is
   registered, so it must be high on at least one rising edge of ``clk``. Its register resets to 1, so a pin that is
   high through a core reset must fall and rise again. An edge and a write in the same cycle start one run.
4. Wait for ``bist_done`` to rise, or poll BIST_STATUS.done.
5. Read the result from ``bist_fail`` and BIST_FAIL.
6. Lower ``bist_mode``. The core has been initializing again since the run ended (see Memory test in the interface
   document), and it accepts a picture once STATUS.init_busy is 0.

A start is refused while ``bist_mode`` is low or has been high for fewer than four ``clk`` edges (its synchronizer,
see Memory test in the interface document), while a picture is in flight, while a run is in progress or while the
core initializes. A refused pin edge is ignored, and a refused BIST_CTRL write ends with ``apb_slverr``. A core reset
stops a run with ``bist_done`` low.

``bist_done`` falls 4 cycles after a ``bist_start`` edge. After a BIST_CTRL write it falls on the second ``clk`` edge
after the edge on which the core takes the write (see Wait states in the interface document). During the run
BIST_STATUS reads 0x4 (running) and STATUS.bist_running is 1.

Registers and pins
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address or pin
     - Name
     - What it gives
   * - 0x030
     - BIST_CTRL
     - [0] start, write only
   * - 0x034
     - BIST_STATUS
     - [0] done, [1] fail, [2] running
   * - 0x038
     - BIST_FAIL
     - [15:0] one fail flag per macro, set by any wrong read of that macro during the last run
   * - 0x03C
     - BIST_CYCLES
     - [31:0] cycles of the last run
   * - ``bist_done``
     - pin
     - High from the end of a run until the next start or core reset
   * - ``bist_fail``
     - pin
     - OR of the 16 fail flags, valid while ``bist_done`` is high

.. list-table:: BIST_FAIL bits
   :header-rows: 1

   * - Bit
     - Macro instance
     - Macro
   * - 0 to 2
     - ``u_lbuf_y0`` to ``u_lbuf_y2``
     - fakeram7_256x256, luma line buffers
   * - 3 to 5
     - ``u_lbuf_c0`` to ``u_lbuf_c2``
     - fakeram7_256x256, chroma line buffers
   * - 6 to 9
     - ``u_dct_bank0`` to ``u_dct_bank3``
     - fakeregfile_64x64, DCT banks
   * - 10 to 13
     - ``u_hist_bank0`` to ``u_hist_bank3``
     - fakeregfile_64x64, histogram banks
   * - 14 and 15
     - ``u_dly_bank0`` and ``u_dly_bank1``
     - fakeram7_128x64, delay-buffer banks

Results
~~~~~~~

A passing run leaves ``bist_done`` high and ``bist_fail`` low, BIST_STATUS at 0x1 and BIST_FAIL at 0.

A failing macro sets its own BIST_FAIL bit and nothing else, so BIST_FAIL names every failing macro after one run.
``bist_fail`` is then high with ``bist_done``, and BIST_STATUS reads 0x3. The run does not stop at the first error.
In both failing bench runs below ``bist_done`` rose about 5,130 cycles after the start, as in a passing run. The bench
plants stuck read bits in the macro models to show this:

.. list-table::
   :header-rows: 1

   * - Bench run
     - Stuck bits (instance, bit, value)
     - BIST_FAIL
     - Pins after the run
   * - ``test=bist``
     - none
     - 0x0000
     - ``bist_done`` 1, ``bist_fail`` 0
   * - ``test=bist_fault,stuck=u_hist_bank2_17_1``
     - ``u_hist_bank2`` bit 17 at 1
     - 0x1000
     - ``bist_done`` 1, ``bist_fail`` 1
   * - ``test=bist_fault,stuck=u_lbuf_c1_200_0,...``
     - ``u_lbuf_c1`` bit 200 at 0, ``u_dct_bank0`` bit 2 at 0, ``u_hist_bank2`` bit 40 at 0, ``u_dly_bank1`` bit
       63 at 1
     - 0x9050
     - ``bist_done`` 1, ``bist_fail`` 1

A bit stuck at either value fails, because each background writes and reads both values into every bit.

Gate-level evidence
~~~~~~~~~~~~~~~~~~~

The sign-off command's ``gatesim`` check runs every bench run on the synthesized netlist and on the final netlist of
the routed block, each from three random starts (memories and uninitialized state filled at random) and from all
ones, with cells from Liberty and no delays. In the r11 sign-off these runs passed on the final netlist:

.. list-table::
   :header-rows: 1

   * - Run on the final netlist
     - Starts
     - Result
   * - ``final/test=bist``
     - seed1, seed2, seed3, ones
     - pass
   * - ``final/test=bist_fault,stuck=u_hist_bank2_17_1``
     - seed1, seed2, seed3, ones
     - pass
   * - ``final/test=bist_fault,stuck=u_lbuf_c1_200_0,u_hist_bank2_40_0,u_dct_bank0_2_0,u_dly_bank1_63_1``
     - seed1, seed2, seed3, ones
     - pass

So the BIST run passes on the final netlist, and the fail bits come out as above, from every start. Each
``final/test=bist`` run read BIST_CYCLES as 5,128 and counted 5,131 cycles from the ``bist_start`` edge, as on RTL.
These runs check function only. Static timing checks the BIST paths in mode ``bist``.

Scan
----

Chains
~~~~~~

In run r11, 15,290 SDFH scan flip-flops stand on the 16 chains, 955 or 956 to a chain. The other ten flip-flops are
plain flip-flops of the synchronizers: the two reset synchronizers, which are asynchronous, the synchronizer of the
core-in-reset flag, and the request and acknowledge synchronizers of the register handshake. The chains are stitched
by placement on the placed database. Release 1.1 adds four more flip-flops off the chains (the plan, Functional
ECO 2): the port registers of ``s_axis_tready`` and ``m_axis_tvalid``, which the synchronized core reset clears
asynchronously, and the two stages of the ``bist_mode`` synchronizer. In ``shift`` those two outputs show the next
state of their handshake registers, not the chains' bits. Chain
i runs from ``scan_in[i]`` to ``scan_out[i]``. The SDFH cells have only a
QN output, so every stage inverts, and a chain of odd length gives the complement of its input.

.. list-table:: Chains of run r11
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Polarity at ``scan_out``
     - First flip-flop (at ``scan_in``)
     - Last flip-flop (at ``scan_out``)
     - Lock-up latch
   * - 0
     - 955
     - inverted
     - ``u_hist.near_word[53]$_DFF_P_``
     - ``u_hist.near_word[51]$_DFF_P_``
     - none
   * - 1
     - 956
     - same
     - ``u_hist_bank0.wdata_q[53]$_DFF_P_``
     - ``u_hist.near_word[58]$_DFF_P_``
     - none
   * - 2
     - 955
     - inverted
     - ``u_hist.near_word[8]$_DFF_P_``
     - ``u_hist.data_lane[5]$_DFF_P_``
     - none
   * - 3
     - 956
     - same
     - ``u_hist.near_word[72]$_DFF_P_``
     - ``u_hist.data_lane[11]$_DFF_P_``
     - none
   * - 4
     - 956
     - same
     - ``u_qest.window[585]$_DFF_P_``
     - ``u_qest.window[630]$_DFF_P_``
     - none
   * - 5
     - 955
     - inverted
     - ``u_qest.window[633]$_DFF_P_``
     - ``u_qest.window[592]$_DFF_P_``
     - none
   * - 6
     - 956
     - same
     - ``u_qest.window[504]$_DFF_P_``
     - ``u_qest.window[533]$_DFF_P_``
     - none
   * - 7
     - 956
     - same
     - ``u_qest.window[404]$_DFF_P_``
     - ``u_qest.window[317]$_DFF_P_``
     - none
   * - 8
     - 955
     - inverted
     - ``u_pixel.u_axis_in.luma_data[0]$_DFF_P_``
     - ``u_apb_regs.apb_rdata[12]$_SDFF_PP0_``
     - ``scan_lockup8_0`` before position 927
   * - 9
     - 956
     - same
     - ``u_norm.g_lane[3].partial[0][42]$_DFF_P_``
     - ``u_apb_regs.req_wdata[17]$_DFFE_PP_``
     - ``scan_lockup9_0`` before position 911
   * - 10
     - 955
     - inverted
     - ``u_norm.g_lane[1].partial[0][41]$_DFF_P_``
     - ``u_dct_row.diff_q[1][1]$_DFFE_PP_``
     - none
   * - 11
     - 956
     - same
     - ``u_dct_row.diff_q[2][3]$_DFFE_PP_``
     - ``u_dct_row.diff_q[2][1]$_DFFE_PP_``
     - none
   * - 12
     - 956
     - same
     - ``u_dct_row.diff_q[2][0]$_DFFE_PP_``
     - ``u_dct_row.odd_71[2][6]$_DFF_P_``
     - none
   * - 13
     - 955
     - inverted
     - ``u_dct_row.odd_25[2][2]$_DFF_P_``
     - ``u_dct_col.outer_118[11]$_DFF_P_``
     - none
   * - 14
     - 956
     - same
     - ``u_dct_col.even_outer[5]$_DFF_P_``
     - ``u_dct_bank0.wdata_q[55]$_DFF_P_``
     - none
   * - 15
     - 956
     - same
     - ``u_dct_bank0.wdata_q[60]$_DFF_P_``
     - ``u_dct_col.odd_106[2][3]$_DFF_P_``
     - none

Each chain takes its ``clk`` flip-flops first and its ``pclk`` flip-flops last. In run r11 only chains 8 and 9
reach the ``pclk`` flip-flops, the last 29 of chain 8 and the last 46 of chain 9. Ahead of the first of them a
lock-up latch (DLLx1) holds the bit for half a cycle, so the chain shifts correctly whichever tree the clock reaches
first. The latch adds no shift cycle and is not listed in the chain description.

Chain description
~~~~~~~~~~~~~~~~~

``flow/scan_chains.tcl`` traces every chain on the routed database, from its scan input through the SI pins and any
buffers and inverters to its scan output, and writes the description ``scan_chains.txt``. ``make handoff`` writes it
beside the other views. The tracer fails when a chain forks, loops or ends anywhere but its own ``scan_out``. The file
has two kinds of lines:

.. list-table::
   :header-rows: 1

   * - Line
     - Fields
   * - ``chain``
     - chain number, scan input, scan output, length in flip-flops, inversions from input to output, polarity
       (``same`` or ``inverted``)
   * - ``order``
     - chain number, position from the scan input (1 is the first flip-flop), instance name, cell, inversions from
       the scan input to this flip-flop's QN output

For example::

    chain 1 scan_in[1] scan_out[1] 956 956 same
    order 1 1 u_hist_bank0.wdata_q[53]$_DFF_P_ SDFHx1_ASAP7_75t_L 1

To find the bit that a flip-flop holds after a shift, count back from its position. The flip-flop at position p
holds the bit that entered ``scan_in`` p cycles earlier, inverted once for each inversion ahead of it (its own
inversions field less one), because the flip-flop stores its SI value and only its QN output inverts.

Shift procedure
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Value while shifting
   * - ``scan_mode``
     - 1, for the whole test
   * - ``scan_en``
     - 1 to shift, 0 for a capture cycle
   * - ``clk``
     - 100 MHz (10 ns), the period of mode ``shift``, shift on the rising edge
   * - ``pclk``
     - not used: the test clock multiplexer clocks the ``pclk`` domain from ``clk``
   * - ``rst_n``, ``presetn``
     - high
   * - ``bist_mode``
     - 0

Change ``scan_in`` away from the rising edge of ``clk`` and sample ``scan_out`` before the next rising edge. The
port budgets of mode ``shift`` are 2 ns on ``scan_in`` and ``scan_out`` against ``clk``. Shifting a full chain takes
956 cycles, 9.56 us. Every chain shifts on ``clk``.

States in scan mode
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - State with ``scan_mode`` high
   * - SRAM macros
     - Disabled. ``scan_mode`` forces chip enable and write enable low after the wrapper flip-flops, so the macros
       neither read nor write while the wrapper flip-flops shift.
   * - Clock gates (108 ICG cells: 64 for the weight matrix, 18 for the line-buffer control, 16 for the
       horizontal-edge filter, 8 for the output queue, one each for the estimator's window and the vertical-edge
       filter)
     - The test enable (SE) of every gate is ``scan_en``, so with ``scan_en`` high every gated register is clocked on
       every edge and shifts. With ``scan_en`` low the gates follow their functional enables.
   * - Test clock multiplexer
     - Selects ``clk`` for the APB side, so the APB registers shift on ``clk``.
   * - Synchronizers
     - Not in any chain, the ``bist_mode`` synchronizer included. Hold ``rst_n`` and ``presetn`` high.
   * - BIST controller
     - Its flip-flops are on the chains like any other. Hold ``bist_mode`` low.

Shift test on the final netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/scan/run.sh`` writes the netlist and the chain description of a database, builds the netlist with Verilator
from the cells' Liberty functions, and shifts random bits through all 16 chains at 10 ns, 512 bits beyond the
longest chain. It checks each bit at ``scan_out`` against the bit sent a chain length earlier, with the chain's
polarity. You can also give it the hand-off netlist and chain description::

    tests/scan/run.sh build/slaney_bnr/results/asap7/slaney_bnr/base/6_final.odb build/scan
    tests/scan/run.sh --netlist build/handoff/slaney_bnr.v build/handoff/scan_chains.txt build/scan-handoff

On the final database of run r11 every chain passed (check ``scan-shift`` of ``make signoff``)::

    PASS  chain  0:  955 flip-flops, inverted, 513 bits
    PASS  chain  1:  956 flip-flops,     same, 512 bits
    ...
    SCAN SHIFT PASS (0 of 16 chains failed)

This test checks shift only, without delays. No ATPG patterns are generated, and capture is not simulated. The
timing of the shift is covered by static timing of mode ``shift``, which passed in the r11 sign-off with a worst
setup slack of +582 ps at SS, on a path from ``scan_en``, and a worst hold slack of +14.9 ps at SS and +5.1 ps at
FF.
