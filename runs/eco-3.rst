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
again at the frozen route's 14 threads.
