signoff-7: release 1.5 at 1.125 GHz, a full build
==================================================

The block was rebuilt from an empty build folder with ``make gds`` at 8
threads (14 for detailed routing), from the mended RTL of 6c49b14. The
build was stopped and restarted twice on what its stages showed, and the
final one ran with the flow inputs of 66960ac. ``make signoff-main
SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` then ran the command and every own
check on it, and ``make handoff`` the hand-off views and their checks.

.. image:: signoff-7.png
   :alt: The block's routed layout: cell density in blue, macros in orange, the M7 to M9 supply straps in green, pins in red

Restarts
--------

- Floorplan. The first floorplan sized the die from the synthesized area,
  as release 1.2's script does, and the release's netlist took it one grid
  step up, to 267.84 x 133.92 um (35,869 um2), past the outline's
  34,722 um2. The block now takes the die as given, as the grade does
  (``floorplan: projected cells and taps 11187.8 um2 ... 53.1% of the core
  with macros``), and the build restarted from the floorplan while its
  first detailed route ran.
- Shift setup. At global route of the second build, the shift session at
  the slow corner read -112.9 ps: ``scan_en`` to
  ``g_lane[3].u_capture.fall_half[13]/SE``, through 14 buffers of the main
  enable tree, against the falling edge at 2.5 ns. This is the failure that
  ``grade/shift.tcl`` mends for the grade (run g1250-2), so the block's
  clock tree stage now runs it too, and the build restarted from the clock
  tree while its detailed route ran. Shift setup after the session went
  from +10.0 to +163.8 ps.
- Scan input links. The same global route read -42.2 ps in ``func`` on
  ``scan_in[4]`` to ``u_ahb_regs.request_address[9]/SI``: the input delay
  of 355.5 ps and the cclk latency leave about 130 ps inside the 800 ps
  crossing bound, and the last buffer drove 185 um of wire (63 ps, 190 ps
  of slew at the pin). ``flow/scan_in_links.tcl`` cuts such wires in the
  global-route stage (commit 66960ac).

Stages
------

Slow corner, ``func``, flow estimates.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
     - SLVT
     - hold buffers
   * - placement
     - -6.0
     - +10.9
     - 78,118
     - 0.3%
     - 0
   * - clock tree, then the shift session (``shift``)
     - -26.3 / +163.8
     - +8.1 / +6.0
     - 80,182
     - 1.6%
     - 677
   * - global route, after the hold passes
     - -43.3
     - +25.0 (slow), +4.0 (fast ``shift``)
     - 80,394
     - 1.7%
     - 773
   * - scan input links (two buffers), fast hold again
     - -24.9
     - +4.0 (fast ``shift``)
     - 80,396
     - 1.7%
     - 773
   * - routed and extracted, after 2 slew swaps to SLVT
     - +3.5
     - +3.8
     - 80,396
     - 1.7%
     - 773

Detailed routing took 32 minutes (peak 31.3 GB) and ended with no
violation after its seventh pass (25,258, 3,641, 2,439, 70, 8, 8, 0). The
ECO found no failing setup path and read +190.9 ps in ``shift``.

Sign-off
--------

.. code-block:: text

   PASS  mutants      2 of 2 items passed
           all 96.667 % (at least 85), 29 of 30; control 85 % (at least 70), 17 of 20
           note: all: 96.7% by the design's own bench alone; control: 80.0%
   PASS  coverage     lines 99.285 % (1806 of 1819), branches 98.723 % (541 of 548)
           note: lines: 98.7%, branches: 98.4% by the design's own bench alone
   PASS  slack        45 of 45 items passed
   PASS  ir           VDD 2.0574 % (at most 2.5), VSS 1.9167 %
   PASS  electrical   13 of 13 items passed (worst slew 313.4 ps against 320)
   figures: bench_link_words_per_cycle=0.5555 synth_cells=69255 die_area_um2=34721 cell_area_um2=10705
            power_mw=224.11 period_ns=0.8888 setup_slack_ns=0.003537 hold_slack_ns=0.004907
   SIGNOFF PASS galatea_msr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - ``func`` setup
     - +3.5
     - +118.8
     - +167.8
   * - ``func`` hold
     - +18.9
     - +12.8
     - +4.9
   * - ``shift`` setup
     - +180.2
     - +246.8
     - +288.4
   * - ``shift`` hold
     - +18.9
     - +12.8
     - +4.9

The worst ``func`` setup path at the slow corner is in the unpacker
(``head_pointer[0]`` to ``issue_window[250]``). At the typical and fast
corners it is the scan input link ``scan_in[3]`` to lane 3's
``fall_half[0]`` SI pin, which the global-route estimate had read at
-24.9 ps. The mutant survivors are release 1.3's (13; 90, 92 and 99 in
control), and 100 is caught by ``merges``.

Own checks
----------

- ``check-reset-x``, ``check-scan-flush`` (8 chains, 12,842 flops, 5
  lockup latches), ``check-scan-enable`` (12,842 SE pins, self-test caught
  three bad copies), the floorplan check at the final stage and the
  utilization report (52.2%, SLVT 1.7% of cells) pass.
- ``cclk``: skew 45.8 ps, insertion 317.2 ps at the slow corner.
- Lanes, slow corner: insertion 112.1, 111.9, 111.8 and 107.3 ps, spread
  13.5, 14.3, 13.0 and 13.9 ps, pin slack at least 343.9 ps setup and
  77.3 ps hold. Fast corner: spread 6.7, 7.7, 6.6 and 6.2 ps. Both lane
  reports pass their path check on all 68 pins. ``doc/lane_report.rst`` is
  rewritten from these reports.

Hand-off views
--------------

``make handoff`` wrote the views into ``build/flow/views`` and checked
them: the abstract LEF (556 pins, whole-block obstructions), the GDS (162
cells, the three memory macros empty), both resolved SDCs (the same slack
as the source constraints) and the four timing models. With the budget's
driver every model read at most 0.00 ps better than the derated block;
with an INVx1 at every data input they read better by at most 3.21 ps
(timestamp setup, slow corner), 3.02 (AHB setup, slow) and 1.42
(timestamp setup, fast), inside the 5 ps that ``make check-models``
allows.

Release run
-----------

``make release SIGNOFF_JOBS=6`` at d577f37, on this build, with the
recorded figures committed. A release counts the design's own bench only:

.. code-block:: text

   PASS  coverage     lines 98.681 % (1795 of 1819), branches 98.358 % (539 of 548)
   PASS  mutants      all 96.667 % (at least 85), 29 of 30; control 80 % (at least 70), 16 of 20
   PASS  record       16 of 16 items passed
   SIGNOFF PASS galatea_msr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took about 25 minutes beside the CI run of d577f37 and the grade's
router check.

After these runs the comments of ``grade/floorplan.tcl`` and
``grade/shift.tcl``, which the block's flow reads too, were brought up to
date, with no command changed.
