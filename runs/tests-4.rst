tests-4: stress cases for the grade's two surviving mutants
============================================================

At da07f80. The grade's sign-off (g1250-2) left mutants 14 and 97 alive at
800 ps, both caught by release 1.3's cases at 888.8 ps. Every figure below
comes from ``signoff run ... --only`` runs in folders of their own, from
``make probe-1250`` (monitors bound into release 1.3's RTL, see
``grade/stress_probe.sv``) and from the mutant bench that sign-off built,
run by hand with ``+signoff_mutant=N`` on candidate cases.

Which release 1.3 runs caught them
----------------------------------

``signoff run signoff/galatea_msr_eco.toml --only mutants -j 4`` (333 s):

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by (release 1.3)
     - failure
   * - 14
     - ``msr_pixel_credit.sv:151``: bit 2 of ``held + cycles_of(pending)``
       stuck at 1, in the copy for a take of stream 1 only (the flattened
       mutant netlist puts it on the mux whose select is ``current != 1``)
     - ``sustain``
     - lane FIFO overflow, an unexpected link event at edge 1709
   * - 97
     - ``msr_packet_buffer.sv:60``: ``!head_valid || pop`` stuck at 1, so
       the buffer loads over a head that is not written
     - ``packets``
     - unexpected link event at edge 1957 (the lost entry never returns
       its credit)

What the runs reach
-------------------

``make probe-1250``, every run ending in BENCH PASS:

.. list-table::
   :header-rows: 1

   * - run
     - ``cclk``
     - store read turns
     - cycles with entries behind an unwritten head
     - pixel credit waits
     - lane FIFO, most words (lanes 0 to 3)
   * - ``packets`` (release 1.3)
     - 888.8 ps
     - 2
     - 1
     - 652 of 1,727
     - 13, 14, 10, 11
   * - ``packets`` (grade)
     - 800 ps
     - 0
     - 0
     - 2 of 1,024
     - 8, 10, 6, 7
   * - ``sustain`` (release 1.3)
     - 888.8 ps
     - 0
     - 0
     - 591 of 5,197
     - 19, 13, 17, 7
   * - ``sustain`` (grade)
     - 800 ps
     - 0
     - 0
     - 4 of 4,610
     - 18, 12, 16, 6
   * - ``turns`` (stress)
     - 800 ps
     - 4
     - 4
     - 2 of 768
     - 8, 9, 6, 6
   * - ``credit`` (stress)
     - 888.8 ps
     - 0
     - 0
     - 669 of 2,203
     - 23, 17, 21, 7

Release 1.3's ``packets`` run meets the condition of mutant 97 in a single
cycle, and the grade's copy never. In the grade's ``packets`` run the store
writes stop for a cycle every few cycles, because the longest packets bring
fewer than one entry per core cycle at 800 ps, so no read waits four
cycles. The credit waits show the same margin for mutant 14: at 800 ps the
pixel credit held a ready word in 4 of 4,610 cycles of ``sustain``.

Candidates for mutant 97
------------------------

Each was generated at 800 ps and run on the mutant bench:

- the ``packets`` run with its three window reads, 21 words apart, moved
  to start at every third word from 0 to 18, in each of the first three
  transport packets: the 19 variants that the generator accepted passed,
  and two others and those in the fourth packet broke the script's time
  order or budget;
- the same with four or eight reads back to back from word 2 or 10: the
  eight variants that fitted the budget passed;
- stream 0 sending packets of one, two or three code words ahead of the
  longest ones, with the original reads: with three code words the buffer
  did load over its head twice, but the entries it lost had been released
  before the final reads, so the run passed.

The ``turns`` case follows from the last one: thirty three-code-word
packets, which stay in stream 0's store (120 of its 128 entries), reads at
words 4 and 10 of stream 0's slots in eight transport packets, and every
entry of the store read back at the end. Of the 16 reads, 4 take the port
with entries waiting, and the mutant fails at edge 748 on a stored event
whose fields differ (``3d28`` for ``3724``), ahead of the read-back. With
reads at words 2 and 8 (packets of three or two code words), or at words 4
and 10 with packets of one code word, no read took the port with entries
waiting.

