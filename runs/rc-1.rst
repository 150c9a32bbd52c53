rc-1: global-route estimates against extraction
===============================================

Database: the clean build of f7aaa16 (the flow of release 1.0), built again
from an empty build folder. The estimates are read from its global-route
database ``5_1_grt.odb`` (the stored guides, as the stage's last
``estimate_parasitics -global_routing`` saw them) and the extracted figures
from its routed database ``5_route.odb`` with the kit's extraction rules, as
the ECO stage extracts. Both were read by ``scripts/rc_correlation.py`` in
the ``func`` mode with the sign-off SDC pair and the flow's scan-link
constraints (which free ``scan_en``), one corner a session as sign-off reads
them. ``scripts/rc_fit.py`` made the tables below. The ``shift`` mode was not
read separately.

Resistance
----------

The global-route estimate was optimistic on resistance, not on capacitance.
Over the 13,886 signal nets with at least 10 um of guides, extraction gave
1.39 times the estimated wire resistance at the median and 1.86 times at the
90th percentile, while the capacitance came out at 0.97 and 1.14. Routed
wires are only 3% longer than their guides at the median, so the difference
is in the resistance per micron, most on M2, M3 and M6. A positive
least-squares fit of the extracted wire resistance and capacitance to each
net's guide length per layer gave:

.. list-table::
   :header-rows: 1

   * - layer
     - guides (um)
     - platform r (kohm/um)
     - fitted r
     - platform c (fF/um)
     - fitted c
   * - M2
     - 99,641
     - 0.0462
     - 0.0645
     - 0.1845
     - 0.1895
   * - M3
     - 146,392
     - 0.0363
     - 0.0471
     - 0.1540
     - 0.1631
   * - M4
     - 111,272
     - 0.0203
     - 0.0225
     - 0.1894
     - 0.1885
   * - M5
     - 57,942
     - 0.0193
     - 0.0199
     - 0.1716
     - 0.1933
   * - M6
     - 49,328
     - 0.0119
     - 0.0155
     - 0.1761
     - 0.1645
   * - M7
     - 11,467
     - 0.0125
     - 0.0143
     - 0.1470
     - 0.1787

.. code-block:: text

   extracted / estimated wire     median   p90     p99     max
     cap, stock RC                 0.972   1.143   1.354   1.848
     res, stock RC                 1.388   1.856   2.286   2.798
     cap, fitted RC                1.024   1.202   1.364   2.864
     res, fitted RC                1.092   1.410   1.719   2.157

The fit is written to ``flow/grt_rc.tcl``, which the global-route stage
reads after the platform's values. It was judged on the same database it
was fitted to, not on a second one. Clock nets (1,011) were left out: they
extract at 1.76 times the estimated resistance and 0.79 times the
capacitance, since their non-default rule doubles the spacing, and their
arrivals came out 25 ps earlier at the slow corner and 16 ps earlier at the
fast corner than estimated.

Slew
----

Extraction took pins over the limit wherever a net was long. At the slow
corner the estimate had every pin at or under 319.6 ps, and extraction put
202 pins of 46 nets over 320 ps, all on nets of 99 to 221 um:

.. code-block:: text

   driver class                  pins   nets worst ps length um
   flop (SDFHx1)                  101     23    376.6   101-124
   logic, LVT (BUFx2)              61     13    355.1   170-221
   logic, LVT (AND2x2)             16      4    353.7   150-159
   logic, LVT (INVx1)              11      2    358.6   105-113
   logic, LVT (OAI21x1)            10      1    339.1    99- 99
   logic, LVT (OR4x1)               3      3    373.2   109-111

No port, macro output or tie drove any of them. The flops are drive-1 scan
flops of the funnel and the timestamp paths whose output runs over 100 um,
and the logic drivers are repair buffers and gates at the end of long
wires. With the fitted RC the estimate already puts the worst flop nets over
the limit (342 ps estimated for 377 ps extracted), so repair at global route
sizes or buffers them. What the fit leaves, extracted minus estimated slew:

