scan-1: chain order from placement, lockup latches and the func scan exception
=============================================================================

Sign-off (signoff-2) failed setup in ``func`` at SS by -68.6 ps on links from
the ``scan_in`` ports to the first flops of the chains. We reordered the
chains from placement, put a lockup latch where a chain leaves its lane or
AHB clock, added a netlist check of the scan enable tree, and narrowed the
``func`` scan exception to the links that change clock.

Cause
-----

The head distance was not the cause. On the routed database the failing
paths have 90 to 150 ps of data delay (input buffer, wire and hold buffers
from shift repair). The ``scan_in`` input delay is 355.5 ps after the mean
cclk arrival, which sign-off takes at a register's clock pin (339 ps in), so
a bound of 800 ps left under 90 ps for the path. The bound came from
``set_max_delay 800`` on every SI pin, and for chains 0 to 4 also from the
crossing bound of the functional SDC on ``scan_in`` into the lane and AHB
clocks. The head of chain 5 was 28 um from its pin and still missed by 50 ps.

Fix
---

- ``scan_stitch`` orders the lane and AHB heads by nearest neighbour from the
  ``scan_in`` pin, falling-edge flops first. Each cclk run climbs in rows on
  the left of its pins and comes back down on the right. The flop nearest
  ``scan_in`` (chains 5 to 7) starts the run and the flop nearest
  ``scan_out`` ends it. Synchronizer stages neither start nor end a chain.
- Where a chain passes from a lane or AHB flop to a cclk flop, a
  ``DLLx1_ASAP7_75t_L`` (transparent while its clock is low) named
  ``scan_lockup_N`` is placed on the last launching flop and clocked from
  that flop's clock net. The stitch stops if a chain changes clock anywhere
  else, or leaves its clock on a negative-edge flop.
- The scan flush traces the latches, models them four-state from Liberty
  and counts them.
- ``scripts/check_scan_enable.py`` (``make check-scan-enable``) walks back
  from every SE pin and passes only if it reaches the ``scan_en`` port
  through buffers, as the Liberty functions define them.
- In ``func``, cclk-to-cclk, lane-to-lane and AHB-to-AHB links and
  ``scan_in`` into chains 5 to 7 are timed as they stand. The five links
  into cclk keep the 800 ps crossing bound without hold. ``scan_in`` into
  the lane and AHB heads gets a 3000 ps bound (the shift window) without
  hold.

Head and tail distances
-----------------------

Both columns use the cell positions of ``build/flow/3_place.odb``: the old
stitch as it was placed there, and the new stitch applied to the same
positions. Distances are Manhattan, from the cell centre to the pin, in um.

.. list-table::
   :header-rows: 1

   * - chain
     - head before
     - head after
     - tail before
     - tail after
   * - 0 (lane 0)
     - 22.4
     - 22.4
     - 136.3
     - 11.6
   * - 1 (lane 1)
     - 88.8
     - 85.6
     - 146.6
     - 3.7
   * - 2 (lane 2)
     - 150.1
     - 149.8
     - 142.6
     - 7.7
   * - 3 (lane 3)
     - 215.3
     - 212.2
     - 133.4
     - 3.5
   * - 4 (AHB)
     - 200.3
     - 199.8
     - 138.5
     - 16.5
   * - 5
     - 27.9
     - 27.2
     - 168.3
     - 28.3
   * - 6
     - 31.0
     - 10.7
     - 155.3
     - 10.7
   * - 7
     - 16.0
     - 5.8
     - 138.3
     - 5.6

The heads of chains 0 to 4 stay far from their pins, because every lane
flop sits by the west edge and every AHB flop far from pin 4. The chains'
summed link lengths grew by 1% to 14% (2,549 to 2,907 um on chain 4).

A full placement (``place.tcl`` as committed before this change, with this
``scan.tcl``, in ``build/scan_dev``) stitched with the same results within
0.7 um and reported:

.. code-block:: text

   scan: chain 4 has 1605 flops and 1 lockup latches, head 200.3 um from scan_in, tail 16.8 um from scan_out
   scan: chain 7 has 1604 flops and 0 lockup latches, head 6.1 um from scan_in, tail 5.7 um from scan_out
   place: 76343 cells, 10417.3 um2 of cells and taps, 6347.5 um2 of macros, utilization 50.8%
   worst slack max -19.8

That run and the first restitched copy were made before the rows on the
right of the pins were turned round. The fix changes only the order inside
those rows, not the heads or the tails. A second copy with the fix passed
the flush as well.

Flush and scan enable
---------------------

On the placed database the flush passed with the latches in the chains:

.. code-block:: text

   chain  flops lockups falling inverted latency first bit polarity  result
       0   1605       1      17      yes    1604      1604 inverted  PASS
       4   1605       1       0      yes    1605      1605 inverted  PASS
       7   1604       0       0       no    1604      1604     true  PASS
   check-scan-flush: PASS (8 chains, 12839 flops, 5 lockup latches, ...)

With ``--inject`` (SI of one flop in chain 2 tied low) the flush failed on
chain 2 (``never - FAIL``). The enable check passed on ``6_final.v``
(12,839 SE pins, 386 buffers, at most 16 deep) and on the placed database
(377 buffers). Its self-test rewires the SE pin of one flop to a tie, through
an inverter and through an AND gate with ``scan_mode``, and each copy failed
on that flop alone. Run on its own, the inverter copy exits 1:

.. code-block:: text

   u_unpacker.write_pointer[1]$_SDFF_PP0_: scan_enable_probe_cell (INVx1_ASAP7_75t_R) is no buffer
   check-scan-enable: FAIL (1 of 12839 SE pins not on scan_en through buffers, .../bad_inverter.v)

Func timing on the routed database
----------------------------------

OpenSTA in ``openroad`` on ``build/flow/6_final.odb`` with
``6_final.spef``, SS, propagated clocks and ``::clock_tree_built`` set as
sign-off does. That database has the old chains and no latches, so the five
clock-changing links there run straight from the last lane or AHB flop.

.. list-table::
   :header-rows: 1

   * - func scan SDC
     - worst setup (ps)
     - TNS (ns)
     - worst setup on SI (ps)
     - worst hold on SI (ps)
     - SI without hold check
   * - previous (every SI)
     - -68.6
     - -0.330
     - -68.6 (``scan_in[4]``)
     - none checked
     - 12,839
   * - narrowed
     - -9.7 (not a scan path)
     - -0.039
     - +317.5 (``scan_in[5]``, timed on cclk)
     - +16.6 (cclk)
     - 10

With the narrowed file the ``scan_in`` links into the lane and AHB heads
have at least 2,131 ps of slack against 3,000, and the five clock-changing
links at least 533.6 ps against 800.

On the placed database (placement parasitics, ideal clocks, SS) with the
narrowed file, ``scan_in`` into the heads of chains 5 to 7 had at least
443.3 ps of setup slack on cclk and 9.6 ps of hold. The links from the five
latches had at least 548.1 ps against 800, and the lane and AHB flops into
the latches at least 664.8 ps. Worst setup there was -19.8 ps with either
file, on an endpoint that is no SI pin.

What was not done
-----------------

- Hold on the SI links in ``func`` was checked at SS only. No fast-corner
  parasitics were read, so FF hold of the newly timed links is open.
- The latches were not timed through the tree (no run reached CTS), and the
  new chains were not taken to routing or sign-off.
- The flush shows that the latches pass data at the expected cycle. It does
  not show a hold margin, since the models have no delays.
