Persimmon-RWC interface
=======================

Persimmon-RWC connects to five parties: the ADC of the read channel, the laser driver, the
modulation encoder and decoder, the drive firmware over SPI, and the tester. This document gives
everything that is seen at the ports and through the registers. Timing budgets are in the
specification's targets and in the constraints; this document gives the protocols.

Ports
-----

All signal pads are 3.3 V I/O cells. Inputs use the kit's input pad and outputs its 16 mA output pad.

.. list-table::
   :header-rows: 1

   * - Port
     - Side
     - Direction
     - Clock
     - Meaning
   * - ``adc_clk``
     - west
     - in
     - (clock)
     - ADC clock, 68.75 MHz nominal, asynchronous to ``clk``
   * - ``adc_data0[7:0]``
     - west
     - in
     - ``adc_clk``
     - earlier sample of each pair, two's complement
   * - ``adc_data1[7:0]``
     - west
     - in
     - ``adc_clk``
     - later sample of each pair, two's complement
   * - ``ld_clk``
     - east
     - out
     - (clock)
     - forwarded laser clock, 68.75 MHz, stopped while the core is in reset
   * - ``ld_enable``
     - east
     - out
     - ``ld_clk``
     - high while the write path is enabled; low at once when ``rst_n`` falls
   * - ``ld_code0[5:0]``
     - east
     - out
     - ``ld_clk``
     - pulse code of the earlier channel bit of each pair
   * - ``ld_code1[5:0]``
     - east
     - out
     - ``ld_clk``
     - pulse code of the later channel bit
   * - ``enc_clk``
     - north
     - out
     - (clock)
     - forwarded encoder clock, 34.375 MHz
   * - ``enc_gate``
     - north
     - in
     - ``enc_clk``
     - high for each nibble that is to be written
   * - ``enc_data[3:0]``
     - north
     - in
     - ``enc_clk``
     - four NRZI channel bits, bit 3 first
   * - ``det_clk``
     - north
     - out
     - (clock)
     - forwarded detected-data clock, 34.375 MHz
   * - ``det_valid``
     - north
     - out
     - ``det_clk``
     - high when ``det_data`` holds a nibble
   * - ``det_data[3:0]``
     - north
     - out
     - ``det_clk``
     - four detected NRZI channel bits, bit 3 first
   * - ``clk``
     - south
     - in
     - (clock)
     - core clock, 137.5 MHz; test clock (100 MHz) in test mode
   * - ``rst_n``
     - south
     - in
     - async
     - chip reset, active low
   * - ``spi_sclk``
     - south
     - in
     - (clock)
     - SPI clock, at most 20 MHz, runs only inside a frame
   * - ``spi_cs_n``
     - south
     - in
     - ``spi_sclk``
     - SPI chip select, active low
   * - ``spi_mosi``
     - south
     - in
     - ``spi_sclk``
     - SPI data in
   * - ``spi_miso``
     - south
     - out
     - ``spi_sclk``
     - SPI data out
   * - ``test_mode``
     - south
     - in
     - static
     - 0 in normal operation; 1 selects scan clocking and bypasses the reset synchronizers
   * - ``scan_en``
     - south
     - in
     - ``clk``
     - scan shift enable, 0 in normal operation; with ``test_mode`` high it also holds every SRAM
       idle, so that shift leaves the memories' contents as they were
   * - ``scan_in[3:0]``
     - south
     - in
     - ``clk``
     - scan chain inputs, one per group
   * - ``scan_out[3:0]``
     - south
     - out
     - ``clk``
     - scan chain outputs, one per group

Five core VDD and five core VSS pads and eleven I/O supply pads complete the 80 pads.

Read data path
--------------

The ADC delivers two samples per ``adc_clk`` cycle, sampled on the rising edge of ``adc_clk``.
``adc_data0`` holds the earlier sample. Samples are 8-bit two's complement.

