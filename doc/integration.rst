Persimmon-RWC integration
=========================

Persimmon-RWC is the read-channel and write-strategy chip of an optical disc recorder, in IHP
SG13G2, on a square die of 2,258 x 2,258 um with 80 pads, 20 on each side. This document is for
you if you put the chip on a board or on a tester. The ports, their protocols and the registers are
specified in the interface document (Persimmon-RWC interface, sections Ports and Registers), and
the clocking, resets and test structure in the specification (Persimmon-RWC specification,
sections Clocks, Interface timing and Resets).

Pad map
-------

Every signal pad is a 3.3 V I/O cell of the kit: inputs use ``sg13g2_IOPadIn`` and outputs the
16 mA ``sg13g2_IOPadOut16mA``. The core runs from VDD (1.2 V nominal, timed from 1.08 V to
1.32 V) and the pad ring from IOVDD (3.3 V). Five core VDD, five core VSS and eleven I/O supply pads feed the
chip, at least one core pair on each side. The core supply pads are strapped to the core ring on
TopMetal1 and TopMetal2. The I/O supplies run only in the pad ring, whose abutting cells join them.

Each pad is named ``u_pad_<side><position>_<port>`` in the chip top and is placed by that name.
The west and east sides count from the south end and the north and south sides from the west end.
The pads stand on an 80 um pitch, with a 2 um filler on each side of a supply pad, and the west
side's spare length lies at its south end so that the ADC pads start above the keep-out. The pad
centres below are die coordinates along the side. The pads lie 140 um inside the die edge, and
their cells are 180 um deep.

Each pad cell carries a bond pad on its outer edge, drawn at build time from the kit's bond pad
PCell: a 70 x 70 um TopMetal2 square with a 55 x 55 um passivation opening and no metal or via
below the TopMetal2. It is centred on its pad cell along the side and lies between the pad cell and
the die edge, from 70 to 140 um in from the edge, so the opening spans 77.5 to 132.5 um in from the
die edge. Its edge on the pad cell is a 7 um band of exit metal outside the pad area, and the
opening stands 13.5 um from the pad cell's Activ.

West, from the south end
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Position
     - Port or supply
     - Pad centre, y (um)
     - Cell
     - Instance
   * - 0
     - I/O VSS
     - 372
     - sg13g2_IOPadIOVss
     - ``u_pad_w00_iovss``
   * - 1
     - core VSS
     - 454
     - sg13g2_IOPadVss
     - ``u_pad_w01_vss``
   * - 2
     - core VDD
     - 536
     - sg13g2_IOPadVdd
     - ``u_pad_w02_vdd``
   * - 3
     - ``adc_data0[0]``
     - 618
     - sg13g2_IOPadIn
     - ``u_pad_w03_adc_data0_0``
   * - 4
     - ``adc_data0[1]``
     - 698
     - sg13g2_IOPadIn
     - ``u_pad_w04_adc_data0_1``
   * - 5
     - ``adc_data0[2]``
     - 778
     - sg13g2_IOPadIn
     - ``u_pad_w05_adc_data0_2``
   * - 6
     - ``adc_data0[3]``
     - 858
     - sg13g2_IOPadIn
     - ``u_pad_w06_adc_data0_3``
   * - 7
     - ``adc_data0[4]``
     - 938
     - sg13g2_IOPadIn
     - ``u_pad_w07_adc_data0_4``
   * - 8
     - ``adc_data0[5]``
     - 1018
     - sg13g2_IOPadIn
     - ``u_pad_w08_adc_data0_5``
   * - 9
     - ``adc_data0[6]``
     - 1098
     - sg13g2_IOPadIn
     - ``u_pad_w09_adc_data0_6``
   * - 10
     - ``adc_data0[7]``
     - 1178
     - sg13g2_IOPadIn
     - ``u_pad_w10_adc_data0_7``
   * - 11
     - ``adc_clk``
     - 1258
     - sg13g2_IOPadIn
     - ``u_pad_w11_adc_clk``
   * - 12
     - ``adc_data1[0]``
     - 1338
     - sg13g2_IOPadIn
     - ``u_pad_w12_adc_data1_0``
   * - 13
     - ``adc_data1[1]``
     - 1418
     - sg13g2_IOPadIn
     - ``u_pad_w13_adc_data1_1``
   * - 14
     - ``adc_data1[2]``
     - 1498
     - sg13g2_IOPadIn
     - ``u_pad_w14_adc_data1_2``
   * - 15
     - ``adc_data1[3]``
     - 1578
     - sg13g2_IOPadIn
     - ``u_pad_w15_adc_data1_3``
   * - 16
     - ``adc_data1[4]``
     - 1658
     - sg13g2_IOPadIn
     - ``u_pad_w16_adc_data1_4``
   * - 17
     - ``adc_data1[5]``
     - 1738
     - sg13g2_IOPadIn
     - ``u_pad_w17_adc_data1_5``
   * - 18
     - ``adc_data1[6]``
     - 1818
     - sg13g2_IOPadIn
     - ``u_pad_w18_adc_data1_6``
   * - 19
     - ``adc_data1[7]``
     - 1898
     - sg13g2_IOPadIn
     - ``u_pad_w19_adc_data1_7``


