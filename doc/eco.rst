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

Every figure in this record comes from run r13, the release run of
release 1.0 (commit a130bf6, run record r13), unless it says otherwise.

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
the frozen level in run r13.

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
setup and hold repair, the incremental route, antenna repair and fill
follow.

The table below is printed by ``make eco-changes``
(``scripts/eco_changes.tcl``), which compares the two final databases,
here those of run r13. Rows that differ only in a bit index or a synthesis
number are merged, with ``*`` in their place. Fill is left out. For an
added cell the net is the one it drives (an antenna diode has only its
input), and for a reconnected pin it is the new net, with the old one in
the change column.

====================================================  ================================  =====  =====================================================  =====  ===================================================
instance                                              master                            count  change                                                 pin    net
====================================================  ================================  =====  =====================================================  =====  ===================================================
``ANTENNA_*``                                         sg13g2_antennanp                  2      added                                                  A      ``u_core.map_word1[*]``
``ANTENNA_*``                                         sg13g2_antennanp                  3      added                                                  A      ``u_core.map_word0[*]``
``ANTENNA_217``                                       sg13g2_antennanp                  1      added                                                  A      ``u_core.lane_force[3]``
``clkbuf_eco_force_*``                                sg13g2_buf_16                     4      added                                                  X      ``clknet_eco_force_*``
``eco_force_buffer_*``                                sg13g2_buf_1                      4      added                                                  X      ``eco_force_buffered_*``
``eco_force_or_*``                                    sg13g2_or2_1                      32     added                                                  X      ``eco_force_word_*``
``eco_force_select_*``                                sg13g2_mux2_1                     4      added                                                  X      ``u_core.u_read_sched.entry_force[*]``
``eco_scan_enable_buffer_*``                          sg13g2_buf_1                      4      added                                                  X      ``eco_scan_enable_*``
``fanout12586``                                       sg13g2_buf_1                      1      added                                                  X      ``net12585``
``fanout12587``                                       sg13g2_buf_1                      1      added                                                  X      ``net12586``
``fanout12588``                                       sg13g2_buf_1                      1      added                                                  X      ``net12587``
``hold12589``                                         sg13g2_dlygate4sd3_1              1      added                                                  X      ``net12588``
``u_core.u_read_sched.lane_force[*]$_DFF_P__tie``     sg13g2_tiehi                      4      added                                                  L_HI   ``u_core.u_read_sched.lane_force[*]$_DFF_P__reset``
``u_core.u_read_sched.lane_force[*]$_DFF_P_``         sg13g2_sdfrbpq_1                  4      added                                                  Q      ``u_core.lane_force[*]``
``u_core.u_read_sched.r3_force[*]$_DFF_P__tie``       sg13g2_tiehi                      4      added                                                  L_HI   ``u_core.u_read_sched.r3_force[*]$_DFF_P__reset``
``u_core.u_read_sched.r3_force[*]$_DFF_P_``           sg13g2_sdfrbpq_1                  4      added                                                  Q      ``u_core.u_read_sched.r3_force[*]``
``u_core.u_read_sched.r4_force[*]$_DFF_P__tie``       sg13g2_tiehi                      4      added                                                  L_HI   ``u_core.u_read_sched.r4_force[*]$_DFF_P__reset``
``u_core.u_read_sched.r4_force[*]$_DFF_P_``           sg13g2_sdfrbpq_1                  4      added                                                  Q      ``u_core.u_read_sched.r4_force[*]``
``u_core.u_read_sched.r5_force[*]$_DFF_P__tie``       sg13g2_tiehi                      4      added                                                  L_HI   ``u_core.u_read_sched.r5_force[*]$_DFF_P__reset``
``u_core.u_read_sched.r5_force[*]$_DFF_P_``           sg13g2_sdfrbpq_1                  4      added                                                  Q      ``u_core.u_read_sched.r5_force[*]``
``wire12585``                                         sg13g2_buf_8                      1      added                                                  X      ``net12584``
``u_core.u_lane_merge.out_word[*]$_SDFF_PP0_``        sg13g2_sdfrbpq_1                  32     reconnected                                            D      ``eco_force_word_*``
``max_length5858``                                    sg13g2_buf_4                      1      reconnected from ``net12383``                          A      ``net12584``
``u_core.u_copy2.u_bank0.u_macro``                    RM_IHPSG13_1P_1024x32_c2_bm_bist  1      reconnected from ``net12383``                          A_MEN  ``net12584``
``u_core.u_egress.word_marker$_DFF_PN0_``             sg13g2_sdfrbpq_1                  1      reconnected from ``net9805``                           SCE    ``net12585``
``u_core.u_egress.word_spe$_DFF_PN0_``                sg13g2_sdfrbpq_1                  1      reconnected from ``net9805``                           SCE    ``net12585``
``u_core.u_lane_merge.out_word[36]$_DFF_P_``          sg13g2_sdfrbpq_1                  1      reconnected from ``net9805``                           SCE    ``net12585``
``u_core.u_out_store.g_entry[*].value[*]$_DFF_P_``    sg13g2_sdfrbpq_1                  2      reconnected from ``net9805``                           SCE    ``net12585``
``u_core.u_read_sched.lane_idle[2]$_DFF_P_``          sg13g2_sdfrbpq_1                  1      reconnected from ``net9805``                           SCE    ``net12585``
``u_core.u_read_sched.lane_seq[3]$_DFF_P_``           sg13g2_sdfrbpq_1                  1      reconnected from ``net9805``                           SCE    ``net12585``
``u_core.u_in_store.g_entry[*].u_gate.u_cell``        sg13g2_slgcp_1                    2      reconnected from ``net9351``                           SCE    ``net12586``
``u_core.u_in_store.g_entry[*].value[*]$_DFF_P_``     sg13g2_sdfrbpq_1                  4      reconnected from ``net9351``                           SCE    ``net12586``
``u_core.u_in_store.rd_data[6]$_DFF_P_``              sg13g2_sdfrbpq_1                  1      reconnected from ``net9351``                           SCE    ``net12586``
``u_core.u_write_dist.wr_data[6]$_DFF_P_``            sg13g2_sdfrbpq_1                  1      reconnected from ``net9351``                           SCE    ``net12586``
``u_core.u_out_store.g_entry[*].value[*]$_DFF_P_``    sg13g2_sdfrbpq_1                  6      reconnected from ``net9648``                           SCE    ``net12587``
``u_core.u_read_sched.lane_idle[3]$_DFF_P_``          sg13g2_sdfrbpq_1                  1      reconnected from ``net9648``                           SCE    ``net12587``
``wire8704``                                          sg13g2_buf_4                      1      reconnected from ``{u_core.u_copy0.u_bank0.din[19]}``  A      ``net12588``
``u_core.u_read_sched.copy_addr[*]$_DFF_P_``          sg13g2_sdfrbpq_1                  3      reconnected                                            SCD    ``u_core.lane_force[*]``
``u_core.u_out_store.g_entry[24].value[34]$_DFF_P_``  sg13g2_sdfrbpq_1                  1      reconnected from ``net12483``                          SCD    ``u_core.lane_force[2]``
====================================================  ================================  =====  =====================================================  =====  ===================================================

