signoff-3: clean-checkout make signoff
======================================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of 068f3d3
with an empty ``build/``, on this machine, with the flow's pinned thread
counts (8, and 14 for detailed routing). Synthesis to detailed routing ran
in 1 h 38 min (placement 23 min, clock trees 17, global route 8, detailed
route 43). The ECO stage of 068f3d3 then stopped in the detailed router
(eco-1). The checkout was moved to 926561b, whose stage inputs up to
routing are the same files, which ``make`` confirmed by their content
hashes (``inputs unchanged ... kept`` for synthesis to route), and
``make signoff`` resumed from the ECO stage. The pending list of that
commit predated the run, so sign-off failed on two rows that now pass; the
list was brought to the run in 0cb3ec1 and ``signoff run`` repeated on the
same database, recorded. Both verdicts are below.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - cells
     - hold buffers
   * - placement (ideal clocks)
     - -0.2
     - -0.000
     - +9.8
     - 77,561
     - 0
   * - clock trees, func repair
     - -30.7 (``scan_in`` into lane heads)
     - -0.058
     - +7.3
     - 79,314
     - 653
   * - shift repair
     - +16.4 (shift)
     - 0.0
     - +9.8
     - 79,594
     - 872
   * - global route
     - -26.3 (``scan_in`` into lane heads)
     - -0.047
     - +9.9
     - 79,701
     - 942
   * - routed, extracted (ECO before)
     - -5.7
     - -0.007
     - -2.9
     - 79,701
     - 942
   * - ECO, 43 flavour swaps
     - +0.5
     - 0.0
     - -2.9
     - 79,701
     - 942

Placement left 14 pins up to 7 ps over the slew limit on the aligner's
timestamp nets, which the tree stage's repair cleared. Global routing had
no overflow (25% of the routing resources in use) and detailed routing
ended with 0 violations after 8 iterations. The chains were regrouped with
927 leaf changes left of 6,156. The ECO swapped 22 cells on failing setup
paths and 21 slew drivers to SLVT; 140 slew pins remained.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL galatea_msr (not signed off): 24 passed; failed: ir, slack; open: electrical
     fail hold/shift/SS: -0.002252 ns (at least 0), scan_en to u_unpacker.g_context[3].tail[70]$_DFF_P_/SE; 2 of 40269 endpoints miss
     fail pending/setup/func/SS: nothing fails under the pending row galatea_msr:slack:setup/func/SS: remove the row
     fail hold/func/FF: -0.001415 ns (at least 0), u_demux.pixel_data[107]$_DFF_P_/QN to u_unpacker.g_context[3].tail[107]$_DFF_P_/D
     fail pending/*: nothing fails under the pending row galatea_msr:ir: remove the row
     drop/VDD: 2.0873 % (at most 2.5), 14.6 mV at clkbuf_root (133.434, 129.33)
     drop/VSS: 1.9146 % (at most 2.5), 13.4 mV at g_lane[2].u_fifo.u_ram.u_macro (20.158, 76.896)

With the pending list brought to the run (0cb3ec1), ``signoff run
signoff/galatea_msr.toml --record`` on the same database:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 140 pins over; worst _066876_/A 0.392 ns (at most 0.32)
           fail slew/shift/SS: 140 pins over; worst _066876_/A 0.392 ns (at most 0.32)
   OPEN  slack        42 of 45 items passed
   SIGNOFF OPEN galatea_msr (not signed off): 25 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2 (route-1)
     - signoff-3
   * - setup WNS, func, SS
     - -68.6 ps
     - +0.5 ps
   * - hold WNS, FF
     - -1.7 ps
     - -1.4 ps (2 endpoints)
   * - hold WNS, shift, SS
     - met
     - -2.3 ps (2 endpoints)
   * - slew, SS
     - 194 pins
     - 140 pins
   * - static IR drop, VDD / VSS
     - 4.20% / 4.24%
     - 2.09% / 1.91%
   * - power
     - 223.0 mW
     - 224.0 mW
   * - hold buffers
     - about 6,100 at the tree stage
     - 942
   * - cells placed (sign-off count)
     - 77,930
     - 73,632
   * - mean cclk arrival, SS
     - 339.8 ps (own report)
     - 267.8 ps (sign-off)
   * - mutants, control
     - 14 of 20
     - 16 of 20

Flow against sign-off
---------------------

The same routed database, the flow's own extraction against sign-off's:

.. list-table::
   :header-rows: 1

   * - figure
     - flow
     - sign-off
   * - setup WNS, func, SS
     - +0.5 ps
     - +0.5 ps
   * - hold WNS, func, both corners (flow) and FF (sign-off)
     - -2.9 ps
     - -1.4 ps
   * - mean cclk register arrival, SS
     - 286.5 ps (own clock report, late derate)
     - 267.8 ps (mean of early and late)

Setup agrees to the tenth of a picosecond, and the flow's hold is 1.5 ps
pessimistic. The clock report takes the late arrival with the 5% derate,
so its mean sits above sign-off's midway figure by about the derate. The misses came from the margins, not from correlation: hold
was repaired with 10 ps in hand on global-route parasitics, and the
extracted routes took more than that on four endpoints. A margin of 15 ps
at global route, or hold buffers placed before detailed routing on
extracted estimates, would have covered them; neither was run.

Own checks
----------

``make signoff`` ran every own check after its first sign-off, on
``6_final.odb``, ``6_final.v`` and the flow's ``6_final.spef``:

.. code-block:: text

   check-reset-x: PASS (no X or Z on pix_valid, pix_data[240], evt_valid, hreadyout, hresp, and scan_out before stitching ...)
   check-scan-flush: PASS (8 chains, 12839 flops, 5 lockup latches, every pattern out at its latency and polarity)
   check-scan-enable: PASS (12839 SE pins on scan_en through buffers only, self-test caught all three bad copies)
   clock report: PASS      skew 57.9 ps (<= 80), insertion 331.0 ps (<= 350), mean register 286.5 ps
   lane report: PASS       slow: insertion 110.9 to 113.5 ps, spread 11.2 to 35.7 ps; fast: 69.0 to 70.8 ps, 5.7 to 18.8 ps
   utilization report: PASS  51.8% (51.0 to 55.0%), SLVT 1.7% of cells

The macro clock pins lead the mean register arrival by 70.5 ps (ring read
clocks), 71.0 ps (ring write clocks), 88.5 ps (lane FIFO read clocks) and
117.2 ps (packet stores), 77.2 ps over all 40. The delay chain sets the
mean over all pins, and the store group's buffer is the shortest, so the
stores lead by more than the 70 ps aimed at; their write paths still meet
setup.

``make views`` and ``make check-views`` ran on the same database: LEF,
GDS and both resolved SDCs pass; the timing models miss the 5 ps tolerance
on east hold and the AHB ports (up to 13.0 ps slow, 8.7 ps fast), as in
views-1.

Not run or open
---------------

- The ECO adds no buffer on the routed database, so the four hold misses
  (2.3 ps at most) and the 140 slew pins stay open.
- The release run, ``signoff run signoff/galatea_msr.toml --release`` on the
  same database and pending list, failed as expected while rows are open:
  ``SIGNOFF FAIL galatea_msr (not signed off): 26 passed; failed: slack,
  electrical``. Its 26 passes count ``record``, which the recorded run left
  not applicable.
- The sign-off ran in a checkout with no locked limits beside it, so the
  lock check was not applicable there; the locked files are the committed
  ones.
