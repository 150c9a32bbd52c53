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

Release 1.3 adds `COUNTER_CLEAR` at `0x10C`, a write-only register that
clears the alignment losses, the symbol errors and the event drops during
a capture without a reset (`doc/interface.rst`, Counter clear). It is made
as a functional ECO on release 1.2's routed database, which stays frozen
and rebuildable: the RTL, model, bench and cases change only through
`eco/*.patch`, and `eco/` holds the gate change, its placement and routing
passes. Run signoff-6 rebuilt release 1.2 from a clean checkout with an
empty build folder (its final netlist equal to signoff-5's) and the ECO on
it. `make signoff SIGNOFF_ARGS=--record` at 4b0f2cb gave:

- release 1.2 (`signoff/galatea_msr.toml`): SIGNOFF PASS, 28 checks, and
  every own check passing. The block stays signed off.
- release 1.3 (`signoff/galatea_msr_eco.toml`): SIGNOFF FAIL in that run,
  on coverage and mutants as well as the open items below, because the
  command took the two plusargs of the ECO's merges run as two runs, one of
  them on release 1.2's cases. With the run's arguments joined (16fa150),
  the ECO's sign-off on the same database, recorded, gave **SIGNOFF OPEN,
  27 checks passed, open: equiv, goals**. Every own check passes on the
  ECO's database, and its hand-off views pass their checks.
- The two open items stand in `signoff/pending`. The command's equivalence
  check leaves 9 RS decoder registers undecided, because the patched RTL's
  synthesis maps their exclusive-OR trees differently (a fault of the
  command at its SAT limit; `make check-eco-equiv` proves all 246 RS
  decoder registers equal with BDDs). The routing pass that keeps the
  untouched wires never ended on this block (DRT-1231 on untouched pins,
  run eco-3), so the ECO is routed by its fallback and reroutes 38,947 nets
  against a goal of 1,678.
- The release run of release 1.3 (`signoff run --release`, which allows
  nothing open) gives SIGNOFF FAIL with 28 checks passed, the record check
  among them, and failed on exactly those two items, equiv and goals.

Release 1.3 is therefore not signed off. Release 1.2, run signoff-5 and
again signoff-6, is the signed-off block at 1.125 GHz, and the README's figures for it
stand in the first measured column.

Release 1.4 is the 1.25 GHz grade: `cclk` at 800 ps in `func`, with
release 1.3's function on release 1.2's footprint. `make grade-gds` builds
it with release 1.2's flow and the grade's own steps (`grade/`): a
synthesis at 800 ps, the die taken as given, its own SDC
(`constraints/galatea_msr_1250_func.sdc`), a `scan_en` branch of its own
for the lanes' falling-edge flops, and a split of the clock leaves whose
slew would exceed the limit. Its cases are `tests/cases/g1250/`, generated
at 800 ps, with two stress cases of its own in `tests/cases/g1250_stress/`
(run tests-4). Run g1250-2 built it from an empty build folder, and a clean
clone of b2ffd89 signed that build off with `--record`: **SIGNOFF PASS,
29 checks**, with `func` setup +2.4 ps, hold +5.3 ps and `shift` setup
+187.2 ps at worst, 813 hold buffers, 2.5% SLVT and the frozen check
passing on release 1.2's ports, pins, pin order and outline. Every own
check passes on the grade's database, and its hand-off views pass their
checks. The release run, `signoff run signoff/galatea_msr_1250.toml
--release` on the same build from the clone at a89002a (the recorded
figures committed), gave **SIGNOFF PASS, 30 checks**, the record check
among them, and again at da07f80, with the stress runs in the
configuration (run tests-4). Release 1.4 is signed off by the command.

One target of release 1.4 is met only in part. Mutants 14 and 97, which
release 1.3's cases catch at 888.8 ps, survived the grade's 800 ps cases.
Two stress cases now catch them (run tests-4): `turns` at 800 ps, and
`credit`, which slows the core to 888.8 ps on purpose because at 800 ps a
full link leaves the pixel credit all but idle. With them the grade
catches 29 of 30 and 17 of 20, as release 1.3 does. The command allows
twelve runs in a design's own bench and release 1.3's cases fill them, so
the stress cases run beside `merges` as extra runs, which a release does
not count: by its own bench the grade catches 28 of 30 and 15 of 20,
against release 1.3's 29 of 30 and 16 of 20 (an own row in
`signoff/pending`). The router's own check (`check_drc`) gives the same 905 markers on every
routed stage of the grade, the router's output included, and none of them
comes back on a small box around it. They lie on the check's own region
edges, so the final database passes the confirmed check (run record
router-check-1). A routed ECO of 24 buffers on the final database, every
net free, routed clean in five iterations and 37 minutes and changed 127
untouched nets, 56 of them clock nets (run eco-trial-1), where release
1.2's database needed the fallback route. `make signoff` runs the grade's sign-off after releases 1.2 and 1.3
(`make signoff-grade`), and `make grade-release` its release run.


