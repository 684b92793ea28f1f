Release run
===========

Release 1.0 is commit e7244de. ``make signoff`` ran in one piece on a clean
clone of that commit with an empty build folder, and passed every step in
172 minutes (10,328 s) on 15 cores. The landing check ran beside it for its
first 21 minutes, and sign-off's two further DRC draws for most of the top's
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Time (s)
     - Result
   * - lane to GDS and views
     - 183
     - built
   * - lane sign-off
     - 680
     - SIGNOFF PASS, 26 checks
   * - top to GDS and views
     - 246
     - built
   * - top sign-off
     - 4,862
     - SIGNOFF PASS, 28 checks
   * - own checks on sign-off's parasitics
     - 1,903
     - pass
   * - hand-off views
     - 2
     - built
   * - hand-off view checks
     - 2,452
     - pass

Both sign-off runs wrote their figures to ``runs/signoff.csv``, and every
figure equals the one that the earlier run below recorded, so the file is
unchanged. Sign-off's lock check had no locked files beside the clone and
stood as not applicable there. ``signoff lock`` in the working checkout, whose
limits are those of e7244de, passed.

.. code-block:: text

   SIGNOFF PASS rast_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=28971 die_area_um2=7486.4 core_area_um2=7289.2 cell_area_um2=4983.5 wire_length_um=1.7987e+05
   power_mw=10.847 period_ns=0.8889 setup_slack_ns=0.031461 hold_slack_ns=0.009601
   SIGNOFF PASS rast_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: bench_cycles=10658 bench_capsule_rate_pct=100.04 bench_quadratic_rate_pct=100.1 synth_cells=20447
   die_area_um2=2.373e+05 core_area_um2=99740 cell_area_um2=4670.7 wire_length_um=8.8373e+05 power_mw=262.64
   setup_slack_ns=0.050863 hold_slack_ns=0.009577
   make signoff: pass

Sign-off at the lane:

.. code-block:: text

   setup/func/SS 0.031461 ns, u_profile.r2_slope[1]$_DFF_P_/QN to u_profile.r3_level[23]$_DFF_P_/D
   hold/func/FF 0.009601 ns, u_seed.s2_seed_m[13]$_DFF_P_/QN to request_data[172]$_DFF_P_/SI
   drop/VDD 0.43771 % (at most 0.5), 3.06 mV at clkbuf_leaf_26_clk (44.496, 9.99)
   drop/VSS 0.49571 % (at most 0.5), 3.47 mV at clkbuf_leaf_61_clk (61.29, 24.3)
   coverage lines 100 %, 409 of 409; branches 100 %, 127 of 127
   mutants all 100 %, 30 of 30; control 95 %, 19 of 20
   survivor 106 (control): rtl/lane/rast_lane_ring.sv:55: '!test_mode' stuck at 0, in the logic of u_ring.ring_down
   goals die_area_um2 7486.4 (at least 7420, at most 7550)

Sign-off at the top:

.. code-block:: text

   setup/func/SS 0.050863 ns, u_back.u_composite.inverse[24]$_DFF_P_/QN to u_back.u_composite.color_product[239]$_DFF_P_/D
   hold/func/FF 0.009577 ns, u_back.u_pixel_out.beat[8]$_DFFE_PP_/QN to
       u_back.u_color_buffer.g_macro[1].u_sram.u_macro/addr_in[7]
   setup/shift/SS 3.5252 ns, scan_in[5] to g_lane[8].u_lane/scan_in[2]
   drop/VDD 2.0389 % (at most 2.5), 14.3 mV at u_back.u_accum.u_rows_low.u_macro (567.332, 94.752)
   drop/VSS 1.8433 % (at most 2.5), 12.9 mV at u_back.u_accum.u_rows_high.u_macro (567.332, 132)
   port_skew/func/SS/clk 0.0089269 ns (at most 0.044445), 0 of 264 port registers over
   coverage lines 100 %, 971 of 971; branches 100 %, 366 of 366
   mutants all 100 %, 30 of 30; control 95 %, 19 of 20
   survivor 104 (control): rtl/lane/rast_lane_ring.sv:55: g_lane[0].u_lane.u_ring.test_mode inverted in '!test_mode'
   drc: the deck ran on 483 of the die's 2415 windows
   goals die_area_um2 2.373e+05 (at most 2.4e+05)

At the lane, IR drop is 0.438% on VDD and 0.496% on VSS against 0.5%, so the
two levels take at most 2.53% of the 3%. Both hot spots are clock leaf buffers
between the M6 straps of the lane's own grid. The lane's drop was 0.41% on the
earlier outline, and the cause of the rise was not analysed, so the margin is
thin.

Own checks on sign-off's parasitics:

