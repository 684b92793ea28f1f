First whole sign-off run of the top
===================================

The first whole ``signoff run signoff/rast_top.toml`` was made on the routed top
of commit 8547569, with the scan insertion, crossings and bump feed points added
to the configuration. It was stopped during DRC, once five checks had failed for
reasons that each called for a change to the layout or the bench. The
``--only`` runs that followed (``gatesim,equiv,rtl,placement,lvs``) were made on
the rebuilt layout of commit e450011.

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
         fail macros: 6 of 5302 macro inputs differ from the synthesised netlist:
         g_lane[8].u_lane/scan_in[0], g_lane[8].u_lane/scan_in[2], g_lane[4].u_lane/scan_in[0], ...
   FAIL  gatesim      0 of 22 items passed
         %Error: rast_lane_step.sv:101: Assertion failed in rast_top_tb.dut.u_g_lane[0].u_lane.u_step
   FAIL  rtl          4 of 6 items passed (the same six lane pins)
   FAIL  lvs          1 of 3 items passed
         fail gds/cells: rast_lane is not drawn as in its library
   FAIL  placement    3 of 4 items passed
         fail legal: check_placement: region placement (388): hold35544, hold35545 and 386 more

Equivalence. The scan stitch put the top's own registers between each scan input
and the first lane of its chain, so the first lane of every chain took its
``scan_in`` from a top register instead of the port that the RTL wires to it.
Sign-off compares macro inputs with ``scan_en`` at 0, and lists only ports as
rewired. The stitch now runs each chain through the lanes first, as the RTL has
it, and then through the top's registers to the scan output.

Gate-level simulation. At the top the lanes run as RTL, and their own
assertions judged the random start state before the first reset reached them.
The bench now turns the design's assertions off until the power-up resets end.

LVS. The stream copied the lane's shapes into the top's ``rast_lane`` cell but
not its instances, so the top's GDS held the lanes' wires without their cells.
A flat comparison of the ``rast_lane`` cell against the lane's own stream showed
every cell layer missing. The merge now copies shapes and instances cell by
cell, and the same comparison finds no difference on any layer. Both streams
are written without time stamps, so that a rebuilt layout gives the same bytes.

Placement. The port-register regions of the north and south halves of each
edge overlapped by about 13 um at the band's middle, and 388 hold buffers that
repair had placed in the overlap counted as outside their region. The two
regions of an edge now meet at the band's middle.

.. list-table::
   :header-rows: 1

   * - Check
     - First run (8547569)
     - After the fixes (e450011)
   * - equiv
     - 5 of 6
     - 6 of 6
   * - rtl
     - 4 of 6
     - 7 of 7
   * - gatesim
     - 0 of 22
     - 22 of 22
   * - placement
     - 3 of 4
     - 4 of 4
   * - flow setup WNS at SS
     - +49.2 ps
     - +59.5 ps
   * - flow hold WNS at FF
     - +14.5 ps
     - +14.3 ps

The rebuilt lane gave the same final DEF, netlist, LEF and Liberty views byte
for byte, and was signed off again on its new stream (SIGNOFF PASS, 27 checks).
DRC, routing, power, IR, timing and levels were not reached in the first run.
