r12: cclk pad and test buffers, SCLK tree moved onto its registers, locked post-route rounds
============================================================================================

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 2daa72c with an empty build folder, from 17:13 to 18:52 UTC. The
flow reached the filled GDS in 57 minutes, ``signoff run
signoff/neap_tsi.toml`` took 34 minutes, and the project's own checks
passed. The run was stopped while the ECO stage was routing, once the
frozen level's verdict had shown what was left, so the ECO level has no
sign-off from this run. Its misses were fixed in commit b664d66 and run
again as r13.

Changes against r11
-------------------

The clock tree stage (flow/scripts/cts.tcl) puts one buffer at the cclk pad
and one at the two test muxes, repeaters on clock nets over 1,000 um, and
the MISO register's clock inverter on a buffer of its own at the SCLK mux;
it moves the 23 SCLK register tree buffers that lay up to 1.3 mm from their
registers onto their loads' centre. The post-route stage
(flow/scripts/post_route.tcl) starts the incremental global route ahead of
its repairs, backs the extracted wires with placement estimates for new
nets, locks every cell that it does not add or resize while the new cells
are legalized, and repeats while an extraction still shows a hold miss.

Trial figures that led to the changes, each on an r11 database:

* spi_miso shift setup at slow, placement estimates after the tree: -0.049
  ns as in r11, +0.561 ns with the buffers and the early MISO clock;
* post-route stage on the r11 routed database: 412 nets routed again in
  place of 3,199, 12 minutes in place of 60, and no hold miss in the
  extraction after the round (fast +0.048 ns), where r11 ended at
  -0.091 ns on 128 endpoints.

Flow
----

.. list-table:: Final database, r11 against r12 (flow's own summary, both corners in one session, extracted wires)
   :header-rows: 1

   * - figure
     - r11 (8c8e18d)
     - r12 (2daa72c)
   * - standard cells, cell area
     - 28,766, 642,215 um2
     - 28,832, 644,027 um2
   * - hold buffers after the tree, func
     - 785
     - 713
   * - shift stage: input delay cells, other hold buffers
     - 265, 468
     - 231, 368
   * - balance buffers at clock gate inputs
     - 194
     - 210
   * - post-route: nets routed again
     - 3,199 (three reroutes)
     - 449 (one round)
   * - CCLK setup, slow
     - +0.643 ns
     - +0.874 ns
   * - ICLK setup, slow
     - +1.748 ns
     - +1.965 ns
   * - hold, fast
     - -0.091 ns on 128 endpoints
     - +0.044 ns
   * - scan chain wire
     - 219 mm
     - 219 mm
   * - egress window, slow
     - 3.869 to 6.413 ns
     - 3.852 to 6.422 ns
   * - egress window, fast
     - 1.417 to 2.781 ns
     - 1.401 to 2.773 ns

.. list-table:: Clock arrival spread at the sinks (scripts/clock_report.tcl)
   :header-rows: 1

   * - sinks
     - r11
     - r12
     - target
   * - CCLK registers, slow (mean latency)
     - 0.708 ns (3.30 ns)
     - 0.792 ns (2.97 ns)
     - 0.65 ns
   * - CCLK registers, fast
     - 0.414 ns
     - 0.477 ns
     - 0.40 ns
   * - CCLK macros, slow
     - 0.353 ns
     - 0.332 ns
     - 0.40 ns

The pad buffer took 0.33 ns off the mean CCLK latency, but the skew grew by
84 ps at slow: the repeaters on long clock nets delay the gate subtrees
that hang on those nets, and the balance at the gate inputs needed 16 more
buffers. The skew target stays open (signoff/pending).

Sign-off, frozen level
----------------------

The verdict line::

   SIGNOFF FAIL neap_tsi (not signed off): 25 passed; failed: drc, slack; open: clocks, electrical; not applicable: lock, frozen, rebuilt, levels, record

Passed: design, size, placement, structure, antenna, bench, grid, equiv,
crossings, parasitics, corners, coverage, constrained, exceptions, sdc,
macros, gatesim, power (102.3 mW), routing, IR drop (0.52%), mutants, rtl,
LVS, goals (die area 6,264,160 um2) and faults.

Every slack item met its limit: setup at slow +0.020 ns (func, to
``out_data[30]`` against OCLK), hold at fast +0.049 ns in both modes, and
the ``spi_miso`` shift output that missed by 0.432 ns in r11. The slack
check still failed, because the pending rows for hold and for the MISO
output had nothing left under them, and sign-off asks for such rows to go.

What failed::

   fail slew/func/slow_1p08V_125C: 4 pins over; worst u_core.u_copy1.u_bank1.u_macro/A_BIST_ADDR[0] 0.7673 ns (at most 0.5952), u_core.u_map.u_map0.u_macro/A_MEN 0.7654 ns
   fail capacitance/func/slow_1p08V_125C: 9 pins over; worst u_core.u_copy0.write_data[19]$_DFF_P_/Q 354.9 fF (at most 300)
   fail slew/func/typ_1p20V_25C (clocks): 150.16 ps (at most 150), u_core.u_ingress.word[23]$_DFF_P_/CLK; 1 of 5725 pins over
   fail rule/GFil.g: Min. global GatPoly density [%]: 15.00 (14.78%)

The SPI register clock slew of r11 (493 ps on 38 pins) is gone. The slew
and load misses are long nets that detour round the macros: a register in
the centre channel drives a wire buffer 750 um away beside copy 1's upper
bank. The post-route electrical repair judges them on placement estimates
and did not see them. The GatPoly density fell with the narrower die, on
which the cells bring less GatPoly, while Activ stood at 36.76% against
35%.

Own checks: the scan shift simulation passed on all eight chains, the
four-state reset check passed, the floorplan check met every target
(starting utilization 51.9%, placed 69.3% against at most 70%), and the
egress window passed at both corners.

Fixes (commit b664d66)
----------------------

* The post-route stage scales its extracted SPEF by 1.15
  (flow/scripts/scale_spef.py; sign-off reads 1.12 at slow), reads the
  timer's slew, load and fanout report on that copy in a session of its
  own (flow/scripts/electrical.tcl), and in the next round moves each named
  driver one drive step up, puts a buffer at a macro input whose driver is
  already the largest, or a clock buffer at the centre of a leaf net whose
  registers see a slow edge (0.165 ns at slow on the scaled wires for the
  150 ps limit at typ; the pin at 150.2 ps read 0.198 ns there). On the r12
  final database the list named the 13 pins that sign-off failed and two
  clock nets.
* The fill gives GatPoly the larger share of its wide tiles (1.75 um of
  Activ in 4.6 um, was 2.0 um). Refilled, the r12 GDS measured Activ 36.07%
  and GatPoly 15.41% (merged areas with klayout), and its lowest 800 um
  Activ window at a 100 um step 32.7% (25% needed).

A trial of the new stage on the r12 databases stopped in its second round
with EST-0104 (inconsistent parasitics state) when hold repair followed a
cell change without an electrical repair before it, and a second trial
showed the electrical repair splitting the copy 1 nets again in each
round. b664d66 runs the repair in each round, with the named nets and
drivers held from it; that last change was first run in r13.
