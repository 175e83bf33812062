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

Every figure in this record comes from run r15, the release run of
release 1.1 (commit f2731d9, run record r15), unless it says otherwise.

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
the frozen level in run r15.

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
setup and hold repair, the incremental route and antenna repair follow.

Hold is then judged on the routed wires, as in the frozen post-route
stage. The routed database is extracted in a session of its own, hold of
func mode is read at both corners in the script's session and hold of
shift mode in another (``flow/scripts/shift_misses.tcl``, with the shift SDC). If
either misses, ``repair_timing -hold`` runs with a 0.05 ns margin, a hop
that misses in shift mode only gets a delay cell at its pin, unchanged
cells are locked while the new ones are legalized, and the touched nets
are routed again. The rounds end at the first extraction with no miss, or
after three repairs. In run r13, before these rounds, the ECO missed hold
at fast by 0.084 ns on the scan hop from ``lane_force[2]``. Fill follows
the last round.

The table below is printed by ``make eco-changes``
(``scripts/eco_changes.tcl``), which compares the two final databases,
here those of run r15. Rows that differ only in a bit index or a synthesis
number are merged, with ``*`` in their place. Fill is left out. For an
added cell the net is the one it drives (an antenna diode has only its
input), and for a reconnected pin it is the new net, with the old one in
the change column.

