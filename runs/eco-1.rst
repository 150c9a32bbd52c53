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

Fix
---

The ECO stage now clears the guides of every net except those of new and
resized cells, destroys those nets' wires, and gives them fresh guides from
a full global route of the edited block. It skips all of this when the
routed block has no setup, hold or electrical miss. The run that did not
converge before the fix was not repeated without it, so the 2.4 million
figure rests on the earlier log alone.
