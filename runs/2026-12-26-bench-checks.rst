Bench checks of STATUS bit 3, the clear fill and the lane's core-reset window
=============================================================================

The interface specification now gives the cycles in which the top's entry and
exit nodes act on a ring word (c + 1 and c + 34 for a word at ``ring_in`` in
cycle c). The ECO 1 bench patch was tightened to it, and the lane bench's
core-reset window check was made two-sided. Each new or tightened check was
first run against a planted fault, in a copy of the RTL or the patched RTL in
the build folder, or against an expectation moved by one cycle in a copy of
the bench. None of these copies is committed. The specification then gave the
edge at which ``seg_ready`` rises after ``rst_n`` (the 262nd), and both top
benches now check it exactly.

What the checks require
-----------------------

The lag sweep (top +test=pixlink +then=drained_pixlink) drains a tile whose
last beat waits at the pixel link under the hold, then takes that beat at each
of nine ``clk`` edges across two ring cycles, with STATUS reads on both
parities, eighteen drains in all. The beat is the drain's last event, so the
core's condition holds from the edge that takes it. Reads entering the entry
node within one ring cycle of that edge must read bit 3 low, and those
entering more than three ring cycles after it must read it high. Every ring
cycle from three before the beat to six after it held nine reads. The design
read bit 3 low up to 4.50 ns and high from 4.96 ns after the beat.

A release is in flight from the cycle its data word passes the entry until its
header passes the exit, 33 ring cycles after its own entry, and the bench
holds bit 3 low over exactly that span. A release refused at the exit gives
bit 3 back from the next cycle. It is read on both parities, so the exit cycle
and the one after it are both seen. A release refused at the entry behind one
in flight, and one whose data word comes 33 ring cycles after its header, must
leave bit 3 high, and one whose data word comes 32 cycles after is taken.

Bit 3 must stay low until one ring cycle after the earliest end of the clear
fill, three edges and 256 cycles after ``rst_n`` rises. The bench used to hold
it low only until four cycles before ``seg_ready`` rose, a margin that the
specification does not give.

After every ``rst_n`` release that a top bench drives, ``seg_ready`` must be
low at each rising edge of ``clk`` with ``rst_n`` high up to the 261st and high
at the 262nd. The check is in release 1.0's bench, and the ECO's patch keeps it
in place of its own floor of 3 + 256 edges. No flop resolves late in
simulation, so the 263rd edge is not accepted. A new reset before the 262nd
edge restarts the count, and under ``test_mode`` the synchronizers are held, so
the bench sees no release there. The releases cover power-up, resets of the
minimum length (12 ns) and of 16 cycles, alone and together with
``ring_rst_n``, in mid-path, in mid-stream, from a random start and in each
cycle of a transfer between clocks. ``reset_min`` also resets the core twice
inside a clear fill, after the 128th and the 260th edge, and fails if the
second reset misses the fill. Each run prints how many releases it timed and
how many a new reset cut short, and fails if a release is left untimed. The
twelve runs make 46 releases on release 1.0 and 58 on the ECO. Two of each
were cut short by the resets inside the fill, and after every other one the
design raised ``seg_ready`` at the 262nd edge.

After stopped is seen, only the last path's composite can still run out of
sight of the pixel link: 2 + 1 + 4 x 128 + 8 = 523 ``clk`` cycles. Bit 3 must
then be high three ring cycles later, in place of the 1,200 cycles allowed
before. A path that does not end its tile, composited under the hold with
STATUS reads running from before the hold, exercises the bound (36 reads
required high, all high).

The lane's core-reset window check now also requires busy on every probe that
the lane captures before ``rst_n`` falls, up to the fifth ring cycle after a
taken write's data word, and busy clear one ``clk`` period and three ring
periods after ``rst_n`` falls. Core resets up to 42 cycles after the write put
probes in both the fifth and the sixth cycle ahead of the reset (5 and 3 of
them).