East, from the south end
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Position
     - Port or supply
     - Pad centre, y (um)
     - Cell
     - Instance
   * - 0
     - core VSS
     - 363
     - sg13g2_IOPadVss
     - ``u_pad_e00_vss``
   * - 1
     - I/O VSS
     - 445
     - sg13g2_IOPadIOVss
     - ``u_pad_e01_iovss``
   * - 2
     - I/O VDD
     - 527
     - sg13g2_IOPadIOVdd
     - ``u_pad_e02_iovdd``
   * - 3
     - ``ld_code0[0]``
     - 609
     - sg13g2_IOPadOut16mA
     - ``u_pad_e03_ld_code0_0``
   * - 4
     - ``ld_code0[1]``
     - 689
     - sg13g2_IOPadOut16mA
     - ``u_pad_e04_ld_code0_1``
   * - 5
     - ``ld_code0[2]``
     - 769
     - sg13g2_IOPadOut16mA
     - ``u_pad_e05_ld_code0_2``
   * - 6
     - ``ld_code0[3]``
     - 849
     - sg13g2_IOPadOut16mA
     - ``u_pad_e06_ld_code0_3``
   * - 7
     - ``ld_code0[4]``
     - 929
     - sg13g2_IOPadOut16mA
     - ``u_pad_e07_ld_code0_4``
   * - 8
     - ``ld_code0[5]``
     - 1009
     - sg13g2_IOPadOut16mA
     - ``u_pad_e08_ld_code0_5``
   * - 9
     - ``ld_clk``
     - 1089
     - sg13g2_IOPadOut16mA
     - ``u_pad_e09_ld_clk``
   * - 10
     - ``ld_enable``
     - 1169
     - sg13g2_IOPadOut16mA
     - ``u_pad_e10_ld_enable``
   * - 11
     - ``ld_code1[0]``
     - 1249
     - sg13g2_IOPadOut16mA
     - ``u_pad_e11_ld_code1_0``
   * - 12
     - ``ld_code1[1]``
     - 1329
     - sg13g2_IOPadOut16mA
     - ``u_pad_e12_ld_code1_1``
   * - 13
     - ``ld_code1[2]``
     - 1409
     - sg13g2_IOPadOut16mA
     - ``u_pad_e13_ld_code1_2``
   * - 14
     - ``ld_code1[3]``
     - 1489
     - sg13g2_IOPadOut16mA
     - ``u_pad_e14_ld_code1_3``
   * - 15
     - ``ld_code1[4]``
     - 1569
     - sg13g2_IOPadOut16mA
     - ``u_pad_e15_ld_code1_4``
   * - 16
     - ``ld_code1[5]``
     - 1649
     - sg13g2_IOPadOut16mA
     - ``u_pad_e16_ld_code1_5``
   * - 17
     - I/O VDD
     - 1731
     - sg13g2_IOPadIOVdd
     - ``u_pad_e17_iovdd``
   * - 18
     - I/O VSS
     - 1813
     - sg13g2_IOPadIOVss
     - ``u_pad_e18_iovss``
   * - 19
     - core VDD
     - 1895
     - sg13g2_IOPadVdd
     - ``u_pad_e19_vdd``


