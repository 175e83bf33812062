Neap-TSI interface
==================

This page gives what is seen at the pins and registers of Neap-TSI: the
pads with their board timing, the telecom buses, the SPI frame, the
register map, and what happens where two requests meet on one address or
resource. The line format and the markers are in the specification
(doc/plan.rst, section Line format).


Pads
----

Inputs use sg13g2_IOPadIn, outputs sg13g2_IOPadOut16mA. ``spi_miso`` and
``irq_n`` use sg13g2_IOPadTriOut16mA, because several chips share the SPI
bus and the interrupt line. The clock pads sit in the middle of their
edges.

.. list-table::
   :header-rows: 1

   * - edge
     - pads
   * - west (40)
     - ``iclk``, ``in_data[31:0]``, ``in_spe``, ``in_c1j1v1``, ``in_par``,
       two IOVDD, two IOVSS
   * - east (40)
     - ``oclk``, ``out_data[31:0]``, ``out_spe``, ``out_c1j1v1``,
       ``out_par``, two IOVDD, two IOVSS
   * - north (8)
     - ``sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq_n``,
       ``rst_n``, one VDD, one VSS
   * - south (7)
     - ``cclk``, ``test_mode``, ``scan_en``, two VDD, two VSS

.. list-table:: Signal ports
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``iclk``
     - in
     -
     - line clock, 77.76 MHz
   * - ``in_data[31:0]``
     - in
     - ICLK
     - ingress telecom bus data, byte 0 in ``[31:24]``; scan input k on
       ``in_data[k]`` in test mode
   * - ``in_spe``
     - in
     - ICLK
     - ingress SPE
   * - ``in_c1j1v1``
     - in
     - ICLK
     - ingress C1, J1 and V1 marker
   * - ``in_par``
     - in
     - ICLK
     - odd parity over ``in_data``
   * - ``oclk``
     - out
     - OCLK
     - line clock forwarded with the egress bus
   * - ``out_data[31:0]``
     - out
     - OCLK
     - egress telecom bus data; scan output k on ``out_data[k]`` in test
       mode
   * - ``out_spe``
     - out
     - OCLK
     - egress SPE
   * - ``out_c1j1v1``
     - out
     - OCLK
     - egress C1, J1 and V1 marker
   * - ``out_par``
     - out
     - OCLK
     - odd parity over ``out_data``
   * - ``sclk``
     - in
     -
     - SPI clock, up to 20 MHz, low between frames
   * - ``spi_cs_n``
     - in
     - SCLK
     - SPI chip select, low during a frame
   * - ``spi_mosi``
     - in
     - SCLK
     - SPI data in
   * - ``spi_miso``
     - out, three-state
     - SCLK
     - SPI data out, driven from the first falling SCLK edge of a frame
       until ``spi_cs_n`` rises
   * - ``irq_n``
     - out, three-state
     -
     - interrupt, driven low while asserted and released otherwise
       (needs a board pull-up)
   * - ``rst_n``
     - in
     -
     - chip reset, low active, asynchronous
   * - ``cclk``
     - in
     -
     - core clock, 100 MHz
   * - ``test_mode``
     - in
     -
     - 0 in normal operation, 1 for scan
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in normal operation

Board timing
~~~~~~~~~~~~

All figures are in ``func`` mode against the clock at its pin, with loads
of up to 8 pF on every output.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
   * - ``in_*``
     - input delay 5.5 ns max, 1.0 ns min, to the rising edge of ICLK
   * - ``out_*``
     - output delay 6.0 ns setup, 1.0 ns hold, to the rising edge of OCLK
   * - ``spi_mosi``, ``spi_cs_n``
     - input delay 10 ns max, 0 ns min, launched on the falling SCLK edge
       and taken on the rising one
   * - ``spi_miso``
     - output delay 10 ns max, 0 ns min, launched on the falling SCLK edge
   * - ``irq_n``, ``rst_n``
     - asynchronous
   * - every input
     - driven by a sg13g2_IOPadOut16mA or with the same transition

In ``shift`` mode at 25 MHz, scan inputs and outputs have 10 ns (25% of
the period) each way against CCLK at its pin.

The kit's Liberty limits the pad pin of sg13g2_IOPadOut16mA to 2.10 pF at
the slow corner (4.21 pF typical, 6.50 pF fast) and that of
sg13g2_IOPadTriOut16mA to 2.22 pF, far below the 8 pF board load. The
delay and transition tables of the same pins run to 15 pF (10 pF for the
three-state pad), so the timer reads the delay into 8 pF from inside the
tables rather than by extrapolation. signoff/neap_tsi.toml therefore
exempts the pad pins of every output pad (``oclk``, ``out_*``,
``spi_miso``, ``irq_n``) from the capacitance check in a
``[[timing.macro_pin]]`` entry that gives this reason. Their timing into
8 pF is still checked, and the margins below include it.