The core takes at most one channel bit per ``clk`` cycle. The channel-bit rate must therefore never
exceed the core clock rate. With one channel bit per ADC sample, the ADC sample rate (twice
``adc_clk``) must stay at or below the ``clk`` rate, and the spindle servo keeps it there. Use
``FIFO_LEVEL`` and ``STEP`` to steer the spindle. When channel bits arrive faster than the core can
take them, the ADC FIFO overflows, pairs are dropped and ``STATUS.fifo_overflow`` is set. An overflow
is never silent.

While ``CTRL.read_enable`` is 0 the core discards every ADC pair and the read pipeline holds its
state. A pair enters the FIFO at the ``adc_clk`` edge after the one that captures it. Sample pair 0
of a read is the first pair that the core takes after the ``CTRL`` write that sets ``read_enable``.
With the FIFO drained (allow ten core cycles), pair 0 can have entered the FIFO up to two core
cycles (three in silicon) before the end of the write's core cycle. Such a pair is still in the
write pointer's synchronizer when ``read_enable`` is set, so it is not discarded.

Detected bits leave on ``det_data`` as NRZI channel bits (1 for a transition), four per ``det_clk``
cycle, with bit 3 first. ``det_valid`` is high for each cycle that carries a nibble, and
``det_data`` is 0 when ``det_valid`` is low. Nibbles follow each other without gaps or overlap, in
the order of the channel bits. The decoder samples ``det_valid`` and ``det_data`` on the rising
edge of ``det_clk``.

Write data path
---------------

The encoder drives ``enc_gate`` and ``enc_data`` from the rising edge of ``enc_clk``. Each nibble
with ``enc_gate`` high carries four NRZI channel bits, bit 3 first. A run of gated nibbles is a
burst. Before the first bit of a burst the medium is taken as space, and after its last bit too.

``enc_clk`` stops in reset, so the nibble that its first rising edge after a reset takes was driven
before the reset. The chip takes that nibble as outside a burst.

The laser driver samples ``ld_enable``, ``ld_code0`` and ``ld_code1`` on the rising edge of
``ld_clk``. ``ld_code0`` is the code of the earlier channel bit. A pulse code is 6 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5:4
     - level
     - 0 read power, 1 bias (space) power, 2 write (peak) power, 3 cooling power
   * - 3:0
     - position
     - the driver switches to this level at position/16 of the bit cell

Outside a burst every code is 6'h00 (read power). Space cells ahead of the first mark of a burst
carry 6'h10. ``ld_enable`` follows ``CTRL.write_enable``, whose new value the driver samples 3 or 4
core cycles after the end of the ``CTRL`` write's core cycle, by the phase of the divider. The codes
do not depend on ``write_enable``, so a burst with ``write_enable`` at 0 emits its table codes with
``ld_enable`` low, and ``ld_enable`` alone tells the driver whether to write. ``ld_enable`` falls
asynchronously when ``rst_n`` falls, and ``ld_code0`` and ``ld_code1`` return to 6'h00 in reset. The
driver must hold read power while ``ld_enable`` is low, because ``ld_clk`` stops in reset.

Every channel bit of a burst leaves the chip after a fixed latency, given in the specification.

SPI
---

The SPI port is a mode-0 slave (clock idle low, data sampled on the rising edge of ``spi_sclk``).
Bits are sent most significant first. ``spi_miso`` changes after the rising edge on which you sample
the previous bit, so each bit is valid for a whole SCLK period.

A frame starts with ``spi_cs_n`` falling and holds a command byte, a 16-bit word address and data:

.. list-table::
   :header-rows: 1

   * - Command
     - Frame after the address
     - Length
   * - 8'h02 write
     - 32 data bits on ``spi_mosi``
     - 56 bits
   * - 8'h03 read
     - 8 turnaround bits, then 32 data bits on ``spi_miso``
     - 64 bits

Any other command makes the chip ignore the frame. A write takes effect once its 56th bit is in; a
frame cut short before that has no effect, and extra bits are ignored. A read is performed once its
address is complete; reads have no side effects except where the register table says so.
``spi_miso`` is 0 outside the 32 read data bits.

