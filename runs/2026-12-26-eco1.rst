ECO 1: STATUS bit 3 (drained) on the released top
=================================================

ECO 1 adds STATUS bit 3 (drained) to release 1.0 without a new layout. The RTL
change is ``eco/eco1/rtl.patch`` and the bench change ``eco/eco1/tb.patch``;
``make eco1-sources`` applies both to a copy of ``rtl/`` and ``tb/`` in
``build/eco1/src``, and the released files stay as they are. The layout stages
start from the released top's routed database (``build/rast_top/10_route.odb``)
and end with its own sign-off configuration, ``signoff/rast_top_eco1.toml``,
which includes the same locked limits as ``rast_top``.

The change
----------

The dispatcher forms the drained state in one new register
(``u_dispatch.drained``), one ``clk`` cycle after the dispatcher has been
stopped for a cycle with nothing compositing, streaming or filling, no request
waiting and the pixel output empty (``pix_valid`` low, skid buffer empty, no
read in flight). It reaches the ring domain through a new two-flop synchronizer
(``u_ring.u_drained_sync``) behind ``rast_sync``, and the STATUS read path
(``u_ring.chain_out_data[3]``) returns it ANDed with the ring side's hold,
stopped view, release and reset state and its synchronized fill bit.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - What it does
   * - ``eco1-synth``
     - synthesizes the patched RTL with the released top's synthesis script
       and constraints. The result, ``build/eco1/synth.v``, is the reference
       of sign-off's equiv check
   * - ``eco1-cones``
     - ``scripts/eco_cones.py`` compares the register names of the released
       and the new netlist. It takes the new registers and every register
       whose fan-in cone reads one, and writes the edits that copy their
       cones from the new netlist into the database (register names match,
       gate and net names do not)
   * - ``eco1-layout``
     - ``flow/eco/layout.tcl`` applies the edits to the released routed
       database, removes the old cone gates that fed only the changed
       register, places each new cell at the mean of its neighbours, clocks
       each new register from the leaf net of the nearest released register
       of its clock, and legalizes with every released cell held (FIRM). The
       released cells and the untouched nets are then dont_touch while
       repair runs on the new logic (slew and load on placed wires, setup and
       hold on global routes). The new nets keep to M2 to M5, the released
       nets that gained pins keep their wires, and the router adds what is
       missing
   * - ``eco1-final``, ``eco1-gds``, ``eco1-views``
     - the released top's own final, stream, view, abstract and constraint
       scripts, run on ``build/eco1``

What was held
-------------

Sign-off's ``[frozen]`` table starts from the released routed top
(``build/rast_top/final.def``) and keeps the ports, pin shapes, pin order,
outline, placement and clock tree. It excepts, with the reason written beside
them, the six gates of the old read path of ``u_ring.chain_out_data[3]`` that
the ECO removes (placement) and the three new registers (clock tree). Of the
layers, only the supply mesh (M8, M9, V7, V8) is held. A trial that held M1 to
M7 as well failed on every signal layer.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layer changes in the trial
     - new nets on any layer
     - new nets kept to M2 to M5
   * - M1 and V1
     - 303
     - 319
   * - M2, V2
     - 309, 301
     - 353, 338
   * - M3, V3
     - 302, 176
     - 349, 197
   * - M4, V4
     - 177, 85
     - 212, 104
   * - M5, V5
     - 88, 59
     - 105, 28
   * - M6, V6
     - 59, 30
     - 29, 7
   * - M7
     - 30
     - 7
   * - nets rerouted
     - 314
     - 380

Keeping the new nets below M6 halved the changes on M6 and M7, but did not end
them. The remaining ones lie on released nets near the new cells, which the
router moves aside to reach the new pins. Holding M6 and M7 would need the
released wires to be taken out of the router's reach, and the flow has no such
step. The ECO keeps the new nets to M2 to M5.

Goals
-----

