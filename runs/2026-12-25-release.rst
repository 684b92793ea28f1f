Release run
===========

``make signoff`` ran in one piece on a clean clone of commit 1a18cbe with an
empty build folder, and passed every step in 100 minutes: the lane to GDS and
views (100 s), the lane's sign-off (369 s), the top to GDS and views (155 s),
the top's sign-off (3,825 s), the own checks on sign-off's parasitics
(1,536 s) and the hand-off views. Both sign-off runs recorded their figures in
``runs/signoff.csv``. The lane's final DEF and GDS and the top's final DEF are
byte for byte those of the layouts built in the working tree before the run.

.. code-block:: text

   SIGNOFF PASS rast_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=28971 die_area_um2=7486.4 core_area_um2=7289.2 cell_area_um2=4983.5 wire_length_um=1.7987e+05
   power_mw=10.847 period_ns=0.8889 setup_slack_ns=0.031461 hold_slack_ns=0.009601
   SIGNOFF PASS rast_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: bench_cycles=10658 bench_capsule_rate_pct=100.04 bench_quadratic_rate_pct=100.1 synth_cells=20447
   die_area_um2=2.373e+05 core_area_um2=99740 cell_area_um2=4670.7 wire_length_um=8.8373e+05 power_mw=262.64
   setup_slack_ns=0.050863 hold_slack_ns=0.009577
   make signoff: pass

Sign-off at the top:

.. code-block:: text

   hold/func/FF 0.009577 ns (at least 0), u_back.u_pixel_out.beat[8]$_DFFE_PP_/QN to
       u_back.u_color_buffer.g_macro[1].u_sram.u_macro/addr_in[7]
   setup/shift/SS 3.5252 ns (at least 0), scan_in[5] to g_lane[8].u_lane/scan_in[2]
   drop/VDD 2.0389 % (at most 2.5), 14.3 mV at u_back.u_accum.u_rows_low.u_macro (567.332, 94.752)
   drop/VSS 1.8433 % (at most 2.5), 12.9 mV at u_back.u_accum.u_rows_high.u_macro (567.332, 132)
   coverage lines 100 %, branches 100 %; mutants 100 %, control 95 %
   goals die_area_um2 2.373e+05 (at most 2.4e+05)

At the lane, IR drop is 0.4377% on VDD and 0.4957% on VSS against 0.5%, so the
two levels take at most 2.53% of the 3%. The lane's drop was 0.41% on the
earlier outline; the cause of the rise was not analysed, and the margin is
thin.

Own checks:

.. code-block:: text

   mode   corner clock      min_ps insert_ps   skew_ps  worst lane         lane_skew_ps
   func   ss     clk         467.1     540.8      73.7  g_lane[14].u_lane          17.9
   func   ss     ring_clk    397.4     442.0      44.7  g_lane[14].u_lane           2.6
   func   tt     clk         378.6     434.5      55.9  g_lane[12].u_lane          10.4
   func   ff     clk         330.7     383.8      53.0  g_lane[14].u_lane           8.0
   func   ss     setup 31.5, hold 24.8; func ff hold 9.6 (flat, ps)
   SLVT rast_lane 20.14%, rast_top 11.46%; lane utilization 57.98%
   slice columns: 3718 of 5504 flops (67.6%), worst 0.000 um in all 16 instances
   scan: lane 2695, 2694, 115; top 23045, 23045, 23045, 23046 (clk), 1025, 1024 (ring_clk), exact
   four-state: RTL and netlists of both levels, 0 unknown control outputs

Block-wide skew of ``clk`` at SS is 73.7 ps, against 55.3 ps on the earlier
layout and the 100 ps limit. Its rise was not analysed.

After the run, on the same build, ``make handoff-checks`` passed (lane views
within 2.0 ps of the timing run, top views within 8.75 ps, the largest at
``pix_ready``, against 10 ps or 1%; LEF against DEF at both levels; the lane's
netlist equivalent to the RTL), and ``make handoff-checks-bad`` failed on every
bad input. Sign-off's DRC drew two further fifths of the top's windows with
``--only drc --seed 2`` (483 of 2,415 windows, passed) and ``--seed 3``.

A whole top run on the same layout before the release run passed 27 checks and
failed only ``levels``, because the lane's run had not yet recorded the figures
that the new outline moved.
