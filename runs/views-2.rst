views-2: timing models with early and late arcs
================================================

We ran the timing models and their check on the clean build's routed
database: ``5_route.odb`` of the clean build of f7aaa16, the database of rc-1 (SHA-256
``72c8b4caddac...``), copied into a build folder of its own. There it was
extracted with the platform's rcx rules as the flow's final stage does
(``extract_routed``), and written out as ``6_final.odb``, ``6_final.spef``
and ``6_final.v``. The ECO stage did not run, so this is not the released
block. The views scripts came from the working tree on 312f264. Every
session ran OpenROAD 26Q2 or OpenSTA 3.1.0 on four threads, one at a time.

.. code-block:: text

   make -o final timing-models FLOW_BUILD=<own folder> VIEW_THREADS=4
   make check-models FLOW_BUILD=<own folder> VIEW_CHECKS=<own folder>/views_check VIEW_THREADS=4
   make check-model-cases FLOW_BUILD=<own folder> VIEW_CHECKS=<own folder>/views_check

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - own extraction
     - 85 s
   * - ``timing-models``, both corners
     - 414 s
   * - ``func`` view (resolved SDC for the check)
     - 63 s
   * - ``check-models``, both corners
     - 255 s
   * - ``check-model-cases``
     - 5 s

Cause and fix
-------------

``write_timing_model`` reads only the late paths at the outputs, so each
output gets one clock-to-output arc, the late one, which a top also uses
for hold at the receiver. It also sets the derates aside while it works.
Its setup and hold values come from the late and the early paths, but
without derates. The models now keep only its ports, capacitances, load
axes and clock tree paths. Every arc is measured in the same session on
the derated block with the SDC's ``BUFx2_ASAP7_75t_L`` driver. Setup takes
the late data and the early clock, hold the early data and the late clock,
and the outputs get their latest and their earliest arrival. The late
arcs go into ``galatea_msr_<corner>_max.lib``, which the chip reads with
``-max``, and the early ones into ``_min.lib``, read with ``-min``. OpenSTA
keeps only the first of two timing groups of one type between two pins
(tried on a small cell), so one file cannot carry both.

Three more differences between model and block came to light on the way:

- ``hresetn``, ``hwrite`` and ``hclk`` carry 21, 17 and 15 fF of wire
  behind their pins. A top drives the model's lumped pin capacitance, for
  which the BUFx2 takes 41.7 ps on ``hclk`` against 39.8 ps into the
  block's RC net (slow, late). The generator therefore takes out the delay
  that the driver gives into the model's pin, computed from the driver's
  Liberty table as OpenSTA does, rather than the block's own driver delay.
- After ``write_timing_model`` the port loads are not on the parasitics
  until the SPEF is read again: the first measurement read ``hrdata[12]``
  at 4.6 fF instead of 8.6 fF. The session now reads the SPEF once more.
- The block side of the check timed the clock muxes' cclk arcs, which the
  ``func`` SDC cuts, and their slew merged into the lane and AHB clocks.
  On this database that moved lane hold by up to 0.37 ps and AHB by
  0.20 ps, and on the same build's floorplan database, whose nets were not
  yet buffered, by 30 ps. The check now applies
  the resolved SDC's ``set_disable_timing`` lines.

The model check now reads each pair with ``-max`` and ``-min``, applies the
block's global derates to its top with the model's cell exempt, and holds
the model to the derated block: at most 5 ps worse, and never better by
more than 0.01 ps.

Results
-------

.. code-block:: text

   interface  side       model   derated underated    vs der  vs under  result macros
   lane       setup      351.0     351.0     359.1      0.00     -6.68  PASS   none
   east       hold        44.8      44.8      76.3      0.00    -31.49  PASS   none
   ahb        hold        63.2      63.2      83.0      0.00    -19.73  PASS   none
   timing model check: PASS

Each figure below is model minus block in slack (ps), where a positive
value means the model is optimistic. Before is the model that
``write_timing_model`` writes alone, as the previous check judged it on
this database (largest difference in magnitude over the ports). After is
the new pair, largest difference over the ports in the model's favour.

