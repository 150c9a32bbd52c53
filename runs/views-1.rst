views-1: hand-off views and their own checks
============================================

We wrote the hand-off views from the database of the last full flow pass
(``build/flow/6_final.odb``, SHA-256 ``2e6858b9dd2b...``, with its SPEF,
netlist and GDS), copied into a build folder of its own, and ran the view
checks and the lane reports on it. Every session ran OpenROAD 26Q2 on four
threads, one at a time, from the working tree that adds ``flow/views.tcl``,
``flow/views.mk`` and the ``scripts/check_views_*`` scripts.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - views, slow model and abstract
     - 128 s
   * - views, fast model
     - 92 s
   * - views, resolved ``func`` and ``shift`` SDCs
     - 60 s and 61 s
   * - abstract check, GDS check
     - 4 s, 7 s
   * - block figures for the model check (slow, fast)
     - 150 s, 142 s
   * - model in a top, OpenSTA (each corner)
     - under 1 s
   * - SDC check (each session)
     - 88 to 124 s
   * - lane report (slow, fast)
     - about 110 s, 141 s

The kit's extraction rules hold one corner, so the flow's one SPEF serves
both timing corners.

Abstract and GDS
----------------

The abstract matched the database in size (263.52 x 131.76 um) and in all
556 pins, 554 signal pins and the two supply pins with their twelve M9
straps each. The GDS has one top cell, ``galatea_msr``, whose extent equals
the abstract's size, and the three memory macros are its only empty cells.

A copy of the abstract with ``scan_out[7]`` removed, ``hresp`` turned to an
input, ``lane0_data[3]`` moved to M6 and ``lane1_data[5]`` moved to the east
edge failed, and so did one with the height changed to 132.48 um. A
truncated GDS failed on reading:

.. code-block:: text

   scan_out[7] is missing from the abstract
   hresp: direction INPUT, layout OUTPUT
   lane0_data[3]: layers ['M6'], layout ['M4']
   lane1_data[5]: sides ['east'], layout ['west']
   LEF CHECK FAILED: pins
   FAIL  size: abstract 263.520 x 132.480 um, die 263.520 x 131.760 um
   FAIL  build/views_dev/tmp/truncated.gds: Unexpected end-of-file ...

Timing models
-------------

Each model was read by OpenSTA in a top that only instantiates the block,
and each port's worst setup and hold slack was compared with the block's,
both under the same boundary: the ``func`` clocks and uncertainties, the
BUFx2 driver and 4 fF load, and the budgets of the resolved ``func`` SDC
with the reference register's arrival added as a number. The tolerance is
5 ps against the block without derates, which the tool leaves out of every
model. The difference to the derated block is shown beside it.

.. list-table::
   :header-rows: 1

   * - interface
     - side
     - slow: model - block (ps)
     - slow: model - derated block
     - fast: model - block
     - fast: model - derated block
     - result (slow, fast)
   * - lane
     - setup
     - 2.0
     - 10.3
     - 1.1
     - 6.1
     - PASS, PASS
   * - lane
     - hold
     - 1.3
     - 8.8
     - 0.5
     - 5.0
     - PASS, PASS
   * - timestamp
     - setup
     - -6.9
     - 21.9
     - 2.7
     - 18.9
     - FAIL, PASS
   * - timestamp
     - hold
     - 8.7
     - 33.3
     - -2.1
     - 14.2
     - FAIL, PASS
   * - east
     - setup
     - 11.4
     - 38.5
     - 0.3
     - 15.2
     - FAIL, PASS
   * - east
     - hold
     - 5.9
     - 30.0
     - 8.1
     - 21.6
     - FAIL, FAIL
   * - AHB
     - setup
     - 14.0
     - 47.5
     - 7.6
     - 29.1
     - FAIL, FAIL
   * - AHB
     - hold
     - 20.7
     - 38.8
     - 14.4
     - 24.0
     - FAIL, FAIL

Each figure is the largest difference over the interface's ports. The model
check therefore fails on this database at both corners, and the misses stay
listed. The lane ports, whose budgets count from the lclk pin, agree within
2 ps. The ports whose budgets count from a reference register disagree by up
to 21 ps even without derates, and the model reads hold better than the
block at the east and AHB ports. A second run with ideal clock ports on both
sides still differed by up to 18 ps (east hold 15.7 ps at the slow corner),
so the clock ports' slew is not the whole cause. Two causes are known from
the models themselves: each output has one clock-to-output arc, the late
one, which serves hold as well, and the models carry no derate. The rest is
not explained. No worst interface path passed through a memory macro, so no
figure rests on the macros' typical-only views.

The slow model timed against the fast block's figures failed on every
interface (lane setup 22 ps, east 216 ps apart), which is the check seen to
fail on a bad input.

Resolved SDCs
-------------

The SDC check reads the hand-off netlist and SPEF in OpenROAD with the
kit's slow libraries, requires the netlist's ports to equal the abstract's
signal pins and every loaded driver to be annotated, reads the SDC strictly,
requires a clean ``check_setup`` and compares the worst slacks with those of
the source constraints read the same way.

The first ``func`` comparison failed. The ``func`` scan constraints had
changed (their links between clocks are now bounded by clock, and the
links inside cclk are timed) after the resolved file had been written, so
the hand-off file was stale:

.. code-block:: text

   figures: setup -68.56 hold 27.75 setup_tns -330.15 hold_tns 0.00
   FAIL  setup: -68.56, source constraints -9.74
   FAIL  hold: 27.75, source constraints 16.57

The stale file gives the worst setup slack that signoff-2 reported for
``func`` at SS (-68.6 ps) under the earlier constraints. Written again from
the current constraints, the resolved file passed every item (setup
-9.74 ps, hold 16.57 ps, setup TNS -39.36 ps, as the source). The timing
models of this run were written before that change; the interfaces they
were checked on do not involve the scan ports.

For ``shift`` every item passed, the resolved file equalling the source
constraints (setup 7.19 ps, hold 16.57 ps, no negative slack). A copy of the
resolved ``shift`` file with ``haddr[0]`` misspelt stopped the read:

.. code-block:: text

   renamed_shift.sdc, 12 SDC query matches nothing: get_ports haddr_0

Lane reports
------------

Both corners passed every target on every lane, and the Lane capture report
holds the tables. The slow corner repeats the figures of the sign-off
parasitics exactly (the same SPEF). The lane report now takes the corner
from ``REPORT_CORNER`` and stops unless the session holds that corner
alone. The shared session script loads the slow libraries only, so the fast report
here ran on a copy of it that loads the requested corner. With the
committed session script, ``REPORT_CORNER=fast`` stopped as it should:

.. code-block:: text

   Error: lane_report.tcl, 9 the session holds the corners {slow}, not fast alone

.. list-table::
   :header-rows: 1

   * - figure (worst lane)
     - slow
     - fast
     - target
   * - insertion
     - 111.9
     - 69.8
     - 120
   * - data - clock spread
     - 38.8
     - 19.7
     - 40
   * - setup slack at the pins
     - 321.7
     - 346.9
     - 0
   * - hold slack at the pins
     - 61.0
     - 92.5
     - 0

Not checked
-----------

- The views of the released database: every figure here is from the
  development database.
- ``make views`` and ``make check-views`` as make targets: the sessions ran
  from a driver script with the same commands and environment.
- Vias in the GDS: the GDS check reads the top cell and its extent, not
  whether the streamed layout kept its vias.
- The abstract's antenna data: it has none, as written by OpenROAD.
- The macro column of the model check was never seen to report a macro, so
  its query is unproven.
- The shift-mode timing model: none is written.