The pad list below gives every pad in bond order. Pads are numbered
clockwise as seen from above, starting at the south end of the west edge,
and pos is the place on the edge in the same direction. x and y are the
centre of the bond pad (bondpad_70x70) in um, with the origin at the
south-west corner of the die. A budget such as 5.5 / 1.0 ICLK is the
maximum and minimum external delay in ns against that clock at its pin, and
bound marks the 10 ns max_delay of an asynchronous port. Each margin is the
worst slack of the port in that mode and corner, setup first and hold
second, with wires extracted from the routed database and 5% OCV. The
egress outputs are timed against OCLK at the ``oclk`` pin, one corner per
session as in the egress window check, so their margins equal its timer
slacks.

In shift mode ``iclk`` and ``sclk`` reach no register, because both trees
are then fed from CCLK, and neither does ``spi_cs_n``, because the SPI
frame reset is taken from ``rst_n``. The mark latch is on the scan inputs
of chains 1 to 4, whose first element is a head latch (sg13g2_dlhq_1) that
is open when the bit arrives. The timer lets the latch borrow the time and
reports a slack of exactly zero. In run r15 a latch borrows at most
11.08 ns of the 20.66 ns half period at slow (``in_data[4]``), so each of
these inputs still has at least 9.58 ns of borrow left at the slow corner
and 9.34 ns at the fast corner, as the margin summary of the script lists.

``make pad-list PAD_DB=database PAD_RUN=run`` writes the table to
build/own/pad_list/pad_list.rst and the margins with their paths to
pad_list.txt beside it. The section below is that file, copied as a whole.
The script fails when a pad has no bond pad or no port, a port has no pad
or no budget, a timing query finds no path, the timer applies a delay other
than the budget, or a margin is negative.

.. Generated by scripts/pad_list.tcl, replaced as a whole by make pad-list

Pad list from scripts/pad_list.tcl, run r18
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Generated by scripts/pad_list.tcl from build/flow/6_final.odb of run r18
(sha256 cbea98cce48a...). Margins are the worst slack in ns, setup / hold.

