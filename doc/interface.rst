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
reports a slack of exactly zero. In run r09 each of these inputs still had
at least 8.32 ns of borrow left at the slow corner and 8.83 ns at the fast
corner, as the margin summary of the script lists.

``make pad-list PAD_DB=database PAD_RUN=run`` writes the table to
build/own/pad_list/pad_list.rst and the margins with their paths to
pad_list.txt beside it. The section below is that file, copied as a whole.
The script fails when a pad has no bond pad or no port, a port has no pad
or no budget, a timing query finds no path, the timer applies a delay other
than the budget, or a margin is negative.

.. Generated by scripts/pad_list.tcl, replaced as a whole by make pad-list

Pad list from scripts/pad_list.tcl, run r09
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Generated by scripts/pad_list.tcl from build/flow/6_final.odb of run r09
(sha256 5857c827c949...). Margins are the worst slack in ns, setup / hold.

=== ===== === ====================== ================ ================ ====== ====== =============== ============== =============== =============== =================== ===================
no. edge  pos cell                   net              direction        x      y      func budget     func slow      func fast       shift budget    shift slow          shift fast
=== ===== === ====================== ================ ================ ====== ====== =============== ============== =============== =============== =================== ===================
1   west  1   sg13g2_IOPadIn         ``in_data[0]``   in               105.0  360.0  5.5 / 1.0 ICLK  1.323 / 3.899  3.129 / 2.187   10.0 / 0.0 CCLK 8.961 / 1.438       9.061 / 0.393
2   west  2   sg13g2_IOPadIn         ``in_data[1]``   in               105.0  440.0  5.5 / 1.0 ICLK  1.520 / 4.451  3.201 / 2.420   10.0 / 0.0 CCLK 0.000 latch / 1.990 0.000 latch / 0.627
3   west  3   sg13g2_IOPadIn         ``in_data[2]``   in               105.0  520.0  5.5 / 1.0 ICLK  1.471 / 4.482  3.183 / 2.432   10.0 / 0.0 CCLK 0.000 latch / 2.021 0.000 latch / 0.639
4   west  4   sg13g2_IOPadIn         ``in_data[3]``   in               105.0  600.0  5.5 / 1.0 ICLK  1.429 / 4.571  3.253 / 2.455   10.0 / 0.0 CCLK 0.000 latch / 2.111 0.000 latch / 0.661
5   west  5   sg13g2_IOPadIOVss      ``IOVSS``        ground           105.0  690.0
6   west  6   sg13g2_IOPadIn         ``in_data[4]``   in               105.0  780.0  5.5 / 1.0 ICLK  1.254 / 4.461  3.092 / 2.417   10.0 / 0.0 CCLK 0.000 latch / 2.000 0.000 latch / 0.624
7   west  7   sg13g2_IOPadIn         ``in_data[5]``   in               105.0  860.0  5.5 / 1.0 ICLK  1.659 / 3.986  4.770 / 2.206   10.0 / 0.0 CCLK 24.807 / 1.525      27.314 / 0.413
8   west  8   sg13g2_IOPadIn         ``in_data[6]``   in               105.0  940.0  5.5 / 1.0 ICLK  1.659 / 4.154  4.769 / 2.265   10.0 / 0.0 CCLK 24.807 / 1.694      27.313 / 0.472
9   west  9   sg13g2_IOPadIn         ``in_data[7]``   in               105.0  1020.0 5.5 / 1.0 ICLK  1.727 / 4.045  4.800 / 2.224   10.0 / 0.0 CCLK 24.875 / 1.584      27.344 / 0.430
10  west  10  sg13g2_IOPadIn         ``in_data[8]``   in               105.0  1100.0 5.5 / 1.0 ICLK  1.991 / 4.041  4.910 / 2.244   10.0 / 0.0 CCLK 25.138 / 1.580      27.454 / 0.451
11  west  11  sg13g2_IOPadIn         ``in_data[9]``   in               105.0  1180.0 5.5 / 1.0 ICLK  1.257 / 4.651  4.605 / 2.496   10.0 / 0.0 CCLK 24.405 / 2.191      27.148 / 0.702
12  west  12  sg13g2_IOPadIn         ``in_data[10]``  in               105.0  1260.0 5.5 / 1.0 ICLK  1.412 / 4.507  4.668 / 2.443   10.0 / 0.0 CCLK 24.560 / 2.046      27.211 / 0.650
13  west  13  sg13g2_IOPadIn         ``in_data[11]``  in               105.0  1340.0 5.5 / 1.0 ICLK  1.548 / 4.379  4.725 / 2.395   10.0 / 0.0 CCLK 24.696 / 1.919      27.268 / 0.601
14  west  14  sg13g2_IOPadIn         ``in_data[12]``  in               105.0  1420.0 5.5 / 1.0 ICLK  1.439 / 4.487  4.680 / 2.434   10.0 / 0.0 CCLK 24.587 / 2.027      27.224 / 0.640
15  west  15  sg13g2_IOPadIOVdd      ``IOVDD``        power            105.0  1510.0
16  west  16  sg13g2_IOPadIn         ``in_data[13]``  in               105.0  1600.0 5.5 / 1.0 ICLK  1.495 / 4.431  4.701 / 2.414   10.0 / 0.0 CCLK 24.642 / 1.971      27.245 / 0.620
17  west  17  sg13g2_IOPadIn         ``in_data[14]``  in               105.0  1680.0 5.5 / 1.0 ICLK  1.586 / 4.343  4.738 / 2.381   10.0 / 0.0 CCLK 24.734 / 1.882      27.282 / 0.588
18  west  18  sg13g2_IOPadIn         ``in_data[15]``  in               105.0  1760.0 5.5 / 1.0 ICLK  1.596 / 4.333  4.743 / 2.378   10.0 / 0.0 CCLK 24.744 / 1.872      27.286 / 0.584
19  west  19  sg13g2_IOPadIn         ``in_par``       in               105.0  1840.0 5.5 / 1.0 ICLK  1.564 / 4.368  4.716 / 2.407   10.0 / 0.0 CCLK 24.712 / 1.907      27.259 / 0.614
20  west  20  sg13g2_IOPadIn         ``iclk``         in               105.0  1920.0 clock                                          unused
21  west  21  sg13g2_IOPadIn         ``in_c1j1v1``    in               105.0  2000.0 5.5 / 1.0 ICLK  1.879 / 4.153  4.853 / 2.299   10.0 / 0.0 CCLK 25.027 / 1.692      27.397 / 0.506
22  west  22  sg13g2_IOPadIn         ``in_spe``       in               105.0  2080.0 5.5 / 1.0 ICLK  1.869 / 4.165  4.838 / 2.319   10.0 / 0.0 CCLK 25.017 / 1.704      27.382 / 0.526
23  west  23  sg13g2_IOPadIn         ``in_data[16]``  in               105.0  2160.0 5.5 / 1.0 ICLK  1.650 / 4.285  4.762 / 2.365   10.0 / 0.0 CCLK 24.798 / 1.824      27.306 / 0.571
24  west  24  sg13g2_IOPadIn         ``in_data[17]``  in               105.0  2240.0 5.5 / 1.0 ICLK  1.632 / 4.303  4.755 / 2.371   10.0 / 0.0 CCLK 24.780 / 1.842      27.298 / 0.578
25  west  25  sg13g2_IOPadIn         ``in_data[18]``  in               105.0  2320.0 5.5 / 1.0 ICLK  1.646 / 4.288  4.765 / 2.360   10.0 / 0.0 CCLK 24.794 / 1.827      27.309 / 0.567
26  west  26  sg13g2_IOPadIOVss      ``IOVSS``        ground           105.0  2410.0
27  west  27  sg13g2_IOPadIn         ``in_data[19]``  in               105.0  2500.0 5.5 / 1.0 ICLK  1.467 / 4.463  4.689 / 2.427   10.0 / 0.0 CCLK 24.615 / 2.002      27.233 / 0.634
28  west  28  sg13g2_IOPadIn         ``in_data[20]``  in               105.0  2580.0 5.5 / 1.0 ICLK  1.497 / 4.430  4.702 / 2.416   10.0 / 0.0 CCLK 24.644 / 1.969      27.246 / 0.622
29  west  29  sg13g2_IOPadIn         ``in_data[21]``  in               105.0  2660.0 5.5 / 1.0 ICLK  1.082 / 4.820  4.532 / 2.559   10.0 / 0.0 CCLK 24.230 / 2.359      27.076 / 0.765
30  west  30  sg13g2_IOPadIn         ``in_data[22]``  in               105.0  2740.0 5.5 / 1.0 ICLK  1.111 / 4.788  4.542 / 2.551   10.0 / 0.0 CCLK 24.259 / 2.327      27.086 / 0.758
31  west  31  sg13g2_IOPadIn         ``in_data[23]``  in               105.0  2820.0 5.5 / 1.0 ICLK  1.961 / 4.072  4.895 / 2.260   10.0 / 0.0 CCLK 25.109 / 1.611      27.439 / 0.467
32  west  32  sg13g2_IOPadIn         ``in_data[24]``  in               105.0  2900.0 5.5 / 1.0 ICLK  1.786 / 4.241  4.823 / 2.323   10.0 / 0.0 CCLK 24.933 / 1.780      27.367 / 0.529
33  west  33  sg13g2_IOPadIn         ``in_data[25]``  in               105.0  2980.0 5.5 / 1.0 ICLK  1.887 / 4.139  4.865 / 2.286   10.0 / 0.0 CCLK 25.035 / 1.678      27.409 / 0.493
34  west  34  sg13g2_IOPadIn         ``in_data[26]``  in               105.0  3060.0 5.5 / 1.0 ICLK  1.847 / 4.184  4.848 / 2.305   10.0 / 0.0 CCLK 24.994 / 1.723      27.392 / 0.512
35  west  35  sg13g2_IOPadIn         ``in_data[27]``  in               105.0  3140.0 5.5 / 1.0 ICLK  1.786 / 4.264  4.822 / 2.338   10.0 / 0.0 CCLK 24.934 / 1.803      27.366 / 0.545
36  west  36  sg13g2_IOPadIOVdd      ``IOVDD``        power            105.0  3230.0
37  west  37  sg13g2_IOPadIn         ``in_data[28]``  in               105.0  3320.0 5.5 / 1.0 ICLK  1.699 / 4.345  4.785 / 2.371   10.0 / 0.0 CCLK 24.847 / 1.884      27.329 / 0.578
38  west  38  sg13g2_IOPadIn         ``in_data[29]``  in               105.0  3400.0 5.5 / 1.0 ICLK  1.571 / 4.476  4.731 / 2.428   10.0 / 0.0 CCLK 24.719 / 2.015      27.275 / 0.634
39  west  39  sg13g2_IOPadIn         ``in_data[30]``  in               105.0  3480.0 5.5 / 1.0 ICLK  1.640 / 4.426  4.758 / 2.409   10.0 / 0.0 CCLK 24.788 / 1.965      27.302 / 0.615
40  west  40  sg13g2_IOPadIn         ``in_data[31]``  in               105.0  3560.0 5.5 / 1.0 ICLK  1.548 / 4.519  4.719 / 2.448   10.0 / 0.0 CCLK 24.696 / 2.058      27.263 / 0.655
41  north 1   sg13g2_IOPadIn         ``rst_n``        in               404.0  3815.0 10.0 bound      6.447          8.487           10.0 bound      2.320               6.870
42  north 2   sg13g2_IOPadVdd        ``VDD``          power            538.0  3815.0
43  north 3   sg13g2_IOPadIn         ``spi_cs_n``     in               672.0  3815.0 10.0 / 0.0 SCLK 10.535 / 0.750 12.353 / 0.144  unused
44  north 4   sg13g2_IOPadIn         ``sclk``         in               796.0  3815.0 clock                                          unused
45  north 5   sg13g2_IOPadIn         ``spi_mosi``     in               920.0  3815.0 10.0 / 0.0 SCLK 9.012 / 27.161 11.559 / 25.873 10.0 / 0.0 CCLK 25.048 / 1.347      27.240 / 0.452
46  north 6   sg13g2_IOPadTriOut16mA ``spi_miso``     out, three-state 1044.0 3815.0 10.0 / 0.0 SCLK 4.688 / 30.962 9.519 / 27.342  10.0 / 0.0 CCLK 0.716 / 27.064      5.098 / 22.977
47  north 7   sg13g2_IOPadVss        ``VSS``          ground           1178.0 3815.0
48  north 8   sg13g2_IOPadTriOut16mA ``irq_n``        out, three-state 1312.0 3815.0 10.0 bound      5.175          7.922           10.0 bound      5.176               7.922
49  east  1   sg13g2_IOPadOut16mA    ``out_data[31]`` out              1619.0 3560.0 6.0 / 1.0 OCLK  0.662 / 3.229  3.977 / 0.513   10.0 / 0.0 CCLK 16.238 / 11.213     23.229 / 4.677
50  east  2   sg13g2_IOPadOut16mA    ``out_data[30]`` out              1619.0 3480.0 6.0 / 1.0 OCLK  0.706 / 3.197  3.996 / 0.501   10.0 / 0.0 CCLK 16.282 / 11.181     23.248 / 4.665
51  east  3   sg13g2_IOPadOut16mA    ``out_data[29]`` out              1619.0 3400.0 6.0 / 1.0 OCLK  0.792 / 3.101  4.038 / 0.452   10.0 / 0.0 CCLK 16.368 / 11.085     23.290 / 4.616
52  east  4   sg13g2_IOPadOut16mA    ``out_data[28]`` out              1619.0 3320.0 6.0 / 1.0 OCLK  0.808 / 3.088  4.046 / 0.449   10.0 / 0.0 CCLK 16.385 / 11.073     23.298 / 4.613
53  east  5   sg13g2_IOPadIOVdd      ``IOVDD``        power            1619.0 3230.0
54  east  6   sg13g2_IOPadOut16mA    ``out_data[27]`` out              1619.0 3140.0 6.0 / 1.0 OCLK  0.817 / 3.082  4.051 / 0.446   10.0 / 0.0 CCLK 16.393 / 11.066     23.303 / 4.610
55  east  7   sg13g2_IOPadOut16mA    ``out_data[26]`` out              1619.0 3060.0 6.0 / 1.0 OCLK  0.908 / 3.012  4.088 / 0.418   10.0 / 0.0 CCLK 16.484 / 10.997     23.340 / 4.582
56  east  8   sg13g2_IOPadOut16mA    ``out_data[25]`` out              1619.0 2980.0 6.0 / 1.0 OCLK  0.843 / 3.035  4.066 / 0.420   10.0 / 0.0 CCLK 16.420 / 11.020     23.318 / 4.585
57  east  9   sg13g2_IOPadOut16mA    ``out_data[24]`` out              1619.0 2900.0 6.0 / 1.0 OCLK  0.928 / 2.977  4.100 / 0.396   10.0 / 0.0 CCLK 16.504 / 10.961     23.352 / 4.560
58  east  10  sg13g2_IOPadOut16mA    ``out_data[23]`` out              1619.0 2820.0 6.0 / 1.0 OCLK  0.984 / 2.936  4.125 / 0.378   10.0 / 0.0 CCLK 16.560 / 10.920     23.377 / 4.542
59  east  11  sg13g2_IOPadOut16mA    ``out_data[22]`` out              1619.0 2740.0 6.0 / 1.0 OCLK  0.852 / 3.035  4.070 / 0.420   10.0 / 0.0 CCLK 16.428 / 11.020     23.322 / 4.584
60  east  12  sg13g2_IOPadOut16mA    ``out_data[21]`` out              1619.0 2660.0 6.0 / 1.0 OCLK  0.835 / 3.050  4.064 / 0.426   10.0 / 0.0 CCLK 16.411 / 11.034     23.316 / 4.590
61  east  13  sg13g2_IOPadOut16mA    ``out_data[20]`` out              1619.0 2580.0 6.0 / 1.0 OCLK  1.071 / 2.887  4.160 / 0.360   10.0 / 0.0 CCLK 16.647 / 10.872     23.412 / 4.524
62  east  14  sg13g2_IOPadOut16mA    ``out_data[19]`` out              1619.0 2500.0 6.0 / 1.0 OCLK  1.117 / 2.848  4.178 / 0.344   10.0 / 0.0 CCLK 16.694 / 10.833     23.430 / 4.509
63  east  15  sg13g2_IOPadIOVss      ``IOVSS``        ground           1619.0 2410.0
64  east  16  sg13g2_IOPadOut16mA    ``out_data[18]`` out              1619.0 2320.0 6.0 / 1.0 OCLK  1.174 / 2.807  4.202 / 0.326   10.0 / 0.0 CCLK 16.751 / 10.791     23.454 / 4.490
65  east  17  sg13g2_IOPadOut16mA    ``out_data[17]`` out              1619.0 2240.0 6.0 / 1.0 OCLK  0.882 / 2.716  4.095 / 0.303   10.0 / 0.0 CCLK 16.458 / 10.701     23.347 / 4.467
66  east  18  sg13g2_IOPadOut16mA    ``out_data[16]`` out              1619.0 2160.0 6.0 / 1.0 OCLK  1.199 / 2.578  4.216 / 0.246   10.0 / 0.0 CCLK 16.775 / 10.562     23.468 / 4.410
67  east  19  sg13g2_IOPadOut16mA    ``out_spe``      out              1619.0 2080.0 6.0 / 1.0 OCLK  1.101 / 2.643  4.181 / 0.269   10.0 / 0.0 CCLK 16.677 / 10.628     23.433 / 4.433
68  east  20  sg13g2_IOPadOut16mA    ``out_c1j1v1``   out              1619.0 2000.0 6.0 / 1.0 OCLK  1.215 / 2.605  4.225 / 0.253   10.0 / 0.0 CCLK 16.791 / 10.590     23.477 / 4.417
69  east  21  sg13g2_IOPadOut16mA    ``oclk``         out              1619.0 1920.0 clock                                          clock
70  east  22  sg13g2_IOPadOut16mA    ``out_par``      out              1619.0 1840.0 6.0 / 1.0 OCLK  1.097 / 2.698  4.177 / 0.292   10.0 / 0.0 CCLK 16.673 / 10.683     23.429 / 4.456
71  east  23  sg13g2_IOPadOut16mA    ``out_data[15]`` out              1619.0 1760.0 6.0 / 1.0 OCLK  1.096 / 2.627  4.181 / 0.262   10.0 / 0.0 CCLK 16.672 / 10.612     23.433 / 4.426
72  east  24  sg13g2_IOPadOut16mA    ``out_data[14]`` out              1619.0 1680.0 6.0 / 1.0 OCLK  0.942 / 2.697  4.121 / 0.292   10.0 / 0.0 CCLK 16.518 / 10.682     23.373 / 4.456
73  east  25  sg13g2_IOPadOut16mA    ``out_data[13]`` out              1619.0 1600.0 6.0 / 1.0 OCLK  1.289 / 2.719  4.253 / 0.286   10.0 / 0.0 CCLK 16.865 / 10.703     23.505 / 4.450
74  east  26  sg13g2_IOPadIOVdd      ``IOVDD``        power            1619.0 1510.0
75  east  27  sg13g2_IOPadOut16mA    ``out_data[12]`` out              1619.0 1420.0 6.0 / 1.0 OCLK  1.081 / 2.889  4.163 / 0.360   10.0 / 0.0 CCLK 16.657 / 10.873     23.415 / 4.524
76  east  28  sg13g2_IOPadOut16mA    ``out_data[11]`` out              1619.0 1340.0 6.0 / 1.0 OCLK  1.125 / 2.843  4.185 / 0.339   10.0 / 0.0 CCLK 16.702 / 10.828     23.437 / 4.503
77  east  29  sg13g2_IOPadOut16mA    ``out_data[10]`` out              1619.0 1260.0 6.0 / 1.0 OCLK  0.895 / 3.005  4.091 / 0.403   10.0 / 0.0 CCLK 16.472 / 10.990     23.343 / 4.567
78  east  30  sg13g2_IOPadOut16mA    ``out_data[9]``  out              1619.0 1180.0 6.0 / 1.0 OCLK  0.953 / 2.959  4.114 / 0.385   10.0 / 0.0 CCLK 16.529 / 10.944     23.366 / 4.549
79  east  31  sg13g2_IOPadOut16mA    ``out_data[8]``  out              1619.0 1100.0 6.0 / 1.0 OCLK  0.960 / 2.960  4.109 / 0.392   10.0 / 0.0 CCLK 16.536 / 10.945     23.361 / 4.556
80  east  32  sg13g2_IOPadOut16mA    ``out_data[7]``  out              1619.0 1020.0 6.0 / 1.0 OCLK  0.631 / 3.249  3.978 / 0.509   10.0 / 0.0 CCLK 15.993 / 11.331     23.159 / 4.693
81  east  33  sg13g2_IOPadOut16mA    ``out_data[6]``  out              1619.0 940.0  6.0 / 1.0 OCLK  0.639 / 3.246  3.980 / 0.509   10.0 / 0.0 CCLK 15.165 / 12.082     22.757 / 5.060
82  east  34  sg13g2_IOPadOut16mA    ``out_data[5]``  out              1619.0 860.0  6.0 / 1.0 OCLK  0.682 / 3.240  3.991 / 0.515   10.0 / 0.0 CCLK 15.071 / 12.163     22.748 / 5.067
83  east  35  sg13g2_IOPadOut16mA    ``out_data[4]``  out              1619.0 780.0  6.0 / 1.0 OCLK  0.601 / 3.311  3.960 / 0.540   10.0 / 0.0 CCLK 15.003 / 12.225     22.716 / 5.095
84  east  36  sg13g2_IOPadIOVss      ``IOVSS``        ground           1619.0 690.0
85  east  37  sg13g2_IOPadOut16mA    ``out_data[3]``  out              1619.0 600.0  6.0 / 1.0 OCLK  0.611 / 3.300  3.964 / 0.537   10.0 / 0.0 CCLK 16.864 / 10.596     23.528 / 4.386
86  east  38  sg13g2_IOPadOut16mA    ``out_data[2]``  out              1619.0 520.0  6.0 / 1.0 OCLK  0.477 / 3.396  3.909 / 0.576   10.0 / 0.0 CCLK 16.422 / 10.949     23.344 / 4.531
87  east  39  sg13g2_IOPadOut16mA    ``out_data[1]``  out              1619.0 440.0  6.0 / 1.0 OCLK  0.527 / 3.379  3.929 / 0.567   10.0 / 0.0 CCLK 17.112 / 10.444     23.591 / 4.357
88  east  40  sg13g2_IOPadOut16mA    ``out_data[0]``  out              1619.0 360.0  6.0 / 1.0 OCLK  0.486 / 3.410  3.908 / 0.585   10.0 / 0.0 CCLK 16.650 / 10.833     23.380 / 4.538
89  south 1   sg13g2_IOPadVss        ``VSS``          ground           1295.0 105.0
90  south 2   sg13g2_IOPadIn         ``scan_en``      in               1150.0 105.0  held 0                                         held 1
91  south 3   sg13g2_IOPadVdd        ``VDD``          power            1005.0 105.0
92  south 4   sg13g2_IOPadIn         ``cclk``         in               860.0  105.0  clock                                          clock
93  south 5   sg13g2_IOPadVss        ``VSS``          ground           715.0  105.0
94  south 6   sg13g2_IOPadIn         ``test_mode``    in               570.0  105.0  held 0                                         held 1
95  south 7   sg13g2_IOPadVdd        ``VDD``          power            425.0  105.0
=== ===== === ====================== ================ ================ ====== ====== =============== ============== =============== =============== =================== ===================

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

CTRL.ENABLE lets the datapath write and read the data macros. With it at 0
the receiver still frames and the generator still sends overhead, with
0x00 payload. LINE_RESET and CORE_RESET each hold the datapath on both
clocks in reset while set (doc/plan.rst, section Resets). LAYOUT must only
be changed while ENABLE is 0.

STATUS.RUNNING is 1 when the datapath is out of reset on both clocks.
STATUS.MBIST_DONE stays set from the end of a test until the next START.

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
