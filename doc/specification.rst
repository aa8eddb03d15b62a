Persimmon-RWC specification
===========================

Persimmon-RWC is the read-channel and write-strategy chip of a high-density optical disc
recorder. It resamples the ADC's samples to one per channel bit, equalizes them to the
partial-response target 1,2,2,2,1, detects the bits with a ten-state Viterbi detector and measures
the position of every detected mark edge. On the write side it turns the encoder's NRZI channel
bits into pulse codes for the laser driver, mark by mark, from a table that the firmware loads.
It is built in IHP SG13G2 with a 137.5 MHz core clock, as one flat level named ``persimmon`` with
its pad ring.

What is seen at the ports and through the registers is specified in the interface document
(doc/interface.rst). This document gives the function in full, the clocking, resets and test
structure, the memories, the size and the floorplan.

Overview
--------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``adc_capture``, ``adc_fifo``
     - capture the two ADC lanes on ``adc_clk`` and cross them into the core clock through an
       8-pair asynchronous FIFO
   * - ``timing_recovery``
     - interpolate the samples to one per channel bit, slice them, detect the timing error and
       steer the interpolator's phase
   * - ``equalizer``
     - FIR of ``TAPS`` taps with delayed LMS adaptation towards the PR(1,2,2,2,1) target
   * - ``viterbi``
     - ten-state detector for PR(1,2,2,2,1) with the 2T minimum run
   * - ``edge_monitor``
     - early and late metric difference of each mark edge, accumulated by class in four
       two-port SRAMs
   * - ``det_output``
     - detected bits as nibbles on ``det_clk``
   * - ``wsg``
     - write-strategy generator: classify each mark, read its table word from one of two
       single-port SRAMs, emit a pulse code per channel bit on ``ld_clk``
   * - ``spi_regs``
     - SPI slave and register file
   * - ``mbist``
     - March C- test of each SRAM through its BIST port
   * - ``clock_reset``
     - clock root, scan group gates, shift phase counter, clock dividers, clock test
       multiplexers, reset synchronizers

The chip takes one channel bit per core cycle in both directions, 137.5 Mbit/s, and makes at most
one accumulator update every second cycle.

Arithmetic conventions
----------------------

The read path is defined below sample by sample, with k the index of a resampled value and 0 the
first value after reset. Every pipeline register from the interpolator's output to the edge
monitor loads only in a cycle in which the interpolator produces a value. A bubble (an empty FIFO)
therefore stalls the whole read path and changes no result. Shifts written ``>>>`` are arithmetic
and round towards minus infinity. ``sat_N`` clamps to the N-bit two's complement range. Values with
a negative index are 0. Every register starts at 0 after reset unless a reset value is given.

A channel bit b is 1 for a mark and 0 for a space, and c = 2b - 1 is its signed form.

Read path
---------

ADC capture and FIFO
~~~~~~~~~~~~~~~~~~~~

Samples s[n] are 8-bit two's complement. Pair i carries s[2i] on ``adc_data0`` and s[2i+1] on
``adc_data1``. ``adc_capture`` registers both lanes on every ``adc_clk`` edge and ``adc_fifo`` writes
the pair into an 8-entry FIFO. The pointers cross between the clocks in Gray code through two-flop
synchronizers. The core side sees the head pair and can take one pair per cycle.

The core takes at most one channel bit per cycle. Because ``timing_recovery`` advances its window by
up to two samples per output, it keeps up with any ADC rate at or above one channel bit per sample
pair, and the FIFO only absorbs phase. If the channel-bit rate exceeds the core clock, the FIFO
fills and pairs are dropped; the write side flags each overflow, and ``STATUS.fifo_overflow`` is
set. The interface document states the rate rule for the spindle servo. An empty FIFO is a bubble.

Interpolator and phase accumulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The position of value k is p_k = n_k + mu_k, with integer part n_k and a 16-bit fraction mu_k.
The first position is n_0 = 1, mu_0 = 0. The interpolator is a four-tap cubic (Lagrange)
interpolator in polyphase form with 16 phases:

  x(k) = sat_10((C[ph][0] s[n_k-1] + C[ph][1] s[n_k] + C[ph][2] s[n_k+1] + C[ph][3] s[n_k+2] + 64) >>> 7)

with ph = mu_k[15:12]. The coefficients are the Lagrange weights at mu = ph/16, scaled by 128 and
rounded, with the larger centre weight corrected so that each row sums to 128:

.. list-table::
   :header-rows: 1

   * - ph
     - C0
     - C1
     - C2
     - C3
     - ph
     - C0
     - C1
     - C2
     - C3
   * - 0
     - 0
     - 128
     - 0
     - 0
     - 8
     - -8
     - 72
     - 72
     - -8
   * - 1
     - -2
     - 123
     - 8
     - -1
     - 9
     - -8
     - 63
     - 81
     - -8
   * - 2
     - -4
     - 118
     - 17
     - -3
     - 10
     - -7
     - 54
     - 89
     - -8
   * - 3
     - -6
     - 112
     - 26
     - -4
     - 11
     - -6
     - 44
     - 98
     - -8
   * - 4
     - -7
     - 105
     - 35
     - -5
     - 12
     - -5
     - 35
     - 105
     - -7
   * - 5
     - -8
     - 98
     - 44
     - -6
     - 13
     - -4
     - 26
     - 112
     - -6
   * - 6
     - -8
     - 89
     - 54
     - -7
     - 14
     - -3
     - 17
     - 118
     - -4
   * - 7
     - -8
     - 81
     - 63
     - -8
     - 15
     - -1
     - 8
     - 123
     - -2

Value k is produced once sample s[n_k + 2] has arrived. The next position is
p_{k+1} = p_k + step_k - h(k-12) / 2, where the step is unsigned with 16 fraction bits and h is the
hang-up move of the timing loop (0 before release 1.5 and 1.2.2), so the window advances by 0, 1 or
2 samples:

  step_k = clamp(NOMINAL_STEP + ((F_k + P_k) >>> 8), 0x08000, 0x1FFFF)

Timing loop
~~~~~~~~~~~

The slicer takes the nearest PR(1,2,2,2,1) level of each equalized value y(k), with a level unit of
24 (so that the levels are -96 to 96 in steps of 24; every level is allowed under the 2T minimum
run):

  Lhat(k) = clamp(floor((y(k) + 12) / 24), -4, 4)

The timing-error detector (Mueller and Mueller form) uses that level of the same sample, so it needs
no look-ahead:

  et(k) = y(k) Lhat(k-1) - y(k-1) Lhat(k)

The proportional-integral loop filter uses shifts from ``LOOP_GAINS``:

  P_k = et(k-12) << KP,  F_k = sat_32(F_{k-1} + (et(k-12) << KI))

With ``CTRL.loop_enable`` low, P_k is 0 and F holds its value. F is 0 after reset. The error of
value k therefore first changes step_{k+12}: the loop latency is 12 values. Reset values:
``LOOP_GAINS`` KP = 13, KI = 5, and ``NOMINAL_STEP`` 0x10000 (one sample per channel bit).

