Own checks on the signed-off layouts
====================================

``make signoff-own`` ran on the final layouts of both levels (lane of e450011,
top of 875cac9) with sign-off's netlists and extracted parasitics of the two
passing runs, and passed every check in 32 minutes, most of it in the six flat
timing sessions (one for each mode and corner, 390 to 670 s each while a
sign-off run shared the machine). ``make own-checks-bad`` then showed each check
failing on a bad input made from these results.

.. code-block:: text

   level      layout    cells     RVT     LVT    SLVT  slvt_pct
   rast_lane  routed    32302   16549   10139    5614     17.38
   rast_top   routed    49991   34150    7229    8612     17.23

   mode   corner clock        top  lanes    min_ps insert_ps   skew_ps  worst lane  lane_skew_ps
   func   ss     clk         5965  86224     476.0     531.3      55.3  g_lane[5]           15.2
   func   ss     ring_clk     206   1840     392.0     436.3      44.3  g_lane[10]           2.2
   func   tt     clk         5965  86224     389.5     430.4      41.0  g_lane[5]            9.3
   func   ff     clk         5965  86224     341.5     378.8      37.3  g_lane[14]           9.1
   func   ff     ring_clk     206   1840     294.4     321.0      26.6  g_lane[14]           2.0

   mode   corner check     wns_ps      tns_ps unannotated
   func   ss     setup       38.0         0.0           0
   func   ss     hold        25.6         0.0           0
   func   ff     hold         9.7         0.0           0
   shift  ff     hold         9.7         0.0           0
     func ss setup  132.8  u_broadcast.eval_data[1630] -> g_lane[7].u_lane/request_data[139]
     func ff hold    27.7  g_lane[15].u_lane/u_ring.ring_out_data[6] -> u_ring.ring_out_data[6]

   scan chain 0: 23045 registers, 256 of 256 pattern bits arrived inverted after exactly 23045 clocks
   scan chain 3: 23046 registers, 256 of 256 pattern bits arrived true after exactly 23046 clocks
   scan chain 4: 1023 registers, 256 of 256 pattern bits arrived inverted after exactly 1023 clocks
   xcheck rast_top: 2572 samples of seg_ready, pix_valid, pix_last, scan_out and ring_out_valid, 0 wrong

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Earlier top layout (flow's own extraction)
     - Signed-off layouts (sign-off's parasitics)
   * - clk insertion at SS
     - 595 ps
     - 554.9 ps
     - 531.3 ps
   * - clk skew at SS, block-wide
     - 100 ps
     - 69.7 ps
     - 55.3 ps
   * - clk skew at SS, in a lane
     - 80 ps
     - 15.2 ps
     - 15.2 ps
   * - ring_clk insertion at SS
     - 595 ps
     - 424.7 ps
     - 436.3 ps
   * - SLVT share, lane and top
     - 32%
     - 17.4% and 17.8%
     - 17.4% and 17.2%
   * - flat hold at FF
     - 0
     - +9.7 ps
     - +9.7 ps

The worst flat setup and hold lie inside the lanes and equal the lane's own
figures; across the lane boundaries setup is +132.8 ps at SS and hold +27.7 ps
at FF. Shift mode leaves 13,666 sinks behind clock gates without a clock in the
timer, because the test enable is held at 1, and they are timed in func through
the same tree. Utilization is 59.35% against the plan's 58% (within its
1.5-point tolerance), and every scripted register of the 16 lane instances lies
on its site (0.000 um).