Mutant 14 at 800 ps
-------------------

A copy of the pixel credit with the mutant under a plusarg, built into the
probe bench and not committed, gave these lane FIFO figures (most words,
lanes 0 to 3) on a six-bit flood of 24 transport packets on all four
streams, the verdicts agreeing with sign-off's mutant bench on the same
cases:

.. list-table::
   :header-rows: 1

   * - ``cclk``, skews
     - without the mutant
     - with it
   * - 800 ps, 0 6 2 16, lines of 700 to 1,000 pixels
     - 22, 16, 20, 6; 8 credit waits
     - 23, 17, 20, 7; 593 credit waits; passes
   * - 800 ps, 0 6 2 12, lines of 1,500 to 2,000 pixels
     - 18, 12, 16, 6
     - 19, 13, 16, 7; passes
   * - 888.8 ps, 0 6 2 16, lines of 700 to 1,000 pixels, 16 packets
     - 23, 17, 21, 7
     - lane 0 full at edge 1478; fails

Applied to the four stream copies instead of stream 1's alone, the same
copy overflowed at 800 ps, which is how the stream-1 scope of the real
mutant was found. At 800 ps the mutant delays takes after a switch into
stream 1 by a few cycles, which the spare tenth of the core's cycles
absorbs within the transport packet; the FIFOs gain one word. Release 1.3's
``sustain`` generated at 820, 840, 860 and 875 ps did not catch it either.
No legal stimulus was found that fills the credit at 800 ps, so the
``credit`` case slows ``cclk`` to 888.8 ps on purpose and keeps the lanes
16 words apart, the most the specification allows.

Sign-off runs
-------------

``signoff run signoff/galatea_msr_1250.toml --only
lock,design,bench,coverage,mutants -j 6``, first with the stress runs in the
design's own bench:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 52 s
           fail bench/runs: 14 runs (at most 12)

Release 1.3's twelve cases fill the bench, so the stress runs joined
``merges`` as extra runs of the configuration (da07f80):

.. code-block:: text

   PASS  design       14 of 14 items passed, 45 s
   PASS  bench        20 of 20 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 93 s
           lines 99.173 % (1798 of 1813), branches 98.535 % (538 of 546)
           note: lines: 98.7% by the design's own bench alone, which is what binds at a release
           note: branches: 98.4% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 338 s
           all 96.667 % (29 of 30), control 85 % (17 of 20)
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 13 (all)
           note: control: 75.0% by the design's own bench alone, which is what binds at a release
           note: survivors 90, 92, 99 (control)

Mutant 14 is caught by ``credit``, 97 by ``turns`` and 100 by ``merges``.
The survivors are release 1.3's (13, 90, 92, 99), each with its reason in
tests-1. By the design's own bench alone the grade catches 28 of 30 and 15
of 20, against release 1.3's 29 of 30 and 16 of 20, which stays an open
row in ``signoff/pending``.

Checks of the new files
-----------------------

- ``make check-cases-1250`` regenerates the stress cases and compares them
  with the committed ones. With line 5 of ``turns/script.txt`` changed by
  hand it failed on that line (``diff`` exit 1); restored, it passed.
- ``make assertions-1250`` (34 s) passes the twelve grade cases, ``merges``,
  both bad inputs, and ``turns`` and ``credit`` with assertions on.

Release run at da07f80
----------------------

``make grade-release`` from the clone at da07f80, on g1250-2's build (every
stage kept by its hash), with the stress runs in the configuration. A
release counts the design's own bench only, so the extra runs do not run:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 331 s
           lines 98.676 % (1789 of 1813), branches 98.352 % (537 of 546)
   PASS  mutants      2 of 2 items passed, 1460 s
           all 93.333 % (at least 85), 28 of 30; control 75 % (at least 70), 15 of 20
           survivors 13, 14 (all); 90, 92, 97, 99, 100 (control)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS galatea_msr_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every other check passed as in g1250-2's release run (about 1 h 15 min on 8 jobs).
