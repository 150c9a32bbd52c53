eco-3: COUNTER_CLEAR as a functional ECO on release 1.2's routed block
=======================================================================

Release 1.3 adds ``COUNTER_CLEAR`` (``0x10C``) to the routed database of
release 1.2 (signoff-5). The change is 82 gates from
``eco/counter_clear.tcl``, placed beside their loads with every other cell
locked, and routed by the passes of ``eco/route.sh``. This record covers
the trials on a copy of signoff-5's database (``build/eco_dev``) and the
runs in the clean checkout of signoff-6, whose frozen stages rebuilt
signoff-5's database exactly (the final netlists compare equal).

The logic change
----------------

- The AHB decode sees a write to ``0x10C`` as the ``STORE_RELEASE`` write at
  ``0x14C``, which differs in ``haddr[6]`` alone and already takes the
  core-side handshake. Five gates form ``haddr[6] | (write to 0x10C)`` and
  feed it to the three decode gates of ``haddr[6]``. The gate that captures
  ``request_address[4]`` keeps the pin's own value, so the core gets
  ``0x10C``.
- The core decodes ``access_address[9:4]`` (the status block) and gates the
  four ``release_valid`` inputs with it. The clearing edge is marked by the
  term that those four inputs share (the write that the access sequence
  carries out at this edge). A first version ORed the four
  ``release_valid`` inputs instead, which arrive behind five hold buffers
  of the stream selects: the global-route estimate gave -30.2 ps on
  ``error_total[0]``. With the shared term the worst path through the new
  gates was +3.0 ps (the reset tree into ``event_drops[0]``), and the gate
  ahead of each counter's D pin became SLVT.
- Each counter's D pin gets ``(next & !clear) | (increment & clear)``. The
  increments are existing registers (``check_discard``, which synthesis
  merged with the loss pulse, ``drops_now``) and a five-bit ripple of
  ``symbol_error_count + partial_discard``.

The logic session added 82 cells and touched 168 nets. Legalization moved
only the new cells (largest displacement 20 um), and no existing cell moved.

Routing
-------

Each trial of the first pass read every net's guides and wire, and spent
about five minutes before its first iteration and nine on it, at 28 GB.

.. list-table::
   :header-rows: 1

   * - attempt
     - freed before the pass
     - markers by iteration
     - end
   * - trial 1, fill before routing
     - none
     - 767 at 70% of iteration 0
     - DRT-1231, ``u_unpacker.g_entry[2].window[200]/SE``
   * - trial 2, fill after routing
     - none
     - 737 at 70% of iteration 0
     - DRT-1231, the same pin
   * - trial 3
     - net of that pin
     - 1,247, 227
     - DRT-1231 in iteration 2, ``u_ahb_regs.hrdata[22]/SI``
   * - clean run, attempt 1
     - nets of both pins
     - 1,247, 226
     - DRT-1231 in iteration 2, ``u_crc.crc_state[104]/SI``
   * - clean run, clock nets held
     - nets of the three pins
     - 2,624, 1,500
     - DRT-1231 in iteration 2, ``u_packet_decoder.u_buffer.storage[1863]/SI``

