Namaka-RAST design review
=========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Findings R1 to R13 were
fixed in the plan. A second review of the revised plan found S1 to S4, which are
fixed in the specification. Checks of the built design against the
specification found T1 to T5. The change of release 1.1 (STATUS bit 3, drained)
was reviewed in the same way, and its hazards are U1 to U6. The leakage
recovery of release 1.2 (ECO 2, a threshold swap on both released levels) has
hazards V1 to V5. The mends of release 1.3 (ECO 3, a lane write taken across a
core reset and the core's view of the ring at power-up) have hazards W1 to W4.
No requirement was eased.

Testbench runs are named by their plusargs, and lane runs are marked as such.
A row R, S or T marked covered has passed in the release run's sign-off of both
levels, in which all 12 top runs and all 11 lane runs pass, with coverage and
mutants. Rows U1 to U6 are covered by the ECO's sign-off run (run eco1 in
runs/), whose bench runs the release's 12 top runs on the patched design with
the drained runs behind six of them. Rows V1 to V5 are covered by the sign-off
runs of ``rast_lane_eco2`` and ``rast_top_eco2``, the own checks and the
hand-off checks of release 1.2 (run eco2 in runs/), and again by the release 1.2
run (run release12). Rows W1 to W4 are covered by the sign-off runs of
``rast_lane_eco3`` and ``rast_top_eco3``, whose benches are the ECO's patched
ones, and by the power-up runs from random start states (runs eco3 and
release13, and again by the release 1.3 declaring run, release13-declare). A
row marked open names the run that is still to be made.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 28 24 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - ``pix_ready`` is 1, 0, 1 in three cycles. An output register loaded from
       a registered copy of ``pix_ready`` either drops beat 1 or shows every
       beat twice.
     - high
     - ``pix_ready`` drives the output register's load enable directly
       (464 ps to about 133 flops), with a two-entry skid buffer ahead of it.
       The load rule is completed by S1.
     - +test=pixlink
     - covered
   * - R2
     - Block (0,0) reads color-buffer macros 0, 1, 0, 1 and block (1,0) reads
       1, 0, 1, 0, so a read meets a write-back. Word 15 of a row and word 0 of
       the next share a macro, so the clear-behind collides 31 times a tile.
     - high
     - Each block's rows are read in the order that starts in the macro of the
       current phase, with a write latency of three cycles. The clear write
       follows its read by one cycle, and the stream idles one cycle at each
       row end.
     - color-buffer assertions in every run, +test=directed (adjacent blocks,
       four cycles per block), +test=pixlink
     - covered
   * - R3
     - A quadratic on block 5 is followed one cycle later by a path-end
       capsule on block 9. The capsule returns 20 cycles earlier, the
       compositor runs, and the quadratic's coverage is painted with the next
       path's color.
     - high
     - The path end is a dispatcher marker. The compositor waits until the
       path has nothing in flight, and the next path waits for the compositor.
     - +test=directed (that pair with two paints), +test=random with seeds 1
       and 2, assertion that no result reaches the accumulator while
       compositing runs
     - covered
   * - R4
     - A toggle request left at 1 after an odd number of writes makes a lone
       ``rst_n`` replay the last write, and a lone ``ring_rst_n`` write the
       held register. A write during a core reset cannot be refused.
     - high
     - Four-phase level handshake, idle at reset on both sides. Each reset is
       crossed into the other domain, the held data is not reset, a refused
       status is returned, and the minimum reset lengths cover the other
       clock.
     - +test=reset_core, +test=reset_ring, +test=reset_min, +test=ring, lane
       +test=reset_core, +test=reset_ring, +test=reset_handshake and +test=ring
     - covered
   * - R5
     - A profile write reaches lane 15 about 30 ring cycles (135 core cycles)
       after lane 0, so the blocks evaluated in between mix two profiles. A
       clear-color write during a stream changes the background mid-tile.
     - high
     - Lane and clear-color writes are taken only under the render hold with
       the dispatcher stopped at a path boundary. The clear color is latched
       when a stream starts.
     - +test=ring (writes during a long path, clear-color writes mid-stream)
     - covered
   * - R6
     - The macros power up random. One capsule path in block 0 then streams
       2,032 random pixels, and a core reset at stream beat 200 leaves the old
       tile in rows 12 to 31.
     - high
     - After every core reset the color buffer is filled with the clear color
       while ``seg_ready`` is low. Untouched blocks read as zero coverage.
     - +test=reset_core (``rst_n`` at beat 200 and mid-path) on RTL, and every
       top bench run on the synthesized and final netlists from three random
       starts and from all ones, memories included (``signoff`` gatesim)
     - covered
   * - R7
     - With 4x3 blocks, blocks (0,0) and (0,1) share row pair 1 in one
       accumulator word, so whole-word writes lose row 3 and the forward
       misses. A 3-row block reads macros a, b, a and compositing falls below
       four pixels per cycle.
     - high
     - Byte-masked writes, a forward keyed by word address, and a new
       color-buffer mapping, to be reviewed if ``LANES`` = 12 were chosen.
     - first synthesis of 2026-12-25, which set ``LANES`` = 16
     - not needed
   * - R8
     - The binner cannot scale a ring-loaded profile. An unscaled ramp from 255
       at -0.5 px to 0 at +0.5 px gives a pixel at +0.25 px coverage 23
       instead of 64.
     - medium
     - The profile registers hold breakpoints times K and slopes divided by K,
       and the model converts an unscaled profile into them.
     - lane +test=ramp (stroke edges at the ramp offsets with the converted
       ramp written over the ring), +test=directed (the ramp_edges case)
     - covered
   * - R9
     - The insertion budget of 440 ps of trunk and 120 ps in a lane left out
       the lane tree's depth. At 130 to 160 ps in a lane with the 5% late
       derate the total reaches 600 to 630 ps against 595 ps.
     - medium
     - Trunk of BUFx16f every 100 um on double-width wire at 360 ps, lane tree
       at 170 ps, (360 + 170) x 1.05 = 557 ps. Skew split 60 ps in a lane and
       30 ps between lane pins. Ring trunk buffers BUFx8 or larger. The lane
       came out 16 um wider than estimated, so the built trunk uses BUFx16f
       SLVT every 200 um or less (about 27 ps per 100 um at SS) and BUFx12f
       SLVT for ``ring_clk``.
     - the lane's clock-tree report at SS, the flat insertion and skew script
       (``make insertion-skew``) at SS, TT and FF for both clocks
     - covered
   * - R10
     - About 215 mW at TT is 1.7 W/mm2 over the lane rows and 2.6 W/mm2 over
       four adjacent segment-list macros. A comparable grid fed at one point
       per 50 um bump read 2.7%, over the top's former 2.0% share.
     - medium
     - The 3% is split as 2.5% for the top and 0.5% for a lane, sign-off gets
       the bump pads as sources, and the segment-list macros stand as two
       separated pairs.
     - ``signoff`` ir at both levels, with the 369 assumed bumps as 1,107
       sources on M9
     - covered
   * - R11
     - The size ceilings of 56,000 and 34,000 cells pass synthesis up to 84,000
       and 51,000, twice the estimates.
     - medium
     - None. The ceilings stay at twice each estimate because synthesis
       settings alone move the count by half. The own count against 28,000
       and 17,000 and the lane-count rule hold the planned size.
     - first synthesis of 2026-12-25 (``make synth-lane``, ``make
       synth-top``), 28,971 lane cells and 20,505 top cells
     - covered
   * - R12
     - The plan gave ``clk`` 25 ps of setup uncertainty in shift, where the
       limits ask 100 ps.
     - low
     - The plan follows the limits.
     - shift-mode timing in ``signoff`` (slack and sdc at both levels)
     - covered
   * - R13
     - A clock gate whose test enable is held at 1 passes no edge in the
       timer, so shift hold goes unrepaired. ``seg_ready`` cleared by the
       distributed reset lags it. One record per two cycles gives one-block
       capsule records half the peak.
     - low
     - The flow's constraints leave ``scan_en`` free. ``seg_ready`` is cleared
       one edge ahead of the logic (S3). The sustained workload uses records
       of three or more blocks.
     - +test=reset_core, +test=workload_capsule, and shift hold in
       ``signoff`` at both levels
     - covered
   * - S1
     - A frame writer that waits for ``pix_valid`` before raising
       ``pix_ready`` never gets a beat, because the output register loads only
       when ``pix_ready`` is high.
     - high
     - The output register loads when ``pix_ready`` is high or ``pix_valid``
       is low. Color-buffer reads stop on free skid space, counting the reads
       in flight.
     - +test=pixlink, with a writer that raises ``pix_ready`` only after
       ``pix_valid``
     - covered
   * - S2
     - A release sent right behind a broadcast profile write clears the hold
       while the write is still on its way to the later lanes, so lanes
       render with different profiles.
     - high
     - The release acts at the ring exit after passing every lane, and only if
       no lane's handshake was open (busy). Otherwise it is refused and sent
       again. Writes behind a release in flight are blocked or refused.
     - +test=ring, with a release right behind a profile write
     - covered
   * - S3
     - An asynchronously asserted reset changes ``seg_ready`` and
       ``pix_valid`` anywhere in the cycle, including at the binner's and the
       frame writer's sampling edge.
     - high
     - Reset assertion is synchronized too, by a fully synchronous three-flop
       synchronizer. The ``seg_ready`` and ``pix_valid`` flops are cleared
       first and the logic behind them one cycle later, so both ports change
       only at clock edges. The minimum reset length includes these stages.
     - +test=reset_core and +test=reset_min, which check both ports low from
       the fourth edge and changing only at clock edges
     - covered
   * - S4
     - A clear color written under the hold misses the next tile, because the
       buffer already holds the old color from the reset fill or the last
       stream's clear-behind.
     - medium
     - When the hold is released after a clear-color write and no path has
       been composited since the last fill or stream, the buffer is refilled
       with the new color. Clear-color writes are refused during any fill.
     - +test=ring and +test=reset_core, in which a clear color written before
       a tile applies to it
     - covered
   * - T1
     - The lane outline, 120.960 x 60.480 um, held the frozen netlist's
       4,226 um2 of cells at 59.35%, and the floorplan check passed it within
       a 1.5-point tolerance.
     - medium
     - The outline is derived from the frozen netlist: 122.688 x 61.020 um,
       57.98%. The check's tolerance is 0.5 points, and it fails on the old
       outline. The top's columns, channels, pins, grid and trunk follow the
       new lane.
     - ``make check-lane``, sign-off's ``die_area_um2`` goals and the own
       utilization check in the release run
     - covered
   * - T2
     - The top's entry node left ring reset two ring cycles before the lanes,
       so a word at the 4th or 5th ``ring_clk`` edge after ``ring_rst_n``
       rose was counted at the entry and dropped by the lanes, which then
       stayed out of step until the next ring reset.
     - high
     - The top's entry and exit nodes take their reset through two registers,
       the length of the lanes' reset path, so every node leaves reset at the
       same edge. A word at one of the first five edges is dropped everywhere.
     - +test=ring_align (a word at each edge from the 1st to the 8th, with
       ``ring_rst_n`` alone and with both resets, from a random start), which
       fails on the earlier RTL
     - covered
   * - T3
     - A release whose data word entered more than 32 ring cycles after its
       header was never matched at the exit, so the render hold stayed set
       and the dispatcher stopped until the next ring reset.
     - high
     - A CONTROL header that reaches the exit before its data word has passed
       the entry is refused there, and its data word is ignored. The writer
       sends it again.
     - +test=ring (gaps of 0, 31, 32, 33, 300 and 607 idle cycles for hold set
       and release, alone and between other packets), which fails on the
       earlier RTL
     - covered
   * - T4
     - Two mutants survived: the inverted clock pin of a profile clock gate
       and the ``!test_mode`` term of the lane ring node's crossed ring reset.
     - low
     - No design change. Lane +test=profile_timing runs capsules across each
       profile write and kills the first. Lane +test=test_mode and top
       +test=reset_min exercise the resets under ``test_mode``, but the second
       mutant has no effect at any port under the specified reset lengths,
       because the ring side's request falls within the same reset and takes
       the acknowledge down with it.
     - lane +test=profile_timing, lane +test=test_mode, top +test=reset_min
     - first covered, second a listed miss
   * - T5
     - The routed top held about 29,000 buffers beside its 20,504 synthesized
       cells.
     - medium
     - Repair works to the design's limits alone. The router's repair against
       crosstalk, which held the nets into the lanes near 71 ps of slew, is
       off, and the top holds 11,698 inserted buffers.
     - run top-buffers and the release run's top sign-off
     - covered
   * - U1
     - The drained state crosses from ``clk`` to ``ring_clk``. Built from
       separately synchronized stopped, fill and idle bits, the ring side can
       see a stale idle beside a fresh stopped for a ring cycle.
     - high
     - The core forms the whole condition in one register
       (``u_dispatch.drained``), which reaches the ring through one two-flop
       synchronizer. The ring side ANDs it only with its own hold, release
       and reset state and with the synchronized fill bit, each of which can
       only pull bit 3 low.
     - sign-off's crossings check on the ECO's layout (synchronizer listed);
       every STATUS read of the ECO bench is judged by its drained
       scoreboard
     - covered
   * - U2
     - A path's compositing starts one cycle after the dispatcher stops,
       because ``back_busy`` rises one cycle after ``comp_start``. A drained
       state taken from ``back_busy`` alone is high for that cycle, and a
       CLEAR_COLOR write sent on it can meet the composite.
     - high
     - The drained register needs the dispatcher stopped in the cycle before
       as well, and ``comp_start`` low.
     - +test=random +seed=1 +then=drained_clear, the scoreboard in every run
     - covered
   * - U3
     - The stream's last beats wait in the skid buffer and the output
       register after the stream's reads have ended, so a back end that
       reports idle still holds a tile that the frame writer has not taken.
     - high
     - The pixel output reports idle only with ``pix_valid`` low, the skid
       buffer empty and no read in flight, and drained needs it.
     - +test=pixlink +then=drained_pixlink (``pix_ready`` held low for
       thousands of cycles, and the last beat taken at each ``clk`` phase of
       two ring cycles with STATUS reads in every ring cycle around it)
     - covered
   * - U4
     - A release passes the entry and the hold stays set until its header
       reaches the exit. A driver that reads bit 3 high in that time sends a
       CLEAR_COLOR write that is refused, which bit 3 was meant to prevent.
     - medium
     - Bit 3 needs the hold set and no release in flight, so it falls in the
       ring cycle after the release's data word passes the entry, and returns
       only if the release is refused.
     - +test=random +seed=2 +then=drained_release (a taken and a refused
       release, a release refused at the entry behind one in flight, and one
       whose data word comes 33 ring cycles after its header)
     - covered
   * - U5
     - After ``rst_n`` the core fills the color buffer under the hold. A
       refill after a release with a new clear color does the same. Bit 3
       high in either fill lets a CLEAR_COLOR write be refused.
     - medium
     - The drained register needs no fill running or waiting, and the ring
       side also needs its synchronized fill bit low.
     - +test=reset_core +then=drained_fill, +test=random +seed=1
       +then=drained_clear (after a fill and after a refill)
     - covered
   * - U6
     - ``rst_n`` alone leaves the ring side's synchronized drained copy high
       for up to two ring cycles after the core state is cleared.
       ``ring_rst_n`` alone clears the hold but not the core's drained state.
     - medium
     - Bit 3 needs the ring side to see the core out of reset, and the ring
       side's hold set, so either reset takes it low at once.
     - +test=reset_ring +then=drained_resets, +test=reset_min +seed=1
       +then=drained_first (a read in the first ring cycle after each reset)
     - covered
   * - V1
     - A swap is timed at SS and FF in the functional mode only. A path that
       keeps its slack there can still fall below zero at TT, or in shift mode
       through the scan inputs, where the swap did not look.
     - high
     - The swap's own check times shift mode with sign-off's case analysis
       and holds it to the same floors. Sign-off times every corner and mode
       of both levels on the swapped layouts.
     - ``swap_check`` of both levels; sign-off's slack check at SS, TT and FF
       in func and shift (``rast_lane_eco2``, ``rast_top_eco2``)
     - covered
   * - V2
     - A swap inside the lane slows a path that crosses the lane's boundary.
       The lane sees only its port budget (30% of the period outside), so the
       top's register at the other end can lose slack that neither level's
       swap measured.
     - high
     - The lane keeps its port budgets at sign-off, the top is swapped and
       signed off on the swapped lane's views, and flat timing reads both
       netlists with sign-off's parasitics across the boundary.
     - sign-off's port budgets of ``rast_lane_eco2``; ``rast_top_eco2``'s
       slack with the swapped lane's Liberty; flat timing across lane
       boundaries in the own checks on the ECO 2 layouts
     - covered
   * - V3
     - A swap lowers a hold slack. A higher threshold's smaller input pin
       speeds up its driver, a register's clock pin of another threshold
       loads its clock leaf differently, and a register's hold time changes
       with its threshold.
     - high
     - The swap times hold at SS and FF after every batch and takes back the
       batch's cells on the path, on its nets and on its clock leaves until
       no hold slack lies below the start's worst at that corner.
     - the swap's rounds; sign-off's hold at SS and FF of both levels against
       release 1.1's worst
     - covered
   * - V4
     - The lane's Liberty that the top is swapped and signed off with differs
       from the swapped lane's layout, for example when the top reads release
       1.1's lane views.
     - medium
     - The top's swap, its final stage and ``rast_top_eco2`` name the views
       written from the swapped lane's final database, and the hand-off check
       compares those views with a timing run of that layout.
     - ``eco2-handoff-checks`` (lane Liberty against its timing run at SS,
       TT and FF); ``rast_top_eco2``'s levels check
     - covered
   * - V5
     - Neighbours of different thresholds meet at their cell edges, and a swap
       changes the threshold layers in most DRC windows.
     - medium
     - The deck's only threshold rule forbids the layers to overlap
       (VT.AUX.2), and the threshold layer of each of the kit's 212 SL and 212
       L cells lies inside the cell's outline in the kit's layouts, so
       abutting cells cannot overlap. The deck still runs on every window of
       the lane.
     - sign-off's DRC of both levels, ``--seed`` draws of the swapped lane
       until all 91 of its windows are checked, and eight draws of the swapped
       top, which with sign-off's draw check 1,707 of its 2,415 windows
     - covered at the lane; at the top, 708 windows never drawn
   * - W1
     - A request raised at a data word that comes while the node sees its
       core in reset is cleared at the next ring edge, so it is a pulse of one
       ring cycle. A core side that is out of reset by then must still catch
       it and write once, and one in reset must write while it sees it.
     - high
     - At the specified periods the pulse spans more than four ``clk``
       periods, so the two-flop synchronizer sees it high for at least three
       edges. The handshake timing around a core reset states the one ring
       cycle in which such a handshake is open.
     - top +test=lane_write_long_reset (a write whose data word meets every
       lane in reset for 100 ring cycles) and +test=lane_write_short_reset (a
       minimum-length reset that lane 15 sees between header and data word);
       lane +test=reset_handshake
     - covered
   * - W2
     - The core now takes the ring reset from the ring synchronizer's output,
       three ring edges ahead of the nodes' own reset and three edges ahead of
       their release. A CLEAR_COLOR data word taken by the entry node in those
       cycles raises a request that the core side no longer sees.
     - medium
     - Such a word is at one of the first five edges of the ring reset, whose
       write the interface allows to be made or not, and the core copy keeps
       its value. At the release the core side arms while the nodes are still
       in reset, with the request low.
     - top +test=reset_ring, +test=reset_min and +test=ring on the patched
       design
     - covered
   * - W3
     - The hold's synchronizer is cleared while the core sees the ring reset,
       so a ring reset alone lets the dispatcher leave the hold about four ring
       cycles earlier than before, and a clear that fell between the two
       stages of a synchronizer would break the crossing's structure.
     - medium
     - A ring reset clears the hold in any case, and the clear acts on the
       last stage only, so the first stage still takes the foreign signal and
       nothing else.
     - sign-off's crossings check of ``rast_top_eco3``; top +test=reset_ring
     - covered
   * - W4
     - At power-up with both resets at their minimum lengths, a ring node in
       its power-up state can take a word as the data word of a CLEAR_COLOR
       write before the ring reset reaches it, and the core, already out of
       reset, writes the core copy. The same gap lets the dispatcher read the
       hold's power-up value.
     - high
     - The core's side of the clear-color handshake and the dispatcher's hold
       are held idle from the third clk edge after the third ring edge, before
       the core's first active edge. The reset section derives the order.
     - top +test=power_up_word from random start states
       (``scripts/power_up_starts.py``); the four-state run with ``rst_n``
       released at 12.0 ns before ``ring_rst_n`` at 32.0 ns
     - covered
