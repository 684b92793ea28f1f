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

## Release 1.0

Release 1.0 is commit e7244de. One uninterrupted `make signoff` on a
clean clone of that commit, with an empty build folder, built both levels to
GDS, gave SIGNOFF PASS at the lane (26 checks) and at the top (28 checks, the
levels check among them), passed every own check on sign-off's parasitics, and
built and checked the hand-off views, in 172 minutes (run release in
[runs/](runs/2026-12-25-release.rst)). Later commits change documents only, and
no stage key. The figures below are from that run. The landing check (`make
ci`) passed on a fresh clone of the same commit, beside the release run: 8
passed, 0 failed, in 21 minutes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | SIGNOFF PASS, 26 checks | release |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 28 checks | release |
| Lane size | 28,000 cells planned (ceiling 56,000) | 28,971 synthesized cells, 5,504 flops; 31,979 placed | release |
| Top own size | 17,000 cells planned (ceiling 34,000) | 20,447 synthesized cells, 6,166 flops; 32,537 placed | release |
| All levels | about 465,000 placed cells | 483,917 synthesized (16 x 28,967 + 20,445, sign-off's count without buffers and ties); 544,201 placed (16 x 31,979 + 32,537) | release |
| Lane outline | 2:1 at 58%, die 7,420 to 7,550 um2 | 122.688 x 61.020 um, 7,486.4 um2, 57.98% | release |
| Top outline | at most 240,000 um2 | 1,046.304 x 226.800 um, 237,301.7 um2 | release |
| Setup at SS, 888.9 ps | no negative slack | lane +31.5 ps, top +50.9 ps | release |
| Hold at SS and FF | no negative slack | lane +9.6 ps, top +9.6 ps (FF) | release |
| Shift mode, 100 MHz | no negative slack | top setup +3.53 ns | release |
| Insertion delay | at most 595 ps, every sink and corner | clk 540.8 ps SS, 434.5 TT, 383.8 FF; ring_clk 442.0 ps SS | release |
| Skew | 100 ps block-wide, 80 ps within a lane | clk 73.7 ps block-wide, 17.9 ps within a lane (SS); ring_clk 44.7 ps | release |
| Flat timing across the hierarchy | no negative slack | func setup +31.5 ps SS, hold +24.8 ps SS, +9.6 ps FF; across lane boundaries setup +200.8 ps, hold +20.0 ps | release |
| SLVT share | at most 32% per level | lane 20.14%, top 11.46% | release |
| Slice-column registers | at least 60% of lane flops, within 1 um in every lane | 3,718 of 5,504 (67.6%), worst 0.000 um in all 16 instances | release |
| Static IR drop | 2.5% top, 0.5% lane | top 2.04% VDD, 1.84% VSS; lane 0.438% VDD, 0.496% VSS | release |
| Power | estimate | 262.6 mW at TT (lane 10.85 mW) | release |
| Capsule and quadratic rates | at least 95% of peak | 100.04% and 100.10% | release (bench) |
| Bit-exact against the model | every run | every lane and top run, on RTL and netlists | release |
| Coverage, mutants | sign-off's bars | 100% lines and branches, mutants 100% (control 95%) at both levels | release |
| Scan shift through every chain | exact | lane 2,695, 2,694, 115; top 23,045 (three chains), 23,046, 1,025, 1,024 | release |
| Four-state reset | no control output unknown | none, on RTL and netlists of both levels | release |
| DRC, further draws | pass | `--seed 2` and `--seed 3` on the release layout: pass, 483 of 2,415 windows each | drc-seeds |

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
- SIGNOFF PASS at both levels, every own check passing, in one `make signoff`.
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

### Open

- Mutant survivor, a listed miss: the `!test_mode` term of the lane ring node's
  crossed reset has no effect at any port under the specified reset lengths
  (lane +test=test_mode and top +test=reset_min were tried).
- Gaps in the interface found by the benches: which stage reads the profile
  registers first after a write, the longest time a handshake may stay open,
  and the outcome of setting the hold while it is already set.
- Thin margins: the lane's IR drop on VSS (0.496% against 0.5%; it was 0.41%
  on the earlier outline and the rise is not analysed), top hold +9.6 ps at FF
  on the pixel output to the color buffer's address, and the top's view of
  `pix_ready` at 8.75 ps from the timing run against a 10 ps tolerance.
- The placed cell count, 544,201 over both levels, is 17% above the estimate
  of about 465,000. Scan flops, the clock trees, and setup, slew and hold repair
  add about 3,000 cells to each lane and 12,000 to the top beyond synthesis.
- Block-wide `clk` skew rose from 55.3 ps to 73.7 ps with the wider lane. The
  registers alone spread 54.6 ps at SS. The memories' clock pins arrive up to
  19 ps after the latest register, and at FF the color buffer's clock comes
  16.5 ps after the register that drives its address, which is the top's
  +9.6 ps hold path. Why the memories' clocks came later was not traced.
- Estimates: power, IR drop and every memory path rest on the memories'
  typical-only views and the stated macro power. No crosstalk analysis was run.
- Sign-off's DRC draws a fifth of the top's windows. Three draws passed on the
  release layout, which leaves at least 966 of the 2,415 windows unchecked.

## Use

The test command, which CI runs on a clean checkout:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the lane flow through placement with the project's floorplan,
scan and slice-column checks, the equivalence proof of the placed lane netlist,
the top flow through placement with its floorplan check, and
`signoff run --early` on each placed level. It ends with a line
`N passed, N failed`.

`make signoff` builds both levels from the checkout to GDS, runs `signoff` on
the lane and then on the top (recording their figures in `runs/signoff.csv`),
runs the project's own checks (`make signoff-own`) on the final layouts with
sign-off's parasitics, writes the hand-off views (`make handoff`) to
`build/handoff` and checks them (`make handoff-checks`). It took 172 minutes
on 15 cores. Other targets:
`make check-lane`, `make views-lane`, `make gds-lane`,
`make place-top check-top`, `make gds-top views-top`, `make buffers-top`,
`make own-checks-bad`, `make handoff-checks`, `make handoff-checks-bad`,
`make picture-final-lane`, `make picture-final-top`, `make equiv-lane`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, Verilator,
KLayout and Python 3 with pytest. The synthesis, layout, simulation and
equivalence tools and the steps each one runs are listed in
[tools/README.rst](tools/README.rst); everything that is specific to them lives
in `tools/`.

`build/` holds every result and is never committed; `make` rebuilds each stage
from the committed files, keyed on the content of its inputs.
