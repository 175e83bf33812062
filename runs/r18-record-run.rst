r18: record run of the release 2.0 flow
=======================================

Release 2.0 adds the spare clusters, the REVISION register and the
metal-only level. A clean clone of the repository was made at /work/r18,
beside the locked limits, at commit 2ed6c50, with ``build`` a link to an
empty folder. The frozen chip was built to its GDS with ``make
build/flow/6_final.odb build/flow/6_final.gds THREADS=10``, from 13:37 to
14:29 UTC. During the route stage the clone moved to 33a6b05, which
changes the floorplan check (a spare flop counts at any drive) and the
metal-only GDS script (library via cells of the SRAMs are not routing),
and no file that a flow stage reads.

The clone was then copied twice, and the three levels were signed off side
by side on the same build, each with ``SIGNOFF_FLAGS=--record`` in its own
copy, so that no two runs wrote one runs/signoff.csv: ``make signoff-top``
in the clone, ``make eco-gds eco-signoff`` and ``make meco-gds meco-synth
meco-signoff`` in the copies, each at 10 threads and with ``make -o`` on
the frozen database and GDS. The three files' rows were merged into
runs/signoff.csv. The script is not in the repository, and the release
run will use ``make signoff`` alone.

A trial of the same inputs on a build made at 3 to 8 threads (the spare
floorplan of the last session, run again from the post-route stage)
printed the same post-route lines and came to the same figures at all
three levels.

Post-route convergence
----------------------

The first trial of the spare floorplan did not converge in the post-route
rounds, with 67 to 133 electrical and clock changes a round. The tree
builder had hung ``u_copy2.capture_byte[1]`` and the leaf buffer
``clkbuf_leaf_80`` on a trunk net 770 um away from them. The clock slew
change put a buf_16 at the centre of all the net's loads, which stayed
near the trunk, so the slew at the sink stayed at 0.41 to 0.49 ns and
every round put one more buf_16 ahead of the same loads. That leaf was the
latest CCLK leaf, so the arrival window rose by about 0.1 ns a round and
the balance step delayed every other leaf again. The change now goes
beside the slow sink and takes the loads within 150 um of it. In r18::

   post_route: extraction 0: 0 hold endpoints miss, worst 0.001 ns; 0 shift endpoints to delay (under 0.05 ns), worst 0.023 ns slow, 0.001 ns fast; 110 electrical and clock changes
   post_route: extraction 1: 1 hold endpoints miss, worst -0.001 ns; 0 shift endpoints to delay (under 0.05 ns), worst 0.088 ns slow, -0.001 ns fast; 13 electrical and clock changes
   post_route: extraction 2: 0 hold endpoints miss, worst 0.040 ns; 0 shift endpoints to delay (under 0.05 ns), worst 0.077 ns slow, 0.040 ns fast; 1 electrical and clock changes
   post_route: extraction 3: 0 hold endpoints miss, worst 0.050 ns; 0 shift endpoints to delay (under 0.05 ns), worst 0.077 ns slow, 0.050 ns fast; 0 electrical and clock changes

Verdicts
--------

::

   SIGNOFF PASS neap_tsi: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS neap_tsi_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS neap_tsi_meco: 30 passed; not applicable: rebuilt, levels, faults, record

The lock passed at each level (2 of 2 items). The record is not judged in
a run that writes it. Every level's own checks passed: the scan shift
simulation on all eight chains, the four-state reset check, the egress
window, and at the frozen level the floorplan check with its three spare
targets::

   spare-clusters                       PASS  28 of 28 clusters complete, 588 spare cells, 2.0% of 29209 standard cells
   spare-spread                         PASS  3 channels, 0 without a cluster, 0 cells beyond 220 um, farthest 216.8 um between the bands, 526.0 um in all (cclk_pad_buf10472)
   spare-flops-on-chains                PASS  56 spare flops, 0 of them off the chains in build/flow/reports/scan_chains.txt

Before the floorplan check took a spare flop at any drive, the trial
failed all three on the final database: the post-route repair had upsized
``spare_22_flop0`` on its long chain net, so that cluster no longer
counted, and the cells around it then lay too far from a complete one.

.. list-table:: Sign-off figures of run r18
   :header-rows: 1

   * - figure
     - frozen chip
     - force-AIS ECO
     - metal-only ECO
   * - placed cells
     - 29,209
     - 29,294
     - 29,209
   * - setup, func, slow (pins; registers)
     - +0.076 ns; +0.454 ns
     - +0.061 ns; +0.443 ns
     - +0.076 ns; +0.455 ns
   * - hold, func and shift, fast
     - +0.031 ns
     - +0.031 ns
     - +0.031 ns
   * - static IR drop
     - 0.53%
     - 0.53%
     - 0.53%
   * - power, sustained workload
     - 103.1 mW
     - 103.3 mW
     - 103.1 mW
   * - cells added, removed, moved, resized
     -
     - 81, 0, 0, 0 (0.277%)
     - 0, 0, 0, 0

The worst hold of the frozen chip is the map address into map 1's
``A_ADDR[7]``, +0.031 ns at fast, against +0.050 ns in the flow's last
extraction, and the frozen chip of release 1.2 had +0.049 ns. The ECO
found no endpoint under 0.02 ns on its first extraction, so it added no
hold cell.

The metal-only level used ``spare_14_or2`` and ``spare_14_mux2`` and no
other cell. Its record is in doc/meco.rst. Its GDS check compared 87
layer pairs and found no difference outside the changed masks.

Not done in this run: the release run (``make signoff`` from a clean
checkout with the record judged, then ``--release`` at each level).
