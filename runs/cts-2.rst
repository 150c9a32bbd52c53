cts-2: macro clock lead and chains regrouped by leaf
===================================================

Clock tree trials on route-1's placed database (``3_place.odb`` of the first
full pass), with the tree scripts of commit 7659f50 as they were written,
4 threads. Timing is the flow's own, placement parasitics, setup at the
slow corner and hold at both. The hold buffers are counted by name after
``cts_repair.tcl``, and each is followed to the pin it feeds.

Macro clocks
------------

Hanging each macro beside its nearest register leaf, as the first pass did,
clocked it with the registers that write it, and hold repair bought the
view's 50 ps at about 6,100 write pins. Driving a macro buffer from a higher
net of the register tree did not serve: the wire from that net to the macro
made the arrival unpredictable (one ring arrived at 365 ps from a net at 28
ps), and the extra load sat on the register trunk. Leaving the macros on the
tree builder's own macro tree did not serve either, because the builder
balanced that tree against the registers with three delay buffers at the
register root, which raised the mean register arrival to 352 ps.

The macro pins now come off before the tree is built and get a tree of
their own afterwards: one BUFx16f at the pin, one for each macro group, one
BUFx8 beside each macro, and delay buffers at the root until the mean macro
arrival is 70 ps ahead of the registers'. The lane FIFOs' write clocks hang
on a BUFx12 beside their lane mux; on the mux output itself the x1 AO22
drove the wire to the FIFO and the lane insertion rose to 244 to 263 ps.

.. code-block:: text

   cts: macro tree clkbuf_macros on cclk, 40 pins from 184.8 to 208.6 ps (172.7 to 223.3), goal 207.9, 1 delay stages
   cts: macro tree clkbuf_macro_64477 on lclk0, 1 pins from 78.8 to 78.8 ps (78.8 to 78.8), goal 30.2, 0 delay stages

The lane FIFOs get about 20 ps of lead, not 70: their write clock cannot
arrive before the lane mux, and the lane registers may not move later
without breaking the 120 ps lane insertion.

Scan links
----------

With the macro lead, 3,469 hold buffers remained, 2,971 of them on SI pins:
a chain link between flops on different leaves carries the skew between
them, up to 30 ps between gated branches, against a clock-to-output of 30
ps at the fast corner. After the tree the ``cclk`` part of each chain is
regrouped by leaf net, in the order the leaves first appear along the
chain, with the head, tail and synchronizer pairs kept. The changes of leaf
along the chains fell from 6,394 to 974, and the scan flush still passed (8
chains, 12,839 flops).

.. list-table::
   :header-rows: 1

   * - trial
     - hold buffers
     - on SI pins
     - on lane FIFO data
     - setup WNS (ps)
     - hold WNS (ps)
   * - first pass (cts-1)
     - about 6,100
     - not counted
     - not counted
     - 0.0
     - +8.3
   * - macro tree, 70 ps lead
     - 3,469
     - 2,971
     - 135 (and 196 behind inverters)
     - -40.5
     - +10.0
   * - and chains regrouped by leaf
     - 562
     - 258
     - 104 (and 181 behind inverters)
     - -4.7
     - +9.5

The -40.5 ps of the second trial was on ``scan_in`` into the lane heads,
which the flow then still bounded at 800 ps with no repair. The ring and
store macros need no hold buffers in either trial. These counts are after
the ``func`` repair of the tree stage only; the shift repair and global
route add to them, and the clean run's record gives the final count.
