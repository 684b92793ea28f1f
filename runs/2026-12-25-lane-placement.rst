Lane placement
==============

``make check-lane`` took the lane from synthesis through the floorplan, scan
flop swap, slice columns, first global placement, scan stitching and detailed
placement in about a minute at four threads.

.. code-block:: text

   setup_wns_ps 33.9   setup_tns_ps 0.0   hold_wns_ps 8.7
   slice registers 3718 of 5504 flip-flops (67.6%): u_step 2420, u_point 207, u_cordic 1091
   largest distance from a site 0.000 um
   placed utilization, scan, buffers and taps in, 68.49%
   chain scan_in[0] to scan_out[0]: 2695 registers on clk, inverting at each
   chain scan_in[2] to scan_out[2]: 115 registers on ring_clk, inverting at each
   slvt_pct 18.5

The worst paths are the step unit's first multiply-add (``u2 = u3 t + k1``,
826 ps of the 835 ps available before repair), the quadratic-or-capsule select
at the point unit's input, which fans out to about 130 mux bits, and the
profile's slope multiply. All meet on ideal clocks, and they decide timing once
the clock tree is built.

With threshold swaps allowed, repair reached +63.6 ps but raised the SLVT share
to 33.1%, over the 32% limit, so placement repairs without swaps.

.. image:: rast_lane_registers.png

The picture shows the registers only. The step unit's loop is folded
1, 7, 2, 6, 3, 5, 4 in the west half, and the CORDIC columns fill the east half.

Not run: clock tree, routing and sign-off timing.
