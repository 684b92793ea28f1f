Namaka-RAST integration notes
=============================

Namaka-RAST is delivered as one hard macro (``rast_top``) that contains sixteen
instances of one hardened lane (``rast_lane``). The GPU places two macros, one
for each display pipe. Each macro takes segment records from its binner and
streams finished 64x32-pixel tiles to its frame writer, and the register ring
loads its coverage profile and clear color.


Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Level
     - Outline
     - Pins
   * - ``rast_top``
     - 1,046.304 x 226.800 um (237,301.7 um2), origin at its lower left
     - signals on M4 (clocks on M6) on the west and east edges, supply pins
       ``VDD`` and ``VSS`` as straps on M7, M8 and M9. The lanes stand in two
       rows of eight north and south of a 96.12 um band, with 8.016 um
       channels
   * - ``rast_lane``
     - 122.688 x 61.020 um (7,486.4 um2)
     - 306 signal pins on M5 along the south edge, supply pins on M6. The top
       places it in R0 (north row) and MX (south row)

.. list-table:: Top pins by edge
   :header-rows: 1
   :widths: 30 10 12 48

   * - Pins
     - Edge
     - Layer
     - Span (y, um)
   * - ``seg_valid``, ``seg_data[127:0]``, ``seg_ready``
     - west
     - M4
     - 85.2 to 145.3
   * - ``ring_in_valid``, ``ring_in_data[31:0]``
     - west
     - M4
     - 145.7 to 160.5
   * - ``ring_out_valid``, ``ring_out_data[31:0]``
     - west
     - M4
     - 66.3 to 79.2
   * - ``clk``, ``ring_clk``
     - west
     - M6
     - 113.4 and 112.4
   * - ``rst_n``, ``ring_rst_n``
     - west
     - M4
     - 114.4 and 111.4
   * - ``scan_in[5:0]``, ``scan_out[5:0]``, ``scan_en``, ``test_mode``
     - west
     - M4
     - 79.5 to 84.8
   * - ``pix_valid``, ``pix_data[127:0]``, ``pix_last``, ``pix_ready``
     - east
     - M4
     - 83.4 to 143.4

Every signal pin of the top is 0.024 um wide on its track and ends at the die
edge. The figures are from the release layout's LEF (``make views-top``).


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - Input
     - Requirement
     - Notes
   * - ``clk``
     - 1.125 GHz in func, 100 MHz in shift
     - insertion delay at most 595 ps to every sink, skew 100 ps block-wide
   * - ``ring_clk``
     - 250 MHz in func, 100 MHz in shift. In func mode its period must be
       longer than the ``clk`` period and at most eight ``clk`` periods.
     - asynchronous to ``clk``, same insertion and skew limits
   * - ``rst_n``
     - low for at least 8 ``clk`` cycles and 3 ``ring_clk`` cycles, 12.0 ns at
       the nominal clocks
     - asynchronous, active low, resets the core domain
   * - ``ring_rst_n``
     - low for at least 8 ``ring_clk`` cycles and 3 ``clk`` cycles, 32.0 ns at
       the nominal clocks
     - asynchronous, active low, resets the ring domain

The minimum lengths are derived in the specification's reset section. Both
clocks must run while either reset is low, because each reset is also carried
into the other domain. In func mode ``clk`` runs continuously, and ``ring_clk``
may be stopped only while no word is in the ring. At power-up both resets are
held low together, each for at least its minimum length, and the core acts on
no power-up state of the ring. The profile registers are undefined until they
are written over the ring. After ``ring_rst_n`` rises, a word offered at one of the
first five rising edges of ``ring_clk`` at which ``ring_rst_n`` is high is
dropped by every node, and the first word taken from the sixth edge on is a
header.

``test_mode`` and ``scan_en`` are 0 in func and 1 in shift, and are held static
within a mode. In shift mode the resets have no effect.

