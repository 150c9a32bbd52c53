signoff-2: full sign-off run, recorded
======================================

``signoff run signoff/galatea_msr.toml -j 6 --record`` at commit b8e82cb, on
the same routed database as signoff-1 (route-1, no ECO), after the
``[[allow]]`` entries and the crossing name were fixed. Wall time 25 min
6 s. Its figures are in ``runs/signoff.csv``.

Verdict: SIGNOFF OPEN. 25 checks pass; electrical, slack and ir stay open,
each on its ``signoff/pending`` row; frozen, antenna, rebuilt, levels and
faults are not applicable, and record only wrote its figures.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    11 of 11 items passed
   OPEN  electrical   7 of 13 items passed   (194 pins over the slew limit at SS)
   OPEN  slack        42 of 45 items passed  (setup -68.6 ps func SS; hold -1.7 ps func and shift FF)
   OPEN  ir           0 of 2 items passed    (4.24% VSS, 4.20% VDD)
   SIGNOFF OPEN galatea_msr (not signed off): 25 passed; open: ir, slack, electrical

The misses and their causes are those of signoff-1. What was not run: a
sign-off of any ECO result (the ECO stage did not complete, see route-1),
and ``make signoff`` from a clean checkout.
