Force-AIS ECO
=============

After the frozen chip closed, each connection map entry gained a force-AIS
flag in the spare bits of its map word. A lane whose flag is set sends
0xFF in that output column instead of the byte that it reads from its
copy, so the host can put AIS on any VT1.5 or TU-12 of the output without
remapping it. The change is an ECO: the frozen RTL, bench and flow scripts
stay as they are, the RTL and bench changes are patches in eco/, and the
physical change is a script on the frozen routed database. The release
database of the ECO level is ``build/eco/6_final.odb``, made by ``make
eco`` from ``build/flow/6_final.odb``.

Every figure in this record comes from run r17, the release run of
release 1.2 (commit 83a1bfc, run record r17), unless it says otherwise.
The ECO of release 2.0 on the new frozen chip is summed up at the end.

Map word
--------

The 64-bit capture banks beside the map macros already held the spare
bits, so only the read scheduler's delay line and the lane merge changed.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[13k+12:13k]``
     - entry k (source in ``[11:0]``, idle in ``[12]``), as before
   * - ``[55:52]``
     - force-AIS flags, bit ``52 + k`` for entry k
   * - ``[63:56]``
     - spare, written and read back as given

The host writes the flags like any other map bit, through bits 23:20 of
MAP_WDATA_HI, into the standby map, and they take effect with the swap.
A flag acts on the lane byte only, so the rules of each lane are:

.. list-table::
   :header-rows: 1

   * - force
     - idle
     - source
     - lane byte
     - MAP_ERRORS, ALARM.MAP_ERROR
   * - 0
     - 0
     - below 4,032
     - the source byte
     - no
   * - 0
     - 1
     - any
     - 0x00
     - only if the source is 4,032 or more
   * - 0
     - 0
     - 4,032 or more
     - 0x00
     - counted
   * - 1
     - any
     - below 4,032
     - 0xFF
     - no
   * - 1
     - any
     - 4,032 or more
     - 0xFF
     - counted

A read suppressed by the collision guard still sends 0xFF on a forced
lane, because that lane does not use the macro's data, and 0x00 on the
other three. Parity, the markers and the latency do not change.

RTL and bench
-------------

``eco/force_ais_rtl.patch`` takes the four flags at R3, from the same
active-map select as the entries, and carries them with the idle flags
through ``r4_force`` and ``r5_force`` to ``lane_force`` of ``tsi_core``,
which the lane merge reads at R6. The merge puts 0xFF on a forced lane
ahead of the idle test. That is 16 new registers, 5,734 against 5,718 at
the frozen level.

``eco/force_ais_bench.patch`` adds the run ``+test=force_ais`` and the
force flags to the bench's expected word and to the reference model's
``map_output``. The model writes a new case, ``force``, in the AU-3 layout
with 11 rows and a swap in service at row 10. The two maps force different
columns on all four lanes, among them entries with the idle flag set and
one out-of-range entry, so the swap changes the output. The run checks
every payload byte, the swap row, ALARM and MAP_ERRORS, and reads back
flags written into word 1023 of the standby map, which traffic never
reads. It failed on the frozen RTL when it was written. The existing case
files have bits ``[55:52]`` at 0, so the frozen runs and their expected
words are unchanged.

Physical change
---------------

``eco/force_ais.tcl`` works on the frozen ``6_final.odb``. It removes fill,
puts global routing in incremental mode and adds, for each lane k:

* a 2:1 mux (``eco_force_select_k``) that selects bit ``52 + k`` of the
  active map word, between the two capture registers;
* four scan flops named as the synthesized registers, each with its own
  tie cell on RESET_B, beside ``lane_idle[k]``;
* a leaf clock buffer on the branch that feeds the leaf of
  ``lane_idle[k]`` and a scan-enable buffer on that flop's enable net,
  because both nets already carry the kit's fanout limit of 8;
* an OR gate on the D input of each of the lane's eight merge registers,
  fed by a buffered copy of ``lane_force[k]``.

