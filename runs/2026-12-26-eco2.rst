ECO 2: leakage recovery by threshold swap
=========================================

ECO 2 moves cells of the released lane and of release 1.1's top to a higher
threshold where their paths keep their slack. The kit's R, L and SL cells of
one function and size share a footprint and pins and differ only in their
threshold layers, so a swap moves no cell and changes no wire. Each level
starts from its released routed database, the lane from release 1.0's (which
release 1.1 uses as it is) and the top from release 1.1's ECO'd top, and the
top is timed with the swapped lane's views. The benches and workloads are
release 1.1's: ``rast_lane_eco2`` names ``designs/rast_lane.json`` and
``rast_top_eco2`` names ``designs/rast_top_eco1.json``, so the power of both
levels comes from the same activity as before.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Stage
     - What it does
   * - ``eco2-lane`` (``swap``)
     - ``scripts/vt_pairs.py`` writes each cell's next higher threshold, the
       leakage of both at TT and SS and the delay lost at SS (mean of the
       delay arcs at 20 ps slew and 2.88 fF). ``flow/eco/swap.tcl`` reads the
       released ``final.odb`` with the flow's own extraction of it, at SS and
       FF, and swaps in batches of 3,000, then 500, then 100 cells. A cell is
       tried where its slack at SS covers the margin and twice its delay loss,
       in the order of leakage saved per picosecond lost. After each batch the
       design is timed again, and every cell of the batch on a path that fell
       below a floor goes back: the path's cells, the cells loading its nets,
       the registers on its clock leaves and, where none of these was
       swapped, the batch's cells in the endpoint's fan-in. A cell taken back
       is tried again in the next, smaller batch
   * - ``swap_check``
     - times the swapped database in shift mode with sign-off's case
       analysis and holds it to the same floors
   * - ``final``, ``gds``, views
     - the level's own final stage, stream, timing views (one corner a
       session), abstract and written-out constraints, unchanged from the
       release
   * - ``eco2-top``
     - the same on release 1.1's ``11_final.odb``, with the swapped lane's
       Liberty at every corner
   * - ``eco2-spread-lane``, ``eco2-spread-top``
     - setup slack at SS of every endpoint within 300 ps of the released
       layouts with the flow's extraction, against sign-off's timing table of
       the same layouts, for the margin

The floors are setup at SS above the level's margin (or, for an endpoint that
starts below it, its starting slack) and hold at SS and FF no lower than the
start's worst at that corner. Cells that drive a clock net
(the tree's buffers, inverters and clock gates) are not candidates, so the
tree's cells stay as released. Registers, scan flops and the slice-column
registers are candidates like any other cell. Slew, capacitance and fanout
violations must stay at the start's count (none); a batch that adds one takes
back the swapped driver and loads of the net.

The margin
----------

The swap times with the flow's own extraction and timer, and sign-off extracts
and times again. Both apply the same 5% derate on cell and net delays (OCV),
so the margin has to cover the difference between the two readings of one
layout. ``make eco2-spread-lane`` and ``eco2-spread-top`` time the released
layouts with the flow's extraction and compare each endpoint's setup slack at
SS with sign-off's timing table of the same layout (``timing/func/SS/sta.tsv``
of release 1.1's sign-off runs):

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Released layout
     - Endpoints under 300 ps at sign-off
     - Flow minus sign-off
     - The same, under 100 ps
     - Worst, flow / sign-off
   * - lane
     - 1,259
     - -48.4 to -1.6 ps
     - -19.0 to -2.9 ps (438)
     - 25.9 / 31.5 ps
   * - top (release 1.1)
     - 2,502
     - -52.9 to +46.6 ps
     - -16.6 to +16.0 ps (168)
     - 44.5 / 50.9 ps

The flow reads every lane endpoint below sign-off, so the lane's margin is
5 ps. At the top the flow reads up to 46.6 ps above sign-off, at a broadcast
register whose slack is 205 ps in the flow and 159 ps at sign-off. A swap can
take any endpoint down to the margin, so the margin covers the largest spread
of any endpoint and not only of those near the worst: the top's margin is
50 ps. The flow's worst endpoint of the top starts at 44.5 ps, below that
margin, and three endpoints do. Each of them keeps its own starting slack as
its floor, which sign-off reads 6.4 ps higher.

A first swap of the top used a margin of 15 ps, taken from the endpoints under
100 ps and from a comparison that read sign-off's parasitics into the flow's
timer, which left a part of the top's nets without parasitics. Sign-off of that
top (inside the first one-piece run, below) failed setup at SS by 27.4 ps on 50
endpoints, the color buffer's write data from ``u_back.u_control.clear_word``.
The flow had read the same path at +15.7 ps. Sign-off's clock arrivals were
62.3 ps later at the launch register (west band, column 1) and 46.0 ps later at
the memory (column 7), and its data path 29 ps longer. The comparison above
replaced that one, and the swap was run again with 50 ps.

The lane
--------

The swap took 26 s in 23 batches. Of the 15,758 candidates (9,507 L and 6,251
SL cells, beside 190 cells of the clock tree that are kept), every one could
be swapped alone with the rest as released, and 292 (149 L, 143 SL) could be
swapped with every other candidate on their worst path swapped too. These two
counts bound what any order of swaps can reach. By the kit's Liberty (each
cell's leakage without a state condition, where sign-off weights the states by
the workload), the 292 cells of the lower bound save 2.3 uW, far short of the
48.7 uW that the goal needs, and the 15,758 of the upper bound save 101 uW in
one step each. The goal therefore
lies between the bounds and needs most candidates swapped, as the batches
found. The swap moved 8,977 cells and saved 59.7 uW by sign-off's figure, and
6,642 swaps were taken back on the way, most of them tried again in a smaller
batch.