.. list-table::
   :header-rows: 1

   * - interface
     - side
     - slow before, underated block
     - slow before, derated block
     - slow after, derated block
     - fast before, underated block
     - fast before, derated block
     - fast after, derated block
   * - lane
     - setup / late
     - 2.1
     - 10.0
     - 0.0001
     - 1.1
     - 5.9
     - 0.0001
   * - lane
     - hold / early
     - -0.9
     - 7.7
     - 0.0002
     - -0.3
     - 4.7
     - 0.0002
   * - timestamp
     - setup / late
     - 3.6
     - 27.1
     - 0.0001
     - 1.5
     - 17.4
     - 0.0002
   * - timestamp
     - hold / early
     - 2.3
     - 24.5
     - 0.0001
     - 0.8
     - 15.5
     - 0.0001
   * - east
     - setup / late
     - 5.0
     - 27.7
     - 0.0001
     - 2.2
     - 15.8
     - 0.0001
   * - east
     - hold / early
     - 10.9
     - 31.3
     - 0.0001
     - 5.9
     - 18.7
     - 0.0001
   * - AHB
     - setup / late
     - 9.4
     - 41.5
     - 0.0007
     - 3.9
     - 24.8
     - 0.0004
   * - AHB
     - hold / early
     - 13.1
     - 31.3
     - 0.0001
     - 8.8
     - 18.6
     - 0.0001

The previous check failed east setup, east hold, AHB setup and AHB hold
at the slow corner and east and AHB hold at the fast one. After, every
port of every interface lies within -0.0004 and +0.0007 ps of the block at
both corners, which is the rounding of the Liberty values, and both checks
pass. Read as the chip reads it, with the derates on its top, the old
model was optimistic on every interface, by up to 39.0 ps (AHB setup,
slow).

Bad inputs
----------

Every case failed as it must:

.. code-block:: text

   case slow_on_fast: failed as it should, timing model check: FAIL (lane setup, lane hold,
     timestamp setup, timestamp hold, east setup, east hold, ahb setup, ahb hold)
   case late_only: failed as it should, timing model check: FAIL (east hold, ahb hold)
   case early_later: failed as it should, timing model check: FAIL (east hold)
   case early_earlier: failed as it should, timing model check: FAIL (east hold)

   late_only      problem: east hold pix_valid: model 142.40, block 88.56, optimistic
   early_later    problem: east hold pix_valid: model 91.56, block 88.56, optimistic
   early_earlier  problem: east hold pix_valid: model 78.56, block 88.56, beyond the tolerance

An early arc made later is optimistic (the data changes later at the
receiver, so its hold slack grows), and 3 ps of it fails although it lies
inside the tolerance. An early arc made earlier is pessimistic and fails
only beyond 5 ps. For the late arcs the directions are reversed, and for
setup and hold constraints a smaller value is optimistic.

Other boundaries
----------------

The model equals the block at the budget's boundary. A copy of the check
with another driver or load on both sides, at the slow corner only, showed
how far that holds (largest difference in the model's favour, ps):

.. list-table::
   :header-rows: 1

   * - boundary
     - lane
     - timestamp
     - east
     - AHB
   * - ``BUFx6f_ASAP7_75t_L``, 4 fF
     - 0.59
     - 1.01
     - 1.91
     - 2.94
   * - ``INVx1_ASAP7_75t_L``, 4 fF
     - 1.54
     - 2.97
     - 2.72
     - 9.25
   * - ``BUFx2_ASAP7_75t_L``, 12 fF
     - 0.00
     - 0.00
     - 0.46
     - 2.04

The arcs are taken at the BUFx2's slew, and the long AHB wires stand as a
lumped pin, so any other driver moves the result. At the outputs the
tables follow the tool's load shape away from the budget's 4 fF, which is
steeper in the block behind ``hrdata``. These misses stay open and are
given in the integration notes.

Not checked
-----------

- The released database and its ECO: every figure is from the clean
  build's routed database with its own extraction.
- ``make views`` and ``make check-views`` as whole targets. No GDS exists,
  so the abstract, GDS and resolved-SDC checks did not run. The ``func``
  view ran alone for the model check, and the ``shift`` view did not run.
- The fast corner at other drivers and loads: the probe ran at the slow
  corner only.
- The arcs of ``rst_n`` and of the scan inputs towards the lane and AHB
  clocks, which come from the crossing bounds and which the check does not
  judge.
- The clock tree paths in the models, which stay underated as
  ``write_timing_model`` writes them.
- The macro column of the check reported no macro, as in views-1, so its
  query is still unproven.