=====================================================  ================================  =====  ===============================================================  =====  ===================================================
instance                                               master                            count  change                                                           pin    net
=====================================================  ================================  =====  ===============================================================  =====  ===================================================
``ANTENNA_*``                                          sg13g2_antennanp                  2      added                                                            A      ``u_core.map_word1[*]``
``ANTENNA_211``                                        sg13g2_antennanp                  1      added                                                            A      ``u_core.u_copy0.wr_data[15]``
``ANTENNA_212``                                        sg13g2_antennanp                  1      added                                                            A      ``u_core.u_out_store.g_entry[30].value[21]``
``ANTENNA_213``                                        sg13g2_antennanp                  1      added                                                            A      ``u_core.lane_force[2]``
``clkbuf_eco_force_*``                                 sg13g2_buf_16                     4      added                                                            X      ``clknet_eco_force_*``
``eco_force_buffer_*``                                 sg13g2_buf_1                      4      added                                                            X      ``eco_force_buffered_*``
``eco_force_or_*``                                     sg13g2_or2_1                      32     added                                                            X      ``eco_force_word_*``
``eco_force_select_*``                                 sg13g2_mux2_1                     4      added                                                            X      ``u_core.u_read_sched.entry_force[*]``
``eco_scan_enable_buffer_*``                           sg13g2_buf_1                      4      added                                                            X      ``eco_scan_enable_*``
``eco_shift_hold_112841``                              sg13g2_dlygate4sd3_1              1      added                                                            X      ``eco_shift_hold_net_112840``
``fanout12685``                                        sg13g2_buf_1                      1      added                                                            X      ``net12684``
``fanout12686``                                        sg13g2_buf_1                      1      added                                                            X      ``net12685``
``hold12687``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12686``
``hold12688``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12687``
``hold12689``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12688``
``hold12690``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12689``
``hold12691``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12690``
``hold12692``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12691``
``hold12693``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12692``
``hold12694``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12693``
``hold12695``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12694``
``hold12696``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12695``
``hold12697``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12696``
``hold12698``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12697``
``hold12699``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12698``
``hold12700``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12699``
``hold12701``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12700``
``hold12702``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12701``
``hold12703``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12702``
``hold12704``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12703``
``hold12705``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12704``
``hold12706``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12705``
``hold12707``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12706``
``hold12708``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12707``
``hold12709``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12708``
``hold12710``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12709``
``hold12711``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12710``
``hold12712``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12711``
``hold12713``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12712``
``hold12714``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12713``
``hold12715``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12714``
``hold12716``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12715``
``hold12717``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12716``
``hold12718``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12717``
``hold12719``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12718``
``hold12720``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12719``
``hold12721``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12720``
``hold12722``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12721``
``hold12723``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12722``
``hold12724``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12723``
``hold12725``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12724``
``hold12726``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12725``
``hold12727``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12726``
``hold12728``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12727``
``hold12729``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12728``
``hold12730``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12729``
``hold12731``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12730``
``hold12732``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12731``
``hold12733``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12732``
``hold12734``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12733``
``hold12735``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12734``
``hold12736``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12735``
``hold12737``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12736``
``hold12738``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12737``
``hold12739``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12738``
``hold12740``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12739``
``hold12741``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12740``
``hold12742``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12741``
``hold12743``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12742``
``hold12744``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12743``
``hold12745``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12744``
``hold12746``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12745``
``hold12747``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12746``
``hold12748``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12747``
``hold12749``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12748``
``hold12750``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12749``
``hold12751``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12750``
``hold12752``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12751``
``hold12753``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12752``
``hold12754``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12753``
``hold12755``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12754``
``hold12756``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12755``
``hold12757``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12756``
``hold12758``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12757``
``hold12759``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12758``
``hold12760``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12759``
``hold12761``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12760``
``hold12762``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12761``
``hold12763``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12762``
``hold12764``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12763``
``hold12765``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12764``
``hold12766``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12765``
``hold12767``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12766``
``hold12768``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12767``
``hold12769``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12768``
``hold12770``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12769``
``hold12771``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12770``
``hold12772``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12771``
``hold12773``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12772``
``hold12774``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12773``
``hold12775``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12774``
``hold12776``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12775``
``hold12777``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12776``
``hold12778``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12777``
``hold12779``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12778``
``hold12780``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12779``
``hold12781``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12780``
``hold12782``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12781``
``hold12783``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12782``
``hold12784``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12783``
``hold12785``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12784``
``hold12786``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12785``
``hold12787``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12786``
``hold12788``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12787``
``hold12789``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12788``
``hold12790``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12789``
``hold12791``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12790``
``hold12792``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12791``
``hold12793``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12792``
``hold12794``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12793``
``hold12795``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12794``
``hold12796``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12795``
``hold12797``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12796``
``hold12798``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12797``
``hold12799``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12798``
``hold12800``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12799``
``hold12801``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12800``
``hold12802``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12801``
``hold12803``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12802``
``hold12804``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12803``
``hold12805``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12804``
``hold12806``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12805``
``hold12807``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12806``
``hold12808``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12807``
``hold12809``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12808``
``hold12810``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12809``
``hold12811``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12810``
``hold12812``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12811``
``hold12813``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12812``
``hold12814``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12813``
``hold12815``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12814``
``hold12816``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12815``
``hold12817``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12816``
``hold12818``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12817``
``hold12819``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12818``
``hold12820``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12819``
``hold12821``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12820``
``hold12822``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12821``
``hold12823``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12822``
``hold12824``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12823``
``hold12825``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12824``
``hold12826``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12825``
``hold12827``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12826``
``hold12828``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12827``
``hold12829``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12828``
``hold12830``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12829``
``hold12831``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12830``
``hold12832``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12831``
``hold12833``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12832``
``hold12834``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12833``
``hold12835``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12834``
``hold12836``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12835``
``hold12837``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12836``
``hold12838``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12837``
``hold12839``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12838``
``hold12840``                                          sg13g2_dlygate4sd3_1              1      added                                                            X      ``net12839``
``u_core.u_read_sched.lane_force[*]$_DFF_P__tie``      sg13g2_tiehi                      4      added                                                            L_HI   ``u_core.u_read_sched.lane_force[*]$_DFF_P__reset``
``u_core.u_read_sched.lane_force[*]$_DFF_P_``          sg13g2_sdfrbpq_1                  4      added                                                            Q      ``u_core.lane_force[*]``
``u_core.u_read_sched.r3_force[*]$_DFF_P__tie``        sg13g2_tiehi                      4      added                                                            L_HI   ``u_core.u_read_sched.r3_force[*]$_DFF_P__reset``
``u_core.u_read_sched.r3_force[*]$_DFF_P_``            sg13g2_sdfrbpq_1                  4      added                                                            Q      ``u_core.u_read_sched.r3_force[*]``
``u_core.u_read_sched.r4_force[*]$_DFF_P__tie``        sg13g2_tiehi                      4      added                                                            L_HI   ``u_core.u_read_sched.r4_force[*]$_DFF_P__reset``
``u_core.u_read_sched.r4_force[*]$_DFF_P_``            sg13g2_sdfrbpq_1                  4      added                                                            Q      ``u_core.u_read_sched.r4_force[*]``
``u_core.u_read_sched.r5_force[*]$_DFF_P__tie``        sg13g2_tiehi                      4      added                                                            L_HI   ``u_core.u_read_sched.r5_force[*]$_DFF_P__reset``
``u_core.u_read_sched.r5_force[*]$_DFF_P_``            sg13g2_sdfrbpq_1                  4      added                                                            Q      ``u_core.u_read_sched.r5_force[*]``
``wire12684``                                          sg13g2_buf_8                      1      added                                                            X      ``net12683``
``u_core.u_lane_merge.out_word[*]$_SDFF_PP0_``         sg13g2_sdfrbpq_1                  32     reconnected                                                      D      ``eco_force_word_*``
``u_core.u_retire_sync.capture$_DFF_PN0_``             sg13g2_sdfrbpq_1                  1      reconnected from ``u_core.retire_toggle``                        D      ``eco_shift_hold_net_112840``
``max_length5858``                                     sg13g2_buf_4                      1      reconnected from ``net12383``                                    A      ``net12683``
``u_core.u_copy2.u_bank0.u_macro``                     RM_IHPSG13_1P_1024x32_c2_bm_bist  1      reconnected from ``net12383``                                    A_MEN  ``net12683``
``u_core.u_egress.word_marker$_DFF_PN0_``              sg13g2_sdfrbpq_1                  1      reconnected from ``net9805``                                     SCE    ``net12684``
``u_core.u_egress.word_spe$_DFF_PN0_``                 sg13g2_sdfrbpq_1                  1      reconnected from ``net9805``                                     SCE    ``net12684``
``u_core.u_lane_merge.out_word[36]$_DFF_P_``           sg13g2_sdfrbpq_1                  1      reconnected from ``net9805``                                     SCE    ``net12684``
``u_core.u_out_store.g_entry[*].value[*]$_DFF_P_``     sg13g2_sdfrbpq_1                  2      reconnected from ``net9805``                                     SCE    ``net12684``
``u_core.u_read_sched.lane_idle[2]$_DFF_P_``           sg13g2_sdfrbpq_1                  1      reconnected from ``net9805``                                     SCE    ``net12684``
``u_core.u_read_sched.lane_seq[3]$_DFF_P_``            sg13g2_sdfrbpq_1                  1      reconnected from ``net9805``                                     SCE    ``net12684``
``u_core.u_out_store.g_entry[*].value[*]$_DFF_P_``     sg13g2_sdfrbpq_1                  6      reconnected from ``net9648``                                     SCE    ``net12685``
``u_core.u_read_sched.lane_idle[3]$_DFF_P_``           sg13g2_sdfrbpq_1                  1      reconnected from ``net9648``                                     SCE    ``net12685``
``u_core.u_copy0.write_data[27]$_DFF_P_``              sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_copy0.wr_data[27]}``                D      ``net12686``
``u_core.u_copy0.test_data$_DFF_P_``                   sg13g2_sdfrbpq_1                  1      reconnected from ``u_core.bist_data``                            D      ``net12687``
``u_core.u_copy0.write_data[26]$_DFF_P_``              sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_copy0.wr_data[29]}``                SCD    ``net12688``
``u_core.u_copy0.write_data[29]$_DFF_P_``              sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_copy0.wr_data[29]}``                D      ``net12688``
``u_core.u_out_store.g_entry[4].value[19]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[46].value[19]}``  SCD    ``net12689``
``u_core.u_copy0.test_enable$_DFF_PN0_``               sg13g2_sdfrbpq_1                  1      reconnected from ``u_core.bist_en``                              D      ``net12690``
``u_core.u_out_store.g_entry[4].value[11]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[43].value[11]}``  SCD    ``net12691``
``u_core.u_copy0.test_addr[1]$_DFF_P_``                sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_regs.write_data[19]}``              SCD    ``net12692``
``u_core.u_copy0.test_clear$_DFF_PN0_``                sg13g2_sdfrbpq_1                  1      reconnected from ``u_core.bist_clear``                           D      ``net12693``
``u_core.u_parity_event.u_sync.capture$_DFF_PN0_``     sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_regs.write_address[7]}``            SCD    ``net12694``
``u_core.u_read_sched.copy_byte[6]$_DFF_P_``           sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.spi_rd_data[15]}``                    SCD    ``net12695``
``u_core.u_out_store.g_entry[4].value[15]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[46].value[8]}``   SCD    ``net12696``
``u_core.u_copy3.capture[19]$_DFF_P_``                 sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.lane_bytes[3]}``                      SCD    ``net12697``
``u_core.u_copy0.write_data[30]$_DFF_P_``              sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_copy0.wr_data[30]}``                D      ``net12698``
``u_core.u_copy0.test_addr[0]$_DFF_P_``                sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_regs.write_data[12]}``              SCD    ``net12699``
``u_core.u_out_store.g_entry[4].value[23]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[46].value[18]}``  SCD    ``net12700``
``u_core.u_out_store.g_entry[31].value[1]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[30].value[1]}``   SCD    ``net12701``
``u_core.u_lane_merge.out_word[25]$_SDFF_PP0_``        sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.spi_rd_data[29]}``                    SCD    ``net12702``
``u_core.u_copy0.write_data[23]$_DFF_P_``              sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_copy0.wr_data[23]}``                D      ``net12703``
``u_core.u_out_store.g_entry[27].value[27]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[25].value[27]}``  SCD    ``net12704``
``u_core.u_out_store.g_entry[27].value[19]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[25].value[22]}``  SCD    ``net12705``
``u_core.u_out_store.g_entry[27].value[17]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[25].value[17]}``  SCD    ``net12706``
``u_core.u_regs.status_mbist_done$_DFFE_PN0P_``        sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.host_wdata[2]}``                      SCD    ``net12707``
``u_core.u_copy0.write_data[13]$_DFF_P_``              sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_copy0.wr_data[13]}``                D      ``net12708``
``u_core.u_copy0.write_data[10]$_DFF_P_``              sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_copy0.wr_data[10]}``                D      ``net12709``
``u_core.u_copy0.test_select[1]$_DFF_PN0_``            sg13g2_sdfrbpq_2                  1      reconnected from ``u_core.bist_men_bank1``                       D      ``net12710``
``u_core.u_copy0.write_data[28]$_DFF_P_``              sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_copy0.wr_data[28]}``                D      ``net12711``
``u_core.u_copy0.write_data[0]$_DFF_P_``               sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_copy0.wr_data[12]}``                SCD    ``net12712``
``u_core.u_copy0.test_addr[2]$_DFF_P_``                sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.bist_addr[2]}``                       D      ``net12713``
``u_core.u_out_store.g_entry[31].value[11]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[30].value[14]}``  SCD    ``net12714``
``u_core.u_copy0.test_addr[1]$_DFF_P_``                sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.bist_addr[1]}``                       D      ``net12715``
``u_core.u_copy0.test_write$_DFF_PN0_``                sg13g2_sdfrbpq_1                  1      reconnected from ``u_core.bist_wen``                             D      ``net12716``
``u_core.u_copy0.write_data[0]$_DFF_P_``               sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_copy0.wr_data[0]}``                 D      ``net12717``
``u_core.u_lane_merge.out_word[23]$_SDFF_PP0_``        sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[6].value[24]}``   SCD    ``net12718``
``u_core.u_out_store.g_entry[27].value[23]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[25].value[23]}``  SCD    ``net12719``
``u_core.u_regs.mbist_start$_DFF_PN0_``                sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_regs.irq_mask[0]}``                 SCD    ``net12720``
``u_core.u_copy3.bist_fail[0]$_DFFE_PN0P_``            sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_regs.write_data[8]}``               SCD    ``net12721``
``u_core.u_out_store.g_entry[27].value[32]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[25].value[32]}``  SCD    ``net12722``
``u_core.u_out_store.g_entry[31].value[22]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[30].value[22]}``  SCD    ``net12723``
``u_core.u_out_store.g_entry[4].value[26]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[46].value[32]}``  SCD    ``net12724``
``u_core.u_regs.read_toggle_seen$_DFF_PN0_``           sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_regs.write_data[7]}``               SCD    ``net12725``
``u_core.u_copy0.test_select[0]$_DFF_PN0_``            sg13g2_sdfrbpq_1                  1      reconnected from ``u_core.bist_men_bank0``                       D      ``net12726``
``u_core.u_copy0.test_addr[9]$_DFF_P_``                sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.bist_addr[9]}``                       D      ``net12727``
``u_core.u_out_store.g_entry[49].value[0]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[43].value[0]}``   SCD    ``net12728``
``u_core.u_copy0.test_addr[4]$_DFF_P_``                sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.bist_addr[4]}``                       D      ``net12729``
``u_core.u_copy0.test_addr[5]$_DFF_P_``                sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.bist_addr[4]}``                       SCD    ``net12729``
``u_core.u_copy0.test_addr[6]$_DFF_P_``                sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.bist_addr[6]}``                       D      ``net12730``
``u_core.u_out_store.g_entry[40].value[32]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[35].value[32]}``  SCD    ``net12731``
``u_core.u_copy0.write_data[9]$_DFF_P_``               sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_copy0.wr_data[9]}``                 D      ``net12732``
``u_core.u_in_store.rd_select[31]$_DFFE_PN0P_``        sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_copy0.wr_data[9]}``                 SCD    ``net12732``
``u_core.u_copy0.test_addr[8]$_DFF_P_``                sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.bist_addr[8]}``                       D      ``net12733``
``u_core.u_out_store.g_entry[4].value[9]$_DFF_P_``     sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[46].value[9]}``   SCD    ``net12734``
``u_core.u_out_store.g_entry[27].value[2]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[16].value[14]}``  SCD    ``net12735``
``u_core.u_regs.u_request_sync.capture[0]$_DFF_PN0_``  sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_regs.read_address[4]}``             SCD    ``net12736``
``u_core.u_copy0.test_addr[3]$_DFF_P_``                sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.bist_addr[3]}``                       D      ``net12737``
``u_core.u_copy0.test_addr[0]$_DFF_P_``                sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.bist_addr[0]}``                       D      ``net12738``
``u_core.u_copy0.test_select[1]$_DFF_PN0_``            sg13g2_sdfrbpq_2                  1      reconnected from ``{u_core.bist_addr[0]}``                       SCD    ``net12738``
``u_core.u_out_store.g_entry[4].value[34]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[46].value[34]}``  SCD    ``net12739``
``u_core.u_out_store.g_entry[49].value[16]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[39].value[16]}``  SCD    ``net12740``
``u_core.u_out_store.g_entry[4].value[28]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[44].value[26]}``  SCD    ``net12741``
``u_core.u_out_store.g_entry[27].value[11]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[25].value[11]}``  SCD    ``net12742``
``u_core.u_out_store.g_entry[27].value[24]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[25].value[24]}``  SCD    ``net12743``
``u_core.u_copy0.test_addr[5]$_DFF_P_``                sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.bist_addr[5]}``                       D      ``net12744``
``u_core.u_out_store.g_entry[33].value[31]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[30].value[21]}``  SCD    ``net12745``
``u_core.u_out_store.g_entry[26].value[28]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[25].value[28]}``  SCD    ``net12746``
``u_core.u_out_store.g_entry[4].value[21]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[41].value[21]}``  SCD    ``net12747``
``u_core.u_out_store.g_entry[31].value[30]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[21].value[30]}``  SCD    ``net12748``
``u_core.u_copy0.test_addr[7]$_DFF_P_``                sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.bist_addr[7]}``                       D      ``net12749``
``u_core.u_out_store.g_entry[23].value[24]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[12].value[24]}``  SCD    ``net12750``
``u_core.u_out_store.g_entry[4].value[32]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[44].value[32]}``  SCD    ``net12751``
``u_core.u_copy0.write_data[21]$_DFF_P_``              sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_copy0.wr_data[21]}``                D      ``net12752``
``u_core.u_out_store.g_entry[36].value[32]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_map.host_data_stage[38]}``          SCD    ``net12753``
``u_core.u_read_sched.r3_idle[1]$_SDFF_PP1_``          sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_regs.map_rdata_lo[11]}``            SCD    ``net12754``
``u_core.u_regs.settle_count[0]$_DFFE_PN0N_``          sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_mbist.state[4]}``                   SCD    ``net12755``
``u_core.u_out_store.g_entry[5].value[1]$_DFF_P_``     sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[46].value[1]}``   SCD    ``net12756``
``u_core.u_copy0.test_write$_DFF_PN0_``                sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_mbist.address[1]}``                 SCD    ``net12757``
``u_core.u_out_store.g_entry[47].value[20]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[35].value[19]}``  SCD    ``net12758``
``u_core.u_out_store.g_entry[49].value[28]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[42].value[21]}``  SCD    ``net12759``
``u_core.u_out_store.g_entry[31].value[18]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[16].value[19]}``  SCD    ``net12760``
``u_core.u_out_store.g_entry[27].value[33]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[17].value[33]}``  SCD    ``net12761``
``u_core.u_out_store.g_entry[8].value[5]$_DFF_P_``     sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[42].value[13]}``  SCD    ``net12762``
``u_core.u_out_store.g_entry[4].value[24]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[44].value[24]}``  SCD    ``net12763``
``u_core.u_copy0.write_data[24]$_DFF_P_``              sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_copy0.wr_data[24]}``                D      ``net12764``
``u_core.u_out_store.g_entry[27].value[25]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[24].value[9]}``   SCD    ``net12765``
``u_core.u_out_store.g_entry[32].value[36]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[30].value[36]}``  SCD    ``net12766``
``u_core.u_out_store.g_entry[40].value[31]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[35].value[31]}``  SCD    ``net12767``
``u_core.u_out_store.g_entry[23].value[0]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[19].value[0]}``   SCD    ``net12768``
``u_core.u_out_store.g_entry[27].value[35]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[19].value[33]}``  SCD    ``net12769``
``u_core.u_out_store.g_entry[27].value[1]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[25].value[1]}``   SCD    ``net12770``
``u_core.u_out_store.g_entry[47].value[21]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[39].value[28]}``  SCD    ``net12771``
``u_core.u_out_store.g_entry[49].value[31]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[42].value[30]}``  SCD    ``net12772``
``u_core.u_out_store.g_entry[27].value[22]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[21].value[20]}``  SCD    ``net12773``
``u_core.u_out_store.g_entry[3].value[20]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[39].value[19]}``  SCD    ``net12774``
``u_core.u_out_store.g_entry[40].value[36]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[35].value[9]}``   SCD    ``net12775``
``u_core.u_out_store.g_entry[5].value[15]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[46].value[15]}``  SCD    ``net12776``
``u_core.u_out_store.g_entry[23].value[12]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[19].value[12]}``  SCD    ``net12777``
``u_core.u_out_store.g_entry[23].value[1]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[12].value[0]}``   SCD    ``net12778``
``u_core.u_out_store.g_entry[23].value[15]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[17].value[15]}``  SCD    ``net12779``
``u_core.u_out_store.g_entry[27].value[12]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[21].value[2]}``   SCD    ``net12780``
``u_core.u_out_store.g_entry[5].value[35]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[46].value[35]}``  SCD    ``net12781``
``u_core.u_out_store.g_entry[26].value[18]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[25].value[18]}``  SCD    ``net12782``
``u_core.u_copy0.write_data[15]$_DFF_P_``              sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_copy0.wr_data[15]}``                D      ``net12783``
``u_core.u_out_store.g_entry[5].value[28]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[50].value[21]}``  SCD    ``net12784``
``u_core.u_out_store.g_entry[23].value[14]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[21].value[14]}``  SCD    ``net12785``
``u_core.u_out_store.g_entry[49].value[25]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[46].value[2]}``   SCD    ``net12786``
``u_core.u_lane_merge.out_word[28]$_SDFF_PP0_``        sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[39].value[30]}``  SCD    ``net12787``
``u_core.u_out_store.g_entry[47].value[13]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[43].value[13]}``  SCD    ``net12788``
``u_core.u_out_store.g_entry[26].value[5]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[19].value[13]}``  SCD    ``net12789``
``u_core.u_out_store.g_entry[49].value[14]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[46].value[14]}``  SCD    ``net12790``
``u_core.u_out_store.g_entry[8].value[12]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[6].value[2]}``    SCD    ``net12791``
``u_core.u_copy0.write_data[18]$_DFF_P_``              sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_copy0.wr_data[18]}``                D      ``net12792``
``u_core.u_in_store.rd_select[25]$_DFFE_PN0P_``        sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_copy0.wr_data[18]}``                SCD    ``net12792``
``u_core.u_out_store.g_entry[4].value[30]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[37].value[31]}``  SCD    ``net12793``
``u_core.u_out_store.g_entry[45].value[21]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[44].value[30]}``  SCD    ``net12794``
``u_core.u_out_store.g_entry[5].value[26]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[51].value[26]}``  SCD    ``net12795``
``u_core.u_out_store.g_entry[27].value[10]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[24].value[10]}``  SCD    ``net12796``
``u_core.u_out_store.g_entry[27].value[15]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[24].value[15]}``  SCD    ``net12797``
``u_core.u_out_store.g_entry[32].value[9]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[30].value[9]}``   SCD    ``net12798``
``u_core.u_out_store.g_entry[45].value[3]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[35].value[3]}``   SCD    ``net12799``
``u_core.u_copy0.write_data[31]$_DFF_P_``              sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_copy0.wr_data[31]}``                D      ``net12800``
``u_core.u_out_store.g_entry[23].value[6]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[1].value[0]}``    SCD    ``net12801``
``u_core.u_out_store.g_entry[32].value[21]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[17].value[21]}``  SCD    ``net12802``
``u_core.u_out_store.g_entry[45].value[35]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[42].value[10]}``  SCD    ``net12803``
``u_core.u_out_store.g_entry[5].value[9]$_DFF_P_``     sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[42].value[9]}``   SCD    ``net12804``
``u_core.u_out_store.g_entry[5].value[8]$_DFF_P_``     sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[43].value[15]}``  SCD    ``net12805``
``u_core.u_out_store.g_entry[20].value[25]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[17].value[13]}``  SCD    ``net12806``
``u_core.u_out_store.g_entry[49].value[23]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[44].value[23]}``  SCD    ``net12807``
``u_core.u_out_store.g_entry[15].value[32]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_map.host_data_stage[58]}``          SCD    ``net12808``
``u_core.u_out_store.g_entry[27].value[5]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[21].value[5]}``   SCD    ``net12809``
``u_core.u_out_store.g_entry[47].value[2]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[43].value[2]}``   SCD    ``net12810``
``u_core.u_out_store.g_entry[20].value[12]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[16].value[12]}``  SCD    ``net12811``
``u_core.u_out_store.g_entry[20].value[2]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[17].value[2]}``   SCD    ``net12812``
``u_core.u_out_store.g_entry[40].value[19]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[35].value[18]}``  SCD    ``net12813``
``u_core.u_out_store.g_entry[0].value[6]$_DFF_P_``     sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[9].value[6]}``    SCD    ``net12814``
``u_core.u_out_store.g_entry[5].value[34]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[51].value[29]}``  SCD    ``net12815``
``u_core.u_out_store.g_entry[45].value[1]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[44].value[1]}``   SCD    ``net12816``
``u_core.u_out_store.g_entry[23].value[22]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[21].value[22]}``  SCD    ``net12817``
``u_core.u_out_store.g_entry[47].value[31]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[44].value[21]}``  SCD    ``net12818``
``u_core.u_out_store.g_entry[32].value[29]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[29].value[29]}``  SCD    ``net12819``
``u_core.u_out_store.g_entry[40].value[18]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[37].value[20]}``  SCD    ``net12820``
``u_core.u_out_store.g_entry[8].value[14]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[6].value[14]}``   SCD    ``net12821``
``u_core.u_out_store.g_entry[2].value[20]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[12].value[18]}``  SCD    ``net12822``
``u_core.u_out_store.g_entry[15].value[10]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[10].value[10]}``  SCD    ``net12823``
``u_core.u_out_store.g_entry[23].value[5]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[10].value[5]}``   SCD    ``net12824``
``u_core.u_out_store.g_entry[23].value[11]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[19].value[11]}``  SCD    ``net12825``
``u_core.u_out_store.g_entry[47].value[14]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[43].value[14]}``  SCD    ``net12826``
``u_core.u_out_store.g_entry[20].value[23]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[16].value[23]}``  SCD    ``net12827``
``u_core.u_out_store.g_entry[2].value[22]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[24].value[22]}``  SCD    ``net12828``
``u_core.u_out_store.g_entry[45].value[33]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[44].value[33]}``  SCD    ``net12829``
``u_core.u_out_store.g_entry[45].value[8]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[42].value[35]}``  SCD    ``net12830``
``u_core.u_out_store.g_entry[27].value[36]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[10].value[36]}``  SCD    ``net12831``
``u_core.u_out_store.g_entry[2].value[16]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[24].value[16]}``  SCD    ``net12832``
``u_core.u_in_store.rd_select[28]$_DFFE_PN0P_``        sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_copy0.wr_data[13]}``                SCD    ``net12833``
``u_core.u_in_store.rd_select[21]$_DFFE_PN0P_``        sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_copy0.wr_data[15]}``                SCD    ``net12834``
``u_core.u_out_store.g_entry[24].value[34]$_DFF_P_``   sg13g2_sdfrbpq_1                  1      reconnected from ``net10881``                                    SCD    ``net12835``
``u_core.u_copy3.read_byte[1]$_DFF_P_``                sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.copy_byte[7]}``                       SCD    ``net12836``
``u_core.u_copy3.read_byte[1]$_DFF_P_``                sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.copy_byte[7]}``                       D      ``net12836``
``u_core.u_lane_merge.out_word[9]$_SDFF_PP0_``         sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_out_store.g_entry[7].value[35]}``   SCD    ``net12837``
``u_core.u_spi.shift_in[25]$_DFF_PN0_``                sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_spi.shift_in[24]}``                 D      ``net12838``
``u_core.u_in_store.g_entry[31].value[29]$_DFF_P_``    sg13g2_sdfrbpq_1                  1      reconnected from ``{u_core.u_in_store.g_entry[2].value[29]}``    SCD    ``net12839``
``u_core.u_read_sched.copy_addr[*]$_DFF_P_``           sg13g2_sdfrbpq_1                  3      reconnected                                                      SCD    ``u_core.lane_force[*]``
=====================================================  ================================  =====  ===============================================================  =====  ===================================================

