Thin margins of release 1.1
===========================

Release 1.1 passed sign-off (run release11) with two margins close to their
limits. The top's hold slack at FF is +9.6 ps, on the pixel output's read
address into the color buffer, and the lane's static drop on VSS is 0.496%
against the specification's 0.5%. This record traces both to their causes on
the layouts and sign-off output of the release11 run, in that run's build
folder. Nothing in the
design or its flow was changed. The what-if figures below come from cells
replaced in the timer only, on the released parasitics.

Runs
----

The top traces read sign-off's own import of the ECO'd top's final DEF
(``signoff/rast_top_eco1/layout/final.odb``) with sign-off's extraction, the
kit's libraries of one corner, the lane's timing view and the func constraints,
and time the func mode as sign-off does. They give sign-off's worst hold slack,
+9.6 ps at FF and +31.7 ps at SS, and the same clock arrivals as the flat sink
latencies of the release11 own checks (``own_checks/eco1/flat/func``). The lane
traces read sign-off's IR files of the lane, its IR script (for the power of
every instance) and its import of the lane's final DEF.

.. code-block:: sh

   mkdir -p build/trace
   export PLATFORM_DIR=$FLOW_HOME/platforms/asap7 TOP_SDC=constraints/rast_top.func.sdc \
       LANE_LIB=/var/cache/namaka/release11_build/rast_lane/rast_lane_ss.lib \
       TRACE_LAYOUT=/var/cache/namaka/release11_build/signoff/rast_top_eco1
   TRACE_CORNER=FF openroad -no_splash -threads 2 -exit flow/checks/trace_memory_clocks.tcl \
       > build/trace/memory_clocks_ff.txt
   TRACE_CORNER=SS openroad -no_splash -threads 2 -exit flow/checks/trace_memory_clocks.tcl \
       > build/trace/memory_clocks_ss.txt
   python3 scripts/trace_lane_ir.py --signoff /var/cache/namaka/release11_build/signoff/rast_lane \
       > build/trace/lane_ir_vss.txt
   python3 scripts/trace_lane_ir.py --signoff /var/cache/namaka/release11_build/signoff/rast_lane \
       --net VDD --power > build/trace/lane_ir_vdd.txt

The swap trace (run swap-trace) reads the flow's own database and extraction of
release 1.1's top and the ECO 2 lane's views, as ECO 2's top swap does, and
writes ``build/trace/eco2_top/trace.log`` in about 25 s:

.. code-block:: sh

   make eco2-trace-swap

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Run
     - Time
     - Memory
   * - top trace at FF (two threads, beside the SS trace)
     - 93 s
     - 4.2 GB
   * - top trace at SS (two threads)
     - 88 s
     - 4.3 GB
   * - lane trace, VSS
     - 5 s
     - 0.4 GB
   * - lane trace, VDD
     - 6 s
     - 0.4 GB


Top hold at FF
--------------

The worst hold path at FF runs from ``u_back.u_pixel_out.beat[8]`` to
``addr_in[7]`` of ``u_back.u_color_buffer.g_macro[1]``. The register stands at
x 764 um and is clocked from the band tap of lane column 5. The macro's clock
pin lies near x 948 um and is clocked from column 7. The two clock paths part
below ``clk_split_0_523_east_buffer``, so the check credits only the common
path down to that buffer (18.3 ps). Sign-off's report
(``timing/func/FF/hold.rpt``, in ns and fF) gives the launch and data side,
then the capture side:

