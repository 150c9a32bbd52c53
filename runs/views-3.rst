views-3: hand-off views of release 1.2 and the weak-driver model check
=====================================================================

``make views`` and ``make check-views`` on signoff-5's database (clean
checkout at 91e422f). The model check now runs each corner twice: with the
budget's BUFx2 at every input, as before, and with an INVx1 at every data
input (clock inputs keep the BUFx2), where a model may read at most 5 ps
better than the derated block.

Cause and fix
-------------

Release 1.1's models read up to 9.3 ps better than the block at the AHB
inputs behind a weak driver. ``hwrite`` and ``hwdata[0]`` had a buffer from
synthesis and ``hresetn`` a fanout of seven, so ``buffer_ports`` passed
them over, and placement put those buffers by their loads, up to 90 um of
wire behind the pin; ``hclk`` ran 93 um unbuffered to its scan mux. The
placement stage now puts a buffer at each such pin (BUFx4 for ``hclk``) and
marks every input's pin buffer and port net ``dont_touch``.

The weak case, on the same models of release 1.1 and on the new ones:

.. list-table::
   :header-rows: 1

   * - INVx1 driver, model less derated block, worst port (setup / hold)
     - release 1.1, slow
     - release 1.2, slow
     - release 1.1, fast
     - release 1.2, fast
   * - lane
     - 1.77 / 0.44
     - 1.79 / 0.82
     - 0.44 / 0.27
     - 0.42 / 0.40
   * - timestamp
     - 3.99 / 0.19
     - 4.13 / 0.38
     - 1.41 / 0.04
     - 1.43 / 0.13
   * - east
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
   * - AHB
     - 9.25 / 0.61
     - 3.30 / 0.59
     - 2.90 / 0.23
     - 1.08 / 0.18
   * - verdict
     - FAIL (AHB)
     - PASS
     - PASS
     - PASS

Release 1.1's slow pair fails at ``hresetn``, ``hwrite`` and ``hwdata[0]``
(setup 9.25, 8.49 and 7.90 ps optimistic; hold 7.4 to 8.2 ps pessimistic,
beyond the 5 ps tolerance). A first form of the case also drove the clock
inputs from the INVx1. It then read the east outputs of release 1.1
2.7 ps better through ``cclk``'s slower edge, which says nothing about the
pins, so the clocks keep the budget's driver.

Release 1.2
-----------

.. code-block:: text

   LEF CHECK PASSED (263.520 x 131.760 um, 556 pins, obstructions M1 to M9)
   GDS CHECK PASSED
   SDC CHECK PASSED (func: setup 1.23, hold 17.42 as the source constraints; shift: setup 3.79, hold 17.42)
   timing model check: PASS (slow, fast; BUFx2 driver: every interface within 0.00 ps of the derated block)
   timing model check: PASS (slow, fast; INVx1 driver: at most 4.13 ps better, timestamp setup at the slow corner)
   make check-model-cases: slow_on_fast, late_only, early_later, early_earlier each failed as it should

What remains is the transition dependence of the port buffers, the same on
both releases (lane and timestamp rows); the models would need arcs indexed
by input transition to follow it, which they do not have.