A core reset alone discards every record taken and the tile being streamed. The
binner must start again at a tile boundary, and the frame writer must drop a
tile whose ``pix_valid`` fell before ``pix_last`` was taken. A core reset also
returns the clear color to 0, so it must be written again.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Insertion delay is counted from the clock pin of ``rast_top`` to every sink:
the top's registers, the memories' clock pins and every register of every lane
through the lane's own tree. It is the late arrival of the rising edge with the
5% late derate, from the flat timing run of the routed top and its sixteen
lanes on sign-off's parasitics in the release run (``make signoff-own``).

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 16 16 28

   * - Clock
     - Corner
     - Earliest sink (ps)
     - Insertion (ps)
     - Skew (ps)
     - Worst skew within a lane (ps)
   * - ``clk``
     - SS
     - 467.1
     - 540.8
     - 73.7
     - 17.9
   * - ``clk``
     - TT
     - 378.6
     - 434.5
     - 55.9
     - 10.4
   * - ``clk``
     - FF
     - 330.7
     - 383.8
     - 53.0
     - 8.0
   * - ``ring_clk``
     - SS
     - 397.4
     - 442.0
     - 44.7
     - 2.6
   * - ``ring_clk``
     - TT
     - 332.0
     - 362.6
     - 30.6
     - 2.2
   * - ``ring_clk``
     - FF
     - 300.0
     - 322.0
     - 22.0
     - 2.1

The limits are 595 ps of insertion, 100 ps of skew block-wide and 80 ps within
a lane. Sign-off measured the clock's arrival at the port registers in the
release run as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 14 26 44

   * - Clock
     - Corner
     - Mean arrival (ps)
     - Skew among the port registers (ps)
   * - ``clk``
     - SS
     - 459.4
     - 8.9 (264 registers)
   * - ``clk``
     - TT
     - 375.8
     - 7.7
   * - ``clk``
     - FF
     - 331.9
     - 7.5
   * - ``ring_clk``
     - SS
     - 405.4
     - 2.4 (66 registers)
   * - ``ring_clk``
     - TT
     - 334.6
     - 2.5
   * - ``ring_clk``
     - FF
     - 298.5
     - 2.8

The binner's launch and the frame writer's capture registers are matched to
the macro when their clock arrives at these figures. A chip timing run with the
views needs no such figure, because the views carry each port's clock latency
inside its setup, hold and clock-to-output arcs. The views also give the
clock tree's earliest and latest arrival at the top's own sinks and lane clock
pins (``min_clock_tree_path`` and ``max_clock_tree_path``).


Port timing budgets
-------------------

Budgets are counted from the mean clock arrival at the port registers. The
inside figure is the period less the outside delay and the setup uncertainty
(25 ps on ``clk``, 100 ps on ``ring_clk``). The minimum outside delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 30

   * - Ports
     - Clock
     - Outside
     - Inside
   * - ``seg_valid``, ``seg_data``, ``seg_ready``
     - ``clk``
     - 445 ps
     - 419 ps
   * - ``pix_valid``, ``pix_data``, ``pix_last``
     - ``clk``
     - 400 ps
     - 464 ps
   * - ``pix_ready``
     - ``clk``
     - 400 ps
     - 464 ps, to the load enable of the output register and the skid
       pointers, about 133 flops
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 1.6 ns
     - 2.3 ns
   * - other ports
     - own clock
     - 50% of the period
     - 50% less the uncertainty

Every port except ``pix_ready`` has a register within 100 um of its pin with no
logic ahead of it. The ports are timed with a BUFx4 driver on inputs and a 5 fF
load on outputs.


Power
-----

The supply nets are ``VDD`` and ``VSS``. The top's supply pins are on its M9
mesh, which is fed at the SoC bump pads. Each lane's supply pins are on M6 and
are joined by the top's M7 straps. Static IR drop is limited to 3% of the
rail, split as 2.5% for the top from the bump pads and 0.5% for a lane from its
own pins. The top's grid and its IR analysis assume the bumps below, and the
SoC's bump map must give at least this supply.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bump figure
     - Value (assumed)
   * - bump pad
     - 16 um square
   * - arrangement
     - checkerboard of VDD and VSS on a 25 um grid, so 50 um between bumps of
       one rail
   * - bumps over the die
     - 378
   * - sources in the IR analysis
     - 1,134 points on M9, three for each bump

