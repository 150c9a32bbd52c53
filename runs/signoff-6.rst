signoff-6: release 1.2 rebuilt and release 1.3's ECO, from a clean checkout
============================================================================

A new checkout of d50f496 (release 1.2) beside the locked limits, so that
the lock check runs, with an empty build folder. ``make gds`` rebuilt
release 1.2; its synthesis, its hold passes and its final netlist compare
equal with signoff-5's. While the block routed, the ECO of release 1.3 was
written and tried on a copy of signoff-5's database (run eco-3). The
checkout then moved forward commit by commit; the frozen stages kept their
databases, since their inputs' content did not change, and ``make
eco-route`` ran the ECO's logic session and its routing passes there (the
attempts of eco-3 on the clean build, then the fallback at 1722040).

``make signoff SIGNOFF_ARGS=--record`` first stopped in the ECO's stream-out
(the ORFS log folder, which synthesis makes in the frozen flow, was
missing; 4b0f2cb makes it), and was started again at 4b0f2cb. It ran the
two sign-offs and release 1.3's views side by side:

.. code-block:: text

   SIGNOFF PASS galatea_msr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL galatea_msr_eco (not signed off): 25 passed; failed: coverage, mutants, goals; open: equiv

The ECO's coverage and mutant checks failed on the merges run, which read
release 1.2's cases: the command takes each entry of an extra bench's
``plusargs`` as a run of its own, so ``+cases=...`` stood apart. 16fa150
joins the two, and adds the rerouted-nets row to ``signoff/pending``. The
ECO's sign-off on the same database, recorded, then gave:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed
        error registers: 9 of 12849 registers' next states are undecided: _120276_, _120277_, _120278_, _120279_, _120284_ and 4 more
   OPEN  goals        4 of 5 items passed
        nets_rerouted 38947 (at most 1678)
   SIGNOFF OPEN galatea_msr_eco (not signed off): 27 passed; open: equiv, goals

Own checks
----------

Every own check passed on both databases in the ``make signoff`` run:
reset X, scan flush (8 chains, 12,839 flops, 5 lockup latches), scan
enable (12,839 SE pins, self-test 3 of 3), clock report, lane reports at
both corners, utilization, and on the ECO's database the floorplan check
and ``make check-eco-equiv`` (246 of 246 RS decoder registers equal, the
self-test's changed gate caught). Release 1.3's views (LEF, GDS, both
resolved SDCs, the max and min models of both corners, each with the
budget's driver and with an INVx1) passed ``make eco-check-views``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup, ``func`` SS / ``shift`` SS
     - +1.2 ps / +3.8 ps
     - +16.4 ps / +7.8 ps
   * - hold, FF, both modes
     - +4.0 ps
     - +4.4 ps
   * - IR drop VDD / VSS, power
     - 2.05% / 1.91%, 224.1 mW
     - 2.05% / 1.91%, 224.1 mW
   * - cclk skew, insertion (own clock report)
     - 55.8 ps, 329.0 ps
     - 56.2 ps, 329.4 ps
   * - lane spread SS (lanes 0 to 3)
     - 12.1, 12.4, 15.0, 16.9 ps
     - 13.2, 12.3, 14.8, 17.0 ps
   * - lane insertion SS, latest
     - 113.1 to 116.2 ps
     - 113.0 to 116.2 ps
   * - lane spread FF
     - 6.2 to 8.3 ps
     - 6.1 to 8.3 ps
   * - cells (final, without fill), SLVT
     - 80,143, 1.6%
     - 80,225, 1.7% (1,374)
   * - coverage lines, branches
     - 99.1%, 98.5%
     - 99.3%, 98.7%
   * - mutants, all and control
     - 96.7%, 85.0%
     - 96.7%, 85.0%

Release run
-----------

``signoff run signoff/galatea_msr_eco.toml --release`` on the same database,
which allows nothing open, failed on the two open items alone:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 532 s
   FAIL  goals        4 of 5 items passed, 0 s
   SIGNOFF FAIL galatea_msr_eco (not signed off): 28 passed; failed: equiv, goals; not applicable: antenna, rebuilt, levels, faults

Not run
-------

The release run of release 1.2 was not repeated; signoff-5's stands, on a
database that this run rebuilt equal. No CI run of the landing itself is
recorded here; a clean clone of 3824688 with an empty HOME passed
``.ci/run`` in 46 min beside this run's sign-offs, at the lowest priority.
