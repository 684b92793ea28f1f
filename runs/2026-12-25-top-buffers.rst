Repair buffers of the top
=========================

On the layout of the wider lane (commit e8392b3) the routed top held 50,015
logic cells, of which 29,463 were buffers and inverters that the layout had
added. The counts come from ``make buffers-top``. Its script
``flow/checks/buffers.tcl`` traces every inserted cell back to the original
driver and forward to the original loads and classes the net by them, and
``scripts/buffer_classes.py`` prints the tables. Eight layouts were run from the
same scan netlist and judged at placement and global route, and one was kept.

Cause
-----

The buffers came in three steps: 21,000 in the placer's own timing-driven
repair, 2,100 in hold repair after the tree and 9,500 in repair on the global
routes. Along the broadcast the inserted buffers stood about 29 um apart, and
the lane inputs saw slews of at most 62 ps, against the 320 ps limit. The
repair log named the reason: 9,234 nets into or over blocks that need sharper
edges (RSZ-9972). That is the router's repair against crosstalk, which holds the
slew of nets beside and into hardened blocks to about 71 ps. No limit of the
design asks for it, and sign-off has no crosstalk check. It also buffered 2,070
ring links between lanes, which have more than 3 ns of slack.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Layout
     - Buffers
     - Setup (ps)
     - Result
   * - as committed
     - 29,463 routed
     - +33.3 at global route
     - reference
   * - broadcast hop registers held in regions over their columns, nets of
       60 um or more on M5 to M7 in the placement stage
     - 22,698 rebuffers at placement
     - +35.4 at placement
     - no gain. The layer range is not kept in the database, so the later
       stages lose it
   * - no buffers from the placer, wire-length limit 200 um
     - 15,382 at placement
     - -137.7 after the tree
     - the ``pix_ready`` load enable (130 flops) became a chain of six slew
       buffers. The global route did not end in 5 minutes
   * - layer range given anew in every stage, hop registers and their output
       inverters in regions
     - about 24,000 at placement
     - -135 to -309 at placement
     - long chains of buffers on the compositor's write data, which the
       regions pushed around the east half register
   * - hop regions with inverters alone
     - 27,645 at placement
     - -166.2 at placement
     - rejected
   * - placer keeps only its late repair pass
     - 20,552 rebuffers at placement
     - +17.9 at global route
     - no gain
   * - crosstalk repair off (``repair_to_limits``)
     - 11,698 routed
     - +36.7 at global route, +44.5 routed
     - kept
   * - crosstalk repair off, layer range in every stage
     - 14,105 at global route
     - +26.7 at global route
     - rejected

Before and after
----------------

Both routed layouts are of the same netlist and floorplan. Setup and hold are
the flow's own figures after routing (SS and FF, estimated parasitics);
sign-off's figures for the kept layout are in the sign-off record.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Before
     - After
   * - inserted buffers and inverters
     - 29,463
     - 11,698
   * - their area (um2)
     - 2,429.5
     - 902.7
   * - logic cells at global route
     - 50,785
     - 32,561
   * - broadcast, pair to lane
     - 6,764
     - 1,394
   * - broadcast, half to pair
     - 4,076
     - 1,960
   * - broadcast, dispatcher to launch and launch to half
     - 1,116
     - 457
   * - ring links between lanes
     - 2,377
     - 866
   * - coverage, lane to collector
     - 753
     - 346
   * - SRAM address and data
     - 3,247
     - 1,396
   * - hold buffers
     - about 2,100
     - 2,932
   * - wire of the buffered nets (mm)
     - 841.3
     - 640.9
   * - share of that wire on M1 to M3
     - 32%
     - 30%
   * - setup at SS, routed (ps)
     - +45.0
     - +44.5
   * - hold at FF, routed (ps)
     - +14.8
     - +14.7

The hold buffers rose by about 800, because the faster nets of the band now
reach the memories and the ``seg_data`` registers sooner. The broadcast's hop
registers stay where placement puts them: the half registers stand beside the
launch registers at the middle of the band, so the half-to-pair nets run up to
508 um, and moving the half registers to the middle of their half only moved
that length to the launch-to-half nets. Pairs 0 and 7 cannot stand over their
lanes' request pins, which lie over the west port strips and the color-buffer
memories.

Not run: a crosstalk analysis. Sign-off judges slew, load and fanout against
the library limits and timing on extracted parasitics without coupling, and the
layout meets those.
