Neap-TSI runs
=============

One row a run that decided something. Setup and hold are the worst slack
at the slow and fast corner respectively, in ns, from the flow's own timer
at that stage (ideal clocks before the clock tree). Area is standard-cell
area in um2. The records beside this table give the tool lines and the
reasons.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS setup (ns)
     - TNS setup (ns)
     - WNS hold (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - r01 synthesis, DEPTH 48
     - 7fad826
     - synthesis
     -
     -
     -
     -
     -
     - 15,700
     -
   * - r01 synthesis, DEPTH 52
     - dcb0a54
     - synthesis
     -
     -
     -
     -
     -
     - 16,263
     -
   * - r02 first placement, no repair
     - 5733cc7
     - placement
     - CCLK -1.07, SCLK -2.60
     -
     -
     -
     -
     - 25,674
     -
   * - r03 placement with repair
     - cad54fc
     - placement
     - CCLK +0.055, ICLK +1.25, SCLK +1.63
     - 0 (CCLK, ICLK, SCLK)
     - CCLK -0.53 (before the tree)
     -
     -
     - 25,802
     - 544,064
   * - r04 routed trial, centre 450 then 850 um
     - 08c1485 (scripts not committed)
     - detailed route, signoff timing
     - CCLK -1.645 (sign-off, extracted)
     - -30.89
     - shift -2.32
     - 13,639 at 450 um, 0 at 850 um
     - 0 (router)
     - 29,638
     - 642,000
   * - r05 repository flow, centre 780 um
     - 4fc5e79
     - global route
     - CCLK +0.960, ICLK +5.495, SCLK +1.152
     - 0
     - ICLK -0.034 (fast, 13 endpoints)
     - 0
     -
     - 27,845
     -
   * - r06 repository flow to GDS, full sign-off
     - 4fc5e79
     - GDS, sign-off
     - met in func at every corner; shift output -0.82
     - 0 (func)
     - shift -2.30; func output hold -0.016 (fast)
     - 0
     - 0 (router); LVS passed; DRC see r06
     - 27,892
     -
   * - r07 force-AIS ECO on the r06 database
     - 4fc5e79 with eco/
     - ECO route, sign-off without decks
     - CCLK +0.804 (flow timer)
     - 0 (func)
     - as r06
     - 0
     - 0 (router)
     - 27,992
     - 631,440
   * - r08 shift hold, fanout, MISO, antennas (last of four passes)
     - 73a7e4b
     - final database, sign-off timing and layout
     - CCLK +0.383 (sign-off, func slow); shift 0.000 (latch borrowing)
     - 0
     - +0.044 (func and shift, fast)
     - 0
     - 0 (router); DRC not run
     - 30,734
     - 675,980
   * - r09 make signoff from a clean checkout, both levels
     - ba61487
     - GDS, full sign-off, ECO, ECO sign-off
     - +0.383 (func slow); shift 0.000 (latch borrowing)
     - 0
     - +0.044
     - 0
     - 0 (DRC deck); LVS passed; SIGNOFF PASS at both levels
     - 30,734 (ECO 30,822)
     - 675,980
   * - r10 52% outline, test clock taps, chains by tile and gate (b, final)
     - 8c8e18d
     - global route
     - CCLK +0.659 (func slow, estimated)
     - 0
     - -0.068 (func fast, before post-route repair)
     - 0
     - not run
     - 28,537
     - 639,163
   * - r10 48 um strips (a)
     - r09 scripts
     - global route
     - CCLK +1.086, ICLK +0.830
     - 0
     - -0.080 (CCLK fast, before post-route repair)
     - 0
     - not run
     - 31,398
     - 691,055
   * - r11 clean run of the 52% outline (sign-off not finished in the session)
     - 8c8e18d
     - final database, flow timing, clock and egress scripts
     - CCLK +0.643 (flow, slow)
     - 0
     - -0.091 (flow, fast, 128 scan paths)
     - 0
     - 0 (router); DRC not finished
     - 28,766
     - 642,215
   * - r12 cclk pad and test buffers, SCLK tree onto its registers, locked post-route rounds
     - 2daa72c
     - frozen level signed off (FAIL: electrical, clocks, GatPoly density; stale pending rows)
     - +0.020 (sign-off, func slow, out_data[30] against OCLK)
     - 0
     - +0.049 (sign-off, fast)
     - 0
     - 1 (GFil.g)
     - 28,832
     - 644,027
   * - r13 release run: make signoff from a clean checkout, then signoff run --release at both levels
     - a130bf6 (v1.0)
     - both levels signed off (FAIL: electrical, 3 macro input slews)
     - +0.008 (sign-off, func slow, out_data[30] against OCLK)
     - 0
     - +0.050 (sign-off, fast)
     - 0
     - 0
     - 28,839
     - 644,422
   * - r14 CCLK arrival window, buffers at far macro inputs, ECO hold rounds
     - 9d6aec5
     - frozen level signed off (FAIL: out_data[30] setup, stale pending row); ECO not run
     - -0.006 (sign-off, func slow, out_data[30] against OCLK)
     - -0.006
     - +0.004 (sign-off, shift fast)
     - 0
     - 0
     - 28,935
     - 644,794
   * - r15 release run: make signoff with the egress setup step, then signoff run --release at both levels
     - f2731d9 (release 1.1)
     - both levels SIGNOFF PASS
     - +0.081 (sign-off, func slow, out_data[2] against OCLK)
     - 0
     - +0.004 (sign-off, shift fast)
     - 0
     - 0
     - 28,935
     - 644,803
   * - r16 record run: shift-mode hold in the post-route rounds, ECO hold on extracted wires only, signoff run --record
     - 38b4fd2 (figures committed in 83a1bfc)
     - both levels SIGNOFF PASS
     - +0.081 (sign-off, func slow, out_data[2] against OCLK)
     - 0
     - +0.049 (sign-off, func and shift fast)
     - 0
     - 0
     - 28,937
     - 644,847
   * - r17 release run of release 1.2: clean clone, empty build, make signoff, then signoff run --release at both levels
     - 83a1bfc (release 1.2)
     - both levels SIGNOFF PASS, lock and record judged
     - +0.081 (sign-off, func slow, out_data[2] against OCLK)
     - 0
     - +0.049 (sign-off, func and shift fast)
     - 0
     - 0
     - 28,937
     - 644,847
   * - r18 record run of release 2.0: spare clusters, REVISION, metal-only level; three levels side by side with signoff run --record
     - 2ed6c50, moved to 33a6b05 during the flow
     - all three levels SIGNOFF PASS, record written
     - +0.076 (sign-off, func slow, out_data[2] against OCLK)
     - 0
     - +0.031 (sign-off, func and shift fast)
     - 0
     - 0
     - 29,209
     - 647,068
   * - r19 release run of 4a859a6: clean clone, empty build, make signoff with the three levels side by side, then signoff run --release; metal-only level again at 37c7f51 on the same build
     - 4a859a6
     - frozen and force-AIS SIGNOFF PASS with lock and record judged, also with --release; metal-only failed (no patched source copy, fixed in 398be4d), then SIGNOFF PASS and --release PASS at 37c7f51
     - +0.076 (sign-off, func slow, out_data[2] against OCLK)
     - 0
     - +0.031 (sign-off, func and shift fast)
     - 0
     - 0
     - 29,209
     - 647,068
   * - r20 release run of release 2.0: clean clone, empty build, make signoff with the three levels side by side, then signoff run --release at each
     - 4897e75 (release 2.0)
     - all three levels SIGNOFF PASS with lock and record judged, and --release PASS at each
     - +0.076 (sign-off, func slow, out_data[2] against OCLK)
     - 0
     - +0.031 (sign-off, func and shift fast)
     - 0
     - 0
     - 29,209
     - 647,068
   * - r21 tie routing trials for design review E5 on r20's global route (flow/scripts/tie_trial.tcl): via2, track, jog and oneway keep-outs
     - the commit that adds flow/scripts/tie_trial.tcl (no flow input changed)
     - detailed route only; best (track) 0 router markers and 677 of 736 ties cut on a Metal2 segment of their own, against 499 in the flow; jog and oneway stopped with markers
     -
     -
     -
     - 0
     - 0 (via2, track)
     -
     -
   * - r22 first run of the tie keep-outs in the route stage: clone of 92e7e0d, flow again from the route stage on r20's earlier stages, the three levels side by side with --record (not committed)
     - 92e7e0d
     - frozen and force-AIS SIGNOFF PASS (record written, not judged); metal-only stopped in its ECO route (two markers against a held clock net, fixed in 1dabb21); 677 of 736 ties on a Metal2 segment of their own after the route stage, 663 in the final chip
     - +0.072 (sign-off, func slow, out_data[2] against OCLK)
     - 0
     - +0.034 (sign-off, func and shift fast)
     - 0
     - 0
     - 29,217
     - 647,135
   * - r23 post-route and finishing stages of 1dabb21 on r22's route database, the metal-only level on that build, and trial redeal on r20's global route
     - 1dabb21
     - 675 of 736 ties on a Metal2 segment of their own in the final chip; metal-only SIGNOFF PASS with the held clock net routed again (lock not judged, scratch copy); redeal 703 of 736 at the route stage, not in the flow
     -
     -
     -
     - 0
     - 0
     - 29,217
     - 647,135
   * - r24 release run of release 2.1: clean clone, empty build, make signoff with the three levels side by side, then signoff run --release at each
     - 1dabb21 (release 2.1)
     - all three levels SIGNOFF PASS with lock and record judged, and --release PASS at each; 675 of 736 ties on a Metal2 segment of their own
     - +0.072 (sign-off, func slow, out_data[2] against OCLK)
     - 0
     - +0.034 (sign-off, func and shift fast)
     - 0
     - 0
     - 29,217
     - 647,135
