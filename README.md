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

![Top after placement](runs/rast_top_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the hand-off notes are
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/runs.rst](runs/runs.rst).

## Status

The design is not signed off. The lane gives SIGNOFF PASS on its routed layout
(run lane-signoff). The top is routed to GDS with its designed clock trunk, but
no whole `signoff run` has been made at the top, and the project's flat
insertion, skew and timing scripts have not yet run on sign-off's parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane size | 28,000 cells planned (ceiling 56,000) | 28,971 cells, 5,504 flops | lane-first-synthesis |
| Top own size | 17,000 cells planned (ceiling 34,000) | 20,505 cells, 6,163 flops | lane-first-synthesis |
| Lane count | 16 or 12, nearer 465,000 | 16 (16 L + T = 484,041) | lane-first-synthesis |
| Lane outline | 2:1 at 58% | 120.96 x 60.48 um, 59.35% | lane-placement |
| Slice-column registers | at least 60% of lane flops, within 1 um of site | 67.6%, 0.000 um (lane's own layout) | lane-placement |
| Placed WNS at SS, lane | within 44 ps of 0 | +33.9 ps, TNS 0, hold +8.7 ps | lane-placement |
| Placed WNS at SS, top | within 44 ps of 0 | +59.5 ps, lanes untimed | top-placement |
| Lane sign-off | SIGNOFF PASS | PASS: setup +38.0 ps SS, hold +8.5 ps FF, IR 0.41% | lane-signoff |
| Routed top, flow figures | no negative slack | setup +28.7 ps SS, hold +11.9 ps FF, 0 router violations | top-route |
| SLVT share | at most 32% per level | lane 18.5%, top 9.2% of placed cells | lane-placement, top-placement |
| Capsule rate | at least 95% of peak | 100.04% | top-bench-first |
| Quadratic rate | at least 95% of peak | 100.10% | top-bench-first |
| Bit-exact against the model | every run | 10 of 10 top runs, 8 of 8 lane runs | top-bench-first |
| Insertion delay | at most 595 ps | 550.9 ps at SS, 443.8 TT, 388.8 FF (clk); ring_clk 424.7 at SS | insertion-skew on the routed top, own parasitics |
| Skew | 100 ps block, 80 ps lane | 65.5 ps block-wide, 15.2 ps within a lane, at SS | insertion-skew on the routed top, own parasitics |
| Static IR drop | 2.5% top, 0.5% lane | lane 0.41%; top not measured | lane-signoff |
| Sign-off at both levels | SIGNOFF PASS | lane PASS; top not run in full | open |

The bench and synthesis figures come from the RTL of commit 9af09b1, which the
later commits leave unchanged; the layout figures come from the flow of commit
355a794.

### Closed

- Specification, model and review table, with the second review's four cases
  settled in the specification and covered by bench runs.
- Full RTL of both levels, `LANES` = 16, all eight SRAM macros behind wrappers.
- Lane bench (8 runs) and top bench (10 runs) pass, bit-exact against the model.
  Coverage and mutants pass at both levels.
- Flow through placement at both levels on the designed floorplan, with scan
  swapped after the floorplan and stitched by location, and the lane's slice
  columns.
- The lane from placement to GDS and its views (LEF, SS, TT and FF Liberty,
  netlist), signed off with SIGNOFF PASS.
- The top's designed clock trunk, routing and GDS merge (flow figures only).
- The placed lane netlist is proved equal to the RTL.
- `signoff run --early` passes at both levels on the placed databases.

### Open

- The whole sign-off run at the top, `make signoff` from a clean checkout, and
  the top's hand-off views.
- The project's own scripts (flat timing, insertion and skew, scan shift through
  every chain, four-state reset simulation, SLVT share, utilization, slice
  columns in every lane instance) are written and run on the placed data; they
  have not yet run on sign-off's own parasitics of the final layouts. The
  insertion and skew script passes on the routed top with its own extraction
  (`make insertion-skew`).
- Mutant survivors with no test at the ports: the profile clock gate's clock
  pin inverted (visible only in netlist timing) and the `!test_mode` term of the
  lane ring node's reset (its effect is over before the minimum ring reset
  ends, and test_mode holds the lane's ring reset inactive). They stay listed as
  known misses.
- RTL freeze, with coverage in CI, is not declared yet.
- Known weaknesses found by reading the RTL against the specification: a hold
  release whose data word enters the ring more than 32 ring cycles after its
  header stays in flight until the next ring reset, and a ring word offered at
  the 4th or 5th ring_clk edge after ring_rst_n rises is counted by the top's
  entry node but dropped by the lanes. The interface forbids both, and no bench
  run covers them yet.

## Use

The test command, which CI runs on a clean checkout:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,mutants` at
both levels, the lane flow through placement with the project's floorplan, scan
and slice-column checks, the equivalence proof of the placed lane netlist, the
top flow through placement with its floorplan check, and `signoff run --early`
on each placed level. It ends with a line `N passed, N failed`.

Other targets: `make check-lane`, `make views-lane`, `make gds-lane`, `make place-top check-top`, `make signoff-own`, `make
picture-lane`, `make picture-top`, `make equiv-lane`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, Verilator,
KLayout and Python 3 with pytest. The synthesis, layout, simulation and
equivalence tools and the steps each one runs are listed in
[tools/README.rst](tools/README.rst); everything that is specific to them lives
in `tools/`.

`build/` holds every result and is never committed; `make` rebuilds each stage
from the committed files, keyed on the content of its inputs.
