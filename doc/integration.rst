Neap-TSI integration notes
==========================

Neap-TSI sits on an add-drop multiplexer line card between the low-order
pointer aligner and the next stage of the same direction, one chip per
direction of each line. These notes are for the card and chip integration
engineers: how to connect it, start it and change its connections in
service. Pins, registers and board timing are in the interface description.

Connections
-----------

* The ingress bus (``in_data``, ``in_spe``, ``in_c1j1v1``, ``in_par``) and
  ``iclk`` come from the aligner on the west edge. The aligner must deliver
  the SPE locked, with C1 on word 24, J1 on word 36 and V1 on the first
  payload word of the first row of a multiframe.
* The egress bus and ``oclk`` leave on the east edge. ``oclk`` is ``iclk``
  forwarded through the chip, so the next stage takes the egress bus on
  ``oclk`` without a clock of its own.
* ``cclk`` is a free-running 100 MHz core clock on the south edge. It needs
  no relation to ``iclk``.
* ``spi_miso`` and ``irq_n`` are three-state, so several chips can share one
  SPI bus and one interrupt line. ``irq_n`` needs a pull-up on the card.
  ``spi_miso`` is driven only during a frame addressed by ``spi_cs_n``.
* ``test_mode`` and ``scan_en`` are tied low on the card. They are for the
  tester only.
* Supplies: VDD and VSS on the north (one pair) and south (two pairs) edges
  feed the core; IOVDD and IOVSS, two pairs each on the west and east
  edges, feed the pad ring.

Start-up
--------

1. Hold ``rst_n`` low for at least 40 ns with ``cclk`` and ``iclk``
   running, and release it at least 50 ns before the first SPI frame.
2. Read ID (0x4E545349) to check the SPI connection.
3. With CTRL.ENABLE at 0, optionally run the self-test (MBIST.START, then
   wait for STATUS.MBIST_DONE about 210 us later and read MBIST_FAIL). The
   test overwrites both maps.
4. Write the first map into the standby map, word by word (MAP_ADDR,
   MAP_WDATA_LO, MAP_WDATA_HI, MAP_CMD = 1). Request a swap; with the
   datapath disabled it takes effect at once. Write the same or the next map
   into the new standby map.
5. Set CTRL.LAYOUT for the line (0 for AU-3, 1 for AU-4) and then
   CTRL.ENABLE.

The first output row with data follows the first complete input row after
the first C1. Until then the egress bus carries correct overhead with 0x00
payload. From then on every output row leaves 1,088 ``iclk`` cycles after
its input row, whatever happens to the map.

A map entry with the idle flag set sends 0x00 in its byte, which is the
usual way to leave an unequipped tributary idle.

Changing connections in service
-------------------------------

Write the new map into the standby map, then write SWAP.REQUEST. The swap
takes effect at the first row of the next multiframe by the chip's own
count, so at most 36 rows (0.5 ms) later, and sets ALARM.SWAP_DONE. No byte
is lost or repeated, and the latency stays the same. While the swap is
pending, map accesses are refused, so poll STATUS.SWAP_PENDING before
writing the next map. SWAP.CANCEL withdraws a pending request.

The 36-row bound holds only while rows arrive. While the receiver is out of
frame (after a reset with no C1) or the datapath is held in a soft reset,
the request stays pending and map accesses stay refused. A host whose poll
runs out of time writes SWAP.CANCEL, which withdraws the request, or clears
CTRL.ENABLE, which makes the swap take effect at once.

Alarms and recovery
-------------------

Every alarm is a sticky bit in ALARM, cleared by writing 1, with an
interrupt enable in IRQ_MASK. PARITY and FORMAT point at the aligner or
the bus. UNDERFLOW, OVERFLOW and COLLISION never rise in normal traffic;
one of them means a clock outside its range. The one exception is
UNDERFLOW when the host clears CTRL.ENABLE while a row is being read: that
read stops, the words of its output row not yet read are sent as 0x00, and
UNDERFLOW is set. A clear in the short gap between two rows' reads loses
no word and sets no alarm. After a reframe, a lost row
or a soft reset, the chip recovers by itself within two rows, with the same
latency as before. CTRL.LINE_RESET and CTRL.CORE_RESET reset the datapath
without touching the registers or the maps.

