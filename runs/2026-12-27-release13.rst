Release 1.3 run
===============

``make signoff`` ran in one piece on a clean clone of commit 5a064bc with an
empty build folder and with the locked limits and RTL beside the clone, so
sign-off's lock check ran at both levels. It built release 1.3 from the RTL
through the stages of releases 1.0, 1.1 and 1.2 and ECO 3, signed off ECO 3's
lane and top, wrote and checked release 1.3's views, ran the top bench's
power-up case from 4,000 random start states and ran the own checks on the
final layouts with sign-off's parasitics. Every step passed but the last,
the own checks, in 100 minutes (6,020 s) on 15 cores: the utilization check
failed, and every other own check passed. The check read the lane folder's
synthesized netlist, which for ECO 3 is the patched resynthesis (29,182 cells,
58.26% of the core rows) and not the netlist from which the lane's outline was
derived (28,971 cells, 57.98%), which the ECO's layout keeps. Commit b573e03
gives the check the outline's netlist, and ``make eco3-own-checks`` at b573e03
on the run's build then passed every own check.

A first start on db4dc7a stopped after 250 s: its lane view step compared the
new lane's LEF with release 1.2's, which a clean build had not yet written.
Commit 5a064bc makes the view targets of ECO 3 wait for release 1.2's
abstracts, and the run was started again from an empty build folder.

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
     - 252
     - 252
     - built, LEF equal to release 1.2's
   * - top to GDS and views (releases 1.0 to 1.2, ECO 3)
     - 252
     - 571
     - 319
     - built, LEF equal to release 1.2's
   * - lane sign-off (``rast_lane_eco3``)
     - 260
     - 743
     - 483
     - SIGNOFF PASS, 28 checks
   * - release 1.3 views and their checks
     - 571
     - 2,717
     - 2,146
     - pass
   * - power-up case from random starts
     - 2,717
     - 3,608
     - 891
     - pass, 4,000 run, 0 failed
   * - top sign-off (``rast_top_eco3``)
     - 743
     - 4,954
     - 4,211
     - SIGNOFF PASS, 30 checks
   * - own checks
     - 4,968
     - 6,020
     - 1,052
     - fail, utilization alone (58.26% against 57.98%); every own check passed at b573e03 on the same build

.. code-block:: text

   make signoff: 6020 s, schedule in build/signoff_schedule/steps.tsv
   make signoff failed: own_checks
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:40:21
   Maximum resident set size (kbytes): 23757252

Figures
-------

Both sign-off runs wrote their figures to ``runs/signoff.csv`` with
``--record``, which adds the rows of ``rast_lane_eco3`` and ``rast_top_eco3``.

.. code-block:: text

   SIGNOFF PASS rast_lane_eco3: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=29182 cell_area_um2=4983.9 power_mw=10.651 setup_slack_ns=0.010207 hold_slack_ns=0.009802
   SIGNOFF PASS rast_top_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: bench_capsule_rate_pct=100.04 bench_quadratic_rate_pct=100.1 synth_cells=20437 power_mw=259.4
   setup_slack_ns=0.009333 hold_slack_ns=0.009726

   rast_lane_eco3 goals: cells_moved 0 (at most 0), cells_added 9 (at most 26), nets_rerouted 27 (at most 68),
     leakage_power_mw 0.03758 (at most 0.048662), power_mw 10.651 (at most 10.847)
   rast_top_eco3 goals: cells_moved 0, cells_added 9 (at most 10), nets_rerouted 17 (at most 28),
     leakage_power_mw 1.0527 (at most 1.0619), power_mw 259.4 (at most 262.66)
   rast_top_eco3 frozen: ports, pins, pin_order, outline, placement, clock_tree, M7, M8, M9, V6, V7, V8: 0 changes
   rast_lane_eco3 ir: VDD 0.43686 %, VSS 0.495 % (at most 0.5)
   rast_top_eco3 ir: VDD 2.038 %, VSS 1.8424 % (at most 2.5)
   rast_lane_eco3 coverage: lines 409 of 409, branches 127 of 127; mutants 30 of 30, control 19 of 20
   rast_top_eco3 coverage: lines 980 of 980, branches 370 of 370; mutants 30 of 30, control 19 of 20

The lane's setup and hold slack equal release 1.2's. The top's worst setup path
is +9.3 ps at SS (release 1.2: +9.7 ps), from ``u_back.u_control.clear_word[24]``
to the color buffer's write data, a path that no ECO cell lies on; the change
was not traced. Hold is +31.7 ps at SS and +9.7 ps at FF, as in release 1.2.
The lane's control mutant survivor is the listed one (``!test_mode`` in the
ring node's crossed reset).

Own checks
----------