The markers after the first iteration of the clean run name the cause. Of
227, 171 lie between a routed clock net and a supply rail and 4 between
clock nets, 15 between a clock net and a signal net, 17 between signal
nets, and 20 involve a new net. The router's own check flags the routed
clock trees against the rails (signoff-5's DRC is clean), reroutes them and
their neighbours over the whole die, and stops when one of the nets it has
taken up has a pin for which it finds no access point. None of the four
pins is within 5 um of a new cell. Holding every clock net as special
wiring (the held-nets procedures of eco-2) removed those markers but gave
1,362 end-of-line markers between signal wires and the held clock shapes.

The second pass (freeing the nets of the first pass's markers) was never
reached, since no first pass ended. Release 1.3 is therefore routed by the
named fallback: every wire removed, every guide kept, the block routed
again at the frozen route's 14 threads. It converged like the frozen
route of signoff-5 (24,864, 3,572, 2,661, 91, 6, 6, 0):

.. code-block:: text

   eco: every wire removed, 75520 nets
   violations by iteration: 24782, 3637, 2562, 84, 3, 3, 0
   [INFO DRT-0267] cpu time = 05:55:01, elapsed time = 00:29:13, peak = 30977.87 (MB)
   eco: fallback pass ends with 0 markers and 0 nets without a wire

Repair after routing
--------------------

The fallback reroutes every net, so the repair of E3 may work anywhere.
The frozen flow's post-route stage (``flow/eco.tcl``, ``eco_shift.tcl``,
``eco_apply.tcl``, ``final.tcl``) ran unchanged on the ECO's routed
database, with the same margins as in signoff-5. It decides swaps to the
faster flavour on extracted parasitics and makes them on the routed
database, which changes no wire. No hold buffer was needed.

.. code-block:: text

   eco: setup -0.7 ps, hold 3.1 ps, 4 electrical violations before
   eco: round 0, 13 cells on failing setup paths swapped to SLVT
   eco: round 0, 1 slew drivers swapped to SLVT
   eco: 14 cells swapped to SLVT; setup 16.4 ps, hold 3.1 ps, 0 electrical violations after
   eco: shift setup 13.5 ps, hold 3.1 ps before
   final: 80225 cells, 10843.0 um2 of cells and taps, 6347.5 um2 of macros, utilization 52.0%, SLVT 1.7%, 870 hold buffers

The flow's own timing of the final database, each mode with both corners
loaded, gave ``func`` setup +16.4 ps and hold +4.4 ps, ``shift`` setup
+13.5 ps and hold +4.4 ps.

Sign-off (signoff-6)
--------------------

The frozen check compares the ECO's final database with release 1.2's
routed one:

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - goal
     - derivation
   * - ``cells_added``
     - 82
     - at most 100
     - the change's 82 gates and at most one hold buffer on each of the 18
       register outputs that the change loads, all scan links
   * - ``cells_moved``
     - 0
     - 0
     - no existing cell may move
   * - ``cells_resized``
     - 14
     - none set
     - the post-route flavour swaps
   * - ``nets_rerouted``
     - 38,947
     - at most 1,678
     - the 168 nets whose pins change, the nets of the listed pins without
       access points, and two nets for each of the 754 markers that the
       router's own check finds on the untouched block (eco-2)

Placement, clock tree, ports, pins, pin order and outline show no change.
``nets_rerouted`` misses its goal because the fallback routed the block;
the row stands in ``signoff/pending`` with the cause.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - release 1.2 (signoff-5)
     - release 1.3 (signoff-6)
   * - setup ``func`` SS
     - +1.2 ps
     - +16.4 ps
   * - setup ``shift`` SS
     - +3.8 ps
     - +7.8 ps
   * - hold FF, both modes
     - +4.0 ps
     - +4.4 ps
   * - hold SS, both modes
     - +17.4 ps
     - +17.7 ps
   * - IR drop, power
     - 2.05%, 224.1 mW
     - 2.05%, 224.1 mW
   * - DRC, router markers
     - 0, 0
     - 0, 0

The equivalence check with the patched RTL's synthesis proves every
register but 9 of the RS decoders' syndrome registers, which it leaves
undecided: the new synthesis maps the same exclusive-OR functions into
other trees, and the check's SAT sweep stops at its conflict limit
(patience 3 and 10 gave the same). Sixteen of those registers are unnamed
in both syntheses; ``scripts/eco_synth_names.py`` pairs them in numeric
order after checking that each pair reads and feeds the same named
registers, since their numbers shift with the added cells. ``make
check-eco-equiv`` compares all 246 RS decoder registers of the two netlists
with BDDs (65,937 nodes, 4 s) and first shows that an exclusive-NOR turned
into an exclusive-OR is caught.

Review findings
---------------

- E1: covered above. The first pass did not converge on this block, for a
  cause other than eco-2's (the router's work on its own markers of the
  untouched clock nets, not held wiring over new pins); the fallback did.
- E2: the ``fill`` run asserts ``hresetn`` during a clear's wait and reads
  the counters cleared afterwards (tests-3).
- E3: the fallback reroutes every net, the post-route stage swapped 14
  cells and needed no hold buffer, and both modes pass at every corner.
- E4: the interface states the rule by the counting edge; the ``formats``
  run clears at the edge that counts a partial pixel, which is kept.
- E5: the ``frames`` run overflows the queue and reads ``EVENT_DROPS`` 7
  before and 0 after a clear; a copy with the drops clear tied off fails.

Not done
--------

- The second pass (freeing the markers' nets) never ran, since no first
  pass ended.
- The first pass's DRT-1231 was not traced inside the router; the four
  pins (two SI, one SE and the SI of a CRC register) are on nets that the
  router took up far from the change.
- Hold buffers on rerouted nets, allowed by E3, were not needed, so that
  path of the flow is untried.