Hang-up check (releases 1.5 and 1.2.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the equalizer held (``CTRL.adapt_enable`` low), the detector has a second stable zero half a
bit from the bit centres. Samples taken there still slice to a consistent sequence of levels, since
a transition between long runs reads -2, 0, 2 where it reads -3, -1, 1, 3 at the centres, and the
loop can lock there from a start about half a bit off or slip there under noise. The loop leaves
such a hang-up by moving the sampling half a bit.

While ``read_enable`` is high and ``adapt_enable`` low, the sliced levels are counted in windows of
128 values, those of magnitude 2 against those of magnitude 1:

  B = sum over the window of ([\|Lhat(k)\| = 2] - [\|Lhat(k)\| = 1])

A window that ends with B > 0 sets h(k) = 1 for its last value k, if ``loop_enable`` is high, and
h(k) = 0 for every other value. h passes the loop filter's stages beside et(k), so it moves p_{k+13}
half a sample back. With reset taps on the model's channel, a read at the bit centres slices about
35% of its values to magnitude 1 and 14% to magnitude 2, and a read half a bit off 16% and 27%, so B
is far below 0 in lock and above it in a hang-up. A hang-up therefore lasts at most about two
windows. The counters restart at each window and stay at 0 while ``adapt_enable`` is high or
``read_enable`` low: a running LMS moves the taps off the false zero by itself, so with adaptation
the loop is the loop of the earlier releases, value for value.

Loop latency
~~~~~~~~~~~~

The loop is fixed at 12 cycles from the interpolator's input to the next phase update, whatever
``TAPS`` is:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - interpolator
     - 2
   * - equalizer delay to the main tap
     - 5
   * - equalizer products and sum
     - 2
   * - slicer and timing-error detector
     - 1
   * - loop filter
     - 1
   * - phase update
     - 1
   * - total
     - 12

The detector's reference is the sliced level of the same value, so no decision from a later value
enters the loop. ``timing_recovery`` holds an assertion that the latency is met.

Equalizer
~~~~~~~~~

The equalizer has ``TAPS`` taps with the main tap at index 5. The plan allows 9 to 15; the chip has
12, the length whose trial synthesis came nearest the 31,000-cell estimate (see Size). Taps 0 to 4 weight later
values and taps 6 and beyond weight earlier ones:

  y(k) = sat_10((sum over j of w_j x(k+5-j) + 512) >>> 10),  w_j = W_j >>> 8

W_j is a 20-bit signed coefficient register with 18 fraction bits. W_5 is fixed at 1.0 (0x40000), and
W_4 and W_6 are always equal, so that the equalizer cannot move its centre of gravity towards one
side. All other coefficients are 0 after reset.

Adaptation is delayed LMS against the target rebuilt from the detector's decisions bhat:

  T(k) = (c(k-2) + 2 c(k-1) + 2 c(k) + 2 c(k+1) + c(k+2)) / 2,  e(k) = sat_11(y(k) - 24 T(k))

  G_j(k) = e(k) x(k+5-j)

For each free tap (every j except 4, 5 and 6) the step is Delta_j = G_j >>> MU. The tied pair
steps by Delta_46 = (G_4 + G_6) >>> (MU + 1). A small timing shift of the equalizer changes the taps
along the direction j - 5, so that component is taken out of the free taps' step:

  s = sum over free j of (j - 5) Delta_j,  V = sum over free j of (j - 5)^2,  R = round(65536 / V)

  Delta'_j = Delta_j - (((j - 5) s R + 32768) >>> 16)

The correction is rounded rather than floored. A floored correction moves the tap moment sum of
(j - 5) W_j by a fixed amount at every update unless the free taps lie symmetric about the main
tap, which is the case only for 11 taps, and the timing loop then follows the moment away.

With 12 taps the free taps are 0 to 3 and 7 to 11, so V = 144 and R = 455.

Then W_j = sat_20(W_j - Delta'_j) for free taps and W_4 = W_6 = sat_20(W_4 - Delta_46). With
``CTRL.adapt_enable`` low no coefficient changes. The coefficients that compute y(m) include every
step computed from e(k) with k <= m - 52, and no later one. The reset value of ``LMS_STEP`` is
MU = 3.

Viterbi detector
~~~~~~~~~~~~~~~~

The detector has one state for each 4-bit window (b1 b2 b3 b4), b4 the newest, that holds no inner
run of one bit. The ten states are numbered in the order of their binary value:

.. list-table::
   :header-rows: 1

   * - State
     - S0
     - S1
     - S2
     - S3
     - S4
     - S5
     - S6
     - S7
     - S8
     - S9
   * - Window
     - 0000
     - 0001
     - 0011
     - 0110
     - 0111
     - 1000
     - 1001
     - 1100
     - 1110
     - 1111

A branch from (b1 b2 b3 b4) to (b2 b3 b4 b5) exists when the new window is a state. At step t it
stands for the bits b(t-2) to b(t+2) and predicts the level L = (c1 + 2 c2 + 2 c3 + 2 c4 + c5) / 2
for y(t). The branch metric is (y - 24 L)^2 / 48 less the part common to all branches:

  bm = 12 L^2 - y(t) L

Path metrics are 16 bits and wrap. Metric a is less than b when a - b, taken modulo 2^16 as a signed
number, is negative, so no normalization enters the add-compare-select recursion. Each state keeps
the smaller of its predecessors' sums, and a tie keeps the predecessor with b1 = 0. All metrics are
0 after reset.

Survivors are kept by register exchange, 40 bits per state: the new state's register is the
chosen predecessor's register shifted by one with b5 appended. After step t the detector delivers
bhat(t-37), the oldest bit of state S0's register. The first 37 bits delivered are the register's
reset zeros.

Edge monitor
~~~~~~~~~~~~

An edge lies at k where bhat(k-1) and bhat(k) differ: a leading edge from space to mark, a trailing
edge from mark to space. The monitor compares the decided sequence with the same sequence moved by
one bit: early, with bhat(k-1) replaced by bhat(k), and late, with bhat(k) replaced by bhat(k-1).
For each sequence x it sums the squared error over the six values that either change touches,

  M_x = sum from i = k-3 to k+2 of (y(i) - 24 L_x(i))^2

where L_x(i) is the PR(1,2,2,2,1) level of sequence x at i. The edge's value is D = M_early -
M_late, positive when the edge lies late. y is delayed inside the monitor to line up with bhat.

A leading edge is classed by the mark that starts at k and the space that ends at k-1; a trailing
edge by the mark that ends at k-1 and the space that starts at k. Runs are counted up to 9 (mark)
and 5 (space). An edge next to a run shorter than 2T, which the detector can deliver where survivors
have not merged, is not accumulated and is counted in ``SHORT_RUN_EDGES``. Edges count only while
``CTRL.edge_enable`` is high.

From release 1.1 on, an edge whose magnitude \|D\| is greater than ``EDGE_LIMIT`` is rejected: it is
not accumulated and is counted in ``REJECTED_EDGES``. The five edge outcomes and their order (short
run, dropped, rejected, saturated, accumulated) are given in the interface document. Its accounting
identity (edges evaluated equal bin counts plus the three counters) holds only while no bin and no
counter has saturated.

The bin of an edge is {layer, mark class, space class} as the interface document gives, and its
memory address is {page, bin}. An update reads the sum and the count on port A and writes them on
port B three cycles later. The sum adds D (signed 32 bits) and the count adds 1 (unsigned 32 bits).
When either would overflow, neither is written and ``STATUS.acc_saturated`` is set, so that the mean
of a bin stays right.

The monitor evaluates the edge at k once the detector has delivered bhat(k+9), which covers a 9T
mark, and hands it to the accumulator pipeline three values later. The sampled ``edge_enable`` and
``CTRL.layer`` are those of the evaluation. ``EDGE_LIMIT`` is the one of the hand-over cycle h, in
which \|D\| is compared, so that the limit needs no copy travelling with the edge. A write of
``EDGE_LIMIT`` during a page swap or a clear takes effect at once and changes neither, as the
interface document states. D is computed in an equivalent linear form,

  D = 48 sigma (12 P - Y)

with sigma = +1 for a leading and -1 for a trailing edge, Y = y(k-3) + 3 y(k-2) + 4 y(k-1) + 4 y(k) +
3 y(k+1) + y(k+2) and P = c(k-5) + 5 c(k-4) + 12 c(k-3) + 20 c(k-2) + 20 c(k+1) + 12 c(k+2) +
5 c(k+3) + c(k+4). D fits in 20 bits.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Accumulator update of an edge handed over in cycle h
   * - h
     - \|D\| compared with ``EDGE_LIMIT``; unless the edge is rejected, port A address {page, bin}
       registered for the two memories of the edge's kind
   * - h+1
     - port A read
   * - h+2
     - read data registered at the macro
   * - h+3
     - sum + D and count + 1, overflow check, port B registers loaded
   * - h+4
     - port B write of the same word, or no write and ``acc_saturated`` when either would overflow

Because only edges between runs of 2T or more are accumulated, updates come at most every second
cycle, and updates of one memory come at least four cycles apart. An update's write therefore never
meets a read of the same word, which the macro does not define. The SRAM wrapper asserts this.

Page swap and clearing
~~~~~~~~~~~~~~~~~~~~~~

The accumulators have two pages. The firmware reads the idle page through port A, in cycles without
an update read. A swap request first clears the idle page through port B, in cycles without an
update write, in all four memories at once (128 words), and then makes it active between two
updates. Accumulator reads are refused while the swap is busy, because the page that the firmware
expects is not idle yet.

After every reset, and after every BIST run on an accumulator memory, the active page is cleared the
same way before the first edge is accepted, because a reset does not clear an SRAM. Edges that arrive
during that clear are dropped and counted in ``DROPPED_EDGES``. After reset only the active page is
cleared; the idle page is cleared by the first swap.

The page flips as soon as the idle page is clear, even with updates in flight. Each update carries
its own address, so it still writes the page it read, and ``acc_swap_busy`` stays high four cycles
more until every such write has landed. Waiting for a cycle with no update in flight instead would
stall the swap for as long as updates come three cycles apart or closer (a steady 3T pattern).

.. list-table::
   :header-rows: 1

   * - Operation
     - Cycles
   * - swap, no edge traffic
     - 134
   * - swap, an update every second cycle
     - 261 or 262, by the phase of the updates (the interface's bound is 265)
   * - clear after reset
     - 129, and up to 3 more for updates already in flight
   * - clear after BIST, from the first cycle with ``bist_busy`` at 0, in which neither flag is set
     - 129, with ``acc_init_busy`` set in the last 128
   * - firmware read, from its request on the internal bus to its answer
     - 4 to 9

A firmware read waits for a port A cycle that no update uses, so it meets no update of its word.
From release 1.1 on it also waits out the hand-over cycle of a rejected edge, so that the limit
compare drives only the port A enables, the port A address and the first pipeline stage. The read
latency stays within 4 to 9 cycles, because handed-over edges still come at most every second cycle.

Detected-data output
~~~~~~~~~~~~~~~~~~~~

The detected NRZI stream is d(i) = bhat(i) xor bhat(i-1), one bit per detector step, including the
leading reset zeros. ``det_output`` packs four consecutive bits into a nibble with the first on
``det_data[3]``. On each ``det_clk`` edge it presents the oldest complete nibble with ``det_valid``
high, or ``det_valid`` low and ``det_data`` 0. A nibble leaves 1 to 4 core cycles after its last
bit, depending on the divider phase. The queue holds four nibbles and never holds more than two.

Write path
----------

``wsg`` captures ``enc_gate`` and ``enc_data`` on ``clk_div4``. Within a burst the level of each
channel bit is the previous level, starting from space, exclusive-or'd with the NRZI bit. Marks are
runs of level 1. For each mark of n cells, with a leading space of p cells and a trailing space of q
cells (counted within the burst, the stream after it counting as space, and capped at 9, 5 and 5),
``wsg`` reads one table word at index {layer[0], min(n,9)-2, min(p,5)-2, min(q,5)-2}, with runs under
2T taken as 2T. It then emits one code per cell from that word as the interface document gives, two
codes per ``ld_clk`` cycle. A mark's classes must be known 16 cells after its first cell, which
covers an 11T mark followed by a 5T space, so a mark of 12T or longer takes mark class 7 and
trailing space class 3 whatever space follows.

The layer bit, layer[0], is taken once per burst. It is ``CTRL.layer[0]`` as it stands in the cycle
in which the burst's first channel bit is at the level stage (cycle 2 of the table below for the
burst's first nibble), and it serves every index of the burst, including the last mark's, which can
be formed in the cycle after the burst's last channel bit. This rule holds from release 1.4.1 on
(section Metal-only ECO), and earlier releases take ``CTRL.layer[0]`` in the cycle in which each
index is formed.

The latency is fixed. A nibble captured by the ``clk_div4`` edge at core clock edge E puts its
first pair (``enc_data[3]`` on ``ld_code0``, ``enc_data[2]`` on ``ld_code1``) on the pins at the
``ld_clk`` rising edge at E + 26, that is 26 cells or 13 ``ld_clk`` periods later, so the laser
driver takes it at E + 28. The second pair follows one ``ld_clk`` period later.

.. list-table::
   :header-rows: 1

   * - Cycle after E
     - Step for bit j of the nibble (j = 0 for ``enc_data[3]``)
   * - 0
     - nibble handed from ``clk_div4`` to the core clock
   * - 1 + j
     - serializer
   * - 2 + j
     - NRZI to level, run lengths and classes
   * - 18 + j
     - table read issued for the first cell of a mark
   * - 20 + j
     - read data registered at the macro
   * - 22 + j
     - cell code selected
   * - 24
     - first pair registered
   * - 25
     - first pair held, stable at the next ``clk_div2`` edge
   * - 26
     - first pair on the pins

The two table macros hold the active and the shadow page. The firmware writes only the shadow page.
A swap takes effect in a cycle with no table read in flight, so a mark is always written with one
table. ``table_valid`` guards the write enable after reset and after BIST.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Ports used
   * - ``u_acc_lead_sum``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - leading-edge sums, two pages of 128
     - A read, B write
   * - ``u_acc_lead_count``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - leading-edge counts
     - A read, B write
   * - ``u_acc_trail_sum``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - trailing-edge sums
     - A read, B write
   * - ``u_acc_trail_count``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - trailing-edge counts
     - A read, B write
   * - ``u_table0``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - write-strategy table page
     - read and write
   * - ``u_table1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - write-strategy table page
     - read and write

Every SRAM read port is registered by a flop next to the macro before any logic, because the read
access takes 5.3 ns of the 7.272 ns cycle at the slow corner. ``A_DLY`` and ``B_DLY`` are tied to 1.

``mbist`` runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0) with all-zero
and all-one words on each selected memory in turn, through the BIST port, one operation per cycle.
A run over all six memories takes about 6 x 10 x 256 cycles. After March C- every word holds zero.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Registers
   * - ``clk``
     - 7.272 ns
     - port ``clk``
     - core
   * - ``clk_div2``
     - 14.545 ns
     - divider on the root clock
     - laser outputs; forwarded as ``ld_clk``
   * - ``clk_div4``
     - 29.09 ns
     - divider on the root clock
     - encoder capture and detected-data output; forwarded as ``enc_clk`` and ``det_clk``
   * - ``adc_clk``
     - 14.545 ns
     - port ``adc_clk``, asynchronous
     - ADC capture, FIFO write side
   * - ``spi_clk``
     - 50 ns or more
     - port ``spi_sclk``, asynchronous, runs only in frames
     - SPI frame logic
   * - ``test_clk``
     - 10 ns
     - port ``clk`` in test mode
     - every flop

``clk`` enters on the south side and drives one tree. Near its root four group clock gates split it
into the four scan groups. In functional mode and in capture every gate is open, so all flops see one
aligned edge. The dividers for ``clk_div2`` and ``clk_div4`` are clocked from the root, ahead of the
group gates, and the divided trees are balanced against the core tree so that registers on both
sides of a path between the core clock and a divided clock meet the 0.6 ns skew target. Each divided
clock passes through a test multiplexer, on whose output its generated clock is defined, and leaves
through an output pad from that net, driven by repeaters of its own every 250 um.

The functional skew is measured from the earliest early to the latest late arrival, 5% derates
included, over every register that ``clk``, ``clk_div2`` and ``clk_div4`` reach. The two dividers
are the roots of the divided clocks and stand ahead of the tree by their own clock-to-output, the
test multiplexer and the divided tree (about 1 ns), so they are reported beside it, as clock gates
are. The divided registers are balanced level with the core registers that they exchange data with.
On the signed-off layout the tree spreads 0.466 ns at the slow corner and 0.252 ns at the fast
corner, and the successive shift windows stand at least 9.542 ns apart (run 10; run 08, the 1.0
layout: 0.543 ns, 0.239 ns and 9.538 ns).

Scan and test modes
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocking
   * - functional
     - 0
     - 0
     - ``clk`` and the asynchronous clocks
   * - shift
     - 1
     - 1
     - ``test_clk``; group g is clocked only in phase g of a 2-bit counter, 25 MHz each, 10 ns apart
   * - capture
     - 1
     - 0
     - ``test_clk``, one aligned edge for all groups

In shift the phase counter on the root clock counts 0 to 3 and opens group gate g only in phase g,
so the tester supply sees a quarter of the switching at a time. Outside shift the counter is held at
0 and every gate is open. With ``test_mode`` high each other clock (ADC, SPI and the two divided
clocks) is replaced by a group gate's output: the ADC domain joins group 0, the SPI domain group 1,
``clk_div2`` group 2 and ``clk_div4`` group 3. Core flops are assigned to the groups by location in
tiles, so each region of the core holds all four groups. The four chains, one per group, are balanced
to within one flop and stitched by location after global placement. The dividers and the phase
counter are clock-generation logic and are not scanned. Functional clock gates sit below the group
gates, with ``scan_en`` as their test enable. Each chain ends in an AND gate with ``test_mode`` at its
``scan_out`` pad, so the scan outputs are low in functional mode. The test-mode ``rst_n`` and
``scan_en`` pass delay cells after their pads, so that their trees, which are faster than the clock
tree, meet removal and hold at every register against the tester's pin edge.

While ``test_mode`` and ``scan_en`` are both high, every SRAM wrapper holds its macro's chip
selects and write enables low, on the functional and the BIST port alike, so no memory is read or
written during shift and the memories keep their contents across it. The macros are clocked in
group 0's phase, and without the hold the random scan load would enable them on group 0's shift
edges: on the 1.0 layout they then drew 21.8 mW of that quarter's 43.4 mW. In capture and in
functional mode the hold is off.

Capture skew
~~~~~~~~~~~~

In capture the test clock runs through the same tree and the same open group gates as the core
clock, and the test multiplexers put the ADC, SPI and divided domains on the gates of groups 0, 1, 2
and 3. A capture pulse is one edge on which every scan flop takes its functional input and launches
its next value at once. The capture skew is therefore measured over every register clock pin of the
four groups and every SRAM clock pin, from the earliest early to the latest late arrival with 5%
derates, and it is held to the functional limit of 0.6 ns.

That limit applies because in capture the skew costs hold margin, not setup margin. A path from a
launching to a capturing register on one edge must meet

  clock-to-output + data path >= hold time + hold uncertainty (0.05 ns) + capture clock late - launch
  clock early

and no term of it depends on the period. With ``scan_en`` low every flop takes its functional input,
so the paths, their cells and wires, and the hold uncertainty in capture are the functional ones.
Only the clock arrivals can differ, and a spread within 0.6 ns keeps every path inside the hold
budget that functional mode allows it. A wider spread would take margin that the longer test period
cannot give back. Setup does not bound the capture skew, because the 10 ns test period gives every
functional path 2.728 ns more than the 7.272 ns core clock, on which setup is met with skew up to
0.6 ns. The ADC and SPI crossings and the paths between the core and the divided clocks become
paths on one ``test_clk`` edge in capture, so the same budget covers them there.

The two dividers and the shift phase counter are clocked from the root ahead of the group gates.
They are not scanned and are reported beside the window. On the signed-off layout the capture
window spreads 0.466 ns at the slow corner and 0.243 ns at the fast corner (run 10, ``make
capture-skew``).

Interface timing
----------------

Every pad budget counts from the edge of its clock at that clock's own pin. An input delay is
given on the clock that launches the data outside the chip, and an output delay on the clock with
which the other party samples it. A forwarded clock (``ld_clk``, ``enc_clk``, ``det_clk``) is a
generated clock on its output port, so its edge at the pin includes the divider, the forwarding
buffers and the output pad driving 10 pF. The board load is 10 pF on every output, and every input
is driven with a 1 ns transition.

.. list-table::
   :header-rows: 1

   * - Interface
     - Launch edge
     - Capture edge
     - External delay (max, min)
   * - ADC in (``adc_data0``, ``adc_data1``)
     - rising ``adc_clk`` at its pin, by the ADC
     - next rising ``adc_clk`` at ``adc_capture``, 14.545 ns later
     - 6.5 ns, 0 ns
   * - laser out (``ld_code0``, ``ld_code1``, ``ld_enable``)
     - rising ``clk_div2`` at the output register
     - next rising ``ld_clk`` at its pin, by the driver
     - 7.0 ns, 0 ns
   * - encoder in (``enc_data``, ``enc_gate``)
     - rising ``enc_clk`` at its pin, by the encoder
     - next rising ``clk_div4`` at the capture register in ``wsg``, 29.09 ns later
     - 12 ns, 2 ns
   * - detected data out (``det_data``, ``det_valid``)
     - rising ``clk_div4`` at the output register
     - next rising ``det_clk`` at its pin, by the decoder
     - 13 ns, 0 ns
   * - SPI in (``spi_mosi``, ``spi_cs_n``)
     - rising ``spi_sclk`` at its pin, by the master
     - next rising ``spi_sclk`` at the frame logic, 50 ns later
     - 20 ns, 0 ns
   * - SPI out (``spi_miso``)
     - rising ``spi_sclk`` at the MISO register
     - next rising ``spi_sclk`` at its pin, by the master
     - 20 ns, 0 ns
   * - scan in and out, functional mode
     - ``clk`` at its pin
     - ``clk`` at its pin; the scan outputs are gated by ``test_mode``, so no functional path
       reaches them
     - 2 ns, 0 ns
   * - scan in and out, shift
     - ``scan_in[g]`` and ``scan_out[g]`` on ``shift_clk``\ g, the group gate's output, at its
       edge 10 g ns into the 40 ns period
     - the same group's next shift edge, 40 ns later
     - 2 ns, 0 ns
   * - scan and scan enable in capture, and the functional pads in both test modes
     - ``test_clk`` at the ``clk`` pin (10 ns); the laser and detected-data pads on their
       forwarded clocks, which carry the clock of the group that launches their data
     - next ``test_clk`` edge
     - 2 ns, 0 ns

The setup check of an input is

  external + pad + on-chip path <= period + capture clock - uncertainty (0.2 ns) + pessimism
  credit - library setup time

where the capture clock is the insertion delay from the clock pin to the capturing register. For
an input on a forwarded clock the launch also adds that clock's insertion at its own pin. The
setup check of an output is

  launch clock + on-chip path + pad <= period + capture clock at its pin - uncertainty +
  pessimism credit - external

where the launch clock is the insertion from the clock pin to the output register. The hold checks
compare the same sums on one edge, with the minimum external delay, 0.05 ns of uncertainty and
the library hold time.

The worst path of each interface follows, from the sign-off timing of run 10 on the signed-off
layout, with 5% on-chip variation and extracted parasitics. Functional mode has no scan-out path,
because the scan outputs are gated by ``test_mode``. Times are in ns, and arrival
and required times count from zero of the launch clock's waveform, so a path of shift group 1
starts at 10 ns. The library column is the register's setup or hold time as the report adds it to
the required time.

The table is printed by ``python3 scripts/interface_timing.py --brief OUT``, where OUT is the output
folder of a ``signoff run`` that held the slack check, and is replaced by the same command's output
for the next layout. The script stops with exit status 1 when a report it reads is missing or a row
cannot be read, which was shown on a copy of the reports with one row renamed and with one report
removed.

.. list-table::
   :header-rows: 1

   * - Interface
     - Mode
     - Check
     - Corner
     - Port
     - External
     - Pad
     - Launch clock
     - On chip
     - Capture clock
     - Pessimism
     - Library
     - Arrival
     - Required
     - Slack
   * - ADC in
     - func
     - setup
     - slow
     - ``adc_data1[3]``
     - 6.500
     - 1.352
     - 0.000
     - 2.955
     - 0.654
     - 0.000
     - -0.333
     - 10.807
     - 14.666
     - 3.859
   * - laser out
     - func
     - setup
     - slow
     - ``ld_code1[5]``
     - 7.000
     - 4.620
     - 2.040
     - 2.767
     - 5.992
     - 0.150
     - 0.000
     - 9.428
     - 13.486
     - 4.058
   * - encoder in
     - func
     - setup
     - slow
     - ``enc_data[3]`` (not in the report)
     - 12.000
     -
     -
     -
     - 1.963
     -
     -
     -
     -
     - 7.166
   * - detected data out
     - func
     - setup
     - slow
     - ``det_valid``
     - 13.000
     - 4.678
     - 1.982
     - 3.306
     - 5.904
     - 0.115
     - 0.000
     - 9.966
     - 21.907
     - 11.941
   * - SPI in
     - func
     - setup
     - slow
     - ``spi_mosi``
     - 20.000
     - 1.399
     - 0.000
     - 4.084
     - 0.876
     - 0.000
     - -0.330
     - 25.483
     - 50.347
     - 24.864
   * - SPI out
     - func
     - setup
     - slow
     - ``spi_miso``
     - 20.000
     - 4.476
     - 1.039
     - 0.981
     - 0.000
     - 0.000
     - 0.000
     - 6.496
     - 29.800
     - 23.304
   * - scan in
     - func
     - setup
     - slow
     - ``scan_in[3]`` (not in the report)
     - 2.000
     -
     -
     -
     - 1.801
     -
     -
     -
     -
     - 1.757
   * - scan out
     - func
     - setup
     - slow
     - no path
     -
     -
     -
     -
     -
     -
     -
     -
     -
     -
   * - ADC in
     - func
     - hold
     - slow
     - ``adc_data0[0]`` (not in the report)
     - 0.000
     -
     -
     -
     - 0.745
     -
     -
     -
     -
     - 1.853
   * - laser out
     - func
     - hold
     - slow
     - ``ld_code0[4]``
     - 0.000
     - 3.858
     - 1.834
     - 2.366
     - 6.630
     - -0.150
     - 0.000
     - 8.059
     - 6.529
     - 1.529
   * - encoder in
     - func
     - hold
     - slow
     - ``enc_data[0]`` (not in the report)
     - 2.000
     -
     -
     -
     - 1.969
     -
     -
     -
     -
     - 8.870
   * - detected data out
     - func
     - hold
     - slow
     - ``det_data[2]``
     - 0.000
     - 3.930
     - 1.788
     - 2.647
     - 6.533
     - -0.115
     - 0.000
     - 8.364
     - 6.469
     - 1.896
   * - SPI in
     - func
     - hold
     - slow
     - not listed: every endpoint has a worse start point
     -
     -
     -
     -
     -
     -
     -
     -
     -
     -
   * - SPI out
     - func
     - hold
     - slow
     - ``spi_miso`` (not in the report)
     - 0.000
     -
     - 0.989
     -
     -
     -
     -
     -
     -
     - 5.630
   * - scan in
     - func
     - hold
     - slow
     - ``scan_in[2]`` (not in the report)
     - 0.000
     -
     -
     -
     - 1.811
     -
     -
     -
     -
     - 1.160
   * - scan out
     - func
     - hold
     - slow
     - no path
     -
     -
     -
     -
     -
     -
     -
     -
     -
     -
   * - ADC in
     - func
     - setup
     - fast
     - ``adc_data1[3]``
     - 6.500
     - 0.981
     - 0.000
     - 1.230
     - 0.270
     - 0.000
     - -0.130
     - 8.711
     - 14.486
     - 5.774
   * - laser out
     - func
     - setup
     - fast
     - ``ld_code1[5]``
     - 7.000
     - 1.967
     - 0.854
     - 1.164
     - 2.541
     - 0.063
     - 0.000
     - 3.985
     - 9.948
     - 5.963
   * - encoder in
     - func
     - setup
     - fast
     - ``enc_data[3]`` (not in the report)
     - 12.000
     -
     -
     -
     - 0.819
     -
     -
     -
     -
     - 12.372
   * - detected data out
     - func
     - setup
     - fast
     - ``det_valid``
     - 13.000
     - 1.989
     - 0.811
     - 1.393
     - 2.518
     - 0.048
     - 0.000
     - 4.193
     - 18.453
     - 14.260
   * - SPI in
     - func
     - setup
     - fast
     - ``spi_mosi``
     - 20.000
     - 0.997
     - 0.000
     - 1.580
     - 0.365
     - 0.000
     - -0.129
     - 22.577
     - 50.036
     - 27.459
   * - SPI out
     - func
     - setup
     - fast
     - ``spi_miso``
     - 20.000
     - 1.913
     - 0.452
     - 0.440
     - 0.000
     - 0.000
     - 0.000
     - 2.804
     - 29.800
     - 26.996
   * - scan in
     - func
     - setup
     - fast
     - ``scan_in[3]``
     - 2.000
     - 0.976
     - 0.000
     - 1.398
     - 0.740
     - 0.000
     - -0.129
     - 4.373
     - 7.684
     - 3.310
   * - scan out
     - func
     - setup
     - fast
     - no path
     -
     -
     -
     -
     -
     -
     -
     -
     -
     -
   * - ADC in
     - func
     - hold
     - fast
     - ``adc_data0[0]`` (not in the report)
     - 0.000
     -
     -
     -
     - 0.308
     -
     -
     -
     -
     - 0.767
   * - laser out
     - func
     - hold
     - fast
     - ``ld_code0[4]``
     - 0.000
     - 1.430
     - 0.765
     - 0.990
     - 2.814
     - -0.063
     - 0.000
     - 3.186
     - 2.801
     - 0.384
   * - encoder in
     - func
     - hold
     - fast
     - ``enc_data[0]`` (not in the report)
     - 2.000
     -
     -
     -
     - 0.821
     -
     -
     -
     -
     - 4.908
   * - detected data out
     - func
     - hold
     - fast
     - ``det_data[2]``
     - 0.000
     - 1.472
     - 0.728
     - 1.066
     - 2.791
     - -0.048
     - 0.000
     - 3.266
     - 2.793
     - 0.473
   * - SPI in
     - func
     - hold
     - fast
     - not listed: every endpoint has a worse start point
     -
     -
     -
     -
     -
     -
     -
     -
     -
     -
   * - SPI out
     - func
     - hold
     - fast
     - ``spi_miso`` (not in the report)
     - 0.000
     -
     - 0.430
     -
     -
     -
     -
     -
     -
     - 2.173
   * - scan in
     - func
     - hold
     - fast
     - ``scan_in[2]`` (not in the report)
     - 0.000
     -
     -
     -
     - 0.776
     -
     -
     -
     -
     - 0.467
   * - scan out
     - func
     - hold
     - fast
     - no path
     -
     -
     -
     -
     -
     -
     -
     -
     -
     -
   * - scan in
     - shift
     - setup
     - slow
     - ``scan_in[3]`` (not in the report)
     - 2.000
     -
     -
     -
     - 1.801
     -
     -
     -
     -
     - 33.840
   * - scan out
     - shift
     - setup
     - slow
     - ``scan_out[2]`` (not in the report)
     - 2.000
     -
     - 1.824
     -
     -
     -
     -
     -
     -
     - 31.108
   * - scan in
     - shift
     - hold
     - slow
     - ``scan_in[0]`` (not in the report)
     - 0.000
     -
     -
     -
     - 1.856
     -
     -
     -
     -
     - 1.840
   * - scan out
     - shift
     - hold
     - slow
     - ``scan_out[3]`` (not in the report)
     - 0.000
     -
     - 1.821
     -
     -
     -
     -
     -
     -
     - 5.683
   * - scan in
     - shift
     - setup
     - fast
     - ``scan_in[3]`` (not in the report)
     - 2.000
     -
     -
     -
     - 0.779
     -
     -
     -
     -
     - 35.760
   * - scan out
     - shift
     - setup
     - fast
     - ``scan_out[2]`` (not in the report)
     - 2.000
     -
     - 0.779
     -
     -
     -
     -
     -
     -
     - 34.981
   * - scan in
     - shift
     - hold
     - fast
     - ``scan_in[0]`` (not in the report)
     - 0.000
     -
     -
     -
     - 0.792
     -
     -
     -
     -
     - 0.766
   * - scan out
     - shift
     - hold
     - fast
     - ``scan_out[1]`` (not in the report)
     - 0.000
     -
     - 0.797
     -
     -
     -
     -
     -
     -
     - 2.157
   * - scan in
     - capture
     - setup
     - slow
     - ``scan_in[3]`` (not in the report)
     - 2.000
     -
     -
     -
     - 1.801
     -
     -
     -
     -
     - 4.485
   * - scan enable in
     - capture
     - setup
     - slow
     - ``scan_en`` (not in the report)
     - 2.000
     -
     -
     -
     - 1.907
     -
     -
     -
     -
     - 1.269
   * - scan out
     - capture
     - setup
     - slow
     - ``scan_out[2]``
     - 2.000
     - 4.481
     - 1.915
     - 1.008
     - 0.000
     - 0.000
     - 0.000
     - 7.405
     - 7.800
     - 0.395
   * - scan in
     - capture
     - hold
     - slow
     - ``scan_in[2]`` (not in the report)
     - 0.000
     -
     -
     -
     - 1.811
     -
     -
     -
     -
     - 1.160
   * - scan enable in
     - capture
     - hold
     - slow
     - ``scan_en`` (not in the report)
     - 0.000
     -
     -
     -
     - 1.894
     -
     -
     -
     -
     - 1.366
   * - scan out
     - capture
     - hold
     - slow
     - ``scan_out[3]`` (not in the report)
     - 0.000
     -
     - 1.821
     -
     -
     -
     -
     -
     -
     - 6.327
   * - scan in
     - capture
     - setup
     - fast
     - ``scan_in[3]`` (not in the report)
     - 2.000
     -
     -
     -
     - 0.779
     -
     -
     -
     -
     - 6.038
   * - scan enable in
     - capture
     - setup
     - fast
     - ``scan_en`` (not in the report)
     - 2.000
     -
     -
     -
     - 0.802
     -
     -
     -
     -
     - 4.748
   * - scan out
     - capture
     - setup
     - fast
     - ``scan_out[2]``
     - 2.000
     - 1.915
     - 0.818
     - 0.391
     - 0.000
     - 0.000
     - 0.000
     - 3.124
     - 7.800
     - 4.676
   * - scan in
     - capture
     - hold
     - fast
     - ``scan_in[2]`` (not in the report)
     - 0.000
     -
     -
     -
     - 0.776
     -
     -
     -
     -
     - 0.467
   * - scan enable in
     - capture
     - hold
     - fast
     - ``scan_en`` (not in the report)
     - 0.000
     -
     -
     -
     - 0.794
     -
     -
     -
     -
     - 0.526
   * - scan out
     - capture
     - hold
     - fast
     - ``scan_out[0]`` (not in the report)
     - 0.000
     -
     - 0.785
     -
     -
     -
     -
     -
     -
     - 2.424

A row marked "not in the report" is an interface whose worst path the sign-off lists only by its
endpoint and slack, because its report keeps the five worst paths of each clock group and the
interface's path is not among them. Its pad, on-chip, arrival and required times are then blank,
and the external delay and the register's clock insertion come from the constraints and the
clock tree as read. The SPI input's hold path at the slow corner is listed at no endpoint, because
every register that it reaches has a worse hold path from inside the chip.

Every row of this table meets its check. The functional pads in the test modes, timed with 2 ns
budgets on the test clock or on their forwarded clocks, are not in the table; the sign-off's slack
check passes them too, the worst being ``spi_miso`` with +0.251 ns of setup at the slow corner.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Assert
     - Release
     - Minimum length
   * - ``rst_n``
     - core (``clk``, both divided clocks)
     - asynchronous
     - two-flop synchronizer on the core clock
     - 60 ns
   * - ``rst_n``
     - ADC (``adc_clk``)
     - asynchronous
     - two-flop synchronizer on ``adc_clk``
     - 60 ns
   * - ``spi_cs_n`` high
     - SPI frame logic
     - asynchronous
     - falling edge of ``spi_cs_n``
     - 100 ns

The minimum length of ``rst_n`` covers four ADC clock periods (58.2 ns), so that both synchronizers
and the FIFO pointers on both sides see the reset whatever the phase of the two clocks. With
``test_mode`` high the synchronizers are bypassed and the tester drives reset directly.

A reset of the SPI domain alone (``spi_cs_n`` high) clears the bit counter, the shift register and
the MISO register. A frame cut short this way does nothing. The request and response toggles and the
held words are reset by ``rst_n`` alone, so a rising ``spi_cs_n`` never looks like a new request.
SCLK does not run between frames, so the SPI domain has no synchronizer; the release by the falling
edge of ``spi_cs_n`` is timed as a recovery check against the first rising edge of ``spi_sclk``. A
frame that starts while the core is in reset is dropped whole.

The ADC domain has no reset of its own: it is reset together with the core by ``rst_n``. No port
accepts a transfer while the logic behind it is in reset: the FIFO's write side drops pairs until its
reset is released, the SPI frame logic ignores frames during reset, and the write path emits the read
code with ``ld_enable`` low.

``ld_enable`` is cleared as soon as ``rst_n`` falls, because ``ld_clk`` stops during reset and the
laser driver would otherwise keep the last code it latched.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``rst_n``
     - core and ADC clocks
     - two-flop reset synchronizers, bypassed in test mode
   * - FIFO write pointer (Gray)
     - core clock
     - two-flop synchronizer
   * - FIFO read pointer (Gray)
     - ``adc_clk``
     - two-flop synchronizer
   * - FIFO overflow toggle
     - core clock
     - two-flop synchronizer, one event per dropped pair
   * - FIFO storage
     - core clock
     - qualified by the synchronized write pointer: a word is read at least two core edges after it
       was written
   * - SPI request and done toggles, ``spi_cs_n``
     - core clock
     - two-flop synchronizers
   * - SPI held address, data and write flag
     - core clock
     - qualified by the synchronized request toggle
   * - SPI response toggle
     - ``spi_clk``
     - two-flop synchronizer
   * - SPI read word
     - ``spi_clk``
     - qualified by the synchronized response toggle
   * - core clock
     - ``clk_div2``, ``clk_div4``
     - none: one master, timed together

Each synchronized and qualified path is bounded by a maximum delay of the destination period at most
(7.272 ns into the core or ADC clock, 50 ns into the SPI clock), with its hold check removed.

The SPI port has 8 SCLK periods between the last address bit and the first read data bit. Two of them
pass the response toggle's synchronizer, which leaves 300 ns at 20 MHz for the core. The worst case
is 21 core cycles (153 ns): up to 3 for the request synchronizer, 2 to decode, and 16 for the slowest
unit's answer.

In simulation the divided clocks rise a delta after ``clk``, because they come from a register, so a
``clk_div2`` or ``clk_div4`` register can take the value that a ``clk`` register has after their
common edge, where silicon takes the value from before it. In a gate netlist every register is a
process of its own, so a divided-clock register can take some registers written on its edge new and
others old (IEEE 1800-2017, section 4.7). Every transfer of data from the core clock to a divided
clock is therefore built so that its reader sees only registers that do not change on its own edges,
and delivers the same data on the same edges in every simulator and in silicon. ``wsg`` hands each
pair over through a held copy that changes one core cycle after the pair registers, on core edges
where ``clk_div2`` does not rise. ``det_output`` follows the ``clk_div4`` edges with a toggle that
the core side samples, and keeps a copy of its write pointer for the ``det_clk`` side that takes the
pointer's next value on every core edge where ``clk_div4`` does not rise. At a ``clk_div4`` edge the
copy so holds the pointer as silicon's reader sees it, and every entry that it covers was written
before that edge. One transfer is a single control bit: ``ld_enable`` takes ``CTRL.write_enable``,
so a zero-delay simulation can take a new ``write_enable`` one ``clk_div2`` period earlier than
silicon does, with the same sequence of values.

Size
----

The trial synthesis at the slow corner gave these logic cells (buffers and ties excluded) with
``TAPS`` = 12. Run 01 in runs/ has the figures for 11 and 13 taps and the residual error of each
length.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan estimate
     - Logic cells
     - Registers
   * - ``adc_capture``, ``adc_fifo``
     - 600
     - 636
     - 184
   * - ``timing_recovery``
     - 3,500
     - 2,836
     - 347
   * - ``equalizer``
     - 12,000 (11 taps)
     - 19,442
     - 2,299
   * - ``viterbi``
     - 4,500
     - 2,962
     - 707
   * - ``edge_monitor``
     - 3,500
     - 2,318
     - 972
   * - ``wsg``
     - 2,500
     - 938
     - 458
   * - ``spi_regs``
     - 2,000
     - 1,133
     - 291
   * - ``mbist``
     - 1,500
     - 728
     - 313
   * - clocks, resets, test control, ``det_output``, glue
     - 900
     - 143
     - 41
   * - total
     - 31,000
     - 31,136
     - 5,612

The equalizer is over its estimate because the delayed LMS keeps each sample's window until the
detector's decisions for it arrive 52 samples later, about 1,000 flops of delay line. At 12 taps the
residual error of e(k) is 3.80 LSB without noise and 4.75 LSB (0.198 level units) with 3 LSB of
noise, against 3.80 and 4.73 at 11 taps.

Verification
------------

The reference model in model/ is bit-accurate to this document. It generates the test vectors in
tests/cases/ with their expected detected streams, accumulator contents, equalizer taps and pulse
codes. The top-level testbench in tb/ drives only the chip's ports, checks the chip against those
vectors and against this document, and holds one test for each review finding that a simulation can
show (doc/design_review.rst). A run takes the core clock period from its ``+period_ns`` argument
(7.272 ns by default), and the ADC clock, the minimum reset and the waits on core activity follow
it, while the SPI clock and the 10 ns test clock keep their own periods. Assertions in the RTL check
the timing loop's 12-value latency, the update spacing and the same-word rule at each two-port SRAM,
and the write path's mark queue.

Floorplan
---------

Die and core
~~~~~~~~~~~~

The core is sized from a 53% starting utilization, counted as standard cells after scan insertion
plus the macros, over the core area less the keep-out. The flow computes it from the synthesized
netlist at every run; the figures below are those of the trial placement (run 02 in runs/).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells after synthesis
     - 520,965 um2
   * - growth from scan flops (5,493 flops)
     - 79,732 um2
   * - standard cells after scan
     - 600,697 um2
   * - macros (4 x 702.83 x 136.97 um, 2 x 784.48 x 118.78 um)
     - 571,428 um2
   * - core area, (600,697 + 571,428) / 0.53 + 250^2
     - 2,273,934 um2
   * - core side, rounded up to sites (0.48 um) and rows (3.78 um)
     - 1,508.16 x 1,508.22 um
   * - die needed by the core, 1,508 + 2 x (140 + 180 + 35)
     - 2,218 um
   * - die needed by the pads, 2 x (140 + 180) + 20 x 80 + 18 (supply-pad gaps)
     - 2,258 um
   * - die
     - 2,258 x 2,258 um

At RTL freeze (run 03) the same derivation gives a core of 1,514.40 x 1,515.78 um in the same
2,258 um die, and the floorplan check measures 52.9% after scan and 54.4% after placement.

The kit places its I/O cells 140 um inside the die edge (seal ring and bond pads), and they are
180 um deep. The die is set by the pad ring, 40 um more than the core needs, so the ring between
the pads and the core is about 55 um wide on each side and holds the core power ring.

Pads
~~~~

Each side holds 20 pads, named ``u_pad_<side><position>_<port>`` in the chip top and placed by
name: the west and east sides count from the south end, the north and south sides from the west
end. Every supply pad has a 2 um I/O filler to each neighbour.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads, in order
   * - west
     - I/O VSS, VSS, VDD, ``adc_data0[0..7]``, ``adc_clk``, ``adc_data1[0..7]``
   * - east
     - VSS, I/O VSS, I/O VDD, ``ld_code0[0..5]``, ``ld_clk``, ``ld_enable``, ``ld_code1[0..5]``,
       I/O VDD, I/O VSS, VDD
   * - north
     - ``det_data[0]``, ``det_data[1]``, ``det_valid``, ``det_clk``, ``det_data[2]``,
       ``det_data[3]``, I/O VDD, I/O VSS, VDD, VSS, VDD, VSS, I/O VSS, I/O VDD, ``enc_data[0]``,
       ``enc_data[1]``, ``enc_clk``, ``enc_gate``, ``enc_data[2]``, ``enc_data[3]``
   * - south
     - I/O VSS, VSS, VDD, I/O VDD, ``scan_in[0..3]``, ``test_mode``, ``scan_en``, ``clk``,
       ``rst_n``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``scan_out[0..3]``

The west side's three supply pads take the positions nearest the south-west corner, so that the
ADC pads start at the keep-out's top edge. The laser pads fill the middle of the east side, next to
the table macros. The detected-data pads sit at the north side's west end and the encoder pads at
its east end, so that both groups reach the core through the end gaps of the accumulator band.

Macros and keep-out
~~~~~~~~~~~~~~~~~~~

Coordinates are die coordinates of each macro's lower-left corner in the trial placement (run 02),
whose core's lower-left corner was at (374.88, 374.22) um. From the RTL freeze on, the core's
lower-left corner is at (372.00, 370.44) um, and the keep-out runs from there to (622.00, 620.44) um.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Lower left (um)
     - Pins face
   * - ``u_acc_lead_sum``
     - north band, west, upper row, flush with the core's north edge
     - R0
     - (406.08, 1745.47)
     - down, into the band's channel
   * - ``u_acc_trail_sum``
     - north band, east, upper row
     - R0
     - (1148.91, 1745.47)
     - down
   * - ``u_acc_lead_count``
     - north band, west, lower row
     - MX
     - (406.08, 1488.50)
     - up
   * - ``u_acc_trail_count``
     - north band, east, lower row
     - MX
     - (1148.91, 1488.50)
     - up
   * - ``u_table0``
     - east edge, mid height, upper, flush with the core's east edge
     - R0
     - (1098.56, 1200.00)
     - down, into the write channel
   * - ``u_table1``
     - east edge, mid height, lower
     - MX
     - (1098.56, 941.22)
     - up

The macros' pins lie on their bottom edge in R0, so the upper row of each pair stays in R0 and the
lower row is mirrored, and all pin edges face the channel between the rows. Each macro has a halo
of 40 um on its pin edge and 20 um elsewhere. The accumulator band's channel is 120 um (two halos
and 40 um of cells for ``edge_monitor``'s update logic), and the table pair's channel is 140 um, open
at its east end towards the laser pads. The band leaves 31 um end gaps for the north pad signals.

The 250 x 250 um keep-out at the core's south-west corner has a placement blockage, routing
obstructions on Metal1 to Metal4 and no rows. Signals route on Metal1 to Metal5.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Layers
     - Size
   * - core ring
     - TopMetal1 (vertical sides), TopMetal2 (horizontal sides)
     - 10 um wide, 5 um apart, fed from the ten core supply pads
   * - rails
     - Metal1 along the rows
     - 0.44 um
   * - straps
     - TopMetal1 vertical, TopMetal2 horizontal
     - 4 um wide, 60 um pitch
   * - SRAM strips
     - Metal5 across each macro's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins, joined to
       TopMetal1
     - 2 um wide, 20 um pitch

``VDD!`` and ``VDDARRAY!`` join VDD, and ``VSS!`` joins VSS. The I/O supplies run in the pad ring
only.

Scan
~~~~

After the floorplan every functional flop becomes a scan flop, except the two dividers and the
shift phase counter. The scan enable drives the scan flops and the test enables of the inferred
clock gates. After a first global placement the core is cut into 4 x 4 tiles, and the core-domain
flops (with their clock gates) are dealt to the four groups tile by tile, so every tile holds all
four groups. The small domains join whole: ADC group 0, SPI group 1, ``clk_div2`` group 2 and
``clk_div4`` group 3. Each group is one chain from ``scan_in[g]`` to ``scan_out[g]``, stitched by
location in a U through 60 um bands, and the four chains are balanced to within one flop. A
synchronizer's first stage is always followed by its second stage in a chain.

RTL freeze
----------

The RTL is frozen at the commit that lets the BIST compare the read registers of the functional units
(run 03 in runs/). A later change of rtl/ needs a reason from a report, a review or a failing test,
and the run record that gives it.

Release 1.1 as an ECO
---------------------

Release 1.1 (edge-outlier rejection) is built as an ECO on the routed 1.0.1 layout, so rtl/, tb/,
model/ and the 1.0.1 flow stay as they are and ``make`` still rebuilds and signs off 1.0.1. The
change stands as patches in eco/, which make applies to a copy of rtl/, tb/ and model/ in the build
folder. The patched RTL is synthesized as for 1.0.1, except that the added registers get no clock
gate, so the frozen clock tree gains no gating cell.

A register changes when its fan-in cone reads an added register. That gives the 53 added flops
(``EDGE_LIMIT``, ``REJECTED_EDGES`` and the rejected-edge event) and 39 changed registers and clock
gates (the port A enables and address of the accumulators, the first stage of the update pipeline
and the SPI read word). Their cones from the new synthesis are built into the 1.0.1 final database,
and the cells of the old cones that then drive nothing are removed. Each added flop becomes a scan
flop on the reset and scan enable of a frozen register of its unit. The flops go to the four groups
in turn, from the south-west, so the groups gain 14, 13, 13 and 13 and the chains hold 1,355, 1,354,
1,354 and 1,354 flops. Each flop hangs on the ungated leaf of its group's tree that has room under
the fanout limit of 8 and whose sinks lie nearest, sits among those sinks, and is stitched into its
chain behind the nearest flop of that chain.

The new cells are placed and repaired with every start cell locked and every untouched net held,
the changed nets are routed incrementally, and fillers, bond pads, fill and the GDS follow as for
1.0.1. The sign-off configuration of 1.1 holds the layout to the 1.0.1 final DEF in ports, pins,
pin order, outline, placement and clock tree, with the added flops and removed cells listed.

160 MHz speed grade (release 1.2)
---------------------------------

Release 1.2 is the release 1.1 chip, edge-outlier rejection included, with a 160 MHz core clock, so
that it reads or writes 160 Mbit/s. It is a second product beside the 137.5 MHz one, laid out
afresh from its RTL through every stage of the flow on the 1.1 floorplan: the same die, pad ring,
pad order, core outline, keep-out and macro sites. Its function is release 1.1's cycle for cycle at
every port, so every cycle figure above holds for it unchanged.

.. list-table::
   :header-rows: 1

   * - Clock
     - 137.5 MHz (1.1)
     - 160 MHz grade
   * - ``clk``
     - 7.272 ns
     - 6.25 ns
   * - ``clk_div2``, ``ld_clk``, ``adc_clk``
     - 14.545 ns
     - 12.5 ns
   * - ``clk_div4``, ``enc_clk``, ``det_clk``
     - 29.09 ns
     - 25.0 ns
   * - ``spi_clk``, shift clocks, ``test_clk``
     - 50, 40, 10 ns
     - unchanged

The grade's sources are the 1.1 copy in the build folder with ``grade/rtl.patch`` applied, so that
neither released build changes. ``grade/design.json`` describes them, ``grade/constraints`` holds
the functional constraints at the grade's periods (the crossings bounded by 6.25 ns, and 26.25 ns
from ``spi_cs_n``) and shares the board, shift, capture and test-port constraints with 1.1, and
``grade/plan.tcl`` keeps the 1.1 core and clocks the SRAMs early (below). ``make grade`` builds the
layout in ``build/grade``, and ``signoff/persimmon_160.toml`` judges it.

The design description gives the testbench a core period of 6.2522 ns against the 6.25 ns timing
target. The testbench rounds its clocks to 1 ps, so at exactly 6.25 ns the ADC would run at exactly
two core periods and SCLK at exactly eight, and every crossing would be simulated at one phase. At
6.2522 ns the ADC (12.506 ns) drifts 2 ps a cycle against two core periods, as at 137.5 MHz, and
SCLK is no multiple of the core clock.

Accumulator update
~~~~~~~~~~~~~~~~~~

The update still reads port A at h+1, adds at h+3 and writes port B at h+4. In 1.1 the overflow
check of the add selected whether port B's 64 data bits, its address and its enables loaded, so the
32-bit carry chain ran on into a select of some 70 registers. In the grade, every valid update
loads the data words and the address, and the check selects only the four write enables, which it
clears on saturation. The words of a saturated update are loaded but never written, so the memories
and every port see exactly what 1.1 gives.

SRAM clocks
~~~~~~~~~~~

An SRAM's read data reaches its read register through no logic, and the macro's clock to output is
5.60 ns at the slow corner, so the read path is short of nothing but skew. The clock tree stage
hangs the clock pins of each SRAM, the BIST clock pins with them, on a tree net up to three buffers
above their leaf, behind a buffer of their own beside the macro, and steps them down again until
they arrive no earlier than the earliest core register. A tree buffer moves them by about 0.2 ns, so
where the level above still opens in the window behind a weaker buffer of their own (4, 2 or 1
drive), they take it. The capture edge thus stays aligned over registers and SRAMs, and the capture
skew keeps its 0.6 ns limit. Up to release 1.2.1 the step stopped 0.05 ns after the earliest
register and took whole tree buffers only. From release 1.2.2 on, each divider's clock pin also
climbs the tree while its divided registers arrive after their core partners, past a pair of
inverters where the grade's tree has them, as in the low-power release. The routed ECO of the grade
also repairs setup on the extracted wires to 0.25 ns where cell sizes can give it, because the hand-
off views read up to 0.21 ns less setup than the flow on the longest paths. Since release 1.2.1 the
same ECO first delays the clock of a leaf whose registers capture with less than that margin while
their own paths out keep it: one buffer between the leaf and the registers, kept only if they then
arrive no later than the latest core register did and their inputs keep the hold margin, so the
tree's skew window keeps its width.

Changes of the grade
~~~~~~~~~~~~~~~~~~~~

Every change of the grade against 1.1, and every one tried and taken back, with the path that
called for it and its worst setup slack at the slow corner from ``scripts/unit_paths.tcl`` (runs 16
and 17) or from the ECO stage's log (run 18):

.. list-table::
   :header-rows: 1

   * - Change
     - Path that called for it
     - Before (unchanged 1.1 RTL)
     - After (grade)
   * - Port B's words load on every update; saturation clears only the write enables (RTL, kept)
     - ``read_data`` through the 32-bit add, the overflow check and the 64-bit data select into
       ``write_count`` (26 levels)
     - -1.154 ns at global placement on a core sized at RTL freeze; +0.023 ns at global placement
       on the 1.1 core; +0.460 ns routed
     - +0.420 ns at global placement, worst over ``write_sum``, ``write_count`` and
       ``write_enable``; +0.309 ns on the final layout
   * - SRAM clock pins on a tree net above their leaf, no earlier than the registers (clock tree)
     - SRAM read data into ``read_data`` and ``data_hold`` (one level)
     - -0.149 ns behind the first clock tree
     - +0.019 ns on the final layout, +0.048 ns in the sign-off (run 17)
   * - Setup repair to 0.25 ns on the routed, extracted layout (ECO stage)
     - ``read_data`` into ``write_enable``, -0.017 ns in the hand-off views
     - +0.193 ns at the routed stage
     - +0.385 ns on the final layout (run 17); in run 18, after the clock leaves were delayed, it
       resized no cell
   * - A clock leaf delayed by a buffer where its registers capture short of 0.25 ns and their
       paths out keep it (ECO stage, release 1.2.1)
     - ``step_size`` through the shifters and the adder tree into ``distance_sum`` (34 levels),
       -0.0337 ns in the hand-off views of release 1.2; the SRAM reads
     - +0.047 ns at the routed stage (``distance_sum``), +0.020 ns (SRAM reads)
     - +0.129 ns and +0.105 ns at the routed stage; +0.0411 ns in the hand-off views and +0.080 ns
       in the sign-off (run 18)
   * - A copy of the LMS step size in each tap (RTL), taken back
     - ``step_size`` through the shifters and the adder tree into ``distance_sum`` (38 levels)
     - +0.183 ns routed
     - +0.177 ns routed with the copies, which do not shorten the adder tree
   * - Overflow from a 19-bit carry, and the distance sum as its two sides (RTL), taken back
     - ``write_enable`` and ``distance_sum``
     - +0.193 and +0.047 ns routed
     - +0.396 and +0.043 ns routed, but those layouts missed by up to 0.175 ns at the SRAM reads,
       whose skew follows the clock tree of each placement

No change adds a register stage, and the scan chains keep 1,355, 1,354, 1,354 and 1,354 flops.

Low-power release (release 1.3)
-------------------------------

Release 1.3 is the release 1.1 chip at 137.5 MHz with less power at the steady read, for drives
that run from a battery. Its function is release 1.1's cycle for cycle at every port, so every
cycle figure above holds for it unchanged, and ``TAPS`` stays 12. It is laid out afresh from its
RTL through every stage of the flow on the 1.1 floorplan: the same die, pad ring, pad order, core
outline, keep-out and macro sites. Its clocks, modes, port budgets and constraints are release
1.1's (``constraints/``), and its power at the steady read (typical corner, the workload's read
window, core and pads) must not exceed 82.0 mW.

