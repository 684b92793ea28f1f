Release 1.3 declaring run
=========================

``make signoff`` ran in one piece on a clean clone of commit 871b92d with an
empty build folder and with the locked limits and RTL beside the clone, so
sign-off's lock check ran at both levels. It built release 1.3 from the RTL
through the stages of releases 1.0, 1.1 and 1.2 and ECO 3, signed off ECO 3's
lane and top one at a time, wrote and checked release 1.3's views, ran the top
bench's power-up case from 4,000 random start states and ran the own checks on
the final layouts with sign-off's parasitics. Every step passed, in 101
minutes (6,066 s) on 15 cores, at a peak of 24.3 GB. This run declares
release 1.3 at commit 871b92d. Commit f969f61 and the commits that record this
run change documents and records only.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 34

   * - Step
     - Start (s)
     - End (s)
     - Time (s)
     - Result
   * - lane to GDS and views (releases 1.0 and 1.2, ECO 3)
     - 0
     - 185
     - 185
     - built, LEF equal to release 1.2's
   * - top to GDS and views (releases 1.0 to 1.2, ECO 3)
     - 185
     - 493
     - 308
     - built, LEF equal to release 1.2's
   * - lane sign-off (``rast_lane_eco3``)
     - 200
     - 654
     - 454
     - SIGNOFF PASS, 28 checks
   * - release 1.3 views and their checks
     - 493
     - 2,784
     - 2,291
     - pass
   * - power-up case from random starts
     - 2,784
     - 3,820
     - 1,036
     - pass, 4,000 run, 0 failed
   * - top sign-off (``rast_top_eco3``)
     - 654
     - 4,976
     - 4,322
     - SIGNOFF PASS, 30 checks
   * - own checks
     - 4,980
     - 6,066
     - 1,086
     - pass

.. code-block:: text

   make signoff: 6066 s, schedule in build/signoff_schedule/steps.tsv
   make signoff: pass
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:41:05
   Maximum resident set size (kbytes): 24305540
   Exit status: 0

Sign-off
--------

Both sign-off runs wrote their figures to ``runs/signoff.csv`` with
``--record``. The rows of ``rast_lane_eco3`` and ``rast_top_eco3`` came out
equal to those of run release13, so the file is unchanged.

.. code-block:: text

   SIGNOFF PASS rast_lane_eco3: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=29182 cell_area_um2=4983.9 power_mw=10.651 setup_slack_ns=0.010207 hold_slack_ns=0.009802
   SIGNOFF PASS rast_top_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: bench_capsule_rate_pct=100.04 bench_quadratic_rate_pct=100.1 synth_cells=20437 power_mw=259.4
   setup_slack_ns=0.009333 hold_slack_ns=0.009726

   rast_lane_eco3 goals: cells_moved 0 (at most 0), cells_added 9 (at most 26), nets_rerouted 27 (at most 68),
     leakage_power_mw 0.037584 (at most 0.048662), power_mw 10.651 (at most 10.847)
   rast_top_eco3 goals: cells_moved 0 (at most 0), cells_added 9 (at most 10), nets_rerouted 17 (at most 28),
     leakage_power_mw 1.0527 (at most 1.0619), power_mw 259.4 (at most 262.66)
   rast_lane_eco3 frozen: ports, pins, pin_order, outline, placement, clock_tree: 0 changes
   rast_top_eco3 frozen: ports, pins, pin_order, outline, placement, clock_tree, M7, M8, M9, V6, V7, V8: 0 changes
   rast_lane_eco3 ir: VDD 0.43686 %, VSS 0.495 % (at most 0.5)
   rast_top_eco3 ir: VDD 2.038 %, VSS 1.8424 % (at most 2.5)
   rast_lane_eco3 coverage: lines 409 of 409, branches 127 of 127; mutants 30 of 30, control 19 of 20
   rast_top_eco3 coverage: lines 980 of 980, branches 370 of 370; mutants 30 of 30, control 19 of 20

The lane's control mutant survivor is the listed one (``!test_mode`` in the
ring node's crossed reset). Sign-off's DRC draw is the same as in run
release13 (36 of the lane's 91 windows, 483 of the top's 2,415).

Own checks
----------

.. code-block:: text

   slvt share: every level at most 32%: pass
   utilization: synthesized cells 28971, 57.98% (plan 58% +- 0.5); placed, taps and fill out, 68.37%: pass
   slice columns in 16 lane instances: pass
   insertion: clk 540.6 ps SS, 434.3 TT, 383.8 FF; ring_clk 442.1 ps SS (at most 595)
   skew: clk 73.5 ps SS, 18.0 ps within a lane (g_lane[4]); ring_clk 44.6 ps: pass
   flat timing: setup +9.3 ps SS, hold +26.0 ps SS, +9.7 ps FF; shift setup +8,423.7 ps SS: pass
   across lane boundaries: setup +66.7 ps SS (g_lane[8] cov[4]), hold +24.3 ps FF (g_lane[15] ring_out_data[5])
   scan shift: lane 2,695, 2,694, 115; top 23,045 (three chains), 23,046, 1,025, 1,024: pass
   four-state: lane RTL and netlist, top RTL and netlist: pass

Views
-----

The hand-off checks passed: the Liberty of both levels against their timing
runs (1,248 arcs a corner for the lane, 1,380 for the top), both abstracts
against their layouts, both LEFs byte for byte release 1.2's, the lane's
netlist proved equal to the patched RTL and the top's in two steps.
``build/handoff/1.3/SHA256SUMS`` is line for line the one listed in the record
of run release13 (lane GDS 1ce0031a..., top GDS 2b1cf4e2...).

Not run
-------

The earlier releases' sign-offs, views and own checks are outside this
``make signoff``. They run at commit 2db7989 (run release12).