.. code-block:: text

   mode   corner clock        top  lanes    min_ps insert_ps   skew_ps  worst lane         lane_skew_ps
   func   ss     clk         5965  86224     467.1     540.8      73.7  g_lane[14].u_lane          17.9
   func   ss     ring_clk     209   1840     397.4     442.0      44.7  g_lane[14].u_lane           2.6
   func   tt     clk         5965  86224     378.6     434.5      55.9  g_lane[12].u_lane          10.4
   func   tt     ring_clk     209   1840     332.0     362.6      30.6  g_lane[10].u_lane           2.2
   func   ff     clk         5965  86224     330.7     383.8      53.0  g_lane[14].u_lane           8.0
   func   ff     ring_clk     209   1840     300.0     322.0      22.0  g_lane[6].u_lane            2.1
   shift  ss     clk         4587  73936     467.3     540.8      73.4  g_lane[12].u_lane           7.9
   shift  ff     clk         4587  73936     338.4     382.2      43.8  g_lane[12].u_lane           6.3
   insertion and skew: pass
   mode   corner check     wns_ps
   func   ss     setup       31.5
   func   ss     hold        24.8
   func   ff     hold         9.6
   shift  ss     setup     8467.8
   shift  ff     hold         9.6
   through lane boundaries: func ss setup 200.8 (u_broadcast.eval_data[1637] to g_lane[7]), func ff hold 20.0
   (g_lane[15] ring_out_data[5] to u_ring.ring_out_data[5])
   flat timing: pass
   rast_lane  routed    31979 cells, SLVT 20.14%; rast_top routed 32537 cells, SLVT 11.46%
   synthesized cells 28971, area 4226.1 um2, utilization 57.98% (plan 58% +- 0.5); placed 68.73%
   scripted registers 3718 of 5504 flip-flops (67.6%); largest distance from a site in any instance 0.000 um
   lane chains 2695, 2694, 115; top chains 23045, 23045, 23045, 23046, 1025, 1024: every pattern bit after exactly n clocks
   xcheck rast_lane: pass (RTL, netlist); xcheck rast_top: pass (RTL, netlist)
   own checks: pass

Block-wide skew of ``clk`` at SS is 73.7 ps, against 55.3 ps on the earlier
layout and the 100 ps limit. Reading the flat run's sink latencies after the
run shows where it comes from. The registers alone spread 54.6 ps at SS, from
467.1 ps (the compositor's ``cov_row``) to 521.7 ps (a lane's gated profile
registers). The memories' clock pins arrive from 501.7 ps to 540.8 ps, and the
two accumulator register files' read clocks (538.3 and 540.8 ps), 17 and 19 ps
after the latest register, set the block-wide figure. The same lateness sets the top's thin hold margin. At
FF the color buffer's clock pins arrive at 367.9 ps and the pixel output's
``beat`` registers that drive their address at 351.4 ps, so 16.5 ps of the
clock works against the +9.6 ps hold path. Why the memories' clock pins came
later than on the earlier layout was not traced.

.. code-block:: text

   sink                                                            SS (ps)  FF (ps)
   u_back.u_composite.cov_row[26]$_DFF_P_/CLK                        467.1
   g_lane[0].u_lane/u_profile.g_segment[1].slope[0]$_DFF_P_/CLK      521.7
   g_segment_list[3].u_sram.u_macro/clk                              501.7    362.3
   u_back.u_color_buffer.g_macro[1].u_sram.u_macro/clk               515.6    367.9
   u_back.u_accum.u_rows_low.u_macro/rclk                            540.8    378.6
   u_back.u_pixel_out.beat[8]$_DFFE_PP_/CLK                                   351.4

Hand-off view checks:

.. code-block:: text

   rast_lane: 1248 arcs at each corner, largest difference 2.00 ps (TT clock to output, cov_valid), limit 10 ps
   rast_top: 1380 arcs at each corner
   corner class                    largest_ps limit_ps  port, edge, point (clock/data slew ps, load fF)
   ss     setup                          8.75    10.00  pix_ready fall 80/80/11.52
   ss     hold                           7.45    10.00  pix_ready fall 40/40/11.52
   ss     clock to output, early        -2.28    12.91  scan_out[2] rise 80/80/11.52
   tt     hold                           4.82    10.00  pix_ready fall 40/40/11.52
   ff     hold                           4.12    10.00  pix_ready fall 40/40/11.52
   rast_top views against the timing run: pass
   rast_lane: outline 122.688 x 61.02 um, 308 pins compared; rast_top: outline 1046.304 x 226.8 um, 347 pins
   equivalence rast_lane: EQUIVALENT (exit 0), 14 s
   hand-off checks: pass

``make handoff-checks-bad`` ran on the same build after the run and failed on
every bad input (46 s): a lane setup arc 50 ps too large, a missing TT view, a
top clock-to-output arc 50 ps too short, an unreadable view, a timing run that
cannot read its parasitics, a moved lane pin, a cut lane layout, a top abstract
without VSS, and a lane netlist with one AND gate made an OR gate. The top's
hand-off netlist equivalence (``make handoff-equiv-top``) was not run here. It
ended with no answer when it was last run, and stays open.

DRC, further draws
------------------

Sign-off's DRC runs the deck on a fifth of the top's windows. On the release
layout it also ran with two other draws, each in an output folder of its own,
beside the release run:

.. code-block:: text

   signoff run signoff/rast_top.toml --only drc --seed 3 -j 4
   PASS  drc          3 of 3 items passed, 4507 s
           note: the deck ran on 483 of the die's 2415 windows; --seed draws others
           note: 305051 markers lie in 15 rules that stock blocks break too, and are not judged
   signoff run signoff/rast_top.toml --only drc --seed 2 -j 3
   PASS  drc          3 of 3 items passed, 5643 s
           note: the deck ran on 483 of the die's 2415 windows; --seed draws others
           note: 310300 markers lie in 15 rules that stock blocks break too, and are not judged

The three draws together cover at most 1,449 of the 2,415 windows, since the
draws may overlap. The rest of the die is not checked.

Earlier run on 1a18cbe
----------------------

``make signoff`` had run in one piece on a clean clone of 1a18cbe and passed
every step, with the same sign-off figures as above, which it recorded in
``runs/signoff.csv``. Its target did not yet hold the hand-off view checks,
which were run by hand on its build afterwards and passed. Its DRC draw with
``--seed 2`` passed on 483 of 2,415 windows. That build is no longer at hand,
so the release run above was made on the commit that holds the recorded
figures. A whole top run before it, on the same layout, had passed 27 checks
and failed only ``levels``, because the lane's run had not yet recorded the
figures that the new outline moved.
