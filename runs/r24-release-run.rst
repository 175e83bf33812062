r24: release run of release 2.1
===============================

A clean clone of the repository was made at /work/r24, beside the locked
limits, at commit 1dabb21, with ``build`` a link to an empty folder, and
``make signoff THREADS=10`` started at 00:09 UTC on 2026-12-26. The three
levels were signed off side by side once the frozen chip was built.
``signoff run --release`` of each level started on the same build as soon
as ``make signoff`` had printed that level's verdict, with ``git status``
of the clone empty each time. The clone stayed at 1dabb21 for the whole
run.

What changed against release 2.0
--------------------------------

Commits 92e7e0d and 1dabb21: the tie keep-outs in the route stage and the
post-route rounds, the tie counts of the route and finishing stages, and
the metal-only ECO script's handling of a held net that blocks a bus-bit
net (run records r22 and r23). Every stage up to the global route has the
same inputs as in release 2.0 and gave the same lines (scan chains 722
722 721 722 722 722 721 722 with 7 lockup latches). The route database is
byte for byte that of run r22, and the final DEF that of run r23's
scratch build::

   route: 736 tie sinks, 1840 tie keep-outs, 86 Metal2 keep-outs left out beside other pins
   route: 677 of 736 tie sinks can be cut on Metal2 (677 on a segment of their own), 0 of 8 unused tie outputs reach it
   post_route: extraction 3: 0 hold endpoints miss, worst 0.051 ns; 0 shift endpoints to delay (under 0.05 ns), worst 0.076 ns slow, 0.051 ns fast; 0 electrical and clock changes
   finish: 675 of 736 tie sinks can be cut on Metal2 (675 on a segment of their own), 0 of 8 unused tie outputs reach it
   eco: frozen cells 29217, added 88, removed 0, moved 0, resized 0, change 0.301% of the frozen cells against 2%
   read_clear: held nets given to the router: clknet_4_12__leaf_core_cclk_regs
   read_clear: 2 spare cells used, 0 router markers, 0 antenna nets

Verdicts of make signoff
------------------------

::

   SIGNOFF PASS neap_tsi: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS neap_tsi_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS neap_tsi_meco: 31 passed; not applicable: rebuilt, levels, faults

The verdicts came at 01:37, 01:51 and 01:55. The lock (2 of 2 items) and
the record (18 of 18 items at the frozen level, 19 of 19 at each ECO
level) were judged and passed at every level, as were equiv (6 of 6), DRC
(0 markers) and LVS (26 of 26) at each level and the frozen items (7 of 7
at the force-AIS level, 13 of 13 at the metal-only level). The own checks
of each level passed: ``SCAN SHIFT PASS: 8 chains`` and ``egress window:
PASS at slow, fast`` at each level, and ``floorplan-check: every target
met or listed as open`` at the frozen level.

runs/signoff.csv holds run r18's figures, and the record check holds the
run's main figures within 2% of them (a slack within 2% of the period).
The figures that moved, frozen level, r18 then r24:

.. list-table::
   :header-rows: 1

   * - figure
     - r18
     - r24
   * - setup, func slow, ``out_data[2]`` against OCLK
     - +0.076 ns
     - +0.072 ns
   * - setup, func slow, registers
     - +0.454 ns
     - +0.493 ns
   * - hold, func and shift fast (map 1's address)
     - +0.031 ns
     - +0.034 ns
   * - standard cells, cell area
     - 29,209, 647,068 um2
     - 29,217, 647,135 um2
   * - wire length
     - 2,967,739 um
     - 2,967,842 um
   * - power, sustained workload
     - 103.08 mW
     - 103.06 mW
   * - CCLK register skew, slow and fast
     - 0.558 ns, 0.348 ns
     - 0.555 ns, 0.349 ns
   * - egress window, slow
     - 3.931 to 6.391 ns
     - 3.935 to 6.395 ns

At the force-AIS level the smallest setup margin fell from +0.061 ns to
+0.018 ns (slow, ``out_data[2]`` against OCLK) and hold rose from +0.031
ns to +0.034 ns; the ECO added 88 cells, 7 of them antenna diodes (85 and
4 in r18), which sign-off counts as 81 changed instances, 0.276% of the
frozen chip. The metal-only level has setup +0.072 ns and hold +0.034 ns,
with 12 nets whose wiring changed, the held clock net among them (the
metal-only ECO record has the shapes by layer).

Ties of one cluster
-------------------

.. image:: r24-ties.png

Cluster spare_04 of r24's final chip, drawn by ``make -f
flow/tie_trial.mk tie-picture TIE_CLUSTER=spare_04`` from
build/flow/6_final.def (flow/scripts/tie_picture.py; the file is generated
and committed as drawn). The cluster's cells are outlined in magenta, its
four tie nets drawn on Metal2 (blue) and Metal3 (green), the other nets'
Metal2 and Metal3 faintly. The four cells outlined in red have a tied
input whose pad lies on the tie's way to another input, so no Metal2
segment feeds that input alone; this cluster has five of the 61 such
inputs.

Release runs
------------

::

   signoff run --release, frozen level:      SIGNOFF PASS neap_tsi: 31 passed; not applicable: frozen, rebuilt, levels
   signoff run --release, force-AIS level:   SIGNOFF PASS neap_tsi_eco: 31 passed; not applicable: rebuilt, levels, faults
   signoff run --release, metal-only level:  SIGNOFF PASS neap_tsi_meco: 31 passed; not applicable: rebuilt, levels, faults

The lock, the record, equiv and (at the two ECO levels) the frozen items
passed in each. The three release runs ended at 02:08, 02:19 and 02:23.
``make signoff`` exited 0 at 01:59 after the hand-off views of the three
levels, the pad list (doc/interface.rst now carries r24's), the ECO change
table and the picture.

Commit 1dabb21 therefore passes every level from its own checkout, and it
is the release 2.1 commit. Later commits add run records, documents and
the tie picture (flow/scripts/tie_picture.py, run with make -f
flow/tie_trial.mk), which no stage or check reads.
