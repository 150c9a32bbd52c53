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

Release 1.5 is release 1.3's function, with the counter clear, and four
faults of the RTL mended (run tests-5): a link word that fails its check no
longer reaches the streams, a packet that fits right behind a truncated one
is no longer dropped, one to three symbols beyond the last code word set
the overlong flag, and a core reset no longer changes the access response
while the AHB side samples it. `rtl/` and `model/` hold it. Corner cases
of each fault (`tests/cases/corner`, `tests/cases/g1250_corner`) fail on
the RTL before the mend and pass on it, and a response check in the
assertion runs fails if the response changes between the acknowledge and
the AHB side's decision.

Release 1.5 is built in full at both core clocks by one flow, on release
1.2's die (263.52 x 131.76 um, given). The grade's sign-off finds its
ports, pins, pin order and outline equal to the block's floorplan:

- the 1.25 GHz grade, run g1250-3: **SIGNOFF PASS, 29 checks**
  (`signoff/galatea_msr_1250.toml`, recorded), with `func` setup +2.8 ps,
  hold +5.1 ps and `shift` setup +186.8 ps at worst. Every own check, the
  router's check and the hand-off views' checks pass on its database, and
  its release run (`make grade-release`) gave **SIGNOFF PASS, 30 checks**,
  the record check among them.
- the 1.125 GHz block, run signoff-7: **SIGNOFF PASS, 28 checks**
  (`signoff/galatea_msr.toml`, recorded), with `func` setup +3.5 ps, hold
  +4.9 ps and `shift` setup +180.2 ps at worst. Every own check and the
  hand-off views' checks pass on its database. Its build takes the
  grade's shift session and cuts the long scan input links
  (`flow/scan_in_links.tcl`), without which it missed shift setup by
  112.9 ps and a scan input link by 42.2 ps at global route. Its release
  run (`make release`) gave **SIGNOFF PASS, 29 checks**, the record check
  among them.

The comments of `constraints/galatea_msr_1250_func.sdc`,
`grade/floorplan.tcl` and `grade/shift.tcl` were brought up to date after
these runs; no command changed, but their stage hashes did, so `make`
builds both again from synthesis. Releases 1.2, 1.3 and 1.4 carry the four
faults. The 1.125 GHz block of
release 1.2, its ECO (release 1.3) and the grade of release 1.4 are built
by commit 1fab730, and their records stay in `runs/`.

