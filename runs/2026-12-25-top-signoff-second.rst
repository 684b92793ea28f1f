Second whole sign-off run of the top
====================================

The second whole run (``signoff run signoff/rast_top.toml --record``) was made
on the layout of commit e450011 and took 60 minutes at ``-j 8``. It passed 27
checks, DRC, LVS, routing, timing in both modes at every corner and the levels
check among them, and failed two.

.. code-block:: text

   FAIL  crossings    6 of 7 items passed
         fail unlisted/func: 6 crossings with no [[crossing]] entry: scan_in[2] (asynchronous)
         to g_lane[8].u_lane.scan_in[0] (clk), scan_in[5] (asynchronous) to g_lane[8].u_lane.scan_in[2] (ring_clk)
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 2.517 % (at most 2.5), 17.6 mV at u_back.u_accum.u_rows_high.u_macro (560.42, 131.424)
   PASS  slack        36 of 36 items passed
   figures: setup_slack_ns=0.063858 hold_slack_ns=0.011134 power_mw=262.95 wire_length_um=8.9541e+05

Crossings. Once the lane chains came first, each scan input reached the first
lane's scan pin directly. In func mode the scan inputs are timed only by a
bound, so sign-off takes them as asynchronous inputs into the lane's clock
domains. With ``scan_en`` low the lanes never sample them, and they are now
listed as static in func mode with that reason. Sign-off prints such an entry
as listed and not verified. ``--only crossings`` then passed 8 of 8.

IR drop. Sign-off draws each memory's current at the middle of the macro. The
register files are 8.4 um wide, and the memory grid's M5 straps at a 2.7 um
pitch crossed their M4 supply rails with three pairs of vias, so the drop from
the nearest grid node to the macro's middle was about 13 mV on VSS, against
4 mV at the cells beside the macro and 9 to 12 mV at the lanes' pins. The memory
grid's M5 straps now stand at a 1.35 um pitch. An ``--only power,ir`` run on the
rebuilt layout gave:

.. list-table::
   :header-rows: 1

   * - Net
     - Straps at 2.7 um
     - Straps at 1.35 um
   * - VDD
     - 1.98%, 13.8 mV
     - 1.80%, 12.6 mV
   * - VSS
     - 2.52%, 17.6 mV
     - 2.28%, 16.0 mV

The worst point is still the middle of a register file. The rest of the drop
lies in the die's mesh between the bump feed points and the lanes' M6 pins,
where the lanes draw 10.8 mW each. With the lane's own 0.41% the two levels add
to 2.69% against the 3% of the specification. Power is an estimate, since the
memories' power is only what the configuration states (6 mW and 3 mW a macro).
