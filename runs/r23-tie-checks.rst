r23: tie keep-outs in the post-route rounds, the metal-only level on them, and re-dealt ties
==========================================================================================

Three runs on the databases of run r22 and release run r20 before the
release run of the flow that keeps the ties on Metal2.

Keep-outs in the post-route rounds
----------------------------------

Run r22 lost 14 of the route stage's 677 tie sinks with a Metal2 segment
of their own in the post-route rounds, which route again without the
keep-outs. Commit 1dabb21 makes flow/scripts/post_route.tcl set the same
keep-outs around its detailed routes. The post-route and finishing stages
of 1dabb21 ran at 10 threads on a copy of r22's build folder, from r22's
route database (a scratch build, 23:23 to 00:04 UTC on 2026-12-26). The
rounds printed the same lines as r22's (109, 15, 1 and 0 changes; 347, 72
and 10 nets routed again; last extraction worst hold 0.051 ns), and::

   6_final: 675 of 736 tie sinks can be cut on Metal2 (675 on a segment of their own), 0 of 8 unused tie outputs reach it

The two sinks that lost their own segment against the route stage are
spare_00_mux2/S and spare_22_or2/B, in two of the four clusters where r22
lost them; which change of the rounds took them was not traced.

Metal-only level on the same build
----------------------------------

The metal-only level ran on that build with commit 1dabb21's ECO script,
whose route of the changed nets now recognises a held net that a marker
pairs with a bus-bit net (run record r22). The first route attempt left
two router markers, as in r22; the script
then gave the clock net ``clknet_4_12__leaf_core_cclk_regs`` to the router
in full and the second attempt left none::

   read_clear: held nets given to the router: clknet_4_12__leaf_core_cclk_regs
   def_wires: nets with changed wiring 12; shapes added and removed by layer: Metal2 +130 -72, Metal3 +75 -29, Metal4 +0 -6, Via1_XY +9 -8, Via1_YY +9 -8, Via2_YX +73 -26, Via3_XY +0 -10
   read_clear: 2 spare cells used, 0 router markers, 0 antenna nets

The clock net is routed again on Metal2 and Metal3 only, as every changed
net of that level is, so the masks that the level changes are still
Metal1 (via landings) to Metal4 and Via1 to Via3, and the held masks are
untouched. The level's sign-off on this build, from a scratch copy without the
locked limits beside it, gave::

   SIGNOFF PASS neap_tsi_meco: 30 passed; not applicable: lock, rebuilt, levels, faults

with ``frozen`` 13 of 13 and the record judged against runs/signoff.csv
(run r18). The lock is judged in release run r24.

Re-dealt ties (trial ``redeal``)
--------------------------------

``make -f flow/tie_trial.mk TIE_TRIAL=redeal THREADS=4`` routed r20's
global-route database with the ``track`` keep-outs, then dealt each spare
input still without a Metal2 segment of its own to its cluster's other
tie of the same polarity, routed the two nets again (incremental global
and detailed route, keep-outs in place) and counted again, three passes,
moving a sink at most once::

   tie_trial: redeal pass 1, 59 sinks to move
   tie_trial: redeal pass 2, 30 sinks to move
   tie_trial: redeal pass 3, 6 sinks to move
   tie_trial: redeal, 95 sinks moved
   tie_trial: redeal, 0 router markers
   tie_trial: redeal, 703 of 736 tie sinks can be cut on Metal2 (703 on a segment of their own), 0 of 8 unused tie outputs reach it

A scratch copy of the same passes, run on r21's ``track`` database, gave
677, 681 and 697 after each pass and 703 at the end, the same figure.
Continued from there with moves allowed again (back to the first tie), it
fell to 697 after one more pass and was stopped: a sink that is moved takes
the through-route of its new tie's wire, and the 33 left keep the same
limit as before, a tie that runs on through the sink's Via1 pad. The
re-deal changes which tie feeds which spare input and is not in the flow.