Hand-off views
--------------

``make views`` writes the hand-off views of the three levels: the frozen
chip under build/views/neap_tsi/, the force-AIS ECO under
build/views/neap_tsi_eco/ and the metal-only ECO under
build/views/neap_tsi_meco/. ``make signoff`` runs it as its last step.
Each level is made from its own final database (build/flow/6_final.odb,
build/eco/6_final.odb and build/meco/6_final.odb) in one OpenROAD session
per corner, and its folder takes the level's name only once every view is
there. A missing database or file, a crash or an incomplete timing model
stops the target with an error. The file names carry the level, while
every view names the cell ``neap_tsi``, so the three sets are alternatives
for the same socket. The pad list with its board
timing is in the interface description.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents and origin
   * - layout
     - LEVEL.gds
     - Copy of the flow's final GDS, top cell ``neap_tsi``, with seal ring
       and fill. It is the file that sign-off's DRC and LVS read.
   * - abstract
     - LEVEL.lef
     - ``write_abstract_lef`` on the final database, before extraction.
       The 1,598 by 3,920 um die with 85 pins and the drawn metal of Metal1
       to TopMetal2 as obstructions (about 6,400 rectangles). Supply pins
       are their bond pads on TopMetal2. A signal pin is the 70 by 3 um
       Metal2 shape at the inner edge of its bond pad, where the database
       places the port.
   * - netlist
     - LEVEL.v
     - Copy of the netlist that the finishing stage writes. It is flat,
       with the ten macros and 95 pad cells, and keeps the fill cells,
       which have no ports. Bond pads are left out.
   * - parasitics
     - LEVEL_slow.spef, LEVEL_typ.spef, LEVEL_fast.spef
     - OpenRCX on the final database with the platform's rules.
   * - timing
     - LEVEL_slow.lib, LEVEL_typ.lib, LEVEL_fast.lib
     - ``write_timing_model`` in the functional mode on the extracted
       wires, described below.
   * - constraints
     - neap_tsi_func.sdc, neap_tsi_shift.sdc
     - Copies of the two modes' SDC.

The platform's extraction rules hold a single model, with no process or
temperature corner, so the three SPEF files of a level carry exactly the
same resistances and capacitances and differ only in their date line. For
the frozen chip they also equal the SPEF of the finishing stage. Sign-off
times the chip on the same extraction, but scales the capacitance by 1.12
at slow and 0.88 at fast. The hand-off SPEF has no such scaling: on the
final database of run r09 the worst setup slack at slow was +0.477 ns on
it, where sign-off reported +0.383 ns. Each level's logs/ folder holds the
worst setup and hold slack of every corner on the hand-off SPEF.

Timing models
~~~~~~~~~~~~~

The Liberty view is a timing model of the whole chip with its pads, as a
board or package timer sees it. Each pin is a chip port, so the delays run
from the bond pad through the pad cell to the first register, or from the
last register out through the output pad, and the clock trees are folded
into the arcs. The model is made with the functional SDC, with ``scan_en``
and ``test_mode`` held low, propagated clocks and the extracted wires.
There is no model of the shift mode.

Each model of the frozen chip and of the force-AIS ECO has 85 pins and
136 arcs, at every corner. The figures below are from the slow model of the
frozen chip, made from the final database of run r09, with output delays
read at the board load of 8 pF. Runs r13, r15 and r17 built the views of
those two levels again on the 52% outline, and runs r19, r20 and r24 built
the views of all three levels. The view script's own check passed on each
(every free port carries an arc, every clock port is a clock pin), but
their figures were not read into this table, and the pin and arc counts of
the metal-only ECO's models were not read. The force-AIS ECO's models have
the same arcs as the frozen chip's, and their figures differ from the
frozen chip's by at most 25 ps (the recovery of ``rst_n`` against
``cclk``).