.. code-block:: text

        2   31.8659    0.0128    0.0371    0.1219 ^ clk_split_0_523_east_buffer/Y (BUFx16f_ASAP7_75t_SL)
                       0.0103    0.0002    0.3037 ^ u_back.u_pixel_out.beat[8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        5    4.6123    0.0372    0.0478    0.3515 ^ u_back.u_pixel_out.beat[8]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        1    1.8017    0.0090    0.0084    0.3599 v _25398_/Y (OAI21x1_ASAP7_75t_L)
        1   23.9008    0.0712    0.0259    0.3858 v rebuffer7651/Y (BUFx2_ASAP7_75t_R)
                       0.0903    0.0314    0.4172 v u_back.u_color_buffer.g_macro[1].u_sram.u_macro/addr_in[7] (fakeram_256x128)

        2   33.0536    0.0132    0.0433    0.1403 ^ clk_split_0_523_east_buffer/Y (BUFx16f_ASAP7_75t_SL)
        5   20.0365    0.0159    0.0233    0.3361 ^ clkbuf_2_1__f_clk_column_7_band/Y (BUFx12f_ASAP7_75t_L)
        1   25.4116    0.0289    0.0283    0.3644 ^ clk_memory0_buffer/Y (BUFx6f_ASAP7_75t_L)
                       0.0226    0.0035    0.3679 ^ u_back.u_color_buffer.g_macro[1].u_sram.u_macro/clk (fakeram_256x128)
                                 0.0080    0.3759   clock uncertainty
                                -0.0183    0.3575   clock reconvergence pessimism
                                 0.0500    0.4075   library hold time
                                           0.0096   slack (MET)

The check sees 45.9 ps of clock skew. Taken on the late edge at both pins, as
in the flat sink latencies, the color buffer's clock is 16.4 ps after the beat
register's. Of that, 11.9 ps lies in the memory's own clock buffer and 4.5 ps
between the two columns' taps. The rest of the skew is the derate on the beat
register's clock below the common point, early at launch against late.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the hold check at FF (release11)
     - ps
   * - data path, clock pin of ``beat[8]`` to ``addr_in[7]``
     - 113.5
   * - capture clock at the color buffer's ``clk``, late
     - 367.9
   * - launch clock at ``beat[8]``, early
     - 303.7
   * - credit for the common path, port to the first split
     - 18.3
   * - skew seen by the check
     - 45.9
   * - of it, the memory's buffer against the register leaf beside it
     - 11.9
   * - of it, column 7's registers against ``beat[8]`` on column 5
     - 4.5
   * - of it, early and late derates below the common point at ``beat[8]``
     - 29.4
   * - hold uncertainty
     - 8.0
   * - the memory's hold time (typical view)
     - 50.0
   * - slack
     - 9.6

Why the memory clock pins are late
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/top/clock.tcl`` takes every memory clock pin off the clock before the
tree is built. The tree builder then works on the column taps without them,
and the taps are balanced on the mean arrival at their registers alone. Only
then does each memory get a BUFx6f LVT of its own (``memory_clock_cell`` in
``flow/top/settings.tcl``), driven from the input net of the leaf buffer
nearest to its pins (``reports/memory_clocks.txt`` of the top's build):

.. code-block:: text

   u_back.u_color_buffer.g_macro\[1\].u_sram.u_macro clk_memory0 from clkbuf_leaf_5_clk_column_7_band, 6.2 um away
   u_back.u_accum.u_rows_low.u_macro clk_memory2 from clkbuf_leaf_26_clk_column_4_band, 27.9 um away

The memory's buffer is therefore a sibling of a leaf, and every memory pin lies
behind as many buffers as the registers beside it. The color buffer's pin and
``u_reset.lane_rst_n[7]``, 6.7 um from it, are each twelve buffers from the
port (three trunk, three split, two delay, the column tap, two levels of the
tree and the last buffer), and so is ``beat[8]``, with one delay buffer fewer
and one tree level more. The difference is the load. The Liberty view of a
256x128 macro gives its clock pin 25 fF, and both clock pins of a 128x64
register file (``rclk`` and ``wclk``) hang on one buffer, 50 fF. An SDFHx1
clock pin takes 0.52 fF at FF (0.45 fF at SS), so one memory pin weighs as much
as about fifty registers, while the leaves beside the memories drive 3 to 23
fF. Neither the tree builder nor the tap balance saw these loads.

.. list-table::
   :header-rows: 1
   :widths: 30 26 10 14 10 10

   * - Last stage (release11, late)
     - Buffer
     - Load at FF (fF)
     - Slew FF / SS (ps)
     - FF (ps)
     - SS (ps)
   * - color buffer [1] ``clk``
     - ``clk_memory0_buffer``, BUFx6f LVT
     - 25.4
     - 22.6 / 44.2
     - 25.3
     - 47.3
   * - ``u_reset.lane_rst_n[7]``, 6.7 um away
     - ``clkbuf_leaf_5_clk_column_7_band``, BUFx6f LVT
     - 3.0
     - 6.6 / 11.9
     - 13.9
     - 24.3
   * - ``u_accum.u_rows_low`` ``rclk``
     - ``clk_memory2_buffer``, BUFx6f LVT
     - 50.5
     - 44.0 / 85.9
     - 37.0
     - 71.9
   * - ``u_accum.touched[0]``, 24.6 um away
     - ``clkbuf_leaf_26_clk_column_4_band``, BUFx6f LVT
     - 15.6
     - 18.8 / 33.7
     - 20.0
     - 36.0

A stage is the cell's delay and the wire to the pin. The memory buffers stand
within 5.3 um of their pins, on 4.3 to 5.0 um of M4 (0.4 to 0.7 fF). The wires
of the tree above them are common to the memory and its neighbour, apart from
0.4 ps more on the branch to the color buffer's buffer. The longest wire on the
color buffer's path is the trunk's 260 um of M6 from the first split to the
second, 47.8 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Memory (release11, late, ps)
     - SS memory
     - SS register
     - FF memory
     - FF register
     - Hold at FF
   * - ``g_segment_list[0]``
     - 527.0
     - 507.7
     - 376.6
     - 366.7
     - 16.3
   * - ``g_segment_list[1]``
     - 527.2
     - 507.7
     - 376.9
     - 366.7
     - 14.7
   * - ``g_segment_list[2]``
     - 516.9
     - 502.4
     - 373.0
     - 367.1
     - 20.3
   * - ``g_segment_list[3]``
     - 501.7
     - 496.8
     - 362.3
     - 361.6
     - 20.5
   * - ``u_accum.u_rows_high`` (``rclk``)
     - 538.1
     - 500.4
     - 378.2
     - 360.0
     - 39.2
   * - ``u_accum.u_rows_low`` (``rclk``)
     - 540.6
     - 504.5
     - 378.5
     - 361.5
     - 26.1
   * - ``u_color_buffer.g_macro[0]``
     - 516.3
     - 492.1
     - 368.5
     - 356.0
     - 17.3
   * - ``u_color_buffer.g_macro[1]``
     - 515.5
     - 492.1
     - 367.9
     - 356.0
     - 9.6

The register is the one nearest the memory's pin on a sibling leaf (46 um
away for ``g_segment_list[1]``, at most 25 um for the others). At SS the
registers of both levels spread from 467.1 to 521.7 ps, and the register files
arrive 18.9 ps after the latest of them. ``g_segment_list[3]`` hangs below a
BUFx4f whose sibling leaf is itself slow, so it arrives with its neighbour.
Release 1.0's top in the same run gives 538.3 and 540.8 ps for the register
files at SS.

The flow's own final timing of the ECO'd top
(``eco1/reports/final_hold_paths.txt``) read the path at +16.1 ps, above the
flow's 15 ps hold margin, so hold repair left it alone. Sign-off reads 8.6 ps
more skew and 2.1 ps more data delay on its own extraction:

.. code-block:: text

   240.8  240.8   clock network delay (propagated)
          352.2   data arrival time
   290.7  290.7   clock network delay (propagated)
   -12.6  286.1   clock reconvergence pessimism
           16.1   slack (MET)

The data path
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 14 30

   * - Cell (FF trace)
     - Instance
     - Threshold
     - Delay (ps)
     - Wire after it
   * - SDFHx1, clock to QN
     - ``beat[8]``
     - RVT
     - 47.8
     - 0.5 ps, 7.4 um routed, 4.6 fF in all
   * - OAI21x1
     - ``_25398_``
     - LVT
     - 7.9
     - 0.5 ps, 14 um of M2, 1.8 fF in all
   * - BUFx2
     - ``rebuffer7651``
     - RVT
     - 25.4
     - 31.4 ps, 165.5 um of M6, 18.9 fF of wire and 23.9 fF in all

The path takes 113.5 ps, of which 31.4 ps is the wire from the buffer at x 782
um to the macro's pin. A later data arrival helps hold. Of the three cells only
the OAI21 has a slower threshold in the flow's libraries, since the register
and the buffer are RVT already. With the OAI21 as RVT the timer gives +13.1 ps
at FF, 3.4 ps more. The kit's SRAM-threshold cells are outside the flow's
libraries and were not tried.

After ECO 2 (run eco2) the same path is the top's worst hold path at FF, at
+9.7 ps (+9.726 against +9.649). The swap tried the OAI21, whose setup slack at
SS (148.9 ps in the flow) covers the top's 50 ps margin, and took it back, and
the register and the buffer were RVT already. The 0.08 ps comes from swapped
neighbours' smaller input pins.

``make eco2-trace-swap`` (run swap-trace) runs the top's swap again as the flow
runs it, printing every swap and take-back of the OAI21 and the path that caused
it, and then tries the OAI21 alone at RVT on the swapped top. The swap's rounds
and final slacks equal those of the flow's run. The setup floor at SS took the
OAI21 back three times, each time for the path from
``u_back.u_pixel_out.arriving`` to ``addr_in[5]`` of the same color buffer
macro, which had fallen below the 50 ps margin with other cells of the batch
swapped. The OAI21 is not on that path. Its input A2 loads the net
``_10039_`` of the path's OR2 (``_25364_``), and the swap takes back every
cell of the round that loads a net of a failing path:

.. code-block:: text

   trace: round 2, _25398_ taken back to OAI21x1_ASAP7_75t_L, as a cell of or beside the path to u_back.u_color_buffer.g_macro[1].u_sram.u_macro/addr_in[5] (max, slack 33.66 ps)
   trace: round 8, _25398_ taken back to OAI21x1_ASAP7_75t_L, as a cell of or beside the path to u_back.u_color_buffer.g_macro[1].u_sram.u_macro/addr_in[5] (max, slack 14.94 ps)
   trace: round 18, _25398_ taken back to OAI21x1_ASAP7_75t_L, as a cell of or beside the path to u_back.u_color_buffer.g_macro[1].u_sram.u_macro/addr_in[5] (max, slack 32.40 ps)
   trace: _25398_ alone at OAI21x1_ASAP7_75t_R: worst setup ss 45.15 to 45.15 ps, worst hold ff 14.72 to 14.72 ps
   trace:   u_back.u_color_buffer.g_macro[1].u_sram.u_macro/addr_in[7] min slack 16.21 to 19.67 ps
   trace:   u_back.u_color_buffer.g_macro[1].u_sram.u_macro/addr_in[5] max slack 67.92 to 68.10 ps

Alone, the OAI21 at RVT raises the hold slack of ``addr_in[7]`` at FF by
3.46 ps in the flow's timer (3.4 ps in the trace of sign-off's parasitics
above), leaves the flow's worst setup and hold unchanged, and raises the setup
slack of ``addr_in[5]`` by 0.18 ps. The take-back rule for loads of a failing
path's nets, which guards against a swapped load's smaller pin speeding a
hold path, was wider than this cell needed. The swap was not changed, since
ECO 2 is signed off as it stands.