=== ===== === ====================== ================ ================ ====== ====== =============== =============== =============== =============== =================== ===================
no. edge  pos cell                   net              direction        x      y      func budget     func slow       func fast       shift budget    shift slow          shift fast
=== ===== === ====================== ================ ================ ====== ====== =============== =============== =============== =============== =================== ===================
1   west  1   sg13g2_IOPadIn         ``in_data[0]``   in               105.0  360.0  5.5 / 1.0 ICLK  1.168 / 3.325   3.061 / 1.887   10.0 / 0.0 CCLK 8.665 / 1.501       8.880 / 0.375
2   west  2   sg13g2_IOPadIn         ``in_data[1]``   in               105.0  440.0  5.5 / 1.0 ICLK  2.170 / 3.150   3.477 / 1.818   10.0 / 0.0 CCLK 0.000 latch / 1.326 0.000 latch / 0.306
3   west  3   sg13g2_IOPadIn         ``in_data[2]``   in               105.0  520.0  5.5 / 1.0 ICLK  2.016 / 3.363   3.413 / 1.895   10.0 / 0.0 CCLK 0.000 latch / 1.539 0.000 latch / 0.383
4   west  4   sg13g2_IOPadIn         ``in_data[3]``   in               105.0  600.0  5.5 / 1.0 ICLK  1.747 / 3.123   3.300 / 1.808   10.0 / 0.0 CCLK 0.000 latch / 1.299 0.000 latch / 0.296
5   west  5   sg13g2_IOPadIOVss      ``IOVSS``        ground           105.0  690.0
6   west  6   sg13g2_IOPadIn         ``in_data[4]``   in               105.0  780.0  5.5 / 1.0 ICLK  1.674 / 3.321   3.279 / 1.877   10.0 / 0.0 CCLK 0.000 latch / 1.497 0.000 latch / 0.365
7   west  7   sg13g2_IOPadIn         ``in_data[5]``   in               105.0  860.0  5.5 / 1.0 ICLK  2.549 / 3.466   5.171 / 1.969   10.0 / 0.0 CCLK 25.120 / 1.642      27.460 / 0.457
8   west  8   sg13g2_IOPadIn         ``in_data[6]``   in               105.0  940.0  5.5 / 1.0 ICLK  2.587 / 3.199   5.190 / 1.863   10.0 / 0.0 CCLK 25.158 / 1.374      27.479 / 0.351
9   west  9   sg13g2_IOPadIn         ``in_data[7]``   in               105.0  1020.0 5.5 / 1.0 ICLK  2.590 / 3.133   5.197 / 1.815   10.0 / 0.0 CCLK 25.162 / 1.309      27.486 / 0.303
10  west  10  sg13g2_IOPadIn         ``in_data[8]``   in               105.0  1100.0 5.5 / 1.0 ICLK  2.750 / 3.355   5.267 / 1.906   10.0 / 0.0 CCLK 25.321 / 1.530      27.556 / 0.394
11  west  11  sg13g2_IOPadIn         ``in_data[9]``   in               105.0  1180.0 5.5 / 1.0 ICLK  2.604 / 3.459   5.210 / 1.942   10.0 / 0.0 CCLK 25.176 / 1.635      27.499 / 0.430
12  west  12  sg13g2_IOPadIn         ``in_data[10]``  in               105.0  1260.0 5.5 / 1.0 ICLK  2.829 / 3.252   5.300 / 1.862   10.0 / 0.0 CCLK 25.401 / 1.428      27.589 / 0.350
13  west  13  sg13g2_IOPadIn         ``in_data[11]``  in               105.0  1340.0 5.5 / 1.0 ICLK  2.810 / 3.269   5.287 / 1.873   10.0 / 0.0 CCLK 25.381 / 1.445      27.577 / 0.361
14  west  14  sg13g2_IOPadIn         ``in_data[12]``  in               105.0  1420.0 5.5 / 1.0 ICLK  2.777 / 3.298   5.274 / 1.883   10.0 / 0.0 CCLK 25.348 / 1.474      27.563 / 0.371
15  west  15  sg13g2_IOPadIOVdd      ``IOVDD``        power            105.0  1510.0
16  west  16  sg13g2_IOPadIn         ``in_data[13]``  in               105.0  1600.0 5.5 / 1.0 ICLK  2.364 / 3.641   5.100 / 2.041   10.0 / 0.0 CCLK 24.936 / 1.816      27.389 / 0.529
17  west  17  sg13g2_IOPadIn         ``in_data[14]``  in               105.0  1680.0 5.5 / 1.0 ICLK  2.381 / 3.624   5.111 / 2.031   10.0 / 0.0 CCLK 24.952 / 1.800      27.400 / 0.518
18  west  18  sg13g2_IOPadIn         ``in_data[15]``  in               105.0  1760.0 5.5 / 1.0 ICLK  2.417 / 3.590   5.125 / 2.019   10.0 / 0.0 CCLK 24.989 / 1.765      27.415 / 0.507
19  west  19  sg13g2_IOPadIn         ``in_par``       in               105.0  1840.0 5.5 / 1.0 ICLK  2.446 / 3.561   5.137 / 2.008   10.0 / 0.0 CCLK 25.018 / 1.737      27.427 / 0.496
20  west  20  sg13g2_IOPadIn         ``iclk``         in               105.0  1920.0 clock                                           unused
21  west  21  sg13g2_IOPadIn         ``in_c1j1v1``    in               105.0  2000.0 5.5 / 1.0 ICLK  2.615 / 3.502   5.168 / 2.014   10.0 / 0.0 CCLK 25.187 / 1.678      27.457 / 0.502
22  west  22  sg13g2_IOPadIn         ``in_spe``       in               105.0  2080.0 5.5 / 1.0 ICLK  2.559 / 3.554   5.145 / 2.035   10.0 / 0.0 CCLK 25.131 / 1.730      27.434 / 0.523
23  west  23  sg13g2_IOPadIn         ``in_data[16]``  in               105.0  2160.0 5.5 / 1.0 ICLK  2.407 / 3.603   5.110 / 2.037   10.0 / 0.0 CCLK 24.979 / 1.778      27.400 / 0.524
24  west  24  sg13g2_IOPadIn         ``in_data[17]``  in               105.0  2240.0 5.5 / 1.0 ICLK  2.415 / 3.595   5.114 / 2.033   10.0 / 0.0 CCLK 24.986 / 1.771      27.403 / 0.521
25  west  25  sg13g2_IOPadIn         ``in_data[18]``  in               105.0  2320.0 5.5 / 1.0 ICLK  2.362 / 3.647   5.093 / 2.051   10.0 / 0.0 CCLK 24.933 / 1.822      27.382 / 0.539
26  west  26  sg13g2_IOPadIOVss      ``IOVSS``        ground           105.0  2410.0
27  west  27  sg13g2_IOPadIn         ``in_data[19]``  in               105.0  2500.0 5.5 / 1.0 ICLK  2.261 / 3.739   5.053 / 2.085   10.0 / 0.0 CCLK 24.833 / 1.915      27.342 / 0.573
28  west  28  sg13g2_IOPadIn         ``in_data[20]``  in               105.0  2580.0 5.5 / 1.0 ICLK  2.131 / 3.865   4.998 / 2.133   10.0 / 0.0 CCLK 24.703 / 2.041      27.287 / 0.621
29  west  29  sg13g2_IOPadIn         ``in_data[21]``  in               105.0  2660.0 5.5 / 1.0 ICLK  2.692 / 3.379   5.232 / 1.923   10.0 / 0.0 CCLK 25.263 / 1.555      27.522 / 0.410
30  west  30  sg13g2_IOPadIn         ``in_data[22]``  in               105.0  2740.0 5.5 / 1.0 ICLK  2.628 / 3.469   5.208 / 1.960   10.0 / 0.0 CCLK 25.199 / 1.645      27.497 / 0.448
31  west  31  sg13g2_IOPadIn         ``in_data[23]``  in               105.0  2820.0 5.5 / 1.0 ICLK  2.437 / 3.655   5.129 / 2.031   10.0 / 0.0 CCLK 25.008 / 1.831      27.419 / 0.519
32  west  32  sg13g2_IOPadIn         ``in_data[24]``  in               105.0  2900.0 5.5 / 1.0 ICLK  2.662 / 3.442   5.219 / 1.953   10.0 / 0.0 CCLK 25.233 / 1.618      27.509 / 0.441
33  west  33  sg13g2_IOPadIn         ``in_data[25]``  in               105.0  2980.0 5.5 / 1.0 ICLK  2.575 / 3.515   5.178 / 1.984   10.0 / 0.0 CCLK 25.146 / 1.691      27.467 / 0.472
34  west  34  sg13g2_IOPadIn         ``in_data[26]``  in               105.0  3060.0 5.5 / 1.0 ICLK  2.660 / 3.434   5.213 / 1.954   10.0 / 0.0 CCLK 25.231 / 1.610      27.502 / 0.442
35  west  35  sg13g2_IOPadIn         ``in_data[27]``  in               105.0  3140.0 5.5 / 1.0 ICLK  2.602 / 3.532   5.193 / 1.994   10.0 / 0.0 CCLK 25.173 / 1.708      27.482 / 0.482
36  west  36  sg13g2_IOPadIOVdd      ``IOVDD``        power            105.0  3230.0
37  west  37  sg13g2_IOPadIn         ``in_data[28]``  in               105.0  3320.0 5.5 / 1.0 ICLK  2.474 / 3.655   5.141 / 2.042   10.0 / 0.0 CCLK 25.046 / 1.830      27.430 / 0.530
38  west  38  sg13g2_IOPadIn         ``in_data[29]``  in               105.0  3400.0 5.5 / 1.0 ICLK  2.333 / 3.791   5.079 / 2.099   10.0 / 0.0 CCLK 24.905 / 1.967      27.368 / 0.587
39  west  39  sg13g2_IOPadIn         ``in_data[30]``  in               105.0  3480.0 5.5 / 1.0 ICLK  2.817 / 3.399   5.281 / 1.925   10.0 / 0.0 CCLK 25.388 / 1.575      27.570 / 0.413
40  west  40  sg13g2_IOPadIn         ``in_data[31]``  in               105.0  3560.0 5.5 / 1.0 ICLK  2.877 / 3.363   5.308 / 1.913   10.0 / 0.0 CCLK 25.448 / 1.539      27.597 / 0.401
41  north 1   sg13g2_IOPadIn         ``rst_n``        in               390.0  3815.0 10.0 bound      7.099           8.697           10.0 bound      2.610               6.984
42  north 2   sg13g2_IOPadVdd        ``VDD``          power            510.0  3815.0
43  north 3   sg13g2_IOPadIn         ``spi_cs_n``     in               630.0  3815.0 10.0 / 0.0 SCLK 9.192 / 1.143   11.753 / 0.370  unused
44  north 4   sg13g2_IOPadIn         ``sclk``         in               740.0  3815.0 clock                                           unused
45  north 5   sg13g2_IOPadIn         ``spi_mosi``     in               850.0  3815.0 10.0 / 0.0 SCLK 10.001 / 26.179 11.983 / 25.509 10.0 / 0.0 CCLK 25.572 / 0.880      27.477 / 0.295
46  north 6   sg13g2_IOPadTriOut16mA ``spi_miso``     out, three-state 960.0  3815.0 10.0 / 0.0 SCLK 4.282 / 31.379  9.365 / 27.797  10.0 / 0.0 CCLK 0.672 / 27.111      5.085 / 22.993
47  north 7   sg13g2_IOPadVss        ``VSS``          ground           1080.0 3815.0
48  north 8   sg13g2_IOPadTriOut16mA ``irq_n``        out, three-state 1200.0 3815.0 10.0 bound      4.667           7.722           10.0 bound      4.667               7.722
49  east  1   sg13g2_IOPadOut16mA    ``out_data[31]`` out              1493.0 3560.0 6.0 / 1.0 OCLK  0.368 / 3.527   3.817 / 0.675   10.0 / 0.0 CCLK 16.917 / 10.616     23.501 / 4.440
50  east  2   sg13g2_IOPadOut16mA    ``out_data[30]`` out              1493.0 3480.0 6.0 / 1.0 OCLK  0.247 / 3.590   3.774 / 0.696   10.0 / 0.0 CCLK 16.797 / 10.680     23.458 / 4.461
51  east  3   sg13g2_IOPadOut16mA    ``out_data[29]`` out              1493.0 3400.0 6.0 / 1.0 OCLK  0.190 / 3.638   3.751 / 0.712   10.0 / 0.0 CCLK 16.740 / 10.728     23.436 / 4.477
52  east  4   sg13g2_IOPadOut16mA    ``out_data[28]`` out              1493.0 3320.0 6.0 / 1.0 OCLK  0.171 / 3.664   3.753 / 0.715   10.0 / 0.0 CCLK 16.721 / 10.754     23.437 / 4.480
53  east  5   sg13g2_IOPadIOVdd      ``IOVDD``        power            1493.0 3230.0
54  east  6   sg13g2_IOPadOut16mA    ``out_data[27]`` out              1493.0 3140.0 6.0 / 1.0 OCLK  0.530 / 3.358   3.889 / 0.599   10.0 / 0.0 CCLK 17.080 / 10.447     23.573 / 4.364
55  east  7   sg13g2_IOPadOut16mA    ``out_data[26]`` out              1493.0 3060.0 6.0 / 1.0 OCLK  0.441 / 3.421   3.868 / 0.609   10.0 / 0.0 CCLK 16.991 / 10.511     23.552 / 4.374
56  east  8   sg13g2_IOPadOut16mA    ``out_data[25]`` out              1493.0 2980.0 6.0 / 1.0 OCLK  0.410 / 3.445   3.847 / 0.628   10.0 / 0.0 CCLK 16.960 / 10.535     23.531 / 4.392
57  east  9   sg13g2_IOPadOut16mA    ``out_data[24]`` out              1493.0 2900.0 6.0 / 1.0 OCLK  0.369 / 3.471   3.833 / 0.637   10.0 / 0.0 CCLK 16.919 / 10.560     23.517 / 4.402
58  east  10  sg13g2_IOPadOut16mA    ``out_data[23]`` out              1493.0 2820.0 6.0 / 1.0 OCLK  0.577 / 3.311   3.922 / 0.567   10.0 / 0.0 CCLK 17.127 / 10.401     23.606 / 4.332
59  east  11  sg13g2_IOPadOut16mA    ``out_data[22]`` out              1493.0 2740.0 6.0 / 1.0 OCLK  0.790 / 3.151   4.011 / 0.500   10.0 / 0.0 CCLK 17.340 / 10.241     23.696 / 4.264
60  east  12  sg13g2_IOPadOut16mA    ``out_data[21]`` out              1493.0 2660.0 6.0 / 1.0 OCLK  0.561 / 3.344   3.925 / 0.574   10.0 / 0.0 CCLK 17.111 / 10.433     23.609 / 4.338
61  east  13  sg13g2_IOPadOut16mA    ``out_data[20]`` out              1493.0 2580.0 6.0 / 1.0 OCLK  0.617 / 3.302   3.946 / 0.558   10.0 / 0.0 CCLK 17.167 / 10.392     23.630 / 4.323
62  east  14  sg13g2_IOPadOut16mA    ``out_data[19]`` out              1493.0 2500.0 6.0 / 1.0 OCLK  0.890 / 3.087   4.055 / 0.472   10.0 / 0.0 CCLK 17.439 / 10.176     23.739 / 4.237
63  east  15  sg13g2_IOPadIOVss      ``IOVSS``        ground           1493.0 2410.0
64  east  16  sg13g2_IOPadOut16mA    ``out_data[18]`` out              1493.0 2320.0 6.0 / 1.0 OCLK  0.690 / 3.029   3.980 / 0.459   10.0 / 0.0 CCLK 17.240 / 10.118     23.664 / 4.223
65  east  17  sg13g2_IOPadOut16mA    ``out_data[17]`` out              1493.0 2240.0 6.0 / 1.0 OCLK  0.716 / 3.018   3.991 / 0.453   10.0 / 0.0 CCLK 17.266 / 10.107     23.675 / 4.218
66  east  18  sg13g2_IOPadOut16mA    ``out_data[16]`` out              1493.0 2160.0 6.0 / 1.0 OCLK  0.848 / 2.952   4.043 / 0.426   10.0 / 0.0 CCLK 17.398 / 10.041     23.727 / 4.191
67  east  19  sg13g2_IOPadOut16mA    ``out_spe``      out              1493.0 2080.0 6.0 / 1.0 OCLK  0.316 / 3.394   3.842 / 0.593   10.0 / 0.0 CCLK 16.866 / 10.483     23.526 / 4.357
68  east  20  sg13g2_IOPadOut16mA    ``out_c1j1v1``   out              1493.0 2000.0 6.0 / 1.0 OCLK  0.430 / 3.339   3.885 / 0.571   10.0 / 0.0 CCLK 16.980 / 10.428     23.570 / 4.336
69  east  21  sg13g2_IOPadOut16mA    ``oclk``         out              1493.0 1920.0 clock                                           clock
70  east  22  sg13g2_IOPadOut16mA    ``out_par``      out              1493.0 1840.0 6.0 / 1.0 OCLK  0.807 / 3.006   4.028 / 0.445   10.0 / 0.0 CCLK 17.357 / 10.096     23.712 / 4.210
71  east  23  sg13g2_IOPadOut16mA    ``out_data[15]`` out              1493.0 1760.0 6.0 / 1.0 OCLK  0.633 / 3.052   3.961 / 0.467   10.0 / 0.0 CCLK 17.183 / 10.142     23.645 / 4.232
72  east  24  sg13g2_IOPadOut16mA    ``out_data[14]`` out              1493.0 1680.0 6.0 / 1.0 OCLK  0.757 / 2.996   4.007 / 0.444   10.0 / 0.0 CCLK 17.307 / 10.085     23.691 / 4.209
73  east  25  sg13g2_IOPadOut16mA    ``out_data[13]`` out              1493.0 1600.0 6.0 / 1.0 OCLK  0.641 / 3.059   3.965 / 0.468   10.0 / 0.0 CCLK 17.191 / 10.149     23.649 / 4.233
74  east  26  sg13g2_IOPadIOVdd      ``IOVDD``        power            1493.0 1510.0
75  east  27  sg13g2_IOPadOut16mA    ``out_data[12]`` out              1493.0 1420.0 6.0 / 1.0 OCLK  0.746 / 3.204   3.998 / 0.517   10.0 / 0.0 CCLK 17.296 / 10.293     23.682 / 4.282
76  east  28  sg13g2_IOPadOut16mA    ``out_data[11]`` out              1493.0 1340.0 6.0 / 1.0 OCLK  0.700 / 3.239   3.980 / 0.531   10.0 / 0.0 CCLK 17.250 / 10.328     23.664 / 4.295
77  east  29  sg13g2_IOPadOut16mA    ``out_data[10]`` out              1493.0 1260.0 6.0 / 1.0 OCLK  0.657 / 3.275   3.965 / 0.545   10.0 / 0.0 CCLK 17.207 / 10.364     23.649 / 4.309
78  east  30  sg13g2_IOPadOut16mA    ``out_data[9]``  out              1493.0 1180.0 6.0 / 1.0 OCLK  0.690 / 3.236   3.973 / 0.532   10.0 / 0.0 CCLK 17.240 / 10.325     23.657 / 4.297
79  east  31  sg13g2_IOPadOut16mA    ``out_data[8]``  out              1493.0 1100.0 6.0 / 1.0 OCLK  0.588 / 3.307   3.934 / 0.560   10.0 / 0.0 CCLK 17.137 / 10.397     23.618 / 4.325
80  east  32  sg13g2_IOPadOut16mA    ``out_data[7]``  out              1493.0 1020.0 6.0 / 1.0 OCLK  0.389 / 3.505   3.849 / 0.645   10.0 / 0.0 CCLK 16.515 / 10.939     23.391 / 4.523
81  east  33  sg13g2_IOPadOut16mA    ``out_data[6]``  out              1493.0 940.0  6.0 / 1.0 OCLK  0.316 / 3.570   3.823 / 0.664   10.0 / 0.0 CCLK 16.815 / 10.700     23.485 / 4.446
82  east  34  sg13g2_IOPadOut16mA    ``out_data[5]``  out              1493.0 860.0  6.0 / 1.0 OCLK  0.317 / 3.564   3.819 / 0.665   10.0 / 0.0 CCLK 16.654 / 10.826     23.421 / 4.495
83  east  35  sg13g2_IOPadOut16mA    ``out_data[4]``  out              1493.0 780.0  6.0 / 1.0 OCLK  0.421 / 3.506   3.858 / 0.648   10.0 / 0.0 CCLK 16.310 / 11.096     23.273 / 4.612
84  east  36  sg13g2_IOPadIOVss      ``IOVSS``        ground           1493.0 690.0
85  east  37  sg13g2_IOPadOut16mA    ``out_data[3]``  out              1493.0 600.0  6.0 / 1.0 OCLK  0.289 / 3.617   3.798 / 0.700   10.0 / 0.0 CCLK 16.622 / 10.877     23.355 / 4.571
86  east  38  sg13g2_IOPadOut16mA    ``out_data[2]``  out              1493.0 520.0  6.0 / 1.0 OCLK  0.153 / 3.719   3.748 / 0.736   10.0 / 0.0 CCLK 16.531 / 10.952     23.328 / 4.588
87  east  39  sg13g2_IOPadOut16mA    ``out_data[1]``  out              1493.0 440.0  6.0 / 1.0 OCLK  0.225 / 3.704   3.775 / 0.730   10.0 / 0.0 CCLK 16.556 / 10.972     23.356 / 4.581
88  east  40  sg13g2_IOPadOut16mA    ``out_data[0]``  out              1493.0 360.0  6.0 / 1.0 OCLK  0.186 / 3.712   3.760 / 0.735   10.0 / 0.0 CCLK 16.291 / 11.139     23.236 / 4.660
89  south 1   sg13g2_IOPadVss        ``VSS``          ground           1183.0 105.0
90  south 2   sg13g2_IOPadIn         ``scan_en``      in               1054.0 105.0  held 0                                          held 1
91  south 3   sg13g2_IOPadVdd        ``VDD``          power            925.0  105.0
92  south 4   sg13g2_IOPadIn         ``cclk``         in               796.0  105.0  clock                                           clock
93  south 5   sg13g2_IOPadVss        ``VSS``          ground           667.0  105.0
94  south 6   sg13g2_IOPadIn         ``test_mode``    in               538.0  105.0  held 0                                          held 1
95  south 7   sg13g2_IOPadVdd        ``VDD``          power            409.0  105.0
=== ===== === ====================== ================ ================ ====== ====== =============== =============== =============== =============== =================== ===================

