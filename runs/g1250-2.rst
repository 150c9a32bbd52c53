g1250-2: the 1.25 GHz grade closed and signed off
==================================================

We rebuilt the grade from an empty build folder with ``make grade-gds`` at
8 threads (14 for detailed routing). The flow inputs are those of commit
b2ffd89, and the stage hashes confirmed this. A fresh clone of that commit,
with its build folder linked to this build, then ran ``signoff run
signoff/galatea_msr_1250.toml --record``, the own checks and the hand-off
views. Every stage was kept by its hash there, and none was rebuilt.

.. image:: g1250-2.png
   :alt: The grade's routed layout: cell density in blue, macros in orange, the M7 to M9 supply straps in green, pins in red

Synthesis, floorplan and placement repeat g1250-1 exactly: the same
netlist, the same floorplan budget lines and the same placed result. The
changes begin at the clock tree stage.

Causes and fixes
----------------

Shift setup. With one ``scan_en`` net from the port, repair had buffered
the 12,839 SE pins as one chain of 20 BUFx24 stages behind two hold
buffers, and lane 3's falling-edge flops read -948.0 ps in ``shift`` before
shift repair. Shift repair in g1250-1 only brought this to -9.0 ps, and the
post-route ECO then swapped lane clock leaves to LVT, which pushed lane 2's
insertion to 123.1 ps. The 68 falling-edge SE pins need no hold delay in
either mode, so ``grade/shift.tcl`` now gives each lane's 17 a branch of its
own, one SLVT buffer fed from the port net, and repairs its wire. Shift
setup after the clock tree went from -9.0 to +149.6 ps. The ECO found
nothing to swap in ``shift``, and lane 2's insertion is 116.8 ps.