Inside the chip an access starts in the core cycle that begins at the third rising edge of ``clk``
after the rising SCLK edge that completes the request, which is the 24th bit of a read (its last
address bit) or the 56th bit of a write. A register outside the tap, accumulator and table ranges is
read or written in that cycle: a read returns the register as it stands in the cycle, and a write
takes effect at its end. This holds for an SCLK edge that falls between two ``clk`` edges, as in a
simulation of the RTL. In silicon the request synchronizer can take one cycle more, so firmware
cannot aim an access at one core cycle, but a testbench can.

.. list-table::
   :header-rows: 1

   * - Timing
     - Value
   * - SCLK period
     - 50 ns or more
   * - ``spi_cs_n`` high between frames
     - 100 ns or more
   * - ``spi_cs_n`` while ``rst_n`` is low
     - must be high
   * - ``spi_cs_n`` high after ``rst_n`` rises
     - 100 ns or more before the first frame
   * - ``spi_cs_n`` falling to the first rising SCLK edge
     - half an SCLK period or more

A frame that starts while the chip is in reset is ignored whole. A frame that starts within 100 ns
after ``rst_n`` rises can be ignored or performed, but never in part.
A read's side effects (restarting the ``FIFO_LEVEL`` maximum, setting ``STATUS.refused`` for a
refused read) take effect only with its last data bit, so a read cut short changes nothing.

Registers
---------

Registers are 32 bits wide and addressed by word. Bits not listed read 0 and ignore writes. An
address that is not listed reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x50525743
     - chip identifier
   * - 0x0001
     - ``CTRL``
     - RW
     - 0
     - [0] read_enable, [1] write_enable, [2] adapt_enable (equalizer LMS), [3] loop_enable
       (timing loop), [4] edge_enable (edge accumulation), [6:5] layer
   * - 0x0002
     - ``STATUS``
     - RO, W1C
     - 0
     - sticky, write 1 to clear: [0] fifo_overflow, [1] acc_saturated, [2] refused; live:
       [8] acc_swap_busy, [9] table_swap_busy, [10] bist_busy, [11] table_valid,
       [12] acc_init_busy
   * - 0x0003
     - ``COMMAND``
     - WO
     - 0
     - [0] accumulator page swap, [1] table swap. Reads 0.
   * - 0x0004
     - ``SHORT_RUN_EDGES``
     - RO, write clears
     - 0
     - edges not accumulated because a neighbouring run was shorter than 2T (saturating)
   * - 0x0005
     - ``FIFO_LEVEL``
     - RO
     - 0
     - [3:0] ADC FIFO level in pairs as the core side sees it, behind the write pointer's
       synchronizer, [11:8] highest level since the last read of this register
   * - 0x0006
     - ``STEP``
     - RO
     - 0x10000
     - [17:0] phase increment of the last resampled value, in ADC samples per channel bit
       (unsigned, 16 fraction bits). Until the first value after reset it reads ``NOMINAL_STEP``
       clamped to 0x08000 to 0x1FFFF.
   * - 0x0007
     - ``NOMINAL_STEP``
     - RW
     - 0x10000
     - [17:0] phase increment that the timing loop starts from
   * - 0x0008
     - ``LOOP_GAINS``
     - RW
     - see specification
     - [3:0] proportional gain shift KP, [7:4] integral gain shift KI
   * - 0x0009
     - ``LMS_STEP``
     - RW
     - see specification
     - [3:0] LMS step shift MU
   * - 0x000A
     - ``PAGE``
     - RO
     - 0
     - [0] active accumulator page, [1] active table macro
   * - 0x000B
     - ``BIST_CTRL``
     - RW
     - 0
     - [5:0] memories to test. A write with [8] set starts a run, and [8] reads 0.
   * - 0x000C
     - ``BIST_RESULT``
     - RO
     - 0
     - [5:0] failing memories of the last run, [8] done, [9] busy
   * - 0x000E
     - ``DROPPED_EDGES``
     - RO, write clears
     - 0
     - edges dropped while the active page was being cleared (saturating)
   * - 0x0010 + j
     - ``TAP`` j
     - RW (tap 5 RO)
     - tap 5: 0x40000, others 0
     - equalizer coefficient j, 20-bit signed with 18 fraction bits, sign-extended. A write takes
       all 32 bits as a signed value and saturates it to the 20-bit range (0xEECB156E reads back as
       0xFFF80000). Taps at or beyond ``TAPS`` read 0.
   * - 0x0021
     - ``EDGE_LIMIT``
     - RW
     - 0xFFFFF
     - [19:0] largest edge value magnitude \|D\| that is accumulated (unsigned); release 1.1
       and later
   * - 0x0022
     - ``REJECTED_EDGES``
     - RO, write clears
     - 0
     - edges not accumulated because \|D\| was greater than ``EDGE_LIMIT`` (saturating); release
       1.1 and later
   * - 0x1000 to 0x11FF
     - accumulators
     - RO (writes ignored)
     - none
     - idle page of the edge accumulators, see below
   * - 0x2000 to 0x21FF
     - table
     - RW
     - none
     - shadow page of the write-strategy table, see below

