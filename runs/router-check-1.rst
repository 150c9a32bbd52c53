router-check-1: the router's own check on the grade's routed stages
===================================================================

``make router-check`` ran the detailed router's own DRC (``check_drc``) in
a fresh OpenROAD session on each saved database of g1250-2, from the
router's output to the final database, at 4 threads. Each database is
checked in 9 by 5 tiles of about 29 by 26 um with a margin of one check
region (3.99 um). The markers are then grouped, and each group is checked
again on a box of at most 3 um around it. A marker counts only if that
second check reports it too.

By stage
--------

.. list-table::
   :header-rows: 1

   * - stage database
     - step that wrote it
     - markers found
     - confirmed
   * - ``5_2_route_unfilled``
     - detailed routing (router's own count at its end: 0)
     - 905
     - 0
   * - ``5_route``
     - fill cells and supply connection
     - 905
     - 0
   * - ``6_eco``
     - the post-route ECO's 10 flavour swaps and the instance renames
     - 905
     - 0
   * - ``6_final``
     - final views (the database is byte-identical to ``6_eco``)
     - 905
     - 0

The marker lists (``STAGE.rpt``) of the four stages are identical. The
905 markers are 603 end-of-line keep-out,
137 metal spacing, 76 corner spacing, 74 end-of-line spacing and 15 minimum
width, on M2 to M5. 761 lie on one signal net, 87 between two signal nets,
50 on clock nets alone and 7 between a clock and a signal net. No step
after routing adds or removes one.

.. code-block:: text

   router check: 5_2_route_unfilled, 905 markers found, 0 confirmed
   router check: 5_route, 905 markers found, 0 confirmed
   router check: 6_eco, 905 markers found, 0 confirmed
   router check: 6_final, 905 markers found, 0 confirmed
   router check: PASS, 6_final has no confirmed markers (905 found, 905 unconfirmed)

Cause
-----

No step of the flow makes these markers, since the router's own output
already shows all 905. They come from ``check_drc`` itself. It checks
the die in regions of 7 gcells (3.99 um), and each region loads only the
shapes that touch a box a fixed distance wider. At the edge of that box
it can load a via without the wire that joins it, and it then flags the
cut-off shape, even outside its own region. The evidence for this:

- 785 of the 905 markers lie within 0.1 um of 27 straight lines at
  multiples of the 3.99 um region pitch (for example y = 39.9, 67.9 and
  75.8 um, x = 8.0, 55.9 and 127.7 um).
- Re-checked on boxes of up to 3 um around them (238 boxes, 7.9 s a box),
  none of the 905 comes back.
- On ORFS's stock gcd, routed clean, ``check_drc`` gives 5 such markers at
  every stage and none on small boxes. The gcd wires under them fill the
  flagged gaps in the stored database. Changing only the non-default rule
  spacing, which sets the load distance, made them vanish.
- Planted shapes on a gcd copy (a supply box, an obstruction and six
  signal boxes) gave 41 markers, and the small-box check confirmed all 36
  that the shapes cause (``make check-router-check``).

So the flow needs no change for this, and the grade's final database is
clean by the router's check once each marker is confirmed.

What was not done
-----------------

- The small box clears the gcd artifacts up to 3.5 um across. The 3 um
  box is below that, but we have not proved that it can never hide a real
  marker that only geometry farther away would show.
- Release 1.2's routed stages were not checked, because its build is not
  on this machine.
- We have not tested whether a routed ECO's detailed router acts on these
  markers. Release 1.3's ECO stopped on pins without access points and
  took up nets over its own markers (eco-2, eco-3), so a later routed ECO
  on the grade should be tried before it is relied on.
- ``6_final`` reused the tile and confirmation reports of ``6_eco``
  (``ROUTER_CHECK_REUSE=1``), because ``cmp`` found the two databases
  byte-identical. The other three stages were checked in full.
