tests-2: mutants 90, 99 and 100
===============================

Working tree on a41c48e, RTL unchanged. Each run used at most 4 threads.
The draw and the design are those of tests-1.

Mutant 100: the merges run
--------------------------

Mutant 100 drops the pixels of the branch in which the head of the
unpacker's queue and the next entry of its run hold fewer than four pixels
together, neither is due and there is no grant. A formal cover search over
the pixel credit and the unpacker, with a link model of the slot table, the
5-in-9 arrival rate and reads whenever the FIFOs and the credit allow,
reached the branch in 19 cycles from a backlog of four words. With a backlog
of one word or less it found no trace up to 24 cycles and was stopped after
14 minutes, so the steady state is undecided. The search and the probe that
counted the branch in the bench were throwaway and are not committed.

In the trace, stream 1 (slots 1 and 2) starts a line and ends its run with a
leftover, and stream 0 (slots 3 to 62, 10 bits) sends a line end, a blanking
word and a line start of two or three pixels. Read back to back after the
backlog, these words put the unpacker two cycles behind the credit's copy.
The blanking word reaches the head with no pixels, the line start behind it
is two cycles old, and the copy sent nothing six cycles before.

The new run ``merges`` (``tests/gen_cases.py``) builds this pattern in 99
transport packets. The backlog is made by slowing cclk to 3.2 ns for 5 to 10
lane words that end at the packet boundary or up to three words after it.
The 30 settings are swept, because the lane and clock phases decide which of
them hits. In the original RTL the probe counted the branch 4 times in
merges and 0 times in the 12 other runs. The sign-off's own mutant netlist
fails on it:

.. code-block:: text

   +signoff_mutant=100: BENCH FAIL stream 0: got kind 1 (18c 94 3d6), expected kind 0 (0 2 0) link 1479
   +signoff_mutant=150: BENCH PASS

Mutant 90: proved equivalent
----------------------------

The tool makes mutant 90 by inverting the constant 0 at the reset input of
the multiplexer in front of ``b_start``, so the edit ``b_start <= 1'b1`` in
the reset branch gives the same netlist. ``make formal`` builds a miter of
the original and edited ``msr_packet_decoder`` (``tests/formal/miter.tcl``)
and gives it to ABC's ``dprove``. Both copies start from all zeros, and
reset and every other input are free in every cycle. The proof is not
bounded in depth: signal correspondence closed at K = 4, so it holds for
every input sequence from that start. A start from any equal state is not
covered.

.. code-block:: text

   PASS  mutant_90: equivalent, proved for every input sequence from the zero start, 510 s
   PASS  b_valid_reset: different, counterexample in frame 5, 1 s

The bad input inverts the reset value of ``b_valid`` and must give a
counterexample, which it does after a reset (``return_bits`` differs). The
first version of the miter used ``miter -ignore_gold_x`` and reported that
bad input as equivalent, because ``setundef`` turned the x test into a
compare with 0. The flag is removed. With ``FORMAL_SECONDS=5`` the proof of
mutant 90 ends undecided and the target fails. A k-induction with sby and
yices on a miter that also compared most registers passed its base case to
depth 8 in about 2.5 minutes, but the induction step did not finish in 30
minutes and was stopped.

Mutant 99: not equivalent
-------------------------

tests-1 describes mutant 99 as the reset value of ``now`` set to 2. The tool
inverts bit 1 at the output of the reset multiplexer, so the bit is inverted
in every cycle, and after reset the count runs 2, 1, 0, 3, 6, 5, 4, 7. With
this count every pixel is due one cycle after its push, and in half of the
phases it is not due at three cycles. The edit that gives the same netlist
changes both assignments of ``now``. In ``make formal`` the unpacker miter
(clock gates from ``tb/kit_cells.sv``) differs in frame 3:

.. code-block:: text

   PASS  mutant_99: different, counterexample in frame 3, 0 s

At the top the mutant changes only how pixels are grouped into words. The
sign-off's mutant netlist passes every run with more words and the same
latency, and the edited RTL gives the same word counts in all nine pixel
runs:

.. list-table::
   :header-rows: 1

   * - run
     - words, RTL
     - words, mutant 99
     - latency minus delay
   * - workload
     - 2453
     - 2600
     - 10 to 12, both
   * - sustain
     - 4062
     - 4287
     - 10 to 12, both
   * - lanes
     - 1555
     - 1674
     - 10 to 12, both
   * - resets
     - 1655
     - 1761
     - 10 to 12, both

In the 12 runs on the original RTL no word went out on the due test alone,
because a grant always came first. The mutant's late phases therefore never
show, and its early ones only add short words. No test can fail on it, for
the same reason as mutant 92.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - mutant
     - before
     - after
   * - 90
     - survived, reasoned equivalent
     - survived, proved equivalent by ``make formal``
   * - 99
     - survived, reasoned equivalent
     - survived, grouping only (counterexample in frame 3)
   * - 100
     - survived, no stimulus
     - caught by merges when merges is run

``make mutants`` with ``SIGNOFF_JOBS=4`` gave 29 of 30 and 16 of 20 before
(240 s) and after (235 s) the change, because the bench already has the
limit of 12 runs and merges is not among them. A trial configuration in the
build folder that adds merges as an ``[[extra_bench]]`` gave 17 of 20 in
control (246 s), with the note that the design's own bench alone, 80%,
binds at a release.

``make check-cases`` passes. ``make assertions`` passes all 13 case folders
(18 s). In merges the latency check saw 2636 words at 10 bits with a queue
wait of 0 to 2 cycles, and the testbench measured 10 to 12 cycles plus the
delay. ``make formal`` took 9 minutes on one thread.

Open
----

- merges is not in the sign-off bench, so mutant 100 counts as caught only
  with the trial configuration.
- The backlog in merges comes from a slower cclk, outside the interface's
  1.125 GHz. No committed case reaches the branch at the nominal clock.
- In merges the unpacker holds pixels that its copy has already sent. The
  queue wait stayed within two cycles, but this is the displacement that the
  specification (Latency) leaves unproved.
- The proof of mutant 90 starts from zeros. Mutants 13, 92 and 99 remain
  survivors that no run can fail.
- Not run: the bench, coverage and gatesim with merges.
