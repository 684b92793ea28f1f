Lane sign-off
=============

The routed lane (``make views-lane`` and ``make gds-lane``) was signed off with
``signoff run signoff/rast_lane.toml -j 6 --record``, which wrote the main
figures to ``signoff.csv``.

The first whole run failed four checks. The static drop was 1.09% against the
lane's 0.5%, worst on the M2 rails at the east edge, where 9.5 um of rail ran
past the last M5 strap. Halving the M5 strap pitch to 5.4 um brought it to
0.41%. Halving the M6 pitch as well cost 8 ps of setup for little more margin,
so M6 stays at 10.8 um. ``equiv`` and ``rtl`` failed because scan is inserted
after synthesis and the configuration had no ``[[inserted]]`` entry, and
``crossings`` because the ring node's 936 crossings had no entries. The
configuration now lists the scan insertion and the ring node's synchronizers,
resets, held data and straps, each with its reason.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 95 s
   PASS  clocks       16 of 16 items passed, 249 s
   PASS  ir           2 of 2 items passed, 470 s
   PASS  drc          3 of 3 items passed, 533 s
           note: 18188 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  rtl          6 of 6 items passed, 451 s
           note: not a full proof: 417 of 16554 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 566 s
   figures: synth_cells=28971 die_area_um2=7315.7 core_area_um2=7120.9 cell_area_um2=4981.9
     power_mw=10.791 period_ns=0.8889 setup_slack_ns=0.03797 hold_slack_ns=0.008534
   SIGNOFF PASS rast_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Signed-off run
   * - static IR drop
     - 1.09%
     - 0.41% (2.87 mV)
   * - setup slack at SS
     - +38.0 ps
     - +38.0 ps
   * - hold slack at FF
     - +8.5 ps
     - +8.5 ps
   * - failing checks
     - equiv, rtl, crossings, ir, record
     - none

The lane's clock tree uses SLVT buffers with a BUFx16f root and a skew bound of
30 ps. Its insertion at SS is 125 to 165 ps from the lane's clock pin (signoff
reports a mean arrival of 142 ps and 12 ps of skew at the port registers),
inside the 170 ps budget. LVT buffers had reached 188 ps.

Left unchecked: the M5 density rule (15 to 90%), which neither the router nor
the deck checks, and the hold margin inside the lane under flat timing at the
top (+8.5 ps alone).

The lane was run again on the stream of commit e450011, which is written
without time stamps, so that the top's levels check finds the lane's pass on
the GDS that the top merges. The rebuilt lane gave the same final DEF, netlist,
LEF and Liberty views byte for byte, and the run passed 27 checks, the record
check among them (``SIGNOFF PASS rast_lane: 27 passed``).
