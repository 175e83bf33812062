r20: release run of release 2.0
===============================

A clean clone of the repository was made at /work/r20, beside the locked
limits, at commit 4897e75, with ``build`` a link to an empty folder, and
``make signoff THREADS=10`` started at 18:25 UTC on 2026-12-25. The frozen
chip reached its GDS at about 19:09, and the three levels were then signed
off side by side. ``signoff run --release`` of each level started on the
same build as soon as ``make signoff`` had printed that level's verdict,
with ``git status`` of the clone empty each time. The clone stayed at
4897e75 for the whole run.

Every stage printed the same lines as in runs r18 and r19 (83 stage lines
compared: chain lengths, tree, post-route extractions, ECO and metal-only
stage lines), and the final DEF is byte for byte the DEF of run r19::

   scan_stitch: chain lengths 722 722 721 722 722 722 721 722, 7 lockup latches
   post_route: extraction 3: 0 hold endpoints miss, worst 0.050 ns; 0 shift endpoints to delay (under 0.05 ns), worst 0.077 ns slow, 0.050 ns fast; 0 electrical and clock changes
   eco: frozen cells 29209, added 85, removed 0, moved 0, resized 0, change 0.291% of the frozen cells against 2%

Verdicts of make signoff
------------------------

::

   SIGNOFF PASS neap_tsi: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS neap_tsi_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS neap_tsi_meco: 31 passed; not applicable: rebuilt, levels, faults

The lock (2 of 2 items) and the record (18 of 18 items at the frozen
level, 19 of 19 at each ECO level) were judged and passed at every level,
as were equiv (6 of 6 at each level) and the frozen items (7 of 7 at the
force-AIS level, 13 of 13 at the metal-only level). All 50 figures that
runs/signoff.csv holds for the three levels equal run r18's to the
precision of the file. The own checks of each level passed: the scan
shift simulation (``SCAN SHIFT PASS: 8 chains``), the four-state reset
check and the egress window (``egress window: PASS at slow, fast``), and
the floorplan check at the frozen level (``floorplan-check: every target
met or listed as open``). ``make signoff`` exited 0 at 20:02 after the
hand-off views of the three levels (build/views/neap_tsi,
build/views/neap_tsi_eco, build/views/neap_tsi_meco), the pad list, the ECO
change table and the picture.

Release runs
------------

::

   signoff run --release, frozen level:      SIGNOFF PASS neap_tsi: 31 passed; not applicable: frozen, rebuilt, levels
   signoff run --release, force-AIS level:   SIGNOFF PASS neap_tsi_eco: 31 passed; not applicable: rebuilt, levels, faults
   signoff run --release, metal-only level:  SIGNOFF PASS neap_tsi_meco: 31 passed; not applicable: rebuilt, levels, faults

The lock, the record, equiv and (at the two ECO levels) the frozen items
passed in each. The three release runs ended at 20:13, 20:24 and 20:25.

Commit 4897e75 therefore passes every level from its own checkout, and it
is the release 2.0 commit. Later commits add run records and documents.
