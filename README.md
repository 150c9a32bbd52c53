# Galatea-MSR

Galatea-MSR is the DisplayPort 2.1 UHBR20 main-link stream reconstructor of a
protocol analyzer. It takes the four descrambled lanes of one captured link,
deskews them, splits the transport packets among up to four streams, corrects
and stores their secondary packets, unpacks their pixels four per cycle,
checks each frame with a CRC, and delays the pixel words so that they reach
the capture memory together with the trigger decision. It is one flat ASAP7
block, `galatea_msr`, at 1.125 GHz, with 24 SRAM macros and a forwarded-clock
lane interface.

![Placed layout](runs/layout.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst` and the
notes for chip integration in `doc/integration.rst`.

## Status

The design is not signed off. The full-size design is routed on M2 to M7
with no router violation, streamed to GDS, and the whole sign-off ran on it
in both modes. The recorded run (signoff-2 in `runs/`) gives SIGNOFF OPEN:
25 checks pass, and electrical, slack and IR drop stay open, each on its
row in `signoff/pending` with its figure and cause. Figures below name the
run that made them; signoff-1 and signoff-2 read the same database.

| target | specification | measured | run | state |
| --- | --- | --- | --- | --- |
| link words per core cycle, sustained | at least 0.55 | 0.5555 | signoff-1 (bench) | met |
| testbench runs, RTL and netlists | all pass | 12 of 12 on RTL; gate simulation 24 of 24 | signoff-1 | met |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 14 of 20 | signoff-1, signoff-2 | met |
| RTL coverage, lines and branches | 90% each | 98.5%, 98.1% | signoff-1 | met |
| setup, `func` and `shift`, SS/TT/FF, extracted, 5% OCV | no violation | `shift` met; `func` -68.6 ps at SS on 15 scan-input links | signoff-1 | open |
| hold, both modes, every corner | no violation | -1.7 ps at FF on four ring macro data pins | signoff-1 | open |
| slew, capacitance | Liberty's limits | 194 pins over at SS, mostly constant nets | signoff-1 | open |
| static IR drop | 2.5% per rail | 4.24% (VSS), 4.20% (VDD) at 223 mW | signoff-1 | open |
| DRC, LVS, routing, antennas | clean | clean (antennas: no rules in the kit) | signoff-1 | met |
| equivalence, RTL match | proved | proved, with `scan_en` at 0 | signoff-1 | met |
| crossings, structure | every crossing and unused structure listed | all listed | signoff-2 | met |
| cclk skew, insertion (slow corner) | 80 ps, 350 ps | 44.7 ps, 371.9 ps | own clock report, signoff-1's database | skew met, insertion open |
| lclk insertion, capture spread | 120 ps, 40 ps | 103 to 112 ps, 14 to 39 ps | own lane report, signoff-1's database | met |
| scan flush, every chain | each pattern out | 8 of 8 chains, 12,839 flops | own check, signoff-1's database | met |
| no control output unknown after reset | none | 0 offences (gate netlist, Icarus) | own check, signoff-1's netlist | met |
| utilization (cells, taps, macros over core) | 53% | 52.9% | signoff-1 | met |
| outline | 2:1 | 263.52 x 131.76 um | signoff-1 | met |
| cells | about 48,000 | 68,950 at synthesis, 77,930 placed | signoff-1 | open |
| SLVT share | at most 25% of cells | 0.6% | own utilization report | met |

RTL freeze is declared from this point on: an RTL change needs a reason from
a report, a review or a failing test, named in its commit. The reports of
the first full pass called for no RTL change. Their misses are in the
clock tree, power grid and ECO scripts.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
its sign-off; only `SIGNOFF PASS` from it counts as signed off. It also uses
Verilator 5, Icarus Verilog 13 (the reset and scan simulations), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, with the
ASAP7 platform, KLayout and Python 3. No item stands open as a fault of the
command itself. The project's own checks cover what the command does not
measure: the scan flush, the four-state reset run, cclk skew and insertion,
the per-lane capture window, utilization and the SLVT share, and the
floorplan rules.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: cases, bench, mutants, coverage, synthesis to global placement, flow checks, early sign-off |
| `make bench` | `signoff run --only lock,design,bench` |
| `make lint` | Verilator lint of the RTL |
| `make cases` | writes `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the flow's stages, each saving its database in `build/flow/` |
| `make views` | timing models for each corner, abstract LEF, netlist, SPEF and SDCs in `build/flow/views/` |
| `make check-reset-x`, `check-scan-flush` | the four-state reset simulation and the scan flush, on a netlist or database |
| `make clock-report`, `lane-report`, `utilization-report` | the own reports on a database (`ODB=`, `SPEF_SLOW=extract` on a routed one) |
| `make signoff` | rebuilds the block to GDS, runs the whole sign-off and then every own check |

`make ci` took 31 minutes on a clean checkout of b8e82cb. `build/` holds
everything that is built. Each stage reruns only when the content of its
inputs changes. On this machine detailed routing takes about 40 minutes on
14 threads and the full sign-off run 25 minutes on 8 jobs. `make signoff`
has not yet been run from a clean checkout: the first full pass was built
stage by stage (see `runs/signoff-1.rst`).