Planted faults
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Fault
     - Run
     - First message
   * - drained crosses to the ring through one flop instead of two
     - pixlink, drained_pixlink
     - ``STATUS read 0000000d entering at 35545.37 ns: drained while the pixel
       link held a beat or within a ring cycle after (busy from 28716.03 to
       35542.66 ns)``, then ``last beat at phase 3, reads even: STATUS read
       entering at 40865.37 ns reads 0000000d, bit 3 low expected until
       40866.44 ns``
   * - drained crosses through four flops
     - pixlink, drained_pixlink
     - ``last beat at phase 2, reads even: STATUS read entering at 39845.37 ns
       reads 00000005, bit 3 high expected from 39844.98 ns`` (and phase 6,
       odd)
   * - a CONTROL header refused at the entry holds bit 3 low for 34 ring
       cycles
     - random seed 2, drained_release
     - ``reads behind a release refused at the entry: STATUS read entering 35
       ring cycles after the release's header answered 10020001 and reads
       00000005, bit 3 1 expected``
   * - a late data word puts its release in flight
     - random seed 2, drained_release
     - ``release with a late data word: STATUS read entering 35 ring cycles
       after the release's header answered 10020001 and reads 00000005, bit 3
       1 expected``
   * - bit 3 sees a release in flight one ring cycle longer
     - random seed 2, drained_release
     - ``reads behind a release refused at the entry: STATUS read entering 34
       ring cycles after the release's header answered 10020001 and reads
       00000005, bit 3 1 expected`` (second parity only)
   * - the clear fill ends four cycles early
     - reset_core, drained_fill
     - ``seg_ready high at rising edge 258 after rst_n, before the clear fill
       can have ended``, and later pixel mismatches from the words left
       unfilled
   * - drained set 600 cycles after the core's condition holds
     - reset_core, drained_fill
     - ``core reset and clear fill: STATUS read entering at 19873.37 ns reads
       00000005, bit 3 high expected from 19872.71 ns``, then on the path
       composited under the hold ``STATUS read 00000005 entering at 25321.37
       ns: not drained, with the hold and stopped seen since 24841.37 ns and
       the pixel link idle``
   * - lane: window expected one cycle too long
     - lane reset_handshake
     - ``busy clear 6 ring cycles after a taken write's data word, 1.8 ns
       before rst_n fell``
   * - lane: window expected one cycle too short
     - lane reset_handshake
     - ``busy 5 ring cycles after a write's data word, core reset 24 cycles
       in``
   * - lane: the ring side's request is not cleared by the crossed core reset
       (window checks run first)
     - lane reset_handshake
     - ``busy 18.0 ns after rst_n fell, 3 ring cycles after a write's data
       word``
   * - top and ECO: ``seg_ready`` expected at the 261st edge
     - every run of both benches
     - ``seg_ready low at rising edge 261 with rst_n high, after the clear
       fill``, once for each release timed
   * - top and ECO: ``seg_ready`` expected at the 263rd edge
     - every run of both benches
     - ``seg_ready high at rising edge 262 with rst_n high, rise expected at
       edge 263``, once for each release timed
   * - top and ECO: the clear fill after a reset starts one cycle late (RTL
       copy, the back end's reset sets the fill request in place of filling)
     - every run of both benches
     - ``seg_ready low at rising edge 262 with rst_n high, after the clear
       fill``, once for each release timed
   * - top and ECO: the clear fill one cycle short (RTL copy, fill address
       reset to 1)
     - every run of both benches
     - ``seg_ready high at rising edge 261 with rst_n high, rise expected at
       edge 262``, then pixel mismatches in reset_core and reset_min
   * - top: the second reset inside the fill waits 262 cycles
     - reset_min seed 1
     - ``the second reset did not fall inside the clear fill``
   * - top: a run ends with a reset released 50 cycles before its end
     - directed
     - ``the run ended before seg_ready could be timed after the last rst_n
       release``

The one-flop and four-flop faults passed the bench as it stood before (its
pixel-link run, built with each fault): that check read bit 3 low only up to
the beat, and high from three ring cycles after one beat at one phase. The four-flop fault failed only at two of
the eighteen phases. The one-flop fault passed the fill run, whose windows it
does not reach. A first version of the refused-release check read only odd
cycles after the header and passed the fault that holds bit 3 one cycle longer,
which led to the second parity. A first version of the back-end check began
its reads after the hold's answer, so the first read that saw stopped came
well after the stop, and the 600-cycle fault failed only the fill check. The
reads now run from before the hold.

Results
-------

With the final benches, ``signoff run ... --only bench`` passed at both levels
of release 1.0 and on the ECO's patched copy.

.. code-block:: text

   rast_lane       PASS  bench  16 of 16 items passed, 39 s
   rast_top        PASS  bench  16 of 16 items passed, 65 s
   rast_top_eco1   PASS  bench  16 of 16 items passed, 93 s

The ECO's twelve runs now simulate for 28.6 s together (23.4 s before), the
top's 20.4 s and the lane's 0.4 s.

With the exact ``seg_ready`` check, the two top-level configurations were run
again (the lane's bench is unchanged).

.. code-block:: text

   rast_top        PASS  bench  16 of 16 items passed, 53 s
   rast_top_eco1   PASS  bench  16 of 16 items passed, 76 s

The top's twelve runs simulated for 17.5 s together and the ECO's for
20.5 s. Release 1.0's coverage, mutants and netlist runs were not repeated
with the new check either.

Not checked
-----------

The specification now times ``seg_ready`` after a core reset, but not the end
of the clear fill itself, which bit 3 follows. Bit 3 is therefore still held
low only until the earliest end of the fill and required high three ring
cycles after ``seg_ready`` rises. The 263rd edge, for a first synchronizer flop
that resolves late, cannot occur in simulation and is not tested, and no bench
drives a reset shorter than the minimum. Nor does the specification count the
cycles between a composite and the stream "right after" it, or
before a refill that starts "as soon as" the back end is idle. The bench takes
a stream's beats to cover the composite ahead of it and counts a refill's 256
cycles from the stream's last beat. Whether the entry refuses a release on its
header or on its data word is not stated, so a release whose header and data
word fall on either side of the end of another's flight is not judged. The
lane bench cannot check how long a core reset leaves a handshake open between
``rst_n`` falling and one ``clk`` period and three ring periods later, where
either state is allowed.

Coverage, mutants and netlist simulation were then run on the final benches,
each with its own output folder, on the build of the release 1.1 layouts:

.. code-block:: text

   signoff run signoff/rast_top_eco1.toml --only lock,design,bench,coverage,mutants -j 3
     PASS  bench        16 of 16 items passed, 251 s
     PASS  coverage     lines 100 % (977 of 977), branches 100 % (368 of 368)
     PASS  mutants      all 100 % (30 of 30), control 95 % (19 of 20)
   signoff run signoff/rast_lane.toml --only bench,gatesim -j 3
     PASS  gatesim      24 of 24 items passed, 181 s
   signoff run signoff/rast_top.toml --only bench,gatesim -j 3
     PASS  gatesim      24 of 24 items passed, 298 s
   signoff run signoff/rast_top_eco1.toml --only bench,gatesim -j 3
     PASS  gatesim      24 of 24 items passed, 340 s

The control mutant that survives is the lane ring node's ``!test_mode`` term,
the known survivor. Coverage and mutants of release 1.0's lane and top with the
new benches are run by the landing check.

