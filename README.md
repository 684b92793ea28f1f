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

![Routed top: eight lanes north and south of the band, with the memories and the top's logic in the band](runs/rast_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the hand-off notes are
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/runs.rst](runs/runs.rst).

## Status

Both levels give SIGNOFF PASS: the lane on its routed layout (run
lane-signoff) and the top on its routed layout with the lanes merged in (run
top-signoff, 29 checks, the levels check among them). The project's own checks
pass on the same layouts with sign-off's parasitics (run own-checks). These
runs were made one by one on a build that `make` made from the committed files;
`make signoff`, which makes them in one piece from a clean checkout, has not
yet passed in one piece (see Open).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | SIGNOFF PASS, 27 checks | lane-signoff (rerun on the stream of e450011) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks | top-signoff |
| Lane size | 28,000 cells planned (ceiling 56,000) | 28,971 cells, 5,504 flops | lane-first-synthesis |
| Top own size | 17,000 cells planned (ceiling 34,000) | 20,504 cells, 6,163 flops | top-signoff |
| All levels | about 465,000 cells | 483,974 synthesized (16 L + T) | top-signoff |
| Setup at SS, 888.9 ps | no negative slack | lane +38.0 ps, top +28.7 ps | lane-signoff, top-signoff |
| Hold at SS and FF | no negative slack | lane +8.5 ps, top +13.0 ps (FF) | lane-signoff, top-signoff |
| Shift mode, 100 MHz | no negative slack | top setup +3.22 ns, hold +13.0 ps | top-signoff |
| Insertion delay | at most 595 ps, both clocks, every corner | clk 531.3 ps at SS, 430.4 TT, 378.8 FF; ring_clk 436.3 ps at SS | own-checks |
| Skew | 100 ps block-wide, 80 ps within a lane | clk 55.3 ps block-wide and 15.2 ps within a lane at SS; ring_clk 44.3 ps | own-checks |
| Flat timing across the hierarchy | no negative slack | func setup +38.0 ps SS, hold +25.6 ps SS and +9.7 ps FF; shift hold +9.7 ps FF; across lane boundaries setup +132.8 ps, hold +27.7 ps | own-checks |
| SLVT share | at most 32% per level | lane 17.4%, top 17.2% of routed cells | own-checks |
| Lane utilization | 58% | 59.35% (synthesized cells over the core rows) | own-checks |
| Slice-column registers | at least 60% of lane flops, within 1 um of site in every lane | 67.6%, worst 0.000 um in all 16 instances | own-checks |
| Static IR drop | 2.5% top, 0.5% lane (3% together) | top 2.28% (VSS; VDD 1.80%), lane 0.41%, 2.69% together | top-signoff, lane-signoff |
| Capsule rate | at least 95% of peak | 100.04% | top-signoff (bench) |
| Quadratic rate | at least 95% of peak | 100.10% | top-signoff (bench) |
| Bit-exact against the model | every run | 11 of 11 top runs, 9 of 9 lane runs, on RTL and netlists | top-signoff, lane-signoff |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 99.8% and 99.7% | lane-signoff, top-signoff |
| Scan shift through every chain | exact | exact in every chain: lane 2,695, 2,694 and 115; top 23,045 to 23,046 (clk) and 1,023 (ring_clk) | own-checks |
| Four-state reset | no control output unknown after reset | none unknown, RTL and netlists of both levels | own-checks |

The figures come from the layout of commit 875cac9, which later commits leave
unchanged. The records of the runs named here are in [runs/](runs/runs.rst).

### RTL freeze

The RTL is frozen at commit 58194ff: no file under `rtl/` has changed since,
and the sign-off runs above are on that RTL. A later RTL change needs a reason
from a report, a review or a failing test. Coverage is part of the landing
check from the freeze on. The measured outlines, for the limits:

| Level | Die (width x height) | Die area | Core (width x height) | Core area |
|---|---|---|---|---|
| `rast_lane` | 120.960 x 60.480 um | 7,315.7 um2 | 119.880 x 59.400 um, at (0.540, 0.540) | 7,120.9 um2 |
| `rast_top` | 1,032.480 x 225.720 um | 233,051.4 um2 | 1,023.840 x 96.120 um, the band's rows at (4.320, 64.800) | 98,411.5 um2 |