Besides the 80 cells that the script places itself (4 muxes, 16 scan
flops with 16 tie cells, 4 leaf clock buffers, 4 scan-enable buffers,
4 buffers of ``lane_force`` and 32 OR gates), the repair on placement
estimates added 152: two fanout buffers (``fanout12685``,
``fanout12686``) on scan-enable nets that were over the kit's fanout limit
of 8 after the edit, one wire buffer (``wire12684``) and 149 hold delay
cells, most of them on scan hops between egress store entries. Before
that repair, 27 endpoints missed hold on the estimates (the worst -0.065 ns
at slow and -0.039 ns at fast). The first extraction after the route then
showed no functional miss (worst +0.016 ns) and one shift-mode miss of
-0.007 ns, and its round added five delay cells from ``repair_timing``
with its 0.05 ns margin and one shift-mode delay cell
(``eco_shift_hold_112841``). Antenna repair put five diodes on
``map_word1``, copy 0's write data, an egress store entry and
``lane_force[2]``. No frozen cell was removed, moved or resized. Whether
the 149 cells of the estimate-based repair were all needed was not tested:
in r13 the same repair added one cell, and the clock window buffers of the
frozen post-route stage, which the estimates read differently from the
extracted wires, are the likely cause.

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
     - 243
     - 0, 0
     - 28,935 frozen cells
     - 0.840%
   * - sign-off, goal ``eco_instance_change_pct``
     - 238
     - 0, 0
     - 29,178 placed cells after the ECO
     - 0.816%

