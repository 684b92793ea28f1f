Runs
====

Each row is one run that decided something. The records beside this file give
the cause, the fix and the report lines. Timing is at SS (0.63 V, 100 C) with
scan flops, clock gates, the 5% derate and the clock uncertainty, on ideal
clocks until a tree is built. Area is the placed standard-cell area.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 9 9 9 9 7 19

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area, cells
   * - `lane-first-synthesis <2026-12-25-lane-first-synthesis.rst>`_
     - lane
     - synthesis
     - met (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 4,128 um2, 28,303 cells
   * - `lane-placement <2026-12-25-lane-placement.rst>`_
     - lane
     - detailed placement
     - +33.9
     - 0
     - +8.7
     - 0
     - not run
     - 4,852 um2, 30,888 cells
   * - `top-placement <2026-12-25-top-placement.rst>`_
     - top
     - detailed placement
     - +59.5
     - 0
     - +39.4
     - 0
     - not run
     - 20,505 own cells after synthesis
   * - `top-bench-first <2026-12-25-top-bench-first.rst>`_
     - top
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 of 10 runs, then 10 of 10
   * - `lane-signoff <2026-12-25-lane-signoff.rst>`_
     - lane
     - GDS, sign-off
     - +38.0
     - 0
     - +8.5
     - 0
     - 0
     - 4,982 um2, 28,971 cells synthesized
   * - `top-route <2026-12-25-top-route.rst>`_
     - top
     - detailed route, GDS
     - +28.7
     - 0
     - +11.9
     - 11 gcells at global route
     - 0
     - 50,234 placed logic cells
   * - `top-signoff-first <2026-12-25-top-signoff-first.rst>`_
     - top
     - GDS, sign-off (stopped in DRC)
     - +49.5 (partial run)
     - 0
     - +2.3
     - 0
     - not reached
     - 49,835 placed logic cells
   * - `top-signoff-second <2026-12-25-top-signoff-second.rst>`_
     - top
     - GDS, sign-off
     - +63.9
     - 0
     - +11.1
     - 0
     - 0
     - 49,693 placed cells, IR 2.52%
   * - `top-signoff <2026-12-25-top-signoff.rst>`_
     - top
     - GDS, sign-off
     - +28.7
     - 0
     - +13.0
     - 0
     - 0
     - 49,991 placed cells, IR 2.28%
   * - `own-checks <2026-12-25-own-checks.rst>`_
     - both
     - own checks on the signed-off layouts
     - +38.0 (flat, SS)
     - 0
     - +9.7 (flat, FF)
     - n/a
     - n/a
     - insertion 531.3 ps, skew 55.3 ps
   * - `lane-outline <2026-12-25-lane-outline.rst>`_
     - lane
     - GDS, sign-off (all but record)
     - +31.5
     - 0
     - +9.6
     - 0
     - 0
     - 4,984 um2, 57.98% of the core
   * - `top-buffers <2026-12-25-top-buffers.rst>`_
     - top
     - eight layouts to global route, two routed
     - +44.5 (flow, routed)
     - 0
     - +14.7 (flow, FF)
     - 0
     - 0
     - 11,698 inserted buffers, from 29,463
   * - `release-first <2026-12-25-release.rst>`_
     - both
     - make signoff on 1a18cbe, every step passed (hand-off checks run after it)
     - +31.5 lane, +50.9 top
     - 0
     - +9.6 (FF, both)
     - 0
     - 0
     - 32,537 top cells, 11,698 inserted buffers
   * - `release <2026-12-25-release.rst>`_
     - both
     - make signoff on e7244de, release 1.0, every step passed
     - +31.5 lane, +50.9 top
     - 0
     - +9.6 (FF, both)
     - 0
     - 0
     - 32,537 top cells, IR 2.04% top and 0.496% lane
   * - `drc-seeds <2026-12-25-release.rst>`_
     - top
     - sign-off's drc with --seed 2 and --seed 3 on the release layout
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 483 of 2,415 windows each
   * - `top-handoff-equiv <2026-12-26-top-handoff-equiv.rst>`_
     - top
     - hand-off netlist equivalence on the release build
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - proved in 28 s (no answer after 516 s before)
   * - `lane-drc-draws <2026-12-26-lane-drc-draws.rst>`_
     - lane, top
     - sign-off's drc with --seed 1 to 13 on the released lane
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - lane 91 of 91 windows over all draws; top 1,135 of 2,415 over four draws
   * - `eco1 <2026-12-26-eco1.rst>`_
     - top
     - ECO 1 on the released routed top, its sign-off: SIGNOFF PASS, 30 checks
     - +50.9
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 32,699 top cells (168 added, 6 removed, 0 moved), 380 nets rerouted
   * - `bench-checks <2026-12-26-bench-checks.rst>`_
     - lane, top
     - RTL bench, release 1.0 and the ECO's patched copy
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 12 runs at each; 20 bad inputs, each caught
   * - `release11 <2026-12-26-release11.rst>`_
     - both
     - make signoff on c74fcab, release 1.0 rebuilt and ECO 1, every step passed
     - +31.5 lane, +50.9 top and ECO
     - 0
     - +9.6 (FF, all three)
     - 0
     - 0
     - 32,699 ECO'd top cells, IR 2.04% top and 0.496% lane
   * - `margins <2026-12-26-margins.rst>`_
     - both
     - release 1.1's layouts and sign-off output, traced; nothing built
     - n/a
     - n/a
     - +9.6 (FF, traced)
     - n/a
     - n/a
     - lane VSS drop 0.496% traced to two clock buffers on one rail segment
   * - `eco2 <2026-12-26-eco2.rst>`_
     - lane
     - ECO 2 swap on the released lane, its sign-off: SIGNOFF PASS, 28 checks
     - +10.2
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 8,977 of 31,979 cells resized, leakage 38.6% of release 1.1's, 91 of 91 DRC windows
   * - `eco2 <2026-12-26-eco2.rst>`_
     - top
     - first swap (15 ps margin), sign-off inside the first one-piece run
     - -27.4
     - -750.9
     - not reached
     - 0
     - not reached
     - setup failed on 50 endpoints into the color buffer; run stopped at 3,359 s
   * - `eco2 <2026-12-26-eco2.rst>`_
     - top
     - ECO 2 swap (50 ps margin) on release 1.1's top, its sign-off: SIGNOFF PASS, 30 checks
     - +9.7
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 5,636 of 32,699 cells resized, block leakage at SS 49.5% of release 1.1's
   * - `swap-trace <2026-12-26-margins.rst>`_
     - top
     - ECO 2's top swap run again with its take-backs of the worst hold path's OAI21 printed; nothing kept
     - +45.2 (flow)
     - 0
     - +14.7 (FF, flow)
     - n/a
     - n/a
     - OAI21 taken back three times beside a setup path into the color buffer; alone it adds 3.46 ps of hold
   * - `release12 <2026-12-26-release12.rst>`_
     - both
     - make signoff on 18f83fa, releases 1.0, 1.1 and 1.2, five sign-offs, every step passed in 208 minutes
     - +31.5 lane, +50.9 top and ECO 1, +10.2 and +9.7 ECO 2
     - 0
     - +9.6 (FF), +9.8 and +9.7 (FF, ECO 2)
     - 0
     - 0
     - block leakage at SS 49.50% of release 1.1's; release 1.2 views removed by release 1.0's view step (fixed in ec95ff6)
   * - `drc-eco2-top <2026-12-26-eco2.rst>`_
     - top
     - sign-off's drc with --seed 1 to 8 on the swapped top, on the release 1.2 run's build
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 1,707 of 2,415 windows checked over nine draws, every draw PASS
   * - `eco3-top-try <2026-12-27-eco3.rst>`_
     - top
     - ECO 3 with the hold's gate written by hand on the synchronizer's output, to the final stage; replaced
     - -42.2, then -10.7 (flow)
     - -1,434.5, then -158.5 (flow)
     - +14.7 (FF, flow)
     - 0
     - not run
     - the dispatcher's path from the hold ran through the new gate, with its enable from the west edge
   * - `eco3 <2026-12-27-eco3.rst>`_
     - both
     - ECO 3 on release 1.2's routed lane and top, to GDS, views and sign-off
     - +10.2 lane, +9.3 top
     - 0
     - +9.8 and +9.7 (FF)
     - 0
     - 0
     - lane 9 cells added, 2 removed; top 9 added, 1 removed; no cell moved
   * - `release13 <2026-12-27-release13.rst>`_
     - both
     - make signoff on 5a064bc, release 1.3: both sign-offs, views, power-up starts passed in 100 minutes; own checks failed on utilization, passed at b573e03
     - +10.2 lane, +9.3 top
     - 0
     - +9.8 and +9.7 (FF)
     - 0
     - 0
     - power-up case: 0 of 4,000 random starts failed
   * - `drc-eco3-top <2026-12-27-release13.rst>`_
     - top
     - sign-off's drc with --seed 4 on release 1.3's top
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - with sign-off's draw, 750 of 2,415 windows checked, all 8 that hold the ECO's cells
   * - `release13-declare <2026-12-27-release13-declare.rst>`_
     - both
     - make signoff on 871b92d, release 1.3: both sign-offs, views, power-up starts and own checks passed in 101 minutes
     - +10.2 lane, +9.3 top
     - 0
     - +9.8 and +9.7 (FF)
     - 0
     - 0
     - figures and views equal to run release13's; release 1.3 declared at 871b92d
