Top clock trunk and routing
===========================

The top was taken from placement through its clock stage, repair, global and
detailed routing and the final layout (``flow/top/clock.tcl`` to
``flow/top/final.tcl``), on the lane's routed abstract and its SS, TT and FF
views.

The trunk carries ``clk`` and ``ring_clk`` from the middle of the west edge to
taps at each lane column and in the band. The tree builder works below the taps
only, and the SRAM clock pins join the register tree after it is built. A first
route of this kind ended with setup -442 ps and hold -560 ps at SS, with the
memories and band registers clocked about 150 ps after the lane pins. The taps
were rebalanced round by round against the measured arrivals.

.. code-block:: text

   setup_wns_ss_ps 28.7   setup_tns_ss_ps 0.0   hold_wns_ss_ps 33.0
   setup_wns_ff_ps 230.8  hold_wns_ff_ps 11.9
   arrival_clk_lanes_ss_ps 293.7 299.6 307.4 early 259.4
   arrival_clk_memories_ss_ps 447.7 469.9 487.2 early 394.0
   arrival_clk_registers_ss_ps 422.5 439.7 451.5 early 366.1
   arrival_ring_clk_lanes_ss_ps 291.2 295.7 301.8 early 258.0

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Final
   * - setup WNS at SS
     - -442.3 ps
     - +28.7 ps
   * - hold WNS at FF
     - -427.6 ps
     - +11.9 ps
   * - router violations
     - not run
     - 0

The flow's own extraction reads the trunk 60 to 70 ps faster than sign-off's.
On sign-off's extraction (late edge, SS) clk reaches the lane pins at 356 to
379 ps (spread 22 ps), the band registers at 485 to 522 ps, the lane flops at
482 to 543 ps and the memory clock pins at 521 to 555 ps, with 73 ps of skew
block-wide; ring_clk reaches its latest sink at 420 ps. A partial sign-off run
(``--only slack,electrical,clocks,sdc,constrained,exceptions``) passes, with hold
at FF down to +2.3 ps on the seg_data port path. The whole top sign-off run
(routing, DRC, LVS, IR, power, equivalence) has not been made.