In the release run sign-off measured a drop of 2.04% on ``VDD`` and
1.84% on ``VSS`` at the top and 0.438% and 0.496% in a lane, so
the two levels take at most 2.53% of the 3%. The power that the analysis spreads
over the grid is the estimate given under Estimates.


Programming the ring
--------------------

The profile and the clear color can be written only under the render hold. A
write is complete when its answer at ``ring_out`` has taken set and refused
and blocked clear.

1. Write CONTROL (node 16, address 0) with bit 0 set.
2. Read STATUS (node 16, address 2) until bit 0 (stopped) is 1 and bit 1
   (core in reset) is 0.
3. Write the 32 profile registers to node 31 (addresses 0 to 31) and, if
   needed, CLEAR_COLOR (node 16, address 1). Send a write again while its
   answer comes back refused. An answer with blocked set means that the hold
   was lost or the core was reset, and the sequence starts again at step 1.
4. Write CONTROL with bit 0 clear. Send it again while its answer comes back
   refused.

A write to CONTROL whose data word enters ``ring_in`` more than 32 ring cycles
after its header is refused with no effect and must be sent again. Other writes
may have any gap between header and data word. Sending each packet after the
previous answer has come back avoids most refusals, since a node's handshake closes within a few ring
cycles. A ring reset clears the hold, so a sequence cut by one starts again at
step 1 and rewrites the whole profile. A profile takes effect from the first
path that starts after the hold is released. A clear color takes effect from
the next tile that has no composited path when the hold is released.


Links
-----

The segment link and the pixel link are valid/ready links whose rules are
given in the interface specification. For the binner, ``seg_ready`` comes
from a flop, may fall between the two beats of a record, and is low during a
core reset and the clear fill that follows it. One record takes two beats, so
the link carries at most one record every two cycles.

For the frame writer, ``pix_ready`` may be raised before or after
``pix_valid``, and the first beat of a tile is offered without it. A tile is 512
beats in raster order with ``pix_last`` on the last one. With ``pix_ready`` held
high a tile takes 543 cycles from its first beat to its last, because the
stream idles one cycle at each row end.


Scan
----

The macro has six scan chains, each from ``scan_in[c]`` to ``scan_out[c]``.
Shift is taken with ``test_mode`` and ``scan_en`` at 1 and both clocks at
100 MHz or slower. A capture edge is taken with ``scan_en`` at 0 and
``test_mode`` still at 1, and the reset inputs have no effect while
``test_mode`` is 1. A chain of odd length delivers its input inverted, and a
chain of even length delivers it true. The chains are stitched by location,
and their order is given by the hand-off netlist.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 58

   * - Chain
     - Clock
     - Registers
     - Contents
   * - 0 to 2
     - ``clk``
     - 23,045 each
     - the core chains of four lanes each (lanes 4c to 4c + 3), then a quarter
       of the top's own core flops
   * - 3
     - ``clk``
     - 23,046
     - as chains 0 to 2, for lanes 12 to 15
   * - 4
     - ``ring_clk``
     - 1,025
     - the ring chains of lanes 0 to 7, then half of the top's ring flops
   * - 5
     - ``ring_clk``
     - 1,024
     - the ring chains of lanes 8 to 15, then the other half

A lane holds two core chains of 2,695 and 2,694 registers and a ring chain of 115. The lengths are those that the
scan shift simulation of the release run measured on the routed netlists
(``make signoff-own``), by shifting a pattern through each chain.


Release 1.1
-----------