Memory bits for ``BIST_CTRL`` and ``BIST_RESULT``: 0 leading-edge sums, 1 leading-edge counts,
2 trailing-edge sums, 3 trailing-edge counts, 4 table macro 0, 5 table macro 1.

A write to tap 4 or tap 6 sets both, because the two are kept equal. Tap writes are meant for a
starting point with ``adapt_enable`` low.

Accumulators
~~~~~~~~~~~~

The word address of an accumulator is 0x1000 + {memory[1:0], bin[6:0]}. Memory 0 holds the
leading-edge sums, 1 the leading-edge counts, 2 the trailing-edge sums and 3 the trailing-edge
counts. The bin is {layer[1:0], mark class[2:0], space class[1:0]}:

.. list-table::
   :header-rows: 1

   * - Field
     - Values
   * - layer
     - ``CTRL.layer`` while the edge was seen
   * - mark class
     - 0 to 6 for marks of 2T to 8T, 7 for 9T or longer
   * - space class
     - 0 to 2 for spaces of 2T to 4T, 3 for 5T or longer

A leading edge (space to mark) is classed by the mark after it and the space before it. A trailing
edge (mark to space) is classed by the mark before it and the space after it. A sum is a signed
32-bit total of the edge metric differences (positive when edges lie late), and a count is an
unsigned 32-bit number of edges. When adding an edge would overflow either the sum or its count,
neither changes and ``STATUS.acc_saturated`` is set.

Reads return the idle page, the one not being filled. To collect results:

1. Write ``COMMAND`` with bit 0 set. ``STATUS.acc_swap_busy`` rises.
2. Poll ``STATUS`` until ``acc_swap_busy`` is 0. The chip has cleared the idle page and made it
   the active page, so the page that was filling is now idle.
3. Read the words you need.

An accumulator read while ``acc_swap_busy`` or ``acc_init_busy`` is set is refused. After every
reset and after every BIST run on an accumulator memory, the chip clears the active page before it
accepts the first edge, with ``acc_init_busy`` set meanwhile. Edges that arrive during that clear
are counted in ``DROPPED_EDGES``.

Edge outcomes
~~~~~~~~~~~~~

From release 1.1 on, a defect on the disc (a scratch, a fingerprint, a dropout) can be kept out of
the accumulators. Every edge that the monitor evaluates while ``CTRL.edge_enable`` is 1 has exactly
one of five outcomes, decided in this order:

.. list-table::
   :header-rows: 1

   * - Order
     - Outcome
     - Condition
     - Seen as
   * - 1
     - short run
     - a neighbouring run is shorter than 2T
     - ``SHORT_RUN_EDGES`` + 1
   * - 2
     - dropped
     - the active page is being cleared (``acc_init_busy``)
     - ``DROPPED_EDGES`` + 1
   * - 3
     - rejected
     - \|D\| is greater than ``EDGE_LIMIT``
     - ``REJECTED_EDGES`` + 1
   * - 4
     - saturated
     - adding the edge would overflow its bin's sum or count
     - nothing written, ``STATUS.acc_saturated`` set
   * - 5
     - accumulated
     - otherwise
     - sum + D and count + 1 in its bin

