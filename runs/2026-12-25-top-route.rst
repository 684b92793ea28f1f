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

The lane clock pins are reached at 294 to 307 ps at SS. With the lane's own tree
(mean 142 ps at SS in the lane's sign-off), a lane flop sees about 440 to 470 ps
against the 595 ps limit, and the memories up to 487 ps. These are the flow's
figures; the flat insertion and skew script on sign-off's parasitics and the
whole top sign-off run have not been made yet.