The pads draw about 20.5 mW, set by the interface and the 10 pF board load, so every saving comes
from the core. Release 1.1's core draws 74.68 mW, of which its registers take 40.20 mW, the clock
tree and its gates 20.0 mW, the logic 13.59 mW and the SRAMs 0.85 mW (run 19). Synthesis gates every
register of four or more bits that has an enable, but the read path's enable is the resampler's
advance, which is high in all but about one cycle in a thousand, so most registers clock in every
cycle.

The release's sources are the 1.1 copy in the build folder, with the new modules of ``lp/rtl``
added and the patches of ``lp/`` applied in the order that ``flow/lp.mk`` lists (``rings.patch``,
``enables.patch``, then ``isolation.patch``), so that no released build changes. ``lp/design.json`` describes them,
``lp/plan.tcl`` keeps the 1.1 core and sets the clock tree's slew aim and the margin of the
sizing for power, ``make lp`` builds the
layout in ``build/lp``, and ``signoff/persimmon_lp.toml`` judges it. ``make lp-stage-power
LP_STAGE=rings`` builds and measures the layout of the patches up to one of them, in a build folder
of its own.

Circular buffers
~~~~~~~~~~~~~~~~

Three delay lines are read only at their ends. Their entries in between become circular buffers
(``delay_ring``): each value stays in the row where it was written, one row is written per
advance, and the row that the next advance overwrites, written ``LENGTH`` advances earlier, is the
output. Only what a reader needs stays a shift register.

