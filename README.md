# Namaka-RAST

Namaka-RAST is the analytic stroke rasterizer of a vector-graphics GPU, built as
one ASAP7 hard macro at 1.125 GHz. It takes line capsules and quadratic Bezier
segments from the binner, evaluates the stroke's coverage at every pixel center
of a 64x32-pixel tile in sixteen hardened lanes (seed by chord projection, three
Newton passes, a 16-iteration vectoring CORDIC and a 16-segment profile), keeps
each path's per-pixel maximum, composites finished paths premultiplied
source-over into a tile color buffer, and streams the tile to the frame writer.
The top holds the sixteen `rast_lane` instances, eight SRAM macros and the
dispatcher, accumulator and compositor.

![Routed top, 1,046 x 227 um: eight lanes north and south of the band, with the memories and the top's logic in the band](runs/rast_top_routed.png)

![Routed lane, 122.7 x 61.0 um, pins along the south edge](runs/rast_lane_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan and of the
built design is [doc/design_review.rst](doc/design_review.rst), and the hand-off
manual is [doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/runs.rst](runs/runs.rst).

## Releases

Release 1.3 is release 1.2 with ECO 3, which mends two faults of the ring's
write handshake at reset on both levels: a lane write that the ring answers
taken is now made when the lane sees a core reset between its header and its
data word, and at power-up the core acts on no power-up state of the ring nodes
(run [eco3](runs/2026-12-27-eco3.rst)). Release 1.3 is commit 871b92d. One
uninterrupted `make signoff` on a clean clone of it, with an empty build folder
and the locked limits and RTL beside it, built both levels through the earlier
releases' stages, signed off ECO 3's lane and top (SIGNOFF PASS each), wrote
and checked release 1.3's views, ran the power-up case from 4,000 random starts
(none failed) and passed every own check, in 101 minutes (run
[release13-declare](runs/2026-12-27-release13-declare.rst)). Its figures and
views equal those of the first release 1.3 run on 5a064bc (run
[release13](runs/2026-12-27-release13.rst)), whose own checks had failed on
the utilization check alone. The commits after 871b92d change documents and
records only.

Release 1.2 is commit 18f83fa, release 1.1 with ECO 2, which recovers leakage by
moving cells of the lane and of the top's own logic to a higher threshold where
their paths keep their slack (run [eco2](runs/2026-12-26-eco2.rst)). Release
1.1 is commit c74fcab, release 1.0 with ECO 1, which adds STATUS bit 3
(drained) on the routed top (run [eco1](runs/2026-12-26-eco1.rst)). Release
1.0 is commit e7244de. Each was declared by a one-piece `make signoff` on a
clean clone (runs [release](runs/2026-12-25-release.rst),
[release11](runs/2026-12-26-release11.rst) and
[release12](runs/2026-12-26-release12.rst)). At commit 2db7989, `make signoff`
builds, signs off and checks releases 1.0, 1.1 and 1.2 together (208 minutes);
from release 1.3 on it judges the current release alone. The earlier
releases' sign-off configurations, view and own-check targets, leakage
comparison and DRC draws stay in the tree as make targets, outside
`make signoff` and CI.

Each ECO is a make stage on the routed databases of the release before it, with
any RTL or bench change as a patch in `eco/` that make applies to a copy
(`rtl/` and `tb/` stay as released), and its own sign-off configurations,
which include the locked limits and hold the start with a `[frozen]` table and
goals. ECO 3's patches apply after ECO 1's. It brings the new fan-in cones of
the registers that its patch changes into release 1.2's routed lane
(`u_ring.request`: 9 cells in place of 2) and top (the core's copy of the ring
reset and the last stage of the hold's synchronizer: 3 gates and 6 buffers in
place of one gate), and moves no released cell.

| Target | Limit | Lane, release 1.2 | Top, release 1.2 | Lane, release 1.3 | Top, release 1.3 |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 28 checks (frozen and goals among them) | PASS, 30 checks (frozen, goals and levels among them) | PASS, 28 checks (frozen and goals among them) | PASS, 30 checks (frozen, goals and levels among them) |
| Size | lane 28,000 cells, top 17,000 of its own (ceilings 56,000 and 34,000) | 28,971 synthesized, 5,504 flops; 31,979 placed | 20,946 synthesized; 32,699 placed | 31,986 placed (the patched synthesis, the ECO's reference, holds 29,182) | 32,707 placed (the patched synthesis holds 20,437) |
| All levels | about 465,000 placed cells | | 544,363 placed | | 544,483 placed |
| Outline | lane 2:1 at 58%, 7,420 to 7,550 um2; top at most 240,000 um2 | 122.688 x 61.020 um, 7,486.4 um2, 57.98% | 1,046.304 x 226.800 um, 237,301.7 um2 | unchanged | unchanged |
| ECO goals | ECO 2: moved, added, removed and rerouted 0; ECO 3: moved 0, added and rerouted within the patch's bounds | 0 moved, added or removed; 8,977 resized; every layer unchanged | 0 moved, added or removed; 5,636 resized; every layer unchanged | 0 moved; 9 added (at most 26), 2 removed; 27 nets rerouted (at most 68) | 0 moved; 9 added (at most 10), 1 removed; 17 nets rerouted (at most 28); M7 to M9 unchanged |
| Setup at SS, 888.9 ps | no negative slack | +10.2 ps | +9.7 ps | +10.2 ps | +9.3 ps |
| Hold at SS and FF | no negative slack | +26.0 ps SS, +9.8 ps FF | +31.7 ps SS, +9.7 ps FF | +26.0 ps SS, +9.8 ps FF | +31.7 ps SS, +9.7 ps FF |
| Shift mode, 100 MHz | no negative slack | setup +6.65 ns | setup +3.50 ns | setup +6.65 ns | setup +3.50 ns |
| Insertion delay | at most 595 ps, every sink and corner | | clk 540.6 ps SS, 434.3 TT, 383.8 FF; ring_clk 442.1 ps SS | | clk 540.6 ps SS, 434.3 TT, 383.8 FF; ring_clk 442.1 ps SS |
| Skew | 100 ps block-wide, 80 ps within a lane | | clk 73.5 ps, 18.0 ps within a lane; ring_clk 44.7 ps | | clk 73.5 ps, 18.0 ps within a lane; ring_clk 44.6 ps |
| Flat timing with the lanes | no negative slack | | setup +9.7 ps SS, hold +26.0 ps SS, +9.7 ps FF; across lane boundaries setup +66.7 ps, hold +24.3 ps | | setup +9.3 ps SS, hold +26.0 ps SS, +9.7 ps FF; across lane boundaries setup +66.7 ps, hold +24.3 ps |
| SLVT share | at most 32% per level | 4.62% | 2.38% | 4.61% | 2.38% |
| Slice-column registers | at least 60% of lane flops, within 1 um in every lane | 3,718 of 5,504 (67.6%) | worst 0.000 um in all 16 instances | the same places | worst 0.000 um in all 16 instances |
| Static IR drop | 0.5% lane, 2.5% top | 0.437% VDD, 0.495% VSS | 2.04% VDD, 1.84% VSS | 0.437% VDD, 0.495% VSS | 2.04% VDD, 1.84% VSS |
| Power (estimate) | | 10.65 mW | 259.39 mW at TT | 10.65 mW | 259.40 mW at TT |
| Leakage at TT | release 1.2: at most half of release 1.1's | 0.038 mW (38.6%) | 1.053 mW (own cells 35%) | 0.038 mW | 1.053 mW |
| Capsule and quadratic rates | at least 95% of peak | | 100.04% and 100.10% | | 100.04% and 100.10% |
| Coverage, mutants | sign-off's bars | 100% lines and branches; mutants 100% (control 95%), on release 1.1's benches | the same | 100% lines and branches; mutants 100% (control 95%), on the ECO's benches | the same |
| Resets from random starts | no start fails | | | | power-up case, 4,000 starts: none failed (release 1.2: 9 failed) |
| Scan shift through every chain | exact | 2,695, 2,694, 115 | 23,045 (three chains), 23,046, 1,025, 1,024 | 2,695, 2,694, 115 | 23,045 (three chains), 23,046, 1,025, 1,024 |
| Four-state reset | no control output unknown | none, RTL and netlist | none, patched RTL and netlist | none, patched RTL and netlist | none, patched RTL and netlist, with `rst_n` released at 12.0 ns before `ring_rst_n` at 32.0 ns |
| Hand-off views | checked against the layout | LEF byte for byte release 1.1's; Liberty within 2.11 ps (1,248 arcs a corner), netlist proved | LEF byte for byte release 1.1's; Liberty within 6.29 ps (1,380 arcs a corner), netlist proved equal to the patched RTL in two steps | LEF byte for byte release 1.2's; Liberty within 2.11 ps, netlist proved equal to the patched RTL | LEF byte for byte release 1.2's; Liberty within 6.29 ps, netlist proved equal to the patched RTL in two steps |
| Landing check | passes | | `make ci` on a fresh clone of a92e446: 11 passed, 0 failed, in 13.4 minutes | | `make ci` with an empty HOME on a fresh clone of c21a872: 9 passed, 0 failed, in 13.7 minutes (later commits change the README only) |

The release 1.2 columns are those of the release 1.2 run (run release12), at
commit 2db7989 and before. The release 1.3 columns are those of the release
1.3 declaring run (run release13-declare) on 871b92d.

### Closed

- Specification, model and review table. Every finding (R1 to R13, S1 to S4,
  T1 to T5) has its fix and the test or run that covers it.
- RTL of both levels, `LANES` = 16, all eight SRAM macros behind wrappers. The
  ring's entry and exit nodes leave ring reset with the lanes, so every node
  takes the same words after a ring reset, and a CONTROL header that reaches
  the exit before its data word enters is refused and must be sent again.
- Lane outline from the frozen netlist at 57.98%, held by the floorplan check to
  within 0.5 points, and the top rebuilt around it.
- The top's inserted buffers fell from 29,463 to 11,698 (run top-buffers).
- SIGNOFF PASS at both levels, every own check passing, in one `make signoff`,
  for release 1.0 and again, with ECO 1 signed off and its own checks on
  sign-off's parasitics, for release 1.1, and for release 1.2, with all five
  configurations in one run (at commit 2db7989), and for release 1.3 with
  ECO 3's two configurations, its views and the power-up starts (run
  release13-declare, commit 871b92d). The release 1.1 run rebuilt release
  1.0's hand-off views byte for byte, and the release 1.3 declaring run
  rebuilt the first release 1.3 run's.
- Hand-off views of both levels (`make handoff`), each checked against its
  layout by the project's own scripts (`make handoff-checks`): the lane's
  Liberty within 2.0 ps and the top's within 8.75 ps of the timing runs, the
  LEF against the DEF at both levels, and the lane's hand-off netlist proved
  equal to its RTL. Each check fails on a bad input (`make handoff-checks-bad`).
- The top's hand-off netlist proved equal to its RTL, with the lanes and
  memories as boxes, in two steps through a synthesis of the same RTL
  (`make handoff-equiv-top`, 28 s on the release build). It ran on its own
  after the release's `make signoff` and is now part of `make handoff-checks`.
- The Python model installs from `model/` with its own tests.
- The three interface gaps of release 1.0 are specified in the interface
  specification (profile write timing, the write handshake's open time of five
  ring cycles, and a hold set while the hold is set), each with bench checks on
  release 1.0: lane +test=profile_reads, lane +test=ring and
  +test=reset_handshake, and top +test=ring. Each check failed when its
  expectation was moved by one cycle or inverted. The lane's core-reset window
  check requires busy in every open cycle whose header the lane captures before
  `rst_n` falls and clear from the sixth, so a window one cycle too long or too
  short fails it.
- Every one of the lane's 91 DRC windows passed in at least one of fourteen
  draws (run [lane-drc-draws](runs/2026-12-26-lane-drc-draws.rst)).
- ECO 1 (STATUS bit 3, drained): RTL and bench patches in `eco/eco1/`, the ECO
  flow as make stages on the released routed top (`make eco1-gds eco1-views`),
  its own sign-off configuration with a `[frozen]` table and goals, SIGNOFF PASS
  (run eco1), own checks on its layout, release 1.1's views built and checked,
  the interface of bit 3 specified beside release 1.0's STATUS, and review rows
  U1 to U6 with their runs. `make ci` also runs the ECO configuration's lock,
  design and bench checks.
- The ECO bench times bit 3 to the ring's entry and exit cycles: its lag
  against the pixel link's last beat at every ring cycle and `clk` phase around
  it (never within one ring cycle, always after three), releases refused at the
  entry or sent with a late data word, the release window to the exact cycle,
  and bit 3 high within 523 `clk` cycles and three ring cycles after stopped.
  Each new check failed on a planted fault (run
  [bench-checks](runs/2026-12-26-bench-checks.rst)).
- Both top benches, release 1.0's and the ECO's, require `seg_ready` low at
  every `clk` edge after an `rst_n` release up to the 261st and high at the
  262nd, after every release they drive: power-up, minimum-length and longer
  resets, alone and with `ring_rst_n`, in mid-traffic, and a second reset
  inside the clear fill. The design meets the figure at all 100 releases
  timed. The check failed on an expectation moved by one edge either way and
  on RTL copies whose fill ran one cycle longer or shorter (run
  [bench-checks](runs/2026-12-26-bench-checks.rst)).
- ECO 2 (leakage recovery by threshold swap) on both released levels: the swap
  as a make stage on each released routed database, sign-off configurations
  with `[frozen]` tables over every layer, the placement, the clock tree and
  the logic, SIGNOFF PASS at both levels with every goal met (lane leakage
  38.6% of release 1.1's, the top's own cells 35%, the block at SS 49.5%),
  the own checks and release 1.2's hand-off checks passing, and every one of
  the swapped lane's 91 DRC windows passing in one of thirteen draws (run
  [eco2](runs/2026-12-26-eco2.rst)). The swap's margins are derived from the
  flow's timing of the released layouts against sign-off's own: 5 ps at the
  lane and 50 ps at the top. Review rows V1 to V5 name the runs for ECO 2's
  hazards.
- The power breakdown at TT and SS by threshold class and unit for both
  levels, before and after ECO 2, as the project's own script
  (`make eco2-leakage`, which fails unless the block's leakage at SS is at
  most half of release 1.1's).
- The two thin margins of release 1.1 traced to their causes (run
  [margins](runs/2026-12-26-margins.rst)): the memories' clock pins hang on
  buffers of their own after the tree is balanced on the registers alone, and
  the lane's worst VSS node lies under two adjacent clock buffers.
- ECO 3 (a lane write answered taken is made across a core reset, and the core
  acts on no power-up state of the ring): RTL and bench patches in `eco/eco3/`,
  the ECO as make stages on release 1.2's routed lane and top
  (`make eco3-lane eco3-top`), sign-off configurations with `[frozen]` tables
  and goals from the patch, the interface's outcomes and handshake timing
  around a core reset and the reset section's power-up order restated, and
  review rows W1 to W4 with their runs. The top bench's new runs
  lane_write_long_reset and lane_write_short_reset and the lane's written-value
  check fail on release 1.2 and pass on release 1.3, and the power-up case
  fails from 9 of 4,000 random starts on release 1.2 and from none on release
  1.3 (`make eco3-power-up`, `make eco3-power-up-release12`; run eco3).
- Twelve statements of the specification made true or exact in place: the
  magnitude's error, the distance unit, ring words during `ring_rst_n`, writes
  during a core reset, `pix_valid` at a core reset, the STATUS bit 3 driver
  rule and lag, the last cycle of a release in flight, the records taken while
  the dispatcher is stopped, the throughput window, a tile's 543 cycles, and
  which clock may stop in func mode.
- The ring's clock ratio in func mode is stated in the integration notes (the
  `ring_clk` period longer than the `clk` period and at most eight `clk`
  periods), and the handshake's cycles when a data word meets a core reset are
  stated as a header in cycle d + 1 finds them open and one in d + 2 to d + 5
  open or closed. The design is unchanged.
- Release 1.2 declared at 18f83fa: its one-piece `make signoff` from a clean
  checkout passed every step in 208 minutes, within five hours, with the same
  figures as the step-by-step runs (run
  [release12](runs/2026-12-26-release12.rst)). It runs in two streams, one
  sign-off at a time beside the layouts, views and own checks
  (`scripts/signoff_schedule.sh`).

### Open

- The benches run the clocks at their rated periods only. The clock-ratio
  limit and the handshake's cycles when a data word meets a core reset were
  stated without a run of their own.
- The top's DRC: on release 1.2's layout, sign-off's draw and eight `--seed`
  draws passed and checked 1,707 of its 2,415 windows, so 708 were never drawn
  (run eco2; window lists in `runs/rast_top_eco2_drc_windows.txt`). Release
  1.3's top differs from it where ECO 3 placed cells or rerouted wires, in the
  top and in each lane. On release 1.3's layout, sign-off's
  draw and a `--seed 4` draw passed and check 750 windows, among them all 8
  that hold the top's new cells (`runs/rast_top_eco3_drc_windows.txt`), and
  the lane's draw checks the one lane window that holds its new cells. Windows that hold only rerouted wires were
  not counted.
- The swap leaves the top's worst hold path (+9.7 ps at FF, pixel output to the
  color buffer's address) as it was. Its one LVT cell was taken back three
  times because it loads a net of a setup path into the same macro that fell
  below the 50 ps margin with other cells swapped; alone at RVT it adds
  3.46 ps of hold (run swap-trace). The swap was left as signed off.
- Mutant survivor, a listed miss: the `!test_mode` term of the lane ring node's
  crossed reset has no effect at any port under the specified reset lengths
  (lane +test=test_mode and top +test=reset_min were tried).
- Gaps in the specification of STATUS bit 3: `seg_ready` is now timed after
  `rst_n` (the 262nd edge) and checked exactly, but the end of the clear fill
  itself, which bit 3 follows, is not. The ECO bench therefore still holds bit
  3 low only until the earliest end of the fill (three edges and 256 cycles
  after `rst_n` rises, and one ring cycle) and requires it high three ring
  cycles after `seg_ready` rises. The 263rd edge, for a late-resolving
  synchronizer flop, cannot occur in simulation and is not tested. A path that
  ends a tile is streamed "right after" its composite and a
  refill starts "as soon as" the back end is idle, with no cycle counts, so the
  bench takes a stream's beats to cover the composite ahead of it and counts a
  refill's 256 cycles from the stream's last beat. The bench and workload are
  locked for release 1.2, so these gaps stay open through it.
- The benches were tightened after the sign-off runs (run
  [bench-checks](runs/2026-12-26-bench-checks.rst)). On the final benches, the
  bench and netlist simulation pass at both levels and on the ECO, and the
  ECO's coverage (100%) and mutants (100%, control 95%) pass. The sign-off
  runs of both releases ran the benches of their commit.
- The drained logic reads the register that drives `pix_valid`, so release
  1.1's `pix_valid` clock-to-output is up to 8.8 ps later than release 1.0's
  at SS (5.4 ps at TT, 4.1 ps at FF), inside the port's budget.
- A profile write can give one lane request a coverage that matches neither
  the old nor the new profile, if that request is in flight across the write.
  At the top this cannot happen, since writes are taken only while the
  dispatcher is stopped with nothing in flight.
- Thin margins, traced but not changed (run margins): the lane's IR drop on
  VSS (0.495% against 0.5% after ECO 2), top hold +9.7 ps at FF on the pixel
  output to the color buffer's address, and release 1.1's top view of
  `pix_ready` at 8.75 ps from the timing run against a 10 ps tolerance (6.29
  ps in releases 1.2 and 1.3). ECO 2 leaves setup at +10.2 ps (lane) and
  +9.7 ps (top) at SS, where release 1.1 had +31.5 and +50.9 ps, and release
  1.3's top has +9.3 ps.
- The four-state run looks at the ports only. On release 1.2 it shows no
  unknown control output, although a probe of its RTL run saw the
  dispatcher's hold unknown from 16 to 29 ns while the core was out of reset
  (run eco3), so the power-up fault is shown by the random starts alone.
- The lane bench's core-reset window drives two of its 30 resets for 11.84 and
  11.75 ns, under the 12.0 ns minimum, because it counts `clk` edges from a
  ring edge (run eco3). At power-up a lane's core side can still write one
  profile register from its ring node's power-up state, while the profile
  registers are undefined.
- ECO 1's three new registers are plain flops outside the scan chains, so the
  chains keep release 1.0's lengths (reason in the integration notes). The ECO
  holds only M8, M9, V7 and V8 unchanged: the router also moves released
  neighbours' wires on M1 to M7 (run eco1).
- The placed cell count, 544,483 over both levels in release 1.3 (544,201 in
  release 1.0), is 17% above the estimate
  of about 465,000. Scan flops, the clock trees, and setup, slew and hold repair
  add about 3,000 cells to each lane and 12,000 to the top beyond synthesis.
- Block-wide `clk` skew rose from 55.3 ps to 73.7 ps with the wider lane. The
  registers alone spread 54.6 ps at SS, and the memories' clock pins arrive up
  to 19 ps after the latest register, because each hangs on a buffer of its
  own with its 25 to 50 fF pin load after the tree was balanced (run
  margins).
- Estimates: power, IR drop, the leakage at SS and every memory path rest on
  the memories' typical-only views and the stated macro power (the memories'
  leakage at SS is their typical figure, 1.03 mW of the block's 5.89 mW). No
  crosstalk analysis was run.
- Sign-off's DRC draws a fifth of the top's windows. The four draws on the
  release layout cover 1,135 of its 2,415 windows (counted from their cuts, run
  lane-drc-draws), so 1,280 were never checked. The ECO'd top's sign-off draw
  and four further draws passed and cover 1,271 of its windows. The 168 cells
  that the ECO placed lie in 76 windows, of which 65 were checked (run eco1).

## Use

The test command, which CI runs on a clean checkout:

    make ci

It runs the model tests, applies ECO 3's patches to a copy (`make eco3-sources`),
runs `signoff run --only lock,design,bench,coverage,mutants` on release 1.3's
lane and top configurations (`rast_lane_eco3`, `rast_top_eco3`), the lane flow
through placement with the project's floorplan, scan and slice-column checks,
the equivalence proof of the placed lane netlist, the top flow through
placement with its floorplan check, and `signoff run --early` on each placed
level. It ends with a line `N passed, N failed`.

`make signoff` builds release 1.3 from the checkout to GDS and views, through
the stages of releases 1.0 to 1.2 and ECO 3, runs `signoff` on ECO 3's lane and
top, one at a time, recording their figures in `runs/signoff.csv`, and beside
them writes and checks release 1.3's hand-off views (`build/handoff/1.3`), runs
the top bench's power-up case from 4,000 random starts and the own checks on
the final layouts with sign-off's parasitics. Each step's log and times are in
`build/signoff_schedule`. Other targets: `make check-lane`, `make views-lane`,
`make gds-lane`, `make place-top check-top`, `make gds-top views-top`,
`make buffers-top`, `make own-checks-bad`, `make handoff-checks`,
`make handoff-checks-bad`, `make picture-final-lane`, `make picture-final-top`,
`make equiv-lane`, `make eco1-sources`, `make eco1-cones`, `make eco1-layout`,
`make eco1-final`, `make eco1-picture`, `make eco2-lane`, `make eco2-top`,
`make eco2-own-checks`, `make eco2-handoff`, `make eco2-handoff-checks`,
`make eco2-spread-lane`, `make eco2-spread-top`, `make eco2-leakage`,
`make eco2-trace-swap`, `make eco3-sources`, `make eco3-lane-cones`,
`make eco3-lane`, `make eco3-top-cones`, `make eco3-top`, `make eco3-own-checks`,
`make eco3-handoff`, `make eco3-handoff-checks`, `make eco3-power-up`,
`make eco3-power-up-release12`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, Verilator,
KLayout and Python 3 with pytest. The synthesis, layout, simulation and
equivalence tools and the steps each one runs are listed in
[tools/README.rst](tools/README.rst); everything that is specific to them lives
in `tools/`.

`build/` holds every result and is never committed; `make` rebuilds each stage
from the committed files, keyed on the content of its inputs.