North, from the west end
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Position
     - Port or supply
     - Pad centre, x (um)
     - Cell
     - Instance
   * - 0
     - ``det_data[0]``
     - 360
     - sg13g2_IOPadOut16mA
     - ``u_pad_n00_det_data_0``
   * - 1
     - ``det_data[1]``
     - 440
     - sg13g2_IOPadOut16mA
     - ``u_pad_n01_det_data_1``
   * - 2
     - ``det_valid``
     - 520
     - sg13g2_IOPadOut16mA
     - ``u_pad_n02_det_valid``
   * - 3
     - ``det_clk``
     - 600
     - sg13g2_IOPadOut16mA
     - ``u_pad_n03_det_clk``
   * - 4
     - ``det_data[2]``
     - 680
     - sg13g2_IOPadOut16mA
     - ``u_pad_n04_det_data_2``
   * - 5
     - ``det_data[3]``
     - 760
     - sg13g2_IOPadOut16mA
     - ``u_pad_n05_det_data_3``
   * - 6
     - I/O VDD
     - 842
     - sg13g2_IOPadIOVdd
     - ``u_pad_n06_iovdd``
   * - 7
     - I/O VSS
     - 924
     - sg13g2_IOPadIOVss
     - ``u_pad_n07_iovss``
   * - 8
     - core VDD
     - 1006
     - sg13g2_IOPadVdd
     - ``u_pad_n08_vdd``
   * - 9
     - core VSS
     - 1088
     - sg13g2_IOPadVss
     - ``u_pad_n09_vss``
   * - 10
     - core VDD
     - 1170
     - sg13g2_IOPadVdd
     - ``u_pad_n10_vdd``
   * - 11
     - core VSS
     - 1252
     - sg13g2_IOPadVss
     - ``u_pad_n11_vss``
   * - 12
     - I/O VSS
     - 1334
     - sg13g2_IOPadIOVss
     - ``u_pad_n12_iovss``
   * - 13
     - I/O VDD
     - 1416
     - sg13g2_IOPadIOVdd
     - ``u_pad_n13_iovdd``
   * - 14
     - ``enc_data[0]``
     - 1498
     - sg13g2_IOPadIn
     - ``u_pad_n14_enc_data_0``
   * - 15
     - ``enc_data[1]``
     - 1578
     - sg13g2_IOPadIn
     - ``u_pad_n15_enc_data_1``
   * - 16
     - ``enc_clk``
     - 1658
     - sg13g2_IOPadOut16mA
     - ``u_pad_n16_enc_clk``
   * - 17
     - ``enc_gate``
     - 1738
     - sg13g2_IOPadIn
     - ``u_pad_n17_enc_gate``
   * - 18
     - ``enc_data[2]``
     - 1818
     - sg13g2_IOPadIn
     - ``u_pad_n18_enc_data_2``
   * - 19
     - ``enc_data[3]``
     - 1898
     - sg13g2_IOPadIn
     - ``u_pad_n19_enc_data_3``