.. End of the generated pad list


SPI frame
---------

The port is an SPI slave in mode 0 (SCLK low when idle, data taken on the
rising edge and changed on the falling edge), most significant bit first.
A frame starts when ``spi_cs_n`` falls and ends when it rises.

.. list-table::
   :header-rows: 1

   * - bytes
     - write frame (command 0x02)
     - read frame (command 0x03)
   * - 0
     - command on MOSI
     - command on MOSI
   * - 1
     - register address on MOSI
     - register address on MOSI
   * - 2
     - data bits 31:24 on MOSI
     - dummy byte; MISO is 0
   * - 3 to 5
     - data bits 23:0 on MOSI
     - data bits 31:8 on MISO
   * - 6
     -
     - data bits 7:0 on MISO

MISO is high-impedance between frames. Its driver is switched on by the
first falling SCLK edge of a frame, before the first bit that the host
takes from it, and off as soon as ``spi_cs_n`` rises.

A write takes effect when the last data bit (bit 47 of the frame) is taken.
A frame that ends earlier writes nothing. A read samples the register after
the address byte, and MISO carries the value from bit 24. Bits after the
end of a frame's fields are ignored. A frame with any other command does
nothing, and MISO then stays 0.

``spi_cs_n`` must stay high for at least 50 ns between frames, and
``rst_n`` must rise at least 50 ns before the first frame. A frame while
the register side is in reset changes nothing, and a read then returns
0x00000000.