Besides the 80 cells that the script places itself (4 muxes, 16 scan
flops with 16 tie cells, 4 leaf clock buffers, 4 scan-enable buffers,
4 buffers of ``lane_force`` and 32 OR gates), the repair added eleven.
``repair_design`` put three fanout buffers (``fanout12586`` to
``fanout12588``) on three scan-enable nets (``net9805``, ``net9351``,
``net9648``) that were over the kit's fanout limit of 8 after the edit,
the first and the last carrying the enables of ``lane_idle[2]`` and
``lane_idle[3]``, and one wire buffer
(``wire12585``) on the ``A_MEN`` net of copy 2's lower bank. Hold repair
put one delay cell (``hold12589``) ahead of ``wire8704`` on copy 0's write
data bit 19. Antenna repair after the incremental route put six diodes on
``map_word0``, ``map_word1`` and ``lane_force[3]``. No frozen cell was
removed, moved or resized.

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
     - 91
     - 0, 0
     - 28,839 frozen cells
     - 0.316%
   * - sign-off, goal ``eco_instance_change_pct``
     - 85
     - 0, 0
     - 28,930 placed cells after the ECO
     - 0.294%

The difference is the six antenna diodes (sg13g2_antennanp). The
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

   ECO script count: 91 added, 0 removed, 0 moved, 0 resized, of 28839 frozen cells, change 0.316% against 2%
   sign-off count: 85 added, 0 removed, 0 moved, of 28930 placed cells after the ECO, change 0.294% against 2%
   left out of the sign-off count: 6 added, 0 removed and 0 moved cells without a signal output