What a later implementation would change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Hang the memories before the tap balance and count their pins in it, or give
  them to the tree builder as sinks with their capacitance, so that their last
  stage is balanced against the registers within the tree's 30 ps target
  instead of arriving 1 to 38 ps after the registers beside them.
- Give each clock pin of a register file its own buffer. The two 25 fF pins on
  one BUFx6f make its stage 37 ps at FF and 72 ps at SS, against 25 and 47 ps
  for one pin.
- Take a larger memory buffer as a small step only. With every memory buffer a
  BUFx12f LVT, in the timer only, the color buffer's clock moves 2.0 ps earlier at FF
  and the register files' 20 ps earlier at SS, while setup into the memories
  falls by up to 18.5 ps (table below).
- In the swap, take back the cells on a failing path first, and the loads of
  its nets only if the path still fails, so that a cell beside the path, such
  as the OAI21 above, keeps its swap when it does not cause the failure.
- Place the pixel output's read-address registers on the color buffers'
  column, so that launch and capture share the tree down to column 7 and most
  of the 29.4 ps of derate between the columns is credited. Their wire to the
  macros would then shorten, and with it the 31.4 ps of wire that now helps
  hold, so hold repair would have to add delay there instead.
- Repair hold at the memory inputs to a margin that covers the 6.5 ps by which
  sign-off read this path below the flow's own final timing.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure (release11 layout, ps)
     - BUFx6f, released
     - BUFx12f, timer only
   * - color buffer [1] clock at FF, late
     - 367.9
     - 365.9
   * - hold into color buffer [1] at FF
     - 9.6
     - 11.6
   * - ``u_rows_low`` ``rclk`` at SS, late
     - 540.6
     - 520.4
   * - hold into ``u_rows_low`` at FF
     - 26.1
     - 34.0
   * - setup into ``u_rows_low`` at SS
     - 62.5
     - 44.0
   * - setup into color buffer [1] at SS
     - 67.5
     - 59.9


