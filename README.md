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

Release 1.1 is the routed block of the clean-checkout run signoff-4. Its
recorded sign-off gives SIGNOFF PASS (28 checks pass, none open), and the
release run on the same database (`signoff run --release`, which allows
nothing open) gives SIGNOFF PASS with 29 checks, the record check against
the recorded run among them. Every own check passes but one: the capture
spread of lane 3 at the slow corner is 52.8 ps against 40 ps (listed below
and in `signoff/pending`). The design is therefore not yet signed off,
since that needs every own check to pass as well.

The run began in a new checkout beside the locked limits, so that the lock
check ran, with an empty build folder. It built f7aaa16 to detailed
routing (the database that rc-1 measured), then 95f2fb2 for global and
detailed routing, and b95bb84 for the ECO, GDS, the recorded sign-off and
the release run; each stage kept its database while its inputs' content
stayed the same. Figures below name the run that made them, and
`runs/runs.rst` lists every run.

| target | specification | measured | run | state |
| --- | --- | --- | --- | --- |
| link words per core cycle, sustained | at least 0.55 | 0.5555 | signoff-4 (bench) | met |
| testbench runs, RTL and netlists | all pass | 12 of 12 on RTL and the merges run; gate simulation 24 of 24 | signoff-4 | met |
| RTL assertions and latency bound | no failure | 13 of 13 cases, 19 of 21 assertions compiled in | `make assertions`, tests-2 | met |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 with the merges run (16 of 20 by the main bench, which binds at a release) | signoff-4 | met |
| RTL coverage, lines and branches | 90% each | 98.5%, 98.1% | signoff-4 | met |
| setup, `func` and `shift`, SS/TT/FF, extracted, 5% OCV | no violation | worst +2.3 ps (`func`, SS) and +3.2 ps (`shift`, SS) | signoff-4 | met |
| hold, both modes, every corner | no violation | worst +3.9 ps (FF, both modes) | signoff-4 | met |
| slew, capacitance | Liberty's limits | worst slew 318.3 ps against 320 (SS); capacitance met | signoff-4 | met |
| static IR drop | 2.5% per rail | 2.05% (VDD), 1.91% (VSS) at 224 mW | signoff-4 | met |
| DRC, LVS, routing, antennas | clean | clean (antennas: no rules in the kit) | signoff-4 | met |
| equivalence, RTL match | proved | proved, with `scan_en` at 0 | signoff-4 | met |
| crossings, structure | every crossing and unused structure listed | all listed, five lockup latches among them | signoff-4 | met |
| cclk skew, insertion (slow corner) | 80 ps, 350 ps | skew 55.4 ps, insertion 328.8 ps (mean register 286.0 ps) | own clock report, signoff-4's database | met |
| lclk insertion, capture spread | 120 ps, 40 ps | slow corner: insertion 110.5 to 114.7 ps, spread 12.2 to 35.7 ps in lanes 0 to 2 and 52.8 ps in lane 3, pin slack at least 333.3 ps setup and 57.9 ps hold; fast corner: insertion 68.5 to 71.2 ps, spread 7.0 to 26.4 ps | own lane reports, signoff-4's database | open (lane 3) |
| scan flush, every chain | each pattern out | 8 of 8 chains, 12,839 flops, 5 lockup latches | own check, signoff-4's database | met |
| every SE pin on `scan_en` through buffers | proved | 12,839 SE pins, self-test caught 3 of 3 bad netlists | own check, signoff-4's netlist | met |
| no control output unknown after reset | none | 0 offences (gate netlist, Icarus) | own check, signoff-4's netlist | met |
| utilization (cells, taps, macros over core) | 53% | 52.0% (band 51% to 55%) | own utilization report, signoff-4 | met |
| outline | 2:1, die at most 34,722 um2 | 263.52 x 131.76 um, 34,721 um2 | signoff-4 | met |
| cells | 68,950 to 72,087 at synthesis (four streams) | 68,950 at synthesis, 80,111 in the final block without fill | signoff-4 | met |
| SLVT share | at most 25% of cells | 1.6% of cells (2.2% of cell area) | own utilization report, signoff-4 | met |
| hold buffers | fewer than 1,000 | 987 | signoff-4 (flow report) | met |
| hand-off views | checked, models never optimistic | LEF, GDS and both resolved SDCs pass; the max and min timing models of both corners agree with the derated block within 0.01 ps at every interface (5 ps pessimism allowed); four bad models fail (views-2) | `make check-views` on signoff-4's database, views-2 | met |

Open items:

- Lane 3 capture spread (own lane report, row `lane_spread` in
  `signoff/pending`): 52.8 ps at the slow corner against 40 ps. The
  shift-mode hold pass at the fast corner in global routing put a second
  hold buffer on five of lane 3's data pins, about 20 ps each, which the
  specification's clock section rules out for lane data pins. Setup and
  hold at every capture flop still hold by at least 333 ps and 58 ps. The
  fix is to keep the lane data nets out of the global-route hold passes. It
  needs the flow rerun from global routing and was not run.
- The routed ECO that inserts cells and reroutes only the nets it touched
  (eco-2) works on the flow's small test design but did not converge on the
  block. Release 1.1 needed only flavour swaps after routing.
- The timing models equal the block only at the budget's boundary (BUFx2
  driver, 4 fF load); with other drivers they read up to 9.3 ps better at the
  AHB pins (views-2). The integration notes give the margin.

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
| `make clock-report`, `lane-reports`, `utilization-report` | the own reports on a database (`ODB=`, `SPEF_SLOW=` a SPEF or `extract`) |
| `make signoff` | rebuilds the block to GDS, runs the whole sign-off and then every own check (`SIGNOFF_ARGS=--record` records it) |
| `make views`, `check-views` | the hand-off views in `build/flow/views/` (a max and a min timing model per corner, abstract LEF, GDS, netlist, SPEF, resolved SDCs) and their checks; `check-model-cases` runs the model check on four bad models |
| `make lane-report-doc` | writes `doc/lane_report.rst` from the lane reports at both corners |

The global-route stage reads `flow/grt_rc.tcl`, a layer RC fitted to the
extracted routes of a routed block. `scripts/rc_correlation.py` writes the
per-net and per-pin figures of a database (estimated or extracted, one
corner a session) and `scripts/rc_fit.py` fits and writes the file
(run record rc-1). The routed ECO of `flow/eco_route.tcl` (eco-2) is not
part of the build.

`make ci` runs its two groups side by side: the flow group (synthesis,
floorplan, global placement with scan stitching, the floorplan check and
the early sign-off on that placement) and the cases, bench, mutants,
coverage, assertion runs and mutant proofs. On a clean clone of e89f7ce
with an empty HOME, on an otherwise idle machine, `.ci/run` passed in
35 min 56 s: package install and synthesis 8 min, floorplan 23 s, global
placement with scan stitching 25 min, then the floorplan check and the early
sign-off 2.5 min. The RTL group took about 14 min (the mutant proof 10 min)
inside it. Global placement runs on little more than one core despite its
eight threads, so the 20-minute aim is not met.
`build/` holds everything that is built, and each stage reruns only when
the content of its inputs changes. Detailed routing takes about an hour on
14 threads (31 GB) beside other runs, and the full sign-off about 23
minutes on 8 jobs.
