ECO 3: lane writes across a core reset, and the core at power-up
================================================================

ECO 3 mends two faults of release 1.2 in the ring's write handshake at reset,
on release 1.2's routed lane and top. The RTL change is
``eco/eco3/rtl.patch`` and the bench change ``eco/eco3/tb.patch``, which
``make eco3-sources`` applies after ECO 1's patches to a copy in
``build/eco3/src``. The layout stages start from release 1.2's final
databases (``build/eco2/lane/final.odb``, ``build/eco2/top/11_final.odb``) and
end with their own sign-off configurations, ``signoff/rast_lane_eco3.toml``
and ``signoff/rast_top_eco3.toml``, which include the locked limits.

Faults
------

A lane write answered taken was lost when the lane saw a core reset between
its header and its data word. The ring node decides a write at its header and
raises the request at its data word, and the request flop gave the crossed
core reset priority over the data word. A data word that found the reset seen
never raised the request, so the core side, which writes in reset, never wrote.
Release 1.2 in the top bench (tree with ECO 1's patches only):

.. code-block:: text

   +test=directed +then=lane_write_long_reset    FAIL  every pixel ffffffff, 45454545 expected
   +test=ring +then=lane_write_short_reset       FAIL  lane 15 left at 82828282 in the trials at 118 to 121 ns
   lane +test=reset_handshake                    FAIL  write of address 7 with taken 1, core reset 0 cycles in: cov 216, expected 88

At power-up, with both resets at their minimum lengths, the core leaves reset
(about 15.5 ns) before the ring reset reaches the top's nodes (the seventh ring
edge), and the core side of the clear-color handshake acted on a ring node
still in its power-up state. A word offered at the fifth ring edge became a
CLEAR_COLOR data word, and the core copy took it. The bench cannot set flops, so
the power-up case runs from random start states (``scripts/power_up_starts.py``,
Verilator's random initial values, one start for each seed): release 1.2 failed
from 9 of 4,000 starts (seeds 1067, 1361, 1409, 1819, 1906, 2132, 2442, 2972,
3162), each with background 00ff8040.

The mends
---------

The lane's request flop now gives the data word priority over the crossed core
reset, which still clears the request one ring edge later. While the core side
is in reset the request is a pulse of one ring cycle, which the two-flop
synchronizer sees at more than three ``clk`` edges at the specified periods.
The handshake's timing around a core reset is restated in the interface
specification for such a write.

The core takes the ring reset from the ring reset synchronizer's output, which
is low from the third ring edge, in place of the nodes' registered reset, and
clears the last stage of the render hold's synchronizer while it sees it
(``rast_sync_clear``). With ``rst_n`` held for three ring cycles, the core's
side of the clear-color handshake is idle and the dispatcher's hold is 0 before
the core's first active edge. The minimum reset lengths are unchanged, and the
reset section derives the order.

The top's CLEAR_COLOR request flop has the lane's priority too, but there a
core reset sets the core copy to 0, which supersedes a write decided before
the reset, as the interface specifies. It is left as it is.

Layout
------

``scripts/eco_named_cones.py`` takes the registers that the patch changes by
their RTL names (``u_ring.request`` in the lane, ``u_reset.u_ring_to_core.metastable``
and ``u_ring.u_hold_sync.q`` at the top), and writes the edits that copy their
fan-in cones from the patched synthesis into the database, as ECO 1 did.
``flow/eco/eco3_layout.tcl`` is ECO 1's layout stage for either level,
starting from a final database, whose fill it removes and the level's fill
stage places again.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure (flow)
     - Lane
     - Top
   * - cone gates created, cells swept
     - 9, 2 (``u_ring._228_``, ``u_ring._260_``)
     - 3, 1 (``_36546_``)
   * - cells added, removed, moved, resized
     - 9, 2, 0, 0
     - 9 (3 gates, 6 repair buffers), 1, 0, 0
   * - nets rerouted
     - 19
     - 12 (sign-off counts 17)
   * - layers changed
     - M1 to M6 (M6 on one rerouted net)
     - M1 to M6; M7, M8, M9 and V6 to V8 unchanged
   * - setup at SS, flow's extraction
     - +5.0 ps (release 1.2: +5.0)
     - +45.2 ps (+45.2)
   * - hold at FF, flow's extraction
     - +10.2 ps (+10.2)
     - +14.7 ps (+14.7)
   * - LEF
     - byte for byte release 1.2's
     - byte for byte release 1.2's

The top's first two tries wrote the hold's gate by hand on the synchronizer's
output. The dispatcher's path from the hold then ran through the new gate, and
the enable came from the crossing's register at the west edge of the band:
setup at SS fell to -42.2 ps and, with the gate placed at the hold's first
inverter, to -10.7 ps, on ``u_reset.u_ring_to_core.q`` to
``u_dispatch.comp_paint[9]``. The clear on the synchronizer's last stage puts
the gate between the two stages, where the enable has a whole cycle, and the
dispatcher's paths are as released.

The patch maps ``u_reset.u_ring_to_core.metastable`` as a register with a
synchronous set (its D input is the synchronizer's output ORed with
``test_mode``), so the patched synthesis names it ``$_SDFF_PP1_`` where the
routed top keeps ``$_DFF_P_``. The cone script gives the synthesized register
the database's name, and the hand-off proof's paired step gives the netlist's
register the golden's name (``tools/equiv_job.py``, which prints the rename).

Tests
-----

The bench tests are written from the specification's cases. Each was seen to
fail on a bad input of its own: an expected coverage moved by one
(``lane_write_long_reset``, ``lane_write_short_reset``), the short reset's
sweep moved out of lane 15's window, the CLEAR_COLOR read and the background
expecting 1 (``power_up_word``), and in the lane the written-value check with a
swapped expectation, the busy bound moved by one cycle and the lane RTL with
the request no longer dropped in reset. The power-up runner fails on a bench
failure, a wrong last line, no output, a crash, a time-out and a missing file.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Release 1.2
     - Release 1.3
   * - top, twelve runs
     - 10 pass, 2 fail (above)
     - 12 pass, 28.8 s together
   * - lane, twelve runs
     - 11 pass, ``reset_handshake`` fails
     - 12 pass
   * - power-up starts, seeds 1 to 4,000
     - 9 failed
     - 0 failed

The four-state run (``tb/rast_top_xcheck.sv``) releases ``rst_n`` at 12.0 ns
before ``ring_rst_n`` at 32.0 ns. On release 1.2 it passes on the RTL, the
synthesized netlists and the routed top netlist (scan outputs aside) with the
ring clock at 3.37 + 4k ns and at 3.9 + 4k ns. A probe of the RTL run (not
kept) showed the dispatcher's hold unknown from 16 to 29 ns while the core was
out of reset, which the RTL's if statements took as false. On the mended RTL
the hold is 0 from 14 ns. The four-state check looks at the ports only, so it
does not show this gap on release 1.2; the random starts do.

The lane bench's core-reset window had two of its 30 trials with a core reset
of 11.84 and 11.75 ns, under the 12.0 ns minimum, because ``rst_n`` falls on a
ring edge and the bench counts ``clk`` edges from there. The stimulus was left
as it is.

Sign-off
--------

The sign-off runs, own checks and views are those of the release 1.3 run
(record release13).