Registers
---------

Addresses are byte addresses of 32-bit registers. An unlisted address reads
0 and ignores writes, and unlisted bits read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ID
     - RO
     - 0x4E545349
     - device identifier
   * - 0x04
     - CTRL
     - RW
     - 0
     - [0] ENABLE, [1] LAYOUT (0 AU-3, 1 AU-4), [2] LINE_RESET,
       [3] CORE_RESET
   * - 0x08
     - STATUS
     - RO
     - 0
     - [0] IN_FRAME, [1] ACTIVE_MAP, [2] SWAP_PENDING, [3] MBIST_BUSY,
       [4] MBIST_DONE, [5] RUNNING
   * - 0x0C
     - ALARM
     - RW1C
     - 0
     - [0] PARITY, [1] FORMAT, [2] MAP_ERROR, [3] UNDERFLOW,
       [4] OVERFLOW, [5] COLLISION, [6] REFUSED, [7] SWAP_DONE,
       [8] MBIST_DONE
   * - 0x10
     - IRQ_MASK
     - RW
     - 0
     - [8:0] one enable per ALARM bit
   * - 0x14
     - SWAP
     - WO
     -
     - [0] REQUEST, [1] CANCEL
   * - 0x18
     - MAP_ADDR
     - RW
     - 0
     - [9:0] map word address
   * - 0x1C
     - MAP_WDATA_LO
     - RW
     - 0
     - map word bits 31:0
   * - 0x20
     - MAP_WDATA_HI
     - RW
     - 0
     - map word bits 63:32
   * - 0x24
     - MAP_CMD
     - WO
     -
     - [0] WRITE, [1] READ (WRITE wins if both are set)
   * - 0x28
     - MAP_RDATA_LO
     - RO
     - 0
     - map word bits 31:0 of the last read
   * - 0x2C
     - MAP_RDATA_HI
     - RO
     - 0
     - map word bits 63:32 of the last read
   * - 0x30
     - MBIST
     - WO
     -
     - [0] START
   * - 0x34
     - MBIST_FAIL
     - RO
     - 0
     - [3:0] bank 0 of copies 0 to 3, [7:4] bank 1 of copies 0 to 3,
       [8] map 0, [9] map 1
   * - 0x38
     - MAP_ERRORS
     - RO, write clears
     - 0
     - [15:0] active map words read with at least one entry whose source
       is 4,032 or more, saturating
   * - 0x3C
     - REVISION
     - RO
     - 0x00
     - [7:0] silicon revision