.. list-table::
   :header-rows: 1

   * - Line
     - Shift register kept
     - Ring
     - Ring input
     - Ring output stands for
   * - Equalizer sample line (``x_delay``, 57 values)
     - ``x_delay[0:10]`` (FIR window), ``x_delay_gradient[46:57]`` (gradient window)
     - ``u_x_delay``, 35 rows
     - ``x_delay[10]``
     - ``x_delay[45]``
   * - Equalizer output delay (``y_delay``, 41 values)
     - none
     - ``u_y_delay``, 41 rows
     - ``y``
     - ``y_delay[40]``
   * - Edge monitor sample line (``sample_delay``, 51 values)
     - ``sample_delay[45:50]``
     - ``u_sample_delay``, 45 rows
     - ``y_valid ? y : 0``
     - ``sample_delay[44]``

All three advance on ``adv``, as the lines did, and every row resets to zero, as every entry did.
A ring of N rows holds line entry i in row (p - 1 - i) mod N, where p is the position of its
one-hot write pointer, so its output equals the line's last entry in every cycle.

Each row has its own enable, the advance with its pointer bit, which synthesis turns into the row's
clock gates. A gate's output may drive at most eight clock pins, the fanout limit of the kit's
Liberty, so synthesis gives each 10-bit row two gates of five (242 gates for the 1,210 ring flops).
Asked for up to ten flops a gate, it still built the same 242 gates. One gate a row, the first aim
of this release, would need a buffer behind the gate to stay within the limit, so that aim was
wrong and two gates a row stand. The pointer rotates in groups of five bits, and only the group
that holds the pointer and the one that it enters are clocked. From release 1.4 each group's part
of the pointer is a register of its own, written by one process, as the language requires of a
variable written in an ``always_ff``; it is proved equal to the 1.3 ring. The write data reaches only the rows of the
pointer's group, so the D pins of the other rows hold still. The output is an AND-OR of every row
with its pointer bit, which switches less than a binary multiplexer. The Viterbi detector's
register exchange stays, because it delivers a decision every cycle 39 steps back.

