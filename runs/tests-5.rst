tests-5: four RTL faults, their mends and their cases
=====================================================

At 6c49b14 (RTL) and b5afce4 (cases and check). Four faults of the RTL were
each shown against a rule of the specification or the interface, with legal
input. The aligner and the packet decoder were release 1.2's files, which
releases 1.3 and 1.4 used unchanged, and the response registers sat in the
files that release 1.3's patch changed, so every released block carried
them. The RTL before the mend below is 1fab730's ``rtl/`` with
``eco/rtl.patch`` applied.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
   * - a link word that fails its check reaches the streams
     - ``link_discard`` was registered from ``check_discard | loss_now``, so
       it marked only the reads behind the failing word, while the failing
       word left the link-word stage with ``link_valid`` set
     - ``link_discard = link_behind | link_fail``: the failing word leaves
       as discarded, through the path that returns its credit charge
   * - a packet that fits is dropped right behind a truncated one
     - the free-space check at stage b read ``next_base`` a cycle before
       the start word used it, and missed a finish of the same stream at
       stage c
     - the check takes the end pointer that such a finish writes; a clear
       meeting a start at stage b is asserted never to happen
   * - no overlong flag with one to three extra symbols
     - ``overlong_next`` came only from whole code words beyond N
     - symbols of an unfinished code word left at the SPE, after the N-th
       code word, set the flag
   * - a core reset changes the access response while the AHB side samples
       it
     - ``rst`` cleared ``response_ok`` and ``response_data`` at a cclk edge
       inside the window between the acknowledge toggle and the AHB side's
       decision
     - the response and the acknowledge toggle are kept out of ``rst`` and
       change only at the edge that toggles the acknowledge (a request
       pending across the reset is answered with ``response_ok`` low); the
       core's request synchronizer is not reset by ``rst``; the AHB side
       answers ERROR when the core's reset state is seen with the answer

Cases
-----

``tests/gen_corner_cases.py`` writes four cases with the release's
generator and model, at 888.8 ps into ``tests/cases/corner`` and at 800 ps
into ``tests/cases/g1250_corner`` (specification, Releases, Corner cases).
``tb/msr_response_check.sv`` is bound into the assertion runs. Results with
the assertion bench, at 888.8 ps (800 ps gave the same failures at other
edges):

.. list-table::
   :header-rows: 1

   * - case
     - RTL before the mend
     - ``rtl/``
   * - failword
     - ``BENCH FAIL stream 0: got kind 1 (1111 a000 a001), expected kind 0
       (1 4 0) link 271``
     - pass
   * - fitafter
     - ``BENCH FAIL event kind 3 stream 0 at edge 798: unexpected event
       100010d00`` (B dropped)
     - pass
   * - overlong
     - ``BENCH FAIL event kind 2 stream 0 at edge 553: event 2000, expected
       10002000``
     - pass
   * - answerreset
     - the bench passes (a zero-delay simulation samples every flop at
       once); the response check fails: ``response changed after the answer
       at 1019436 ps, decision at 1030000 ps``
     - pass, 8 answers held across a core reset

Each situation of failword (3) and overlong (6) was also generated alone,
outside the committed folders, and each failed before the mend and passed
after it, at both clocks. A probe run (not committed) showed A's finish at
stage c beside B's start at stage b, 14 entries free, in all four rounds of
fitafter at both clocks.

Two cases reach their fault only with ``cclk`` steps outside the
interface's clock, on purpose: fitafter slows the core to 3.2 ns for eight
lane words, as ``merges`` does, since stream 1's back-to-back packets never
held the aligner on the write credit and words read at the link rate mostly
reach the decoder two cycles apart; answerreset runs its reads at 400 to
500 ps, since the locked bench can put ``rst_n`` into an access only 2 ns
into its data phase, and at 888.8 ps the core answers after that. The
number of reads in the window fell from 8 at 400 to 520 ps to 0 at 700 ps.

``make check-cases-corner`` regenerates both folders and diffs them. With
one line of ``corner/overlong/events.txt`` changed it failed (``diff`` exit
2), and passed once restored. ``make assertions-corner`` passes 21 runs
(the corner cases of both clocks and the release's 13), finds 8 answers
held across a core reset in each answerreset run, and its
``+response_check_fault`` run fails as it must (about 20 s with the build).
With the RTL before the mend, every corner run failed.

Bench and mutants on the mended RTL
-----------------------------------

- ``make assertions`` on the release's 13 cases and both bad inputs: pass.
- ``make bench`` and ``make bench-1250``: 20 of 20 items each; the command
  runs the extra bench runs only for coverage and mutants.
- ``make check-cases`` and ``make check-cases-1250``: pass, so the model
  with release 1.3's patch taken into ``model/`` writes the same cases.
- ``make mutants`` (block configuration, 211 s on 4 jobs): 29 of 30
  (96.7%) and 16 of 20 in control (80.0%) by the design's own bench. The
  survivors are release 1.3's: 13 (``link_run_end`` stuck at 0) and 90, 92
  and 99 in control, each with its reason in tests-1 and tests-2.

Open
----

- A word that fails the lane count check is not covered: the model has no
  count check, and the bench cannot make one without a lane FIFO overflow,
  whose lost words the model cannot predict.
- fitafter's reach was shown by a probe run; CI has no RTL before the mend,
  so a later pipeline change could stop it reaching the fault unseen.
  answerreset's reach is checked in every run through the response check's
  summary.
- After a reset that cuts a line, the locked bench matches the leftover
  optional line start against the next line start with the same fields,
  which failed a trial of answerreset with video running through the
  resets. The committed case keeps the streams quiet around each reset.
