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

STATUS_PARAGRAPH

| target | specification | measured | run | state |
| --- | --- | --- | --- | --- |
TABLE_ROWS

PENDING_LIST

RTL freeze holds: an RTL change needs a reason from a report, a review or a
failing test, named in its commit. No RTL changed since the freeze.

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

CI_PARAGRAPH
