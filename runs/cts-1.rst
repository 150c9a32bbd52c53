cts-1: clock trees and shift repair
===================================

Five clock tree runs on the placed database of place-3 (flow scripts of
commits 868e44e to 60432d8 and the working tree after them). Timing is the
flow's own, with placement parasitics, slow corner for setup and both
corners for hold. Clock and lane figures are from the project's clock and
lane reports on ``4_cts.odb``.

Stock tree
----------

The tree builder put the 16 clock gates and the five scan clock muxes on a
separate short tree, as it does for macros, and padded it with delay
buffers. The lane and AHB muxes received ``cclk`` at 560 to 589 ps while the
core registers averaged 343 ps, and the gated flops of the unpacker and CRC
were clocked about 100 ps early (hold -68 ps into ungated flops). Macro
clock pins hung directly on the nearest register leaf overloaded it::

    100.7  419.7 ^ clkbuf_leaf_259_cclk_regs/Y (BUFx8_ASAP7_75t_L)
    -66.8   slack (VIOLATED)

Two flow faults showed up on the way. Reading the SDC again after the tree
stalled for over six minutes: the placement-only bound on scan links used
``-through`` on every SI pin, and the mean clock arrival prints each path
tag, which then lists 20,000 pins. The flow now bounds only the five links
that actually leave a lane or AHB flop for a core flop. scan_en kept the
func SDC's 800 ps crossing bound into the lane flops (-360 ps, TNS -216 ns),
so the flow gives scan_en and scan_in the shift budget there.

Fixes
-----

- Each macro gets its own BUFx12 beside the nearest register leaf, fed from
  the leaf's parent net.
- Each clock gate and scan clock mux is moved to a register-tree buffer at
  the level where its branch ends at the mean core arrival. The tree
  builder's unused buffers (69) are removed, and repair starts in a new
  session, because the timer kept stale pins after the removal and
  ``repair_design`` crashed (signal 11 in ``dbNetwork::net``).
- The kit-cell guard had recorded every INVx1 SLVT cell, including ones that
  repair itself made, and stopped global routing on a resized one. It now
  records the 36 instances of the RTL only. Setting them dont_touch stopped
  hold repair (RSZ-3009 on the lane reset synchronizer), so they are
  compared after repair instead.
- Shift hold repair put three to six BUFx2 on every lane data pin, which
  broke the func capture spread (62 to 86 ps). The lane muxes now take
  ``cclk`` where the lane flops lead the core registers in shift, and the
  lane tree buffers are SLVT. A lead of about 100 ps left scan_en, due at
  40% of the shift period, 22 ps short into the falling-edge lane flops;
  shift repair now fixes setup too, and the lead is 60 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree, macros on leaves
     - gates and muxes balanced, lead 0
     - lead 60 ps, SLVT lane trees, macro BUFx12
   * - func WNS / hold (ps)
     - -360 / -68 before repair
     - -1.2 / +8.1
     - +1.4 / +8.3
   * - shift WNS / hold (ps)
     - not run
     - not measured / +9.6
     - +6.7 / +9.8
   * - hold buffers, func + shift
     - not run
     - 7,206 + 576
     - about 6,100 + 349
   * - cclk skew / latest insertion (ps)
     - not measured
     - 88.4 / 445.7
     - 49.2 / 407.1
   * - lane insertion (ps), lanes 0 to 3
     - not measured
     - 145, 161, 163, 150
     - 110, 123, 124, 113
   * - lane capture spread (ps)
     - not measured
     - 81, 62, 83, 86
     - 36, 12, 35, 40
   * - cells, utilization
     - not run
     - 85,223, 53.1%
     - 83,915, 52.8%

Most hold buffers sit on macro inputs, whose views ask for about 50 ps of
hold at every corner. The cclk insertion stays over its 350 ps aim: the mean
register arrival is 373 ps, of which about 59 ps is the port driver model
into the wire from the north pin to the root buffers. Lanes 1 and 2 miss the
120 ps lane insertion by 3 and 4 ps. These stand in ``signoff/pending``
until the routed figures replace them.