The patch synthesizes to 118 cells (115 gates and the 3 new registers) on 248
nets, counted by ``eco1-cones`` (``build/eco1/reports/eco_registers.tsv``). The
configuration's goals allow one repair buffer for each of those cells and one
net moved aside for each of those nets: ``cells_moved`` 0, ``cells_added`` at
most 236, ``nets_rerouted`` at most 496.

What failed on the way
----------------------

- Every release 1.0 bench run failed on the patched design, at its first STATUS
  read: ``STATUS read 0000000d has reserved bits set``. The bench patch reads
  STATUS as release 1.1 defines it and checks bit 3 on every read.
- The first way of finding the changed registers compared each register's
  fan-in, gate by gate, between the released and the new synthesis. It found
  2,513 registers and 9,802 gates, because synthesis of the patched RTL
  restructures logic far from the change (20,946 cells against 20,447). The
  cones are now taken for the new registers and the registers that read them
  (4 registers, 115 gates), and sign-off's equiv check shows that nothing else
  changed.
- The first repair ran setup on placement estimates of the whole top, which
  read released paths up to 153 ps short at the color buffer's inputs (the
  routed top meets them), and spent 59 buffers and 150 resizes on the new
  logic for them. Setup and hold repair now run on global routes, where those
  paths meet.
- A partial sign-off read an older stream of the ECO and failed LVS
  (``4357 wires, vias or pins of the database are missing from the GDS``).
  ``make eco1-gds`` had not been asked for after the layout changed. The
  whole run below reads the stream of the final layout.
- The bench merged with the new checks of release 1.0's ring run failed one
  exact STATUS comparison (``STATUS after a second hold set reads 0000000d,
  00000005 expected``). The patch leaves bit 3 of such reads to the drained
  checks, which judge every STATUS read.
- A ``make -n signoff`` ran the recipe's lines, because they name make, and
  started the released lane's and top's sign-off again into their own folders.
  The lane's run passed on the same layout. The top's was stopped during DRC,
  so ``build/signoff/rast_top`` no longer holds the release's report. The
  release's figures stand in ``runs/signoff.csv`` and its record.

Tests of the change
-------------------

The bench patch reads STATUS as release 1.1 defines it: bits 31:4 must read 0,
and every STATUS read is judged for bit 3 against the hold, stopped, the core
reset and its clear fill, the beats held at the pixel link and the releases
seen at the ports. Sign-off allows twelve bench runs and release 1.0 has twelve,
so each new run follows a release 1.0 run in the same simulation
(``+then=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Outcome checked at the ring port
   * - +test=pixlink +then=drained_pixlink
     - ``pix_ready`` low for 3,000 cycles, then beats 509 to 511 taken one at a
       time: bit 3 low until the last beat is taken, high after it
   * - +test=reset_core +then=drained_fill
     - ``rst_n`` under the hold: bit 3 low through the reset and the clear
       fill, high after the fill
   * - +test=random +seed=1 +then=drained_clear
     - STATUS read and CLEAR_COLOR write pairs back to back, after a fill and
       after a refill: the write behind the first read with bit 3 high is
       taken, and the next tile is bit-exact with that color
   * - +test=random +seed=2 +then=drained_release
     - a taken release takes bit 3 low from the reads behind its data word. A
       refused release gives it back behind its header. CLEAR_COLOR and
       profile writes with bit 3 high leave it high
   * - +test=reset_ring +then=drained_resets
     - ``rst_n`` alone and ``ring_rst_n`` alone in mid-stream under the hold
   * - +test=reset_min +seed=1 +then=drained_first
     - a STATUS read in the first ring cycle after each reset, alone and
       together

Each new run failed on a copy of the patched RTL with one fault put in: drained
not waiting for the pixel output, bit 3 blind to the fill on both sides, the
CLEAR_COLOR refusal seeing the fill three ring cycles longer than bit 3, the
release term dropped, drained blind to the stream, and bit 3 latched until a
release. A fault that dropped only the fill terms was caught by no run, because
the back end's busy state already covers the fill. Every release 1.0 run
passes on the patched design, bit-exact, with the capsule and quadratic rates
at 100.04% and 100.10% of peak. The model does not hold the top's registers (it
converts an unscaled profile into the lanes' register words), so it needed no
change.

Release 1.1's views
-------------------

``make eco1-views`` wrote the top's Liberty at SS, TT and FF (each corner in a
session of its own, from constraints without driving cells), the abstract and
the written-out constraints of both modes from the ECO's layout. The abstract is
byte for byte release 1.0's ``rast_top.lef``. ``make eco1-handoff-checks`` then
passed on them (41 minutes, beside the sign-off run):