CTRL.ENABLE lets the datapath write and read the data macros. With it at 0
the receiver still frames and the generator still sends overhead, with
0x00 payload. LINE_RESET and CORE_RESET each hold the datapath on both
clocks in reset while set (doc/plan.rst, section Resets). LAYOUT must only
be changed while ENABLE is 0.

STATUS.RUNNING is 1 when the datapath is out of reset on both clocks.
STATUS.MBIST_DONE stays set from the end of a test until the next START.

MAP_ERRORS counts one per map word, however many of its four entries are
out of range. A write of any value clears it, and a word counted in the
cycle of the write counts as 1 after the clear.

REVISION tells which revision of the silicon the host talks to. It reads
0x00 on the frozen chip, 0x02 after the force-AIS change and 0x01 after
the metal-only change described below. Each bit is driven by one of a
tie-high and a tie-low cell placed beside each other, so one metal
connection sets the bit and a change on the metal masks alone can give a
new value.

An ALARM bit is set by its event and cleared by writing 1 to it. An event
in the same cycle as the clearing write wins. ``irq_n`` is driven low
while any ALARM bit with its IRQ_MASK bit set is 1.

.. list-table:: Alarm events
   :header-rows: 1

   * - bit
     - set by
   * - PARITY
     - an ingress word with even parity
   * - FORMAT
     - a reframe, a missing C1, a misplaced marker or a wrong SPE level
   * - MAP_ERROR
     - an active map entry with a source of 4,032 or more, at its read
   * - UNDERFLOW
     - a payload word of a locked output row that was not in the egress
       store in time
   * - OVERFLOW
     - an ingress word that found the ingress store full and was dropped
   * - COLLISION
     - a data macro read suppressed because the macro was written in the
       same cycle
   * - REFUSED
     - a refused map access, swap request, self-test start or ENABLE write
   * - SWAP_DONE
     - a swap taking effect
   * - MBIST_DONE
     - the end of a self-test

