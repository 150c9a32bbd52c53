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
