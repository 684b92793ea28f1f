Lane outline at 58%
===================

The lane outline had been derived from the first synthesis, 4,128 um2 of
cells, and kept at 120.960 x 60.480 um while the RTL grew to 4,226 um2, so the
frozen netlist stood at 59.35% of the core. The floorplan check allowed 1.5
points and passed it. With the tolerance at 0.5 points the check fails on that
layout:

.. code-block:: text

   outline 120.960 x 60.480 um
   utilization of the synthesized cells 59.35%
   FAIL: the outline holds the synthesized cells at 59.35%, not 58%

The floorplan now takes its outline from the frozen netlist. Of the outlines
with the height a whole number of 0.54 um row pairs, the width a multiple of
0.432 um and an aspect within 1% of 2:1, 122.688 x 61.020 um is the nearest to
58%. The lane was rebuilt to GDS and views on it (commit e8392b3), and the
floorplan check passes:

.. code-block:: text

   outline 122.688 x 61.020 um
   utilization of the synthesized cells 57.98%
   placed utilization, scan, buffers and taps in, 66.97%
   floorplan and scan: pass

A whole sign-off run of the rebuilt lane passed every check but ``record``,
whose figures the new outline moves (wire length 179,870 um against the
recorded 184,430 um); the release run records them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 120.960 x 60.480 um
     - 122.688 x 61.020 um
   * - die area (um2)
     - 7,315.7
     - 7,486.4
   * - core area (um2)
     - 7,120.9
     - 7,289.2
   * - synthesized cells over the core
     - 59.35%
     - 57.98%
   * - placed utilization
     - 68.49%
     - 66.97%
   * - setup at SS, sign-off (ps)
     - +38.0
     - +31.5
   * - hold at FF, sign-off (ps)
     - +8.5
     - +9.6
   * - power, sign-off (mW)
     - 10.79
     - 10.85

The top follows the lane: the pitch grows to 130.704 um with 8.016 um channels,
and the die to 1,046.304 x 226.800 um (237,301.7 um2, under the 240,000 um2
goal), with 378 bumps over it.