A rejected edge never reads its bin, so it never sets ``acc_saturated``. Count from a point where
you have cleared the three counters and both pages are clear (after reset and one swap, say). Until
the next swap, and while no bin and no counter has saturated, the number of edges evaluated equals
the counts added to the bins of both pages plus ``SHORT_RUN_EDGES``, ``DROPPED_EDGES`` and
``REJECTED_EDGES``. A saturated edge is counted nowhere, and a counter stops at 0xFFFFFFFF, so the
sum no longer holds once either has happened. A write to a counter clears it, and an edge counted
in the write's own cycle is kept, so the counter then reads 1.

The edge value D is always a multiple of 48, and \|D\| is at most 436,992 (0x6AB00). So an edge
with \|D\| = L is accumulated with ``EDGE_LIMIT`` = L and rejected with L - 1, and any limit of
0x6AB00 or more rejects nothing. The reset value 0xFFFFF keeps the behaviour of release 1.0, and
``EDGE_LIMIT`` = 0 rejects every edge with D other than 0.

``EDGE_LIMIT`` is compared in the cycle in which the edge enters the accumulator pipeline (the
hand-over cycle h of the specification), not when the edge is evaluated. A rejected edge is counted
in ``REJECTED_EDGES`` at the end of cycle h + 1. A write takes effect at the end of its core cycle,
so an edge handed over in that cycle still meets the old limit and every later one the new limit.
Firmware cannot aim a write at one edge (see SPI), so change the limit between reads when the counts
must belong to one limit.

Write-strategy table
~~~~~~~~~~~~~~~~~~~~

The table has 256 words of 64 bits in each of two macros. The write path reads the active macro and
you load the shadow macro. The word address is 0x2000 + {index[7:0], half}, where half 0 holds bits
31:0 and half 1 bits 63:32. Both halves can be read and written.

The index of a mark is {layer[0], mark class[2:0], leading space class[1:0], trailing space
class[1:0]}, with the classes as for the accumulators (runs under 2T are taken as 2T). Each word
holds seven pulse codes:

.. list-table::
   :header-rows: 1

   * - Bits
     - Code for
   * - 5:0
     - the first cell of a mark of two cells or more
   * - 11:6
     - the second cell of the mark
   * - 17:12
     - cells 2, 4, 6 and so on of the mark
   * - 23:18
     - cells 3, 5, 7 and so on of the mark
   * - 29:24
     - the last cell of the mark, which is the only cell of a one-cell mark (for a 2T mark it
       replaces the second-cell code)
   * - 35:30
     - the first cell of the space after the mark
   * - 41:36
     - the later cells of that space
   * - 63:42
     - stored and read back, not used by the write path

To load a new table, write the shadow words, then write ``COMMAND`` with bit 1 set and wait until
``STATUS.table_swap_busy`` is 0. The swap takes effect between two table reads, so each mark uses
one table only. A table read issued up to three core cycles after the ``COMMAND`` write's core cycle
can still use the old macro.

A table macro counts as loaded once you have written it, and reset or a BIST run on the table
macros clears that for both. ``STATUS.table_valid`` is 1 while the active macro is loaded. So after
reset or BIST the write path stays off until you have loaded the shadow macro and swapped it in,
and a swap back to a macro that has not been loaded since makes the table invalid again.
``CTRL.write_enable`` can only be set while ``table_valid`` is 1, and it is cleared as soon as
``table_valid`` falls.

Marks are classed from the cells within the burst. A burst that opens with a mark gives it a
leading space class of 0, and a mark or space cut by the end of the burst is classed as if the
space after it were 5T or longer. Marks of 12T or longer take mark class 7 and trailing space class
3 whatever space follows.

