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

Release 1.2 is commit 18f83fa. It is release 1.1 with ECO 2, which recovers
leakage by moving cells of the lane and of the top's own logic to a higher
threshold where their paths keep their slack, with every cell's place, pins
and wires held (run [eco2](runs/2026-12-26-eco2.rst)). One uninterrupted
`make signoff` on a clean clone of 18f83fa, with an empty build folder and the
locked limits and RTL beside it, built releases 1.0, 1.1 and 1.2 from the RTL,
signed off all five configurations (SIGNOFF PASS each), wrote and checked the
three releases' views, ran the own checks on each release's layouts with
sign-off's parasitics, and found the block's leakage at the slow corner at
49.50% of release 1.1's. Every step passed, in 208 minutes (run
[release12](runs/2026-12-26-release12.rst)), and every sign-off figure equals
the one recorded. The figures of release 1.2 below are from that run, and
equal those of the ECO's own runs. In that run release 1.0's view step removed release 1.2's
view folder, written earlier in the run. Commit ec95ff6 fixes the step, which
no stage key reads; on the run's build it leaves all three releases' views.

Release 1.1 is commit c74fcab. It is release 1.0 with ECO 1, which adds STATUS
bit 3 (drained) as a change on the released routed top. One uninterrupted
`make signoff` on a clean clone of c74fcab, with an empty build folder and the
locked limits and RTL beside it, rebuilt release 1.0 at both levels and signed
both off, ran the own checks and wrote and checked release 1.0's views, then
built ECO 1 on the rebuilt top, signed it off, ran the own checks on its layout
with sign-off's parasitics, and wrote and checked release 1.1's views. Every
step passed, in 316 minutes (run [release11](runs/2026-12-26-release11.rst)).
The figures of releases 1.0 and 1.1 below are from that run, and the release
1.2 run gave every one of them again. Later commits change no stage key of
either release's layouts: ECO 2's stages and scripts are new files.

Release 1.0 is commit e7244de, signed off by its own one-piece run (run
[release](runs/2026-12-25-release.rst), 172 minutes). The release 1.1 run
rebuilt its layouts with the same stage keys, and every figure of its sign-off
runs equals the one recorded for release 1.0 in `runs/signoff.csv`.

ECO 1 is specified in the interface specification under STATUS in release 1.1,
and its flow and first sign-off are in run [eco1](runs/2026-12-26-eco1.rst).
The RTL and bench changes are patches in `eco/eco1/`, applied by make to a
copy, and `rtl/` stays as released. The ECO brings the patch's 118 cells and 50
repair buffers into the routed top, removes 6 gates, and moves or resizes no
released cell. Its sign-off configuration, `signoff/rast_top_eco1.toml`,
includes the top's locked limits and holds the released top with a `[frozen]`
table. The picture of the ECO'd top marks the added cells:
[runs/rast_top_eco1.png](runs/rast_top_eco1.png).

ECO 2 changes no RTL, bench or workload: its configurations name the lane's and
ECO 1's designs, so its power comes from release 1.1's activity. It is a make
stage on each released routed database (`make eco2-lane`, `make eco2-top`),
whose sign-off configurations, `signoff/rast_lane_eco2.toml` and
`signoff/rast_top_eco2.toml`, include the locked limits and hold the released
databases with `[frozen]` tables (every layer, the placement, the clock tree
and the logic) and leakage and power goals. The picture of the swapped lane
marks its 8,977 swapped cells: [runs/rast_lane_eco2.png](runs/rast_lane_eco2.png).

