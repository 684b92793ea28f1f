First top bench on the RTL
==========================

The first run of the top bench (``signoff run signoff/rast_top.toml --only
bench``) failed all ten runs at cycle 786, during set-up.

.. code-block:: text

   fail run/test=directed: BENCH FAIL: 20 errors, after: error at cycle 786:
   ring latency changed from 36 to 35 cycles

Two faults lay behind it. Packets to the top node took one ring cycle more than
others, because the exit node held a top header until its data word arrived, so
the ring latency was not fixed as the interface requires. The exit node now
passes every word after the same latency and recognises a hold release by
counting the taken CONTROL writes ahead of it. Past that, the collector's
assertion fired about 115 cycles after the first record, and every tile with
coverage mismatched. The tag delay line had followed a wording of the lane
latency that was one cycle off from the lane's stage list. The line is now 54
stages, with quadratic tags entering at stage 0 and capsule tags at stage 21.

After both fixes all ten runs pass.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 31 s
   figures: bench_cycles=10658 bench_capsule_rate_pct=100.04 bench_quadratic_rate_pct=100.1

Coverage and mutants then passed at the top, with five survivors listed in the
README.