Register enables
~~~~~~~~~~~~~~~~

Registers that load every cycle with a value that seldom changes get enables that are low only
when the register would reload its own value, so each holds exactly the value that 1.1 gives it in
every cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Enable
   * - Equalizer
     - ``step_size``, ``tap_rdata``
     - a new ``mu``; a tap read, or a non-zero value to clear
   * - Timing loop
     - copies of the loop gains and the nominal step
     - a setting that differs from the copy
   * - Write path
     - mark pipeline from the level stage to the held codes
     - a burst in flight (``write_busy``, any bit of the pipeline set, or the write gate)
   * - Write path
     - ``ld_code0``, ``ld_code1`` on ``clk_div2``
     - a clock gate of their own (``u_launch_gate``), open while a held or launched code is non-zero
   * - Write path
     - table strobes and addresses, ``tbl_rdata``
     - a table request or a strobe to clear; an address that changes; a read, or a non-zero value to clear
   * - BIST
     - macro pin registers, compare pipeline, remaining count
     - a value that changes

The firmware table port, the page swap and ``table_valid`` keep their own request enables, so a
table write during a read is never lost, and the first active cycle of a write is unchanged. The
SRAM read registers (``data_hold`` and ``read_data``) copy the macro outputs in every cycle and are
the BIST's compare registers, so they stay ungated. Synthesis infers no gate on a divided clock, so
the launch gate is instantiated, and like every functional gate its test enable is connected to
``scan_en`` by the scan stage.

