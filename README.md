# Neap-TSI

Neap-TSI is a SONET/SDH time-slot interchange for one direction of an STS-48 (STM-16) line. It takes the 32-bit telecom bus from a low-order pointer aligner, stores the 4,032 VT1.5/TU-12 payload bytes of every row in four copies of a ping-pong row store, and sends them out on a second telecom bus in the order that a connection map gives, with a fixed latency of 1,088 line cycles. The host loads a standby map over SPI and swaps it in at a multiframe boundary without losing or repeating a byte. The chip is one flat design in IHP SG13G2 at 100 MHz with ten SRAM macros and 95 pads.

![routed chip, run r11](runs/layout.png)

## Targets and results

The layout on main changed after the last recorded sign-off. Commit 8c8e18d puts the chip on the specification's outline: a core 907.2 um wide for 52% starting utilization, a die of 1,598 x 3,920 um (6,264,160 um2, against the outline goal of 6,270,000 um2), test clock taps at the `cclk` pad, scan chains walked by tile and clock gate, and a latency balance across the clock gates (run record r10). A clean `make signoff` of that commit (run record r11) reached the routed, filled database with 0 router markers, CCLK setup +0.643 ns at slow, the egress window inside its bounds and a CCLK skew of 0.708 ns at slow (target 0.65 ns). Its sign-off did not finish in the session, and the checks that ended fail on this layout: hold at fast by 0.087 ns on 106 scan paths between egress store entries, `spi_miso` output setup in shift by 0.432 ns, slew on 13 pins of one far macro, and clock slew at typ on 38 SPI register clock pins (run record r11, rows in signoff/pending). This layout is not signed off. The picture above is the routed chip of r11.

The table below is the last recorded sign-off: `make signoff` from a clean checkout of commit ba61487 (run record r09), on the earlier 1,724 um wide die, gave **SIGNOFF PASS** for `neap_tsi` and `neap_tsi_eco` and the project's own checks passed. That die misses the outline goal (6,758,080 um2) and the starting utilization (36.1%). RTL freeze is at commit d559289.

| target | limit | measured |
|---|---|---|
| payload words per row, sustained workload | 1,008 | 1,008 |
| row latency | at most 1,104 line cycles | 1,088 |
| latency spread over rows and a swap | 0 | 0 |
| bench on the synthesized and final netlists | every run | 18 of 18 |
| line and branch coverage | 90% | 99.5% of lines, 98.7% of branches |
| mutants caught | 85% of 30, 70% of 20 | 26 of 30, 20 of 20 |
| setup, func, every corner, extracted | 0 ns | +0.383 ns (slow) |
| hold, func, every corner | 0 ns | +0.044 ns (fast) |
| hold, shift, every corner | 0 ns | +0.044 ns (fast) |
| setup, shift, every corner | 0 ns | 0.000 ns, where the chains' head latches borrow time |
| egress window at the pins | 1.05 to 6.474 ns | 3.532 to 6.093 (slow), 1.255 to 2.607 (fast) |
| slew, capacitance, fanout, antennas | kit and SDC limits | passed |
| static IR drop per rail | 3% | 0.51% |
| DRC with seal ring and fill | no marker | 0 |
| LVS | clean | passed |
| starting utilization | 52% | 36.1% (51.9% on the r10 outline) |
| die area (outline goal) | at most 6,270,000 um2 | 6,758,080 um2 (6,264,160 um2 on the r10 outline) |
| core aspect ratio | near 3:1 | 3.12 (3.55 on the r10 outline) |
| ECO instance change | at most 2% | 0.282% (87 cells added as sign-off counts them, none moved or removed) |

Closed: the specification, model, RTL, testbench, proofs, constraints, the flow to a routed, filled GDS with seal ring, the ECO, the hand-off views of both levels, the pad list with board timing, the ECO record, the power breakdown, and CI (`make ci`, nine steps in under five minutes, from an empty build folder).