| target | specification | release 1.2 (signoff-5, again in signoff-6) | release 1.3 (signoff-6) | release 1.4 (g1250-2) | state |
| --- | --- | --- | --- | --- | --- |
| link words per core cycle, sustained | at least 0.55 | 0.5555 | 0.5555 | 0.4998 (goal at least 0.495) | met |
| testbench runs, RTL and netlists | all pass | 12 of 12 on RTL and the merges run; gate simulation 24 of 24 | 12 of 12 and merges on the patched RTL, bench and cases; gate simulation 24 of 24 | 12 of 12 and merges on the grade's 800 ps cases, and the two stress runs (tests-4); gate simulation 24 of 24 | met |
| RTL assertions and latency bound | no failure | 13 of 13 cases (`make assertions`, tests-2) | 13 of 13 cases (`make assertions-eco`) | 13 of 13 cases at 800 ps and both stress cases (`make assertions-1250`) | met |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 with the merges run (16 of 20 by the main bench) | 29 of 30 (96.7% by the main bench), 17 of 20 in control; no mutant of the draw falls in the new logic, whose faulty copies the bench fails (tests-3) | 29 of 30, 17 of 20 in control with merges and the two stress runs (tests-4); by the main bench 28 of 30 (93.3%) and 15 of 20 (75%), one fewer than release 1.3 in each | met; release 1.4's main bench below release 1.3's |
| RTL coverage, lines and branches | 90% each | 99.1%, 98.5% | 99.3%, 98.7% | 99.2%, 98.5% (tests-4, with the stress runs; 98.7%, 98.4% by the main bench) | met |
| setup, `func` and `shift`, SS/TT/FF, extracted, 5% OCV | no violation | worst +1.2 ps (`func`, SS), +3.8 ps (`shift`, SS) | worst +16.4 ps (`func`, SS), +7.8 ps (`shift`, SS) | worst +2.4 ps (`func`, SS), +187.2 ps (`shift`, SS) | met |
| hold, both modes, every corner | no violation | worst +4.0 ps (FF, both modes) | worst +4.4 ps (FF, both modes) | worst +5.3 ps (FF, both modes) | met |
| slew, capacitance | Liberty's limits | met | met | met (worst slew 313.5 ps against 320 ps) | met |
| static IR drop | 2.5% per rail | 2.05% (VDD), 1.91% (VSS) at 224 mW | 2.05% (VDD), 1.91% (VSS) at 224.1 mW | 2.30% (VDD), 2.02% (VSS) at 240.8 mW | met |
| DRC, LVS, routing, antennas | clean | clean (antennas: no rules in the kit) | clean | clean | met |
| equivalence, RTL match | proved | proved, with `scan_en` at 0 | RTL match proved; equivalence with the patched RTL's synthesis proves every register but 9 RS syndrome registers, left undecided by the command and proved by `make check-eco-equiv` (246 of 246 RS registers, BDD) | proved (RTL match and equivalence, `scan_en` at 0) | open (tool) |
| crossings, structure | every crossing and unused structure listed | all listed, five lockup latches among them | all listed | all listed | met |
| frozen layout (ECO) | placement, clock tree, ports, pins, pin order, outline unchanged | n/a | 0 changes in each; 82 cells added (goal 100), 0 moved (goal 0), 14 resized, 0 removed | ports, pins, pin order, outline equal to release 1.2's floorplan | met |
| nets rerouted (ECO) | at most 1,678 | n/a | 38,947, the ECO routed by its fallback (eco-3) | n/a | missed |
| cclk skew, insertion (slow corner) | 80 ps, 350 ps | skew 55.8 ps, insertion 329.0 ps | skew 56.2 ps, insertion 329.4 ps | skew 45.5 ps, insertion 324.7 ps | met |
| lclk insertion, capture spread | 120 ps, 40 ps | slow: insertion 113.1 to 116.2 ps, spread 12.1, 12.4, 15.0, 16.9 ps; fast: spread 6.2 to 8.3 ps (`doc/lane_report.rst`) | slow: insertion 113.0 to 116.2 ps, spread 13.2, 12.3, 14.8, 17.0 ps, pin slack at least 345.6 ps setup and 74.0 ps hold; fast: spread 6.1 to 8.3 ps | slow: insertion 110.0 to 118.5 ps, spread 12.1 to 15.6 ps; fast: spread 6.9 to 8.5 ps | met |
| lane data paths as designed | port buffer and two delay buffers on each of 68 pins | 68 of 68 in every stage and both lane reports | 68 of 68 in every ECO session and both lane reports | 68 of 68 in both lane reports | met |
| scan flush, every chain | each pattern out | 8 of 8 chains, 12,839 flops, 5 lockup latches | 8 of 8 chains, 12,839 flops, 5 lockup latches | 8 of 8 chains, 12,839 flops, 5 lockup latches | met |
| every SE pin on `scan_en` through buffers | proved | 12,839 SE pins, self-test caught 3 of 3 bad netlists | 12,839 SE pins, self-test caught 3 of 3 | 12,839 SE pins, self-test caught 3 of 3 | met |
| no control output unknown after reset | none | 0 offences (gate netlist, Icarus) | 0 offences | 0 offences | met |
| utilization (cells, taps, macros over core) | 53% | 52.0% (band 51% to 55%) | 52.0% | 52.0% | met |
| outline | 2:1, die at most 34,722 um2 | 263.52 x 131.76 um, 34,721 um2 | unchanged | 263.52 x 131.76 um, release 1.2's | met |
| cells | 68,950 to 72,087 at synthesis (four streams) | 68,950 at synthesis, 80,143 in the final block without fill | 69,081 in the patched RTL's synthesis, 80,225 in the final block | 69,081 at synthesis, 80,167 in the final block | met |
| SLVT share | at most 25% of cells | 1.6% of cells | 1.7% of cells (1,374) | 2.5% of cells | met |
| hold buffers | fewer than 1,000 | 870 (the 136 lane delay buffers apart) | 870 | 813 | met |
| hand-off views | checked, models never optimistic | LEF, GDS, both SDCs and the four model checks pass (views-3) | LEF, GDS, both SDCs and the four model checks pass (`make eco-check-views`) | LEF, GDS, both SDCs and the four model checks pass | met |

