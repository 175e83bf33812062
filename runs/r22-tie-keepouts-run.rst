r22: first run of the tie keep-outs in the flow
===============================================

Commit 92e7e0d puts the keep-outs of trial ``track`` (run record r21)
into the route stage: flow/scripts/tie_keepouts.tcl makes a Via2 keep-out
over each tied input pin of the spare cells and REVISION bits and a Metal2
keep-out on each of the pin's own tracks, the route stage holds them for
its first detailed route, and the route and finishing stages count the
tie sinks that a metal-only fix can cut on a Metal2 segment of their own
(flow/scripts/tie_cut.tcl).

What was run
------------

A clean clone of 92e7e0d was made at /work/r22 beside the locked limits.
Its build folder started as a copy of release run r20's flow folder, whose
stages up to the global route have the same inputs, so the content stamps
held them and the flow ran again from the route stage, at 10 threads
(``make build/flow/6_final.odb build/flow/6_final.gds THREADS=10``, 22:43
to 23:25 UTC on 2026-12-25). The three levels were then signed off side by
side with ``--record``, each from its own copy of the clone on the same
build folder, as in run r18. Those copies' runs/signoff.csv were compared
with the committed one and not committed.

Flow
----

::

   route: 736 tie sinks, 1840 tie keep-outs, 86 Metal2 keep-outs left out beside other pins
   route: 0 router markers, 0 nets over the antenna ratio
   route: 677 of 736 tie sinks can be cut on Metal2 (677 on a segment of their own), 0 of 8 unused tie outputs reach it
   post_route: extraction 3: 0 hold endpoints miss, worst 0.051 ns; 0 shift endpoints to delay (under 0.05 ns), worst 0.076 ns slow, 0.051 ns fast; 0 electrical and clock changes
   finish: 670 of 736 tie sinks can be cut on Metal2 (663 on a segment of their own), 0 of 8 unused tie outputs reach it

The route took about 10 minutes, as in r20, and its wire length is
2,956,951 um against r20's 2,956,282 um. The post-route rounds made 109,
15 and 1 electrical and clock changes (r20: 110, 13 and 1) and routed 347,
72 and 10 nets again (r20: 349, 63 and 10), and ended after the fourth
extraction, as r20 did. Those rounds route without the keep-outs, and they took the Metal2 segment of their own
from 14 tie sinks in clusters 0, 5, 6 and 22 beside the changed cells, so
the final database has 663 of 736, against 499 in release 2.0.

Verdicts
--------

::

   SIGNOFF PASS neap_tsi: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS neap_tsi_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The record was written, not judged. Against runs/signoff.csv (run r18)
the frozen level's figures moved by less than 2%: cell area 647,135 um2
(647,068), hold slack +0.034 ns (+0.031 ns), power 103.07 mW (103.08 mW),
wire length 2,967,800 um (2,967,740 um); the rest are equal.

The metal-only level failed before sign-off. Its scratch route of the
changed nets, in which every other net is fixed wiring, left two Metal2
shorts between the net that takes REVISION bit 0 to its tie-high and the
held clock net ``clknet_4_12__leaf_core_cclk_regs`` beside the register's
pin, and the ECO script stopped (``the route of 6_1_meco left router
markers``). The script gives a held net that a marker pairs with a changed
net to the router in full, but it compared the marker's net names, which
keep the escapes of a bus bit (``revision_high\[0\]``), with names whose
escapes it had taken off, so it never found the clock net. In release 2.0
no held net blocked that pin, so the fault did not show. Commit 1dabb21
compares both names without escapes; run record r23 has the metal-only
level on the fixed script.
