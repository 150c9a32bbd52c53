tests-3: the counter clear of release 1.3 in the bench
======================================================

Release 1.3 adds ``COUNTER_CLEAR`` at ``0x10C``. The model, the case
generator, the testbench and the cases change only through
``eco/model.patch``, ``eco/tests.patch`` and ``eco/tb.patch``, which
``make eco-src`` applies with the RTL patch to a copy in ``build/eco/src``.
The bench still has twelve runs plus ``merges``, and the new cases joined
existing runs. Every figure here comes from sign-off runs on that copy with
``--only`` (design and bench, mutants, coverage), each in its own folder.

Cases
-----

.. list-table::
   :header-rows: 1

   * - run
     - added
   * - ``formats``
     - A clear of bit 1 at the edge that counts a discarded partial pixel,
       which is kept (the read after it expects 2).
   * - ``lanes``
     - A clear of bit 0 that leaves the symbol error count, a second one
       after the traffic, and the read of ``0x10C`` (ERROR).
   * - ``fill``
     - A write of zero and one of unused bits only, a clear in the first
       access after ``hresetn``, and ``hresetn`` during a clear's wait
       (step ``wrhrst``), after which the counters read cleared.
   * - ``resets``
     - A write while ``rst_n`` is asserted (ERROR).
   * - ``slowcore``
     - A write while ``rst_n`` is asserted and one in the first cycle after
       it (both ERROR), and a read of ``0x10C`` answered within one wait
       cycle, so without a handshake.
   * - ``frames``
     - A stretch that overflows the event queue, then ``EVENT_DROPS`` read
       before (7) and after (0) a clear of bit 2.

The model counts per link word and cannot place a clearing edge by itself.
A write can reach only about two of every nine core edges at the functional
clocks, and the generator places each exact clear at a fixed lead from the
word it meets, measured once in simulation. A change to the clocks or the
lane phases moves the edge, and the run then fails.

Link traffic alone cannot fill the queue: each stream puts at most one line
control and one packet control in a word, and the queue pops one entry a
cycle. The ``frames`` stretch therefore adds refused commits, the queue's
sixth source, to four streams of two-word frames whose packet starts are
refused, with cclk at 1.6 ns (the lane word period, outside the interface's
clock, as in ``merges``) so that the core reads one word a cycle. The model
has no queue, so the events of the stretch are marked lossy, the testbench
counts the lossy events that never arrive, and the new step ``rdlost``
requires ``EVENT_DROPS`` to be non-zero and equal to that count at the end.

.. code-block:: text

   checked 1221 pixel words and 529 events; latency minus delay 10 to 12; longest AHB wait 6
   events lost to a full queue 7, EVENT_DROPS read 7
   BENCH PASS

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - design
     - PASS
     - 14 of 14
   * - bench
     - PASS
     - 20 of 20, twelve runs, 1.12 s of RTL simulation in all
   * - mutants
     - PASS
     - 29 of 30, control 17 of 20 (own bench alone 96.7% and 80.0%)
   * - coverage
     - PASS
     - lines 99.3% (1,800 of 1,813), branches 98.7% (539 of 546)

No mutant of the default draw, nor of six other seeds, fell in the new
logic, so the new checks were shown on faulty copies of the RTL:

.. list-table::
   :header-rows: 1

   * - faulty copy
     - first failing line
   * - clear loads zero instead of the edge's increment
     - ``formats`` step 34, read 0104 gave 00010000, expected 00020000
   * - ``release_valid`` gate removed
     - ``fill`` step 22, read 0148 gave 0000f800, expected 00000000
   * - read of ``0x10C`` not refused on the AHB side
     - ``slowcore`` step 41, read 010c held hreadyout low 11 cycles, bound 1
   * - clear bits 0 and 1 swapped
     - ``lanes`` step 20, read 0104 gave 00000001, expected 00010000
   * - every write clears all counters
     - ``fill`` step 20, read 0104 gave 00000000, expected 00010000
   * - clear one edge late
     - ``formats`` step 34, read 0104 gave 00010000, expected 00020000
   * - ``drops_clear`` tied low
     - ``frames`` step 56, read 0108 gave 00000007, expected 00000000
   * - drops never counted
     - ``frames`` step 54, read 0108 gave 00000000, expected a non-zero count
   * - release 1.2 RTL
     - five runs fail at their first clear, which 1.2 answers with ERROR

Not covered
-----------

- A clear at the edge that counts an alignment loss: the only loss of
  ``lanes`` falls on an edge that no write reaches, so that clear lands one
  edge later and the loss is cleared.
- A clear of a saturated counter, which needs 65,535 counts.
- A drops clear at the edge of a refusal.
- The drop count of ``frames`` is checked against the events that the
  testbench found missing, not against a model of the queue.
- The stretch needs cclk at 1.6 ns. At the functional clocks the core reads
  too few words a cycle to fill the queue.