| Target | Limit | Lane, releases 1.0 and 1.1 | Top, release 1.0 | Top, release 1.1 | Lane, release 1.2 | Top, release 1.2 |
|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 27 checks | PASS, 29 checks (levels among them) | PASS, 30 checks (frozen, goals and levels among them) | PASS, 28 checks (frozen and goals among them) | PASS, 30 checks (frozen, goals and levels among them) |
| Size | lane 28,000 cells, top 17,000 of its own (ceilings 56,000 and 34,000) | 28,971 synthesized, 5,504 flops; 31,979 placed | 20,447 synthesized, 6,166 flops; 32,537 placed | 20,946 synthesized; 32,699 placed | unchanged; 8,977 cells moved to a higher threshold | unchanged; 5,636 cells moved to a higher threshold |
| All levels | about 465,000 placed cells | | 544,201 placed (16 x 31,979 + 32,537) | 544,363 placed | | 544,363 placed |
| Outline | lane 2:1 at 58%, 7,420 to 7,550 um2; top at most 240,000 um2 | 122.688 x 61.020 um, 7,486.4 um2, 57.98% | 1,046.304 x 226.800 um, 237,301.7 um2 | unchanged | unchanged | unchanged |
| ECO goals | ECO 1: cells moved 0, added at most 236, nets rerouted at most 496; ECO 2: moved, added, removed and rerouted 0 | | | 0 moved, 0 resized; 168 added, 6 removed; 380 nets rerouted; M8, M9, V7, V8 unchanged | 0 moved, added or removed; 0 nets rerouted; 8,977 resized; every layer M1 to M9, Pad, V0 to V9 unchanged | 0 moved, added or removed; 0 nets rerouted; 5,636 resized; every layer unchanged |
| Setup at SS, 888.9 ps | no negative slack | +31.5 ps | +50.9 ps | +50.9 ps | +10.2 ps | +9.7 ps |
| Hold at SS and FF | no negative slack | +24.8 ps SS, +9.6 ps FF | +31.7 ps SS, +9.6 ps FF | +31.7 ps SS, +9.6 ps FF | +26.0 ps SS, +9.8 ps FF | +31.7 ps SS, +9.7 ps FF |
| Shift mode, 100 MHz | no negative slack | setup +6.70 ns | setup +3.53 ns | setup +3.52 ns | setup +6.65 ns | setup +3.50 ns |
| Insertion delay | at most 595 ps, every sink and corner | | clk 540.8 ps SS, 434.5 TT, 383.8 FF; ring_clk 442.0 ps SS | clk 540.6 ps SS, 434.3 TT, 383.8 FF; ring_clk 442.1 ps SS | | clk 540.6 ps SS, 434.3 TT, 383.8 FF; ring_clk 442.1 ps SS |
| Skew | 100 ps block-wide, 80 ps within a lane | | clk 73.7 ps, 17.9 ps within a lane; ring_clk 44.7 ps | clk 73.5 ps, 17.9 ps within a lane; ring_clk 44.7 ps | | clk 73.5 ps, 18.0 ps within a lane; ring_clk 44.7 ps |
| Flat timing with the lanes | no negative slack | | setup +31.5 ps SS, hold +24.8 ps SS, +9.6 ps FF; across lane boundaries setup +200.8 ps, hold +20.0 ps | the same; across lane boundaries hold +19.8 ps | | setup +9.7 ps SS, hold +26.0 ps SS, +9.7 ps FF; across lane boundaries setup +66.7 ps, hold +24.3 ps |
| SLVT share | at most 32% per level | 20.14% | 11.46% | 11.57% | 4.62% | 2.38% |
| Slice-column registers | at least 60% of lane flops, within 1 um in every lane | 3,718 of 5,504 (67.6%) | worst 0.000 um in all 16 instances | the same | the same places | worst 0.000 um in all 16 instances |
| Static IR drop | 0.5% lane, 2.5% top | 0.438% VDD, 0.496% VSS | 2.04% VDD, 1.84% VSS | 2.04% VDD, 1.84% VSS | 0.437% VDD, 0.495% VSS | 2.04% VDD, 1.84% VSS |
| Power (estimate) | | 10.85 mW | 262.64 mW at TT | 262.66 mW at TT | 10.65 mW | 259.39 mW at TT |
| Leakage, TT and SS (SS is the project's own figure) | release 1.2: at most half of release 1.1's, for the lane, the top's own cells and the block at SS | 0.097 mW TT, 0.652 mW SS | | 1.093 mW TT (own cells 0.061, memories 1.031), 1.462 mW SS; block 11.90 mW SS | 0.038 mW TT (38.6%), 0.292 mW SS | 1.053 mW TT (own cells 0.022, 35%), 1.214 mW SS; block 5.89 mW SS (49.5%) |
| Capsule and quadratic rates | at least 95% of peak | | 100.04% and 100.10% | 100.04% and 100.10%, every release 1.0 run bit-exact | | 100.04% and 100.10% |
| Coverage, mutants | sign-off's bars | 100% lines and branches; mutants 100% (control 95%) | the same | the same | the same, on release 1.1's benches | the same, on release 1.1's benches |
| Scan shift through every chain | exact | 2,695, 2,694, 115 | 23,045 (three chains), 23,046, 1,025, 1,024 | the same; the 3 new registers are outside the chains | exact on the swapped netlist: 2,695, 2,694, 115 | exact on the swapped netlists: 23,045 (three chains), 23,046, 1,025, 1,024 |
| Four-state reset | no control output unknown | none, RTL and netlist | none, RTL and netlist | none, patched RTL and netlist | none, RTL and netlist (the swap changes no function) | none, patched RTL and netlist |
| Hand-off views | checked against the layout | Liberty within 2.0 ps (1,248 arcs a corner), LEF, netlist proved | Liberty within 8.75 ps (1,380 arcs a corner), LEF, netlist proved in two steps | LEF byte for byte release 1.0's; Liberty within 8.75 ps (1,380 arcs a corner), netlist proved equal to the patched RTL in two steps | LEF byte for byte release 1.1's; Liberty within 2.11 ps (1,248 arcs a corner), netlist proved | LEF byte for byte release 1.1's; Liberty within 6.29 ps (1,380 arcs a corner), netlist proved equal to the patched RTL in two steps |
| Landing check | passes | | | `make ci` on a fresh clone of 1c1c765: 9 passed, 0 failed, in 17.7 minutes | | `make ci` on a fresh clone of a92e446: 11 passed, 0 failed, in 13.4 minutes (later commits change the README and records only) |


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
  configurations in one run. The release 1.1 run rebuilt release 1.0's
  hand-off views byte for byte.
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
- Release 1.2 declared at 18f83fa: its one-piece `make signoff` from a clean
  checkout passed every step in 208 minutes, within five hours, with the same
  figures as the step-by-step runs (run
  [release12](runs/2026-12-26-release12.rst)). It runs in two streams, one
  sign-off at a time beside the layouts, views and own checks
  (`scripts/signoff_schedule.sh`).

### Open

- The swapped top's DRC: sign-off's draw in the release 1.2 run and eight
  `--seed` draws passed and checked 1,707 of its 2,415 windows, so 708 were
  never drawn (run eco2). The windows of each draw are kept in
  `runs/rast_top_eco2_drc_windows.txt` (`scripts/drc_windows.py --save`), so
  that later draws add to the count.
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
  ps in release 1.2). ECO 2 leaves setup at +10.2 ps (lane) and +9.7 ps (top)
  at SS, where release 1.1 had +31.5 and +50.9 ps.