Release 1.1 is release 1.0 with one ECO on the routed top. It adds STATUS bit 3
(drained), which tells a driver that the block has stopped under the hold and
that the last tile has left through the pixel link. The lane, the pins, the
outline, the power grid, the clock tree and the placement of every released cell
are unchanged. The figures of this section come from the release 1.1
run (``make signoff`` on a clean checkout, run release11 in the run records),
whose rebuilt release 1.0 gave every figure of the release run quoted in the
sections above.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Change from release 1.0
   * - register map
     - STATUS bit 3 (drained), specified in the interface specification under
       STATUS in release 1.1. Bits 31:4 read 0. A driver of release 1.0 that
       masks bits 31:3 is unaffected
   * - programming
     - step 3 of the sequence above may wait for bit 3 before writing
       CLEAR_COLOR. A CLEAR_COLOR write sent while bit 3 reads high is taken
       unless the handshake of an earlier CLEAR_COLOR write is still open
   * - ports and pins
     - none. The LEF of release 1.1 is byte for byte that of release 1.0
   * - netlist
     - 118 cells of the change (115 gates and 3 registers), 50 buffers of its
       repair, and 6 gates of the old STATUS read path removed. The three new
       registers are plain flops outside the scan chains, so the chains and
       their lengths are those of release 1.0
   * - timing model
     - the same pins, arcs and constraints, written again from the ECO's
       layout. The drained logic reads the register behind ``pix_valid`` and
       the buffered ``test_mode``, so ``pix_valid``'s clock-to-output is up to
       8.8 ps later at SS (5.4 ps at TT, 4.1 ps at FF) and ``test_mode``'s
       setup up to 6.0 ps larger. Every other arc moves by less, as measured
       at the hand-off checks' points (run eco1)
   * - GDS, SPEF, SDC
     - written again from the ECO's layout. The SDC is the same constraints
       file, so only the written-out port budgets can differ
   * - lane
     - none. Release 1.1 uses release 1.0's lane views

``make signoff`` builds release 1.0, then the ECO on release 1.0's routed top,
and writes release 1.1's views to ``build/handoff/1.1`` (``make eco1-handoff``).
The new registers are left out of the scan chains because stitching them in
would rewire released scan connections between released flops and change the
published chain lengths. Their logic is tested through STATUS in functional
test.


Release 1.2
-----------

Release 1.2 is release 1.1 with leakage recovered by a threshold swap (ECO 2)
on both levels. Cells of the lane and of the top's own logic moved to a higher
threshold (SLVT to LVT or RVT, LVT to RVT) where their paths kept their slack.
Every cell keeps its place, pins and wires, and the register map, the
programming sequence, the ports and pins, the outline, the power grid, the
clock tree's cells and the scan chains are those of release 1.1. The figures
of this section come from the ECO's sign-off runs and checks (run eco2 in the
run records), and the release 1.2 run (``make signoff`` on a clean checkout,
run release12) gave every one of them again.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Change from release 1.1
   * - register map, programming
     - none
   * - ports and pins
     - none. The LEF of both levels is byte for byte that of release 1.1
   * - netlist
     - the same cells and connections. 8,977 of the lane's 31,979 cells
       and 5,636 of the top's 32,699 changed threshold, which their names
       show (``_ASAP7_75t_R``, ``_L``, ``_SL``). SLVT is now 4.62% of the
       lane's cells (20.14%) and 2.38% of the top's (11.57%)
   * - timing model
     - the same pins, arcs and constraints, written again from the swapped
       layouts. At the hand-off checks' table points, the lane's clock-to-output
       arcs are up to 38.3 ps later at SS (21.2 ps at TT, 11.5 ps at FF, on
       ``ring_out_data``), its setup arcs up to 97.7 ps larger at SS (on
       ``scan_en``) and its hold arcs up to 37.9 ps smaller. The top's
       clock-to-output arcs are up to 50.7 ps later at SS (27.7 ps at TT,
       15.0 ps at FF, on ``pix_data``), its setup arcs up to 97.3 ps larger
       (on ``scan_en``) and its hold arcs up to 39.2 ps smaller. The insertion
       arcs move by less than 0.2 ps. Each level still meets its port budgets
       at sign-off (``scripts/view_diff.py`` gives the arc by arc change)
   * - leakage and power
     - leakage at TT: lane 0.0376 mW (0.0973 mW in release 1.1), top 1.053 mW
       (1.0926 mW, of which 1.031 mW is the memories' typical view, which no
       swap changes). Power at TT on the workload: lane 10.65 mW (10.85), top
       259.39 mW (262.66). The block's leakage at the slow corner, 16 lanes and
       the top, is 5.89 mW (11.90 mW in release 1.1)
   * - GDS, SPEF, SDC
     - written again from the swapped layouts. The threshold layers change
       inside the cells' outlines only
   * - lane
     - release 1.2's own lane views, which the top of release 1.2 is timed
       and signed off with

