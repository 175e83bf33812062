r10: the 52% outline, the test clock taps and the chain order
==============================================================

Run r09 met every target but the starting utilization (36.1% against 52%),
with a core 1,033 um wide that two data macros and two 80 um routing strips
set. The locked limits now hold the outline as a goal, a die of at most
6,270,000 um2, which is the 1,598 x 3,920 um die that 52% gives on the
frozen netlist. The strips were a setting, not a figure derived from the
wires that cross the macro rows, so three layouts were judged at global
route. Each ran from the r09 flow in a build of its own at 6 or 7 threads.

Wires across the macro rows
---------------------------

Counted on the placed r09 database, a net crosses a row when it has pins
more than 20 um above and below it:

.. list-table::
   :header-rows: 1

   * - row
     - macros
     - wires crossing
     - west half / east half
   * - B (upper)
     - bank 1 of copies 0 and 1
     - 136
     - 91 / 45
   * - M0
     - map 0
     - 120
     - 86 / 34
   * - M1
     - map 1
     - 77
     - 56 / 21
   * - A' (lower)
     - bank 0 of copies 2 and 3
     - 107
     - 68 / 39

Each ``tsi_copy`` has 89 port bits (write bus 44, read 14, lane byte 8,
self-test 20, clock, reset and scan enable), and the write and self-test
buses are shared by the two copies of a channel.

Attempts
--------

(a) Strips sized from the counts. Taking every wire of one side through
its own strip, at half of the Metal2 and Metal4 tracks (4.17 a micron) and
with 5 um lost to one TopMetal1 strap's via stacks, 91 wires need 48 um.
Core 969.6 um, die 1,660 x 3,920 um (6,507,200 um2).

(b) The 52% outline. Core 907.2 um, strips 16.9 um inside the halos, die
1,598 x 3,920 um (6,264,160 um2), with the shared buses planned through the
40 um gap between the two banks and each copy's own wires through its
strip.

.. list-table:: At global route
   :header-rows: 1

   * - layout
     - overflow
     - wire
     - CCLK / ICLK setup, slow
   * - r09: 80 um strips, die 1,724 um wide
     - 0
     - n/a
     - as r08
   * - (a) 48 um strips, r09 scripts otherwise
     - 0
     - 3.65 m
     - +1.086 / +0.830 ns
   * - (a) with the test clock taps
     - 0
     - not kept
     - +1.018 / +0.198 ns
   * - (b) r09 bands and density 0.60
     - 21,384 after 50 passes
     - 5.21 m
     - stopped
   * - (b) centre 860 um, CT and CB 100 um, density 0.65, test clock taps
     - 278 after 50 passes
     - 4.27 m
     - stopped
   * - (b) as above, chains by tile and gate, shift hold margin 0.08 ns
     - 0
     - 3.55 m
     - -1.425 / +1.600 ns before repair

The demand map of (a) (``make congestion-map``; picture r10-congestion-a.png,
demand over all tracks of each global-route cell, yellow from 50%, orange
from 70%, red from 90%, purple over 100%) shows the strips and the gap
below half of their tracks and the demand in the centre channel, where the
logic is. The cause of (b)'s first overflow was therefore the centre
channel, not the strips. On the narrow core the placer spread logic into
the copy channels and the margins (one egress store entry had registers
1.3 mm apart) and the wire grew by 43%. The second (b) gave the centre
channel 80 um from CT and CB and let the placer pack to 0.65. Its 278
overflows were on two pad nets routed through the pad ring and along a row
at y = 2,000 um, and they went once the shift hold repair stopped adding
2,900 buffers (below).

A further (a) with the tile chains was stopped at pass 30 with overflow
left. (b) is the narrowest layout and the one taken.

Test clock and chains
---------------------

In r09 the test inputs of the ICLK and SCLK muxes were leaves of the CCLK
tree. They are now taken off the ``cclk`` net while the trees are built and
joined to the pad's net afterwards (flow/scripts/cts.tcl)::

   cts: u_core.u_iclk_mux.u_cell/A1 joined to core_cclk at the cclk pad
   cts: u_core.u_sclk_mux.u_cell/A1 joined to core_cclk at the cclk pad

That alone left the shift hold repair as large as before, 2,859 endpoints
and 2,924 buffers on the second (b). The endpoints were scan inputs of
store entries: each entry sits behind its own clock gate, and a chain that
walks by position hops from one gate's subtree to another at almost every
register, with the skew between the subtrees on a bare Q to SCD wire.
Walking each gate's registers as one group cut the repair to 212 buffers
but made the chains four times longer (70 to 85 mm each) and brought
overflow back. The chains now walk 40 um tiles west to east and take one
gate's registers together within a tile (20 to 40 mm each). The remaining
general hold repair in shift mode runs at the functional margin of 0.08 ns.

.. list-table:: Shift and hold cells, second and final (b) layouts
   :header-rows: 1

   * - figure
     - taps only, chains by position
     - taps, chains by tile and gate
   * - hold buffers after the tree, func
     - 991
     - 785
   * - shift repair, input delay cells
     - 267
     - 265
   * - shift repair, other hold buffers
     - 2,924
     - 468
   * - cells after the shift stage
     - 30,839
     - 27,700

The input delay cells did not change. The line-clock registers are clocked
as late as in normal operation, about 2 ns after the pin at slow, and in
shift mode the inputs have a minimum delay of 0 against 1.0 ns, so each
ingress input still takes about six delay cells. The head latches stay: in
normal operation the path from ``in_data[k]`` to a first register on the
CCLK tree is a crossing bounded to 10 ns, and its window against the shift
hold was 25 ps in r08. The taps do not change the CCLK latency that sets
it.

Clock gate balance
------------------

Every CCLK register is behind a clock gate or on the tree's register
branch, and their subtrees were two to five buffers deep while the tree
builder inserted no delay buffers (CTS-0033). The clock tree stage now
gives each early subtree a clock buffer at its input in each round until
its mean is within 60 ps of its clock's 90th percentile. On the placed (b)
database, with placement estimates at slow:

.. list-table:: CCLK register clock arrival, placement estimates, slow
   :header-rows: 1

   * - tree
     - earliest
     - latest
     - spread
     - 1st to 99th percentile
   * - as built
     - 2.840 ns
     - 4.410 ns
     - 1.570 ns
     - 0.994 ns
   * - balanced (340 buffers in this trial, 194 in the flow)
     - 3.150 ns
     - 4.378 ns
     - 1.228 ns
     - 0.678 ns

The latest registers belong to egress store entries whose registers the
placer spread over 1.3 mm; the balance does not reach inside a subtree.

Not run here
------------

The final routed figures, sign-off and the own checks of this layout come
from the clean run of the same scripts (run record r11).
