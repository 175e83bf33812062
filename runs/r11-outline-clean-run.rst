r11: clean run of the 52% outline, to the final database
=========================================================

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` was started in a fresh
clone of commit 8c8e18d with an empty build folder. The flow reached the
routed, filled database in about 95 minutes. Detailed routing ended with 0
markers, and the post-route stage with 0 router markers and 0 nets over
the antenna ratio, after three reroutes of 3,199 nets (the first antenna
round found 22 violations). The sign-off command was still running when
this record was written, so this run gives no verdict. The figures below
are the flow's own final summary (both corners in one session, extracted
wires) and the project's clock and egress window scripts, run on the same
``6_final.odb``.

.. list-table:: Final database, r09 against r11
   :header-rows: 1

   * - figure
     - r09 (ba61487)
     - r11 (8c8e18d)
   * - die
     - 1,724 x 3,920 um, 6,758,080 um2
     - 1,598 x 3,920 um, 6,264,160 um2
   * - starting utilization (floorplan check)
     - 36.1%
     - 51.9%
   * - standard cells, cell area
     - 30,734, 675,980 um2
     - 28,766, 642,215 um2
   * - hold buffers after the tree, func
     - not kept
     - 785
   * - shift stage: input delay cells, other hold buffers
     - 307, 2,340 (r08)
     - 265, 468
   * - hold buffers at global route and after routing
     - not kept
     - 141, 157
   * - CCLK setup, slow (flow)
     - +1.195 ns
     - +0.643 ns
   * - ICLK setup, slow (flow)
     - +1.082 ns
     - +1.748 ns
   * - hold, fast (flow)
     - +0.049 ns
     - -0.091 ns on 128 CCLK endpoints
   * - scan chain wire
     - 156 mm
     - 219 mm
   * - egress window, slow
     - 3.532 to 6.093 ns
     - 3.869 to 6.413 ns
   * - egress window, fast
     - 1.255 to 2.607 ns
     - 1.417 to 2.781 ns

.. list-table:: Clock arrival spread at the sinks (scripts/clock_report.tcl)
   :header-rows: 1

   * - sinks
     - r09
     - r11
     - target
   * - CCLK registers, slow
     - 0.897 ns
     - 0.708 ns
     - 0.65 ns
   * - CCLK registers, fast
     - 0.510 ns
     - 0.414 ns
     - 0.40 ns
   * - CCLK macros, slow
     - 0.383 ns
     - 0.353 ns
     - 0.40 ns

The skew fell by a fifth but misses the target by 58 ps at slow and 14 ps
at fast. The balance added 194 buffers and raised the mean CCLK latency at
slow from 2.34 to 3.30 ns. What is left is the spread inside the subtrees
of egress store entries whose registers the placer spread over up to
1.3 mm, which the balance at the gate inputs does not reach.

The hold misses are scan paths in normal operation, Q to SCD between two
egress store entries that one chain passes from one to the next, with the
skew between their subtrees (0.365 ns) on a bare wire::

   u_core.u_out_store.g_entry[34].value[6]$_DFF_P_/Q
     -> u_core.u_out_store.g_entry[39].value[6]$_DFF_P_/SCD
   clock 1.496 ns launch, 1.861 ns capture, slack -0.091 ns (fast)

The post-route hold repair (157 buffers at a 0.05 ns margin) ran before
the reroutes, and the extracted wires after them are shorter than its
estimate. Sign-off reads hold one corner at a time and was within 50 ps of
the flow in r09, so it is expected to fail hold on these paths. The fix is
a scripted hold stage on the routed database after the last reroute, not
yet written.

Sign-off lines
--------------

Of the frozen level's checks, these had ended when this record was written
(DRC, LVS, the IR drop, gatesim, mutants, the faults and the ECO level had
not)::

   PASS  equiv, crossings, constrained, exceptions, sdc, macros, grid, coverage
   FAIL  electrical   7 of 19 items passed
         fail slew/func/slow_1p08V_125C: 13 pins over; worst u_core.u_copy1.u_bank1.u_macro/A_DIN[10] 3.274 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 13 pins over; worst wire12310/X 385.7 fF (at most 300)
   FAIL  slack        34 of 39 items passed
         fail hold/func/fast_1p32V_m40C: -0.087169 ns, u_core.u_out_store.g_entry[34].value[6]$_DFF_P_/Q to u_core.u_out_store.g_entry[39].value[6]$_DFF_P_/SCD; 106 of 12511 endpoints miss
         fail output_setup/shift/slow_1p08V_125C: -0.43242 ns, u_core.u_spi.miso$_DFF_NN0_/Q to spi_miso
   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 493.38 ps (at most 150), u_core.u_spi.shift_in[25]$_DFF_PN0_/CLK; 38 of 5725 pins over

The hold misses are the scan paths above. The macro pin slew and the wire
buffers over 300 fF are on long nets to copy 1's upper bank, the MISO
output and the SPI clock slew at typ were not traced in this session. Each
stands in signoff/pending.

The head latches of chains 1 to 4 stay, as in r10. Shift setup without
borrowing, DRC and LVS of this layout and the ECO level were not obtained
in this session.