Buffer names. The four branch buffers carried their nets'
names. Sign-off's Yosys stopped on the first written netlist with ``Cannot
add cell `\scan_en_fall_lane0' because a signal with the same name was
already created``. ``grade/names.tcl`` renames such instances on the ECO's
database before the final views, so only the final stage was run again.

Clock slew. The six clock pins at 62.7 ps (typical corner) in g1250-1 are
the far sinks of one unpacker entry leaf. It spans 31 by 16 um at the south
edge and is routed on M2 and M3. On the global-route estimate, at the
typical corner alone, that leaf read 112.7 ps, the worst of 729, and the
next one 74.1 ps. ``grade/clock_slew.tcl`` split both leaves (10 of 20
sinks each to a new buffer), which left 58.3 ps as the worst estimate.
Sign-off's clock slew is now 55.4 ps at worst.

Signal slew. The electrical repair repeated after hold found no pin over
the limit at global route. After routing, the ECO found three slew misses
in ``func`` and swapped their drivers to SLVT. Sign-off's worst slew is
313.5 ps against 320 ps. The six g1250-1 pins came from that build's route
and were not reproduced here.

Closure by stage
----------------

Slow corner, ``func`` unless named. The fast hold passes report the fast
corner only, so their setup figures are left out.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cells
     - SLVT
     - hold buffers
   * - placement
     - -8.3
     - -126.9
     - +8.2
     - 77,849
     - 1.0%
     - 0
   * - clock tree
     - -10.7
     - -18.0
     - +7.0
     - 79,597
     - 2.4%
     - 629
   * - shift session (``shift``), g1250-1 / g1250-2
     - -9.0 / +149.6
     - -155.0 / 0
     - +8.7 / +10.0
     - 79,896
     - 2.4%
     - 697 / 683
   * - global route
     - -13.3
     - -22.4
     - -3.1
     - 80,033
     - 2.5%
     - 683
   * - hold passes, slow ``func``
     - -11.2
     - -18.4
     - +28.0
     - 80,161
     - 2.5%
     - 811
   * - clock leaf split, electrical, fast hold again
     - -11.2
     - -18.4
     - +10.0 (fast)
     - 80,167
     - 2.5%
     - 813
   * - routed and extracted, before the ECO
     - -3.2
     - n/a
     - +4.7
     - 80,167
     - 2.5%
     - 813
   * - final, after 10 swaps to SLVT
     - +2.4
     - 0
     - +4.7
     - 80,167
     - 2.5%
     - 813

Detailed routing ended with no violation after its seventh pass (24,760,
3,430, 2,368, 72, 10, 5, 5, 0). The ECO's ``shift`` session read +193.8 ps
of setup and swapped nothing.

Worst path by class
-------------------

``make grade-path-classes`` at placement (placement parasitics) and at the
final stage (SPEF), slow corner, ``func``. The scan-link row holds the
scan_in port paths and the flop-to-flop links together.

.. list-table::
   :header-rows: 1

   * - class
     - placement (ps)
     - final (ps)
     - worst path at the final stage
   * - bit-offset loop
     - +120.9
     - +104.9
     - ``u_unpacker.g_context[2].phase[3]`` to ``g_context[0].phase[5]``
   * - funnel
     - +41.9
     - +8.0
     - ``u_unpacker.issue_offset[4]`` to ``u_funnel.coarse_bits[137]``
   * - ring read ports to the east bus
     - -6.4
     - +77.9
     - ring ``g_ring[3].g_slice[3]`` ``rdata_out[48]`` to ``u_output.pix_data[83]``
   * - CRC
     - +0.3
     - +11.0
     - ``u_crc.term_base[1]`` to ``u_crc.g_gate[1].last[15]``
   * - input ports
     - +100.7
     - +67.4
     - ``timestamp[22]`` to ``u_aligner.link_event_timestamp[22]``
   * - output ports
     - +204.2
     - +185.4
     - ``u_events.evt_data[51]`` to ``evt_data[51]``
   * - crossings into ``cclk``
     - +499.9
     - +496.9
     - lane 1 reset state to its FIFO's lane-state synchronizer
   * - crossings out of ``cclk``
     - +140.7
     - +135.1
     - ``u_core_regs.response_ok`` to ``u_ahb_regs.commit_total[14]``
   * - scan links and ports
     - +274.7
     - +41.5
     - ``scan_in[4]`` to ``u_ahb_regs.ahb_reset_state`` (SI)
   * - all
     - -8.3
     - +2.4
     - ``u_packet_decoder.stored_valid`` to ``u_events.storage[499]``

No RTL change was needed, so the grade's RTL is release 1.3's.

Sign-off
--------

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        45 of 45 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       25 of 25 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_link_words_per_cycle=0.4998 die_area_um2=34721 cell_area_um2=10647 power_mw=240.78
            period_ns=0.8 setup_slack_ns=0.002449 hold_slack_ns=0.005284
   SIGNOFF PASS galatea_msr_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - slow (SS)
     - typical (TT)
     - fast (FF)
   * - setup, ``func`` (ps)
     - +2.4
     - +117.8
     - +161.5
   * - hold, ``func`` (ps)
     - +26.5
     - +13.3
     - +5.3
   * - setup, ``shift`` (ps)
     - +187.2
     - +253.9
     - +293.5
   * - hold, ``shift`` (ps)
     - +26.5
     - +13.3
     - +5.3

Static IR drop is 2.30% on VDD and 2.02% on VSS at 240.8 mW (workload run,
typical corner), against 2.5% and the plan's estimate of 2.3%. Clock slew
is 55.4 ps at worst, and the worst signal slew is 313.5 ps. Mutants: 28 of
30 caught, 16 of 20 in control. That is one fewer than release 1.3 in each
draw (29 of 30, 17 of 20, whose survivors were 13, 90, 92 and 99). Mutant
14 (bit 2 of the pixel credit's held count stuck at 1) and control mutant
97 (the packet buffer's load condition stuck at 1) were caught by release
1.3's cases and survive the 800 ps cases. We have not yet found which run
lost them, and no better test has been written, so the grade misses the
mutant figures of release 1.3.

Own checks on the grade's database
----------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reset X (gate level)
     - PASS
   * - scan flush, 8 chains, 12,839 flops, 5 lockup latches
     - PASS
   * - scan enable, 12,839 SE pins, self-test on three bad copies
     - PASS
   * - clock report
     - PASS, ``cclk`` skew 45.5 ps, latest insertion 324.7 ps
   * - lane report, slow corner
     - PASS, insertion 118.5, 117.2, 116.8, 110.0 ps, spread 12.8, 12.1,
       14.7, 15.6 ps, setup at least 345.0 ps, hold at least 70.6 ps
   * - lane report, fast corner
     - PASS, spread 7.0, 6.9, 8.4, 8.5 ps
   * - utilization and SLVT share
     - PASS, 52.0%, SLVT 2.5%
   * - floorplan (final)
     - PASS on outline, utilization, macros, halos, pins and fences
   * - hand-off views (LEF, GDS, both SDCs, four model checks)
     - PASS

The router's own check is in run record router-check-1.

Release run
-----------

``signoff run signoff/galatea_msr_1250.toml --release`` on the same build,
from the clone at a89002a with the recorded figures committed:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS galatea_msr_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

What was not done
-----------------

- The build ran in the working checkout. The clean clone then found every
  stage kept by its hash, so the recorded run judged this build and did
  not make one of its own.
- ``make grade-own-checks`` ran in the clone with the router check limited
  to ``6_eco`` and ``6_final``, because each stage takes about an hour,
  and was stopped when it reached ``6_final``. ``cmp`` shows that database
  byte-identical to ``6_eco``, so the working checkout judged it on
  ``6_eco``'s reports and ran the two earlier stages and the final path
  classes (same scripts, same databases).
- Hold is thinnest at the fast corner (+5.3 ps), close to release 1.2's
  +4.0 ps.