South, from the west end
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Position
     - Port or supply
     - Pad centre, x (um)
     - Cell
     - Instance
   * - 0
     - I/O VSS
     - 366
     - sg13g2_IOPadIOVss
     - ``u_pad_s00_iovss``
   * - 1
     - core VSS
     - 448
     - sg13g2_IOPadVss
     - ``u_pad_s01_vss``
   * - 2
     - core VDD
     - 530
     - sg13g2_IOPadVdd
     - ``u_pad_s02_vdd``
   * - 3
     - I/O VDD
     - 612
     - sg13g2_IOPadIOVdd
     - ``u_pad_s03_iovdd``
   * - 4
     - ``scan_in[0]``
     - 694
     - sg13g2_IOPadIn
     - ``u_pad_s04_scan_in_0``
   * - 5
     - ``scan_in[1]``
     - 774
     - sg13g2_IOPadIn
     - ``u_pad_s05_scan_in_1``
   * - 6
     - ``scan_in[2]``
     - 854
     - sg13g2_IOPadIn
     - ``u_pad_s06_scan_in_2``
   * - 7
     - ``scan_in[3]``
     - 934
     - sg13g2_IOPadIn
     - ``u_pad_s07_scan_in_3``
   * - 8
     - ``test_mode``
     - 1014
     - sg13g2_IOPadIn
     - ``u_pad_s08_test_mode``
   * - 9
     - ``scan_en``
     - 1094
     - sg13g2_IOPadIn
     - ``u_pad_s09_scan_en``
   * - 10
     - ``clk``
     - 1174
     - sg13g2_IOPadIn
     - ``u_pad_s10_clk``
   * - 11
     - ``rst_n``
     - 1254
     - sg13g2_IOPadIn
     - ``u_pad_s11_rst_n``
   * - 12
     - ``spi_sclk``
     - 1334
     - sg13g2_IOPadIn
     - ``u_pad_s12_spi_sclk``
   * - 13
     - ``spi_cs_n``
     - 1414
     - sg13g2_IOPadIn
     - ``u_pad_s13_spi_cs_n``
   * - 14
     - ``spi_mosi``
     - 1494
     - sg13g2_IOPadIn
     - ``u_pad_s14_spi_mosi``
   * - 15
     - ``spi_miso``
     - 1574
     - sg13g2_IOPadOut16mA
     - ``u_pad_s15_spi_miso``
   * - 16
     - ``scan_out[0]``
     - 1654
     - sg13g2_IOPadOut16mA
     - ``u_pad_s16_scan_out_0``
   * - 17
     - ``scan_out[1]``
     - 1734
     - sg13g2_IOPadOut16mA
     - ``u_pad_s17_scan_out_1``
   * - 18
     - ``scan_out[2]``
     - 1814
     - sg13g2_IOPadOut16mA
     - ``u_pad_s18_scan_out_2``
   * - 19
     - ``scan_out[3]``
     - 1894
     - sg13g2_IOPadOut16mA
     - ``u_pad_s19_scan_out_3``

Power-up and reset
------------------

The chip has one reset pin, ``rst_n``, which is asserted asynchronously and released through a
two-flop synchronizer in the core clock domain and another in the ADC clock domain. The SPI frame
logic is held clear while ``spi_cs_n`` is high or the core is in reset. Bring the chip up as
follows:

1. Hold ``rst_n`` low, ``spi_cs_n`` high, ``test_mode`` low and ``scan_en`` low while you apply
   VDD and IOVDD.
2. Start ``clk`` and ``adc_clk`` once the supplies are stable, with ``rst_n`` still low. Both
   clocks must run for the whole minimum reset length, because the synchronizers and the FIFO
   pointers on both sides are released by their own clock edges.
3. Keep ``rst_n`` low for at least 60 ns after both clocks run, then release it.
4. Keep ``spi_cs_n`` high for at least 100 ns after ``rst_n`` rises before you start the first
   frame. A frame that starts earlier is ignored whole.
5. After each reset the chip clears the active accumulator page, with ``STATUS.acc_init_busy``
   set meanwhile, and the write path stays off until you have loaded the table's shadow page and
   swapped it in (interface document, sections Accumulators and Write-strategy table).

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
     - Condition
   * - ``rst_n`` low
     - the whole chip, both clock domains
     - 60 ns
     - ``clk`` and ``adc_clk`` running; the length covers four ``adc_clk`` periods (58.2 ns)
       and both two-flop synchronizers
   * - ``spi_cs_n`` high
     - the SPI frame logic alone
     - 100 ns between frames
     - also high for the whole of ``rst_n`` low and 100 ns after it rises