The four flops are spliced into the scan chain of ``lane_idle[k]`` right
after it (``build/eco/reports/scan_chains.txt``). Every frozen cell is
locked for legalization, so only new cells move. Then ``repair_design``,
setup repair, the incremental route and antenna repair follow. Hold is not
repaired on placement estimates. They give every clock wire the platform's
Metal2 resistance, while the long clock wires run on Metal4 and Metal5,
and on the release 1.1 database they read the capture clocks of 152
endpoints 0.210 ns later on average than the extracted wires did. A hold
repair on them added 149 delay cells, where the extracted wires had only 2
of those endpoints under 0.05 ns (run record r16).

Hold is judged on the routed wires, as in the frozen post-route stage. The
routed database is extracted in a session of its own, hold of func mode is
read at both corners in the script's session and hold of shift mode in
another (``flow/scripts/shift_misses.tcl``, with the shift SDC). If an
endpoint of either mode is under 0.02 ns, ``repair_timing -hold`` runs
with a 0.05 ns margin, a hop under 0.02 ns in shift mode only gets a delay
cell at its pin, unchanged cells are locked while the new ones are
legalized, and the touched nets are routed again. The 0.02 ns trigger lies
below every endpoint that the frozen post-route rounds leave (0.045 ns and
more), so untouched paths start no round, and above the 0.011 ns by which
the flow's extraction read the release 1.1 shift hop worse than
sign-off's. The rounds end at the first extraction with no endpoint under
it, or after three repairs. Fill follows the last round.

The table below is printed by ``make eco-changes``
(``scripts/eco_changes.tcl``), which compares the two final databases,
here those of run r17. Rows that differ only in a bit index or a synthesis
number are merged, with ``*`` in their place. Fill is left out. For an
added cell the net is the one it drives (an antenna diode has only its
input), and for a reconnected pin it is the new net, with the old one in
the change column.

