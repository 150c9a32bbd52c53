eco-trial-1: a routed ECO on the grade's final database
=======================================================

At ed6a99e, ``make grade-eco-trial`` (``grade/eco_trial.tcl``) on
g1250-2's ``6_final.odb``, 14 threads. The router's own check gives 905
markers on that database, none of which comes back on a small box
(router-check-1). Release 1.2's routed database, in release 1.3's ECO, made
the router's first pass take up the clock nets over its own markers and stop
on pins without access points (DRT-1231, eco-3). This trial asks whether
the grade's database takes a routed ECO as it stands.

The edit
--------

Fillers removed; 24 BUFx2 buffers inserted, one on every (n/24)-th two-pin
signal net between standard cells in name order, so that they spread over
the die; the new cells legalized with every other cell locked (24 moved
7.5 um in all, 0.5 um at most); incremental global routing; the wires of
the 48 touched nets destroyed. Detailed routing then ran with every net
free, as a plain ``detailed_route`` does after any edit. Timing was not
judged; the trial database stays in ``build/g1250/eco_trial/``.

Result
------

.. code-block:: text

   buffers 24 of 24
   touched nets 48, unrouted after the route 0
   untouched nets rerouted 127 of 75564
   detailed route 36.6 minutes

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
   * - 0 (the whole die, 14 min 15 s)
     - 238 (M1 and M2 spacing 220, shorts 15, end-of-line 3)
   * - 1
     - 225
   * - 2
     - 232
   * - 3
     - 11
   * - 4 (guide tiles)
     - 0

No DRT-1231 appeared. Peak memory was 33.7 GB, total wire length 642,763 um
against the final database's 642,747 um.

Which wires changed
-------------------

A scratch query, not committed, wrote every net's wire encoding and pin
places from both databases. Of the 127 untouched nets whose encoding
differs:

- 71 are signal nets, each with a pin within 10.1 um of a new buffer
  (median 2.4 um).
- 56 are clock nets: ``cclk``, ``cclk_regs``, ``ahb_clk`` and the four
  lane capture clocks with their first tree nets, the register trunks,
  the 16 gated clocks of the CRC and the unpacker with their first tree
  nets, three delay nets of the ``cclk`` tree and one leaf. On ``cclk``
  and ``clknet_0_cclk`` three entries differ, among them non-default rule
  entries that the router writes; on the trunks and the leaf more do, so
  segments moved. The router takes up clock trunks in any ECO (the flow
  notes for ECOs say the same), so a routed ECO on the grade needs the
  clock report and the lane reports again.

Conclusion
----------

The 905 markers of the router's own check did not make the router reroute
the grade: a routed ECO of 24 buffers touched 127 nets beyond its own 48,
routed clean in five iterations and took 37 minutes. Release 1.2's
database took 38,947 rerouted nets and the fallback route in release 1.3's
ECO. No flow step of the grade was changed for the markers.

Not done: timing, extraction and the own checks on the trial database, and
the same trial with the clock nets held.