Clock tree
~~~~~~~~~~

The tree builder aims the clock pins at 0.18 ns of slew at the slow corner (``plan(clock_slew)``),
which gives under 0.1 ns at the typical corner against the sign-off's 0.15 ns. At its own aim of
about 92 ps it sized the leaves, and the buffer below each clock gate, for far sharper edges than
needed. The tree then has smaller and more buffers, 12 to 16 levels from the clock pad.

With these slower edges the divided registers arrived after the core registers that they exchange
data with, and the delay buffers that balance a divided clock can only make it later. Each
divider's clock pin therefore climbs the tree one buffer at a time while its registers arrive late
(``plan(divider_lead_levels)``, at most three), and the delay buffers then set it back to within
0.05 ns behind its partners. The skew stays within 0.6 ns at every corner.

Edge monitor pipelines
~~~~~~~~~~~~~~~~~~~~~~

The edge monitor's three metric stages and its three accumulator update stages loaded their data
in every advance, although only an edge reads them, about 28% of cycles at the steady read. Each
stage's data registers now load only with the stage's valid flag (``first_edge``, ``second_edge``,
``third_edge``, ``update``, ``stage_a_valid``, ``stage_b_valid``), so they hold between edges. Their
values then differ from 1.1's in cycles where no stage reads them, and no port sees them.

