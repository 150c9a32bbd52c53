tests-1: mutant survivors, assertion runs and the scan_en check
===============================================================

Working tree on de7cc96, RTL unchanged. The bench, the cases and the checks
below were changed together, and every run here used 4 threads.

Mutants
-------

``signoff run signoff/galatea_msr.toml --only mutants -j 4`` gave the seven
survivors of the last sign-off before the changes (285 s to 292 s a run):

.. code-block:: text

   before: 29 of 30 caught (all), 14 of 20 caught (control)
   after:  29 of 30 caught (all), 16 of 20 caught (control)

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - before
     - after
     - test
   * - 13
     - ``link_run_end`` stuck at 0
     - survived
     - survived
     - none possible: grouping only, stated in the specification (Latency)
   * - 90
     - reset value of ``b_start`` inverted
     - survived
     - survived
     - none possible, see below
   * - 92
     - ``head_due`` stuck at 1
     - survived
     - survived
     - none possible: grouping only, stated in the specification (Latency)
   * - 94
     - ``if (commit_valid)`` inverted for ``pending_format``
     - survived
     - caught by formats
     - shadow formats rewritten between an accepted commit and its word 0
   * - 97
     - write buffer loads its head while the store holds it
     - survived
     - caught by packets
     - window reads of stream 0 while its store is written every cycle
   * - 99
     - reset value of the unpacker's ``now`` count 2 instead of 0
     - survived
     - survived
     - none possible, see below
   * - 100
     - ``merged_avail == 0`` stuck at 1
     - survived
     - survived
     - none found; listed as a miss

The formats run now writes the next table's stream registers right after the
commit of the second table, before that table's word 0. The interface says
the committed table becomes active there, so the rewritten formats must not
reach it. Mutant 94 lets the pending formats follow the shadow and fails on
the first line start of stream 0 (format 3 where 4 was committed).

The packets run now reads stream 0's store window six times while that store
is written on nearly every cycle. The interface states that a read which has
waited four cycles takes the port and that no packet is lost. These reads
check only the response and the wait, because the entries may be in the
middle of being written. Mutant 97 overwrites the buffer head at the read's
turn. The run then fails on an unexpected link event, because the lost entry
never returns its write credit. Only a read that starts inside a write streak
of six cycles or more reaches the turn. In this case two of the six do so,
and one of them finds entries waiting.

We found no test for the other five:

- Mutants 13 and 92 change only how pixels are grouped into words. The
  interface leaves the grouping free. The specification now says so and names
  both mutants.
- Mutant 90 sets ``b_start`` for the first cycle after reset. It reaches
  ``c_start`` and ``d_start`` while ``c_valid`` and ``d_valid`` are low, and
  every use of those two is qualified by its valid, so no output changes. The
  tool's proof did not decide it within its limit.
- Mutant 99 starts the unpacker's free-running three-bit count at 2. The count
  is only compared as a difference with stamps taken from it after the same
  reset, so every difference is unchanged. This too is reasoned, not proved.
- Mutant 100 drops the merged pixels in the branch where a leftover and the
  next entry of its run together hold fewer than four pixels, neither is due
  and there is no grant. A throwaway probe, not committed, counted that
  branch in all twelve cases, and it was never taken. At the first decision
  on an entry of a merging format the credit's copy always grants, so the
  branch needs the unpacker to hold pixels that the copy has already sent,
  which is the lag that the latency reserve covers. No stimulus for it was
  found, and this is a miss of the test set.

Assertion runs
--------------

``make assertions`` (in ``tests/tests.mk``) builds the testbench with
Verilator ``--assert`` and the latency checker bound into the top, and runs
every case folder in ``tests/cases``. It then runs two inputs that must fail.
From an empty build folder it took 18 s (build 15 s on 4 jobs, 14 runs 3 s).

.. code-block:: text

   PASS  fill ... PASS  workload            (12 cases)
   sustain.log:latency check: format 0, 1619 words, queue wait 0 to 2 cycles
   sustain.log:latency check: format 1, 1096 words, queue wait 0 to 2 cycles
   sustain.log:latency check: format 2, 617 words, queue wait 0 to 2 cycles
   sustain.log:latency check: format 3, 298 words, queue wait 0 to 0 cycles
   sustain.log:latency check: format 4, 432 words, queue wait 0 to 0 cycles
   fill.log:latency check: format 1, 69 words, queue wait 0 to 2 cycles
   PASS  scan_en pulse is caught: BENCH FAIL scan_en not low in a functional run (time 2667889, cclk edge 3001)
   PASS  queue-wait limit of one cycle is caught: [498000] %Error: msr_latency_check.sv:51: Assertion failed in
         galatea_msr_tb.dut.u_latency_check.wait_within_credit: latency check: format 0 word of timestamp 550
         waited 2 cycles in the queue, limit 1

Nineteen of the RTL's 21 assertions are compiled into this build. Two are
not evaluated:

- ``unused_stream_owns_nothing`` (slot table) stands in the generate branch
  for streams at or above ``STREAM_COUNT``, which is empty at 4 streams.
- ``stream_in_range`` (packet decoder) compares a two-bit stream against 4
  and is constant true at 4 streams, so Verilator removes it.

No input was found that makes an RTL assertion fail without changing the RTL
or forcing its signals, so the failing input is shown on the checker's own
assertion in the same build. The runner treats any failed assertion alike.

The sustained run gained phases at 12 and 16 bits per component, so the
latency checker sees every format there. The fill run still runs only 8 bits.

scan_en and scan_mode
---------------------

The testbench fails a run if ``scan_en`` is anything but 0 at any cclk
sample, or ``scan_mode`` is anything but 0 before the script's ``scan``
step. The slowcore run enters scan mode at its end by design (scan_mode 1,
scan_en 0), and the other eleven runs stay in the functional mode throughout.
The ``+scan_en_pulse=3000`` input drives scan_en high for one cycle, and
the workload run then fails as shown above.

Sign-off bench and cases
------------------------

``make bench`` with 4 jobs: lock, design and bench pass (20 of 20 items, 54 s
wall time, 1.8 s of simulation for the 12 runs). Every run measured 10 to 12
cycles plus the delay. ``make check-cases`` passes.

Not run: coverage, gatesim and the rest of the sign-off after these changes.
The latency bound of 13 cycles plus the delay is not proved in full. The
specification (Latency) lists the two open steps.
