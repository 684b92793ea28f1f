Release 1.1 run
===============

Release 1.1 is commit c74fcab. ``make signoff`` ran in one piece on a clean
clone of that commit with an empty build folder and with the locked limits and
RTL beside the clone, so sign-off's lock check ran at every level. It rebuilt
release 1.0 at both levels and signed both off, ran the own checks and wrote
and checked release 1.0's views, then built ECO 1 on the rebuilt top, signed
it off, ran the own checks on its layout and wrote and checked release 1.1's
views. Every step passed, in 316 minutes (18,967 s) on 15 cores.
Sign-off's DRC draws with other seeds, and bench, coverage, mutant and netlist
runs on a later commit's benches, ran beside it for most of that time.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Time (s)
     - Result
   * - lane to GDS and views
     - 150
     - built
   * - lane sign-off
     - 614
     - SIGNOFF PASS, 27 checks
   * - top to GDS and views
     - 230
     - built
   * - top sign-off
     - 5,395
     - SIGNOFF PASS, 29 checks
   * - own checks on sign-off's parasitics
     - 2,064
     - pass
   * - hand-off views of release 1.0
     - 2
     - built
   * - hand-off view checks of release 1.0
     - 2,365
     - pass
   * - ECO 1 to GDS and views
     - 105
     - built
   * - ECO sign-off
     - 4,215
     - SIGNOFF PASS, 30 checks
   * - own checks on the ECO's layout and sign-off's parasitics
     - 1,653
     - pass
   * - hand-off views of release 1.1
     - 2
     - built, LEF equal to release 1.0's
   * - hand-off view checks of release 1.1
     - 2,172
     - pass

The three sign-off runs wrote their figures to ``runs/signoff.csv``, and every
figure equals the recorded one, so the file is unchanged. The rebuilt release
1.0 layouts give the figures of release 1.0's run (record release), and the
ECO's those of its first sign-off (record eco1).

.. code-block:: text

   SIGNOFF PASS rast_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=28971 die_area_um2=7486.4 cell_area_um2=4983.5 power_mw=10.847
   setup_slack_ns=0.031461 hold_slack_ns=0.009601
   SIGNOFF PASS rast_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_capsule_rate_pct=100.04 bench_quadratic_rate_pct=100.1 synth_cells=20447
   die_area_um2=2.373e+05 cell_area_um2=4670.7 power_mw=262.64 setup_slack_ns=0.050863 hold_slack_ns=0.009577
   SIGNOFF PASS rast_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: bench_capsule_rate_pct=100.04 bench_quadratic_rate_pct=100.1 synth_cells=20946
   die_area_um2=2.373e+05 cell_area_um2=4686.1 power_mw=262.66 setup_slack_ns=0.050863 hold_slack_ns=0.009649

ECO sign-off
------------

.. code-block:: text

   frozen   ports, pins, pin_order, outline, placement, clock_tree: 0 changes beyond frozen.except
            (placement: 6 removed gates; clock_tree: 3 new registers); M8, M9, V7, V8: 0 changes
   goals    cells_moved 0 (at most 0); cells_added 168 (at most 236); nets_rerouted 380 (at most 496)
   setup/func/SS 0.050863 ns, u_back.u_composite.inverse[24]$_DFF_P_/QN to u_back.u_composite.color_product[239]$_DFF_P_/D
   hold/func/SS 0.031659 ns; hold/func/FF 0.009649 ns, u_back.u_pixel_out.beat[8]$_DFFE_PP_/QN to
       u_back.u_color_buffer.g_macro[1].u_sram.u_macro/addr_in[7]
   setup/shift/SS 3.5247 ns, scan_in[5] to g_lane[8].u_lane/scan_in[2]
   drop/VDD 2.0389 % (at most 2.5); drop/VSS 1.8433 % (at most 2.5)
   coverage lines 100 %, branches 100 %; mutants all 100 %, control 95 %
   survivor 104 (control): rast_lane_ring.sv:55: g_lane[0].u_lane.u_ring.test_mode inverted in '!test_mode'
   rtl: 254 of 23973 compare points rest on 20000 random cycles
   drc: the deck ran on 483 of the die's 2415 windows

Own checks on the ECO's layout
------------------------------

The own checks read sign-off's netlist and parasitics of both the lane and the
ECO'd top here, which the earlier run on the ECO's layout could not (record
eco1).

.. code-block:: text

   rast_top: sign-off's netlist and extracted parasitics of build/signoff/rast_top_eco1, copied to ...
   mode   corner clock        top  lanes    min_ps insert_ps   skew_ps  worst lane         lane_skew_ps
   func   ss     clk         5966  86224     467.1     540.6      73.5  g_lane[14].u_lane          17.9
   func   ss     ring_clk     211   1840     397.4     442.1      44.7  g_lane[3].u_lane            2.6
   func   tt     clk         5966  86224     378.6     434.3      55.7  g_lane[7].u_lane           10.4
   func   ff     clk         5966  86224     330.8     383.8      53.0  g_lane[1].u_lane            8.0
   insertion and skew: pass
   mode   corner check     wns_ps
   func   ss     setup       31.5
   func   ss     hold        24.8
   func   ff     hold         9.6
   shift  ss     setup     8423.9
   through lane boundaries: func ss setup 200.8, func ff hold 19.8
   flat timing: pass
   rast_top   routed    32699 cells, SLVT 11.57%
   top chains 23045, 23045, 23045, 23046, 1025, 1024: every pattern bit after exactly n clocks
   xcheck rast_top: 2572 samples of seg_ready, pix_valid, pix_last, scan_out and ring_out_valid, 0 wrong (RTL, netlist)
   own checks: pass

Every figure that record eco1 gives from the check's own extraction of the
ECO'd top is the same here on sign-off's parasitics.

Hand-off views of release 1.1
-----------------------------

``make eco1-handoff`` wrote release 1.1's views to ``build/handoff/1.1`` and
found its LEF equal to release 1.0's. ``make eco1-handoff-checks`` passed: the
top's Liberty against a flat timing run of the ECO's layout with its lanes,
1,380 arcs at each corner, largest difference 8.75 ps (``pix_ready`` setup at
SS) against 10 ps; the abstracts against their layouts; the hand-off netlist
proved equal to the patched RTL in two steps.

.. code-block:: text

   ss     setup                          8.75    10.00  pix_ready fall 80/80/11.52
   ss     hold                           7.45    10.00  pix_ready fall 40/40/11.52
   rast_top views against the timing run: pass
   rast_top abstract against its layout: pass
   Verdict: EQUIVALENT (exit 0) ... mode replace, with registers free   (RTL to synthesis)
   Verdict: EQUIVALENT (exit 0) ... mode strict, register by register   (synthesis to netlist)
   make signoff: pass

Release 1.0's views of this run are byte for byte those of release 1.0's own
run (their SHA256SUMS files are identical), and release 1.1's GDS, LEF,
Liberty and netlist are byte for byte those of the ECO's first build, so the
view differences between the releases given in record eco1 and in the
integration notes stand.

Not run or not checked here
---------------------------

- Sign-off's DRC draws 483 of each top's 2,415 windows. The windows checked
  over all draws are counted in records lane-drc-draws and eco1.
- The benches were tightened after c74fcab (record bench-checks). This run
  used the benches of c74fcab. The later benches passed bench, coverage,
  mutant and netlist runs on their own, not inside a ``make signoff``.
- The own checks judge sign-off's parasitics by the layout's date in
  c74fcab. A later commit judges them by the layout's SHA-256 against the input
  named in sign-off's report. In this run the layout was older than the
  parasitics, so both rules take sign-off's.