While ``rst_n`` is low, ``ld_enable`` is low, ``ld_code0`` and ``ld_code1`` hold the read-power
code, and ``ld_clk``, ``enc_clk`` and ``det_clk`` are stopped. ``ld_enable`` falls as soon as
``rst_n`` falls, without a clock, so the laser driver must hold read power whenever ``ld_enable``
is low.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Frequency
     - Relation
   * - ``clk``
     - in
     - 137.5 MHz (7.272 ns); 100 MHz test clock in test mode
     - core clock
   * - ``adc_clk``
     - in
     - 68.75 MHz (14.545 ns)
     - asynchronous to ``clk``; the ADC sample rate, twice ``adc_clk``, must not exceed the
       ``clk`` rate
   * - ``spi_sclk``
     - in
     - 20 MHz at most (50 ns), runs only inside a frame, idle low
     - asynchronous to ``clk``
   * - ``ld_clk``
     - out
     - 68.75 MHz, ``clk`` divided by 2
     - forwarded with the laser codes
   * - ``enc_clk``
     - out
     - 34.375 MHz, ``clk`` divided by 4
     - forwarded to the encoder, which launches ``enc_data`` and ``enc_gate`` on it
   * - ``det_clk``
     - out
     - 34.375 MHz, ``clk`` divided by 4
     - forwarded with the detected data

The three input clocks need no phase relation to each other. The three forwarded clocks come from
``clk``, stop during reset and start again with it, and each drives its own 10 pF board load.

Interface timing at the pins
----------------------------

Every budget below is given at the chip's pins, from the edge of the named clock at its own pin,
with 10 pF on every output and a 1 ns transition on every input. Board trace delays must therefore
fit inside them: a trace that delays data against its clock uses up the budget. The chip meets
these budgets in the sign-off's setup and hold checks at the slow (1.08 V, 125 C) and fast
(1.32 V, -40 C) corners. The launch and capture edges, the budget arithmetic and the worst paths
are given in the specification's section Interface timing.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock at its pin
     - What the other party must meet
   * - ADC in, ``adc_data0[7:0]``, ``adc_data1[7:0]``
     - ``adc_clk`` rising
     - data valid at most 6.5 ns after the edge and held until the edge (0 ns hold)
   * - laser out, ``ld_code0[5:0]``, ``ld_code1[5:0]``, ``ld_enable``
     - ``ld_clk`` rising
     - the driver samples on the edge; the chip gives 7.0 ns of setup before it and 0 ns of hold
       after it
   * - encoder in, ``enc_data[3:0]``, ``enc_gate``
     - ``enc_clk`` rising
     - clock-to-out at most 12 ns and at least 2 ns, counted from ``enc_clk`` at the chip's pin
   * - detected data out, ``det_data[3:0]``, ``det_valid``
     - ``det_clk`` rising
     - the decoder samples on the edge; the chip gives 13 ns of setup and 0 ns of hold
   * - SPI in, ``spi_mosi``, ``spi_cs_n``
     - ``spi_sclk`` rising
     - data valid at most 20 ns after the edge that launches it, held until the edge; ``spi_cs_n``
       falls at least half an SCLK period before the first rising edge
   * - SPI out, ``spi_miso``
     - ``spi_sclk`` rising
     - changes after the rising edge and is valid 20 ns before the next one, so you sample it on
       the next rising edge

The encoder budget counts from ``enc_clk`` at the chip's pin. The delay of the ``enc_clk`` trace to
the encoder and of the data traces back both come out of the 12 ns.

Test
----