Both counts are more than six times under the limit.

Sign-off
--------

``signoff run signoff/neap_tsi_eco.toml`` on the ECO database and its own
filled GDS gave::

   SIGNOFF FAIL neap_tsi_eco (not signed off): 27 passed; failed: slack; open: electrical; not applicable: lock, rebuilt, levels, faults, record

The ECO level carries the frozen chip's three copy 1 macro input slews
(0.670 ns at most, against 0.595 ns; signoff/pending), and misses hold at
the fast corner in both modes on one scan hop that the ECO adds::

   fail hold/func/fast_1p32V_m40C: -0.084276 ns (at least 0), u_core.u_read_sched.lane_force[2]$_DFF_P_/Q to u_core.u_out_store.g_entry[24].value[34]$_DFF_P_/SCD; 1 of 12543 endpoints miss

The ECO script repairs hold on placement estimates, and no extraction
round follows its route as in the frozen post-route stage; r09 put a hold
buffer on the same kind of hop, this run none. The frozen items (outline,
pins, pin order, ports, placement, clock tree, except list) passed 7 of 7.

.. list-table:: Sign-off figures of run r13
   :header-rows: 1

   * - figure
     - frozen chip
     - ECO
   * - placed cells
     - 28,839
     - 28,930
   * - setup, func, slow
     - +0.008 ns
     - +0.005 ns
   * - hold, every mode, fast
     - +0.050 ns
     - -0.084 ns on one endpoint
   * - setup, shift
     - 0.000 ns (head latches borrow)
     - 0.000 ns
   * - static IR drop
     - 0.52%
     - 0.52%
   * - power, sustained workload
     - 102.3 mW
     - 102.5 mW
   * - DRC, LVS, antennas
     - 0 markers, passed, passed
     - 0 markers, passed, passed
   * - bench and gate-level runs
     - 14 of 14, 18 of 18
     - 15 of 15 with ``force_ais``, 20 of 20
   * - coverage, mutants
     - 99.5% of lines, 98.7% of branches, 26 of 30, 20 of 20
     - passed, as at the frozen level

In run r09 equivalence proved 5,744 register next states, 38 outputs and
1,836 macro inputs of the ECO layout equal to the ECO's synthesized
netlist; in r13 the equiv and rtl checks passed again (6 of 6 items each).

``make signoff`` runs the project's own checks at the frozen level only.
Two of them were run on the ECO outputs of run r13 from the command line,
outside ``make signoff``. The scan shift simulation of
``build/eco/6_final.v`` with the new chain list passed on all eight chains
(chains 1 and 4 are 8 flops longer). The egress window at the pins was
3.854 to 6.437 ns at slow and 1.402 to 2.782 ns at fast, against 1.05 to
6.474 ns. The four-state reset check was
not run on the patched RTL, and no bench run covers a collision on a
forced lane.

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