The difference is the five antenna diodes (sg13g2_antennanp). The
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

   ECO script count: 243 added, 0 removed, 0 moved, 0 resized, of 28935 frozen cells, change 0.840% against 2%
   sign-off count: 238 added, 0 removed, 0 moved, of 29178 placed cells after the ECO, change 0.816% against 2%
   left out of the sign-off count: 5 added, 0 removed and 0 moved cells without a signal output

Both counts are more than twice under the limit.

Sign-off
--------

``signoff run signoff/neap_tsi_eco.toml`` on the ECO database and its own
filled GDS in run r15 gave::

   SIGNOFF PASS neap_tsi_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``signoff run --release`` of the ECO level on the same build gave::

   SIGNOFF PASS neap_tsi_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The frozen items (outline, pins, pin order, ports, placement, clock tree,
except list) passed 7 of 7 with no change. In run r13, before the hold
rounds, the ECO level failed hold at fast by 0.084 ns on the scan hop from
``lane_force[2]`` to ``g_entry[24].value[34]``; in r15 that hop carries a
delay cell and the worst hold of the level is +0.048 ns.

.. list-table:: Sign-off figures of run r15
   :header-rows: 1

   * - figure
     - frozen chip
     - ECO
   * - placed cells
     - 28,935
     - 29,178
   * - setup, func, slow
     - +0.081 ns
     - +0.082 ns
   * - hold, func, fast
     - +0.049 ns
     - +0.048 ns
   * - hold, shift, fast
     - +0.004 ns
     - +0.048 ns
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
     - 99.5% of lines, 98.7% of branches, 28 of 30, 20 of 20
     - passed, as at the frozen level

The equiv and rtl checks passed at the ECO level (6 of 6 items each).

``make signoff`` runs the project's own checks at the frozen level only.
Two of them were run on the ECO outputs of run r15 from the command line,
outside ``make signoff``. The scan shift simulation of
``build/eco/6_final.v`` with the new chain list passed on all eight chains
(chains 1 and 4 are 723 flops long, 8 more than their neighbours). The
egress window at the pins was 3.851 to 6.380 ns at slow and 1.400 to
2.735 ns at fast, against 1.05 to 6.474 ns. The four-state reset check was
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