Open items:

- Release 1.3's equivalence with the patched RTL's synthesis: 9 registers
  of the RS decoders stay undecided in the command's check (its SAT limit,
  patience 3 and 10 alike), since the new synthesis maps the syndrome
  exclusive-OR trees into other trees. `make check-eco-equiv` proves all
  246 RS decoder registers of the two netlists equal with BDDs and fails a
  changed gate; the RTL match, which compares with the RTL itself, passes.
- Release 1.3's nets rerouted: 38,947 against 1,678. The first routing pass
  keeps every untouched wire, but the router's own check flags the routed
  clock nets against the rails, reroutes over the whole die and stopped
  four times on pins without access points (DRT-1231), far from the change.
  Holding the clock nets gave 1,362 end-of-line markers, and eco-2's held
  nets stalled at 18. The ECO is routed by its fallback (eco-3).
- The timing models hold one value per arc, taken with the budget's BUFx2
  driver. Behind an INVx1 they read up to 4.1 ps better than the block
  (timestamp inputs, slow corner), because the block's port buffers slow
  with the input transition; arcs indexed by transition would remove it.
- Margins are thin: hold +4.0 ps (release 1.2), +4.4 ps (release 1.3) and
  +5.3 ps (release 1.4), `func` setup +1.2 ps in release 1.2 and +2.4 ps
  in release 1.4.