Every mark of a burst takes the same layer bit. The chip takes ``CTRL.layer[0]`` once per burst, in
core cycle E + 2, where E is the rising edge of ``clk`` on which ``enc_clk`` rises and takes the
burst's first nibble with ``enc_gate`` high. In that cycle the burst's first channel bit is
converted to its level (see the write path latency in the specification). The bit serves the index
of every mark of the burst, the last mark included, whose index can be formed in the cycle after the
burst's last channel bit. ``CTRL.layer[1]`` does not enter the index. A ``CTRL`` write takes effect
at the end of its core cycle (section SPI), so it sets the layer of a burst as follows:

.. list-table::
   :header-rows: 1

   * - Core cycle of the ``CTRL`` write
     - Layer bit of the burst
   * - E + 1 or earlier
     - the bit written
   * - E + 2 or later, during the burst or after it
     - the bit that stood before the write, and the bit written serves the next burst

Firmware cannot aim a write at one core cycle, so write ``CTRL`` between bursts. A write whose last
rising SCLK edge comes before the ``enc_clk`` edge from which the encoder drives the burst's first
nibble is performed in core cycle E - 1 or earlier, even with the extra cycle that the request
synchronizer can take in silicon, and serves the whole burst.

Releases up to 1.4 take ``CTRL.layer[0]`` into each mark's index in the cycle in which that index is
formed, once the mark's trailing space is known. In those releases a write during a burst changes
the layer from the next index on, so that one burst can mix both layers.

Memory BIST
~~~~~~~~~~~

To test memories, write ``BIST_CTRL`` with [8] set and the memories in [5:0]. The chip tests them
one after another, lowest bit first, each with March C- (up w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; down r0) on all-zero and all-one words, one read or write per core cycle. Up runs from
word 0 to word 255.

Let w be the core cycle of the ``BIST_CTRL`` write that starts a run over m memories.
``BIST_RESULT.busy`` and ``STATUS.bist_busy`` are set from cycle w + 2 to cycle w + 2,564m + 2,
which is 2,564 core cycles per memory and one more. A run over all six memories lasts 15,385 cycles
(111.9 us at 137.5 MHz). ``BIST_RESULT.done`` is set from cycle w + 2,564m + 3, the first cycle with
busy at 0, and [5:0] then holds the memories that failed. A start clears ``done`` and [5:0], and
while the run is busy [5:0] shows the failures found so far.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - select the memory
     - 1 per memory
   * - March C-, 10 operations on each of 256 words
     - 2,560 per memory
   * - last read through the pin registers, the macro and its read register, then compared
     - 3 per memory
   * - end of the run
     - 1

After the run every word of each tested memory holds 0, in both table macros and in both pages of
the accumulators. A run on an accumulator memory is followed by the clear of the active page
(section Accumulators), so only the idle page shows the march's zeros. A run on a table macro
clears the loaded state of both macros (section Write-strategy table).

A reset stops a run, and ``BIST_RESULT`` then reads 0. Each memory keeps what the march had
written up to the reset, because reset does not clear an SRAM. In the element that was running,
the words it had passed hold the value that it leaves, and the others what the element before
left (for element 0, their contents before the run).

Refused requests
~~~~~~~~~~~~~~~~

A refused request sets ``STATUS.refused``. A refused write changes nothing, and a refused read
returns 0.

