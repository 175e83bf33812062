r16: shift hold in the post-route rounds, ECO hold on extracted wires
=====================================================================

This run renews runs/signoff.csv for release 1.2. It ran in a copy of
commit 38b4fd2, whose flow and ECO inputs release 1.2 keeps, at 10
threads, with the build folder seeded from run r15's databases up to the
detailed route, whose inputs are unchanged (equal content stamps). The
post-route stage and everything after it ran anew, and ``signoff run
--record`` ran at both levels. Release run r17 then rebuilt the chip from
an empty build folder and judged these figures.

The ECO step was started before the frozen post-route stage had ended, so
its ``make`` ran the post-route and finishing stages a second time at 10
threads beside the first. The two runs printed the same 386 post-route
lines and the same 50 router totals (wire length and vias after every
detailed route), and the second wrote the final database that the ECO and
the later part of the frozen sign-off read. The GDS is the first run's.

Shift-mode hold in the post-route rounds
----------------------------------------

In r15 the smallest margin of the chip was shift hold at fast, +0.004 ns
at sign-off, from ``u_core.u_egress.retire_toggle`` (ICLK in func mode) to
``u_core.u_retire_sync.capture`` (CCLK). Both registers are on the
``cclk`` pad in shift mode only, so no func-mode round saw the hop. The
CCLK window step had delayed the capture register's leaf
``clkbuf_leaf_51_core_cclk_regs`` by two ``sg13g2_buf_2``
(``clkbuf_window_11812507`` and ``clkbuf_window_11912508``, "leaf 2.824
ns at slow, 2 wanted"), 0.104 ns at fast on the extracted wires.

Each extraction is now also timed with the shift SDC in a session of its
own (flow/scripts/shift_misses.tcl), and a shift endpoint under the 0.05
ns func margin gets an ``sg13g2_dlygate4sd3_1`` at its pin when func mode
holds it above the margin and its func setup slack exceeds 1.0 ns. An
endpoint under the margin in both modes is left to ``repair_timing``::

   extraction 0: 33 hold endpoints miss, worst -0.080 ns; 0 shift endpoints to delay (under 0.05 ns), worst 0.041 ns slow, -0.081 ns fast; 124 electrical and clock changes
   round 0: 537 nets routed again
   extraction 1: 0 hold endpoints miss, worst 0.036 ns; 3 shift endpoints to delay (under 0.05 ns), worst 0.096 ns slow, -0.006 ns fast; 27 electrical and clock changes
   round 1: 90 nets routed again
   extraction 2: 0 hold endpoints miss, worst 0.043 ns; 0 shift endpoints to delay (under 0.05 ns), worst 0.095 ns slow, 0.043 ns fast; 1 electrical and clock changes
   round 2: 14 nets routed again
   extraction 3: 0 hold endpoints miss, worst 0.049 ns; 0 shift endpoints to delay (under 0.05 ns), worst 0.096 ns slow, 0.049 ns fast; 0 electrical and clock changes
   0 router markers, 0 nets over the antenna ratio

Round 1 delayed ``u_retire_sync.capture/D`` (-0.006 ns on this
extraction), ``u_out_store.u_rd_code_sync.capture[5]/D`` (+0.046 ns) and
``u_in_store.u_wr_code_sync.capture[5]/D`` (+0.048 ns), the first stages
of three synchronizers, whose func paths are bounded by ``set_max_delay``
and not by a setup check. The chip has 28,937 standard cells, two more
than r15.

.. list-table::
   :header-rows: 1

   * - hold, shift mode
     - r15
     - r16
   * - retire toggle to ``u_retire_sync.capture``, fast
     - +0.004 ns (sign-off)
     - +0.249 ns (OpenSTA on sign-off's fast SPEF, without the 5% OCV)
   * - worst shift endpoint, fast (sign-off)
     - +0.004 ns, the retire hop
     - +0.049 ns, ``u_in_store.g_entry[49].value[22]/SCD``
   * - worst shift endpoint, typ (sign-off)
     - +0.086 ns
     - +0.086 ns, map 0 ``A_DIN[17]``
   * - worst shift endpoint, slow (sign-off)
     - +0.130 ns
     - +0.130 ns, map 0 ``A_DIN[17]``

ECO hold on extracted wires
---------------------------

On r15's database the ECO's hold repair on placement estimates found 152
endpoints under 0.05 ns. Read on the frozen chip's extracted wires, only 2
of them were under 0.05 ns. On the estimates their capture clocks arrived
0.210 ns later on average, and their launch clocks and data 0.046 ns
later, so for every one of them the later capture clock was the larger
part. The estimates give every clock wire the platform's Metal2
resistance, while the long clock wires run on Metal4 and Metal5. In r13
the tree had been balanced on the same estimates, and the repair there
added one cell. The ECO now repairs hold only on extracted wires, in func
and shift mode, where an endpoint is under 0.02 ns::

   extraction 0: 1 hold endpoints under 0.02 ns in func, worst -0.001 ns; 1 in shift, worst -0.001 ns
   extraction 1: 0 hold endpoints under 0.02 ns in func, worst 0.050 ns; 0 in shift, worst 0.050 ns
   0 router markers, 0 nets over the antenna ratio

Cells that the ECO adds, by kind (``make eco-changes``):

.. list-table::
   :header-rows: 1

   * - kind
     - r15
     - r16
   * - force-AIS logic: 16 scan flops with their tie cells, 4 muxes, 32 OR gates, 8 buffers
     - 76
     - 76
   * - leaf clock buffers of the new flops
     - 4
     - 4
   * - fanout and setup buffers
     - 3
     - 3
   * - hold delay cells
     - 155
     - 4
   * - antenna diodes
     - 5
     - 3
   * - added by the ECO script (change against the frozen cells)
     - 243 (0.840%)
     - 90 (0.311%)
   * - added as sign-off counts them (``eco_instance_change_pct``)
     - 238 (0.816%)
     - 87 (0.300%)

Sign-off
--------

``signoff run`` with ``--record`` gave::

   SIGNOFF PASS neap_tsi: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS neap_tsi_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Against r15, the frozen level's hold rose from +0.0036 to +0.0488 ns and
its cell area from 644,803 to 644,847 um2. At the ECO level the instance
change fell from 0.816% to 0.300%, the cell area from 649,134 to 646,701
um2 and the wire length from 2,976,020 to 2,967,330 um, hold rose from
+0.0481 to +0.0490 ns, and power moved from 102.88 to 102.85 mW. The other
figures of runs/signoff.csv are equal. The own checks on the frozen chip passed (scan
shift 8 chains, four-state reset, floorplan targets, egress window 3.851
to 6.380 ns at slow and 1.400 to 2.735 ns at fast), and the clock table
gave a CCLK register skew of 0.564 ns at slow and 0.349 ns at fast, as in
r15.