| target | specification | 1.125 GHz block (signoff-7) | 1.25 GHz grade (g1250-3) | state |
| --- | --- | --- | --- | --- |
| link words per core cycle, sustained | at least 0.55 (0.495 at 800 ps) | 0.5555 | 0.4998 | met |
| testbench runs, RTL and netlists | all pass | 12 of 12, and merges and the four corner runs as extra runs; gate simulation 24 of 24 | 12 of 12, and merges, the two stress runs and the four corner runs as extra runs; gate simulation 24 of 24 | met |
| RTL assertions, latency bound, response check | no failure | 13 of 13 cases and both bad inputs (`make assertions`); corner cases of both clocks and the 13 cases with the response check (`make assertions-corner`) | 13 of 13 at 800 ps and both stress cases (`make assertions-1250`) | met |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 (96.7% by the main bench), 17 of 20 with the extra runs (80% by the main bench) | 29 of 30, 17 of 20 with the extra runs; 28 of 30 (93.3%) and 15 of 20 (75%) by the main bench | met |
| RTL coverage, lines and branches | 90% each | 99.3%, 98.7% (98.7%, 98.4% by the main bench) | 99.2%, 98.5% (98.7%, 98.4% by the main bench) | met |
| setup, `func` and `shift`, SS/TT/FF, extracted, 5% OCV | no violation | worst +3.5 ps (`func`, SS), +180.2 ps (`shift`, SS) | worst +2.8 ps (`func`, SS), +186.8 ps (`shift`, SS) | met |
| hold, both modes, every corner | no violation | worst +4.9 ps (`func` and `shift`, FF) | worst +5.1 ps (`shift`, FF) | met |
| slew, capacitance | Liberty's limits | met (worst slew 313.4 ps against 320 ps) | met (worst slew 311.8 ps against 320 ps) | met |
| static IR drop | 2.5% per rail | 2.06% (VDD), 1.92% (VSS) at 224.1 mW | 2.23% (VDD), 2.03% (VSS) at 240.9 mW | met |
| DRC, LVS, routing, antennas | clean | clean (antennas: no rules in the kit) | clean (antennas: no rules in the kit) | met |
| equivalence, RTL match | proved | proved, with `scan_en` at 0 | proved, with `scan_en` at 0 | met |
| crossings, structure | every crossing and unused structure listed | all listed, five lockup latches among them | all listed | met |
| cclk skew, insertion (slow corner) | 80 ps, 350 ps | skew 45.8 ps, insertion 317.2 ps | skew 49.2 ps, insertion 314.2 ps | met |
| lclk insertion, capture spread | 120 ps, 40 ps | slow: insertion 107.3 to 112.1 ps, spread 13.0 to 14.3 ps; fast: spread 6.2 to 7.7 ps (`doc/lane_report.rst`) | slow: insertion 108.1 to 114.8 ps, spread 12.1 to 15.9 ps; fast: spread 6.1 to 8.7 ps | met |
| lane data paths as designed | port buffer and two delay buffers on each of 68 pins | 68 of 68 in both lane reports | 68 of 68 in both lane reports | met |
| scan flush, every chain | each pattern out | 8 of 8 chains, 12,842 flops, 5 lockup latches | 8 of 8 chains, 12,842 flops, 5 lockup latches | met |
| every SE pin on `scan_en` through buffers | proved | 12,842 SE pins, self-test caught 3 of 3 bad netlists | 12,842 SE pins, self-test caught 3 of 3 bad netlists | met |
| no control output unknown after reset | none | 0 offences (gate netlist, Icarus) | 0 offences | met |
| utilization (cells, taps, macros over core) | 53% | 52.2% (band 51% to 55%) | 52.2% (band 51% to 55%) | met |
| outline | 2:1, die at most 34,722 um2 | 263.52 x 131.76 um, 34,721 um2 (given) | the same | met |
| cells | 68,950 to 72,087 at synthesis (four streams) | 69,255 at synthesis, 80,396 in the final block | 69,255 at synthesis, 80,391 in the final block | met |
| SLVT share | at most 25% of cells | 1.7% of cells | 2.1% of cells | met |
| hold buffers | fewer than 1,000 | 773 | 748 | met |
| hand-off views | checked, models never optimistic | LEF, GDS, both SDCs and the four model checks pass; with an INVx1 driver the models read up to 3.2 ps better than the block | the same; up to 4.1 ps better with an INVx1 driver | met |

Open items:

- Margins are thin: `func` setup +3.5 ps (block) and +2.8 ps (grade), hold
  +4.9 ps and +5.1 ps.