.. list-table::
   :header-rows: 1

   * - pins
     - related pin
     - arcs
     - slow figures
   * - ``in_data``, ``in_spe``, ``in_c1j1v1``, ``in_par``
     - ``iclk`` rising
     - 35 setup, 35 hold
     - setup 3.39 to 5.45 ns, hold -5.32 to -3.29 ns
   * - ``spi_mosi``
     - ``sclk`` rising
     - setup, hold
     - setup 3.47 to 4.10 ns, hold -3.43 to -2.51 ns
   * - ``spi_cs_n``
     - ``sclk`` both edges
     - setup and hold at each edge
     - setup 2.67 and 2.62 ns, hold -2.03 and -1.12 ns (rising,
       falling)
   * - ``rst_n``
     - ``cclk``, ``iclk``, ``sclk`` rising
     - 3 setup
     - 0.94, 1.42 and 1.16 ns
   * - ``out_data``, ``out_spe``, ``out_c1j1v1``, ``out_par``
     - ``iclk`` rising
     - 35 clock to output
     - 9.82 to 10.75 ns
   * - ``oclk``
     - ``iclk`` rising and falling
     - 2 clock to output
     - rise 5.48 ns, fall 6.04 ns
   * - ``spi_miso``
     - ``sclk`` falling
     - clock to output
     - 8.25 to 8.32 ns
   * - ``irq_n``
     - ``cclk`` rising
     - clock to output
     - 6.52 to 6.61 ns
   * - ``cclk``, ``iclk``, ``sclk``
     - none
     - 8 clock tree paths
     - insertion 1.83 to 3.47, 1.71 to 3.03 and 1.11 to 2.88 ns
   * - ``in_data[4:0]``
     - ``cclk`` rising, ``sclk`` falling
     - 5 setup, 5 hold
     - scan inputs, see below
   * - ``scan_en``, ``test_mode``, VDD, VSS, IOVDD, IOVSS
     - none
     - none
     -

A few things in these models differ from what one might expect:

* The delays and checks are the corner's own, without the 5% OCV derate
  and the clock uncertainty of the SDC, so the integrator adds its own
  margins. For ``in_data[31]`` the model's setup time of 5.01 ns plus
  0.42 ns of derate and 0.386 ns of uncertainty gives the 5.81 ns that the
  chip's own timing shows on the same database.
* Setup and hold checks are single values, for the input slew of the SDC's
  driving cell. Output delays are tables against load from 1 to 15 pF, with
  one table per edge, so an output's minimum and maximum delays are equal.
* ``oclk`` is declared in the SDC as a clock generated on that pin, and
  ``write_timing_model`` then times the pin against itself. The script
  drops the generated clock before writing the model, so the pin's arcs
  start at ``iclk`` and no other arc changes. Of these arcs only the rise
  after a rising edge and the fall after a falling edge are real, since the
  clock path has no inversion, and the two other entries must be ignored.
  A timer that checks the egress bus against ``oclk`` needs the SDC's
  generated clock on top of the model.
* The ``rst_n`` arcs are the recovery checks of the reset synchronizers and
  of the SPI registers, written as setup arcs for the rising edge only. The
  10 ns bounds of the SDC on ``rst_n`` and ``irq_n`` are not in the model.
* ``in_data[1]`` to ``in_data[4]`` reach the head lockup latches of the
  scan chains that start on the core clock tree, and ``in_data[0]`` the
  scan input of an SPI register on the falling ``sclk`` edge. The scan
  enable holds only the scan muxes, so these checks stay in the functional
  model although no functional data uses them.
* The supply ports appear as plain input pins, without ``pg_pin`` groups.

What was not checked
~~~~~~~~~~~~~~~~~~~~

* The Liberty models were read into no other tool. Only one path of each
  kind (``in_data[31]`` setup, ``out_data[0]`` and ``oclk`` at 8 pF) was
  compared with the chip's own timing, at the slow corner of the frozen
  chip, where they agree to within 1 ps once derate and uncertainty are
  removed. The typical and fast models were compared with nothing.
* The script checks that each model has a pin for every port, an arc at
  every port that case analysis leaves free and a clock pin for every
  clock, and nothing about the values.
* The LEF was read into no placer or LEF checker, and its pins were not
  compared with the GDS.
* The GDS and the netlist are the flow's own files, so they carry the
  checks of sign-off and nothing more. The netlist was not simulated from
  the views folder.
* The SPEF was read back only by OpenROAD, and was not compared with any
  extraction other than sign-off's.
* The SDC files are copies and were not applied to the Liberty models.
