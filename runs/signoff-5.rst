signoff-5: the clean run of release 1.2
=======================================

A new checkout beside the locked limits, so that the lock check runs, with
an empty build folder. ``make floorplan`` and then ``make grt`` at 1488e4b
built the block with the designed lane data paths (run record lane-1 and
the specification's clock section); the placement stage stopped at its
supply check (global_connect skips ``dont_touch`` cells), which 1a38344
fixed, and the run went on from the floorplan. This first pass reached GDS
at 6a3a671 and was signed off from a copy of its build folder. The
checkout then moved to 2b87e85 (the delay buffers started beside the
capture fence, and the lane tap flavour rule), and ``make gds`` rebuilt
from placement; synthesis and the floorplan kept their databases, since
their inputs' content had not changed. ``make signoff
SIGNOFF_ARGS=--record`` then ran the sign-off and every own check on that
database. Detailed routing took about 35 minutes on 14 threads in each
pass.

First pass
----------

Placement, repair and both global-route hold passes left the 68 lane data
paths as designed (``lane paths: 68 as designed`` after every repair). The
clock-tree ``shift`` session needed 101 hold buffers against 220 in
signoff-4, and the block ended with 867 hold buffers against 987.

.. code-block:: text

   shift: 71 endpoints with hold violations, 101 hold buffers (signoff-4: 138, 220)
   grt: worst slack max -54.1, 750 hold buffers
   hold_func_fast: 105 endpoints, 111 hold buffers, worst 10.0 ps after
   hold_shift_fast: 7 endpoints, 6 hold buffers
   eco: shift setup -15.1 ps, hold 2.3 ps before
   eco: 13 endpoint flops of failing shift setup paths swapped to SLVT
   eco: 15 swaps in all; shift setup 1.3 ps, hold 2.3 ps after

The ECO's endpoint-flop swap (6a3a671) was added in this pass, when the
path swaps alone left ``shift`` setup at -3.7 ps. The sign-off of this
database (``make signoff`` without ``--record``, in a second checkout at
6a3a671 over a copy of the build folder) gave:

.. code-block:: text

   SIGNOFF FAIL galatea_msr (not signed off): 28 passed; failed: slack
   fail setup/shift/SS: -0.004117 ns (at least 0), scan_en to g_lane[3].u_capture.fall_half[13]$_DFF_N_/SE; 7 of 40269 endpoints miss

Every other figure met: ``func`` setup +16.5 ps at SS, hold +4.1 ps at FF,
no slew or capacitance miss, IR drop 2.05%, power 224 mW. Every own check
passed, the lane reports at both corners among them:

.. list-table::
   :header-rows: 1

   * - first pass, slow corner
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - spread, global route (fitted RC)
     - 22.7
     - 23.7
     - 14.0
     - 19.3
   * - spread, extracted
     - 17.8
     - 20.8
     - 15.2
     - 19.3
   * - insertion, extracted
     - 113.2
     - 113.4
     - 113.3
     - 110.1

Two causes were read from this pass:

- All four lane muxes took ``cclk`` from one tree net, so lane 3, whose
  branch behind the mux is 5 ps shorter, led the core by 56 ps in ``shift``
  and the others by 51 ps. ``scan_en`` reaches lane 3's falling-edge flops
  last, and with every cell on that path in SLVT the 5 ps of extra lead
  decided the miss. The tap buffer of a lane that would lead by more than
  52 ps is now LVT.
- The delay buffers, legalized from the pin, went above, below or east of
  the fence, and the paths' half perimeters ranged from 9 to 33 um, which
  gave the lanes spreads 9 ps apart. Started beside the fence's east edge
  level with their flops, the same placement gave 10.8 to 16.2 ps at global
  route in a trial build.

Second pass
-----------

The checkout moved to 2b87e85 and ``make gds`` rebuilt from placement,
then to d522bc9, where the ECO stage ran again (the lane clock leaf step).

.. code-block:: text

   cts: lane 3 tap through BUFx8_ASAP7_75t_L, lanes 0 to 2 through BUFx8_ASAP7_75t_SL
   shift: 74 endpoints with hold violations, 102 hold buffers; 744 hold buffers
   grt: worst slack max -54.4 (two corners, fitted RC)
   hold_func_fast: 122 endpoints, 118 hold buffers; hold_shift_fast: 9 endpoints, 8 hold buffers
   final: 80143 cells, utilization 52.0%, SLVT 1.6%, 870 hold buffers
   detailed route: 0 violations, 27 min on 14 threads, 31.3 GB peak
   eco: setup 1.2 ps, hold 3.7 ps, 0 electrical violations before (func)
   eco: shift setup -13.0 ps, hold 3.7 ps before
   eco: 13 endpoint flops of failing shift setup paths swapped to SLVT
   eco: 2 lane clock leaves of failing shift setup paths swapped to LVT
   eco: 17 swaps in all; shift setup 8.9 ps, hold 3.5 ps after

At 6a3a671's ECO (without the leaf step) a sign-off probe (``--only
slack``) read ``shift`` setup at -1.8 ps on the same seven lane 3 endpoints;
the LVT tap had bought 5.8 ps on the clock, and routing had taken 4.6 ps
back on the ``scan_en`` trunk. With the two leaves in LVT, the probe read
setup +1.2 ps and hold +4.0 ps, and the lane reports passed at both corners.

