signoff-4: the clean run of release 1.1
=======================================

A new checkout beside the locked limits, so that the lock check runs, with
an empty build folder. ``make route`` at f7aaa16 built the block of release
1.0's flow to detailed routing, which rc-1 measured. The checkout then
moved to 95f2fb2 (the fitted layer RC, the repair margins and the hold
passes of one corner and mode each). The stages up to the clock trees kept
their databases, since their inputs' content had not changed, and global
and detailed routing ran again. ``make signoff SIGNOFF_ARGS=--record`` at
421748f ran the ECO, GDS and the sign-off; at b95bb84 the ECO was extended
and ``make signoff SIGNOFF_ARGS=--record`` ran again from the ECO stage.
Detailed routing took 62 minutes at f7aaa16 and 61 minutes at 95f2fb2 on 14
threads, beside other runs.

Global route
------------

.. code-block:: text

   grt: 79996 cells, 10822.2 um2 of cells and taps, utilization 52.0%, SLVT 1.6%, 872 hold buffers
   worst slack max -53.7 (two corners, fitted RC; -80.7 before repair)
   repair_design: 302 slew violations, 400 buffers in 213 nets, 125 resized
   hold_func_fast:  100 endpoints, 105 hold buffers, worst 8.4 ps after
   hold_shift_fast:   9 endpoints,  10 hold buffers, worst 10.0 ps after
   hold_func_slow, hold_shift_slow: no hold violation (worst 26.4 ps)

The first try of this stage stopped in the ``shift`` pass at the fast
corner with GRT-0116 after ten hold buffers: a session that starts from the
stored guides has none of the full router's congestion passes. The passes
now use the stage's layer adjustment and leave the overflow to detailed
routing, which ended with no violation.

First sign-off (421748f)
------------------------

.. code-block:: text

   SIGNOFF FAIL galatea_msr (not signed off): 26 passed; failed: slack; open: electrical
   fail setup/shift/SS: -0.008042 ns, scan_en to g_lane[3].u_capture.fall_half[13]$_DFF_N_/SE; 10 of 40269 endpoints miss
   fail pending/hold/*/FF: nothing fails under the pending row galatea_msr:slack:hold/*/FF: remove the row
   fail slew/func/SS: 11 pins over; worst _100116_/A 0.3446 ns (at most 0.32)

Hold passed in both modes at every corner (+3.9 ps at FF), so both hold rows
had to go. Eleven pins stayed over the slew limit: four 84 um and three
103 um scan links from drive-1 flops and one 149 um AND2x2 net, whose
extracted slew lay 70 to 96 ps over the fitted estimate, beyond the 64 ps
margin (rc-1, Second database). The ``shift`` miss is ``scan_en``, due 40%
into the period, at the falling-edge lane flops, which the flow's
two-corner session read 5 ps better than sign-off.

Fix: the ECO may now swap a flop that drives a slew miss to SLVT, undone if
hold then fails, and a ``shift`` session swaps cells on ``shift`` setup
paths within 10 ps to SLVT. Both change no wire.

.. code-block:: text

   eco: 3 cells swapped to SLVT; setup 2.3 ps, hold 3.9 ps, 0 electrical violations after
   eco: shift setup -2.9 ps, hold 3.9 ps before
   eco: 5 swaps in all; shift setup 8.3 ps, hold 3.9 ps after

Recorded sign-off (b95bb84)
---------------------------

.. code-block:: text

   SIGNOFF PASS galatea_msr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS:  0.002264 ns, u_unpacker.head_pointer[0] to u_unpacker.issue_window[202]/D
   setup/shift/SS: 0.003204 ns, scan_en to g_lane[3].u_capture.fall_half[13]/SE
   hold/func/FF:   0.003906 ns, u_packet_decoder.drops_plus[61] to u_crc.g_gate[0].last[21]/SI
   slew/func/SS:   0 pins over; worst _100122_/A 0.3183 ns (at most 0.32)
   drop/VDD 2.045 %, drop/VSS 1.9147 %, power 224.08 mW

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3 (release 1.0)
     - signoff-4 (release 1.1)
   * - setup, ``func`` SS
     - +0.5 ps
     - +2.3 ps
   * - setup, ``shift`` SS
     - met
     - +3.2 ps
   * - hold, FF
     - -1.4 ps (2 endpoints, both modes)
     - +3.9 ps
   * - hold, ``shift`` SS
     - -2.3 ps (2 endpoints)
     - +18.4 ps
   * - pins over the slew limit, SS
     - 140 (worst 392 ps)
     - 0 (worst 318.3 ps)
   * - hold buffers
     - 942
     - 987
   * - cells without fill
     - 79,701
     - 80,111
   * - IR drop VDD / VSS
     - 2.09% / 1.91%
     - 2.05% / 1.91%

The release run, ``signoff run signoff/galatea_msr.toml --release`` on the
same database, gave ``SIGNOFF PASS galatea_msr: 29 passed``, the record
check among them.

Own checks on the recorded database (``make signoff`` runs them after the
sign-off):

.. code-block:: text

   check-reset-x: PASS
   check-scan-flush: PASS (8 chains, 12839 flops, 5 lockup latches)
   check-scan-enable: PASS (12839 SE pins on scan_en through buffers only)
   clock report: PASS (skew 55.4 ps, insertion 328.8 ps, mean register 286.0 ps)
   lane report (slow): FAIL (lane 3), spread 35.7 / 12.2 / 34.5 / 52.8 ps against 40
   lane report (fast): PASS, spread 18.8 / 7.0 / 17.5 / 26.4 ps
   utilization report: PASS (52.0%, SLVT 1.6% of cells)
   make check-views: LEF, GDS, func and shift SDCs, slow and fast timing models PASS

Lane 3's spread is new. The ``shift`` hold pass at the fast corner in
global routing added a second BUFx2 hold buffer on five of its data pins
(``hold7198`` on ``lane3_data[4]``, for example), about 20 ps each, so those bits arrive
later than the rest of the lane. The specification's clock section keeps
lane data pins free of hold buffers. The fix, not run, is to keep the lane
data nets out of the global-route hold passes.

The margins are thin: 2.3 ps of setup and 3.9 ps of hold. The hold passes
at global route kept 10 ps, and extraction took up to 14.3 ps at the fast
corner on this block (rc-1).