.. list-table::
   :header-rows: 1

   * - Unit
     - L to R
     - SL to L
     - SL to R
     - All
   * - ``(no unit in the name: repair and port buffers, flattened logic)``
     - 513
     - 475
     - 701
     - 1,689
   * - ``u_cordic``
     - 356
     - 121
     - 38
     - 515
   * - ``u_point``
     - 512
     - 205
     - 165
     - 882
   * - ``u_profile``
     - 260
     - 87
     - 92
     - 439
   * - ``u_seed``
     - 1,128
     - 860
     - 379
     - 2,367
   * - ``u_step``
     - 1,243
     - 1,222
     - 620
     - 3,085
   * - All
     - 4,012
     - 2,970
     - 1,995
     - 8,977

Sign-off of ``rast_lane_eco2`` passed (SIGNOFF PASS, 28 checks), first on its
own and then inside the first one-piece run (below). The frozen check found no change in
ports, pins, pin order, outline, placement, clock tree, logic or any layer
from M1 to M9, Pad and V0 to V9, and counted 8,977 resized cells. The goals
are cells moved, added and removed and nets rerouted 0, leakage at most half
of release 1.1's and power at most release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Lane (sign-off, TT unless named)
     - Release 1.1 (run release11)
     - ECO 2 (run eco2)
   * - power
     - 10.847 mW
     - 10.651 mW
   * - internal, switching
     - 7.924, 2.825 mW
     - 7.802, 2.812 mW
   * - leakage
     - 0.0973 mW
     - 0.0376 mW (38.6%)
   * - clock, sequential, combinational
     - 2.384, 6.838, 1.625 mW
     - 2.381, 6.761, 1.509 mW
   * - SLVT share (own check)
     - 20.14% (6,441 cells)
     - 4.62% (1,476)
   * - setup, func, SS / TT / FF
     - +31.5 / +269.2 / +393.5 ps
     - +10.2 / +256.1 / +384.3 ps
   * - hold, func and shift, SS / TT / FF
     - +24.8 / +15.9 / +9.6 ps
     - +26.0 / +15.8 / +9.8 ps
   * - setup, shift, SS / TT / FF
     - +6.681 / +6.757 / +6.799 ns
     - +6.648 / +6.738 / +6.789 ns
   * - clock arrival at the registers, SS
     - 142.25 ps
     - 142.23 ps
   * - clock skew, port skew
     - 14.36, 3.49 ps
     - 14.50, 3.61 ps
   * - static IR drop, VSS
     - 0.496% (3.470 mV)
     - 0.495% (3.465 mV)

The clock tree's cells stay as released, but a swapped register's clock pin
loads its leaf differently (0.476 fF for SDFHx1 SL, 0.462 for L, 0.448 for R at
SS), so the arrival moved by 0.02 ps and the skew by 0.14 ps. Both are the
same to the picosecond. The hold slack at TT fell by 0.06 ps, where the swap
did not look. It stays far above the worst hold of the level, at FF.

