r13: make signoff from a clean checkout, and the release runs
==============================================================

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit b664d66 with an empty build folder, started at 19:25 UTC. During
synthesis the clone was brought to commit e4704ea and, before the sign-off
step, to a130bf6; both commits change signoff/pending only, so no flow
stage saw a different input (``git diff --stat b664d66 a130bf6`` lists that
one file). The frozen sign-off step read the pending list of e4704ea, the
release runs that of a130bf6. Release 1.0 is commit a130bf6.

The flow took 73 minutes to the filled GDS (19:25 to 20:38), the frozen
level's ``signoff run`` 39 minutes, the own checks 5 minutes. ``signoff
run signoff/neap_tsi.toml --release`` ran beside it at 4 threads on the
same build, from 20:40 to 21:19. Every stage up to the global route gave
the same figures as r12 to the last digit (same scripts, same thread
count): the stage summaries of the clock tree, shift and global route
stages are equal line for line.

Frozen level
------------

The verdict lines::

   SIGNOFF FAIL neap_tsi (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF FAIL neap_tsi (not signed off): 29 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels      (--release)

The one failure, at every corner of both modes::

   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_core.u_copy1.u_bank1.u_macro/A_BIST_ADDR[9] 0.6703 ns (at most 0.5952), u_core.u_copy1.u_bank1.u_macro/A_DIN[10] 0.6203 ns (at most 0.5952)
   fail slew/func/typ_1p20V_25C: 2 pins over; worst u_core.u_copy1.u_bank1.u_macro/A_DIN[10] 0.5256 ns (at most 0.476)
   fail slew/func/fast_1p32V_m40C: 2 pins over; worst u_core.u_copy1.u_bank1.u_macro/A_DIN[10] 0.441 ns (at most 0.38)

Passed, among the rest: slack (39 of 39 items), clocks (16 of 16, worst
register clock slew 95.4 ps at typ), DRC (0 markers, GatPoly density met),
LVS, antenna, parasitics, equiv, rtl, crossings, IR drop (0.52%), power
(102.3 mW), gatesim (18 of 18), bench (14 of 14), coverage, mutants, goals
(die 6,264,160 um2 against at most 6,270,000) and faults (3 of 3). The
release run adds the record check (18 of 18) and leaves out the kit's extra
DRC rules, as it says, for a design of over 10,000 cells.

Worst slack of each mode and corner (sign-off's timer, extracted wires):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns) and path
     - hold (ns) and path
   * - func, slow
     - +0.008, ``u_core.u_egress.out_data[30]`` to ``out_data[30]`` (OCLK)
     - +0.135, ``u_core.u_map.host_data_stage[17]`` to map 0 ``A_DIN[17]``
   * - func, typ
     - +2.391, ``in_data[0]`` to ``u_core.u_spi.shift_out[0]/SCD``
     - +0.089, as at slow
   * - func, fast
     - +3.117, as at typ
     - +0.050, ``u_core.u_in_store.g_entry[46].value[22]`` to ``g_entry[49].value[22]/SCD``
   * - shift, slow
     - 0.000 at the head latches (``in_data[1]`` to ``scan_lockup_head_1``), which borrow;
       ``spi_miso`` output +0.484
     - +0.135, as in func
   * - shift, typ
     - 0.000 at the head latches
     - +0.089
   * - shift, fast
     - 0.000 at the head latches
     - +0.050

Shift setup without borrowing: the head latch of ``in_data[3]`` borrows
11.18 ns of its 20.70 ns half period at slow (pad list summary), so a flop
in its place would miss by that much. The r11 shift report showed
10.83 ns borrowed at ``in_data[4]``; its worst input was not read.

Flow figures
------------

.. list-table:: Final database, r11 against r13
   :header-rows: 1

   * - figure
     - r11 (8c8e18d)
     - r13 (a130bf6)
   * - standard cells, cell area
     - 28,766, 642,215 um2
     - 28,839, 644,422 um2
   * - hold buffers: after the tree, shift stage, global route, post-route
     - 785, 468 and 265 input delay cells, 141, 157
     - 713, 368 and 231 input delay cells, 2, 93
   * - post-route
     - 3,199 nets routed again, 60 minutes
     - three rounds, 494, 30 and 18 nets routed again, 42 electrical changes
   * - CCLK setup, slow (flow)
     - +0.643 ns
     - +0.785 ns
   * - ICLK setup, slow (flow)
     - +1.748 ns
     - +1.967 ns
   * - hold, fast (flow)
     - -0.091 ns
     - +0.050 ns
   * - scan chain wire
     - 219 mm
     - 219 mm
   * - egress window, slow
     - 3.869 to 6.413 ns
     - 3.852 to 6.434 ns
   * - egress window, fast
     - 1.417 to 2.781 ns
     - 1.400 to 2.780 ns

.. list-table:: Clock arrival spread at the sinks (scripts/clock_report.tcl)
   :header-rows: 1

   * - sinks
     - r09
     - r11
     - r13
     - target
   * - CCLK registers, slow
     - 0.897 ns
     - 0.708 ns
     - 0.793 ns
     - 0.65 ns
   * - CCLK registers, fast
     - 0.510 ns
     - 0.414 ns
     - 0.478 ns
     - 0.40 ns
   * - CCLK macros, slow
     - 0.383 ns
     - 0.353 ns
     - 0.329 ns
     - 0.40 ns

Own checks: the scan shift simulation passed on all eight chains, the
four-state reset check passed, the floorplan check met every target
(starting utilization 51.9%, placed 69.4% against at most 70%, aspect 3.55)
and the egress window passed at both corners.

ECO level
---------

``make signoff`` then built the ECO from the frozen database (91 cells
added by the script's count, 85 by sign-off's, 0.294% against 2%) and ran
``signoff run signoff/neap_tsi_eco.toml``; ``--release`` at the ECO level
ran beside it from 21:44 at 4 threads. The verdict of the ``make signoff``
run::

   SIGNOFF FAIL neap_tsi_eco (not signed off): 27 passed; failed: slack; open: electrical; not applicable: lock, rebuilt, levels, faults, record

Electrical is the frozen chip's three macro input slews, which the pending
list of a130bf6 names at this level too. Slack fails hold at fast in both
modes on one endpoint, the scan hop that the ECO adds from
``u_core.u_read_sched.lane_force[2]`` to
``u_core.u_out_store.g_entry[24].value[34]/SCD``, by 0.084 ns: the ECO
script repairs hold on placement estimates only. Frozen items 7 of 7,
bench 15 of 15, gatesim 20 of 20, DRC 0 markers, LVS passed, IR drop
0.52%, power 102.5 mW, setup at slow +0.005 ns. The scan shift simulation
of the ECO netlist and the egress window on the ECO database (3.854 to
6.437 ns at slow, 1.402 to 2.782 ns at fast) passed, run from the command
line after ``make signoff``'s ECO stage. The hand-off views of both levels
were then built (85 pins and 136 arcs in each Liberty view at every
corner), with the pad list, the ECO change table and the picture.

The release run of the ECO level, 21:44 to 22:27::

   SIGNOFF FAIL neap_tsi_eco (not signed off): 28 passed; failed: slack, electrical; not applicable: lock, rebuilt, levels, faults

with the same two failures.

``make signoff`` took 171 minutes at 10 threads and ended with exit status
2, since both levels fail.

What is open
------------

* Hold at fast on the ECO's added scan hop, -0.084 ns (ECO level). An
  extraction round after the ECO's route, as in the frozen post-route
  stage, is the fix; it was not written.

* Three inputs of copy 1's upper macro are over the macro's slew limit of
  0.595 ns at slow: ``A_BIST_ADDR[9]`` 0.670 ns, ``A_DIN[10]`` 0.620 ns and
  ``A_BIST_ADDR[2]`` 0.602 ns (two of them at typ and fast too).
  Their nets run about 750 um from the centre channel past the upper map
  macro to the copy's pins. The post-route stage moved their drivers up to
  the largest buffer and put one buffer at ``A_DIN[9]``; its last
  extraction still listed a buffer at ``A_DIN[10]`` and two resizes when
  its three rounds ran out. A fourth round, or buffers in the channel
  beside the pins from the first round, is the next step; it was not run.
* The CCLK skew stays over the specification's target (pending row
  ``clock-skew``). The balance at the gate inputs leaves the spread inside
  the egress store entries' subtrees, and the repeaters on long clock nets
  added 85 ps at slow against r11.
* Four mutants survive, as in every run since r06 (26 of 30 caught, against
  the 85% bar): a line reset stage stuck at 1 (``tsi_reset_sync.sv`` line
  11), ``out_valid`` of the lane merge and ``retire_previous`` of the core
  never reset, and an inverted test enable of a copy's capture gate. No
  test was added for them.