``make eco2-handoff`` writes release 1.2's views to ``build/handoff/1.2``,
with a ``SHA256SUMS`` file. The files of the release 1.2 run are listed with
their SHA-256 in its record.


Release 1.3
-----------

Release 1.3 is release 1.2 with two mends of the ring's write handshake at
reset (ECO 3) on both levels. A lane write that the ring answers taken is made
even when the lane sees a core reset between its header and its data word, and
at power-up the core acts on no power-up state of the ring nodes. The ports and
pins, the outline, the power grid, the clock tree's cells, the scan chains and
the minimum reset lengths are those of release 1.2. The figures of this section
come from the release 1.3 declaring run (``make signoff`` on a clean checkout
of the release commit, run release13-declare).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Change from release 1.2
   * - register map, programming
     - none. The outcomes of a lane write across ``rst_n`` and the
       handshake's timing around a core reset are those of the interface
       specification (Write handshake, Where requests meet)
   * - resets
     - the same minimum lengths, which also hold at power-up. The core sees
       the render hold as clear while it sees the ring reset
   * - ports and pins
     - none. The LEF of both levels is byte for byte that of release 1.2
   * - netlist
     - each lane's ring node has 9 new cells in place of 2, and the top's
       reset crossing and hold synchronizer 3 new gates and 6 buffers in place
       of one gate. Every other cell keeps its place and master
   * - timing model
     - the same pins, arcs and constraints, written again from the ECO's
       layouts. At the table points of ``scripts/view_diff.py`` the lane's
       arcs move by at most 2.1 ps (setup on ``test_mode``) and the top's
       clock-to-output arcs by at most 5.8 ps (``scan_out[1]`` at SS). The
       top's setup arc on ``test_mode``, a static input, is 31.9 ps larger at
       SS
   * - GDS, SPEF, SDC
     - written again from the ECO's layouts
   * - lane
     - release 1.3's own lane views, which the top of release 1.3 is timed
       and signed off with

``make eco3-handoff`` writes release 1.3's views to ``build/handoff/1.3``,
with a ``SHA256SUMS`` file, and ``make signoff`` writes them too. The files
of the release 1.3 run are listed with their SHA-256 in its record.


Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - View
     - Levels
     - Notes
   * - GDS
     - top, lane
     - the top's GDS contains the lane as its own cell
   * - LEF
     - top, lane
     - abstract with signal pins, supply pins and routing obstructions. The top
       routes signals on M2 to M7 and uses M8 and M9 for its supply mesh
   * - Liberty
     - top, lane
     - timing models at SS (0.63 V, 100 C), TT and FF for the func mode, each
       written in a session with that corner alone and from constraints without
       driving cells. Paths through the SRAM macros rest on typical-only macro
       views with a 10% derate, so those figures are estimates. A timing model
       leaves out exceptions with ``-through`` or ``-to``, which end at the
       synchronizers and the scan ports, so it is tighter there than the
       constraints
   * - netlist
     - top, lane
     - Verilog, with scan flops and chains stitched, without tap and filler
       cells
   * - SPEF
     - top, lane
     - parasitics of the routed layout, extracted by OpenROAD with the kit's
       rules, one set for every corner
   * - SDC
     - top, lane
     - one file for each level and mode (func, shift), written out by the timer
       from the project's constraints, with each port budget counted from the
       port register that the built tree gives and the mode's case analysis
       applied
   * - model
     -
     - the Python package ``rast_model``, which defines the arithmetic and the
       tile output