- Release 1.4's mutants by its own bench: 28 of 30 and 15 of 20, one
  fewer than release 1.3 in each. Mutants 14 (the pixel credit's held
  count, in the copy for stream 1) and 97 (the packet buffer's load
  condition) are caught only by the stress runs, which the command's limit
  of twelve runs keeps out of the main bench. Mutant 14 is caught only
  with the core slowed to 888.8 ps; no 800 ps stimulus within the
  specification was found for it (tests-4).
- The router's own check reports 905 markers on every routed stage of
  release 1.4 that a check on a small box does not repeat. A routed ECO
  trial on the grade (eco-trial-1) routed clean, but the router took up
  56 clock nets near and above the edits, so any routed ECO needs the
  clock and lane reports again; the trial's timing was not judged.

RTL freeze holds: an RTL change needs a reason from a report, a review or a
failing test, named in its commit. The RTL in `rtl/` is release 1.2's; the
counter clear of release 1.3 is `eco/rtl.patch`, asked for as a functional
ECO.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
its sign-off; only `SIGNOFF PASS` from it counts as signed off. It also uses
Verilator 5, Icarus Verilog 13 (the reset and scan simulations), Yosys with
`read_slang` and ABC (the mutant proofs), OpenROAD and OpenSTA,
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, KLayout and
Python 3 with NumPy (the estimate fit). One item stands open as a fault of
the command itself: its equivalence check leaves 9 RS decoder registers of
release 1.3 undecided at its SAT limit (`signoff/pending`), and
`make check-eco-equiv`, a BDD comparison of the RS decoders' registers in
the two netlists with a self-test on a changed gate, stands in for it. The
project's own checks cover what the command does not measure: the scan flush through every chain and lockup, the proof that
every SE pin hangs on `scan_en` through buffers only, the four-state reset
run, cclk skew and insertion, the per-lane capture window, utilization and
the SLVT share, the floorplan rules, the hand-off views and, for release 1.4, the
router's own check on each routed stage with every marker confirmed on a
small box (`make router-check`).

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: cases, bench (releases 1.2, 1.3 and the grade), mutants, coverage, assertion runs and mutant proofs beside synthesis to global placement, the flow checks and the early sign-off on that placement |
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
| `make grade-gds`, `grade-STAGE` | the 1.25 GHz grade (release 1.4) in `build/g1250/`, from release 1.3's RTL with the grade's synthesis, floorplan, SDC and flow steps |
| `make signoff-grade`, `grade-release` | the grade's sign-off with every own check, the router's check and its hand-off views; its release run |
| `make grade-eco-trial` | a routed ECO trial of 24 buffers on the grade's final database, counting the untouched nets that the router changes |
| `make bench-1250`, `assertions-1250`, `check-cases-1250`, `check-sdc-1250` | the grade's bench, and its assertion runs on `tests/cases/g1250/` and the stress cases in `tests/cases/g1250_stress/`; the CI checks of both sets of cases against their generators and of its SDC |
| `make cases-1250`, `probe-1250` | writes the grade's cases and stress cases; the probe runs that show what the stress cases reach (store read turns, credit waits, lane FIFO occupancy) |
| `make grade-path-classes CLASS_STAGE=place` | the worst path of each class the grade's plan names, at placement, clock tree, global route or final |
| `make router-check` | the detailed router's own DRC (`check_drc`) in tiles on each routed stage database, each marker confirmed on a small box; fails on a confirmed marker in the final database |
| `make check-router-check ROUTER_CHECK_TEST_DB=...`, `check-router-summary` | the router check's tests on a routed database with planted shapes, and its summary's self-test (CI) |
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
