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

The design is not signed off. Release 1.0 is the routed block of the
clean-checkout run signoff-3 (commits 068f3d3 to 926561b for the build,
0cb3ec1 for the recorded sign-off), with its misses listed below. The
recorded sign-off gives SIGNOFF OPEN (25 checks pass): every check passes but slack
(hold, by at most 2.3 ps on four endpoints) and electrical (140 pins over
the slew limit at the slow corner), both on their rows in
`signoff/pending`. The release run (`signoff run --release` on the same database, which
allows nothing open) gives SIGNOFF FAIL on the same two checks, so release
1.0 ships with these misses.
Figures below name the run that made them; `runs/runs.rst` lists every run.

| target | specification | measured | run | state |
| --- | --- | --- | --- | --- |
| link words per core cycle, sustained | at least 0.55 | 0.5555 | signoff-3 (bench) | met |
| testbench runs, RTL and netlists | all pass | 12 of 12 on RTL; gate simulation 24 of 24 | signoff-3 | met |
| RTL assertions and latency bound | no failure | 12 of 12 cases, 19 of 21 assertions compiled in | `make assertions`, tests-1 | met |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | signoff-3 | met |
| RTL coverage, lines and branches | 90% each | 98.5%, 98.1% | signoff-3 | met |
| setup, `func` and `shift`, SS/TT/FF, extracted, 5% OCV | no violation | worst +0.5 ps (`func`, SS) | signoff-3 | met |
| hold, both modes, every corner | no violation | -1.4 ps at FF (both modes) and -2.3 ps in `shift` at SS, two endpoints each | signoff-3 | open |
| slew, capacitance | Liberty's limits | 140 pins over the slew limit at SS (worst 392 ps against 320); capacitance met | signoff-3 | open |
| static IR drop | 2.5% per rail | 2.09% (VDD), 1.91% (VSS) at 224 mW | signoff-3 | met |
| DRC, LVS, routing, antennas | clean | clean (antennas: no rules in the kit) | signoff-3 | met |
| equivalence, RTL match | proved | proved, with `scan_en` at 0 | signoff-3 | met |
| crossings, structure | every crossing and unused structure listed | all listed, five lockup latches among them | signoff-3 | met |
| cclk skew, insertion (slow corner) | 80 ps, 350 ps | skew 57.9 ps, insertion 331.0 ps (mean register 286.5 ps; macros lead by 70.5 to 117.2 ps) | own clock report, signoff-3's database | met |
| lclk insertion, capture spread | 120 ps, 40 ps | slow corner: insertion 110.9 to 113.5 ps, spread 11.2 to 35.7 ps, pin slack at least 350.6 ps setup and 58.3 ps hold; fast corner: insertion 69.0 to 70.8 ps, spread 5.7 to 18.8 ps | own lane reports, signoff-3's database | met |
| scan flush, every chain | each pattern out | 8 of 8 chains, 12,839 flops, 5 lockup latches | own check, signoff-3's database | met |
| every SE pin on `scan_en` through buffers | proved | 12,839 SE pins, self-test caught 3 of 3 bad netlists | own check, signoff-3's netlist | met |
| no control output unknown after reset | none | 0 offences (gate netlist, Icarus) | own check, signoff-3's netlist | met |
| utilization (cells, taps, macros over core) | 53% | 51.8% (band 51% to 55%) | own utilization report, signoff-3 | met |
| outline | 2:1, die at most 34,722 um2 | 263.52 x 131.76 um, 34,721 um2 | signoff-3 | met |
| cells | 68,950 to 72,087 at synthesis (four streams) | 68,950 at synthesis, 73,632 placed | signoff-3 | met |
| SLVT share | at most 25% of cells | 1.7% of cells (2.2% of cell area) | own utilization report | met |
| hold buffers | fewer than 1,000 | 942 | signoff-3 (flow report) | met |
| hand-off views | checked | LEF, GDS and SDCs pass; the timing models miss the 5 ps tolerance on east hold and AHB (up to 13 ps) | `make check-views` on signoff-3's database | open |

Open items, each on its row in `signoff/pending`:

- Hold: four endpoints miss by 1.4 to 2.3 ps (a data link into a clock
  gate's branch of the unpacker at the fast corner, in both modes, and
  `scan_en` into two SE pins in `shift` at the slow corner). The flow kept 10 ps of hold margin on
  global-route parasitics, which the extracted routes used up, and the ECO
  on the routed block only swaps cells to a faster flavour and adds no
  buffer.
- Slew: 140 pins at the slow corner, driven by flops (LVT by rule), kit
  cells, ports or cells already in SLVT, which the flavour swaps of the ECO
  cannot help.
- Hand-off timing models (own check, `view_models`): at the east and AHB
  ports they read up to 13 ps better than the block, mostly at hold,
  against the check's 5 ps tolerance. The integration notes give the margin
  the chip must keep.

RTL freeze holds: an RTL change needs a reason from a report, a review or a
failing test, named in its commit. No RTL changed since the freeze.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
its sign-off; only `SIGNOFF PASS` from it counts as signed off. It also uses
Verilator 5, Icarus Verilog 13 (the reset and scan simulations), Yosys with
`read_slang`, OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`
with the ASAP7 platform, KLayout and Python 3. No item stands open as a
fault of the command itself. The project's own checks cover what the
command does not measure: the scan flush through every chain and lockup,
the proof that every SE pin hangs on `scan_en` through buffers only, the
four-state reset run, cclk skew and insertion, the per-lane capture window,
utilization and the SLVT share, the floorplan rules, and the hand-off views.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: cases, bench, mutants, coverage and assertion runs beside synthesis to global placement, the flow checks and the early sign-off |
| `make bench` | `signoff run --only lock,design,bench` |
| `make assertions` | the bench built with Verilator `--assert` and the latency checker, on every case, and two inputs that must fail |
| `make lint` | Verilator lint of the RTL |
| `make cases` | writes `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the flow's stages, each saving its database in `build/flow/` |
| `make check-reset-x`, `check-scan-flush`, `check-scan-enable` | the four-state reset run, the scan flush, and the proof that every SE pin hangs on `scan_en` through buffers only |
| `make clock-report`, `lane-reports`, `utilization-report` | the own reports on a database (`ODB=`, `SPEF_SLOW=` a SPEF or `extract`) |
| `make signoff` | rebuilds the block to GDS, runs the whole sign-off and then every own check (`SIGNOFF_ARGS=--record` records it) |
| `make views`, `check-views` | the hand-off views in `build/flow/views/` (timing models per corner, abstract LEF, GDS, netlist, SPEF, resolved SDCs) and their checks |
| `make lane-report-doc` | writes `doc/lane_report.rst` from the lane reports at both corners |

`make ci` runs its two groups side by side. On a clean checkout of 128cf15
it passed in 38 min 25 s, run at low priority beside the sign-off of
signoff-3, which had the cores; the run of 068f3d3 before it took 31 min
beside that run's placement. The flow group (synthesis 3 min, placement
about 20 min, then the floorplan check and the early sign-off) is the
longer one, and the cases, bench, coverage, mutants and assertion runs
(about 7 min) finish inside it. It has not been timed on an idle machine.
`build/` holds everything that is built, and each stage reruns only when
the content of its inputs changes. Detailed routing takes about 43 minutes
on 14 threads (31 GB) and the full sign-off about 30 minutes on 8 jobs.