Global route against extraction
-------------------------------

``make lane-reports-grt`` and ``scripts/lane_paths.tcl`` read the
global-route database on the fitted RC; the same script read the final
database with its SPEF. Per flop, in ps (lane 3's extracted clock includes
the ECO's two LVT leaves, about 5 ps, which global route did not have):

.. list-table::
   :header-rows: 1

   * - figure
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - spread, slow, global route
     - 10.8
     - 13.8
     - 13.1
     - 16.2
   * - spread, slow, extracted
     - 12.1
     - 12.4
     - 15.0
     - 16.9
   * - spread, fast, global route
     - 7.5
     - 8.9
     - 8.3
     - 10.4
   * - spread, fast, extracted
     - 6.2
     - 6.2
     - 7.9
     - 8.3
   * - insertion, slow, global route
     - 131.5
     - 133.0
     - 132.7
     - 122.9
   * - insertion, slow, extracted
     - 113.8
     - 114.6
     - 113.1
     - 116.2
   * - ``shift`` hold at the rising-edge flops, fast, global route
     - 14.8
     - 25.3
     - 13.9
     - 16.6
   * - ``shift`` hold at the rising-edge flops, fast, extracted
     - 14.7
     - 25.2
     - 19.4
     - 21.8

The global-route estimate reads lanes 0 to 2's clocks late at the slow
corner (data minus clock per flop 11 to 15 ps lower at the median), so its
insertion fails
the 120 ps target on lanes 0 to 2 while extraction passes; as the
specification says, only the extracted report decides. The spread moves by
at most 2 ps between the two. In ``shift`` at the fast corner, extraction
took at most 3.8 ps of hold from a rising-edge lane flop (lane 1), within
the 4.7 ps of lane-1.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` at 91e422f:

.. code-block:: text

   SIGNOFF PASS galatea_msr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack func SS +0.00123 ns (u_crc.term_base[2] to u_crc.g_gate[1].last[47]), shift SS +0.003793 ns
   hold_slack FF +0.004036 ns (both modes)
   ir_drop 2.05% (VDD), 1.91% (VSS); power 224.09 mW; router and DRC violations 0

``make lane-report-cases`` on the final database: the lane report failed
on the copy with a buffer added to ``lane2_data[5]``'s path and on the copy
with ``lane1_port_7`` resized, each on its path check.

Own checks on the same database: reset X, scan flush (8 chains, 12,839
flops, 5 lockups), scan enable (12,839 SE pins), clock report (skew 55.8 ps,
insertion 329.0 ps), lane reports at both corners and utilization (52.0%,
SLVT 1.6% of cells) all PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4 (release 1.1)
     - signoff-5
   * - lane spread, slow corner, lanes 0 to 3
     - 35.7, 12.2, 34.5, 52.8
     - 12.1, 12.4, 15.0, 16.9
   * - lane spread, fast corner
     - 18.8, 7.0, 17.5, 26.4
     - 6.2, 6.2, 7.9, 8.3
   * - lane insertion, slow corner
     - 113.5, 114.7, 112.5, 110.5
     - 113.8, 114.6, 113.1, 116.2
   * - lane insertion, fast corner
     - 70.8, 71.2, 69.4, 68.5
     - 71.0, 70.2, 69.9, 70.2
   * - cells on the lane data paths (port, hold, delay)
     - 68, 126, 0
     - 68, 0, 136
   * - hold buffers
     - 987
     - 870
   * - setup, ``func`` SS / ``shift`` SS
     - +2.3 / +3.2 ps
     - +1.2 / +3.8 ps
   * - hold, FF
     - +3.9 ps
     - +4.0 ps
   * - IR drop, power
     - 2.05% / 1.91%, 224 mW
     - 2.05% / 1.91%, 224 mW
   * - cells without fill, utilization, SLVT
     - 80,111, 52.0%, 1.6%
     - 80,143, 52.0%, 1.6%

Not done: the ``func`` setup margin is thinner than release 1.1's (+1.2 ps,
on a CRC path that the first pass met by 16.5 ps); no timing was traded for
it.

Release run
-----------

``signoff run signoff/galatea_msr.toml --release`` on the same database,
with the record of the run above:

.. code-block:: text

   PASS  record       16 of 16 items passed
   SIGNOFF PASS galatea_msr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
