signoff-1: first full sign-off run
==================================

``signoff run signoff/galatea_msr.toml -j 8`` on the routed database of
route-1 before any ECO (``6_final`` written straight from ``5_route``), with
the configuration of this commit except the ``[[allow]]`` entries and the
crossing name fixed after it. Wall time 25 min 1 s.

The database was built stage by stage in one build folder, not by one
``make signoff``: synthesis to placement by make (place-4); the clock tree
stage by make, with its repair and shift sessions rerun by hand from the
saved tree database and the stage stamp written by hand afterwards (cts-1);
global and detailed route by make (route-1); then ``final.tcl`` by hand on a
copy of ``5_route.odb`` in place of the ECO stage, and the stream-out with
the flow's own command line.

Verdict: SIGNOFF FAIL, 23 checks pass, six fail (structure, crossings, ir,
slack, electrical, record), five are not applicable (frozen, antenna,
rebuilt, levels, faults).

Passed
------

lock, size, bench (12 runs), design, placement, equiv (with ``scan_en`` at
0), coverage (98.5% of lines, 98.1% of branches), grid, lvs (metal and vias
traced to the cells' pins; the kit has no LVS deck), macros, parasitics,
corners, power (223 mW), gatesim (24 of 24), constrained, exceptions,
clocks, sdc, routing (no marker), drc (76 of 378 windows drawn, no marker
outside the 16 rules that stock blocks break), rtl, mutants (29 of 30, 14 of
20 in control) and goals (0.5555 link words per cycle).

Failed
------

.. code-block:: text

   FAIL  structure    fail constant_output: evt_data[63]
                      fail unread_input: htrans[0], hwdata[14], hwdata[15], hwdata[19], hwdata[21] and 10 more
   FAIL  crossings    fail synchroniser/*.write_gray*: *.u_fifo.read_binary[5]*: matches no crossing ...
   FAIL  electrical   fail slew/func/SS: 194 pins over; worst g_lane[0].u_reset.u_first/RESETN 8.083 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.068559 ns, scan_in[4] to u_ahb_regs.request_address[7]$_SDFFE_PN0P_/SI; 15 of 27411 endpoints miss
                      fail hold/func/FF: -0.001654 ns, u_funnel.word[228]$_SDFF_PP0_/QN to g_ring[0].u_ring.g_slice[3].u_ring.u_macro/wdata_in[36]; 4 endpoints
                      fail hold/shift/FF: the same four endpoints
   FAIL  ir           fail drop/VDD: 4.1991 % (at most 2.5), 29.4 mV at g_ring[1].u_ring.g_slice[2].u_ring.u_macro
                      fail drop/VSS: 4.2377 % (at most 2.5), 29.7 mV at g_lane[2].u_fifo.u_ram.u_macro
   ERROR record       runs/signoff.csv has no row for galatea_msr

Causes and what followed
------------------------

- structure: the top bit of the event kind is always low (kinds 1 to 5),
  and no register uses ``htrans[0]`` or the listed write data bits. They are
  now listed under ``[[allow]]`` with that reason.
- crossings: the read pointer's top Gray bit is no longer merged with the
  binary bit, so the extra name in the FIFO pointer entry matched nothing.
  It was removed.
- electrical: one TIEHI cell drove 1,250 constant pins, among them the
  reset synchronizers' RESETN and SETN, over the whole die. The other misses
  (about 0.36 ns against 0.32) are on ``scan_mode`` and ``scan_en``, which
  the func SDC holds constant, so repair left their nets alone. The ECO
  stage now splits the ties and repairs those nets.
- slack, setup: with ``scan_en`` held low, the scan inputs select nothing,
  but sign-off requires a bound on every crossing, and the SI pins of the
  first flops of chains 4 to 7 are up to 130 um from their ``scan_in`` pin.
  The input delay takes 355 ps of the 800 ps bound. The flow had bounded
  these links at the shift budget, so it never repaired them; it now keeps
  the crossing bound.
- slack, hold: 1.7 ps at FF on four ring macro write data pins, from the
  flow's extraction, which read no via resistance (route-1).
- ir: 29.7 mV against the 17.5 mV that 2.5% allows. Of the 223 mW, 192 mW
  are the 24 macros: each carries its Liberty power (about 3 to 4.4 mW in
  the fake views) and then the locked per-macro figure on top. The worst
  points sit on macros, whose M4 supply bars are reached only by the M5
  straps over them. A denser macro grid (M5 and M6 over the macros, M8 and
  M9 at half the pitch) needs a new floorplan and a full run.

Own checks on this database
---------------------------

The clock and lane reports read the slow-corner SPEF that sign-off
extracted for this run, whose content equals the flow's ``6_final.spef``
apart from its header.

- clock report: FAIL on insertion. Skew 44.7 ps (target 80), latest
  insertion 371.9 ps (target 350), mean register arrival 339.8 ps; macro
  clock pins 338.3 to 371.9 ps.
- lane report: PASS in every lane.
- scan flush: PASS, eight chains, 12,839 flops, each pattern out at its
  latency and polarity.
- four-state reset run on ``6_final.v``: PASS, 0 offences over 400 cclk
  cycles after release (77,954 instances).
- utilization report: PASS, 52.9%, SLVT 0.6% of cells.

.. code-block:: text

   figure                                lane 0    lane 1    lane 2    lane 3   target
   insertion, lane                        102.8     111.9     108.6     105.6   <= 120
   data - clock spread                     36.2      13.7      36.1      38.8   <= 40
   setup slack                            322.0     369.8     346.5     321.7   >= 0
   hold slack                              86.5      61.0      64.1      83.2   >= 0