Test mode is entered with ``test_mode`` high, which it stays for the whole test. It replaces every
clock other than ``clk`` by the output of one of four scan group gates and bypasses the reset
synchronizers, so that ``rst_n`` clears the flops directly. The test clock, 100 MHz, enters on the
``clk`` pad. The four scan chains run from ``scan_in[g]`` to ``scan_out[g]``, one per group, each
of 1,341 flops (run 04; in release 1.1, 1,355, 1,354, 1,354 and 1,354 flops, run 12). Each tester budget below is 2 ns of input delay at most and 2 ns before
the strobe for outputs, with 0 ns hold, at the chip's pins.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocking
     - Tester timing
   * - shift
     - 1
     - 1
     - 100 MHz on ``clk``; group g is clocked on every fourth edge, in phase g of a 2-bit counter,
       so each group shifts at 25 MHz and the groups' edges fall 10 ns apart
     - ``scan_in[g]`` and ``scan_out[g]`` on group g's edge, the test clock edge of phase g at
       the ``clk`` pin: drive ``scan_in[g]`` within 2 ns after it, and strobe ``scan_out[g]`` before the group's next edge, 40 ns later; keep
       ``rst_n`` high
   * - capture
     - 1
     - 0
     - one aligned edge of the 10 ns test clock for every group
     - ``scan_en``, ``rst_n``, ``scan_in`` and the functional inputs within 2 ns after the test
       clock edge; ``spi_miso`` and ``scan_out`` strobed 2 ns before the next edge; the laser and
       detected-data outputs against their forwarded clocks, which carry the test clock

The phase counter is held at 0 while ``scan_en`` is low, so the stagger starts again at every
shift burst. A whole load takes 1,341 shift periods of 40 ns, 53.6 us. In shift the smallest gap
between successive groups' clock arrival windows was 8.94 ns at the slow corner and 9.51 ns at the
fast one (run 04), against the 6 ns target, and the static IR drop of a random scan load stayed at
0.286% on VDD and 0.248% on VSS.

Memory BIST runs in functional mode, with ``test_mode`` low and the core clock running, and is
controlled over SPI. Clear ``CTRL.read_enable`` and ``CTRL.write_enable``, write ``BIST_CTRL``
with the memories to test in bits 5 to 0 and bit 8 set, and poll ``BIST_RESULT`` until bit 8
(done) is set. Bits 5 to 0 then give the failing memories (interface document, section Registers).
A run over all six memories takes about 6 x 10 x 256 core cycles, 112 us at 137.5 MHz. BIST
leaves every tested word zero, and after a run on the table macros you must load the table again.

Process monitor keep-out
------------------------

A 250 x 250 um area at the core's south-west corner is kept free for the process monitor that
product engineering adds at tapeout. In the run 03 layout the core's south-west corner lies at
(372.00, 370.44) um in die coordinates, so the keep-out spans (372.00, 370.44) to (622.00,
620.44) um. The corner follows the core outline, so take its position from the layout you
integrate.

.. list-table::
   :header-rows: 1

   * - Layers
     - In the keep-out
   * - cells and rows
     - none: a placement blockage, and the rows are cut out so that no Metal1 rail runs there
   * - Metal1 to Metal4
     - free: routing obstructions on all four layers and no fill on them
   * - Metal5
     - open to signal routing, which may cross it; the Metal5 supply stripes lie only over the
       SRAM macros
   * - TopMetal1
     - vertical VDD and VSS straps of the core grid cross it, 4 um wide
   * - TopMetal2
     - horizontal VDD and VSS straps cross it the same way

The straps are joined to each other by TopVia2 arrays where they cross, but no via stack goes
below TopMetal1 inside the keep-out, because no rail runs there to join. In the newest routed
layout, ahead of its sign-off, two VDD and two VSS straps of each layer cross the area.

Release 1.1 for firmware
------------------------

Release 1.1 adds edge-outlier rejection and changes nothing else that firmware can see. Its pads,
pins, pin timing, clocks and test access are those of 1.0.1, and so are the layout of every
unchanged cell and the clock tree. Firmware written for 1.0.1 runs unchanged, because the reset
value of the limit rejects no edge.

