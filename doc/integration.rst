Integration notes
=================

The analyzer ASIC places two ``galatea_msr`` instances, one for each
direction of its pass-through, between the PHY and the trigger and capture
block. Each is one flat ASAP7 block of 263.52 x 131.76 um. The ports and
registers are given in the Galatea-MSR interface, and the budgets below are
those of the Galatea-MSR specification (Clocks, modes and resets).

Hand-off views
--------------

``make views`` writes every view into ``build/flow/views`` from the routed
database of the flow. Each timing model is written in a session of its own,
at its own corner. The 1.25 GHz grade's views come from its own database
into ``build/g1250/flow/views`` by ``make grade-views``, with the same files
and the same ports, pins and outline.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``galatea_msr.gds``
     - layout, streamed by the flow (the three memory macros are empty cells,
       as the kit's fake memories have no layout)
   * - ``galatea_msr.lef``
     - abstract: size, every signal pin on its layer and edge, the VDD and
       VSS straps on M9 as pins, and M1 to M9 blocked over the whole block
   * - ``galatea_msr.v``
     - netlist, without fill and tap cells
   * - ``galatea_msr.spef``
     - parasitics of the routed block, for both corners
   * - ``galatea_msr_func.sdc``, ``galatea_msr_shift.sdc``
     - constraints of each mode, written out after reading, with the port
       budgets resolved to reference registers
   * - ``galatea_msr_slow_max.lib``, ``galatea_msr_slow_min.lib``,
       ``galatea_msr_fast_max.lib``, ``galatea_msr_fast_min.lib``
     - timing models in ``func`` at the slow (SS) and fast (FF) corners,
       late arcs (read with ``-max``) and early arcs (read with ``-min``)

The kit's extraction rules hold one corner, so one SPEF serves both timing
corners. The resolved SDCs read in OpenROAD or OpenSTA without anything from
outside. Their timing exceptions keep the reasons given in the source
constraints (``constraints/``), which ``write_sdc`` does not carry over.

Pins
----

Lane 0 is the southmost lane. The west edge should abut the PHY's lane
outputs, so that the forwarded clock and data of one lane run the same
length and layer to the pins. Signals use M1 to M7, and M8 and M9 carry the
supply only.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - pins
   * - west
     - ``lclkN`` with ``laneN_data[16:0]`` beside it, lane 0 at 13 to 21 um
       from the south edge and each next lane 30.24 um further north
     - M4
     - 72
   * - north
     - ``rst_n``, ``timestamp``, AHB (``hrdata`` at 80 to 98 um, the
       inputs at 98 to 131 um), ``cclk`` at the middle
     - M5
     - 142
   * - east
     - ``pix_data``, ``pix_valid``, ``evt_data``, ``evt_valid``, south to
       north, alternating
     - M4, M6
     - 322
   * - south
     - ``scan_in``, ``scan_out``, ``scan_mode``, ``scan_en``
     - M5
     - 18

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - reaches
   * - ``cclk``
     - 1.125 GHz in ``func``, 200 MHz in scan shift
     - core, ring and packet macros, FIFO read sides; every flop in scan
   * - ``lclk0`` to ``lclk3``
     - 625 MHz, data on both edges
     - one lane's 34 capture flops and its FIFO write side
   * - ``hclk``
     - 250 MHz
     - AHB registers

The three clock families are asynchronous, and every crossing is inside the
block. The insertion of each clock from its pin is given in the timing
models (``min_clock_tree_path`` and ``max_clock_tree_path``), and the lane
figures in the Lane capture report.

``rst_n`` alone is asynchronous and resets the core and the four lane
domains. Its release is synchronized on each clock, and it does not need the
lane clocks to run: a lane whose clock is stopped stays in reset until its
clock returns. The AHB shadow registers keep their values, so the
configuration must be committed again, and core-side accesses end with
ERROR while the core is in reset.

``hresetn`` alone resets the AHB domain. It follows AMBA, is released on
``hclk`` and is timed as an AHB input. The shadow registers return to their
reset values, the core keeps its active configuration, and video continues.
A core-side access that is waiting loses its response. A write that the core
has already carried out stays done, and with the functional clocks that is
always the case for a write issued before ``hresetn`` is sampled, so software
must not count on ``hresetn`` to undo a write (corrected in release 1.3,
Galatea-MSR interface, Where requests meet).

Port budgets
------------

The block was closed against these budgets, with every input driven by
``BUFx2_ASAP7_75t_L`` and every output loaded with 4 fF. Core and AHB
budgets count from the clock as it arrives at the block's registers (the
register nearest the mean arrival, named in the resolved SDC), so the chip
must account for the block's insertion when it launches or captures them.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``laneN_data``
     - ``lclkN`` at the pin, both edges
     - valid from 400 ps before to 160 ps after each edge
   * - ``timestamp``
     - ``cclk``
     - input delay 400 ps max, 0 min
   * - ``pix_*``, ``evt_*``
     - ``cclk``
     - output delay 360 ps max, 0 min
   * - AHB inputs, ``hresetn`` included
     - ``hclk``
     - input delay 2.0 ns max, 0 min
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     - output delay 2.0 ns max, 0 min
   * - ``scan_en``, ``scan_in``, ``scan_out`` in ``func``
     - ``cclk``
     - 40% of the period (355.5 ps) max, 0 min
   * - every port but ``cclk`` and ``scan_mode`` in shift
     - ``cclk``
     - 40% of 5 ns (2.0 ns) max, 0 min

