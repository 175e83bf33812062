Neap-TSI design review
======================

The plan was read against the requirements by working concrete cases
through it, with the aim of breaking it. Each finding below was checked and
the specification was changed before the RTL was written. A second reading
of the plan gave findings S1 to S5, which are folded into the specification
in the same way. Findings F1 to F4 came from the first full sign-off run
(run record r06) and changed the RTL or the flow before RTL freeze, and F5
and F6 from the outline work of run record r10. Findings V1 to V7 came
from a reading of release 1.1 against its run records, constraints, flow
scripts and worst paths, and a clean rebuild of its commit. Findings E1 to
E5 came from a reading of the plan for the spare cells and the metal-only
ECO of release 2.0. The last
column names the testbench run (``+test=NAME``), proof or flow run that
covers the case.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Egress timing delayed by ``LATENCY`` alone puts C1, J1 and V1 on the
       row that carries the previous ingress row's data, and a swap shows
       in the second row of an output multiframe.
     - serious
     - The egress counts are the ingress counts delayed by one row plus
       ``LATENCY``.
     - workload: markers on the rows whose data they carry, swap in the
       first row of an output multiframe
   * - R2
     - A pointer counting 0 to 95 in Gray code wraps from 1110000 to
       0000000. A capture in the other clock can read 32, and a reader at
       93 then takes 33 stale words.
     - serious
     - Each pointer steps through ``2 * DEPTH`` codes symmetric around 64,
       so the wrap changes one bit.
     - formal/gray.sby at depths 32, 48 and 52; errors at two clock
       ratios
   * - R3
     - With only the AU-3 layout, TU-12 in AU-4 loses words 384 to 395
       and 732 to 743 and switches the TUG-3 stuff words as traffic.
     - serious
     - CTRL.LAYOUT selects AU-3 or AU-4 in the receiver and the generator.
     - au4 with a full permutation
   * - R4
     - A guard on the distributor's current write bank keeps row N
       unreadable until row N+1's first word arrives, so the first output
       word is ready near line cycle 1,149 against 1,136.
     - minor
     - The guard is a write to the same macro in the same cycle, and a
       bank is readable once its word 1,007 is written.
     - formal/exclusive.sby; workload asserts no underflow
   * - R5
     - A line-side soft reset empties both stores while the scheduler
       keeps its place, and every later row is shifted for ever.
     - serious
     - Either soft reset holds the whole datapath on both clocks. Word 0
       carries a row-start bit and rows are sent only from their own
       start word.
     - resets: each soft reset mid-row, then correct rows within two rows
   * - R6
     - A swap waiting for V1 never completes under path AIS or with the
       datapath disabled, and map writes stay refused.
     - serious
     - The swap waits for the receiver's own 36-row count, takes effect at
       once while disabled, and can be cancelled.
     - swap: V1 absent, disabled, cancelled
   * - R7
     - A clocked reset synchronizer in the SCLK domain eats the first two
       SCLK edges of the first frame after reset.
     - serious
     - No clocked synchronizer on SCLK. ``spi_cs_n`` resets the shift
       logic and its release is timed as recovery.
     - spi: first frame right after ``rst_n``
   * - R8
     - A map write during self-test is lost while reported as accepted,
       or lands next to a change of A_BIST_EN.
     - minor
     - Map accesses are refused from START until the cycle after
       A_BIST_EN falls, and done is reported only then.
     - mbist: write during the test refused and flagged
   * - R9
     - Data and OCLK leave one edge through one pad type, so a falling bit
       beside ``oclk`` leads OCLK at the fast corner and misses the 1.0 ns
       hold.
     - serious
     - A designed delay line on every ``out_*`` path.
     - sign-off timing of ``out_*`` at slow and fast; window table
   * - R10
     - 52% starting utilization needs a core narrower than two data
       macros.
     - serious
     - Withdrawn. Two 1024x32 macros with their 40 um double halo take
       873.3 um and 52% needs 907.2 um. What did not fit were two 80 um
       routing strips, a setting that the wires across the macro rows do
       not need. The core is 907.2 um wide with 16.9 um strips.
     - floorplan check (51.9%), global route of run record r10
   * - R11
     - The 1024x64 data pins need 1.05 to 1.11 ns of hold at slow, more
       than the 0.85 ns budgeted.
     - minor
     - The budget uses those figures and about 1,500 hold cells.
     - sign-off hold on every macro input; hold-cell count in the run
       record
   * - R12
     - Map entries through one strip travel 2.4 mm to the far copies, and
       one capture bank is far from one map.
     - minor
     - Each path uses the strip on its copy's side, and each map word is
       captured beside its own macro.
     - placed timing of the cross-core paths in the first placement record
   * - S1
     - ``spi_cs_n`` rising right after the last bit of a write resets the
       request toggle and its data before the core has taken them, so a
       write is lost or a second write with cleared data follows.
     - serious
     - The request toggles, address and data are held in registers that
       only ``rst_n`` resets. ``spi_cs_n`` clears only the bit counter
       and shift registers. The frame gap is specified.
     - spi: ``spi_cs_n`` raised right after the last bit at several
       phases
   * - S2
     - After a reframe, a row left half read reaches the egress store
       without a row-start bit, fills it and stops reads, or the next row
       is sent one row late under correct markers.
     - serious
     - Every store word carries its row's sequence number. The generator
       discards older rows, locks only on its own row's start word, and
       retires each row at word 1,056, after which the scheduler stops
       reading it.
     - errors: reframe mid-row, recovery within two rows, same latency
   * - S3
     - With the bank taken from the parity of the 36-row count, a V1 that
       moves the count by nine rows puts two successive rows in one bank.
     - serious
     - The bank toggles at every row start, whatever the count does.
     - errors: V1 one frame after the first C1
   * - S4
     - The word that C1 marks was not stated. Taking C1 as word 0 numbers
       every word 24 too low, and model, bench and RTL would agree on the
       wrong reading.
     - serious
     - C1 is on word 24 of row 0, J1 on word 36 and V1 on the first
       payload word of row 0 of a multiframe, each one cycle wide.
     - workload and au4 with markers at those words
   * - S5
     - With 52-bit map capture banks, self-test cannot see the spare bits
       that the ECO will use, so a stuck bit 52 later forces AIS on a live
       column.
     - minor
     - All 64 bits are captured beside each map macro and compared in
       self-test. The ECO takes its flags from these registers.
     - mbist: stuck spare bit fails the test
   * - F1
     - With five delay cells on every ``out_*`` path, a falling bit on
       ``out_data[15]`` leads OCLK at the fast corner by too little, and
       output hold misses by 16 ps.
     - serious
     - Six delay cells on every ``out_*`` path (``DELAY_STAGES``).
     - sign-off output hold at fast; egress window table
   * - F2
     - In shift mode the ICLK and SCLK trees hang below a CCLK leaf, so
       their registers are clocked 3.3 ns after the ``cclk`` pin at slow,
       and an input that the tester changes at the edge misses hold by
       2.30 ns at the ingress capture bank.
     - serious
     - Hold is repaired in shift mode too, on the shift constraints, after
       the clock tree.
     - sign-off hold in shift at every corner
   * - F3
     - The MISO register sits 1.5 mm from its pad, so in shift mode the
       falling test edge, the wire and the pad into 8 pF take 0.82 ns more
       than the 10 ns that the tester leaves.
     - serious
     - The registers that drive the three-state pads are placed at the core
       edge under their pads.
     - sign-off output setup of ``spi_miso`` in shift
   * - F4
     - The root buffers of five compact gated clock branches drive 16 leaf
       buffers each, against the kit's fanout limit of 8.
     - minor
     - The loads of each such buffer are split by position behind two new
       buffers after the tree is built.
     - sign-off electrical checks
   * - F5
     - On the 907.2 um core the r09 bands and a placement density of 0.60
       spread the centre logic into the copy channels and margins: 21,384
       global-route overflow and 43% more wire.
     - serious
     - Centre channel 860 um, copy channels 100 um, density 0.65, and scan
       chains that keep one clock gate's registers together within 40 um
       tiles (2,900 fewer shift hold buffers).
     - global route of run record r10
   * - F6
     - In test mode the ICLK and SCLK trees hung below a CCLK leaf, a whole
       CCLK insertion late.
     - minor
     - The muxes' test inputs join the ``cclk`` pad net after the trees are
       built.
     - shift-mode hold and setup at sign-off
   * - V1
     - A clean checkout of the release 1.1 commit failed the ECO level's
       record check (``eco_instance_change_pct`` 0.816 against 0.294 in
       its runs/signoff.csv, which still held run r13's figures), and runs
       r13 to r15 judged no locked limits, because none lay beside their
       checkouts.
     - serious
     - The release commit holds the runs/signoff.csv that a record run of
       the same flow inputs wrote (run r16), and the release run is a clean
       clone of that commit beside the locked limits.
     - run r17: ``make signoff`` and ``--release`` with lock and record
       judged
   * - V2
     - The frozen chip's smallest margin was shift hold at fast, +0.004 ns
       from ``u_egress.retire_toggle`` to ``u_retire_sync.capture``. The
       post-route rounds read func mode only, and the CCLK window step had
       delayed the capture leaf (``clkbuf_leaf_51_core_cclk_regs``) by two
       buffers, 0.104 ns at fast.
     - serious
     - Each post-route extraction is also timed with the shift SDC, and a
       shift endpoint under the 0.05 ns func margin gets a delay cell.
     - sign-off hold in shift at every corner (runs r16, r17)
   * - V3
     - The ECO's hold repair on placement estimates added 149 delay cells.
       On estimates the capture clocks of the 152 endpoints under 0.05 ns
       arrived 0.210 ns later on average than on the extracted wires,
       where only 2 of them were under 0.05 ns.
     - minor
     - The ECO repairs hold only on extracted wires, in func and shift
       mode, where an endpoint is under 0.02 ns.
     - ECO change table and ``eco_instance_change_pct`` (run r17)
   * - V4
     - Mutants 16 and 18 survived, and the README cited proofs that were
       not kept. A test-mode reset with the clock stopped, one retire after
       the last, shows mutant 18 at the pins once seven reframes follow.
     - minor
     - ``+test=testreset`` gains that case. Mutant 16 changes no output,
       which formal/mutant16.sby proves in ``make prove``.
     - mutants (29 of 30); formal/mutant16.sby and formal/mutant18.sby
   * - V5
     - The four-state reset check, the scan shift simulation and the
       egress window were run on the ECO only by hand.
     - minor
     - The ECO step of ``make signoff`` runs all three on the ECO's
       outputs and patched RTL (``make eco-own-checks``).
     - run r17
   * - V6
     - The power breakdown in the specification came from run r09, before
       the outline, the test clock taps and the clock work.
     - minor
     - ``make power-report`` on the release database.
     - specification, Power (run r17)
   * - V7
     - Run r15 began at the post-route stage from run r13's databases.
     - minor
     - Release 1.2 is built from an empty build folder.
     - run r17
   * - E1
     - With read-and-clear, the core clears MAP_ERRORS once the read's
       address byte is taken, so a host that ends the frame before bit 24
       never sees the count.
     - serious
     - The interface states that the clear takes effect once the address
       byte is taken and that a frame cut after it loses the count.
     - read_clear at the metal-only level: reads cut at bit 16 and at bit
       40 leave the count cleared, a read cut at bit 12 keeps it (runs
       r18 and r24); the run fails on the frozen RTL
   * - E2
     - Read-and-clear patches applied after the force-AIS ones give the
       metal-only level a netlist with force-AIS logic that its layout
       lacks, and the force-AIS chip reads the frozen REVISION.
     - serious
     - Each ECO level has its own patch list and source copy on the frozen
       sources (eco/eco.mk, eco/meco/meco.mk). REVISION reads 0x00, 0x02
       and 0x01, from the model's table.
     - spi at each level (REVISION against the model's value); equiv at
       each level (runs r18 and r24)
   * - E3
     - Spares placed after the chains are stitched leave their flops on no
       chain.
     - serious
     - The clusters are placed after global placement and before the
       stitch, and their flops join the chains with D tied low and reset
       on the core reset.
     - floorplan check spare-flops-on-chains (56 of 56); scan shift
       simulation of the final netlist (runs r18 and r24)
   * - E4
     - A metal-only change cannot add the delay cell, diode or buffer that
       its hold, antenna or fanout repair would need.
     - serious
     - Each cluster holds a delay cell, two antenna diodes and buffers of
       two drives, and the metal-only script repairs with them.
     - hold, antenna and fanout at the metal-only level with no cell added
       (runs r18 and r24, no repair needed)
   * - E5
     - The router ties spare inputs on any layer, often Metal1, and the
       all-layer ECO recipe moves fill, legalizes and adds diodes, so a fix
       changes base layers or more masks than it needs.
     - serious
     - The metal-only script leaves fill and placement alone, holds the
       untouched wiring, routes only the changed nets and refills only the
       changed masks. From release 2.1 the route stage and the post-route
       rounds hold Via2 keep-outs over every tied input pin and Metal2
       keep-outs along its tracks, and 675 of the 736 tie sinks have a
       Metal2 segment of their own in the final chip, against 499 in
       release 2.0. Every tie on that layer is open: the other 61 take a
       wrong-way Metal2 jog into the pad or a tie running on through it.
       Run records r21 and r23 give the attempts that did not close it:
       the tie nets routed alone from Metal3 up (not repeatable), three
       ways of blocking the jogs (router markers), and the missed inputs
       dealt to the cluster's other tie (703 of 736, not in the flow).
     - ``[frozen]`` with base_layers and the held masks at the metal-only
       level; the GDS check of the changed masks; the tie count of the
       route and finishing stages (675 of 736 in run r24); ties open