.. list-table::
   :header-rows: 1

   * - What
     - Release 1.1
   * - ``EDGE_LIMIT`` (0x0021, RW)
     - largest \|D\| that is accumulated, [19:0], reset 0xFFFFF; D is a multiple of 48 and at most
       436,992 (0x6AB00), so any value of 0x6AB00 or more rejects nothing
   * - ``REJECTED_EDGES`` (0x0022, RO, write clears)
     - edges not accumulated because \|D\| was above the limit, saturating at 0xFFFFFFFF
   * - order of the edge outcomes
     - short run, dropped, rejected, saturated, accumulated (interface document, section Edge
       outcomes); a rejected edge never reads its bin and never sets ``STATUS.acc_saturated``
   * - when a limit write applies
     - to edges handed over after the write's core cycle; set the limit between page reads when
       the counts of a page must belong to one limit
   * - firmware accumulator reads
     - a rejected edge holds port A for its cycle as an update does; the read still answers within
       4 to 9 core cycles
   * - scan chains
     - 1,355, 1,354, 1,354 and 1,354 flops in chains 0 to 3; a whole load takes 1,355 shift periods
       of 40 ns, 54.2 us

A limit of a few times the spread of D in a clean read keeps scratches and dropouts out of the
means while normal edges pass. Read ``REJECTED_EDGES`` with the page: a count that grows with
every page points at a limit that is too tight rather than at disc defects.

Release 1.2, the 160 MHz grade
------------------------------

Release 1.2 is release 1.1 with a 160 MHz core clock, so that the drive reads or writes
160 Mbit/s. Its pads, pad order, die, pins, registers, firmware interface, test access and every
cycle figure are those of 1.1, and firmware for 1.1 runs unchanged. Only the clock rates and the
power change. The port budgets in ns are those of the table above.

.. list-table::
   :header-rows: 1

   * - Pin
     - 1.1
     - 1.2
   * - ``clk``
     - 137.5 MHz (7.272 ns)
     - 160 MHz (6.25 ns); the test clock stays 100 MHz
   * - ``adc_clk``
     - 68.75 MHz
     - 80 MHz (12.5 ns); the ADC's sample rate, twice ``adc_clk``, must still not exceed the
       ``clk`` rate
   * - ``ld_clk``
     - 68.75 MHz
     - 80 MHz, ``clk`` divided by 2
   * - ``enc_clk``, ``det_clk``
     - 34.375 MHz
     - 40 MHz, ``clk`` divided by 4
   * - ``spi_sclk``
     - 20 MHz at most
     - 20 MHz at most

Release 1.2.1 is the same grade on a new layout, whose routed ECO delays the clock of 45 register
groups, and changes nothing that the board sees. The grade meets every budget with the slack below,
the least over the interface's pins, from the sign-off of run 18 on the release 1.2.1 layout
(``scripts/interface_timing.py``). A trace delay on the board comes out of it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup, slow corner
     - Hold, fast corner
   * - ADC in
     - 1.836 ns (``adc_data0[4]``)
     - 0.770 ns
   * - laser out
     - 1.921 ns (``ld_code1[4]``)
     - 0.412 ns
   * - encoder in
     - 3.131 ns (``enc_data[3]``)
     - 4.900 ns
   * - detected data out
     - 7.696 ns (``det_data[3]``)
     - 0.535 ns
   * - SPI in
     - 25.363 ns
     - met, no path listed on its own
   * - SPI out
     - 23.340 ns
     - 2.162 ns

The core draws 111.40 mW at the steady read of the ``test=workload`` run (typical corner, 1.2 V,
25 C), against 95.22 mW for 1.1; that run's clock is the testbench's 6.252 ns, 0.03% slower than
160 MHz. The static drop at the read is 0.670% on VDD and 0.582% on VSS (run 18). Scan shift and
BIST run as in 1.1, and a BIST run over all six memories takes 96 us at 160 MHz.

Releases 1.4 and 1.4.1 for firmware
-----------------------------------

Release 1.4 is the tapeout base of the low-power release 1.3, with spare cells placed among the
logic for later metal-only fixes. Its pads, pins, clocks, registers, interface timing and every
cycle figure are those of 1.3, so neither a board nor firmware sees a difference.