Lane VSS drop
-------------

Sign-off's IR check of the lane (``signoff/rast_lane/ir``) feeds each net over
its six M6 pins as ideal sources and gives:

.. code-block:: text

   drop/VDD 0.43771 % (at most 0.5), 3.06 mV at clkbuf_leaf_26_clk (44.496, 9.99)
   drop/VSS 0.49571 % (at most 0.5), 3.47 mV at clkbuf_leaf_61_clk (61.29, 24.3)
   static, with ideal supplies: VDD over its 6 pin shapes on M6; VSS over its 6 pin shapes on M6

The worst VSS node is the VSS terminal of ``clkbuf_leaf_61_clk`` (BUFx8 SLVT)
on the M1 rail at (61.290, 24.300) um, 3.470 mV, which is 0.496% of sign-off's
0.7 V. Its rail runs between the VSS M5 straps at x 57.24 um (4.05 um west)
and x 62.64 um (1.35 um east), 3.24 um below the VSS M6 pin at y 27.54 um and
7.56 um above the one at y 16.74 um.

The rail's segment between those two straps holds 29 cells that draw 60.2 uA,
against a mean of 5.8 uA over the lane's 2,670 segments, and only one segment
draws more (61.1 uA at y 29.70, 2.16 um from a pin, where it drops 2.145 mV).
Two clock buffers stand side by side at its east end and draw 85% of it:
``clkbuf_leaf_61_clk`` (27.7 uA) and ``clkbuf_2_1_0_clk``, a BUFx12f SLVT on
the second level of the lane's tree (23.6 uA). The via stacks from M2 to M5 at
the two straps carry 35.0 and 39.7 uA (mean 6.0 uA over 2,576 stacks, largest
45.5 uA). The M5 strap at x 62.64 carries 66 uA above the rail, rising to
120 uA at the pin, and its V5 via onto the pin at y 27.54 carries 227.5 uA
(mean 112.3 uA over 138 vias, largest 261.6 uA).

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Point (release11, VSS, instance nodes)
     - Drop (mV)
     - Taken up by
   * - rail beside the strap under the pin, y 27.54
     - 0.39
     - the V5 via and the stack at the pin
   * - rails beside the strap, y 25.38 and 24.84
     - 1.44, 1.40
     - 2.2 to 2.7 um of the M5 strap
   * - the node's rail beside the strap, x 62.94
     - 2.17
     - the stack at the node's rail, at 39.7 uA
   * - worst node, x 61.29
     - 3.47
     - 1.35 um of M1 and M2 rail