.. code-block:: text

   ss: 1380 arcs in the view, 1380 found by the timing run, at 2 points
   ss     setup                          8.75    10.00  pix_ready fall 80/80/11.52
   rast_top views against the timing run: pass
   rast_lane abstract against its layout: pass
   rast_top abstract against its layout: pass
   equivalence rast_top RTL to synthesis 8 s, exit 0
   equivalence rast_top synthesis to netlist 3 s, exit 0

The hand-off netlist of the ECO'd top is proved equal to the patched RTL, with
the lanes and memories as boxes, in the same two steps as release 1.0's. Against
release 1.0's views at the same points, the largest change is ``pix_valid``'s
late clock-to-output, 8.84 ps at SS, 5.35 ps at TT and 4.06 ps at FF, because
the drained logic adds a load on the net of the register behind ``pix_valid``.
The next is ``test_mode``'s setup, 5.95 ps at SS, 4.05 ps at TT and 2.92 ps at
FF, from the new load behind its port buffer. Both stay inside the ports'
budgets, which sign-off's slack check holds.

Sign-off
--------

The whole sign-off of the ECO'd top ran with the ECO's configuration, after a
first whole run had been stopped by the machine's memory limit at 62 minutes
(all its checks up to DRC had passed):

.. code-block:: text

   signoff run signoff/rast_top_eco1.toml -j 8 --record --out build/signoff/rast_top_eco1
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 254 of 23973 compare points rest on 20000 random cycles
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 104 (control): rast_lane_ring.sv:55: g_lane[0].u_lane.u_ring.test_mode inverted
   PASS  crossings    8 of 8 items passed
   PASS  frozen       11 of 11 items passed
           note: placement: frozen.except allows 6 changes
           note: clock_tree: frozen.except allows 3 changes
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 483 of the die's 2415 windows; --seed draws others
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS rast_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Before and after, release 1.0 from the release run's sign-off and the ECO'd top
from this run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.0 top
     - ECO'd top
   * - cells added, removed, resized, moved
     -
     - 168, 6, 0, 0 (goals: moved 0, added at most 236)
   * - nets rerouted
     -
     - 380 (goal: at most 496)
   * - synthesized cells, registers
     - 20,447, 6,166
     - 20,946, 6,169
   * - placed cells of the top
     - 32,537
     - 32,699
   * - setup, func, SS / TT / FF (ps)
     - +50.9 / +186.8 / +237.4
     - +50.9 / +186.8 / +237.6
   * - hold, func, SS / TT / FF (ps)
     - +31.7 / +22.5 / +9.6
     - +31.7 / +22.5 / +9.6
   * - setup, shift, SS / TT / FF (ns)
     - +3.525 / +3.937 / +4.179
     - +3.525 / +3.937 / +4.179
   * - power at TT (mW, estimate)
     - 262.64
     - 262.66
   * - static IR drop, VDD / VSS
     - 2.04% / 1.84%
     - 2.04% / 1.84%
   * - crossings found
     - 48
     - 49 (the drained synchronizer)
   * - DRC markers outside the stock classes
     - 0
     - 0

The new paths have room (flow extraction of the ECO's final layout, own
timing run): ``u_dispatch.drained`` setup +248.6 ps and hold +153.5 ps at SS,
hold +77.4 ps at FF; the synchronizer's first stage +575.8 ps of its 888.9 ps
maximum delay; ``u_ring.chain_out_data[3]`` hold +167.2 ps at SS and +72.8 ps
at FF.