Cell sizes
~~~~~~~~~~

After the repair behind routing, each logic cell above its smallest size that is outside the clock
tree and drives no SRAM pin takes its smallest size where every path through it keeps 0.3 ns of
setup slack at the slow corner on the global routes (``plan(power_recovery_margin)``). The setup
repair keeps 0.2 ns there, and the sign-off reads about 0.11 ns less than the flow's final
extraction, so sizing down stops 0.1 ns above the repair. Slew, load and hold are repaired behind,
and the routed ECO repairs loads and slews once more on the extracted wires
(``plan(eco_design_margin)``), because a net can leave detailed routing over the Liberty's limit
that it met on the global routes.

Changes and their power
~~~~~~~~~~~~~~~~~~~~~~~

Each change was judged on a routed layout of its own with the sign-off's power check before the
next was taken (run 20). The base is the unchanged 1.1 RTL laid out afresh by the same flow, which
draws 1.72 mW less than 1.1's ECO layout, mostly in the clock tree.

.. list-table::
   :header-rows: 1

   * - Change
     - Share aimed at (release 1.1, run 19)
     - Budget
     - Before (mW)
     - After (mW)
   * - Circular buffers (RTL)
     - the three delay lines, 13.3 mW in registers and their leaf clock
     - 10.9 to 11.5 mW
     - 93.50 (base)
     - 82.48
   * - Register enables and the idle write pipeline (RTL)
     - registers that reloaded their own value, about 1.6 mW
     - 1.58 mW
     - 82.48
     - 81.00
   * - Clock tree slew aim (layout)
     - clock tree and gates, 18.2 mW on the rings layout
     - not budgeted, judged by layout
     - 81.00
     - 79.42
   * - Edge monitor pipelines held between edges (RTL)
     - edge monitor pipeline registers and logic, about 1.95 mW
     - 1.3 mW in the unit
     - 81.00 (enables layout)
     - 80.16
   * - Cell sizes on paths with slack (layout)
     - upsized logic and repair buffers
     - at most 0.44 mW
     - 80.16
     - 79.75
   * - All of the above, with the clock tree and ECO fixes for skew and load (release 1.3)
     -
     -
     - 93.50 (base)
     - 77.61 (run 21)