About 1.4 mV (41%) is the grid's level at that height, which every rail beside
the strap shares, and 2.05 mV (59%) comes from the segment's own current in its
stack and rail. Every one of the eight worst VSS spots lies at a clock buffer,
and so does the worst VDD node (``clkbuf_leaf_26_clk``, 3.064 mV, 0.438%).

.. list-table::
   :header-rows: 1
   :widths: 24 14 42 20

   * - Spot (um)
     - Drop (mV)
     - Largest cell within 1.5 um on the rail
     - Current (uA)
   * - 61.290, 24.300
     - 3.470
     - ``clkbuf_leaf_61_clk``, BUFx8 SLVT
     - 27.7
   * - 54.270, 13.500
     - 3.037
     - ``clkbuf_leaf_54_clk``, BUFx8 SLVT
     - 30.3
   * - 70.146, 19.980
     - 2.917
     - ``clkbuf_0_clk``, BUFx16f SLVT
     - 35.0
   * - 32.508, 23.220
     - 2.906
     - ``clkbuf_leaf_40_clk``, BUFx8 SLVT
     - 29.2
   * - 39.690, 10.800
     - 2.872
     - ``clkbuf_leaf_22_clk``, BUFx8 SLVT
     - 28.3

After ECO 2 (run eco2) sign-off reads the same worst nodes: VSS 0.495%
(3.465 mV) at ``clkbuf_leaf_61_clk`` and VDD 0.437% at ``clkbuf_leaf_26_clk``.
The swap keeps every clock buffer as released. The lane's power fell by 1.8%
(10.85 to 10.65 mW) but its clock power, which these buffers draw, by 0.1%
(2.384 to 2.381 mW), so the drop fell by 0.005 mV only.

Why it rose
~~~~~~~~~~~

The drop was 0.41% (2.87 mV) on the earlier outline of 120.960 x 60.480 um
(record lane-signoff) and is 0.496% (3.47 mV) on 122.688 x 61.020 um. Only the
outline changed between the two (commit e8392b3), and the grid generator lays
the straps from the core's lower-left corner, which stays at (0.54, 0.54) um.
The straps around the worst node therefore stand at the same places on both
outlines, and the outlines differ only along the east and north edges. Those
edges are not where the drop is. East of x 117 um the worst VSS node is
0.90 mV, and north of y 55 um 0.45 mV. The lane's power rose by 0.6% (10.79
to 10.85 mW), worth about 0.02 mV here.