``make eco2-picture`` draws the swapped lane with the swapped cells
highlighted, green where they end as R and yellow where they end as L
(``runs/rast_lane_eco2.png``). The swaps spread over every unit. The slice
columns show fewer, and the CORDIC's fewest (515 of its 5,059 cells), because
most of its cells were RVT already (3.2 of the lane's 97.3 uW at TT).

.. image:: rast_lane_eco2.png

Worst ten setup paths at SS after the swap, from sign-off's timing table
(``timing/func/SS/sta.tsv``). Before the swap the ten worst lay between +31.5
and +43.0 ps, eight of them into ``u_profile.r3_level``.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Slack (ps)
     - Startpoint
     - Endpoint
   * - 10.2
     - ``u_step.s3_index[2]$_DFF_P_``
     - ``u_step.s4_reciprocal[10]$_DFF_P_``
   * - 10.3
     - ``u_step.s3_index[3]$_DFF_P_``
     - ``u_step.s4_reciprocal[15]$_DFF_P_``
   * - 10.6
     - ``u_step.s3_index[2]$_DFF_P_``
     - ``u_step.s4_reciprocal[14]$_DFF_P_``
   * - 10.8
     - ``u_seed.wy[13]$_DFF_P_``
     - ``u_seed.s2_k0[16]$_DFF_P_``
   * - 10.8
     - ``u_seed.s2_seed_m[3]$_DFF_P_``
     - ``u_seed.s3_scaled[35]$_DFF_P_``
   * - 10.9
     - ``u_seed.s2_dot[24]$_DFF_P_``
     - ``u_seed.s3_scaled[45]$_DFF_P_``
   * - 11.2
     - ``u_step.s1_t[2]$_DFF_P_``
     - ``u_step.s2_gp[14]$_DFF_P_``
   * - 11.2
     - ``u_cordic.y[4][26]$_DFF_P_``
     - ``u_cordic.y[5][26]$_DFF_P_``
   * - 11.4
     - ``u_seed.s2_dot[17]$_DFF_P_``
     - ``u_seed.s3_scaled[40]$_DFF_P_``
   * - 11.6
     - ``u_seed.s2_dot[24]$_DFF_P_``
     - ``u_seed.s3_scaled[43]$_DFF_P_``

The top
-------

The top's swap starts from release 1.1's ``11_final.odb`` and reads the
swapped lane's Liberty at SS and FF, so every path into and out of a lane sees
the swapped lane. It took 23 s in 22 batches. Of 7,983 candidates (4,251 L and
3,732 SL cells of the top's own logic, beside 506 cells of the clock tree),
7,647 could be swapped alone and 2,998 with every other candidate on their
worst path. By the kit's Liberty the lower bound saves 25.5 uW and the upper
59.4 uW in one step each, against the 30.7 uW that halving the top's own
cells' leakage needs, so the goal again lies between the bounds. The swap moved
5,636 cells (2,631 L to R, 1,168 SL to L, 1,837 SL to R), which saved 39.9 uW by
sign-off's figure, and took 4,445 swaps back on the way. The top's netlist is flat, so most
of its cells carry no unit in their name; the leakage tables below give each
unit's share with such cells counted with the unit that they drive or that
drives them.

.. list-table::
   :header-rows: 1

   * - Unit
     - L to R
     - SL to L
     - SL to R
     - All
   * - ``(no unit in the name: repair and port buffers, flattened logic)``
     - 2,429
     - 1,167
     - 1,837
     - 5,433
   * - ``g_lane[*]``
     - 63
     - 0
     - 0
     - 63
   * - ``u_back``
     - 136
     - 1
     - 0
     - 137
   * - ``u_dispatch``
     - 3
     - 0
     - 0
     - 3
   * - All
     - 2,631
     - 1,168
     - 1,837
     - 5,636

ECO 1 left every released cell of the top marked dont_touch for
its own repair. The swap clears the mark around each change and sets it again,
so the database's marks are those of release 1.1.

Sign-off of ``rast_top_eco2`` passed (SIGNOFF PASS, 30 checks, 4,414 s at
``-j 10``): frozen with no change in ports, pins, pin order, outline,
placement, clock tree, logic or any layer, 5,636 resized cells, the levels
check on the swapped lane's own pass, and the goals. The top's leakage figure
holds its own cells and the eight memories (1.031 mW from their typical view,
which no swap changes), and each lane counts in the top's power with its own
run's power (10.65 mW), not in its leakage. The leakage goal therefore compares
like with like: the memories as released and half of the top's own cells'
0.0614 mW, 1.0619 mW in all.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top (sign-off, TT unless named)
     - Release 1.1 (run release11)
     - ECO 2 (run eco2)
   * - power
     - 262.66 mW
     - 259.39 mW
   * - internal, switching
     - 40.06, 5.96 mW
     - 39.97, 5.95 mW
   * - leakage
     - 1.0926 mW (own cells 0.0614)
     - 1.0527 mW (own cells 0.0215, 35%)
   * - clock, sequential, combinational
     - 4.816, 7.164, 3.735 mW
     - 4.816, 7.162, 3.605 mW
   * - macros (16 lanes at their own power, and the memories)
     - 246.95 mW
     - 243.81 mW
   * - SLVT share (own check)
     - 11.57% (3,782 cells)
     - 2.38% (777)
   * - setup, func, SS / TT / FF
     - +50.9 / +186.8 / +237.6 ps
     - +9.7 / +156.5 / +221.8 ps
   * - hold, func and shift, SS / TT / FF
     - +31.7 / +22.5 / +9.6 ps
     - +31.7 / +22.5 / +9.7 ps
   * - setup, shift, SS / TT / FF
     - +3.525 / +3.937 / +4.179 ns
     - +3.497 / +3.922 / +4.171 ns
   * - clock arrival (sign-off's clock_latency), skew, port skew
     - 459.38, 42.89, 15.05 ps
     - 459.38, 42.91, 15.05 ps
   * - static IR drop
     - 2.039% (14.27 mV)
     - 2.038% (14.27 mV)

Worst ten setup paths at SS after the swap, from sign-off's timing table. Before
the swap the worst endpoint stood at +50.9 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Slack (ps)
     - Startpoint
     - Endpoint
   * - 9.7
     - ``u_back.u_control.clear_word[27]$_DFFE_PP_``
     - ``u_back.u_color_buffer.g_macro[1].u_sram.u_macro/wd_in[59]``
   * - 9.8
     - ``u_back.u_control.clear_word[24]$_DFFE_PP_``
     - ``u_back.u_color_buffer.g_macro[0].u_sram.u_macro/wd_in[56]``
   * - 10.2
     - ``u_back.u_control.clear_word[27]$_DFFE_PP_``
     - ``u_back.u_color_buffer.g_macro[0].u_sram.u_macro/wd_in[59]``
   * - 10.6
     - ``u_back.u_control.clear_word[24]$_DFFE_PP_``
     - ``u_back.u_color_buffer.g_macro[1].u_sram.u_macro/wd_in[56]``
   * - 13.5
     - ``u_back.u_control.clear_word[8]$_DFFE_PP_``
     - ``u_back.u_color_buffer.g_macro[0].u_sram.u_macro/wd_in[40]``
   * - 13.9
     - ``u_back.u_control.clear_word[12]$_DFFE_PP_``
     - ``u_back.u_color_buffer.g_macro[0].u_sram.u_macro/wd_in[44]``
   * - 14.2
     - ``u_back.u_control.clear_word[20]$_DFFE_PP_``
     - ``u_back.u_color_buffer.g_macro[0].u_sram.u_macro/wd_in[20]``
   * - 14.3
     - ``u_back.u_control.clear_word[8]$_DFFE_PP_``
     - ``u_back.u_color_buffer.g_macro[1].u_sram.u_macro/wd_in[40]``
   * - 14.8
     - ``u_back.u_control.clear_word[12]$_DFFE_PP_``
     - ``u_back.u_color_buffer.g_macro[1].u_sram.u_macro/wd_in[44]``
   * - 16.2
     - ``u_back.u_control.clear_word[20]$_DFFE_PP_``
     - ``u_back.u_color_buffer.g_macro[1].u_sram.u_macro/wd_in[20]``

Hand-off views of release 1.2
-----------------------------

``make eco2-handoff`` writes both levels' views from the ECO 2 databases to
``build/handoff/1.2``, and ``make eco2-handoff-checks`` checks them as release
1.1's are checked. All passed on the final layouts:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - LEF
     - ``rast_lane.lef`` and ``rast_top.lef`` of 1.2 are byte for byte
       release 1.1's, and each abstract passes against its final DEF
   * - lane Liberty
     - within 2.11 ps of a timing run of the swapped lane at SS, TT and FF
       (1,248 arcs a corner at three points), against the 10 ps limit
   * - top Liberty
     - within 6.29 ps of a flat timing run of the swapped top with its swapped
       lanes (1,380 arcs a corner at two points; ``pix_ready`` hold at SS)
   * - lane netlist
     - proved equal to the lane's RTL (19 s)
   * - top netlist
     - proved equal to the patched RTL of release 1.1 in two steps, through a
       synthesis of the same RTL (22 s)

``scripts/view_diff.py`` compares the views of 1.1 and 1.2 arc by arc at two
points of each table. The lane's clock-to-output arcs are up to 38.3 ps later
at SS (``ring_out_data``), its setup arcs up to 97.7 ps larger (``scan_en``) and
its hold arcs up to 37.9 ps smaller. The top's clock-to-output arcs are up to
50.7 ps later at SS (``pix_data``), its setup arcs up to 97.3 ps larger
(``scan_en``) and its hold arcs up to 39.2 ps smaller. Insertion moves by less
than 0.2 ps. Both levels still meet their port budgets at sign-off.

DRC
---

The swap changes the threshold layers in most windows. The deck's only rule on
them forbids two threshold layers to overlap (VT.AUX.2), and the layer of each
of the kit's 212 SL and 212 L cells lies inside the cell's outline, read from
the kit's layouts. Sign-off's DRC draws 36 of the lane's 91 windows. The lane's
sign-off draw and twelve ``--seed`` draws (1 to 12, each in its own folder
under ``build/drc_eco2_lane``) all passed, and together checked every one of
the 91 windows (``scripts/drc_windows.py``):

.. code-block:: text

   run                                      checked  new union drc    verdict  seconds
   build/signoff/rast_lane_eco2                  36   36    36 pass   PASS     644.8
   build/drc_eco2_lane/seed_1/                   36   20    56 pass   PARTIAL  742.6
   build/drc_eco2_lane/seed_2/                   36   11    67 pass   PARTIAL  717.3
   ...
   build/drc_eco2_lane/seed_7/                   36    1    90 pass   PARTIAL  655.0
   build/drc_eco2_lane/seed_12/                  36    1    91 pass   PARTIAL  716.0
   grid 13 columns x 7 rows, 91 windows; checked 91, unchecked 0

On the swapped top, sign-off's draw in the release 1.2 run and eight ``--seed``
draws (1 to 8, each in its own folder under ``build/drc_eco2_top`` of that
run's build, at three to eight threads beside it and after it) all passed, and
together checked 1,707 of the top's 2,415 windows. The other 708 were not
drawn. The lane's GDS inside the top is the swapped lane's, whose every window
passed above. Seeds 1 and 2 added as many new windows (266 and 208) as the
first draws with those seeds, whose folders were lost with their machine, and
the union after seeds 3 and 4 (1,108 and 1,271) equals that of ECO 1's draws
with the same seeds (record eco1), which fits a draw chosen by the seed and the
die's grid alone. Only the window counts of those earlier draws were kept, so
they are not counted here. The windows of every draw, with the layout's SHA-256, are kept
in ``runs/rast_top_eco2_drc_windows.txt``, written by
``scripts/drc_windows.py --save``, so that later draws can be counted with
them (``--earlier``).

.. code-block:: text

   run                                      checked  new union drc    verdict  seconds
   build/signoff/rast_top_eco2                  483  483   483 pass   PASS     2462.5
   build/drc_eco2_top/seed_1                    483  266   749 pass   PARTIAL  2632.5
   build/drc_eco2_top/seed_2                    483  208   957 pass   PARTIAL  3030.5
   build/drc_eco2_top/seed_3                    483  151  1108 pass   PARTIAL  4597.4
   build/drc_eco2_top/seed_4                    483  163  1271 pass   PARTIAL  2581.5
   build/drc_eco2_top/seed_5                    483  133  1404 pass   PARTIAL  2628.7
   build/drc_eco2_top/seed_6                    483  123  1527 pass   PARTIAL  2070.1
   build/drc_eco2_top/seed_7                    483  102  1629 pass   PARTIAL  2491.3
   build/drc_eco2_top/seed_8                    483   78  1707 pass   PARTIAL  2505.5
   grid 105 columns x 23 rows, 2415 windows; checked 1707, unchecked 708

Leakage and power, release 1.1 against 1.2
------------------------------------------

``make eco2-leakage`` writes the tables below (``scripts/leakage_report.py``,
from sign-off's TT power table and a power run of the timer at SS on sign-off's
layout, SS parasitics and the workload's activity, ``flow/checks/leakage.tcl``).
Run at TT, the same script gives sign-off's own TT leakage and power within
0.003% at both levels. The whole block's figure is 16 lanes and the top. The
memories have a typical view only, so their figure at SS is the typical one and
an estimate. The report fails unless the block's leakage at SS is at most half
of release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Block (16 lanes and the top)
     - TT, 1.1
     - TT, 1.2
     - SS, 1.1
     - SS, 1.2
   * - lane
     - 97.3 uW
     - 37.6 uW
     - 652.3 uW
     - 292.2 uW
   * - 16 lanes
     - 1,557.2 uW
     - 601.3 uW
     - 10,436.1 uW
     - 4,675.8 uW
   * - top, own cells and memories
     - 1,092.6 uW
     - 1,052.7 uW
     - 1,462.4 uW
     - 1,214.2 uW
   * - block
     - 2,649.8 uW
     - 1,654.0 uW
     - 11,898.5 uW
     - 5,890.1 uW (49.5%)

The tables that follow are the output of ``make eco2-leakage`` as written, in
uW unless named. A unit's cells include the logic that synthesis left without
a unit in its name, counted with the unit that it drives or that drives it.

.. list-table:: Sign-off's power groups at TT (mW)
   :header-rows: 1

   * - figure
     - lane (release 1.1)
     - lane (release 1.2)
     - top (release 1.1)
     - top (release 1.2)
   * - power_mw
     - 10.847
     - 10.651
     - 262.660
     - 259.395
   * - internal_power_mw
     - 7.924
     - 7.802
     - 40.058
     - 39.975
   * - switching_power_mw
     - 2.825
     - 2.812
     - 5.958
     - 5.950
   * - leakage_power_mw
     - 0.097
     - 0.038
     - 1.093
     - 1.053
   * - clock_power_mw
     - 2.384
     - 2.381
     - 4.816
     - 4.816
   * - sequential_power_mw
     - 6.838
     - 6.761
     - 7.164
     - 7.162
   * - combinational_power_mw
     - 1.625
     - 1.509
     - 3.735
     - 3.605
   * - macro_power_mw
     - 0.000
     - 0.000
     - 246.945
     - 243.811

.. list-table:: Leakage by threshold class, lane
   :header-rows: 1

   * - class
     - cells (release 1.1)
     - cells (release 1.2)
     - TT uW (release 1.1)
     - TT uW (release 1.2)
     - SS uW (release 1.1)
     - SS uW (release 1.2)
     - SS % (release 1.1)
     - SS % (release 1.2)
   * - RVT
     - 16031
     - 22038
     - 2.44
     - 3.10
     - 32.62
     - 41.61
     - 5.0
     - 14.2
   * - LVT
     - 9507
     - 8465
     - 11.00
     - 10.58
     - 106.42
     - 102.27
     - 16.3
     - 35.0
   * - SLVT
     - 6441
     - 1476
     - 83.88
     - 23.91
     - 513.22
     - 148.37
     - 78.7
     - 50.8
   * - total
     - 31979
     - 31979
     - 97.33
     - 37.58
     - 652.26
     - 292.24
     - 100.0
     - 100.0

.. list-table:: Leakage by threshold class, top
   :header-rows: 1

   * - class
     - cells (release 1.1)
     - cells (release 1.2)
     - TT uW (release 1.1)
     - TT uW (release 1.2)
     - SS uW (release 1.1)
     - SS uW (release 1.2)
     - SS % (release 1.1)
     - SS % (release 1.2)
   * - RVT
     - 24210
     - 28678
     - 3.49
     - 4.05
     - 47.47
     - 55.36
     - 3.2
     - 4.6
   * - LVT
     - 4707
     - 3244
     - 7.16
     - 5.59
     - 70.45
     - 54.70
     - 4.8
     - 4.5
   * - SLVT
     - 3782
     - 777
     - 50.72
     - 11.84
     - 313.25
     - 72.91
     - 21.4
     - 6.0
   * - fakeram_256x128
     - 6
     - 6
     - 773.40
     - 773.40
     - 773.40
     - 773.40
     - 52.9
     - 63.7
   * - fakeregfile_128x64
     - 2
     - 2
     - 257.80
     - 257.80
     - 257.80
     - 257.80
     - 17.6
     - 21.2
   * - rast_lane
     - 16
     - 16
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.0
     - 0.0
   * - total
     - 32723
     - 32723
     - 1,092.56
     - 1,052.68
     - 1,462.37
     - 1,214.17
     - 100.0
     - 100.0

.. list-table:: Leakage by unit, lane
   :header-rows: 1

   * - unit
     - cells (release 1.1)
     - cells (release 1.2)
     - TT uW (release 1.1)
     - TT uW (release 1.2)
     - SS uW (release 1.1)
     - SS uW (release 1.2)
     - SS % (release 1.1)
     - SS % (release 1.2)
   * - seed
     - 6689
     - 6689
     - 25.59
     - 8.80
     - 167.56
     - 68.77
     - 25.7
     - 23.5
   * - step unit
     - 11115
     - 11115
     - 32.43
     - 11.82
     - 218.37
     - 93.35
     - 33.5
     - 31.9
   * - point evaluation
     - 2850
     - 2850
     - 10.16
     - 4.03
     - 69.64
     - 31.18
     - 10.7
     - 10.7
   * - CORDIC
     - 5059
     - 5059
     - 3.15
     - 1.42
     - 25.67
     - 14.89
     - 3.9
     - 5.1
   * - profile
     - 2657
     - 2657
     - 4.51
     - 1.68
     - 32.02
     - 14.90
     - 4.9
     - 5.1
   * - ring
     - 268
     - 268
     - 0.06
     - 0.06
     - 0.71
     - 0.71
     - 0.1
     - 0.2
   * - pin registers
     - 274
     - 274
     - 0.09
     - 0.07
     - 1.06
     - 0.87
     - 0.2
     - 0.3
   * - clock tree
     - 190
     - 190
     - 7.69
     - 7.69
     - 50.31
     - 50.31
     - 7.7
     - 17.2
   * - repair and port buffers
     - 2877
     - 2877
     - 13.66
     - 2.02
     - 86.92
     - 17.28
     - 13.3
     - 5.9
   * - total
     - 31979
     - 31979
     - 97.33
     - 37.58
     - 652.26
     - 292.24
     - 100.0
     - 100.0

1488 logic cells have no unit in their name, and 1488 of them are counted with the unit that they drive or that drives them (release 1.1). 1488 logic cells have no unit in their name, and 1488 of them are counted with the unit that they drive or that drives them (release 1.2).

.. list-table:: Leakage by unit, top
   :header-rows: 1

   * - unit
     - cells (release 1.1)
     - cells (release 1.2)
     - TT uW (release 1.1)
     - TT uW (release 1.2)
     - SS uW (release 1.1)
     - SS uW (release 1.2)
     - SS % (release 1.1)
     - SS % (release 1.2)
   * - segment input
     - 651
     - 651
     - 0.30
     - 0.12
     - 2.89
     - 1.63
     - 0.2
     - 0.1
   * - dispatcher
     - 2290
     - 2290
     - 1.84
     - 0.44
     - 13.82
     - 5.06
     - 0.9
     - 0.4
   * - broadcast
     - 5211
     - 5211
     - 1.82
     - 0.98
     - 17.64
     - 12.91
     - 1.2
     - 1.1
   * - collect
     - 1249
     - 1249
     - 0.23
     - 0.21
     - 2.75
     - 2.63
     - 0.2
     - 0.2
   * - accumulator
     - 2197
     - 2197
     - 2.28
     - 0.80
     - 16.71
     - 7.28
     - 1.1
     - 0.6
   * - compositor
     - 6858
     - 6858
     - 24.76
     - 11.79
     - 169.42
     - 87.45
     - 11.6
     - 7.2
   * - back-end control
     - 221
     - 221
     - 0.87
     - 0.07
     - 5.42
     - 0.80
     - 0.4
     - 0.1
   * - pixel output
     - 1115
     - 1115
     - 0.93
     - 0.25
     - 7.23
     - 2.78
     - 0.5
     - 0.2
   * - ring
     - 692
     - 692
     - 0.20
     - 0.13
     - 2.00
     - 1.58
     - 0.1
     - 0.1
   * - reset
     - 55
     - 55
     - 0.03
     - 0.01
     - 0.25
     - 0.15
     - 0.0
     - 0.0
   * - memories
     - 33
     - 33
     - 1,031.25
     - 1,031.21
     - 1,031.56
     - 1,031.33
     - 70.5
     - 84.9
   * - lane macros and their ties
     - 79
     - 79
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.0
     - 0.0
   * - clock tree
     - 506
     - 506
     - 3.75
     - 3.75
     - 28.60
     - 28.60
     - 2.0
     - 2.4
   * - repair and port buffers
     - 11564
     - 11564
     - 24.30
     - 2.91
     - 164.07
     - 31.98
     - 11.2
     - 2.6
   * - other
     - 2
     - 2
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.0
     - 0.0
   * - total
     - 32723
     - 32723
     - 1,092.56
     - 1,052.68
     - 1,462.37
     - 1,214.17
     - 100.0
     - 100.0

14263 logic cells have no unit in their name, and 14261 of them are counted with the unit that they drive or that drives them (release 1.1). 14263 logic cells have no unit in their name, and 14261 of them are counted with the unit that they drive or that drives them (release 1.2).

.. list-table:: Leakage of the whole block
   :header-rows: 1

   * - figure
     - TT uW (release 1.1)
     - TT uW (release 1.2)
     - SS uW (release 1.1)
     - SS uW (release 1.2)
   * - lane
     - 97.33
     - 37.58
     - 652.26
     - 292.24
   * - 16 lanes
     - 1,557.20
     - 601.33
     - 10,436.11
     - 4,675.90
   * - top, its own cells and memories
     - 1,092.56
     - 1,052.68
     - 1,462.37
     - 1,214.17
   * - block
     - 2,649.76
     - 1,654.00
     - 11,898.48
     - 5,890.07

The memories have a typical Liberty view only, which serves every corner, so their SS leakage is the typical figure and an estimate.

Own checks on the ECO 2 layouts
-------------------------------

``make eco2-own-checks`` ran the own checks on both swapped layouts with
sign-off's netlists and parasitics of ``rast_lane_eco2`` and ``rast_top_eco2``
(2,063 s, beside the top's DRC draws). All passed:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Release 1.1 (run release11)
     - Release 1.2 (run eco2)
   * - SLVT share
     - lane 20.14%, top 11.57%
     - lane 4.62%, top 2.38%
   * - lane utilization, slice columns in all 16 instances
     - pass, 0.000 um
     - pass, 0.000 um (no cell moved)
   * - clk insertion, SS / TT / FF
     - 540.6 / 434.3 / 383.8 ps
     - 540.6 / 434.3 / 383.8 ps
   * - ring_clk insertion, SS
     - 442.1 ps
     - 442.1 ps
   * - clk skew block-wide, within a lane (SS)
     - 73.5, 17.9 ps
     - 73.5, 18.0 ps
   * - flat timing, func: setup SS, hold SS, hold FF
     - +31.5, +24.8, +9.6 ps
     - +9.7, +26.0, +9.7 ps
   * - flat timing across lane boundaries: setup SS, hold FF
     - +200.8, +19.8 ps
     - +66.7, +24.3 ps
   * - scan shift, every chain
     - exact
     - exact (2,695, 2,694 and 115 in the lane; 23,045 three times, 23,046,
       1,025 and 1,024 at the top)
   * - four-state reset
     - no control output unknown
     - no control output unknown (RTL and synthesized netlists, which the
       swap leaves as they are)

The skew within the worst lane moved by 0.1 ps at SS, from the swapped
registers' clock pins. The setup slack across the lane boundaries fell from
200.8 to 66.7 ps, on the lanes' coverage outputs into the collect registers:
the lanes' output registers and the top's receiving logic are both slower.

make signoff
------------

``make signoff`` now signs off five configurations and writes and checks three
releases' views. ``scripts/signoff_schedule.sh`` runs it in two streams. One
runs the sign-offs, one at a time at 8 threads, in the order lane, ECO 2 lane,
ECO 2 top, ECO 1 top and top, so that the new release's faults show first and
release 1.1's own checks and the leakage comparison run beside the last
sign-off. The
other builds the layouts that they wait for at 4 threads, writes and checks
the views of releases 1.2, 1.0 and 1.1, and runs each release's own checks once
the sign-offs that they read have ended. Each step writes its own log and a row
of ``build/signoff_schedule/steps.tsv``.

The first one-piece run of this schedule started on a clean clone of 36a9c36
with an empty build folder and the locked limits and RTL beside it. It was
stopped at 3,359 s, after ECO 2's top failed setup at sign-off with the 15 ps
margin (above), because its result could no longer declare release 1.2. Its
steps until then:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Step
     - Start (s)
     - End (s)
     - Time (s)
     - Result
   * - lane_layout
     - 0
     - 106
     - 106
     - pass
   * - top_layout
     - 106
     - 437
     - 331
     - pass
   * - lane_signoff
     - 106
     - 775
     - 669
     - pass
   * - eco1_layout
     - 437
     - 606
     - 169
     - pass
   * - eco2_lane_layout
     - 606
     - 680
     - 74
     - pass
   * - eco2_top_layout
     - 680
     - 796
     - 116
     - pass
   * - eco2_lane_signoff
     - 775
     - 1,300
     - 525
     - pass
   * - eco2_handoff (views of 1.2 and their checks)
     - 796
     - 3,359
     - 2,563
     - pass
   * - eco2_top_signoff
     - 1,300
     - (stopped)
     -
     - failed setup, as above

The run rebuilt ECO 2's lane and top from the clean checkout with the same
final DEF and GDS as the working build (SHA-256 equal), so the swap repeats
exactly at a fixed thread count. From the step times of this run and of the
release 1.1 run (top sign-off 5,395 s, ECO 1 sign-off 4,215 s, own checks
2,064 s and 1,653 s, views of 1.0 and 1.1 2,365 s and 2,172 s) and the
standalone ECO 2 top sign-off (4,414 s at 10 threads), the sign-off stream
needs about 15,400 s and ends with release 1.0's top; the own checks of
release 1.0 (2,064 s) follow it, for about 17,500 s (4.9 hours) in all. The
one-piece run of release 1.2 (record release12) took 12,461 s (208 minutes),
since every sign-off ran faster on that machine. The first run used the order lane,
ECO 2 lane, ECO 2 top, top, ECO 1 top, whose tail after the last sign-off
(release 1.1's own checks and the leakage comparison) is longer.

Bad inputs
----------

Each check that this ECO adds was run once on a bad input, and failed:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Check and bad input
     - Result
   * - shift check, the lane's summary with the FF hold floor raised to 12 ps
     - ``shift mode below the swap's floors: hold at FF 10.2 ps``, exit 1
   * - leakage report, ``--at-most 0.45``
     - ``block leakage at SS: 49.50% of release 1.1's, at most 45%: FAIL``,
       exit 1
   * - leakage report, a line of sign-off's power table cut in a number
     - ``instances.tsv:81226: line not understood``, exit 1
   * - leakage report, a master of no known threshold
     - ``cannot classify master INVx1_ASAP7_75t_XL of _1122_``, exit 1
   * - leakage report, a report without its leakage figure
     - ``figure leakage_power_mw is missing or not a number``, exit 1
   * - leakage report, an SS table one instance short
     - ``hold different instances (1 only at TT ...)``, exit 1
   * - leakage at a corner, an activity record that cannot be read, and one
       pin without a record
     - ``activity record not understood``, and ``1 connected pins have no
       recorded activity``, exit 1
   * - extraction spread, a flow table of 49 endpoints, and one with an unread
       slack
     - ``only 49 endpoints under 300 ps in both tables`` and ``cannot read
       'x\tabc'``, exit 1

What failed on the way
----------------------

- The first top swap used a 15 ps margin, and its sign-off failed setup at SS
  by 27.4 ps (above). The margin is now 50 ps, derived from sign-off's own
  timing of the released top.
- The swap's first revert took back only the cells on a failing path. Paths
  also fell through cells that load a path's nets (a higher threshold's
  smaller input pin speeds up the driver), through registers on the path's
  clock leaves, and through a side input of a cell on the path. The swap now
  takes back each of these, and as a last resort the batch's cells in the
  endpoint's fan-in.
- The layout database refused to change the master of the top's cells, which
  ECO 1 had marked dont_touch. The swap clears the mark around each change.
- The shift check at the top stopped on ``test_mode``, which has no input delay
  in the flow's shift constraints. It now times the mode with
  sign-off's case analysis on ``scan_en`` and ``test_mode``.

Not run or not checked
----------------------

- The one-piece ``make signoff`` of release 1.2 ran later, on 18f83fa, in
  208 minutes (record release12).
- 708 of the swapped top's 2,415 DRC windows were not drawn.
- The swap times func at SS and FF only. TT and shift mode rest on sign-off
  and on the shift check, and the hold slack at TT fell by up to 0.06 ps at the
  lane, where it stays well above the level's worst.
- The OAI21 on the top's worst hold path was taken back by the setup floor, as
  a load of a net of a setup path into the same macro, and alone at RVT adds
  3.46 ps of hold in the flow's timer (run swap-trace, in the margins record).
  The swap was not changed.