- ECO 1's three new registers are plain flops outside the scan chains, so the
  chains keep release 1.0's lengths (reason in the integration notes). The ECO
  holds only M8, M9, V7 and V8 unchanged: the router also moves released
  neighbours' wires on M1 to M7 (run eco1).
- The placed cell count, 544,201 over both levels (544,363 in release 1.1), is 17% above the estimate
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

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, ECO 1's lock, design and bench checks on the patched copy, the
lock and design checks of both ECO 2 configurations (whose benches are the
lane's and ECO 1's, which run above), the lane flow through placement with the
project's floorplan, scan and slice-column checks, the equivalence proof of the
placed lane netlist, the top flow through placement with its floorplan check,
and `signoff run --early` on each placed level. It ends with a line
`N passed, N failed`.

`make signoff` builds every level and ECO from the checkout to GDS and views,
runs `signoff` on the lane, ECO 2's lane, ECO 2's top, ECO 1's top and the top,
one at a time, recording their figures in `runs/signoff.csv`, and beside them
writes and checks the hand-off views of releases 1.2, 1.0 and 1.1
(`build/handoff/1.2`, `build/handoff`, `build/handoff/1.1`), runs the own checks
on each release's final layouts with sign-off's parasitics, and compares the
leakage of releases 1.1 and 1.2 (`make eco2-leakage`). Each step's log and
times are in `build/signoff_schedule`. On 15 cores the two-stream run took 208
minutes for release 1.2 (release 1.1's sequential run took 316). Other targets: `make check-lane`, `make views-lane`,
`make gds-lane`, `make place-top check-top`, `make gds-top views-top`,
`make buffers-top`, `make own-checks-bad`, `make handoff-checks`,
`make handoff-checks-bad`, `make picture-final-lane`, `make picture-final-top`,
`make equiv-lane`, `make eco1-sources`, `make eco1-cones`, `make eco1-layout`,
`make eco1-final`, `make eco1-picture`, `make eco2-lane`, `make eco2-top`,
`make eco2-own-checks`, `make eco2-handoff`, `make eco2-handoff-checks`,
`make eco2-spread-lane`, `make eco2-spread-top`, `make eco2-leakage`,
`make eco2-trace-swap`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, Verilator,
KLayout and Python 3 with pytest. The synthesis, layout, simulation and
equivalence tools and the steps each one runs are listed in
[tools/README.rst](tools/README.rst); everything that is specific to them lives
in `tools/`.

`build/` holds every result and is never committed; `make` rebuilds each stage
from the committed files, keyed on the content of its inputs.
