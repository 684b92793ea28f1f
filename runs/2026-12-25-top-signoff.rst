Top sign-off
============

The third whole run was made on the layout with the memory grid's denser M5
straps (commit 58e5782). It was stopped after 18 checks, because one had
failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: pix_ready

Repair at global route had restructured the logic behind ``pix_ready`` and put
a NOR2 on the port's net beside the buffer that ``buffer_ports`` had placed
there. The global-route stage now ends by putting every load of an input
port's net that is not a buffer behind a buffer of its own at the pin. A BUFx4
RVT there left the ``pix_ready`` path to the skid counter +10.8 ps at SS in the
flow's timing; a BUFx8 SLVT left it off the list of worst paths and the flow's
worst setup slack at +43.5 ps.

The fourth whole run (``signoff run signoff/rast_top.toml --record -j 8``) was
made on the layout of commit 875cac9 and recorded its figures in
``signoff.csv``.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 204 s
   PASS  crossings    8 of 8 items passed, 329 s
   PASS  rtl          7 of 7 items passed, 380 s
           note: not a full proof: 254 of 23955 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 605 s
           note: survivor 104 (control): rtl/lane/rast_lane_ring.sv:55: g_lane[0].u_lane.u_ring.test_mode
           inverted in '!test_mode', in the logic of g_lane[0].u_lane.u_ring.ring_down
   PASS  lvs          7 of 7 items passed, 1683 s
   PASS  electrical   13 of 13 items passed, 1876 s
   PASS  slack        36 of 36 items passed, 1877 s
   PASS  drc          3 of 3 items passed, 2521 s
           note: the deck ran on 479 of the die's 2392 windows; --seed draws others
           note: 295865 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 3583 s
   PASS  levels       1 of 1 items passed
   figures: synth_cells=20504 die_area_um2=2.3305e+05 core_area_um2=98412 cell_area_um2=6142.4
     wire_length_um=8.9097e+05 power_mw=262.88 period_ns=0.8889 setup_slack_ns=0.028743
     hold_slack_ns=0.012992 timed_endpoints=35076 exceptions=16 excepted_endpoints=180
   SIGNOFF PASS rast_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Fourth run
   * - setup slack at SS
     - +63.9 ps
     - +28.7 ps (``pix_ready`` to the skid counter)
   * - hold slack at FF
     - +11.1 ps
     - +13.0 ps
   * - static IR drop, VSS
     - 2.52%
     - 2.28% (VDD 1.80%)
   * - failing checks
     - crossings, ir
     - none

The run took 66 minutes at ``-j 8``. Shift mode has +3.22 ns of setup at SS
and the same hold as func, +13.0 ps at FF. The slack check times the lanes by
their Liberty views; the flat timing across the hierarchy is the project's own
check (``make flat-timing``). The rtl check rests on random cycles for 254
compare points of the compositor's alpha products, and DRC ran on a fifth of
the die's windows, as sign-off draws them. Power and IR drop are estimates,
because the memories' power is what the configuration states. With the lane's
own 0.41% the two levels' drops add to 2.69% against 3%.