### Closed

- Specification, model and review table. Every finding of the two reviews
  (R1 to R13, S1 to S4) has its fix and the test or run that covers it.
- Full RTL of both levels, `LANES` = 16, all eight SRAM macros behind wrappers,
  frozen at 58194ff.
- Lane bench (9 runs) and top bench (11 runs) pass bit-exact against the model,
  on RTL and on the synthesized and final netlists from three random starts and
  from all ones. Coverage and mutants pass at both levels, and coverage is in
  the landing check.
- Both levels are built by `make` from RTL to GDS: scan swapped after the
  floorplan and stitched by location (the lane's two core chains and one ring
  chain; at the top each chain runs through its lanes first and then through
  the top's own registers, none mixing clocks or ending on a synchronizer's
  first stage), the lane's own tree and the top's designed trunks with the SRAM
  clock pins joined after the tree, routing to M6 in the lane and M7 at the top,
  fill, and the lane's GDS merged into the top's.
- SIGNOFF PASS at both levels: the lane on the stream of e450011 (27 checks),
  the top on the layout of 875cac9 (29 checks, the levels check among them).
- The project's own checks pass on the final layouts with sign-off's
  parasitics (`make signoff-own`), and each was seen to fail on a bad input
  (`make own-checks-bad`).
- Hand-off views of both levels (`make handoff`): GDS, LEF, Liberty at SS, TT
  and FF each written in a session of its own, netlist, SPEF and the SDC of
  both modes.
- A clean checkout rebuilds the lane and the top byte for byte: the top's final
  DEF from a fresh clone equals the signed-off one.

### Open

- `make signoff` in one piece from a clean clone of 875cac9 rebuilt both
  levels (the top's final DEF equal byte for byte to the signed-off one), gave
  SIGNOFF PASS at the lane, and passed 29 checks at the top but failed its
  record check, because that commit did not yet hold the top's recorded figures
  (committed later, in 16f9b6f). Every figure of that run equals the recorded
  one. Its own-check step had not finished when this was written, so one
  uninterrupted `make signoff` with every step passing is still to be run.
- Known misses, with no effect at the ports: the mutant that inverts the
  profile clock gate's clock pin (a half-cycle shift of a register that is
  written only under the render hold) and the `!test_mode` term of the lane
  ring node's crossed reset, which sign-off's mutants draw at both levels.
- Known weaknesses found by reading the RTL against the specification: a hold
  release whose data word enters the ring more than 32 ring cycles after its
  header stays in flight until the next ring reset, and a ring word offered at
  the 4th or 5th `ring_clk` edge after `ring_rst_n` rises is counted by the
  top's entry node but dropped by the lanes. The interface forbids both, and no
  bench run covers them.
- Thin margins: setup +28.7 ps at SS on the `pix_ready` path to the skid
  counter, whose 464 ps budget the architecture fixes, and hold +13.0 ps at FF.
- The routed top holds about 29,000 buffers beside its 20,504 synthesized cells,
  16,500 of them from setup repair along the band; the repair settings that
  add them are to be reviewed.
- Estimates: power, IR drop and paths through the memories rest on the memories'
  typical-only views and the stated 6 mW and 3 mW a macro. Sign-off's DRC ran on
  479 of the top's 2,392 windows, and its RTL comparison rests on random cycles
  for 254 of 23,955 compare points (the compositor's alpha products).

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
the lane and then on the top, runs the project's own checks
(`make signoff-own`) on the final layouts with sign-off's parasitics, and writes
the hand-off views (`make handoff`) to `build/handoff`. It takes about two hours
on 15 cores. Other targets: `make check-lane`, `make views-lane`,
`make gds-lane`, `make place-top check-top`, `make gds-top views-top`,
`make own-checks-bad`, `make picture-final-lane`, `make picture-final-top`,
`make equiv-lane`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, Verilator,
KLayout and Python 3 with pytest. The synthesis, layout, simulation and
equivalence tools and the steps each one runs are listed in
[tools/README.rst](tools/README.rst); everything that is specific to them lives
in `tools/`.

`build/` holds every result and is never committed; `make` rebuilds each stage
from the committed files, keyed on the content of its inputs.
