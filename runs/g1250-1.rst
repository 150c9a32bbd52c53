g1250-1: the 1.25 GHz grade from synthesis to GDS
=================================================

The grade was built with ``make grade-gds`` from the working tree that
became commit e6358ae (the same flow inputs; only the route lock of
``flow/flow.mk`` was added while the clock tree ran), at 8 threads and 14
for detailed routing. Synthesis mapped release 1.3's RTL for 800 ps.

Floorplan
---------

The floorplan stage replaced the computed die with the given one and
checked the synthesized area against the budget of that core:

.. code-block:: text

   floorplan: cells 9976.2 um2 (5788 taps est. 168.8 um2), macros 6347.5 um2
   floorplan: computed die 263.52 x 131.76 um, replaced by the given die
   floorplan: cell budget at the given core 33032.45 um2: 11159.7 um2 at 53%, 11820.3 um2 at 55%
   floorplan: projected cells and taps 11142.6 um2 (cells 9976.2 um2 grown by 10%, taps 168.8 um2): 52.9% of the core with macros

The 800 ps netlist is 7.9 um2 larger than release 1.2's (9968.3 um2), so
the computed die happened to equal the given one here. The projection sits
17 um2 under the 53% budget.

Trial placement
---------------

Placement with repair (SLVT allowed on failing paths) ended at -8.3 ps,
1.0% of the period, against the plan's 5% (40 ps), with 1.0% SLVT against
the planned 12%:

.. code-block:: text

   worst slack max -8.3
   worst slack min 8.2
   tns max -126.9
   place: 77849 cells, 10480.2 um2 of cells and taps, 6347.5 um2 of macros, utilization 50.9%
   place: SLVT 781 of 77849 cells (1.0%)

The worst path of each class (``make grade-path-classes CLASS_STAGE=place``,
placement parasitics, slow corner, ``func``):

.. list-table::
   :header-rows: 1

   * - class
     - slack (ps)
     - worst path
   * - bit-offset loop
     - +120.9
     - ``u_unpacker.g_context[0].phase[3]`` to ``g_context[3].phase[5]``
   * - funnel
     - +41.9
     - ``u_unpacker.issue_offset[5]`` to ``u_funnel.coarse_bits[110]``
   * - ring read ports to the east bus
     - -6.4
     - ring ``g_ring[3].g_slice[3]`` ``rdata_out[48]`` to ``u_output.pix_data[66]``
   * - CRC
     - +0.3
     - ``u_crc.term_base[3]`` to ``u_crc.g_gate[3].last[16]``
   * - input ports
     - +100.7
     - ``timestamp[9]`` to ``u_aligner.link_event_timestamp[9]``
   * - output ports
     - +204.2
     - ``u_output.pix_data[31]`` to ``pix_data[31]``
   * - crossings into ``cclk``
     - +499.9
     - lane 1 reset state to its FIFO's lane-state synchronizer
   * - crossings out of ``cclk``
     - +140.7
     - ``u_core_regs.response_ok`` to ``u_ahb_regs.commit_total[14]``
   * - scan links and ports
     - +274.7
     - ``scan_in[3]`` to a lane 3 capture flop
   * - all
     - -8.3
     - ``u_aligner.u_table.active_delay[1]`` to a ring macro's read address

The limiting paths are the slot table's delay into the ring read addresses
and the ring outputs into the east bus register, both around the rings'
macros. The bit-offset loop keeps over 120 ps. No RTL change was needed,
so the grade's RTL is release 1.3's.

Closure by stage
----------------

Slow corner, ``func`` unless named. Hold buffers stay under 1,000 at every
stage (design review G4).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cells
     - utilization
     - SLVT
     - hold buffers
   * - placement
     - -8.3
     - -126.9
     - +8.2
     - 77,849
     - 50.9%
     - 1.0%
     - 0
   * - clock tree
     - -10.7
     - -18.0
     - +7.0
     - 79,597
     - 51.7%
     - 2.4%
     - 629
   * - shift scan links
     - -9.0
     - -155.0
     - +8.7
     - 79,734
     - 51.8%
     - 2.4%
     - 697
   * - global route
     - -14.7
     - -14.7
     - -2.7
     - 80,094
     - 52.0%
     - 2.5%
     - 697
   * - hold repair (four passes)
     - -11.2
     - -11.2
     - +28.7
     - 80,212
     - 52.0%
     - 2.5%
     - 815
   * - after routing, extracted
     - +3.1
     - 0
     - +5.0
     - 80,212
     - 52.0%
     - 2.5%
     - 815
   * - final, after the ECO's 49 swaps
     - +3.1
     - 0
     - +3.1
     - 80,212
     - 52.0%
     - 2.6%
     - 815

