r19: release run of release 2.0
===============================

A clean clone of the repository was made at /work/r19, beside the locked
limits, at commit 4a859a6, with ``build`` a link to an empty folder, and
``make signoff THREADS=10`` started at 15:33 UTC. The frozen chip reached
its GDS at about 16:26, and the three levels were then signed off side by
side. ``signoff run --release`` of each level started on the same build as
soon as ``make signoff`` had printed that level's verdict, with ``git
status`` empty each time.

Every stage printed what run r18 printed, the same four post-route
extractions, the same ECO and metal-only stage lines, and the metal-only
stage record is identical to r18's::

   post_route: extraction 3: 0 hold endpoints miss, worst 0.050 ns; 0 shift endpoints to delay (under 0.05 ns), worst 0.077 ns slow, 0.050 ns fast; 0 electrical and clock changes
   eco: frozen cells 29209, added 85, removed 0, moved 0, resized 0, change 0.291% of the frozen cells against 2%
   read_clear: 2 spare cells used, 0 router markers, 0 antenna nets
   meco check: 524.6 s, 87 comparisons, 0 differ

Verdicts of make signoff
------------------------

::

   SIGNOFF PASS neap_tsi: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS neap_tsi_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL neap_tsi_meco (not signed off): 1 passed; failed: design, bench, ...

The lock (2 of 2 items) and the record (18 of 18 items at the frozen level
and 19 of 19 at the ECO level, every figure within 2% of run r18's) were
judged and passed.

The metal-only level failed before any check ran: ``error run: design:
there is no file build/meco/src/design.json``. The rule of that level's
sign-off depended only on its database and GDS, and its stage reads
neither the patched source copy nor its synthesis, so ``make signoff``
never made them. In run r18 they had been made by ``make meco-synth``
ahead of the sign-off. Commit 398be4d adds both as prerequisites of
``meco-signoff``. The ``--release`` run of that level stopped the same way.

Since 4a859a6 fails at the metal-only level from its own checkout, it is
not the release commit, and release 2.0 is not yet released.

Release runs and the metal-only level at 37c7f51
------------------------------------------------

::

   signoff run --release, frozen level:   SIGNOFF PASS neap_tsi: 31 passed; not applicable: frozen, rebuilt, levels
   signoff run --release, ECO level:      SIGNOFF PASS neap_tsi_eco: 31 passed; not applicable: rebuilt, levels, faults

The lock and the record passed in both. At 17:10, while those two ran, the
clone was moved to 37c7f51, which adds the prerequisite above and changes
the specification's text on the spare ties; neither file is read by the
flow's stages or by the checks of those two levels after their design
check, which had passed at the start. On the same build at 37c7f51,
``make meco-signoff THREADS=10`` (with ``make -o`` on the frozen and
metal-only databases and GDS, which r19 had made) then made the patched
copy and its synthesis and gave::

   SIGNOFF PASS neap_tsi_meco: 31 passed; not applicable: rebuilt, levels, faults

with the lock (2 of 2), the record (19 of 19), the frozen items (13 of 13)
and equiv (6 of 6) passed, and the level's own checks passed (scan shift
on 8 chains, four-state reset, egress window at both corners).
``signoff run --release`` of the metal-only level on the same build then gave
``SIGNOFF PASS neap_tsi_meco: 31 passed; not applicable: rebuilt, levels,
faults``. The hand-off views of all three levels were made by r19's ``make
signoff`` (build/views).

This shows every level of 37c7f51 passing on the build of a clean
checkout, but not a ``make signoff`` of 37c7f51 from its own checkout, so
37c7f51 is not yet the release commit either. The next release run starts
from a clean checkout of the current commit.