.. list-table::
   :header-rows: 1

   * - Request
     - Refused while
   * - setting ``read_enable`` or ``write_enable``
     - a BIST run is busy
   * - setting ``write_enable``
     - ``table_valid`` is 0
   * - an accumulator read
     - ``acc_swap_busy``, ``acc_init_busy`` or a BIST run is busy
   * - a table read or write
     - ``table_swap_busy`` or a BIST run is busy
   * - a tap write
     - a BIST run is busy
   * - a swap command
     - a swap of the same kind or a BIST run is busy
   * - a BIST start
     - a BIST run is busy, or ``read_enable`` or ``write_enable`` is 1

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - edge update against a firmware accumulator read
     - both proceed; they use different pages, and the read waits at most two cycles for a port
       cycle that the update does not use
   * - page swap against edge updates
     - updates continue into the active page while the idle page is cleared; the swap takes effect
       between two updates, and no update is lost or split across pages
   * - firmware read of the page being cleared
     - refused while ``acc_swap_busy`` is set
   * - table swap against a mark in flight
     - the mark keeps the table word it has read. The swap takes effect between two table reads,
       and a read issued up to three core cycles after the ``COMMAND`` write's cycle can still use
       the old macro.
   * - BIST start against live traffic
     - refused while either path is enabled; while BIST runs, enables, swaps and memory accesses are
       refused
   * - ``EDGE_LIMIT`` write against edge traffic
     - edges handed over after the write's cycle use the new limit, those up to and in it the old
       one
   * - ``REJECTED_EDGES`` write against a rejected edge
     - the counter keeps an edge counted in the write's cycle or later and loses one counted
       earlier. With one edge counted in cycle c, a write in cycle c - 1 or c leaves 1, and a write
       in cycle c + 1 leaves 0
   * - ``REJECTED_EDGES`` read against a rejected edge
     - the read returns the count as it stands in the read's cycle, so an edge counted in that cycle
       shows at the next read
   * - ``REJECTED_EDGES`` write while it stands at 0xFFFFFFFF
     - clears it as at any other value, to 0, or to 1 with an edge counted in the write's cycle
   * - rejected edge while ``REJECTED_EDGES`` stands at 0xFFFFFFFF
     - the counter stays at 0xFFFFFFFF until a write clears it
   * - rejected edge against a firmware accumulator read
     - both proceed; the rejected edge uses no memory port, and the read waits out its hand-over
       cycle as it does for an update
   * - ``EDGE_LIMIT`` write during a page swap
     - cannot happen with SCLK at 20 MHz or below: a swap takes at most 265 core cycles (1.93 us)
       and a write frame 2.8 us; a write sent right behind the swap command lands after the swap,
       and a rejected edge is counted whichever page is active
   * - ``EDGE_LIMIT`` write during the clear after a BIST run
     - takes effect at once and the clear goes on; an edge that arrives during the clear is counted
       only in ``DROPPED_EDGES``, whatever the limit (after reset no edge can arrive during the
       clear, because ``CTRL.edge_enable`` is 0 until a write frame sets it)
   * - ``STATUS`` write of 1 against the event that sets the same sticky bit in that cycle
     - the event wins, and the bit reads 1
   * - ``TAP`` write against an LMS update of that tap in the same cycle
     - the write wins, and that cycle's step is dropped. Later steps apply to the written value.
   * - SPI frame during reset
     - ignored whole
   * - two frames back to back
     - each is executed once, in order
   * - two registers changed by one frame
     - not possible; one frame addresses one word
   * - ``CTRL.layer`` write against a write burst
     - a write up to core cycle E + 1 of the burst's first nibble serves the whole burst, and a later
       one only the next burst (section Write-strategy table); no burst mixes two layers

Resets
------

``rst_n`` resets the whole chip. It is asserted asynchronously and released to each clock domain
through a synchronizer. Keep ``rst_n`` low for at least 60 ns, which covers four ADC clock periods,
and keep ``spi_cs_n`` high while it is low. Every register returns to its reset value, the
accumulator page and table macro selections return to 0, ``ld_enable`` falls at once and ``ld_clk``,
``enc_clk`` and ``det_clk`` stop until the reset is released. Memory contents are kept, but the
active accumulator page is cleared before it is used and ``table_valid`` is cleared. A table write
whose access starts less than three core cycles before ``rst_n`` falls may be lost, and no other
word changes.

``spi_cs_n`` high resets the SPI frame logic alone. A frame that is cut short by ``spi_cs_n`` rising
does nothing. No other state is changed by it.

The ADC domain has no reset of its own. It is reset with the chip by ``rst_n``.
