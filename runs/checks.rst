Own checks on bad inputs
========================

Each of the project's own checks was run once on an input made to fail it,
on the place-2 database.

Floorplan check
---------------

``scripts/check_floorplan.py`` was run on a copy of the place-2 database in
which one ring macro had been turned to R0 and ``pix_data[0]`` moved to the
west edge. It failed on both and exited with 1:

.. code-block:: text

   FAIL  macros: rings: g_ring\[0\].u_ring.g_slice\[0\].u_ring.u_macro R0 and g_ring\[1\].u_ring.g_slice\[0\].u_ring.u_macro R0 do not face each other
   FAIL  pins: pix_data[0] on the west edge, wanted east
   FLOORPLAN CHECK FAILED: macros: rings, pins

On the place-2 database itself every item passed: outline, utilization,
macro groups, halos, pins, capture fences, scan chains, routing layers and
the SLVT share.

Strict constraint read
----------------------

The flow reads each SDC through ``read_sdc_strict``, which stops on a query
that matches nothing. A copy of the ``func`` SDC with ``scan_en`` misspelt
stopped the read:

.. code-block:: text

   Error: bad_func.sdc, 83 SDC query matches nothing: get_ports scan_enable

Unconstrained endpoints and supplies
------------------------------------

The placement stage's ``check_constraints`` was run on the place-2 database
with a copy of the ``func`` SDC that lacks the east output delays, and
``check_supply_pins`` after one cell's VDD pin had been disconnected. Both
failed:

.. code-block:: text

   Warning: There are 321 unconstrained endpoints.
   CHECK FAILED: check_setup is not clean, see /tmp/bad_check_setup.rpt
   unconnected supply: _064309_/VDD
   CHECK FAILED: 1 supply pins are not on their net

Macro legality
--------------

The placement stage's macro check was run on a copy of the placed database in
which one packet store had been moved 6 um into its neighbour's halo. It
reported the pair as closer than 1.08 um and stopped with an error. The
floorplan check also exits with 2 when its settings file is missing, so that
a check that cannot run never passes.

Scan flush
----------

``scripts/scan_flush.py`` writes the netlist of a database, traces its
eight chains against ``scan_chains.txt`` and shifts a pattern with one
marker through them in Icarus. With ``--inject`` it ties the scan input of
one flop in the middle of chain 2 low. On 3_place.odb the injected run
failed and the plain run passed:

.. code-block:: text

   2 ... never - FAIL
   check-scan-flush: FAIL (1 of 8 chains ...)

A copy of ``scan_chains.txt`` with one line missing also failed (``chain 0
differs from ...``).

Four-state reset
----------------

``scripts/check_reset_x.py`` simulates a gate netlist with four-state cell
models generated from the Liberty functions. With ``--inject`` the D pin of
the flop behind ``pix_valid`` is tied to its own output, so that flop has
no reset. On 1_synth.v it failed with two offences:

.. code-block:: text

   X pix_valid = x at 1.333 ns
   VALUE pix_valid = x ... in reset, expected 0

The same netlist without the injection passed (0 offences over 400 cclk
cycles after release).

Clock, lane and utilization reports
-----------------------------------

On 3_place.odb, which has no clock trees, ``scripts/clock_report.tcl`` and
``scripts/lane_report.tcl`` failed with ``no clock tree built``. The lane
report also stopped on a truncated SPEF (``leaves 70920 loaded drivers
unannotated``), and both stop on a missing database.
``scripts/utilization_report.py`` failed on 3_place.odb when held to the
final band (50.8% against 51% to 55%) and with ``--slvt-share 0.001``.

The lane report's path check (release 1.2) failed, through ``make
lane-report-cases``, on two databases made from signoff-5's final one: a
buffer added after ``lane2_delay1_5`` (``net7226 is not dont_touch``, and
the net drives no capture flop) and ``lane1_port_7`` resized to BUFx4
(``lane1_port_7 (BUFx4_ASAP7_75t_L) where lane1_port_7 (BUFx2_ASAP7_75t_L)
should be``). The same cases had failed on the first pass's placement
database, where the unmodified control database reported no path problem.
Every flow stage runs the same check after its repair and stops on a
difference.

The model check's weak-driver case (INVx1 at every data input) failed
release 1.1's slow-corner models at ``hresetn``, ``hwrite`` and
``hwdata[0]`` (up to 9.25 ps optimistic, run views-3) and passed release
1.2's.
