g1250-3: the 1.25 GHz grade of release 1.5, signed off
======================================================

The grade was rebuilt from an empty build folder with ``make grade-gds`` at
8 threads (14 for detailed routing), from the mended RTL of 6c49b14 with
the flow inputs of 61d58ad. ``make signoff-grade SIGNOFF_ARGS=--record``
then ran the command with 6 jobs, every own check, the router's check and
the hand-off views on that build.

.. image:: g1250-3.png
   :alt: The grade's routed layout: cell density in blue, macros in orange, the M7 to M9 supply straps in green, pins in red

Stages
------

Slow corner, ``func``, flow estimates (placement parasitics before global
route, the fitted global-route RC there, extraction after routing).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
     - SLVT
     - hold buffers
   * - synthesis
     - n/a
     - n/a
     - 69,255
     - n/a
     - n/a
   * - placement
     - -3.4
     - n/a
     - 78,097
     - 0.5%
     - 0
   * - shift session
     - n/a
     - n/a
     - 80,162
     - 1.9%
     - 672
   * - global route, after the hold passes, clock leaf check and electrical repair
     - -23.5
     - +27.0 (slow), +5.3 (fast ``shift``)
     - 80,391
     - 2.1%
     - 748
   * - routed and extracted, before the ECO
     - -1.3
     - +5.4
     - 80,391
     - 2.1%
     - 748
   * - final, after 11 swaps to SLVT
     - +2.8
     - +5.4
     - 80,391
     - 2.1%
     - 748

The global-route figure of -23.5 ps was three scan input links in ``func``
(``scan_in[4]`` to ``u_ahb_regs.request_address[9]``, ``scan_in[3]`` and
``scan_in[2]`` to lane flops), with 185 um of wire after the last buffer.
After routing and extraction they no longer set the worst slack; at the
typical and fast corners the ``scan_in[4]`` link is the worst setup path
(+115.6 and +158.8 ps). The clock leaf check split nothing (worst flop clock
slew 64.2 ps at the typical corner). Detailed routing took 39 minutes and
ended with no violation after its seventh pass (24,464, 3,784, 2,633, 65,
3, 3, 0). The ECO's ``shift`` session read +193.7 ps and swapped nothing.

Sign-off
--------

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  mutants      2 of 2 items passed
           all 96.667 % (at least 85), 29 of 30; control 85 % (at least 70), 17 of 20
           note: all: 93.3% by the design's own bench alone; control: 75.0%
   PASS  coverage     lines 99.175 % (1804 of 1819), branches 98.54 % (540 of 548)
   PASS  slack        45 of 45 items passed
   PASS  ir           VDD 2.2283 % (at most 2.5), VSS 2.0276 %
   PASS  electrical   13 of 13 items passed (worst slew 311.8 ps against 320)
   PASS  routing      6 of 6 items passed
   figures: bench_link_words_per_cycle=0.4998 synth_cells=69255 die_area_um2=34721 cell_area_um2=10713
            power_mw=240.92 period_ns=0.8 setup_slack_ns=0.002783 hold_slack_ns=0.005096
   SIGNOFF PASS galatea_msr_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - ``func`` setup
     - +2.8
     - +115.6
     - +158.8
   * - ``func`` hold
     - +19.6
     - +12.8
     - +6.7
   * - ``shift`` setup
     - +186.8
     - +249.4
     - +288.4
   * - ``shift`` hold
     - +19.6
     - +12.8
     - +5.1

The survivors are release 1.3's: 13 (all) and 90, 92, 99 in control, with
14 and 97 caught only by the stress runs and 100 by ``merges``, as in
tests-4. The mutant draw is the same as release 1.3's.

Own checks
----------

- ``check-reset-x``, ``check-scan-flush`` (8 chains, 12,842 flops, 5
  lockup latches), ``check-scan-enable`` (12,842 SE pins, self-test caught
  three bad copies), the floorplan check at the final stage and the
  utilization report (52.2%, SLVT 2.1%) pass.
- ``cclk``: skew 49.2 ps, insertion 314.2 ps at the slow corner.
- Lanes, slow corner: insertion 110.0, 114.8, 110.7 and 108.1 ps, spread
  12.1, 15.9, 12.8 and 15.5 ps, pin slack at least 344.0 ps setup and
  75.4 ps hold. Fast corner: spread 6.1, 8.7, 7.0 and 8.0 ps. 68 of 68
  lane paths as designed.

Hand-off views
--------------

``make grade-handoff`` wrote the views into ``build/g1250/flow/views`` and
checked them: the abstract LEF (556 pins, whole-block obstructions), the
GDS (180 cells, the three memory macros empty), both resolved SDCs (the
same slack as the source constraints, +2.78 ps setup in ``func``) and the
four timing models. With the budget's driver every model read at most
0.00 ps better than the derated block; with an INVx1 at every data input
they read better by at most 4.07 ps (timestamp setup, slow corner), 2.47
(AHB setup, slow) and 1.63 (timestamp setup, fast), inside the 5 ps that
``make check-models`` allows.

Router check
------------

``make router-check`` (in ``make signoff-grade``) found 908 markers on each
of ``5_2_route_unfilled``, ``5_route``, ``6_eco`` and ``6_final``, none of
them confirmed on a small box, at about 30 minutes a stage on 4 threads:
``router check: PASS, 6_final has no confirmed markers (908 found, 908
unconfirmed)``.

Worst path by class
-------------------

``make grade-path-classes CLASS_STAGE=final`` (SPEF, slow corner, ``func``):
bit-offset loop +118.7 ps, funnel +2.8 (``u_unpacker.issue_offset[5]`` to
``u_funnel.coarse_bits[143]``, the worst of all), ring read ports to the
east bus +113.9, CRC +7.9, input ports +82.2, output ports +185.8,
crossings into ``cclk`` +472.2, out of ``cclk`` +149.3 (``response_ok`` to
``commit_total[15]``), scan links and ports +37.4 (``scan_in[4]`` to
``u_ahb_regs.request_address[9]``).

Release run
-----------

``make grade-release SIGNOFF_JOBS=8`` at d577f37, on this build:

.. code-block:: text

   PASS  coverage     lines 98.681 % (1795 of 1819), branches 98.358 % (539 of 548)
   PASS  mutants      all 93.333 % (at least 85), 28 of 30; control 75 % (at least 70), 15 of 20
   PASS  record       16 of 16 items passed
   SIGNOFF PASS galatea_msr_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

The views were checked by ``make grade-handoff`` run on its own; the
second copy that ``make signoff-grade`` started after the router check was
stopped at its model checks, and their first two had passed.

After these runs the comments of ``constraints/galatea_msr_1250_func.sdc``,
``grade/floorplan.tcl`` and ``grade/shift.tcl`` were brought up to date,
with no command changed.
