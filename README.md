# Neap-TSI

Neap-TSI is a SONET/SDH time-slot interchange for one direction of an STS-48 (STM-16) line. It takes the 32-bit telecom bus from a low-order pointer aligner, stores the 4,032 VT1.5/TU-12 payload bytes of every row in four copies of a ping-pong row store, and sends them out on a second telecom bus in the order that a connection map gives, with a fixed latency of 1,088 line cycles. The host loads a standby map over SPI and swaps it in at a multiframe boundary without losing or repeating a byte. The chip is one flat design in IHP SG13G2 at 100 MHz with ten SRAM macros and 95 pads. From release 2.0 it carries 28 clusters of spare cells (magenta in the picture) and a REVISION register, and it is signed off at three levels: the frozen chip (`neap_tsi`), the force-AIS ECO (`neap_tsi_eco`, REVISION 0x02) and a metal-only ECO that makes MAP_ERRORS read-and-clear on spare cells and wires alone (`neap_tsi_meco`, REVISION 0x01).

![routed chip with its spare clusters, release run r24](runs/layout.png)

## Release 2.1

Release 2.1 is commit 1dabb21. **All three levels of release 2.1 are signed off.** It is release 2.0 with the ties of the spare inputs and REVISION bits brought onto Metal2 (design review E5): the route stage and the post-route rounds hold keep-outs at every tied input pin (flow/scripts/tie_keepouts.tcl), and the route and finishing stages count the tie sinks that a metal-only fix can cut by removing one Metal2 segment that feeds that sink alone (flow/scripts/tie_cut.tcl). The final chip has 675 of its 736 tie sinks so (499 in release 2.0), with the same wire length and no router marker; the other 61 stay open (see Open below). The metal-only ECO script also gained a fix that this route exposed: it now finds a held net that blocks a bus-bit net, and gives it to the router (run record r22).

Run record r24 is its release run: a clean clone of the repository at 1dabb21 beside the locked limits, with an empty build folder, ran `make signoff THREADS=10` (00:09 to 01:59 UTC on 2026-12-26), then `signoff run --release` at each level on the same build, with `git status` of the clone empty at each verdict. Both gave, at each level:

```
SIGNOFF PASS neap_tsi: 31 passed; not applicable: frozen, rebuilt, levels
SIGNOFF PASS neap_tsi_eco: 31 passed; not applicable: rebuilt, levels, faults
SIGNOFF PASS neap_tsi_meco: 31 passed; not applicable: rebuilt, levels, faults
```

The lock and the record were judged and passed at every level. runs/signoff.csv is still run r18's record, and every figure of r24 lies within the record's 2% of it (run records r22 and r24 list the figures that moved). signoff/pending is empty. The figures below come from r24. Commits after 1dabb21 add run records, documents, the tie picture (flow/scripts/tie_picture.py, outside the flow) and one corrected comment line in the Makefile; none of them changes a stage or a check.

## Release 2.0

Release 2.0 is commit 4897e75, and it stays buildable from that commit. **All three levels of release 2.0 are signed off.** Run record r20 is its release run: a clean clone of the repository at 4897e75 beside the locked limits, with an empty build folder, ran `make signoff THREADS=10`, which built the frozen chip, signed off the three levels side by side with the lock and the record judged, ran each level's own checks and made the hand-off views of all three levels; then `signoff run --release` ran at each level on the same build. The clone stayed at 4897e75 throughout, with `git status` empty at each verdict. Both runs gave, at each level:

```
SIGNOFF PASS neap_tsi: 31 passed; not applicable: frozen, rebuilt, levels
SIGNOFF PASS neap_tsi_eco: 31 passed; not applicable: rebuilt, levels, faults
SIGNOFF PASS neap_tsi_meco: 31 passed; not applicable: rebuilt, levels, faults
```

signoff/pending is empty. Every figure of r20 equals that of run r18, the record run of the same flow inputs at the same thread count, which wrote runs/signoff.csv; r20's final DEF is byte for byte that of run r19. One part of the release 2.0 job is open: design review E5, spare ties on one chosen layer, which release 2.1 takes from 499 to 675 of the 736 tie sinks.

Run r18 was a clean clone beside the locked limits, with an empty build folder, that built the frozen chip at 10 threads and signed off the three levels side by side, each with `--record` from its own copy of the clone. The clone was made at 2ed6c50 and moved to 33a6b05 during the route stage; the two differ in the floorplan check and the metal-only GDS script, which no flow stage reads. Run r19, a release run of 4a859a6, failed at the metal-only level before any check ran, because that level's sign-off rule did not make the patched source copy and its synthesis (fixed in 398be4d), so 4a859a6 is not a release.

