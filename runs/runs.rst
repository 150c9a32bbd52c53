Runs
====

One row for each flow run that decided something. Timing is at the slow
corner (SS, 0.63 V, 100 C) in ``func`` with OCV and uncertainty, from the
flow's own estimate (placement parasitics) unless the row says otherwise.
Cells are instances without fill, taps included where the stage has them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - synth-1
     - e1873e7 (working tree)
     - synthesis, ``STREAM_COUNT`` 4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 72,087
     - 15,157 (macros included)
     - synth-1.rst
   * - place-1
     - c95a629
     - global placement, stopped on the kit-cell check
     - -57 (-604 before repair)
     - -31.9
     - not measured
     - n/a
     - n/a
     - 71,462 before repair
     - 12,746 placed, macros excluded
     - place-1.rst
   * - place-2
     - 17d9cbb (RTL), flow working tree after d54c5ef
     - global placement, scan stitched
     - -2.8
     - -0.013
     - +17.2 (ideal clocks)
     - n/a
     - n/a
     - 75,967
     - 10,283 with taps, macros excluded
     - place-2.rst
   * - place-3
     - 4817cf7
     - global placement from a clean checkout, as CI runs it
     - -159.2 on scan links between clocks, -2.8 on functional pins
     - -0.458
     - +17.2 (ideal clocks)
     - n/a
     - n/a
     - 75,966
     - 10,283 with taps, macros excluded
     - place-3.rst
   * - place-4
     - 7acf8ea
     - global placement with the scan links bounded, the start of cts-1
     - -3.7
     - -0.015
     - +17.2 (ideal clocks)
     - n/a
     - n/a
     - 76,350
     - 10,419 with taps, macros excluded
     - cts-1.rst
   * - cts-1
     - 868e44e to c3144ae
     - clock trees, func and shift repair, five runs on place-4
     - +1.4 (shift +6.7)
     - 0.0
     - +8.3 (shift +9.8), both corners
     - n/a
     - n/a
     - 83,915
     - 11,101 with taps, macros excluded
     - cts-1.rst
   * - route-1
     - c3144ae, fill fix of b8e82cb
     - global and detailed route; ECO stopped
     - +0.1 at global route
     - 0.0
     - +5.0 at global route
     - 0
     - 0 router markers
     - 83,999 (77,930 placed without fill and taps)
     - 11,113 with taps, macros excluded
     - route-1.rst
   * - signoff-1
     - b8e82cb (configuration before the allow entries)
     - full sign-off on route-1's database, extracted, SS/TT/FF
     - -68.6 (func SS)
     - -0.330
     - -1.7 (FF)
     - 0
     - 0 (drc)
     - 77,930 placed
     - 10,936 without taps, macros excluded
     - signoff-1.rst
   * - signoff-2
     - b8e82cb
     - full sign-off, recorded, same database as signoff-1
     - -68.6 (func SS)
     - -0.330
     - -1.7 (FF)
     - 0
     - 0 (drc)
     - 77,930 placed
     - 10,936 without taps, macros excluded
     - signoff-2.rst
   * - tests-1
     - de7cc96 (working tree)
     - mutants, assertion runs, bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tests-1.rst
   * - scan-1
     - de7cc96 (working tree)
     - global placement with the new chain order and lockups; SDC timing on route-1's database
     - -9.7 (route-1's database, narrowed SDC), -19.8 placed
     - -0.039
     - +16.6 on SI (route-1's database)
     - n/a
     - n/a
     - 76,343
     - n/a
     - scan-1.rst
   * - views-1
     - de7cc96 (working tree)
     - hand-off views and their checks on route-1's database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - views-1.rst
   * - ir-1
     - de7cc96 (working tree)
     - grid variants on route-1's database, flow's analyzer
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ir-1.rst
   * - eco-1
     - de7cc96 (working tree)
     - detailed route of 20 nets on route-1's database, stopped after two iterations
     - n/a
     - n/a
     - n/a
     - n/a
     - 198 markers after the second iteration
     - n/a
     - n/a
     - eco-1.rst
   * - cts-2
     - 7659f50 (tree scripts)
     - clock trees and func repair on route-1's placement, three trials
     - -4.7 (last trial)
     - n/a
     - +9.5, both corners
     - n/a
     - n/a
     - 78,020
     - 10,672 with taps, macros excluded
     - cts-2.rst
   * - signoff-3
     - 068f3d3 to route, 926561b from the ECO, 0cb3ec1 for the recorded sign-off
     - clean-checkout ``make signoff`` to GDS, full sign-off, own checks, views
     - +0.5 (func SS, sign-off)
     - 0.0
     - -2.3 (shift SS), -1.4 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 73,632 placed (79,701 with taps)
     - 10,580 without taps, macros excluded
     - signoff-3.rst
   * - tests-2
     - a41c48e (working tree)
     - mutant proofs, merges run, assertion runs, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tests-2.rst
   * - views-2
     - 312f264 (working tree), routed database of the clean build of f7aaa16
     - timing models with early and late arcs, on the routed database with own extraction
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - views-2.rst
   * - rc-1
     - f7aaa16 (clean build), 95f2fb2 (second database)
     - global-route estimates against extraction on two routed blocks, layer RC fit
     - -3.7 extracted (f7aaa16, before the ECO)
     - n/a
     - -3.0 (slow, SE), -1.0 (fast), extracted
     - n/a
     - n/a
     - n/a
     - n/a
     - rc-1.rst
   * - signoff-4
     - f7aaa16 to the clock trees, 95f2fb2 for routing, b95bb84 for the ECO and the recorded sign-off
     - clean-checkout ``make signoff`` to GDS, full sign-off (SIGNOFF PASS), own checks, views
     - +2.3 (func SS, sign-off), +3.2 (shift SS)
     - 0.0
     - +3.9 (FF, both modes)
     - 0
     - 0 router markers, 0 DRC
     - 80,111 without fill
     - 10,654 without taps, macros excluded
     - signoff-4.rst
   * - eco-2
     - b95bb84 (working tree)
     - routed ECO with held nets on rc-1's routed block, two passes of eight iterations
     - n/a
     - n/a
     - n/a
     - n/a
     - 18 router markers after the first pass, 43 after the first iteration of the second (stopped)
     - n/a
     - n/a
     - eco-2.rst
   * - lane-1
     - 04b01ee (working tree)
     - pin-by-pin lane path timing on signoff-4's routed and global-route databases, both modes and corners
     - n/a
     - n/a
     - ``shift`` FF at the lane pins: 11.5 to 20.1
     - n/a
     - n/a
     - n/a
     - n/a
     - lane-1.rst
   * - signoff-5, first pass
     - 1488e4b to 6a3a671
     - clean-checkout build to GDS with the designed lane paths, full sign-off from a copy of the build (SIGNOFF FAIL on ``shift`` setup)
     - +16.5 (func SS, sign-off), -4.1 (shift SS)
     - 0.0 func, 7 ``shift`` endpoints
     - +4.1 (FF, both modes)
     - 0
     - 0 router markers, 0 DRC
     - 80,140 without fill
     - 10,658 without taps, macros excluded
     - signoff-5.rst
   * - signoff-5
     - 2b87e85 from placement, d522bc9 for the ECO, 91e422f for the recorded sign-off
     - clean-checkout ``make signoff`` to GDS, full sign-off (SIGNOFF PASS), own checks, views
     - +1.2 (func SS, sign-off), +3.8 (shift SS)
     - 0.0
     - +4.0 (FF, both modes)
     - 0
     - 0 router markers, 0 DRC
     - 80,143 without fill
     - 10,659 without taps, macros excluded
     - signoff-5.rst
   * - views-3
     - 91e422f
     - hand-off views of signoff-5 and the model check with an INVx1 driver
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - views-3.rst
   * - tests-3
     - db1ebd0 (patches in the working tree)
     - release 1.3's model, cases and bench on the patched RTL: design, bench, mutants, coverage, faulty copies
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tests-3.rst
   * - eco-3, trials
     - db1ebd0 to 512a963
     - ECO first pass on signoff-5's and signoff-6's routed block: stopped by DRT-1231 in iterations 0 and 2, clock nets held in the last
     - -30.2 then +3.0 (global-route estimate through the new gates)
     - n/a
     - n/a
     - n/a
     - 1,247 and 226 markers after iterations 0 and 1; 2,624 and 1,500 with the clock nets held
     - 80,225 without fill
     - n/a
     - eco-3.rst
   * - eco-3
     - 1722040
     - ECO by the fallback route on signoff-6's release 1.2, post-route swaps (14)
     - +16.4 (func, flow), +13.5 (shift, flow)
     - 0.0
     - +4.4 (flow, both modes)
     - n/a
     - 0 router markers after 7 iterations
     - 80,225 without fill
     - 10,666 without taps, macros excluded
     - eco-3.rst
   * - signoff-6
     - d50f496 for release 1.2, 4b0f2cb for ``make signoff``, 16fa150 for the ECO's recorded sign-off
     - clean-checkout ``make signoff`` of release 1.2 (SIGNOFF PASS) and release 1.3 (SIGNOFF OPEN: equiv, goals), own checks on both, release 1.3's views
     - +1.2 and +16.4 (func SS), +3.8 and +7.8 (shift SS)
     - 0.0
     - +4.0 and +4.4 (FF, both modes)
     - 0
     - 0 router markers, 0 DRC
     - 80,143 and 80,225 without fill
     - 10,659 and 10,666 without taps, macros excluded
     - signoff-6.rst
   * - g1250-1
     - e6358ae
     - the 1.25 GHz grade to GDS, sign-off not recorded (SIGNOFF FAIL)
     - +3.1 (func SS, flow), -27.1 (shift SS, sign-off)
     - 0.0
     - +3.1 (flow, both modes)
     - 0
     - 0 router markers after 4 passes
     - 80,212 without fill
     - 10,661 (sign-off)
     - g1250-1.rst
   * - g1250-2
     - b2ffd89
     - the grade to GDS from an empty build folder, recorded sign-off from a clean clone (SIGNOFF PASS), own checks, views
     - +2.4 (func SS), +187.2 (shift SS), sign-off
     - 0.0
     - +5.3 (FF, both modes)
     - 0
     - 0 router markers after 7 passes, 0 DRC
     - 80,167 without fill
     - 10,647 (sign-off)
     - g1250-2.rst
   * - router-check-1
     - b2ffd89
     - the router's own check on g1250-2's routed, filled, ECO and final databases
     - n/a
     - n/a
     - n/a
     - n/a
     - 905 check_drc markers at each stage, none confirmed on small boxes
     - n/a
     - n/a
     - router-check-1.rst
   * - tests-4
     - da07f80
     - the grade's stress cases ``turns`` and ``credit``: mutants, coverage and probe runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tests-4.rst
   * - eco-trial-1
     - ed6a99e
     - 24 buffers on g1250-2's final database, routed with every net free
     - not judged
     - not judged
     - not judged
     - n/a
     - 0 router markers after 5 iterations; 127 untouched nets rerouted
     - 80,191 without fill
     - n/a
     - eco-trial-1.rst
   * - tests-5
     - 6c49b14, b5afce4
     - four RTL faults mended; their corner cases fail before the mend and pass after it at both clocks; the response check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tests-5.rst
   * - g1250-3
     - 6c49b14 RTL, 61d58ad flow
     - the 1.25 GHz grade of release 1.5 to GDS from an empty build folder, recorded sign-off (SIGNOFF PASS, 29 checks), own checks, router check, views; release run SIGNOFF PASS, 30 checks
     - +2.8 (func SS), +186.8 (shift SS), sign-off
     - 0.0
     - +5.1 (FF, ``shift``)
     - 0
     - 0 router markers after 7 passes, 0 DRC
     - 80,391 without fill
     - 10,713
     - g1250-3.rst
   * - signoff-7
     - 6c49b14 RTL, 66960ac flow
     - release 1.5 at 1.125 GHz to GDS from an empty build folder (die given, grade's shift session, scan input links cut), recorded sign-off (SIGNOFF PASS, 28 checks), own checks, views; release run SIGNOFF PASS, 29 checks
     - +3.5 (func SS), +180.2 (shift SS), sign-off
     - 0.0
     - +4.9 (FF, both modes)
     - 0
     - 0 router markers after 7 passes, 0 DRC
     - 80,396 without fill
     - 10,705
     - signoff-7.rst
