eco-2: a routed ECO that reroutes only the nets it touches
==========================================================

The ECO stage of the flow swaps cells to the same footprint in another
flavour and changes no wire (eco-1). A production block also needs an ECO
that inserts and resizes cells on the routed database and routes only what
it touched. Two attempts failed in eco-1. This record is the third.

Cause of the first two failures
-------------------------------

On the routed database of ORFS's own asap7 ``gcd`` (431 nets), a session
that runs ``extract_parasitics`` rewrites every wire: all 431 nets changed
and all 507 patch rectangles of the router were dropped. A
``detailed_route`` after it stopped on 50 nets with ``checkConnectivity
break`` (DRT-0206), the error of the second attempt. The first attempt also
extracted in the session that routed, so it plausibly failed the same way.
Clearing the guides of untouched nets without extracting fails on its own
too: violations went from 40 to 64 over 46 iterations, and 304 of 425
untouched nets were rewritten.

Recipes tried on gcd
--------------------

Edits: two buffers on long nets, one hold buffer and one upsized cell, nine
touched nets, four threads. "Changed" counts the untouched nets whose wire
differs from the routed database, of 425 compared by
``scripts/check_eco_wires.py``.

.. list-table::
   :header-rows: 1

   * - recipe
     - guides read
     - violations by iteration
     - time
     - changed
   * - no edit, new session
     - 2,990
     - 4, 4, 4, 0
     - 28 s
     - 6 (clock nets)
   * - standard round, no extraction in the session
     - 3,022
     - 38, 11, 4, 0
     - 46 s
     - 4
   * - route, edit and route again in one session
     - 2,990, then 3,013
     - 67, 7, 5, 0
     - 69 s
     - 24
   * - held nets, first pass
     - 189
     - 37, 3, 3, 3, 0
     - 26 s
     - 0
   * - held nets, second pass with 4 neighbours freed
     - 334
     - 0
     - 5 s
     - 4 (the freed neighbours)

The in-session round, which the router's own regression test uses (route,
change, route again), read every guide again in its second call, and the
incremental global route deleted the wires of 21 untouched nets. The
held-nets round (``flow/eco_route.tcl`` with ``flow/eco_hold.tcl``) turns
every untouched routed net into special wiring, detaches its wire and sets
its guides aside, routes, and attaches the wire again. Three workarounds
were needed: stored access points are removed first (the router crashed
writing them back in ``dbITerm::setAccessPoint``), wires are detached
rather than destroyed (the router drops every special net's wire when it
writes back), and patch rectangles are read from the raw wire data. The
router does not check corner spacing between its own wires and special
wiring, so a check session frees the neighbours that share a marker with a
touched net for a second pass.

Block
-----

Extraction runs in a session of its own, and the editing sessions read its
SPEF for each corner. On a copy of rc-1's routed block the ``func`` edit
added 74 slew buffers and 75 hold buffers and resized 8 cells, 292 touched
nets, and took hold from -1.0 to +10.0 ps; the ``shift`` edit added one hold
buffer (hold -3.0 to +10.0 ps, shift setup 30.0 to 0.9 ps). Holding the
75,020 untouched nets took 69 s and 4 GB, and the wire check found all of
them unchanged after release. ``check_drc`` over the whole die peaked at
44 GB, so the check runs on the tiles of a 4 by 4 grid that hold touched
guides (10.3 GB, 9.7 min); on the clean route it found 754 markers, none on
a touched net, although the router had ended with none.

The first pass routed the 294 touched nets over 4,071 guides, on 4 threads
beside the sign-off runs of signoff-4:

.. code-block:: text

   eco: 75020 nets held as special wiring (1636470 shapes), 15031 access points removed
   [INFO DRT-0157] Number of guides:     4071
   violations by iteration: 599, 91, 52, 20, 20, 18, 18, 18
   eco: 75020 held nets released with their own wires
   Elapsed (wall clock) time: 39:46, maximum resident set size 24.3 GB
   eco wires: 75020 untouched routed nets compared, 75020 unchanged, 294 touched or freed nets routed
   PASS  every untouched net kept its wire

A first try with 64 iterations stayed at 18 violations from the fifth to
the sixteenth iteration and was stopped. Of the 18 markers, 16 are shorts
between a new net (a buffer of the edit) and a held net, where the new
cells' pins lie under held wiring that the router cannot move, one is a
short and one a spacing marker between two held nets. The second pass
frees the 18 held nets named in the router's markers and routes again.

.. code-block:: text

   eco: 75002 nets held as special wiring (1635580 shapes), 1516 access points removed
   [INFO DRT-0157] Number of guides:     4410
   violations by iteration: 43, (stopped in the second iteration)

The second pass ended its first iteration at 43 violations and was stopped
in its second, after 26 minutes, to leave the machine idle for the CI
timing. It has not been run to the end, so the third attempt is not shown
to converge on the block: it routes only the touched nets and keeps every
other wire, but the edits' new cells sit under held wiring that only a
freed neighbour can clear, and whether the second pass clears it is open.
Its tiled check step was not run on the block's result.

Release 1.1 did not need it. After the fitted estimate and the margins at
global route (rc-1), the block came out of routing with 11 slew pins and 10
``shift`` setup endpoints, which five flavour swaps closed (signoff-4). The
ECO limit therefore stays listed, with its three attempts and cause.

Not done: a sign-off run on any database of this ECO, and the stage wiring
in ``flow/flow.mk``. The scripts are ``flow/eco_route.tcl``,
``flow/eco_hold.tcl`` and ``scripts/check_eco_wires.py``; the wire check was
seen to fail on two bad inputs.