This points to the placement rather than the grid. ``flow/lane/slices.tcl``
gives every unit a span in proportion to the core width, so the units moved
east against straps that stayed where they were, by roughly 0.9 um at x 61 um
and up to 1.7 um at the east edge, and the clock tree was built anew on that
placement. The current layout puts a leaf and a second-level buffer of the
tree on one rail segment, 1.35 um from a strap but 3.24 um from a pin row. The
earlier layout is not kept, so where its worst node lay and which cells stood
there cannot be shown.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Figure
     - 120.960 x 60.480 um (from the settings)
     - 122.688 x 61.020 um (release11 layout)
   * - VSS M5 straps
     - 22, last at x 116.640, 3.78 um from the core's east edge
     - 23, last at x 122.040, 0.11 um from it
   * - VDD M5 straps
     - 22, last at x 116.832, 3.59 um from it
     - 22, last at x 116.832, 5.32 um from it
   * - VSS M6 pins
     - 5 or 6, the sixth centred on the core's north edge
     - 6, the last 0.54 um from the north edge
   * - VDD M6 pins
     - 5, the last 10.42 um from the north edge
     - 6, the last 0.16 um from it
   * - straps around the worst node
     - the same
     - x 57.24 and 62.64, y 16.74 and 27.54
   * - static drop, sign-off
     - 0.41% (2.87 mV)
     - 0.496% VSS, 0.438% VDD
   * - power, sign-off
     - 10.79 mW
     - 10.85 mW

The earlier counts follow from the grid settings (M5 straps 0.12 um wide at a
5.4 um pitch from an offset of 2.7 um, M6 0.288 um at 10.8 um from 5.4 um, VSS
ahead of VDD) by the rule that the current layout shows, a strap laid wherever
it fits in the core. Whether the whole strap or only its centre must lie in the
core cannot be told from the current layout, and the two readings differ only
in the earlier outline's sixth VSS pin. Five VDD pins would leave the top
10.4 um of rows hanging from the last one, which is hard to square with the
0.41% measured then, so the generator may have treated that edge otherwise.
Without the earlier layout this stays open.

The six VSS pins run the lane's full width on M6. The top's VSS M7 straps
(0.544 um) stand at 10.892 um, a twelfth of the lane pitch, so they cross every
lane 11 times. Over lane 0 each lands on each pin with a 4 x 7 cut V6 array, 66
landings in all. Sign-off's lane check takes the pins whole as sources, so
neither the landings nor the drop along a pin between them enters the lane's
figure.

What a later implementation would change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Keep the lane tree's buffers apart and beside a VSS M5 strap, for example
  with placement padding around clock buffers. The local part of the worst
  node's drop, 2.05 mV, grows with the current on its rail segment and its
  distance from the strap, and the five worst spots are all clock buffers.
- Halve the M6 pitch to 5.4 um, so that no rail lies more than 2.7 um from a
  pin row. The strap's part, 1.0 mV here, grows with the square of the run, so
  it would fall to roughly a quarter. The same change cost 8 ps of setup on the
  earlier outline (record lane-signoff).
- Widen the M5 straps. At 0.24 um a strap takes four V5 cuts at each pin
  instead of two, which halves both the strap's resistance and the pin via's.
- Leave the offset and the pins. The offset fits a 23rd VSS strap 0.11 um inside
  the east edge, and the VDD rails there run 5.3 um past the last VDD strap at
  1.68 mV, well inside the limit. The pins already run the full width, so more
  pins mean a smaller M6 pitch.


Not run or not checked
----------------------

- The earlier outline's worst node, its grid along the north edge and its cells
  were not seen, because that layout is not kept and was not rebuilt.
- The drop along the lane's M6 pins between the top's M7 landings, and the way
  the top's IR check draws each lane's current, were not examined.
- The memories have a typical view only, so the memory clock stages, the hold
  into the memories and the BUFx12f figures are estimates.
- The threshold and BUFx12f figures replace cells in the timer on the released
  parasitics, without placement, routing or extraction. Slew, load and the
  paths not listed here were not checked for them.
- Only the worst path was broken into its parts. The other memories' hold
  paths are given as slacks.
- The TT corner and the shift mode were not traced, and no sign-off run was
  started.