The views of the current release, 1.3, are those that ``make eco3-handoff``
writes to ``build/handoff/1.3`` (see Release 1.3). ``make handoff`` writes
release 1.0's views to ``build/handoff/rast_lane`` and
``build/handoff/rast_top``, with a ``SHA256SUMS`` file, and leaves the later
releases' folders below ``build/handoff`` as they are. The Liberty models give
the latest and earliest clock arrival over all the block's register clock
pins, so the SoC clock tree can be balanced to them.

Checking the views
~~~~~~~~~~~~~~~~~~

``make handoff-checks`` compares the views of both levels with the layout and
the RTL that they stand for. Sign-off does not judge a block's views against
its layout, so these checks are the project's own. They read the views where
the build writes them, which are the files that ``make handoff`` copies, and
write only to ``build/handoff_checks``. A missing view or corner, a line that
the check cannot read or a timing run that stops fails the check, and ``make
handoff-checks-bad`` gives each check one faulty view that it must fail.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Comparison
   * - Liberty, lane
     - every setup, hold, clock-to-output and clock tree arc of the SS, TT and
       FF views against a timing run (OpenSTA) of the routed lane netlist with
       its SPEF at the same corner
   * - Liberty, top
     - the same arcs of the top's views against a flat timing run of the routed
       top, in which each of the sixteen lane instances has the lane's netlist
       and SPEF
   * - LEF
     - SIZE, ORIGIN and FOREIGN against the DEF's die area, and the name,
       direction, use, layer and rectangles of every pin against the DEF's
       pins. Every rectangle of ``VDD`` and ``VSS`` must lie on a special wire
       of its net
   * - netlist
     - each level's hand-off netlist against its RTL, by the equivalence
       step, with ``scan_en`` held at 0 and ``scan_out`` left out. The top's
       lanes and memories are boxes compared at their pins

The timing run reads the func mode's constraints as the views do, that is
without driving cells, and also without port delays, output loads and the
exceptions that have ``-to`` or ``-through``, which the views leave out. Every
input starts at an ideal clock edge at time 0. For each port and clock the run
takes the following:

- setup: the largest data arrival at a register less the register's clock
  latency, plus its setup time, with the 0.95 and 1.05 derates of the
  constraints
- hold: the largest clock latency less the data arrival, plus the hold time,
  with the same derates
- clock to output: the latest and the earliest arrival at the output, counted
  from the clock edge at its port, without derate
- insertion: the latest and the earliest arrival at any register clock pin,
  without derate

The views carry the derate in their setup and hold arcs alone, because the tool
that reads a view derates its delay arcs itself. Each arc of the view is looked
up at the same point, with the output pin's own capacitance added to the load
as a reading tool adds it. The points lie on the indices of the views' tables.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Output load
     - Clock slew / data slew
   * - lane
     - 2.88 fF
     - 20/20 ps, 80/80 ps
   * - lane
     - 46.08 fF
     - 5/160 ps
   * - top
     - 11.52 fF
     - 40/40 ps, 80/80 ps

Each load is timed in a session of its own, because the timer reduces a net's
parasitics once, with the load of that moment.

