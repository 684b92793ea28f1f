Release 1.2 run
===============

Release 1.2 is commit 18f83fa. ``make signoff`` ran in one piece on a clean
clone of that commit with an empty build folder and with the locked limits and
RTL beside the clone, so sign-off's lock check ran at every level. It built
releases 1.0, 1.1 and 1.2 at both levels from the RTL, signed off all five
configurations, wrote and checked the three releases' views, ran the own
checks on each release's layouts with sign-off's parasitics and compared the
leakage of releases 1.1 and 1.2. Every step passed, in 208 minutes (12,461 s)
on 15 cores, within the five hours that the schedule must meet. DRC draws of
the swapped top ran beside it at the lowest priority, one from 750 s to
5,350 s and two from 10,460 s to past the run's end. Two more were stopped
early to keep memory free for the run (record eco2 counts the windows).

``scripts/signoff_schedule.sh`` runs the steps in two streams. The sign-off
stream runs one whole sign-off at a time at eight threads (lane, ECO 2 lane,
ECO 2 top, ECO 1 top, release 1.0 top), so that release 1.2, whose faults are
the likeliest, is judged early. The build stream builds each layout ahead of
its sign-off, then writes and checks the views and runs the own checks as the
sign-offs that they read end. The last step, release 1.0's own checks, has the
machine to itself and runs three flat timer sessions at once.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 34

   * - Step
     - Start (s)
     - End (s)
     - Time (s)
     - Result
   * - lane to GDS and views
     - 0
     - 95
     - 95
     - built
   * - release 1.0 top to GDS and views
     - 95
     - 246
     - 151
     - built
   * - ECO 1 to GDS and views
     - 246
     - 341
     - 95
     - built
   * - ECO 2 lane to GDS and views
     - 341
     - 390
     - 49
     - built
   * - lane sign-off
     - 95
     - 474
     - 379
     - SIGNOFF PASS, 27 checks
   * - ECO 2 top to GDS and views
     - 390
     - 480
     - 90
     - built
   * - ECO 2 lane sign-off
     - 474
     - 852
     - 378
     - SIGNOFF PASS, 28 checks
   * - release 1.2 views and their checks
     - 480
     - 2,343
     - 1,863
     - pass, LEF of both levels equal to release 1.1's
   * - release 1.0 views and their checks
     - 2,343
     - 4,165
     - 1,822
     - pass
   * - ECO 2 top sign-off
     - 852
     - 4,476
     - 3,624
     - SIGNOFF PASS, 30 checks
   * - release 1.1 views and their checks
     - 4,165
     - 5,813
     - 1,648
     - pass, LEF equal to release 1.0's
   * - own checks on release 1.2
     - 5,813
     - 7,170
     - 1,357
     - pass
   * - ECO 1 top sign-off
     - 4,476
     - 7,918
     - 3,442
     - SIGNOFF PASS, 30 checks
   * - own checks on release 1.1
     - 7,930
     - 9,340
     - 1,410
     - pass
   * - leakage, release 1.1 against 1.2
     - 9,340
     - 9,846
     - 506
     - pass, block at SS 49.50% of release 1.1's
   * - release 1.0 top sign-off
     - 7,918
     - 11,322
     - 3,404
     - SIGNOFF PASS, 29 checks
   * - own checks on release 1.0
     - 11,326
     - 12,461
     - 1,135
     - pass

.. code-block:: text

   make signoff: 12461 s, schedule in build/signoff_schedule/steps.tsv
   make signoff: pass
   Elapsed (wall clock) time (h:mm:ss or m:ss): 3:27:40
   Maximum resident set size (kbytes): 25662384

The sign-offs ran faster than in the release 1.1 run (lane 379 s against
614 s, release 1.0 top 3,404 s against 5,395 s) on this machine at the same
thread count.

Figures
-------

The five sign-off runs wrote their figures to ``runs/signoff.csv`` with
``--record``, and every figure equals the recorded one, so the file is
unchanged. The figures of releases 1.0 and 1.1 are those of the release 1.1
run (record release11) and the figures of release 1.2 those of the ECO's own
sign-off runs (record eco2).

.. code-block:: text

   SIGNOFF PASS rast_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=28971 cell_area_um2=4983.5 power_mw=10.847 setup_slack_ns=0.031461 hold_slack_ns=0.009601
   SIGNOFF PASS rast_lane_eco2: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=28971 cell_area_um2=4983.5 power_mw=10.651 setup_slack_ns=0.010207 hold_slack_ns=0.009802
   SIGNOFF PASS rast_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: bench_capsule_rate_pct=100.04 bench_quadratic_rate_pct=100.1 synth_cells=20946
   power_mw=259.39 setup_slack_ns=0.009655 hold_slack_ns=0.009726
   SIGNOFF PASS rast_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: power_mw=262.66 setup_slack_ns=0.050863 hold_slack_ns=0.009649
   SIGNOFF PASS rast_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=20447 power_mw=262.64 setup_slack_ns=0.050863 hold_slack_ns=0.009577

   block leakage at SS: 11.8985 mW (release 1.1), 5.8901 mW (release 1.2)
   block leakage at SS: 49.50% of release 1.1's, at most 50%: pass