Detailed routing ended with no violation after 4 optimization passes
(50, 5, 4, 4, 0). The post-route ECO swapped 2 slew drivers in ``func``,
and in ``shift`` 5 cells and 36 endpoint flops of failing shift setup paths
to SLVT and 4 lane clock leaves back to LVT, which took shift setup from
-45.0 to -25.5 ps in its own session.

Sign-off of this build
----------------------

``signoff run signoff/galatea_msr_1250.toml`` on this build (not from a
clean checkout, not recorded) gave SIGNOFF FAIL, with 18 checks passed:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  electrical   slew/func/SS: 6 pins over; worst _082087_/A1 0.3546 ns (at most 0.32)
   FAIL  slack        setup/shift/SS: -0.027053 ns (at least 0), scan_en to g_lane[2].u_capture.fall_half[15]$_DFF_N_/SE; 17 of 40269 endpoints miss
   FAIL  clocks       slew/func/TT: 62.715 ps (at most 60), u_unpacker.g_entry[1].window[228]$_DFF_P_/CLK; 6 of 12854 pins over
   figures: die_area_um2=34721 core_area_um2=33032 cell_area_um2=10661 period_ns=0.8 setup_slack_ns=-0.027053 hold_slack_ns=0.003427

The frozen check passed on ports, pins, pin order and outline against
release 1.2's floorplan database, so the footprint is release 1.2's. Lock,
size, structure, equivalence, rtl, crossings, frozen, placement, grid,
macros, routing, parasitics, corners, sdc, exceptions, constrained, drc and
lvs passed. ``func`` setup and hold are met at both corners, and hold is
+3.4 ps at worst over both modes.

What failed:

- The grade's cases were not yet in the tree, so design, bench, coverage,
  mutants, gatesim, power, IR and the throughput goal did not run. The
  bench at 800 ps (design review G2) is still to be made, so no run of
  this grade has passed at 800 ps yet.
- ``shift`` setup at the slow corner misses by 27.1 ps on 17 endpoints,
  all from ``scan_en`` to lane 2's falling-edge capture flops. The
  ``scan_en`` tree from the pin to those flops is eleven SLVT buffers, two
  of them hold buffers at its root, about 420 ps in all, and the capture
  clock through the lane clock mux arrives about 50 ps before the
  reference register's clock. The post-route ECO's swaps took this from
  -45.0 to -25.5 ps in its own session, and nothing is left to swap on the
  path. The cause is the tree's length to lane 2, which the flow must fix
  before routing.
- Six pins exceed the 320 ps slew limit at the slow corner (worst
  354.6 ps, ``u_aligner.inflight_timestamp[9]``), and six clock pins of
  ``u_unpacker.g_entry[1]`` reach 62.7 ps of clock slew at the typical
  corner against 60 ps.

The own checks then ran on the final database of this build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reset X (gate level)
     - PASS
   * - scan flush, 8 chains, 12,839 flops
     - PASS
   * - scan enable
     - PASS
   * - clock report
     - PASS, ``cclk`` skew 43.4 ps, latest insertion 322.9 ps
   * - lane report, slow corner
     - FAIL, lane 2 insertion 123.1 ps against 120 ps (lanes 0, 1, 3:
       119.5, 117.2, 114.1 ps)
   * - lane report, fast corner
     - PASS
   * - utilization
     - PASS, 52.0%, SLVT 2.6%
   * - floorplan (final)
     - PASS on outline, utilization and macro places

The worst path of each class at the final stage (SPEF, slow corner,
``func``): bit-offset loop +109.5 ps, funnel +4.6 ps, ring read ports to
the east bus +39.6 ps, CRC +16.6 ps, output ports +196.5 ps, crossings into
``cclk`` +502.4 ps, and +3.1 ps overall on the packet buffer's row read.
At this stage the input-port, outgoing-crossing and scan-link rows all
report the ``scan_in[3]`` port path (+55.1 ps), because with propagated
clocks the class filters of ``grade/path_classes.tcl`` admit port paths
clocked by ``cclk``, so those three rows do not yet isolate their class.

The router's own check by stage and the hand-off views were not run on
this build. A second
build from a clean checkout was started and stopped in detailed routing,
to leave the machine idle.