Scan
~~~~

Every flop but the two dividers and the shift phase counter is a scan flop in one of the four
groups, and the chains hold 1,385, 1,385, 1,384 and 1,384 flops. The row gates take ``scan_en`` as
their test enable, so shift opens every row. The memories stay idle in shift.

Spare cells (release 1.4)
-------------------------

Release 1.4 is the tapeout base of the low-power chip. It keeps the function of release 1.3 cycle
for cycle, with the ring pointer change of section Low-power release, and is laid out afresh on
the 1.3 floorplan and flow with spare cells placed into it. A late fix can then be made by rewiring
spares on the metal layers alone, and the base layers (wells, diffusion, poly, implants, contacts)
are reused. Release 1.4.1 is such a fix.

The spares stand in clusters of 20 cells. Every cluster holds the same mix:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in a fix
   * - ``sg13g2_inv_1``
     - 2
     - an inverted select, enable or output
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - a condition of two signals, such as the first cycle of an enable
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - an AND-OR or OR-AND term, such as a set or clear beside a hold
   * - ``sg13g2_mux2_1``
     - 1
     - the load enable of a new register, or a select
   * - ``sg13g2_xor2_1``
     - 1
     - a compare or an inversion under control
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold repair of a changed path
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a new register, with scan and the asynchronous reset of the design's flops
   * - ``sg13g2_antennanp``
     - 2
     - antenna repair of a rerouted net
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4, 1
     - the inputs held low (30) and the flops' resets held high (2), each tie within the Liberty
       fanout limit of 8

An unused spare has every input tied: a flop's clock, data, scan data and scan enable low and its
reset high, so it has no clock load, never switches and joins no chain. Outputs and diodes stay
open. The gates, ties and tie nets are held, so that no repair uses or removes them. The flops are
not held, because the clock tree builder stops at a held flop. A cluster takes 281.2 um\ :sup:`2`.

The clusters are created after global placement and legalized with the rest of the cells. They
stand on a grid of 200 um over the standard-cell rows. A grid point in a macro halo or the keep-out
is dropped, since the floorplan cuts the rows out of both. Extra clusters stand beside the units
that a late fix most often changes. The write path sits in the table channel between the 784 um
wide table macros, which the grid misses, so three clusters stand in the channel's middle row
(x 1,216, 1,478 and 1,739 um, y 1,126 um). One stands at the middle of the SPI registers' placed
cells (1,147 by 1,342 um) and one at that of the edge monitor's (832 by 1,436 um). Wherever a point
of a row is then more than 150 um from a cluster, one more cluster goes to the nearest row where it
fits. Eleven were added so, mostly in the accumulator band between the accumulator macros, and the
farthest row point is then 140.2 um from a cluster. Rows too short for a cluster, beside the halos,
hold no spare, and their farthest point is 188 um from one.

The final layout of release 1.4 holds these clusters (``make spare-table``):

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
     - Cells
     - Area (um\ :sup:`2`)
   * - Grid over the standard-cell rows
     - 39
     - 780
     - 10,968.0
   * - Rows beyond the reach of the grid
     - 11
     - 220
     - 3,093.6
   * - Write path, table channel
     - 3
     - 60
     - 843.7
   * - SPI registers
     - 1
     - 20
     - 281.2
   * - Edge monitor
     - 1
     - 20
     - 281.2
   * - Total
     - 55
     - 1,100
     - 15,467.8

That is 0.67% of the core, against the plan's estimate of about 45 clusters and 0.55%. Every spare
cell stands within 42.1 um of its cluster's spot after legalization.

Synthesis never sees the spares. The equivalence check of the placed and final netlists lets off
cells that only load a net, the spare flops among them. The project's checks that count scan
flops or walk clock pins (the floorplan and chain check, the shift stagger and the scan shift
simulation) leave out flops named ``spare_*`` whose clock pin is tied and report how many, and
count a spare flop whose clock joins the tree like any other, which must then sit in a chain. The
sign-off's timing modes hold the clock pins of the unused spare flops at their tie by case
analysis.

Metal-only ECO (release 1.4.1)
------------------------------

Release 1.4.1 changes one rule of the write path, the cycle in which the table index takes its
layer bit. In releases up to 1.4, ``CTRL.layer[0]`` goes straight into the table index at the level
stage, in the cycle in which each index is formed (``push_index``). A ``CTRL`` write during a burst
therefore changes the write strategy in the middle of that burst.

In release 1.4.1 a register takes ``CTRL.layer[0]`` at the level stage's first gated cell of each
burst, the cycle in which ``level_gate`` rises, and holds it until the first gated cell of the next
burst. Every index of the burst takes its layer bit from that register, the indices formed after the
burst's last cell included. The first gated cell never forms an index, because no mark of the burst
has ended yet and none of an earlier burst is still pending, so no index needs the bit in the cycle
in which the register loads it.

For a burst whose first nibble is captured by the ``clk_div4`` edge at core clock edge E, the first
gated cell is at the level stage in cycle E + 2 and the last one in cycle E + 4N + 1, where N is the
number of nibbles in the burst. A ``CTRL`` write takes effect at the end of its core cycle, so a
write in each cycle gives the burst these layer bits:

.. list-table::
   :header-rows: 1

   * - Core cycle of the ``CTRL`` write
     - Release 1.4.1
     - Releases up to 1.4
   * - E + 1 or earlier
     - the bit written, for every index of the burst
     - the bit written, for every index of the burst
   * - E + 2 to E + 4N + 1
     - the bit before the write, for every index of the burst
     - the bit before the write up to the write's cycle, and the bit written for every index formed
       after it
   * - E + 4N + 2 or later
     - the bit before the write, for every index of the burst
     - the bit before the write, for every index of the burst

A burst that opens with a 2T mark and a 2T space forms its first index in cycle E + 6, so in
release 1.4 a write in cycles E + 2 to E + 5 already gives every mark of such a burst the bit
written. Every latency of section Write path stays as it is, and outside a write burst the write
path behaves as in release 1.4. The layer of the edge accumulators' bins is not affected.

The change is made on the routed 1.4 layout from its spares alone, with every cell kept at its
place and master (``make metal``). The register is a spare scan flop of the write-path cluster in
the table channel that lies nearest the loads it takes over; its load condition (``level_gate`` and
not ``delay_gate[1]``) is a spare inverter and a spare NOR gate of the same cluster, and its load
multiplexer a spare ``mux2``. The flop's clock joins a leaf of the ungated core clock found by
query: fewer than eight sinks, scan group 2 or 3, no wire on Metal5, and at most 60 um from the
flop's clock pin, half the distance at which the 1.1 ECO broke the clock slew limit with new flops.
Its reset is the reset net of a write-strategy register beside it, and it is stitched into its
group's chain between two write-path flops, so the four chains stay within one flop of each other.
Only the nets whose pins change are routed again, on Metal2 to Metal4; the power grid, the clock
trunks and every other net are held as they are. Release 1.4.1 therefore changes the masks of
Metal2 to Metal4 and Via1 to Via3 only, and every base layer of 1.4 is reused (run 24).
