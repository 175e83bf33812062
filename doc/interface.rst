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

Pad list from scripts/pad_list.tcl, run r17
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Generated by scripts/pad_list.tcl from build/flow/6_final.odb of run r17
(sha256 2b64e822f296...). Margins are the worst slack in ns, setup / hold.

=== ===== === ====================== ================ ================ ====== ====== =============== =============== =============== =============== =================== ===================
no. edge  pos cell                   net              direction        x      y      func budget     func slow       func fast       shift budget    shift slow          shift fast
=== ===== === ====================== ================ ================ ====== ====== =============== =============== =============== =============== =================== ===================
1   west  1   sg13g2_IOPadIn         ``in_data[0]``   in               105.0  360.0  5.5 / 1.0 ICLK  1.227 / 2.767   3.090 / 1.663   10.0 / 0.0 CCLK 8.744 / 1.006       8.913 / 0.182
2   west  2   sg13g2_IOPadIn         ``in_data[1]``   in               105.0  440.0  5.5 / 1.0 ICLK  2.201 / 3.199   3.490 / 1.840   10.0 / 0.0 CCLK 0.000 latch / 1.438 0.000 latch / 0.359
3   west  3   sg13g2_IOPadIn         ``in_data[2]``   in               105.0  520.0  5.5 / 1.0 ICLK  2.024 / 3.268   3.417 / 1.865   10.0 / 0.0 CCLK 0.000 latch / 1.507 0.000 latch / 0.384
4   west  4   sg13g2_IOPadIn         ``in_data[3]``   in               105.0  600.0  5.5 / 1.0 ICLK  1.995 / 3.104   3.401 / 1.803   10.0 / 0.0 CCLK 0.000 latch / 1.343 0.000 latch / 0.322
5   west  5   sg13g2_IOPadIOVss      ``IOVSS``        ground           105.0  690.0
6   west  6   sg13g2_IOPadIn         ``in_data[4]``   in               105.0  780.0  5.5 / 1.0 ICLK  1.608 / 3.376   3.248 / 1.909   10.0 / 0.0 CCLK 0.000 latch / 1.614 0.000 latch / 0.428
7   west  7   sg13g2_IOPadIn         ``in_data[5]``   in               105.0  860.0  5.5 / 1.0 ICLK  2.386 / 3.515   5.103 / 1.990   10.0 / 0.0 CCLK 24.901 / 1.753      27.364 / 0.509
8   west  8   sg13g2_IOPadIn         ``in_data[6]``   in               105.0  940.0  5.5 / 1.0 ICLK  2.381 / 3.114   5.108 / 1.848   10.0 / 0.0 CCLK 24.896 / 1.353      27.369 / 0.366
9   west  9   sg13g2_IOPadIn         ``in_data[7]``   in               105.0  1020.0 5.5 / 1.0 ICLK  2.481 / 3.110   5.150 / 1.820   10.0 / 0.0 CCLK 24.996 / 1.349      27.411 / 0.339
10  west  10  sg13g2_IOPadIn         ``in_data[8]``   in               105.0  1100.0 5.5 / 1.0 ICLK  2.535 / 3.572   5.175 / 1.993   10.0 / 0.0 CCLK 25.049 / 1.810      27.436 / 0.512
11  west  11  sg13g2_IOPadIn         ``in_data[9]``   in               105.0  1180.0 5.5 / 1.0 ICLK  2.578 / 3.502   5.194 / 1.960   10.0 / 0.0 CCLK 25.093 / 1.740      27.456 / 0.479
12  west  12  sg13g2_IOPadIn         ``in_data[10]``  in               105.0  1260.0 5.5 / 1.0 ICLK  2.725 / 3.359   5.256 / 1.905   10.0 / 0.0 CCLK 25.240 / 1.598      27.517 / 0.424
13  west  13  sg13g2_IOPadIn         ``in_data[11]``  in               105.0  1340.0 5.5 / 1.0 ICLK  2.755 / 3.331   5.261 / 1.902   10.0 / 0.0 CCLK 25.270 / 1.570      27.522 / 0.421
14  west  14  sg13g2_IOPadIn         ``in_data[12]``  in               105.0  1420.0 5.5 / 1.0 ICLK  2.835 / 3.253   5.294 / 1.872   10.0 / 0.0 CCLK 25.349 / 1.492      27.555 / 0.391
15  west  15  sg13g2_IOPadIOVdd      ``IOVDD``        power            105.0  1510.0
16  west  16  sg13g2_IOPadIn         ``in_data[13]``  in               105.0  1600.0 5.5 / 1.0 ICLK  3.019 / 3.084   5.370 / 1.808   10.0 / 0.0 CCLK 25.534 / 1.323      27.631 / 0.327
17  west  17  sg13g2_IOPadIn         ``in_data[14]``  in               105.0  1680.0 5.5 / 1.0 ICLK  2.977 / 3.127   5.354 / 1.824   10.0 / 0.0 CCLK 25.491 / 1.366      27.615 / 0.342
18  west  18  sg13g2_IOPadIn         ``in_data[15]``  in               105.0  1760.0 5.5 / 1.0 ICLK  2.959 / 3.145   5.346 / 1.830   10.0 / 0.0 CCLK 25.473 / 1.384      27.607 / 0.349
19  west  19  sg13g2_IOPadIn         ``in_par``       in               105.0  1840.0 5.5 / 1.0 ICLK  2.342 / 3.675   5.056 / 2.096   10.0 / 0.0 CCLK 24.857 / 1.914      27.318 / 0.615
20  west  20  sg13g2_IOPadIn         ``iclk``         in               105.0  1920.0 clock                                           unused
21  west  21  sg13g2_IOPadIn         ``in_c1j1v1``    in               105.0  2000.0 5.5 / 1.0 ICLK  2.516 / 3.604   5.117 / 2.066   10.0 / 0.0 CCLK 25.031 / 1.843      27.378 / 0.584
22  west  22  sg13g2_IOPadIn         ``in_spe``       in               105.0  2080.0 5.5 / 1.0 ICLK  2.441 / 3.680   5.085 / 2.099   10.0 / 0.0 CCLK 24.955 / 1.919      27.346 / 0.617
23  west  23  sg13g2_IOPadIn         ``in_data[16]``  in               105.0  2160.0 5.5 / 1.0 ICLK  2.368 / 3.649   5.069 / 2.084   10.0 / 0.0 CCLK 24.883 / 1.887      27.331 / 0.603
24  west  24  sg13g2_IOPadIn         ``in_data[17]``  in               105.0  2240.0 5.5 / 1.0 ICLK  2.358 / 3.661   5.063 / 2.091   10.0 / 0.0 CCLK 24.872 / 1.900      27.324 / 0.610
25  west  25  sg13g2_IOPadIn         ``in_data[18]``  in               105.0  2320.0 5.5 / 1.0 ICLK  2.336 / 3.682   5.054 / 2.099   10.0 / 0.0 CCLK 24.851 / 1.921      27.315 / 0.618
26  west  26  sg13g2_IOPadIOVss      ``IOVSS``        ground           105.0  2410.0
27  west  27  sg13g2_IOPadIn         ``in_data[19]``  in               105.0  2500.0 5.5 / 1.0 ICLK  1.970 / 4.026   4.911 / 2.218   10.0 / 0.0 CCLK 24.485 / 2.265      27.172 / 0.737
28  west  28  sg13g2_IOPadIn         ``in_data[20]``  in               105.0  2580.0 5.5 / 1.0 ICLK  2.905 / 3.197   5.302 / 1.875   10.0 / 0.0 CCLK 25.420 / 1.436      27.563 / 0.394
29  west  29  sg13g2_IOPadIn         ``in_data[21]``  in               105.0  2660.0 5.5 / 1.0 ICLK  2.638 / 3.447   5.191 / 1.972   10.0 / 0.0 CCLK 25.153 / 1.685      27.452 / 0.491
30  west  30  sg13g2_IOPadIn         ``in_data[22]``  in               105.0  2740.0 5.5 / 1.0 ICLK  2.322 / 3.750   5.061 / 2.088   10.0 / 0.0 CCLK 24.837 / 1.988      27.323 / 0.607
31  west  31  sg13g2_IOPadIn         ``in_data[23]``  in               105.0  2820.0 5.5 / 1.0 ICLK  2.600 / 3.516   5.165 / 2.014   10.0 / 0.0 CCLK 25.115 / 1.755      27.426 / 0.533
32  west  32  sg13g2_IOPadIn         ``in_data[24]``  in               105.0  2900.0 5.5 / 1.0 ICLK  2.589 / 3.519   5.166 / 2.006   10.0 / 0.0 CCLK 25.104 / 1.758      27.428 / 0.525
33  west  33  sg13g2_IOPadIn         ``in_data[25]``  in               105.0  2980.0 5.5 / 1.0 ICLK  2.344 / 3.753   5.066 / 2.096   10.0 / 0.0 CCLK 24.859 / 1.992      27.327 / 0.615
34  west  34  sg13g2_IOPadIn         ``in_data[26]``  in               105.0  3060.0 5.5 / 1.0 ICLK  2.610 / 3.481   5.170 / 1.997   10.0 / 0.0 CCLK 25.124 / 1.719      27.432 / 0.516
35  west  35  sg13g2_IOPadIn         ``in_data[27]``  in               105.0  3140.0 5.5 / 1.0 ICLK  2.261 / 3.874   5.030 / 2.152   10.0 / 0.0 CCLK 24.776 / 2.112      27.291 / 0.671
36  west  36  sg13g2_IOPadIOVdd      ``IOVDD``        power            105.0  3230.0
37  west  37  sg13g2_IOPadIn         ``in_data[28]``  in               105.0  3320.0 5.5 / 1.0 ICLK  3.075 / 3.149   5.370 / 1.847   10.0 / 0.0 CCLK 25.589 / 1.388      27.631 / 0.366
38  west  38  sg13g2_IOPadIn         ``in_data[29]``  in               105.0  3400.0 5.5 / 1.0 ICLK  3.027 / 3.205   5.342 / 1.883   10.0 / 0.0 CCLK 25.542 / 1.443      27.603 / 0.401
39  west  39  sg13g2_IOPadIn         ``in_data[30]``  in               105.0  3480.0 5.5 / 1.0 ICLK  3.045 / 3.187   5.355 / 1.866   10.0 / 0.0 CCLK 25.559 / 1.426      27.616 / 0.385
40  west  40  sg13g2_IOPadIn         ``in_data[31]``  in               105.0  3560.0 5.5 / 1.0 ICLK  2.782 / 3.471   5.249 / 1.982   10.0 / 0.0 CCLK 25.297 / 1.710      27.510 / 0.501
41  north 1   sg13g2_IOPadIn         ``rst_n``        in               390.0  3815.0 10.0 bound      6.047           8.385           10.0 bound      2.396               6.912
42  north 2   sg13g2_IOPadVdd        ``VDD``          power            510.0  3815.0
43  north 3   sg13g2_IOPadIn         ``spi_cs_n``     in               630.0  3815.0 10.0 / 0.0 SCLK 8.923 / 0.576   11.649 / 0.134  unused
44  north 4   sg13g2_IOPadIn         ``sclk``         in               740.0  3815.0 clock                                           unused
45  north 5   sg13g2_IOPadIn         ``spi_mosi``     in               850.0  3815.0 10.0 / 0.0 SCLK 10.197 / 26.053 12.103 / 25.410 10.0 / 0.0 CCLK 25.680 / 0.851      27.545 / 0.254
46  north 6   sg13g2_IOPadTriOut16mA ``spi_miso``     out, three-state 960.0  3815.0 10.0 / 0.0 SCLK 4.291 / 31.383  9.360 / 27.801  10.0 / 0.0 CCLK 0.626 / 27.153      5.065 / 23.010
47  north 7   sg13g2_IOPadVss        ``VSS``          ground           1080.0 3815.0
48  north 8   sg13g2_IOPadTriOut16mA ``irq_n``        out, three-state 1200.0 3815.0 10.0 bound      4.895           7.806           10.0 bound      4.895               7.806
49  east  1   sg13g2_IOPadOut16mA    ``out_data[31]`` out              1493.0 3560.0 6.0 / 1.0 OCLK  0.402 / 3.498   3.842 / 0.653   10.0 / 0.0 CCLK 16.969 / 10.566     23.531 / 4.411
50  east  2   sg13g2_IOPadOut16mA    ``out_data[30]`` out              1493.0 3480.0 6.0 / 1.0 OCLK  0.252 / 3.629   3.781 / 0.708   10.0 / 0.0 CCLK 16.819 / 10.697     23.470 / 4.467
51  east  3   sg13g2_IOPadOut16mA    ``out_data[29]`` out              1493.0 3400.0 6.0 / 1.0 OCLK  0.250 / 3.595   3.788 / 0.683   10.0 / 0.0 CCLK 16.817 / 10.663     23.478 / 4.441
52  east  4   sg13g2_IOPadOut16mA    ``out_data[28]`` out              1493.0 3320.0 6.0 / 1.0 OCLK  0.341 / 3.524   3.830 / 0.651   10.0 / 0.0 CCLK 16.909 / 10.592     23.519 / 4.409
53  east  5   sg13g2_IOPadIOVdd      ``IOVDD``        power            1493.0 3230.0
54  east  6   sg13g2_IOPadOut16mA    ``out_data[27]`` out              1493.0 3140.0 6.0 / 1.0 OCLK  0.494 / 3.390   3.885 / 0.605   10.0 / 0.0 CCLK 17.062 / 10.458     23.574 / 4.363
55  east  7   sg13g2_IOPadOut16mA    ``out_data[26]`` out              1493.0 3060.0 6.0 / 1.0 OCLK  0.597 / 3.295   3.929 / 0.562   10.0 / 0.0 CCLK 17.164 / 10.363     23.619 / 4.320
56  east  8   sg13g2_IOPadOut16mA    ``out_data[25]`` out              1493.0 2980.0 6.0 / 1.0 OCLK  0.450 / 3.409   3.875 / 0.603   10.0 / 0.0 CCLK 17.018 / 10.477     23.564 / 4.361
57  east  9   sg13g2_IOPadOut16mA    ``out_data[24]`` out              1493.0 2900.0 6.0 / 1.0 OCLK  0.624 / 3.274   3.943 / 0.553   10.0 / 0.0 CCLK 17.192 / 10.342     23.632 / 4.311
58  east  10  sg13g2_IOPadOut16mA    ``out_data[23]`` out              1493.0 2820.0 6.0 / 1.0 OCLK  0.743 / 3.183   4.000 / 0.505   10.0 / 0.0 CCLK 17.311 / 10.251     23.690 / 4.263
59  east  11  sg13g2_IOPadOut16mA    ``out_data[22]`` out              1493.0 2740.0 6.0 / 1.0 OCLK  0.710 / 3.214   3.980 / 0.525   10.0 / 0.0 CCLK 17.277 / 10.282     23.670 / 4.283
60  east  12  sg13g2_IOPadOut16mA    ``out_data[21]`` out              1493.0 2660.0 6.0 / 1.0 OCLK  0.731 / 3.211   4.005 / 0.509   10.0 / 0.0 CCLK 17.299 / 10.279     23.695 / 4.267
61  east  13  sg13g2_IOPadOut16mA    ``out_data[20]`` out              1493.0 2580.0 6.0 / 1.0 OCLK  0.881 / 3.097   4.069 / 0.459   10.0 / 0.0 CCLK 17.448 / 10.165     23.758 / 4.217
62  east  14  sg13g2_IOPadOut16mA    ``out_data[19]`` out              1493.0 2500.0 6.0 / 1.0 OCLK  0.879 / 3.097   4.066 / 0.461   10.0 / 0.0 CCLK 17.446 / 10.165     23.756 / 4.219
63  east  15  sg13g2_IOPadIOVss      ``IOVSS``        ground           1493.0 2410.0
64  east  16  sg13g2_IOPadOut16mA    ``out_data[18]`` out              1493.0 2320.0 6.0 / 1.0 OCLK  0.518 / 3.076   3.934 / 0.463   10.0 / 0.0 CCLK 17.086 / 10.144     23.624 / 4.221
65  east  17  sg13g2_IOPadOut16mA    ``out_data[17]`` out              1493.0 2240.0 6.0 / 1.0 OCLK  0.788 / 2.952   4.038 / 0.411   10.0 / 0.0 CCLK 17.356 / 10.021     23.727 / 4.169
66  east  18  sg13g2_IOPadOut16mA    ``out_data[16]`` out              1493.0 2160.0 6.0 / 1.0 OCLK  0.928 / 2.878   4.090 / 0.383   10.0 / 0.0 CCLK 17.496 / 9.946      23.779 / 4.141
67  east  19  sg13g2_IOPadOut16mA    ``out_spe``      out              1493.0 2080.0 6.0 / 1.0 OCLK  0.559 / 3.210   3.947 / 0.509   10.0 / 0.0 CCLK 17.126 / 10.278     23.636 / 4.267
68  east  20  sg13g2_IOPadOut16mA    ``out_c1j1v1``   out              1493.0 2000.0 6.0 / 1.0 OCLK  0.428 / 3.339   3.903 / 0.555   10.0 / 0.0 CCLK 16.996 / 10.407     23.592 / 4.313
69  east  21  sg13g2_IOPadOut16mA    ``oclk``         out              1493.0 1920.0 clock                                           clock
70  east  22  sg13g2_IOPadOut16mA    ``out_par``      out              1493.0 1840.0 6.0 / 1.0 OCLK  0.943 / 2.896   4.096 / 0.386   10.0 / 0.0 CCLK 17.510 / 9.964      23.786 / 4.145
71  east  23  sg13g2_IOPadOut16mA    ``out_data[15]`` out              1493.0 1760.0 6.0 / 1.0 OCLK  0.903 / 2.888   4.079 / 0.388   10.0 / 0.0 CCLK 17.471 / 9.956      23.769 / 4.146
72  east  24  sg13g2_IOPadOut16mA    ``out_data[14]`` out              1493.0 1680.0 6.0 / 1.0 OCLK  0.911 / 2.886   4.082 / 0.387   10.0 / 0.0 CCLK 17.479 / 9.954      23.772 / 4.145
73  east  25  sg13g2_IOPadOut16mA    ``out_data[13]`` out              1493.0 1600.0 6.0 / 1.0 OCLK  0.418 / 3.125   3.894 / 0.484   10.0 / 0.0 CCLK 16.985 / 10.193     23.583 / 4.243
74  east  26  sg13g2_IOPadIOVdd      ``IOVDD``        power            1493.0 1510.0
75  east  27  sg13g2_IOPadOut16mA    ``out_data[12]`` out              1493.0 1420.0 6.0 / 1.0 OCLK  0.845 / 3.121   4.054 / 0.469   10.0 / 0.0 CCLK 17.413 / 10.189     23.744 / 4.228
76  east  28  sg13g2_IOPadOut16mA    ``out_data[11]`` out              1493.0 1340.0 6.0 / 1.0 OCLK  0.724 / 3.215   4.004 / 0.509   10.0 / 0.0 CCLK 17.292 / 10.283     23.693 / 4.267
77  east  29  sg13g2_IOPadOut16mA    ``out_data[10]`` out              1493.0 1260.0 6.0 / 1.0 OCLK  0.756 / 3.194   4.016 / 0.500   10.0 / 0.0 CCLK 17.323 / 10.262     23.706 / 4.259
78  east  30  sg13g2_IOPadOut16mA    ``out_data[9]``  out              1493.0 1180.0 6.0 / 1.0 OCLK  0.853 / 3.100   4.053 / 0.464   10.0 / 0.0 CCLK 17.421 / 10.168     23.743 / 4.222
79  east  31  sg13g2_IOPadOut16mA    ``out_data[8]``  out              1493.0 1100.0 6.0 / 1.0 OCLK  0.790 / 3.149   4.028 / 0.484   10.0 / 0.0 CCLK 17.357 / 10.218     23.717 / 4.242
80  east  32  sg13g2_IOPadOut16mA    ``out_data[7]``  out              1493.0 1020.0 6.0 / 1.0 OCLK  0.403 / 3.487   3.869 / 0.623   10.0 / 0.0 CCLK 16.389 / 11.009     23.358 / 4.533
81  east  33  sg13g2_IOPadOut16mA    ``out_data[6]``  out              1493.0 940.0  6.0 / 1.0 OCLK  0.303 / 3.563   3.832 / 0.650   10.0 / 0.0 CCLK 16.847 / 10.649     23.509 / 4.418
82  east  34  sg13g2_IOPadOut16mA    ``out_data[5]``  out              1493.0 860.0  6.0 / 1.0 OCLK  0.357 / 3.528   3.851 / 0.636   10.0 / 0.0 CCLK 16.798 / 10.695     23.485 / 4.438
83  east  35  sg13g2_IOPadOut16mA    ``out_data[4]``  out              1493.0 780.0  6.0 / 1.0 OCLK  0.501 / 3.439   3.904 / 0.607   10.0 / 0.0 CCLK 15.589 / 11.691     22.991 / 4.847
84  east  36  sg13g2_IOPadIOVss      ``IOVSS``        ground           1493.0 690.0
85  east  37  sg13g2_IOPadOut16mA    ``out_data[3]``  out              1493.0 600.0  6.0 / 1.0 OCLK  0.323 / 3.582   3.840 / 0.657   10.0 / 0.0 CCLK 16.126 / 11.263     23.156 / 4.721
86  east  38  sg13g2_IOPadOut16mA    ``out_data[2]``  out              1493.0 520.0  6.0 / 1.0 OCLK  0.171 / 3.702   3.772 / 0.710   10.0 / 0.0 CCLK 16.225 / 11.218     23.085 / 4.802
87  east  39  sg13g2_IOPadOut16mA    ``out_data[1]``  out              1493.0 440.0  6.0 / 1.0 OCLK  0.177 / 3.696   3.778 / 0.704   10.0 / 0.0 CCLK 16.187 / 11.244     23.100 / 4.785
88  east  40  sg13g2_IOPadOut16mA    ``out_data[0]``  out              1493.0 360.0  6.0 / 1.0 OCLK  0.178 / 3.704   3.774 / 0.715   10.0 / 0.0 CCLK 16.169 / 11.251     23.169 / 4.723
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