====================================================  ================================  =====  ==============================================================  =====  ===================================================
instance                                              master                            count  change                                                          pin    net
====================================================  ================================  =====  ==============================================================  =====  ===================================================
``ANTENNA_*``                                         sg13g2_antennanp                  2      added                                                           A      ``u_core.map_word1[*]``
``ANTENNA_210``                                       sg13g2_antennanp                  1      added                                                           A      ``u_core.lane_force[3]``
``clkbuf_eco_force_*``                                sg13g2_buf_16                     4      added                                                           X      ``clknet_eco_force_*``
``eco_force_buffer_*``                                sg13g2_buf_1                      4      added                                                           X      ``eco_force_buffered_*``
``eco_force_or_*``                                    sg13g2_or2_1                      32     added                                                           X      ``eco_force_word_*``
``eco_force_select_*``                                sg13g2_mux2_1                     4      added                                                           X      ``u_core.u_read_sched.entry_force[*]``
``eco_scan_enable_buffer_*``                          sg13g2_buf_1                      4      added                                                           X      ``eco_scan_enable_*``
``fanout12688``                                       sg13g2_buf_1                      1      added                                                           X      ``net12687``
``fanout12689``                                       sg13g2_buf_1                      1      added                                                           X      ``net12688``
``hold12690``                                         sg13g2_dlygate4sd3_1              1      added                                                           X      ``net12689``
``hold12691``                                         sg13g2_dlygate4sd3_1              1      added                                                           X      ``net12690``
``hold12692``                                         sg13g2_dlygate4sd3_1              1      added                                                           X      ``net12691``
``hold12693``                                         sg13g2_dlygate4sd3_1              1      added                                                           X      ``net12692``
``u_core.u_read_sched.lane_force[*]$_DFF_P__tie``     sg13g2_tiehi                      4      added                                                           L_HI   ``u_core.u_read_sched.lane_force[*]$_DFF_P__reset``
``u_core.u_read_sched.lane_force[*]$_DFF_P_``         sg13g2_sdfrbpq_1                  4      added                                                           Q      ``u_core.lane_force[*]``
``u_core.u_read_sched.r3_force[*]$_DFF_P__tie``       sg13g2_tiehi                      4      added                                                           L_HI   ``u_core.u_read_sched.r3_force[*]$_DFF_P__reset``
``u_core.u_read_sched.r3_force[*]$_DFF_P_``           sg13g2_sdfrbpq_1                  4      added                                                           Q      ``u_core.u_read_sched.r3_force[*]``
``u_core.u_read_sched.r4_force[*]$_DFF_P__tie``       sg13g2_tiehi                      4      added                                                           L_HI   ``u_core.u_read_sched.r4_force[*]$_DFF_P__reset``
``u_core.u_read_sched.r4_force[*]$_DFF_P_``           sg13g2_sdfrbpq_1                  4      added                                                           Q      ``u_core.u_read_sched.r4_force[*]``
``u_core.u_read_sched.r5_force[*]$_DFF_P__tie``       sg13g2_tiehi                      4      added                                                           L_HI   ``u_core.u_read_sched.r5_force[*]$_DFF_P__reset``
``u_core.u_read_sched.r5_force[*]$_DFF_P_``           sg13g2_sdfrbpq_1                  4      added                                                           Q      ``u_core.u_read_sched.r5_force[*]``
``wire12687``                                         sg13g2_buf_8                      1      added                                                           X      ``net12686``
``u_core.u_lane_merge.out_word[*]$_SDFF_PP0_``        sg13g2_sdfrbpq_1                  32     reconnected                                                     D      ``eco_force_word_*``
``max_length5858``                                    sg13g2_buf_4                      1      reconnected from ``net12383``                                   A      ``net12686``
``u_core.u_copy2.u_bank0.u_macro``                    RM_IHPSG13_1P_1024x32_c2_bm_bist  1      reconnected from ``net12383``                                   A_MEN  ``net12686``
``u_core.u_egress.word_marker$_DFF_PN0_``             sg13g2_sdfrbpq_1                  1      reconnected from ``net9805``                                    SCE    ``net12687``
``u_core.u_egress.word_spe$_DFF_PN0_``                sg13g2_sdfrbpq_1                  1      reconnected from ``net9805``                                    SCE    ``net12687``
``u_core.u_lane_merge.out_word[36]$_DFF_P_``          sg13g2_sdfrbpq_1                  1      reconnected from ``net9805``                                    SCE    ``net12687``
``u_core.u_out_store.g_entry[*].value[*]$_DFF_P_``    sg13g2_sdfrbpq_1                  2      reconnected from ``net9805``                                    SCE    ``net12687``
``u_core.u_read_sched.lane_idle[2]$_DFF_P_``          sg13g2_sdfrbpq_1                  1      reconnected from ``net9805``                                    SCE    ``net12687``
``u_core.u_read_sched.lane_seq[3]$_DFF_P_``           sg13g2_sdfrbpq_1                  1      reconnected from ``net9805``                                    SCE    ``net12687``
``u_core.u_out_store.g_entry[*].value[*]$_DFF_P_``    sg13g2_sdfrbpq_1                  6      reconnected from ``net9648``                                    SCE    ``net12688``
``u_core.u_read_sched.lane_idle[3]$_DFF_P_``          sg13g2_sdfrbpq_1                  1      reconnected from ``net9648``                                    SCE    ``net12688``
``u_core.u_out_store.g_entry[24].value[34]$_DFF_P_``  sg13g2_sdfrbpq_1                  1      reconnected from ``net10881``                                   SCD    ``net12689``
``u_core.u_copy3.read_byte[1]$_DFF_P_``               sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.copy_byte[7]}``                      SCD    ``net12690``
``u_core.u_copy3.read_byte[1]$_DFF_P_``               sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.copy_byte[7]}``                      D      ``net12690``
``u_core.u_lane_merge.out_word[9]$_SDFF_PP0_``        sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[7].value[35]}``  SCD    ``net12691``
``u_core.u_spi.shift_in[25]$_DFF_PN0_``               sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_spi.shift_in[24]}``                D      ``net12692``
``u_core.u_read_sched.copy_addr[*]$_DFF_P_``          sg13g2_sdfrbpq_1                  3      reconnected                                                     SCD    ``u_core.lane_force[*]``
====================================================  ================================  =====  ==============================================================  =====  ===================================================