Own checks on release 1.2
-------------------------

.. code-block:: text

   rast_lane  routed    31979   22038    8465    1476      4.62  build/eco2/lane/final.def
   rast_top   routed    32699   28678    3244     777      2.38  build/eco2/top/final.def
   slice columns in 16 lane instances: pass
   mode   corner clock        top  lanes    min_ps insert_ps   skew_ps  worst lane         lane_skew_ps
   func   ss     clk         5966  86224     467.1     540.6      73.5  g_lane[4].u_lane           18.0
   func   ss     ring_clk     211   1840     397.4     442.1      44.7  g_lane[3].u_lane            2.6
   func   ff     clk         5966  86224     330.8     383.8      53.1  g_lane[1].u_lane            8.0
   func   ss     setup        9.7         0.0           0
   func   ss     hold        26.0         0.0           0
   func   ff     hold         9.7         0.0           0
   worst paths through lane boundaries
     func   ss  setup       66.7  g_lane[8].u_lane/cov[4]$_DFF_P_ -> u_collect.return_cov[68]$_DFF_P_
   scan chain 0: 23045 registers, 256 of 256 pattern bits arrived inverted after exactly 23045 clocks
   xcheck rast_top: 2572 samples of seg_ready, pix_valid, pix_last, scan_out and ring_out_valid, 0 wrong
   own checks: pass

The hold slack through lane boundaries is 24.3 ps at FF. These are the
figures of record eco2.

Views of release 1.2
--------------------

The LEF of both levels is byte for byte release 1.1's. The lane's Liberty is
within 2.11 ps of the timing run at 1,248 arcs a corner, and the top's within
6.29 ps (``pix_ready`` hold at SS) at 1,380 arcs a corner. The lane netlist
was proved equal to its RTL and the top's in two steps. Each corner's view is
written in a timing session of its own, so the fast view holds fast delays:
the lane's ``cov[0]`` clock-to-output (rise, 20 ps slews, 2.88 fF) is
302.96 ps at SS, 215.93 ps at TT and 167.64 ps at FF, and the timing run gives
302.64, 215.56 and 167.46 ps.

.. code-block:: text

   rast_lane.lef of 1.2 equals 1.1's
   rast_top.lef of 1.2 equals 1.1's
   ss     hold                           6.29    10.00  pix_ready rise 40/40/11.52
   rast_top views against the timing run: pass
   Verdict: EQUIVALENT (exit 0) ... mode strict, register by register
   hand-off checks: pass

A fault of the schedule
-----------------------

Release 1.0's view step (``make handoff``) emptied the whole of
``build/handoff`` before writing its views, and in this schedule it runs after
release 1.2's views are written to ``build/handoff/1.2``. The run therefore
ended without that folder. The views had been written and checked, and their
sources in ``build/eco2`` stayed. Commit ec95ff6 makes the step replace only
its own two folders and sums, which no stage key reads. At ec95ff6, ``make
eco2-handoff``, ``make handoff`` and ``make eco1-handoff`` on this run's build
left all three folders, with release 1.0's and 1.1's ``SHA256SUMS`` byte for
byte those of the run. Release 1.2's views, as written there:

.. code-block:: text

   2471340eff3064c2c8b1bda871efb0d82420fd6b47c442514948ce7feb1ed562  rast_lane/rast_lane.gds
   467acadf5687445d11ecc34ca1ec22ebc5b7babe169c55c0834785aaae22c072  rast_lane/rast_lane.lef
   e83f591140a39713b2ab52dedb7c6d6fefe9400cd0444919dbfed8719362c765  rast_lane/rast_lane.v
   5a2f82d3a5d13d7728dde0054c29f33d114c9c0e73f288083b48641a1acd2346  rast_lane/rast_lane_ss.lib
   31ea7b4c4b5a408b943c499b6e1af2c8dd6e3ce76e3c3dd74507b369f8f51afa  rast_lane/rast_lane_ff.lib
   143dc31148ed06a2cc960e3cc79998a1d4e96bd81bfa0141ca8fd8c970aa8c1c  rast_top/rast_top.gds
   62d02d23033fa3202e64cde01bdd5380c99b82b7f217627be561f8081b0836c4  rast_top/rast_top.lef
   861e28a02a6b796e27473d834187d8e46921b35a1596f7d79ccbb2b8b56a9bf1  rast_top/rast_top.v
   6056e7e16123514635dbfe619f3d31c6b341102b725c4259ddfa19c8d045368d  rast_top/rast_top_ss.lib
   6fd77a48d8590fe485869584a92f855d1766a91fcbe6eeb7380ee2da86a84aad  rast_top/rast_top_ff.lib

Not run or not checked here
---------------------------

- Sign-off's DRC draws 483 of each top's 2,415 windows and 36 of the lane's
  91. The windows of the swapped top checked over all draws are counted in
  record eco2.
- The one-piece run was not repeated at ec95ff6. That commit changes the view
  copy of release 1.0 only, and the copies were made again on this run's
  build as above.