.. list-table::
   :header-rows: 1

   * - guide length (um)
     - pins
     - stock RC, p99 / max (ps)
     - fitted RC, p99 / max (ps)
   * - 0 to 10
     - 95,128
     - 2.0 / 12.1
     - 1.1 / 8.3
   * - 10 to 25
     - 47,325
     - 7.2 / 24.0
     - 5.4 / 19.0
   * - 25 to 50
     - 30,349
     - 17.0 / 34.8
     - 10.1 / 30.8
   * - 50 to 100
     - 18,749
     - 37.9 / 83.7
     - 22.5 / 91.4
   * - 100 to 200
     - 3,187
     - 71.6 / 106.6
     - 54.3 / 107.4
   * - over 200
     - 367
     - 39.4 / 44.6
     - 30.5 / 30.6

By main layer the largest residuals are on M4 to M6 (p99 26 to 50 ps with
the fitted RC). The slew and capacitance margins of ``repair_design`` are
derived from this table in the specification (Routing estimates and
margins): 20% of the limit, 64 ps, covers the 99th percentile of every
length bin, and the few nets beyond it are left to the ECO stage.

Hold
----

Estimated minus extracted hold slack, at endpoints with less than 30 ps
(40 ps for the class table) estimated:

.. code-block:: text

   fast, stock RC:  14,658 endpoints, loss p99 5.9 ps, max 17.8 ps
   fast, fitted RC: 14,588 endpoints, loss p99 5.9 ps, max 17.9 ps
   slow, stock RC:  22 endpoints, loss p99 17.8 ps, max 18.1 ps
   est   14.6  ext   -1.0  u_unpacker.g_context\[3\].tail\[107\]$_DFF_P_/D   (fast)
   est    6.7  ext   -3.0  u_unpacker.g_context\[3\].tail\[70\]$_DFF_P_/SE   (slow)

.. list-table::
   :header-rows: 1

   * - capture class (fast corner)
     - endpoints under 40 ps
     - loss p50 / p99 / max (ps)
   * - ``u_unpacker.g_context`` (gated)
     - 756
     - 0.8 / 16.5 / 20.0
   * - ``u_unpacker.g_entry`` (gated)
     - 1,822
     - 0.8 / 7.5 / 16.9
   * - lane FIFO write pins
     - 521
     - 1.9 / 8.5 / 13.8
   * - ``u_crc.g_gate`` (gated)
     - 271
     - 0.7 / 7.6 / 9.1
   * - every other class
     - about 11,200
     - at most 8.9

The loss is in the clock-gated branches of the unpacker. The fit changes
it little, since it comes from the clock estimate, not from the data wires.
A hold margin of 22 ps on those classes at the fast corner would have sent
2,081 gated endpoints to repair, against a budget of 1,000 hold buffers for
the block, so the margin stays 10 ps and the gated tail is left to the ECO
stage on extracted parasitics. The stage's two-corner session read 9.9 ps
as its worst hold, while the slow corner alone reads 6.7 ps at an SE pin
of the same database, so hold is now repaired in sessions of one corner and
mode each.

Not checked: the ``shift`` mode was read through the ``func`` session with
``scan_en`` free, not with the ``shift`` SDC. The per-branch cause of the
clock estimate's error was not traced further than the class table.

Second database
---------------

The same measurement on the routed block of the clean build of 95f2fb2,
which was built with the fitted RC and the margins above, serves as a check
on a database the fit had not seen. Fitted again there, the layer values
moved by at most 4% (M2 resistance 0.0674 against 0.0645 kohm/um), and the
fitted estimate read the extracted resistance 1.08 times too low at the
median. What extraction added to slew, over the fitted estimate:

.. code-block:: text

   guide length um  pins     p99    max
   0-10              95214     1.1    12.3
   10-25             47659     5.4    19.4
   25-50             31006    10.0    32.3
   50-100            19233    26.1    96.4
   100-200            2193    42.4    67.8
   >200                210    15.2    19.9

Every length class stays inside the 64 ps margin at the 99th percentile.
Fourteen pins of seven nets came out over 320 ps, by at most 24.6 ps: four
84 um scan links from drive-1 flops whose estimate read 96 ps low, three
103 um nets of the same kind, and one 149 um AND2x2 net into the four CRC
gates. Hold lost at most 14.3 ps at the fast corner (5.1 ps at the 99th
percentile) and 9.8 ps at the slow corner, and the worst extracted hold in
the flow's ECO session was +3.9 ps.
