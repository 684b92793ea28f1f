Namaka-RAST integration notes
=============================

Namaka-RAST is delivered as one hard macro (``rast_top``) that contains sixteen
instances of one hardened lane (``rast_lane``). The GPU places two macros, one
for each display pipe. Each macro takes segment records from its binner and
streams finished 64x32-pixel tiles to its frame writer, and the register ring
loads its coverage profile and clear color.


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

``make handoff`` builds every level from a clean checkout to GDS and writes the
views to ``build/handoff/rast_lane`` and ``build/handoff/rast_top``, with a
``SHA256SUMS`` file. The Liberty models give the clock insertion delay to the
port registers, so the SoC clock tree can be balanced to it.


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
     - 250 MHz in func, 100 MHz in shift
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
into the other domain. At power-up both resets are held low together, and the
profile registers are undefined until they are written over the ring. After
``ring_rst_n`` rises, the ring controller must not offer a word before the
sixth rising edge of ``ring_clk`` at which ``ring_rst_n`` is high.

``test_mode`` and ``scan_en`` are 0 in func and 1 in shift, and are held static
within a mode. In shift mode the resets have no effect.

A core reset alone discards every record taken and the tile being streamed. The
binner must start again at a tile boundary, and the frame writer must drop a
tile whose ``pix_valid`` fell before ``pix_last`` was taken. A core reset also
returns the clear color to 0, so it must be written again.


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

The power estimate is about 215 mW at TT and 1.125 GHz, given with its parts in
the specification.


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
   was lost, and the sequence starts again at step 1.
4. Write CONTROL with bit 0 clear. Send it again while its answer comes back
   refused.

The data word of a write to node 16 must follow its header into ``ring_in``
within 32 ring cycles. Sending each packet after the previous answer has come
back avoids most refusals, since a node's handshake closes within a few ring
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
high a tile takes 543 cycles, because the stream idles one cycle at each row
end.