Besides the 80 cells that the script places itself (4 muxes, 16 scan
flops with 16 tie cells, 4 leaf clock buffers, 4 scan-enable buffers,
4 buffers of ``lane_force`` and 32 OR gates), the repair on placement
estimates added three: two fanout buffers (``fanout12688``,
``fanout12689``) on scan-enable nets that were over the kit's fanout limit
of 8 after the edit, and one wire buffer (``wire12687``). The first
extraction after the route showed one endpoint of each mode under the
0.02 ns trigger, both at -0.001 ns, and its round added four delay cells
(``hold12690`` to ``hold12693``) from ``repair_timing`` with its 0.05 ns
margin, at the scan input of ``g_entry[24].value[34]``, on copy 3's ``read_byte[1]``, on the scan input of
``out_word[9]`` and on ``u_spi.shift_in[25]``. Antenna repair put three
diodes on ``map_word1`` and ``lane_force[3]``. No frozen cell was removed,
moved or resized.

Instance change
---------------

The specification allows at most 2% of standard-cell instances to be
added, removed or moved. The ECO script and the sign-off command count
them differently:

.. list-table::
   :header-rows: 1

   * - count
     - added
     - removed, moved
     - divided by
     - change
   * - ECO script, every standard cell but fill
     - 90
     - 0, 0
     - 28,937 frozen cells
     - 0.311%
   * - sign-off, goal ``eco_instance_change_pct``
     - 87
     - 0, 0
     - 29,027 placed cells after the ECO
     - 0.300%

The difference is the three antenna diodes (sg13g2_antennanp). The
command's frozen check counts only cells with an output in their Liberty
model, so it leaves antenna diodes out, as it does fill. The goal in
signoff/neap_tsi_eco.toml divides by ``placed_cells``, the placement
check's count of the cells in the rows after the ECO, and that count
includes the diodes. The script's own count is kept as the stricter one,
since a diode is a standard-cell instance too; the script prints both
counts and the number of cells without a signal output in
``build/eco/reports/6_eco_change_placed.txt`` after the repair and in
``6_eco_change.txt`` at the end, and ``make eco-changes`` prints the same
figures::

   ECO script count: 90 added, 0 removed, 0 moved, 0 resized, of 28937 frozen cells, change 0.311% against 2%
   sign-off count: 87 added, 0 removed, 0 moved, of 29027 placed cells after the ECO, change 0.300% against 2%
   left out of the sign-off count: 3 added, 0 removed and 0 moved cells without a signal output

Both counts are more than six times under the limit. In release 1.1 (run
r15) they were 243 and 238 (0.840% and 0.816%), 155 of the cells being
hold delay cells that the repair on placement estimates had added.

Sign-off
--------

``signoff run signoff/neap_tsi_eco.toml`` on the ECO database and its own
filled GDS in run r17 gave::

   SIGNOFF PASS neap_tsi_eco: 31 passed; not applicable: rebuilt, levels, faults

``signoff run --release`` of the ECO level on the same build gave::

   SIGNOFF PASS neap_tsi_eco: 31 passed; not applicable: rebuilt, levels, faults

The frozen items (outline, pins, pin order, ports, placement, clock tree,
except list) passed 7 of 7 with no change. In run r13, before the hold
rounds, the ECO level failed hold at fast by 0.084 ns on the scan hop from
``lane_force[2]`` to ``g_entry[24].value[34]``. Since run r16 the ECO
repairs hold on extracted wires only; its first extraction found one
endpoint of each mode at -0.001 ns, and one round left the worst hold of
the level at +0.049 ns.

.. list-table:: Sign-off figures of run r17
   :header-rows: 1

   * - figure
     - frozen chip
     - ECO
   * - placed cells
     - 28,937
     - 29,027
   * - setup, func, slow
     - +0.081 ns
     - +0.082 ns
   * - hold, func, fast
     - +0.049 ns
     - +0.049 ns
   * - hold, shift, fast
     - +0.049 ns
     - +0.049 ns
   * - setup, shift
     - 0.000 ns (head latches borrow)
     - 0.000 ns
   * - static IR drop
     - 0.52%
     - 0.53%
   * - power, sustained workload
     - 102.7 mW
     - 102.9 mW
   * - DRC, LVS, antennas
     - 0 markers, passed, passed
     - 0 markers, passed, passed
   * - bench and gate-level runs
     - 16 of 16, 22 of 22
     - 17 of 17 with ``force_ais``, 24 of 24
   * - coverage, mutants
     - 99.5% of lines, 98.7% of branches, 29 of 30, 20 of 20
     - passed, as at the frozen level

The equiv and rtl checks passed at the ECO level (6 of 6 items each).

