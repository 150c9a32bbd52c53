eco-1: why the routed ECO rerouted every net
===========================================

Database: route-1's ``5_route.odb`` (the routed block of signoff-1 and
signoff-2), read in a new OpenROAD session on 6 threads.

Cause
-----

The second version of the ECO stage ended its repair with incremental global
routing and then ran ``detailed_route``. The router read 805,537 guides,
which is every net of the block, and its first iteration reached 2.4
million violations before the run was stopped. A full route of the same
block starts at 24,824 (route-1). The routed database keeps the global route
guides of every net: of its 79,476 nets, 79,459 have guides and the same
79,459 have wires. The detailed router routes every net that has guides, on
top of the wires the net already has, so the ECO routed the whole block a
second time over the first.

.. code-block:: text

   exp: 79476 nets, 79459 with guides, 79459 with wires

Test
----

On the same database we destroyed the wires of 20 signal nets, cleared the
guides of every other net, and ran ``detailed_route`` for three iterations:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     122
   [INFO DRT-0184] Done with 52 vertical wires in 10 frboxes and 43 horizontal wires in 5 frboxes.
   [INFO DRT-0199]   Number of violations = 207.

Only the 20 nets were routed, and the first iteration ended at 207
violations instead of millions, the second at 198. Each iteration still
visits every region of the die, so each took about 20 minutes on 6 threads
and 27 GB, about what a full route's first iteration takes. The test was
stopped after the second iteration, so it shows the cause, not that such a
round converges.

Second attempt
--------------

The ECO stage was then written to clear the guides of every net except
those of new and resized cells, destroy those nets' wires, and give them
fresh guides from a full global route of the edited block. In the clean run
of 068f3d3 it repaired 45 slew nets (74 buffers), two setup endpoints and
11 hold endpoints (12 buffers), 96 cells in all, and sent 169 nets to the
router with 4,158 guides. The router then stopped in its first iteration:

.. code-block:: text

   Error: checkConnectivity break, net hsize[2]
   Segmentation fault

``hsize[2]`` was not among the 169 nets. The router rips up neighbours to
clear violations, and a neighbour without guides could not be routed back.

Fix
---

The ECO stage now changes no wire. It swaps cells to the same cell in the
SLVT flavour, which has the same footprint and pin shapes: setup repair
restricted to flavour swaps, then the drivers of nets over the slew limit.
It decides the swaps on extracted parasitics in one session and makes them
on the routed database in a second, since extraction drops the router's
patches. Hold misses, which need buffers, stay open. The run that did not
converge was not repeated, so the 2.4 million figure rests on the earlier
log alone.
