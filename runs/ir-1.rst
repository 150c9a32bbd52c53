ir-1: where the static drop builds up, and the macro grid
=========================================================

Database: route-1's ``6_final.odb``. Sign-off's drop files (signoff-2,
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``) were read first, then the
grid variants were estimated with the flow's own analyzer
(``analyze_power_grid``) on the same database, the same instance powers
(sign-off's list for signoff-2) and the same feed points (the M9 straps),
with the layer and via resistances that sign-off uses. Each variant replaced
the grid on the routed database, which leaves shorts to signal wires that
the analyzer does not see; it was an estimate, not a layout.

Sign-off's drop
---------------

The worst terminals were the macros' supply pins: 29.4 mV on VDD at ring
``g_ring[1].g_slice[2]`` and 29.2 to 28.9 mV at the four lane FIFOs. On a
13 um grid of the die the drop stayed at 2 to 4 mV in the middle rows and
rose to 15 to 26 mV along the north and south ring rows, the cells between
the rings included, so the grid above the rings carried too much current
as well as the bars below.

The flow's analyzer, given the same inputs, gave the same figure (4.20%,
29.4 mV on VDD), so the variants below compare like with like. It must be
run without Liberty loaded: with the cell libraries read, the same script
reported a drop of 14 V.

Variants
--------

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - worst terminal
   * - first grid: M5 5.4 um, M7 10.8 um, M8/M9 21.6 um
     - 4.20%
     - ring, 29.4 mV
   * - and M5 straps at 1.08 um over each macro
     - 3.46%
     - ring, 24.2 mV
   * - and M8/M9 at 10.8 um (built)
     - 2.04% (VSS 1.91%)
     - lane FIFO, 14.3 mV
   * - and M7 at 5.4 um
     - 1.71%
     - lane FIFO, 12.0 mV

A variant with M6 straps added to the macro grid left the macros
unconnected (PSM-0069) and was dropped. The built grid puts 704 PDN-0110
warnings in the floorplan log: the outermost VSS strap of each mirrored
ring pair overlaps the ends of the ring's M4 bars by 28 nm, where no via
fits. Sign-off's figure for the built grid is in the sign-off record of the
clean run.