- The grade's mutants by its own bench: 28 of 30 and 15 of 20, one fewer
  than the block in each (`signoff/pending`). Mutants 14 (the pixel
  credit's held count, in the copy for stream 1) and 97 (the packet
  buffer's load condition) are caught only by the stress runs, which the
  command's limit of twelve runs keeps out of the main bench. Mutant 14 is
  caught only with the core slowed to 888.8 ps; no 800 ps stimulus within
  the specification was found for it (tests-4).
- The timing models hold one value per arc, taken with the budget's BUFx2
  driver. Behind an INVx1 they read up to 3.2 ps (block) and 4.1 ps
  (grade) better than the block at the timestamp inputs, because the
  block's port buffers slow with the input transition.
- The corner cases leave a word that fails the lane count check uncovered
  (the model has no count check), `fitafter` reaches its fault only with
  the core slowed to 3.2 ns for eight lane words and `answerreset` only
  with `cclk` at 400 to 500 ps, and `fitafter`'s reach was shown by a probe
  run that CI does not repeat (tests-5).
- The locked bench holds core-side accesses to 10 `hclk` cycles with the
  functional clocks, looser than the interface's bound of 8.
- The router's own check on the grade (`make router-check`) finds 908
  markers on each routed stage, the final one included, none of them
  confirmed on a small box (g1250-3). It was not run on the block.
- The routed ECO trial (eco-trial-1) was made on release
  1.4's database and not repeated on g1250-3.

RTL freeze holds: an RTL change needs a reason from a report, a review or a
failing test, named in its commit. The four mends of release 1.5 came from
failing cases (tests-5).

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
its sign-off; only `SIGNOFF PASS` from it counts as signed off. It also uses
Verilator 5, Icarus Verilog 13 (the reset and scan simulations), Yosys with
`read_slang` and ABC (the mutant proofs), OpenROAD and OpenSTA,
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, KLayout and
Python 3 with NumPy (the estimate fit). The project's own checks cover what
the command does not measure: the scan flush through every chain and
lockup, the proof that every SE pin hangs on `scan_en` through buffers
only, the four-state reset run, cclk skew and insertion, the per-lane
capture window, utilization and the SLVT share, the floorplan rules, the
hand-off views, the response check across a core reset, and for the grade
the router's own check on each routed stage with every marker confirmed on
a small box (`make router-check`).

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: cases, bench of both configurations, mutants, coverage, assertion runs, corner cases and mutant proofs beside synthesis to global placement, the flow checks and the early sign-off on that placement |
| `make src` | the release's bench, generator and cases in `build/src`: the locked files of `tb/` and `tests/` with `eco/tb.patch` and `eco/tests.patch` applied |
| `make bench` | `signoff run --only lock,design,bench` on the block's configuration |
| `make assertions` | the bench built with Verilator `--assert` and the latency checker, on every case of the release, and two inputs that must fail |
| `make cases-corner`, `check-cases-corner`, `assertions-corner` | the corner cases of both clocks (`tests/gen_corner_cases.py`), their check against the generator, and their assertion runs with the response check (`tb/msr_response_check.sv`), which must fail on an injected change |
| `make formal` | mutant 90 proved equivalent from a zero start, mutant 99 shown to differ, and a bad input that must give a counterexample |
| `make lint` | Verilator lint of the RTL |
| `make cases`, `check-cases` | writes the release's cases from the reference model into `build/cases`; checks the copy in `build/src` against them |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the block's flow stages, each saving its database in `build/flow/` |
| `make gpl` | global placement and scan stitching alone (`3_gpl.odb`), which CI checks; `CHECK_STAGE=place` points `check-flow` and `early` at the legalized placement |
| `make check-reset-x`, `check-scan-flush`, `check-scan-enable` | the four-state reset run, the scan flush, and the proof that every SE pin hangs on `scan_en` through buffers only |
| `make clock-report`, `lane-reports`, `utilization-report` | the own reports on a database (`ODB=`, `SPEF_SLOW=` a SPEF, `extract` or `grt`) |
| `make lane-reports-grt`, `lane-report-cases` | the lane reports on the global-route database with the fitted RC; the lane report on two bad databases (a buffer added to a lane path, a port buffer resized), which must fail |
| `make signoff` | builds the block to GDS, runs its whole sign-off (`signoff/galatea_msr.toml`), every own check and its hand-off views with their checks, then the same for the grade (`SIGNOFF_ARGS=--record` records them) |
| `make release`, `grade-release` | the release run of the block and of the grade, on a build that `make signoff` has made |
| `make grade-gds`, `grade-STAGE` | the 1.25 GHz grade in `build/g1250/`, with the grade's synthesis, SDC and flow steps |
| `make signoff-grade` | the grade's sign-off with every own check, the router's check and its hand-off views |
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
(run record rc-1).

Release 1.3's functional ECO on release 1.2's routed block (`eco/eco.mk`,
`eco/*.tcl`, `eco/route.sh`, `eco/rtl.patch`, `eco/model.patch`,
`signoff/galatea_msr_eco.toml`, `flow/eco_route.tcl`,
`scripts/check_eco_equiv.py`, `scripts/check_eco_wires.py`,
`scripts/eco_synth_names.py`) is no longer part of the build or CI, since
rtl/ now holds that function and both clocks are built in full. These files
run at commit 1fab730, where `make signoff` rebuilds release 1.2, its ECO
and release 1.4. `eco/tb.patch` and `eco/tests.patch` stay in use by
`make src`.

`make ci` runs its two groups side by side: the flow group (synthesis,
floorplan, global placement with scan stitching, the floorplan check and
the early sign-off on that placement) and the cases, bench, mutants,
coverage, assertion runs and mutant proofs. A clean clone of d577f37 with
an empty HOME passed `.ci/run` in 24 min 57 s, beside the grade's router
check and the block's release run.
`build/` holds everything that is built, and each stage reruns only when
the content of its inputs changes. Detailed routing takes 27 to 60 minutes
on 14 threads (31 GB), depending on what runs beside it, and the whole
sign-off of one configuration about 70 minutes on 8 jobs.