Release 1.4.1 is a fix on the metal layers of 1.4. One rule changes for firmware: the write
strategy takes ``CTRL.layer[0]`` once per write burst, in the core cycle in which the burst's first
channel bit is converted at the level stage, and uses that layer for every mark of the burst
(Persimmon-RWC interface, section Write-strategy table). In earlier releases a ``CTRL`` write during
a burst changed the layer from the next mark on. Write ``CTRL`` between bursts, as before; a write
that completes before the ``enc_clk`` edge that launches a burst's first nibble always serves that
burst, and a later one serves the next burst. Nothing changes for a board: pads, pin timing,
supplies and the test and BIST procedures are those of 1.3, and the power at the steady read stays
within 1.3's limit of 82.0 mW.

Releases 1.5 and 1.2.2 for firmware
------------------------------------

Release 1.5 is the chip that goes to masks: release 1.4.1's function, the write strategy's layer
rule included, laid out afresh with its spare cells, and with two mends of the read path. Release
1.2.2 is the 160 MHz grade of release 1.2 with the same two mends, laid out afresh. Pads, pins,
registers, interface timing, cycle figures and the test and BIST procedures are those of 1.4.1 and
1.2.1.

With ``CTRL.adapt_enable`` low and ``loop_enable`` high, the timing loop now leaves a lock half a
bit from the bit centres by itself, within about two windows of 128 values (Persimmon-RWC
specification, section Hang-up check). A fixed equalizer, with tap writes made while
``adapt_enable`` is low, is a normal setting on these releases. With ``adapt_enable`` high the
read path is that of the earlier releases, value for value. The detected data leave as before, 1 to
4 core cycles after their last bit, and a simulation of the RTL or of any netlist now presents each
nibble on the ``det_clk`` edge on which silicon presents it.

Known limitations
-----------------

Release 1.0.1 is signed off in run 10 and, from a fresh clone with the release bars, in run 11,
and release 1.1 in run 12, each with nothing pending. While ``test_mode`` and ``scan_en`` are high every SRAM is held idle, so a scan
shift leaves the memories as they were, and a BIST run can't overlap a shift. These limits remain:

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - SRAM fast corner
     - the kit gives the SRAMs' fast view at -55 C only, and it stands in for -40 C
   * - parasitic corners
     - the kit flow's extraction rules are nominal; the sign-off scales them by 1.12 and 0.88 for
       its slow and fast corners
   * - the kit's extra DRC rules
     - not part of the sign-off on a die of this size; their run on the release GDS is recorded in
       runs/ (run 11), with 6 markers of M2.c1, all inside the kit's two-port SRAM cell
       RM_IHPSG13_2P_ROWDEC6 at (9.51 to 10.18, 5.14 to 5.33) um of that cell; the deck reports them
       in its deep mode only where two or more instances of the macro stand, none on the macro alone
       and none in a flat run, so they are the kit's
   * - detected-data output in simulation
     - in releases 1.5 and 1.2.2 the RTL and every netlist present each ``det_data`` nibble on the
       same ``det_clk`` edge in every simulator. In earlier releases the RTL simulation can present a
       nibble one ``det_clk`` earlier than the final netlist, and a zero-delay netlist in an
       event-driven simulator can deliver the stream four nibbles late
   * - ``ld_enable`` in simulation
     - a zero-delay simulation can take a new ``CTRL.write_enable`` one ``ld_clk`` period earlier
       than silicon, with the same codes
   * - read with the equalizer held, before releases 1.5 and 1.2.2
     - with ``CTRL.adapt_enable`` low, the timing loop can lock half a bit from the bit centres and
       deliver wrong bits for the rest of the read; keep ``adapt_enable`` high while reading on those
       releases
   * - dividers and the skew target
     - the two divider flops, the roots of ``clk_div2`` and ``clk_div4``, see the clock up to
       1.2 ns ahead of the registers and are reported beside the functional tree, not in it