## Release 1.2

Release 1.2 is commit 83a1bfc, and it stays buildable from that commit. Run record r17 is its release run: a clean clone of the repository beside the locked limits, with an empty build folder, ran `make signoff THREADS=10` and then `signoff run --release` of both levels on the same build, with the lock and the record judged at every run. The clone was made at 7f216f9 and moved to 83a1bfc during the route stage, before any sign-off check. The two commits differ only in runs/signoff.csv and a run record, which no stage reads. runs/signoff.csv was written by run r16, a record run of the same flow inputs at the same thread count, whose build began at the post-route stage from run r15's databases. Commits up to abf2686 add documents only and change no input of its flow.

**Both levels of release 1.2 are signed off.** `make signoff` gave `SIGNOFF PASS neap_tsi: 31 passed; not applicable: frozen, rebuilt, levels` and `SIGNOFF PASS neap_tsi_eco: 31 passed; not applicable: rebuilt, levels, faults`, and `--release` gave `SIGNOFF PASS neap_tsi: 31 passed; not applicable: frozen, rebuilt, levels` and `SIGNOFF PASS neap_tsi_eco: 31 passed; not applicable: rebuilt, levels, faults`. signoff/pending is empty. The smallest margin of the frozen chip is now func and shift hold at fast, +0.049 ns, and the ECO changes 0.300% of the cells against 2%.

### Earlier releases

Release 1.1 (commit f2731d9, run r15) does not pass from its own checkout. A clean checkout of it, placed beside the locked limits and run once with `make signoff THREADS=10` from an empty build folder, gave `SIGNOFF PASS neap_tsi: 31 passed; not applicable: frozen, rebuilt, levels` with every figure equal to r15's, then `SIGNOFF FAIL neap_tsi_eco (not signed off): 30 passed; failed: record` (`eco_instance_change_pct: 0.81568, recorded as 0.29381`), and `make signoff` exited with an error. runs/signoff.csv at f2731d9 still held run r13's figures, because r15 renewed the file with `--record` and it was committed only in 43bf5be. Every verdict of runs r13 to r15 also reads `not applicable: lock`, since those runs had no locked limits beside their checkouts; the rebuild above judged the lock, and it passed. Release 1.0 (commit a130bf6, run r13) failed macro input slew at both levels and ECO hold.

## Targets and results

