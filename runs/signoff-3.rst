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

RERUN_VERDICT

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

OWN_CHECKS

Not run or open
---------------

- The ECO adds no buffer on the routed database, so the four hold misses
  (2.3 ps at most) and the 140 slew pins stay open.
- The release run (``--release``) is recorded in the README's status.
- The sign-off ran without ``../shared``, so the lock check was not
  applicable in this checkout; the locked files are the committed ones.