DRC draws of the ECO'd top
--------------------------

Besides the sign-off's own draw, ``signoff run signoff/rast_top_eco1.toml
--only drc --seed N -j 4 --out build/drc_eco1/seed_N`` passed with seeds 1 to
4. Counted by ``scripts/drc_windows.py build/eco1/final.gds
build/signoff/rast_top_eco1 build/drc_eco1/seed_1 build/drc_eco1/seed_2
build/drc_eco1/seed_3 build/drc_eco1/seed_4 --added build/rast_top/final.def
build/eco1/final.def``:

.. code-block:: text

   run                                      checked  new union drc    verdict  seconds
   build/signoff/rast_top_eco1                  483  483   483 pass   PASS     3984.7
   build/drc_eco1/seed_1                        483  266   749 pass   PARTIAL  4707.5
   build/drc_eco1/seed_2                        483  208   957 pass   PARTIAL  5179.0
   build/drc_eco1/seed_3                        483  151  1108 pass   PARTIAL  3877.0
   build/drc_eco1/seed_4                        483  163  1271 pass   PARTIAL  4094.3
   added cells 168 in 76 windows; checked 65, unchecked 11
   unchecked with added cells: 5,15 6,8 6,13 8,11 18,9 27,9 48,8 69,13 71,13 91,15 97,15
   grid 105 columns x 23 rows, 2415 windows; checked 1271, unchecked 1144

The ``--added`` count takes the logic cells that the ECO placed (fill and
decap are written again by every route and are left out) and the window that
holds each cell's origin. It leaves out the wiring of the 380 rerouted nets,
which crosses further windows. Seeds 2 to 4 ran after the ECO's record above,
beside the release 1.1 run.

Own checks
----------

``make eco1-own-checks`` runs the project's own checks on the ECO's layout with
the patched RTL. They passed. The lane's parasitics are sign-off's. Those of
the ECO'd top are the check's own extraction (OpenROAD with the kit's rules):
the first run started before the ECO's sign-off had finished, and in a second
run the final DEF, written again with the same content after the sign-off,
carried a newer date than sign-off's parasitics, which the check does not read
then.

.. code-block:: text

   mode   corner clock        top  lanes    min_ps insert_ps   skew_ps  worst lane         lane_skew_ps
   func   ss     clk         5966  86224     467.1     540.6      73.5  g_lane[14].u_lane          17.9
   func   ss     ring_clk     211   1840     397.4     442.1      44.7  g_lane[3].u_lane            2.6
   func   tt     clk         5966  86224     378.6     434.3      55.7  g_lane[7].u_lane           10.4
   func   ff     clk         5966  86224     330.8     383.8      53.0  g_lane[1].u_lane            8.0
   func   ss     setup       31.5         0.0           0
   func   ss     hold        24.8         0.0           0
   func   ff     hold         9.6         0.0           0
   rast_top   routed    32699   24210    4707    3782     11.57  build/eco1/final.def
   scan chain 0 to 5: 23045, 23045, 23045, 23046, 1025, 1024 registers, each pattern arrived after exactly that many clocks
   xcheck rast_top: 2572 samples of seg_ready, pix_valid, pix_last, scan_out and ring_out_valid, 0 wrong

The flop count of the top's chains is release 1.0's, since the three new
registers are plain flops outside the chains. Stitching them in would rewire
released scan connections between released flops and change the chain lengths
that the integration notes publish. They are tested through STATUS in
functional test.

Not run in this record
----------------------

- The one-piece ``make signoff`` from a clean checkout, which rebuilds release
  1.0, builds the ECO and writes release 1.1's views. It ran later and passed
  (record release11), and its own checks read sign-off's parasitics of the
  ECO'd top.
- Checks of the rule for a release refused at the entry node or sent with a
  late data word, which was specified after the bench was written. They were
  added later (record bench-checks).
