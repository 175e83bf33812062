Metal-only ECO: MAP_ERRORS read-and-clear
=========================================

The third level of the chip, ``neap_tsi_meco``, is the frozen chip of
release 2.0 changed on its metal masks alone. MAP_ERRORS becomes
read-and-clear, as the interface describes for revision 0x01, and REVISION
reads 0x01. The change uses two spare gates and wires. No cell is added,
removed, moved or resized, the fill cells stay where they are, and the
force-AIS ECO is not part of this level.

The RTL and bench changes are the patches in eco/meco, applied to a copy of
the frozen sources of its own (``build/meco/src``), apart from the
force-AIS patches, so that each level's resynthesised netlist holds only
its own change (design review E2). The physical change is
eco/meco/read_clear.tcl, a scripted stage on the frozen chip's final
database, and its result is ``build/meco/6_final.odb``.

RTL change
----------

The clear of MAP_ERRORS becomes the write clear or a read of address 0x38
in the cycle that loads the read response. The clear feeds both the enable
of the counter's clock gate and the select of its clear, so a word counted
in the cycle of the read counts as 1 after it, as it already did for a
write. REVISION bit 0 moves from its tie-low to its tie-high.

Netlist change
--------------

Synthesis made the write decode (``write_valid`` and address 0x38) once,
as a NOR4 whose net reaches the 16 clear muxes and, through an inverter,
the NAND2 that enables ``u_map_errors_gate``. The read decode of 0x38
exists for the read mux, as a NOR2 with a buffer tree and an inverted
copy. The script finds these by structure from the clock gate and the
``read_address`` register, and takes ``read_valid`` from the copy that the
hold repair made through a delay cell. A net that gains a load is routed
again in full, so each tap is the candidate whose wires stay on the lowest
metal, and then the one nearest the spare cluster.

.. list-table:: Connections of the change (trial database)
   :header-rows: 1

   * - pin
     - frozen net
     - new net
   * - write decode buffer output
     - write decode, to the clear and the gate enable
     - ``u_core.u_regs.write_map_errors``
   * - spare OR2, A
     - tie-high
     - ``write_map_errors``
   * - spare OR2, B
     - tie-low
     - ``read_valid`` (delayed copy)
   * - spare OR2, X
     - open
     - ``u_core.u_regs.write_or_read_valid``
   * - spare MUX2, S
     - tie-low
     - inverted read decode of 0x38
   * - spare MUX2, A0
     - tie-low
     - ``write_or_read_valid``
   * - spare MUX2, A1
     - tie-high
     - ``write_map_errors``
   * - spare MUX2, X
     - open
     - the old write decode net, which keeps its loads
   * - REVISION bit 0 read mux input
     - ``revision[0]`` (tie-low)
     - ``revision_high[0]`` (tie-high)

The MUX2 passes the write clear alone away from 0x38 and the write clear
or ``read_valid`` at it, which is the patched clear.

Physical change
---------------

OpenROAD's router cannot join a new wire to an old one, and it moves
neighbours when it repairs a marker. The script therefore routes the
changed nets in a scratch session read from the DEF, in which every other
net is special wiring with its own shapes, and splices the new wiring back
into the database. A tie net of a spare input keeps its wiring and loses
only the branch to the freed pin. The scratch route uses Metal2 and Metal3
and keeps vias onto cell pins inside the pin shapes. When its markers pair
a held net with a changed one, that held net is given to the router in
full in a second attempt, at most three attempts in all; in release 2.1
the clock net beside REVISION bit 0's register pin is one. The script then
compares every net's wiring with the frozen DEF and stops if a net outside
the change and those given to the router differs.

Every new connection lands a Via1 on a cell pin, because the spare outputs
have no wiring and a net that gains a load is routed again. A via carries
its Metal1 enclosure, so Metal1 is among the masks that change although no
Metal1 wire is drawn. Rerouted nets lose the Metal4 hops of their frozen
routes, so Via3 and Metal4 change too. The masks that change are Metal1 to
Metal4 and Via1 to Via3. Via4, Metal5 and the top metals stay, and
signoff/neap_tsi_meco.toml holds them with ``[frozen] layers`` (the command
holds the layers listed there, unchanged).

The GDS of the level (eco/meco/gds.py) starts from the frozen chip's GDS.
It replaces the wiring and metal fill of the changed masks with the
level's own stream and fresh fill, made by the same kit filler and
flow/scripts/fill.py as the frozen chip but on those masks only, and keeps
every other layer, the cells, the seal ring and the Activ and GatPoly fill
as they are. eco/meco/check.py then compares each layer of the result with
the frozen GDS and with the level's stream, and the rule fails on any
difference outside the changed masks.

Hold, antenna and fanout are judged on extracted wires at the slow and
fast corners in both modes. A hold miss on the new path would take the
cluster's delay cell, and a new net over the antenna ratio one of its two
diodes, each with a second scratch route. Neither was needed.

Record of release run r24
-------------------------

The stage's own record is ``build/meco/reports/6_meco_change.txt``. In
release run r24 (release 2.1) it gave the following.

.. list-table:: Change
   :header-rows: 1

   * - item
     - run r24
   * - spare cells used
     - ``spare_14_or2``, ``spare_14_mux2`` (the cluster 131.6 um from the
       centre of the taps)
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
   * - nets made
     - ``u_core.u_regs.write_map_errors``,
       ``u_core.u_regs.write_or_read_valid``
   * - nets routed again
     - the write decode net, the delayed ``read_valid`` copy, the inverted
       read decode, ``revision_high[0]``, the two new nets, and the held
       clock net ``clknet_4_12__leaf_core_cclk_regs``, which blocked the
       register pin of REVISION bit 0 in the first route attempt and was
       then given to the router in full, on Metal2 and Metal3
   * - tie nets cut (branch only)
     - ``spare_14_high0``, ``high1``, ``low0``, ``low1`` (3, 4, 8 and 4
       shapes removed) and ``revision[0]`` (all 7)
   * - repairs with spare cells
     - none needed
   * - shapes added and removed
     - Metal2 +130 -72, Metal3 +75 -29, Metal4 -6, Via1 +18 -16, Via2
       +73 -26, Via3 -10 (12 nets)
   * - masks changed
     - Metal1 (Via1 landings only), Via1, Metal2, Via2, Metal3, Via3,
       Metal4
   * - router markers, nets over the antenna ratio
     - 0, 0

.. list-table:: Timing through the new nets, extracted, ns
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, slow
     - +4.264 (to the gate enable)
     - +1.453 (to ``map_errors[3]``)
   * - func, fast
     - +7.465
     - +0.545
   * - shift, slow
     - +33.363
     - +1.453
   * - shift, fast
     - +36.565
     - +0.545

The chip-wide worst slacks of the level are those of the frozen chip to
within 0.0001 ns in run r24 (setup +0.072 ns at ``out_data[2]``, hold
+0.034 ns at fast), although the held clock net routed again carries the
clock to the registers of its leaf.