An arc passes where the view and the timing run agree within 10 ps or 1% of the
run's value, whichever is larger. The views are written by the router's own
timer and checked with OpenSTA, so the limit must hold the difference between
the two timers. On the current build the lane agrees within 2 ps at every
corner, and the top within 3 ps except for the hold arcs of ``pix_ready``,
which the view gives 7.3 ps larger at SS (4.7 ps at TT, 3.3 ps at FF). The
AO332 gates on those paths have an arc for each state of their side inputs
besides a default one, and the two timers take different ones (26.4 ps against
33.2 ps for one gate's early delay at SS). The limit lies above these
differences and well below the faults that the check must find, such as a
driving cell counted into every arc (about 25 ps), a view written with another
corner loaded (the lane's clock-to-output is 325 ps at SS and 177 ps at FF) or
one arc moved by 50 ps.

The top's netlist (``make handoff-equiv-top``) is proved in two steps. The
RTL is proved equal to a synthesis of the same RTL, and that synthesized
netlist equal to the hand-off netlist, register by register. A single proof of
the RTL against the hand-off netlist ends with no answer, because the clock
tree copies the composite pipeline gate into three more columns and no register
behind the copies is paired. Every register of the hand-off netlist must keep
the name that synthesis gives it, because the second step pairs registers by
name. On the release build the check took 28 s.
Another netlist and RTL, such as an ECO's, are given with ``make
handoff-equiv-top HANDOFF_TOP_NETLIST=... HANDOFF_TOP_RTL=...
HANDOFF_TOP_EQUIV_DIR=...``. ``tools/README.rst`` lists the attempts and
their figures.


Python model
------------

The package ``rast_model`` in ``model/`` defines the block's arithmetic and the
tiles that it streams, and the block is bit-exact against it. It needs Python
3.8 or newer and no other package. From the root of a checkout it is installed
into a virtual environment as follows::

    python3 -m venv /tmp/rast
    /tmp/rast/bin/pip install ./model

The install leaves ``model/rast_model.egg-info`` in the checkout, which can be
deleted. The model's own tests need pytest::

    /tmp/rast/bin/pip install pytest
    /tmp/rast/bin/python -m pytest model/tests

``rast-model tiles CASE`` prints the pixel link beats that the block streams
for a case folder holding ``beats.hex``, ``profile.hex`` and ``clear.hex``,
whose formats are given in ``tests/cases/README.rst``. It prints one beat a
line as 32 hexadecimal digits, 512 lines a tile, with the first pixel of the
beat in bits 31:0. ``rast-model trace CASE LINE`` prints the steps of one
request of a lane case. Both commands also run as ``python -m rast_model``.

From Python, ``make_segment`` builds a segment record from control points in
tile pixels, ``record_beats`` gives its two segment link beats (bits 127:0
first) and ``render`` gives the tiles of a list of records in link order:

.. code-block:: python

    from rast_model.profile import profile_registers, ramp_profile
    from rast_model.record import make_segment
    from rast_model.tile import render
    from rast_model.vectors import record_beats

    registers = profile_registers(ramp_profile())
    segment = make_segment([(3.0, 4.0), (40.0, 20.0)], 1.5, 0xFF0000FF,
                           quad=0, path_end=1, tile_end=1)
    beats = record_beats(segment)
    tiles = render([segment], registers, 0xFF302010)

``registers`` maps each profile register address (0 to 31) to the word that is
written to node 31, and the last argument of ``render`` is CLEAR_COLOR. To
compare the block with the model, the SoC testbench programs the ring with the
same registers and clear color, sends the same beats on the segment link and
writes each beat that the pixel link takes (``pix_valid`` and ``pix_ready``
high) as one line of 32 hexadecimal digits. The file must equal the model's
output line for line, and ``pix_last`` must be high on every 512th beat.


Estimates
---------

The memories have typical-only timing views and no power model beyond the
stated 6 mW for each 256x128 macro and 3 mW for each 128x64 macro. Their paths
carry a 10% derate at every corner, and the power figure, the IR drop and the
timing of every path into or out of a memory are estimates on those views. The
top's power, 262.6 mW at TT in the release run, is 246.9 mW of memories and lane
workloads and 15.7 mW of the top's own logic and clock. Sign-off's DRC runs on a
fifth of the top's windows in each draw, and the release layout was drawn three
times.