.. code-block:: text

   slvt share: rast_lane 1,476 of 31,986 cells (4.61%), rast_top 779 of 32,707 (2.38%): pass
   utilization (b573e03): synthesized 57.98% of the core rows, placed 68.37% (taps and fill out): pass
   slice columns in 16 lane instances: 3,718 of 5,504 flops (67.6%), worst 0.000 um: pass
   insertion: clk 540.6 ps SS, 434.3 TT, 383.8 FF; ring_clk 442.1 ps SS (at most 595)
   skew: clk 73.5 ps SS, 18.0 ps within a lane (g_lane[4]); ring_clk 44.6 ps: pass
   flat timing: setup +9.3 ps SS, hold +26.0 ps SS, +9.7 ps FF; shift setup +8,423.7 ps SS: pass
   across lane boundaries: setup +66.7 ps SS (g_lane[8] cov[4]), hold +24.3 ps FF (g_lane[15] ring_out_data[5])
   scan shift: lane 2,695, 2,694, 115; top 23,045 (three chains), 23,046, 1,025, 1,024: pass
   four-state: lane RTL and netlist, top RTL and netlist (rst_n at 12.0 ns before ring_rst_n at 32.0 ns): pass

Views
-----

The hand-off checks passed: the lane's Liberty within 2.11 ps of its timing
run (1,248 arcs a corner) and the top's within 6.29 ps (1,380 arcs a corner),
both abstracts against their layouts, the lane's netlist proved equal to the
patched RTL and the top's in two steps (the paired step renames
``u_reset.u_ring_to_core.metastable$_DFF_P_`` to the synthesis's
``$_SDFF_PP1_``). The LEF of both levels is byte for byte release 1.2's.
``build/handoff/1.3/SHA256SUMS``:

.. code-block:: text

   90c38a0faa869d3bb2b3f1a3211f5b167874a2529c94786fc7265b1d5c56915e  rast_lane/rast_lane.func.sdc
   1ce0031adc13e397d6bff7df492acff91a3034fb67433d4638670dcc568c3906  rast_lane/rast_lane.gds
   467acadf5687445d11ecc34ca1ec22ebc5b7babe169c55c0834785aaae22c072  rast_lane/rast_lane.lef
   fa9635cbb9144525161149dde9e3c9aae0aa3d9ec2bdc60e9991fc2ea2291c10  rast_lane/rast_lane.shift.sdc
   0f767033e6f76f5f1fc6de76991c90d04eeda534db349ddd2c55b5085ca42452  rast_lane/rast_lane.spef
   0887378824a58eb7aa9ae2f8c9e8448ff67860bedd295f78cf531d1f37dca4d7  rast_lane/rast_lane.v
   accb210afcfaf77b84f1a0401efda01f328e4d7a2e94b91f123d298e407c18d7  rast_lane/rast_lane_ff.lib
   5533381f183242e1eb235b2ea7a2480aacba98d8fd91015ba35533c31bac3548  rast_lane/rast_lane_ss.lib
   d0881246b93346886e7b9e4504ac2007457befc47eb6a78d4032ca49826e55cd  rast_lane/rast_lane_tt.lib
   0bc21d9a2d656466f3336b65d37dc9d6407141ee36ddb45c50391d6482d43dba  rast_top/rast_top.func.sdc
   2b1cf4e24d835cfe1e32f9df302183841b89a06e2909ca35e1245669250dc315  rast_top/rast_top.gds
   62d02d23033fa3202e64cde01bdd5380c99b82b7f217627be561f8081b0836c4  rast_top/rast_top.lef
   b81b33e887a591de0fd6e05dcbc748fc204ea656eb3c561af2dadb19f5f25d14  rast_top/rast_top.shift.sdc
   feda25de16a168a731d93c27d42aa2187ed7efc2f301299071677df0e6e99c64  rast_top/rast_top.spef
   20757e46225e7582161ff664a97870a0612551ab9184d390fe70d013fe083d2f  rast_top/rast_top.v
   0b8b51a1dbe32a8ea4ae18cb56ce57da93865b5f34147b4ce693001bc0ff0064  rast_top/rast_top_ff.lib
   dba2ffb39a3536ac6501ef81f6afbee3004d4791d72d38cbd73f00ae1c156c4b  rast_top/rast_top_ss.lib
   fbfaf9076d127c8e9f83f7b5194314f1feec6677305f587aab3c99098428062e  rast_top/rast_top_tt.lib

The build of the main checkout, from the same commits' stage keys, gave the
same lane and top GDS (SHA-256 above).

DRC
---

Sign-off's draw checks 483 of the top's 2,415 windows and 36 of the lane's 91.
The lane's 9 new cells lie in one lane window, which its draw checked. The
top's 9 new cells lie in 8 windows, of which sign-off's draw checked 6; a
``--seed 4`` draw on the same layout (the main checkout's build) passed and
checked the other 2, so 750 of the top's windows are checked on release 1.3's
layout (``runs/rast_top_eco3_drc_windows.txt``, written by
``scripts/drc_windows.py --save``). The windows that hold only rerouted wires
were not counted, and the lane's other windows are not redrawn on its new
layout.

Not run
-------

The earlier releases' sign-offs, views and own checks are outside this
``make signoff``. They run at commit 2db7989 (run release12).