Supply and power grid
---------------------

``VDD`` and ``VSS`` are pins on M9, 24 vertical straps each, 1.6 um wide,
at a pitch of 10.8 um (VSS from x = 3.36 um, VDD from x = 5.36 um), running
from 2.15 to 129.61 um. Below them the block's grid has M8 straps at the
same pitch, M7 straps at 10.8 um, M6 and M5 straps at 5.4 um, M5 straps at
1.08 um over every macro with a via on each of the macro's M4 supply bars,
and M1 and M2 rails. The chip's grid must join the block on M9 at these
straps, since M9 is blocked everywhere else over the block. The
specification's power-grid section derives the pitches from the macros'
current.

The block's static IR-drop limit is 2.5% per rail, analysed with the
block's own grid fed over the full length of every M9 strap. The chip's
grid must hold the straps to that assumption and keep its own share of the
chip budget. Sign-off adds the locked figures below to each macro's own
Liberty power, and the analysis takes the sum (figures of run signoff-3,
whose drop was 2.09% on VDD and 1.91% on VSS):

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - locked figure (mW each)
     - analysed (mW each)
   * - ``fakeregfile_128x64`` (delay rings)
     - 16
     - 3.0
     - 9.19
   * - ``fakeram7_128x64`` (packet stores)
     - 4
     - 2.0
     - 5.15
   * - ``fakeregfile_32x46`` (lane FIFOs)
     - 4
     - 1.5
     - 6.03

Scan
----

Eight chains run from ``scan_in[N]`` to ``scan_out[N]``, each on the south
edge. The chains hold 1,605 flops each, and chain 7 holds 1,604. Lockup
latches (``DLLx1_ASAP7_75t_L``) stand at the five links where a chain passes
from a lane or the AHB clock to the core, so that a chain leaves each such
clock at most once. The SDFH scan flops have only QN, so each chain's data
is inverted at every stage. ``scan_out`` is defined only in scan mode.

The test sequence is:

1. Hold ``scan_mode`` at 1 for the whole test. The clock muxes then select
   ``cclk`` at the root of every lane clock and of ``hclk``, and the reset
   synchronizers are bypassed, so ``rst_n`` is timed as an input against
   ``cclk``.
2. Set ``scan_en`` to 1 and shift with ``cclk`` at up to 200 MHz.
3. Set ``scan_en`` to 0 for the capture cycles, also at 200 MHz. Capture is
   timed in the shift mode, where ``scan_en`` stays a timed input.

Timing models
-------------

Each corner has a pair of Liberty files for the one cell ``galatea_msr``,
in ``func``. Both files hold the same ports, pin capacitances, setup and
hold constraints and clock tree paths. They differ only in the
clock-to-output arcs: ``_max`` holds each output's latest arrival after its
clock edge and ``_min`` the earliest. The chip reads them with
``read_liberty``'s own ``-max`` and ``-min`` options, which OpenSTA and
OpenROAD both take, and excludes the model from its cell delay derate:

.. code-block:: tcl

   read_liberty -corner slow -max galatea_msr_slow_max.lib
   read_liberty -corner slow -min galatea_msr_slow_min.lib
   read_liberty -corner fast -max galatea_msr_fast_max.lib
   read_liberty -corner fast -min galatea_msr_fast_min.lib
   set_timing_derate -cell_delay -early 1.0 [get_lib_cells */galatea_msr]
   set_timing_derate -cell_delay -late 1.0 [get_lib_cells */galatea_msr]

A file read without ``-max`` or ``-min`` serves both sides. The ``_max``
file read alone therefore times hold at the receivers of the outputs with
the late arcs, which is optimistic. One file cannot carry both arcs, since
OpenSTA keeps only the first timing group of a type between two pins. Left
in the chip's derate, the model is derated twice, which is pessimistic.

The arcs are measured on the routed block with its extracted parasitics and
the derates of the ``func`` SDC (5%, and 10% on the memory macros), as
sign-off applies them:

.. list-table::
   :header-rows: 1

   * - arc
     - taken from
     - serves
     - optimistic when the model's value is
   * - setup constraint
     - late data less early clock, plus the register's setup time
     - setup at the block's registers
     - smaller than the block's
   * - hold constraint
     - late clock less early data, plus the register's hold time
     - hold at the block's registers
     - smaller than the block's
   * - clock-to-output, ``_max``
     - latest arrival at the output
     - setup at the receiver
     - smaller (earlier) than the block's
   * - clock-to-output, ``_min``
     - earliest arrival at the output
     - hold at the receiver
     - larger (later) than the block's

Each constraint is the worst over the registers that the input reaches, for
each clock edge and each input edge. The inputs are driven by the budget's
``BUFx2_ASAP7_75t_L``, and the delay that this driver gives into the pin's
capacitance, as the chip's timing computes it, is taken out of every arc,
since the chip adds its own driver's delay. Each input pin's capacitance,
the block's wire included, is given as a range, so that early paths take
the smaller value. Each clock-to-output table holds the arrival measured at
the budget's 4 fF and follows the load dependence of the output's driver
elsewhere, derated. Its index includes the output pin's own capacitance
(the block's wire), which OpenSTA adds to the chip's load.
``write_timing_model`` writes the ports, capacitances, table axes and clock
tree paths, and its arcs are replaced. The clock tree paths stay as it
writes them, without derates.

The own model check (``make check-models``, part of ``make check-views``)
times each corner's pair in a top that only instantiates the block, with the
block's derates on everything but the model, against the block's own derated
timing under the same boundary, for the lane, timestamp, east and AHB ports.
A model may read worse than the block by up to 5 ps, and never better by
more than 0.01 ps, the rounding of the Liberty values. ``make
check-model-cases`` feeds it four bad inputs, each of which must fail: the
slow pair against the fast block, the ``_max`` file read for both sides,
and the east outputs' early arcs moved 3 ps later and 10 ps earlier.

On the block of signoff-7 and the grade of g1250-3, ``make check-views``
passed both corners, every interface within 0.01 ps of the derated block. On the
routed database of rc-1 with its own extraction (run views-2), both pairs
passed as well: every port of the four interfaces agreed with
the block within 0.001 ps at both corners, and each of the four bad inputs
failed. The models that ``write_timing_model`` writes alone read up to
13.1 ps better than the underated block at hold (AHB, slow corner) on the
same database, and up to 39 ps better than the derated block when read as
above.

Every data input has its buffer at the pin, and ``hclk`` a BUFx4 there,
so no input carries more wire than the few microns to that buffer. The
arcs are still taken at the transition of the budget's driver, and the
block's port buffers slow with a slower input transition, which one value
per arc cannot follow. With an INVx1 at every data input (the clock inputs
keep the budget's BUFx2), the block's models read better than the
derated block by at most (setup / hold, run signoff-7):

.. list-table::
   :header-rows: 1

   * - corner
     - lane
     - timestamp
     - east
     - AHB
   * - slow
     - 0.7 / 0.0 ps
     - 3.2 / 0.0 ps
     - 0.0 / 0.0 ps
     - 3.0 / 0.5 ps
   * - fast
     - 0.3 / 0.1 ps
     - 1.4 / 0.0 ps
     - 0.0 / 0.0 ps
     - 1.1 / 0.2 ps

The grade's read up to 4.1 ps better (timestamp setup, slow corner, run
g1250-3).

``make check-models`` holds this weak-driver case to 5 ps. Release 1.1's
models fail it at the slow corner, 9.3 ps better than the block at
``hresetn``, ``hwrite`` and ``hwdata[0]``, whose buffers then stood by
their loads up to 90 um from the pin.

The chip must therefore drive these ports as the budgets say, or keep this
margin on them, or time them flat.

The arcs of ``rst_n``, and those of the scan inputs towards the lane and
AHB clocks, come from the crossing bounds of the ``func`` SDC, taken in the
same way as the others. They stand for the bound only as far as a Liberty
constraint can, the chip still times ``rst_n`` as an asynchronous input, and
the model check does not judge them. Timing inside the block that involves the macros (with their 10% derate)
is an estimate at every corner. Shift timing needs the netlist with the
SPEF and the shift SDC, since no shift model is written.

Rebuilding the views
--------------------

From a clean checkout, with OpenROAD, OpenSTA, KLayout's Python module and
the flow's ASAP7 platform installed:

.. code-block:: text

   make views          # flow to GDS, then the hand-off views
   make check-views    # own checks of every view
   make check-model-cases
   make lane-report-doc

``make views`` runs the whole flow first where its stages are out of date.
