route-1: global and detailed routing, ECO
=========================================

Global route of the cts-1 database (lead 60 ps), then detailed routing on
14 threads, from the flow of commit c3144ae with the fill fix below.

Global route
------------

No overflow on any layer with a quarter of each layer held back, and
repair at global route closed both corners::

    M2   716730   289158   40.34%   0 / 0 / 0
    M3   977931   372590   38.10%   0 / 0 / 0
    Total 4386125 1085094  24.74%   0 / 0 / 0
    worst slack max 0.1
    worst slack min 5.0

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
   * - 0
     - 24,824
   * - 1
     - 3,553
   * - 2
     - 2,290
   * - last (stubborn tiles)
     - 0

The router took 40 min 29 s of wall time and peaked at 31.5 GB, for
630,537 um of signal wire and 856,858 vias, all on M2 to M7.

The first routed run was lost at the fill step, which wrote no database::

    [ERROR DPL-0050] No fillers found for SLVTN.

The rows of SLVT cells need the SLVT fillers. The routed database is now
written before fill, and fill takes both flavours.

ECO
---

Extraction after routing showed hold at -25.1 ps on ring macro write data
and -112.9 ps on five scan links that leave lane flops for core flops. The
first ECO stopped in incremental global routing (``GRT-0116``, congestion)
after 223 hold buffers beside the ring macros. The ECO now lets incremental
routing finish with congestion and leaves it to the detailed router, reads
the same pair of functional SDCs as sign-off, splits the tie cells (one
TIEHI drove 1,250 pins, among them the reset synchronizers' constant inputs,
at 8 ns of slew) and repairs the slew of ``scan_mode`` and ``scan_en`` with
their case analysis lifted.

That second ECO put 1,318 tie cells and 995 hold buffers in, and rerouted
3,065 nets. Its detailed routing reached 2,403,492 violations at 90% of the
first iteration and was stopped, so no ECO result stands: the sign-off runs
are on the routed database as it left detailed routing. The cause is not
found yet.

The flow's timing straight after ``extract_parasitics`` read the cclk tree
about 100 ps early (mean register arrival 221 ps against 340 ps from the
same parasitics read as SPEF), and it saw +83 ps of setup where sign-off
found -68.6 ps. The flow now writes the extracted parasitics to SPEF and
reads them back, with the kit's via resistances set first, as sign-off
does.
