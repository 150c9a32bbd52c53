lane-1: lane data paths of release 1.1, pin by pin
===================================================

Databases: run signoff-4, the release 1.1 block. The extracted figures are
read from ``6_final.odb`` with its SPEF, the estimates from its global-route
database ``5_1_grt.odb`` through the stored routes on the fitted layer RC,
as the global-route hold passes saw them. ``scripts/lane_paths.tcl`` timed
each of the 136 paths from a lane data pin to a capture flop, and the lane
FIFOs' write pins, in eight sessions (both modes, both corners, estimate and
extraction), one corner a session, with the ``func`` SDC alone or the
``shift`` SDC. ``scripts/lane_paths_summary.py`` made the tables.
``scripts/lane_stage_cells.tcl`` counted the cells on the lane paths in each
stage's database. The wire figure is the sum of the half perimeters of a
path's nets, not the routed length.

Cause of the spread
-------------------

Every lane data pin had its port buffer after placement and nothing else.
The ``shift`` hold session of the clock-tree stage then put BUFx2 hold
buffers on all 68 pins, and the global-route ``shift`` pass at the fast
corner added seven more on lane 3:

.. list-table::
   :header-rows: 1

   * - database
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - after the clock-tree ``func`` repair
     - 0
     - 0
     - 0
     - 0
   * - after its ``shift`` session
     - 34
     - 17
     - 34
     - 34
   * - after global routing, and routed
     - 34
     - 17
     - 34
     - 41

Lane 1 got one buffer on each pin, ahead of both flops, so its paths stayed
alike and its spread was 12.2 ps. Lanes 0 and 2 got one buffer ahead of both
flops and a second one ahead of the rising-edge flop only, which delays 17
of their 34 paths by about 24 ps at the slow corner: spreads of 35.7 and
34.5 ps. Lane 3 had that too, and the global-route pass put one more buffer
ahead of both flops of seven pins (``hold7198`` on ``lane3_data[4]`` among
them), so that those pins' rising-edge paths carried four cells against
two on the other pins' falling-edge paths: 52.8 ps. Only the rising-edge flops need ``shift`` hold, since the
falling-edge ones capture half a shift period later. Lane 1 needed fewer
buffers because its scan mux took ``cclk`` from a tree net that clocks its
flops about 10 ps earlier than the other lanes' at the fast corner.

Extracted figures
-----------------

Slow corner, ``func`` (spread and clock in ps, cells per path counted with
the port buffer):

.. list-table::
   :header-rows: 1

   * - lane
     - spread
     - clock at the flops
     - data
     - hold, rising / falling flops
     - paths of 2 / 3 / 4 cells
   * - 0
     - 35.7
     - 105.8 to 113.5
     - 47.9 to 76.0
     - 100.5 / 58.3
     - 17 / 17 / 0
   * - 1
     - 12.2
     - 104.7 to 114.7
     - 47.7 to 52.6
     - 78.5 / 57.9
     - 34 / 0 / 0
   * - 2
     - 34.5
     - 104.8 to 112.5
     - 48.2 to 76.1
     - 101.6 / 59.4
     - 17 / 17 / 0
   * - 3
     - 52.8
     - 103.0 to 110.5
     - 48.0 to 94.8
     - 105.4 / 62.3
     - 10 / 17 / 7

Lane 3 at the slow corner in ``func``, from the report (the paths with
the smallest and the largest data-minus-clock, and both paths of
``lane3_data[4]``; the flop column is left out):

.. code-block:: text

   lane port           edge     wire    data   clock    d - c   setup    hold  cells
   3    lane3_data[2]  fall      9.3    48.0   109.8    -61.9   376.0    62.3  BUFx2_L>BUFx2_L
   3    lane3_data[4]  rise     13.9    91.9   104.3    -12.4   337.0   122.6  BUFx2_L>BUFx2_L>BUFx2_L>BUFx2_L
   3    lane3_data[4]  fall     11.5    69.0   110.3    -41.3   355.7    77.9  BUFx2_L>BUFx2_L>BUFx2_L
   3    lane3_data[11] rise     17.4    94.8   103.9     -9.1   333.3   126.0  BUFx2_L>BUFx2_L>BUFx2_L>BUFx2_L

Fast corner, ``shift``, hold slack at the rising-edge flops: lane 0 14.1 ps,
lane 1 11.5 ps, lane 2 20.1 ps, lane 3 18.1 ps (worst pin of each). Behind
two cells a pin had 11.5 to 15.9 ps (lane 1), behind three 14.1 to 20.1 ps.
A BUFx2 adds about 12 ps at that corner, so the port buffer alone would
have left lanes 0, 2 and 3 at about 2 to 8 ps, under the 10 ps margin, which
is why repair added the buffers. In ``func`` the fast-corner spreads were
18.8, 7.0, 17.5 and 26.3 ps.

Estimate against extraction
---------------------------

Hold slack lost from the global-route estimate to extraction, per endpoint,
in ps (positive is lost):

.. list-table::
   :header-rows: 1

   * - endpoints
     - ``shift`` fast, worst
     - ``shift`` slow, worst
     - ``func`` fast, worst
     - ``func`` slow, worst
   * - lane capture flops, rising edge
     - 4.7
     - 7.6
     - -3.0
     - -6.0
   * - lane capture flops, falling edge
     - 1.7
     - 7.7
     - -4.4
     - -5.3
   * - lane FIFO ``wdata_in``
     - 14.3
     - 33.1
     - 14.3
     - 33.1
   * - lane FIFO ``waddr_in``
     - 13.7
     - 24.0
     - 13.7
     - 24.2
   * - lane FIFO ``wen_in``
     - 11.3
     - 20.7
     - 11.3
     - 20.9

At the capture flops the estimate reads the lane clock late in ``func`` (by
15 to 20 ps at the slow corner), so extraction gains hold there. In
``shift`` the flops are clocked from ``cclk`` and lose up to 4.7 ps at the
fast corner. The lane FIFOs' write pins lose up to 14.3 ps at the fast
corner, more than the 10 ps margin, in both modes; they met hold at
sign-off with 8.0 ps at the fast corner.

Decisions
---------

- Each lane data path carries its port buffer and two delay buffers, all
  BUFx2, dont_touch with their nets, from placement on. The derivation is
  in the specification's clock section: with the rising-edge flops at 14 to
  27 ps of ``shift`` hold behind three cells and at most 4.7 ps lost to
  extraction, no repair is needed on the pins.
- The lane clock lead stays at 60 ps at the slow corner.
- The global-route hold passes give the lane FIFO write clocks 5 ps (fast)
  and 25 ps (slow) of extra hold uncertainty, the loss above less the 10 ps
  margin.

Not measured: the routed wire length of each path (the database interface
returns no length that Tcl can read), and the ``func`` loss at the FIFO
write pins with the ``func_scan`` constraints added.