MAP_ERRORS read-and-clear (revision 0x01)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the frozen chip the host reads MAP_ERRORS and then writes it to clear
it, and a word counted between the read and the write is lost. The
metal-only change makes the register read-and-clear, and REVISION then
reads 0x01. The force-AIS chip keeps the frozen behaviour.

After the change a read of MAP_ERRORS returns the count and clears it in
the same core cycle. A word counted in that cycle is not in the value
returned and counts as 1 after the clear. No word is lost between reads,
so the sum of the values that the host reads equals the number of words
counted. A write still clears the count as before.

The clear takes effect once the read's address byte is taken, at bit 16
of the frame. A frame that is cut after that loses the count, whether it
ends at bit 16 or inside the data bits (at bit 40, for example). A frame
cut before bit 16 reads nothing and clears nothing.

Map access
~~~~~~~~~~

To write map word j of the standby map, write j to MAP_ADDR, the word to
MAP_WDATA_LO and MAP_WDATA_HI, then 1 to MAP_CMD. To read it back, write
j to MAP_ADDR and 2 to MAP_CMD, then read MAP_RDATA_LO and MAP_RDATA_HI.
The access is done within four CCLK cycles, long before the next SPI frame
can arrive.

A typical start after reset, with the datapath disabled: load the standby
map, request a swap (it takes effect at once), load the new standby map,
set CTRL.LAYOUT, then set CTRL.ENABLE. To change the connections in
service: load the standby map, request a swap, and poll
STATUS.SWAP_PENDING or wait for ALARM.SWAP_DONE.


Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - host map write or read against a pending swap
     - refused, ALARM.REFUSED, the map is unchanged
   * - host map write or read against self-test
     - refused from START until the cycle after A_BIST_EN falls,
       ALARM.REFUSED, the map is unchanged
   * - host map write against a datapath read
     - never meet: the host reaches only the standby macro and the
       datapath only the active one
   * - swap taking effect against a host map access
     - never meet: accesses are refused while the swap is pending
   * - two swap requests
     - the second, while the first is pending, changes nothing
   * - swap request while ENABLE is 0
     - takes effect at once, ALARM.SWAP_DONE
   * - cancel with no swap pending
     - does nothing
   * - read and write of one data macro in one cycle
     - never in normal traffic; the read is suppressed, its word's four
       bytes are 0x00 and ALARM.COLLISION is set
   * - SPI frame during chip reset
     - ignored, reads return 0x00000000
   * - SPI frame during a soft reset
     - served normally, since the register file is not reset
   * - self-test START while ENABLE is 1 or a test runs
     - refused, ALARM.REFUSED
   * - ENABLE set while a test runs
     - refused, ENABLE stays 0, ALARM.REFUSED
   * - alarm event and its clearing write in one cycle
     - the event wins and the bit stays set
   * - map word counted and MAP_ERRORS written in one cycle
     - MAP_ERRORS is 1 after the write
   * - map word counted and MAP_ERRORS read in one cycle
     - the read returns the count without the word. Revision 0x01 then
       holds 1, the other revisions hold the count plus 1