The ECO step of ``make signoff`` then runs the project's own checks on
the ECO's outputs (``make eco-own-checks``). In run r17 the scan shift
simulation of ``build/eco/6_final.v`` with the new chain list passed on all
eight chains (chains 1 and 4 are 723 flops long, 8 more than their
neighbours), the four-state reset check passed on the patched RTL in
``build/eco/src/rtl``, and the egress window at the pins was 3.851 to
6.380 ns at slow and 1.400 to 2.735 ns at fast, against 1.05 to 6.474 ns.
No bench run covers a collision on a forced lane.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``eco-src``
     - ``build/eco/src``: copy of rtl/, tb/, model/ and tests/ with both
       patches applied, and its design.json
   * - ``eco-synth``
     - ``build/eco/1_synth.v``, ORFS synthesis of the copy with
       flow/config.mk
   * - ``eco``
     - ``build/eco/6_final.odb``, ``.def``, ``.v`` and the reports
   * - ``eco-gds``
     - ``build/eco/6_final.gds`` with seal ring and fill, by the frozen
       flow's own GDS rule run on ``build/eco`` (``make -o`` keeps the ECO
       database as it is)
   * - ``eco-bench``
     - ``signoff run signoff/neap_tsi_eco.toml --only lock,design,bench``
   * - ``eco-signoff``
     - the whole sign-off of ``neap_tsi_eco``
   * - ``eco-changes``
     - the cell table and both instance counts above, from the two final
       databases as they stand (``ECO_CHANGES_FROZEN`` and
       ``ECO_CHANGES_DB`` name others). It fails if a database is missing
       or if the two share no instance.

Release 2.0
-----------

On the frozen chip of release 2.0, with its spare clusters, the same
script makes the same change, and it also moves the load of REVISION bit 1
from its tie-low to its tie-high, so that the level reads 0x02. Its
source copy takes only the force-AIS patches, apart from the metal-only
ones. In run r18 the first extraction found no endpoint under 0.02 ns in
either mode, so no hold cell was added, and ``make eco-changes`` gave::

   ECO script count: 85 added, 0 removed, 0 moved, 0 resized, of 29209 frozen cells, change 0.291% against 2%
   sign-off count: 81 added, 0 removed, 0 moved, of 29294 placed cells after the ECO, change 0.277% against 2%
   left out of the sign-off count: 4 added, 0 removed and 0 moved cells without a signal output

.. list-table:: Sign-off of the ECO level in run r18
   :header-rows: 1

   * - figure
     - run r18
   * - verdict
     - ``SIGNOFF PASS neap_tsi_eco: 30 passed; not applicable: rebuilt, levels, faults, record`` (a record run)
   * - setup, func, slow
     - +0.061 ns (``out_data[2]``), registers +0.443 ns
   * - hold, func and shift, fast
     - +0.031 ns
   * - static IR drop, power
     - 0.53%, 103.3 mW
   * - bench and gate-level runs
     - 17 of 17 with ``force_ais``, 24 of 24

Release 2.1
-----------

Release 2.1 routes the frozen chip with the tie keep-outs of design review
E5, and the same script makes the same change on it. In release run r24
the first extraction again found no endpoint under 0.02 ns in either mode
(worst 0.049 ns), and ``make eco-changes`` gave::

   ECO script count: 88 added, 0 removed, 0 moved, 0 resized, of 29217 frozen cells, change 0.301% against 2%
   sign-off count: 81 added, 0 removed, 0 moved, of 29305 placed cells after the ECO, change 0.276% against 2%
   left out of the sign-off count: 7 added, 0 removed and 0 moved cells without a signal output

.. list-table:: Sign-off of the ECO level in run r24
   :header-rows: 1

   * - figure
     - run r24
   * - verdict
     - ``SIGNOFF PASS neap_tsi_eco: 31 passed; not applicable: rebuilt, levels, faults``, also with ``--release``
   * - setup, func, slow
     - +0.018 ns (``out_data[2]``), registers +0.485 ns
   * - hold, func and shift, fast
     - +0.034 ns
   * - static IR drop, power
     - 0.53%, 103.3 mW
   * - bench and gate-level runs
     - 17 of 17 with ``force_ais``, 24 of 24

