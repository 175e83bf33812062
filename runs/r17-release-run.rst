r17: release 1.2 from a clean clone
===================================

A clean clone of the repository was made at /work/r17, beside the locked
limits, at commit 7f216f9, with ``build`` a link to an empty folder, and
``make signoff THREADS=10`` started at 08:04 UTC. During the route stage,
at 08:30, the clone was moved to 83a1bfc, which adds runs/signoff.csv
from run r16 and that run's record and changes no file that a stage
reads. Every sign-off check of the run therefore saw commit 83a1bfc, with
nothing else changed in the clone (``git status`` empty at the frozen
verdict). ``signoff run --release`` of each level ran on the same build as
soon as ``make signoff`` had printed that level's verdict. Release 1.2 is
commit 83a1bfc.

Synthesis to the detailed route took 29 minutes, the post-route stage 21,
the GDS 9, the frozen level's ``signoff run`` 34, the own checks 2, the ECO
12 with its synthesis, its GDS 8 and its ``signoff run`` 34. ``make
signoff`` ended at 10:38 UTC, after 2 hours 34 minutes.

Every stage printed what run r16 printed: the same post-route lines, the
same ECO hold rounds, and figures equal to r16's, which is the record
check's reference::

   extraction 3: 0 hold endpoints miss, worst 0.049 ns; 0 shift endpoints to delay (under 0.05 ns), worst 0.096 ns slow, 0.049 ns fast; 0 electrical and clock changes
   eco: extraction 0: 1 hold endpoints under 0.02 ns in func, worst -0.001 ns; 1 in shift, worst -0.001 ns
   eco: extraction 1: 0 hold endpoints under 0.02 ns in func, worst 0.050 ns; 0 in shift, worst 0.050 ns

Verdicts
--------

::

   make signoff:
   SIGNOFF PASS neap_tsi: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS neap_tsi_eco: 31 passed; not applicable: rebuilt, levels, faults
   signoff run --release:
   SIGNOFF PASS neap_tsi: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS neap_tsi_eco: 31 passed; not applicable: rebuilt, levels, faults

The lock (3 of 3 locked files equal, the locked limits included) and the
record (every figure within 2% of runs/signoff.csv, 18 items at the frozen
level and 19 at the ECO level) were judged and passed at every run::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s

``make signoff`` exited with status 0.

Frozen level
------------

.. list-table:: Worst slack, sign-off's timer on extracted wires, ns
   :header-rows: 1

   * - mode, corner
     - setup and path
     - hold and path
   * - func, slow
     - +0.081, ``u_egress.out_data[2]`` to ``out_data[2]`` (OCLK);
       registers +0.366
     - +0.130, ``u_map.host_data_stage[17]`` to map 0 ``A_DIN[17]``
   * - func, typ
     - +2.395, ``in_data[0]`` to ``u_spi.shift_out[0]/SCD``
     - +0.086, as at slow
   * - func, fast
     - +3.119, as at typ
     - +0.049, ``u_in_store.g_entry[46].value[22]`` to
       ``g_entry[49].value[22]/SCD``
   * - shift, slow
     - 0.000 where a head latch borrows; ``spi_miso`` +0.491
     - +0.130, as in func
   * - shift, typ
     - 0.000; ``spi_miso`` +3.551
     - +0.086
   * - shift, fast
     - 0.000; ``spi_miso`` +5.142
     - +0.049, as in func

The bench passed 16 of 16 items, the gate-level runs 22 of 22, coverage
99.5% of lines and 98.7% of branches, mutants 29 of 30 and 20 of 20. The
static drop was 0.52% on VDD (6.29 mV) and 0.51% on VSS, power 102.7 mW on
the workload, DRC 0 markers over 863 rules and density, LVS passed, and
every macro input, capacitance and fanout item passed at every corner.
The own checks passed: scan shift on all eight chains, the four-state
reset check, every floorplan target, and the egress window at 3.851 to
6.380 ns (slow) and 1.400 to 2.735 ns (fast). The clock table gave a CCLK
register skew of 0.564 ns at slow and 0.349 ns at fast (macros 0.125 and
0.117 ns).

ECO level
---------

The ECO added 90 cells by its own count (0.311% of the 28,937 frozen
cells) and 87 as sign-off counts them (0.300% of 29,027 placed cells),
against 243 and 238 in release 1.1. Hold delay cells fell from 155 to 4,
all four from the one repair round on extracted wires. The frozen items
passed 7 of 7 with no change, equiv and rtl 6 of 6 each, the bench 17 of
17 with ``force_ais`` and the gate-level runs 24 of 24.

.. list-table:: ECO level, sign-off's timer on extracted wires, ns
   :header-rows: 1

   * - figure
     - r15 (release 1.1)
     - r17
   * - setup, func, slow
     - +0.082
     - +0.082
   * - hold, func, fast
     - +0.048
     - +0.049
   * - hold, shift, fast
     - +0.048
     - +0.049
   * - instance change (sign-off)
     - 0.816%
     - 0.300%
   * - power, workload
     - 102.9 mW
     - 102.9 mW

The ECO's own checks (``make eco-own-checks``) passed: the scan shift
simulation of the ECO netlist on all eight chains, the four-state reset
check on the patched RTL, and the egress window as at the frozen level.
The hand-off views, the pad list, the ECO change table and the picture
followed.

Power report
------------

``make power-report`` on this run's frozen database and SPEF, with the
workload's activity on its final netlist, gave 102.528 mW at typ, within
0.001% of ``report_power``, of which 63.21 mW in the output pads. The
specification's Power section holds the table.

Not run or not checked
----------------------

The release run of the frozen level leaves out the kit's extra DRC rules,
as the command does for a design of over 10,000 cells; ``make signoff``
ran them. ``make signoff`` itself was not repeated from a checkout that
started at 83a1bfc; the clone started at 7f216f9, as said above.