| target | limit | measured (release run r24) |
|---|---|---|
| payload words per row, sustained workload | 1,008 | 1,008 |
| row latency | at most 1,104 line cycles | 1,088 |
| latency spread over rows and a swap | 0 | 0 |
| bench on the synthesized and final netlists | every run | 22 of 22 (frozen), 24 of 24 (force-AIS), 24 of 24 (metal-only) |
| line and branch coverage | 90% | 99.5% of lines, 98.7% of branches |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 |
| setup, func, every corner, extracted | 0 ns | +0.072 ns (slow, `out_data[2]` against OCLK); registers +0.493 ns |
| hold, func and shift, every corner | 0 ns | func +0.034 ns, shift +0.034 ns (fast, `u_read_sched.map_addr[0]` into map 1's `A_ADDR[0]`) |
| setup, shift, every corner | 0 ns | 0.000 ns where the chains' head latches borrow; `spi_miso` +0.561 ns |
| egress window at the pins | 1.05 to 6.474 ns | 3.935 to 6.395 (slow), 1.447 to 2.757 (fast) |
| slew at macro inputs | 0.595 ns at slow | passed, 0 pins over at every corner |
| capacitance, fanout, antennas, clock slew | kit and SDC limits | passed (clock slew 87.6 ps at typ, limit 150) |
| CCLK register skew (specification) | 0.65 ns slow, 0.40 ns fast | 0.555 ns, 0.349 ns; macros 0.226 ns, 0.084 ns |
| static IR drop per rail | 3% | 0.53% |
| DRC with seal ring and fill | no marker | 0 |
| LVS | clean | passed |
| starting utilization | 52% | 52.0% |
| die area (outline goal) | at most 6,270,000 um2 | 6,264,160 um2 (1,598 x 3,920 um) |
| core aspect ratio | near 3:1 | 3.55 (the floorplan check allows up to 4:1) |
| power, sustained workload | specification: about 107 mW | 103.1 mW (63.3 mW in the output pads) |
| spare cells | about 2% of the standard cells, every cell between the bands near a cluster | 588 cells in 28 clusters, 2.0% of 29,217; 216.8 um at most between the bands; 56 of 56 spare flops on the chains |
| spare and REVISION ties on one layer (design review E5) | every tie sink cut on one Metal2 segment of its own | 675 of 736 (open) |
| REVISION | 0x00, 0x02, 0x01 at the three levels | read by the bench at each level |
| force-AIS ECO instance change | at most 2% | 0.276% (81 cells as sign-off counts them, 88 by the ECO script, 7 of them diodes; none moved or removed) |
| metal-only ECO | no cell added, removed, moved or resized | 0 of each; 2 spare gates used; masks changed Metal1 (via landings only) to Metal4 and Via1 to Via3 |

The force-AIS ECO level of r24 has setup +0.018 ns (slow, `out_data[2]` against OCLK) and hold +0.034 ns. The metal-only level has setup +0.072 ns and hold +0.034 ns, with 12 nets whose wiring changed (one of them the held clock net that blocked REVISION bit 0's register pin, routed again on Metal2 and Metal3), and its `[frozen]` items passed with no change to the outline, pins, placement, clock tree, base layers or the held masks.

Closed: the specification, model, RTL, testbench, proofs, constraints, the 52% outline, the test clock taps at the `cclk` pad, the flow to a routed, filled GDS with seal ring, DRC, LVS, timing of both modes at every corner with shift hold repaired in the post-route rounds, macro input slews, the CCLK skew target, the spare clusters with their floorplan targets and fault, the REVISION register at every level, the force-AIS ECO on the new database with hold repaired on extracted wires only, the metal-only ECO with its own source copy, spare gates, held wiring, GDS of the changed masks and layer check, the own checks of all three levels in `make signoff`, the hand-off views, the pad list with board timing, the ECO records, the power breakdown, and CI (`make ci`).

Open:

- Spare ties on one chosen layer (design review E5). Metal2 is the chosen layer, and from release 2.1 the route stage and the post-route rounds hold a Via2 keep-out over every tied input pin and Metal2 keep-outs along its tracks, so that 675 of the 736 tie sinks (26 inputs in each of the 28 clusters and the 8 connected REVISION ties) have a Metal2 segment of their own in the final chip of r24, against 499 in release 2.0. The other 61 take a wrong-way Metal2 jog into the pin's Via1 pad, or the tie runs on through the pad along its track, so the pad lies on the tie's way to another input, and a cut there cuts that input too. Attempts that did not close it (run records r21 and r23, `make -f flow/tie_trial.mk`): routing the tie nets alone from Metal3 up ahead of the full route (not repeatable), three ways of blocking the jogs (keep-outs on the tracks beside every tied pin, Metal2 routed one way only, keep-outs at the jogs found with those nets routed again; each left router markers and was stopped), and dealing each missed input to its cluster's other tie of the same polarity (703 of 736 at the route stage after three passes, and no better with more; not in the flow). The 8 unused REVISION tie-high outputs have no wiring. The metal-only change lands new Via1s on spare outputs and on rerouted nets' pins anyway, so that level changes Metal1 to Metal4 whatever layer the ties reach.
- Mutant 16 survives. It inverts the test enable of copy 1's capture clock gate, so the capture registers also load in cycles whose value is never used. No output of the chip changes, and the testbench may not look inside the design, so no test can catch it: formal/mutant16.sby (abc pdr, run by `make prove`) proves the self-test results and merged words of the real copy, write distributor, read scheduler and lane merge equal at every step, assuming self-test and traffic at least 16 cycles apart, as the register file's one change per SPI frame ensures. Its `every_cycle` task, which must fail, shows that the lane byte itself differs in the unused cycles. The scan shift simulation fails on a netlist with that pin inverted. The loss is power only, which no check bounds.

Exempted or unchecked:

- Output pad capacitance. The kit's Liberty limits the pad pin of sg13g2_IOPadOut16mA to 2.10 pF at the slow corner (sg13g2_IOPadTriOut16mA 2.22 pF), below the specification's 8 pF board load, while the delay tables of those pins run to 15 pF (10 pF for the three-state pad). signoff/neap_tsi.toml therefore exempts the pad pins of every output pad from the capacitance check (`[[timing.macro_pin]]`), and their timing into 8 pF is still checked from the tables.
- The hand-off SPEF is one extraction model for every corner, and the Liberty views were not read into another tool (doc/integration.rst lists what was not checked on each view).
- formal/mutant18.sby holds `test_mode` constant in each task, so entry into and exit from test mode are not covered there; the bench's `testreset` run catches mutant 18 through a stopped-clock test-mode reset followed by seven reframes.
- The release run of the frozen level leaves out the kit's extra DRC rules, as the command does for a design of over 10,000 cells; `make signoff` ran them and they passed.
- `[frozen] layers` of signoff/neap_tsi_meco.toml lists the masks that the command holds unchanged (Via4, Metal5 and the top metals), not the masks that may change; the masks that the change touches are named in doc/meco.rst and checked on the GDS by eco/meco/check.py.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `neap_tsi` (pads and `tsi_core`) |
| tb/ | self-checking testbench and the behavioural SRAM models |
| model/ | reference model; writes and checks the case files in tests/cases/ |
| formal/ | SBY proofs: macro exclusivity, Gray pointers, the two mutants that no pin shows in functional mode |
| constraints/ | SDC by mode: `neap_tsi_func.sdc`, `neap_tsi_shift.sdc` |
| flow/ | ORFS synthesis configuration and the project's OpenROAD stages; tie_keepouts.tcl and tie_cut.tcl, the tie keep-outs and tie count of design review E5; tie_trial.mk, the tie routing trials and the picture of one cluster's ties, outside the flow |
| scripts/ | the project's own checks: floorplan and scan targets, scan shift simulation, four-state reset check, clock and egress window tables |
| eco/ | the force-AIS ECO: RTL and bench patches, the ECO script and its make rules; eco/meco/ the metal-only ECO (read-and-clear): its patches, script, GDS merge and check, and make rules |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and run records |

## Tools

The project needs the `signoff` command of this machine, which is the project's sign-off, and the installed OpenROAD, ORFS (`$FLOW_HOME`), Yosys with read_slang, SBY, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).

## Commands

The test command that CI runs is `make ci`: the lock, design and bench checks of `signoff`, coverage and mutants, the reference model's case files, the proofs, the four-state reset check, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan target check, and the scan shift simulation.

`make signoff` rebuilds the chip from a clean checkout to a GDS with seal ring and fill, runs `signoff run signoff/neap_tsi.toml` (both modes, every corner), then the project's own checks on the final database, then the ECO, `signoff run signoff/neap_tsi_eco.toml` and the own checks on the ECO's outputs (`make eco-own-checks`: the scan shift simulation, the four-state reset check on the patched RTL and the egress window), then the metal-only ECO, its GDS, `signoff run signoff/neap_tsi_meco.toml` and the same own checks on its outputs (`make meco-own-checks`). Once the frozen chip is built, the three levels run side by side (`make -j 3`), one after another in a record run. Last come the hand-off views of the three levels (`make views`, build/views/), the pad list (`make pad-list`), the ECO change table (`make eco-changes`) and the picture of the routed chip (`make final-picture`). `SIGNOFF_FLAGS=--record` renews runs/signoff.csv. `make congestion-map` draws the routing demand of the global route, and `make power-report` the power by group on the workload (about ten minutes, outside `make signoff`). The own checks are:

| script | what it holds |
|---|---|
| scripts/scan_shift_sim | a pattern shifted through all eight chains of the final netlist |
| scripts/xcheck | four-state Icarus simulation: no control output unknown after reset |
| scripts/check_floorplan.tcl | starting utilization, core aspect ratio, keep-outs, pin sides, macro bands and orientation, routing layers, scan flops, clock-gate test enables, chain ends, spare clusters, their spread and the spare flops on the chains |
| eco/meco/check.py | the metal-only level's GDS against the frozen GDS on every mask that the change may not touch, and against its own stream on the masks that it may |
| scripts/clock_report.tcl | clock insertion delay and skew per clock and corner, macros apart |
| scripts/egress_window.tcl | the egress window at the pins at each corner, one corner a session, against 1.05 to 6.474 ns |

The chip is one flat block, so flat timing across a hierarchy does not apply. The scan shift simulation, the floorplan check and the egress window check each fail on a damaged copy, as the `[[fault]]` entries of signoff/neap_tsi.toml show at every full run. The GDS check of the metal-only level failed on a copy of the frozen stream with one extra Metal1 shape when it was written. The four-state check failed on a copy with the egress SPE register's reset removed when it was written. The clock report has no bound of its own and prints its table. Build results go to `build/`, which may be a link to a folder outside the checkout.
