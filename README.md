# Galatea-MSR

Galatea-MSR is the DisplayPort 2.1 UHBR20 main-link stream reconstructor of a
protocol analyzer. It takes the four descrambled lanes of one captured link,
deskews them, splits the transport packets among up to four streams, corrects
and stores their secondary packets, unpacks their pixels four per cycle,
checks each frame with a CRC, and delays the pixel words so that they reach
the capture memory together with the trigger decision. It is one flat ASAP7
block, `galatea_msr`, at 1.125 GHz, with 24 SRAM macros and a forwarded-clock
lane interface.

![Routed layout: cell density in blue, macros in orange, the M7 to M9 supply straps in green, pins in red](runs/layout.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst`, the
notes for chip integration in `doc/integration.rst` and the per-lane capture
report in `doc/lane_report.rst`.

## Status

Release 1.2 is the routed block of the clean-checkout run signoff-5. Its
recorded sign-off gives SIGNOFF PASS (28 checks pass, none open), the
release run on the same database (`signoff run --release`, which allows
nothing open) gives SIGNOFF PASS with 29 checks, the record check against
the recorded run among them, and every own check passes, the lane
reports at both corners among them. The block is signed off.

The run began in a new checkout beside the locked limits, so that the lock
check ran, with an empty build folder. A first pass at 1488e4b to 6a3a671
reached GDS and failed sign-off on one `shift` setup path (-4.1 ps); the
checkout then moved to 2b87e85 and rebuilt from placement, and the ECO
stage ran again at d522bc9. Synthesis and the floorplan kept their
databases, since their inputs' content had not changed. The recorded
sign-off ran at 91e422f. Figures below name the run that made them, and
`runs/runs.rst` lists every run.

| target | specification | measured | run | state |
| --- | --- | --- | --- | --- |
| link words per core cycle, sustained | at least 0.55 | 0.5555 | signoff-5 (bench) | met |
| testbench runs, RTL and netlists | all pass | 12 of 12 on RTL and the merges run; gate simulation 24 of 24 | signoff-5 | met |
| RTL assertions and latency bound | no failure | 13 of 13 cases, 19 of 21 assertions compiled in | `make assertions`, tests-2 | met |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 with the merges run (16 of 20 by the main bench, which binds at a release) | signoff-5 | met |
| RTL coverage, lines and branches | 90% each | 99.1%, 98.5% | signoff-5 | met |
| setup, `func` and `shift`, SS/TT/FF, extracted, 5% OCV | no violation | worst +1.2 ps (`func`, SS) and +3.8 ps (`shift`, SS) | signoff-5 | met |
| hold, both modes, every corner | no violation | worst +4.0 ps (FF, both modes) | signoff-5 | met |
| slew, capacitance | Liberty's limits | met | signoff-5 | met |
| static IR drop | 2.5% per rail | 2.05% (VDD), 1.91% (VSS) at 224 mW | signoff-5 | met |
| DRC, LVS, routing, antennas | clean | clean (antennas: no rules in the kit) | signoff-5 | met |
| equivalence, RTL match | proved | proved, with `scan_en` at 0 | signoff-5 | met |
| crossings, structure | every crossing and unused structure listed | all listed, five lockup latches among them | signoff-5 | met |
| cclk skew, insertion (slow corner) | 80 ps, 350 ps | skew 55.8 ps, insertion 329.0 ps (mean register 286.6 ps) | own clock report, signoff-5's database | met |
| lclk insertion, capture spread | 120 ps, 40 ps | slow corner: insertion 113.1 to 116.2 ps, spread 12.1, 12.4, 15.0 and 16.9 ps, pin slack at least 345.7 ps setup and 73.9 ps hold; fast corner: insertion 69.9 to 71.0 ps, spread 6.2 to 8.3 ps | own lane reports, signoff-5's database (`doc/lane_report.rst`) | met |
| lane data paths as designed | port buffer and two delay buffers on each of 68 pins | 68 of 68 in every stage and in both lane reports; `make lane-report-cases` fails an added buffer and a resized port buffer | signoff-5 | met |
| scan flush, every chain | each pattern out | 8 of 8 chains, 12,839 flops, 5 lockup latches | own check, signoff-5's database | met |
| every SE pin on `scan_en` through buffers | proved | 12,839 SE pins, self-test caught 3 of 3 bad netlists | own check, signoff-5's netlist | met |
| no control output unknown after reset | none | 0 offences (gate netlist, Icarus) | own check, signoff-5's netlist | met |
| utilization (cells, taps, macros over core) | 53% | 52.0% (band 51% to 55%) | own utilization report, signoff-5 | met |
| outline | 2:1, die at most 34,722 um2 | 263.52 x 131.76 um, 34,721 um2 | signoff-5 | met |
| cells | 68,950 to 72,087 at synthesis (four streams) | 68,950 at synthesis, 80,143 in the final block without fill | signoff-5 | met |
| SLVT share | at most 25% of cells | 1.6% of cells (2.2% of cell area) | own utilization report, signoff-5 | met |
| hold buffers | fewer than 1,000 | 870 (the 136 lane delay buffers are counted apart) | signoff-5 (flow report) | met |
| hand-off views | checked, models never optimistic | LEF, GDS and both resolved SDCs pass; the max and min timing models of both corners agree with the derated block within 0.01 ps at every interface (5 ps pessimism allowed); with an INVx1 at every data input they read at most 4.1 ps better (bound 5 ps), against 9.3 ps at the AHB pins of release 1.1 | `make check-views` on signoff-5's database, views-3 | met |

Open items:

- The routed ECO that inserts cells and reroutes only the nets it touched
  (eco-2) works on the flow's small test design but did not converge on the
  block. Release 1.2 needed only flavour swaps after routing: 13 lane flops
  and two lane clock leaves for `scan_en` in `shift` (signoff-5).
- The timing models hold one value per arc, taken with the budget's BUFx2
  driver. Behind an INVx1 they read up to 4.1 ps better than the block
  (timestamp inputs, slow corner), because the block's port buffers slow
  with the input transition; arcs indexed by transition would remove it.
- Margins are thin: `func` setup +1.2 ps, hold +4.0 ps, `shift` setup
  +3.8 ps after the ECO's swaps.

RTL freeze holds: an RTL change needs a reason from a report, a review or a
failing test, named in its commit. No RTL changed since the freeze.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
its sign-off; only `SIGNOFF PASS` from it counts as signed off. It also uses
Verilator 5, Icarus Verilog 13 (the reset and scan simulations), Yosys with
`read_slang` and ABC (the mutant proofs), OpenROAD and OpenSTA,
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, KLayout and
Python 3 with NumPy (the estimate fit). No item stands open as a fault of
the command itself. The project's own checks cover what the command does
not measure: the scan flush through every chain and lockup, the proof that
every SE pin hangs on `scan_en` through buffers only, the four-state reset
run, cclk skew and insertion, the per-lane capture window, utilization and
the SLVT share, the floorplan rules, and the hand-off views.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: cases, bench, mutants, coverage, assertion runs and mutant proofs beside synthesis to global placement, the flow checks and the early sign-off on that placement |
| `make bench` | `signoff run --only lock,design,bench` |
| `make assertions` | the bench built with Verilator `--assert` and the latency checker, on every case, and two inputs that must fail |
| `make formal` | mutant 90 proved equivalent from a zero start, mutant 99 shown to differ, and a bad input that must give a counterexample |
| `make lint` | Verilator lint of the RTL |
| `make cases` | writes `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the flow's stages, each saving its database in `build/flow/` |
| `make gpl` | global placement and scan stitching alone (`3_gpl.odb`), which CI checks; `CHECK_STAGE=place` points `check-flow` and `early` at the legalized placement |
| `make check-reset-x`, `check-scan-flush`, `check-scan-enable` | the four-state reset run, the scan flush, and the proof that every SE pin hangs on `scan_en` through buffers only |
| `make clock-report`, `lane-reports`, `utilization-report` | the own reports on a database (`ODB=`, `SPEF_SLOW=` a SPEF, `extract` or `grt`) |
| `make lane-reports-grt`, `lane-report-cases` | the lane reports on the global-route database with the fitted RC; the lane report on two bad databases (a buffer added to a lane path, a port buffer resized), which must fail |
| `make signoff` | rebuilds release 1.2's block and release 1.3's ECO to GDS, runs the whole sign-off of each (`signoff/galatea_msr.toml`, `signoff/galatea_msr_eco.toml`) and then every own check on each database (`SIGNOFF_ARGS=--record` records them) |
| `make eco-src`, `eco-synth` | applies `eco/*.patch` to a copy of the RTL, model, bench and cases in `build/eco/src`, and synthesizes the patched RTL |
| `make eco`, `eco-route`, `eco-final`, `eco-gds`, `eco-views` | the ECO of release 1.3 on release 1.2's routed database: the logic change and its placement, the routing passes, extraction and timing of both modes, GDS and the hand-off views, all in `build/eco/flow/` under the flow's file names |
| `make bench-eco`, `check-cases-eco`, `assertions-eco` | release 1.3's bench through the command, its cases against its generator, and its assertion runs |
| `make check-eco-equiv` | the RS decoders' registers of the ECO's layout and of the patched RTL's synthesis compared by BDD, after a self-test on a changed gate |
| `make views`, `check-views` | the hand-off views in `build/flow/views/` (a max and a min timing model per corner, abstract LEF, GDS, netlist, SPEF, resolved SDCs) and their checks, the models with the budget's driver and with an INVx1; `check-model-cases` runs the model check on four bad models |
| `make lane-report-doc` | writes `doc/lane_report.rst` from the lane reports at both corners |

`scripts/lane_paths.tcl` times each lane data path pin by pin (cells, wire,
data and clock arrival, setup and hold, in either mode), and
`scripts/lane_paths_summary.py` compares a global-route reading with an
extracted one (run records lane-1 and signoff-5).

The global-route stage reads `flow/grt_rc.tcl`, a layer RC fitted to the
extracted routes of a routed block. `scripts/rc_correlation.py` writes the
per-net and per-pin figures of a database (estimated or extracted, one
corner a session) and `scripts/rc_fit.py` fits and writes the file
(run record rc-1). The routed ECO of `flow/eco_route.tcl` (eco-2) is not
part of the build.

`make ci` runs its two groups side by side: the flow group (synthesis,
floorplan, global placement with scan stitching, the floorplan check and
the early sign-off on that placement) and the cases, bench, mutants,
coverage, assertion runs and mutant proofs. On a clean clone of ab9b5b7
with an empty HOME, `.ci/run` passed in 17 min 34 s while the clean build
of signoff-5 ran its clock-tree and global-route stages beside it: global
placement with scan stitching took 11 minutes, and the mutant proof about
5 minutes inside the RTL group. A clean clone of 5dc10ff passed in
26 min 10 s beside the release sign-off run (global placement 18 minutes). On e89f7ce, on an idle machine, it had
taken 35 min 56 s, 25 minutes of it in global placement; the two runs were
not repeated to find the cause of the difference.
`build/` holds everything that is built, and each stage reruns only when
the content of its inputs changes. Detailed routing takes 27 to 60 minutes on
14 threads (31 GB), depending on what runs beside it, and the full sign-off about 23
minutes on 8 jobs.
