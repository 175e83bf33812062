r21: tie routing trials (design review E5)
==========================================

Design review E5 asks that every tie of a spare input and of a REVISION bit
reach one chosen metal layer, so that a metal-only fix cuts and joins
there. These trials route the chip's global-routed database again with
keep-outs that push the ties onto Metal2, and count the ties that can be
cut there. None of them is in the flow, and release 2.0 does not use them.

What was run
------------

``flow/scripts/tie_trial.tcl`` (``make -f flow/tie_trial.mk TIE_TRIAL=...``) was run
on the global-routed database of release run r20 (build/flow/5_2_grt.odb,
byte for byte that of run r18), once a variant, at 4 threads (``via2``)
and 8 threads (``track``, ``oneway``). The ``jog`` variant was run at 8
threads from a scratch copy of the same code that also wrote the router's
report after every pass. Each run is a full detailed
route of the chip with the flow's layer range (Metal2 to Metal5).
flow/scripts/tie_cut.tcl then reads each net's wires as a graph and counts
a sink as cut on a layer when one wire segment on that layer, once
removed, separates that sink and no other pin from its tie cell. That is
a cut that changes that one mask. The same count on the flow's own route
of r20 (build/flow/5_3_route.odb) is the baseline.

There are 736 tie sinks: 26 inputs in each of the 28 clusters and the 8
REVISION bits, whose tie-low is connected on the frozen chip. The 8
REVISION tie-high outputs are one-pin nets with no wiring, so they reach no
layer in any of these runs; the first attempt (below) gave them stubs
through temporary pins made before the global route.

Results
-------

.. list-table::
   :header-rows: 1

   * - route
     - keep-outs
     - router markers
     - sinks cut on a Metal2 segment of their own
     - on Metal3
   * - flow (r20 route stage)
     - none
     - 0
     - 499 of 736
     - 261
   * - ``via2``
     - 937 Via2 keep-outs, 0.2 um beyond each tied input pin
     - 0
     - 620 of 736
     - 248
   * - ``track``
     - ``via2`` and a Metal2 keep-out on each of the pin's own tracks, 0.45 um
       from the pin, 0.3 um long, away from the tie cell (1,840 in all; 86
       left out beside other pins)
     - 0
     - 677 of 736 (92.0%)
     - 267
   * - ``jog``
     - ``track`` and Metal2 keep-outs on the tracks beside each pin
       (2,628 in all; 684 left out beside other pins)
     - 153 after eleven passes, stopped
     - not counted
     - not counted
   * - ``oneway``
     - ``track``, with Metal2 routed in its preferred direction only
     - 448 after eight passes, stopped
     - not counted
     - not counted
   * - ``track``, then the missed nets again
     - ``track`` and 41 keep-outs on the tracks of the jogs found
     - 3 after 48 passes, stopped
     - not counted
     - not counted

The first attempt, in the development of release 2.0, routed the tie nets
alone from Metal3 up ahead of the full route. It gave 462 of the 736 sinks
a cut on Metal3 (388 of them on a segment of their own) and stubs to all
8 unused REVISION outputs, but its count changed between runs, and it was
not repeated on this database.

What limits the count
---------------------

In the flow's route most ties run on a Metal3 trunk with a via stack down
to each pin, so the pin's branch has no Metal2 of its own. With ``via2`` no
stack can land on a tied pin, and the tie leaves its Via1 on Metal2; the
116 sinks still missed (from tie_cut.tcl's list of misses) all had their
Via1 pad on a tie that runs through it, with two Metal2 wires at the pad.
``track`` blocks the run along the pin's own track. Of the 59 sinks that
``track`` still misses, 53 have a wrong-way Metal2 wire into the pad (41 of
them a jog of one track, 0.48 um, from the tie cell's riser or the tie's
wire on the next track), with the tie going on from the pad, and 6 have the
tie running through the pad along its own track. Blocking the jogs failed both ways
it was tried. With keep-outs on the next tracks (``jog``) the router's
report of the tenth pass held 123 Metal2 and 30 Via2 markers, the shorts
among them between those keep-outs and the tie nets' own wires, and the
count fell from 276 to 153 over seven passes. With Metal2 routed in its preferred direction only (``oneway``,
which applies to every net of the chip) the markers fell from 511 to 448
over four passes. Both were stopped. A third try went back to the
``track`` route: the 44 nets with a sink still missed lost their wires, a
Metal2 keep-out went on the track that each jog came from, over the pad's
height (41 keep-outs, 22 left out beside other pins), and those nets were
routed again with the rest of the chip's wires in place. The router held
3 to 8 markers from its fourth pass to its 48th, and the run was stopped,
so its tie count was not taken. That run came from a scratch script, not
from tie_trial.tcl. The 86 track keep-outs left out are
where another terminal's Metal1 shape lies on the same track within a via
pad's reach of the keep-out.

Best figure: 677 of 736 sinks (92.0%) cut on a Metal2 segment of their own,
with 0 router markers and the flow's wire length (2,956,195 um against
2,956,282 um after the flow's antenna pass), from the ``track`` variant.