Open: the sign-off of the outline layout (run r11 stopped before its verdict, with the misses above in signoff/pending), the CCLK skew target of the specification (0.708 ns at slow and 0.414 ns at fast in r11, against 0.65 and 0.40 ns), and release 1.0.

Exempted or unchecked:

- Output pad capacitance. The kit's Liberty limits the pad pin of sg13g2_IOPadOut16mA to 2.10 pF at the slow corner (sg13g2_IOPadTriOut16mA 2.22 pF), below the specification's 8 pF board load, while the delay tables of those pins run to 15 pF (10 pF for the three-state pad). signoff/neap_tsi.toml therefore exempts the pad pins of every output pad from the capacitance check (`[[timing.macro_pin]]`), and their timing into 8 pF is still checked from the tables.
- The hand-off SPEF is one extraction model for every corner, and the Liberty views were not read into another tool (doc/integration.rst lists what was not checked on each view).
- The project's own checks run on the frozen chip only. The scan shift simulation and the egress window were run once by hand on the r09 ECO database and passed; the four-state reset check was not run on the patched RTL.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `neap_tsi` (pads and `tsi_core`) |
| tb/ | self-checking testbench and the behavioural SRAM models |
| model/ | reference model; writes and checks the case files in tests/cases/ |
| formal/ | SBY proofs: macro exclusivity, Gray pointers |
| constraints/ | SDC by mode: `neap_tsi_func.sdc`, `neap_tsi_shift.sdc` |
| flow/ | ORFS synthesis configuration and the project's OpenROAD stages |
| scripts/ | the project's own checks: floorplan and scan targets, scan shift simulation, four-state reset check, clock and egress window tables |
| eco/ | the force-AIS ECO: RTL and bench patches, the ECO script and its make rules |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and run records |

## Tools

The project needs the `signoff` command of this machine, which is the project's sign-off, and the installed OpenROAD, ORFS (`$FLOW_HOME`), Yosys with read_slang, SBY, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).

## Commands

The test command that CI runs is `make ci`: the lock, design and bench checks of `signoff`, coverage and mutants, the reference model's case files, the proofs, the four-state reset check, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan target check, and the scan shift simulation.

`make signoff` rebuilds the chip from a clean checkout to a GDS with seal ring and fill, runs `signoff run signoff/neap_tsi.toml` (both modes, every corner), then the project's own checks on the final database, then the ECO and `signoff run signoff/neap_tsi_eco.toml`, and last the hand-off views of both levels (`make views`, build/views/), the pad list (`make pad-list`), the ECO change table (`make eco-changes`) and the picture of the routed chip (`make final-picture`). `SIGNOFF_FLAGS=--record` renews runs/signoff.csv. `make congestion-map` draws the routing demand of the global route, and `make power-report` the power by group on the workload (about ten minutes, outside `make signoff`). The own checks are:

| script | what it holds |
|---|---|
| scripts/scan_shift_sim | a pattern shifted through all eight chains of the final netlist |
| scripts/xcheck | four-state Icarus simulation: no control output unknown after reset |
| scripts/check_floorplan.tcl | starting utilization, core aspect ratio, keep-outs, pin sides, macro bands and orientation, routing layers, scan flops, clock-gate test enables, chain ends |
| scripts/clock_report.tcl | clock insertion delay and skew per clock and corner, macros apart |
| scripts/egress_window.tcl | the egress window at the pins at each corner, one corner a session, against 1.05 to 6.474 ns |

The chip is one flat block, so flat timing across a hierarchy does not apply. The scan shift simulation, the floorplan check and the egress window check each fail on a damaged copy, as the `[[fault]]` entries of signoff/neap_tsi.toml show at every full run. The four-state check failed on a copy with the egress SPE register's reset removed when it was written. The clock report has no bound of its own and prints its table. Build results go to `build/`, which may be a link to a folder outside the checkout.
