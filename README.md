# Margarite-DCOH

Margarite-DCOH is a device coherency agent for an accelerator's attached memory. It keeps one
bias bit for every 128 KB granule of 16 GB and sends a request straight to memory when its
granule is in device bias. A request to a host-bias granule starts a flip, which takes the
host's cached lines of the granule back before the bias changes. The agent is built in ASAP7
for 850 MHz as four hardened slices (`dcoh_slice`) around a spine (`dcoh_top`) that holds the
request crossbar, the host link queues, the recall buffer, four memory controller ports and
the AXI4-Lite registers.

![dcoh_top after placement](doc/images/dcoh_top_place.png)

The top after placement (run r07): slices 0 and 1 in the south row, slices 2 and 3 above them
mirrored, the spine with the two recall SRAMs between the rows, memory ports on the south edge.

## Targets and results

Nothing is signed off yet. Both levels are placed on the current RTL, the slice has been
routed and signed off whole once on the RTL before the last snoop fix (run r08), and the
top has been routed in a trial on older netlists: it meets setup but for 7 paths from
`rst_n` through the reset gate to the ready outputs, which miss by 226 ps at SS. The figures below name the
run that made them and its commit. `signoff/pending` lists every open item with its figure.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV 5% | setup slack >= 0 at 1.176 ns | slice routed: +52 ps in every mode; top placed, ideal clocks: +7.5 ps | r08 (slice), r07 at 7ad1c63 (top) |
| hold at FF | >= 0 | slice routed: +9 ps (r08), +12.0 ps in a later trial with the current layout scripts; top routed trial: +15.4 ps | r08 |
| sustained throughput | >= 3.96 requests a cycle | 4.000 (`+test=workload`) | sign-off bench check, 9c6eea5 |
| device-bias read latency | <= 9 cycles | 6 (`+test=latency`) | sign-off bench check, 9c6eea5 |
| slice utilization | 53% | 53.1% at placement | CI steps, 86f7e2e |
| slice outline | near square, pins north, M1 to M6 | 101.152 x 101.152 um | r07 |
| top outline, channel | channel <= 12 um, M1 to M7 | 213.472 x 282.592 um, channel 10.016 um | r07 |
| SLVT share | <= 32% of cells | slice 2.1%, top 2.0% | r07 |
| static IR, 1.25 x peak | <= 3% per rail (slice 0.6%, top 1.8%) | not measured yet | |
| cells | about 112,000 as placed | 123,297 (4 x 20,348 + 41,905) | r07 |
| coverage | 90% of lines and branches | passed | sign-off coverage check, 9c6eea5 |
| mutants | 85% of 30, 70% of 20 in control logic | 66.7% and 55% (open) | sign-off mutant check, 9c6eea5 |

The bench's eleven runs take 36.4 s of simulation together. The two protocol models
(`make model`) pass all five of their runs with the rules that the specification took from
their four findings.

## Known weaknesses

- The run with uniformly random slices (`+test=random`) reports 3.45 requests a cycle, short of
  the four that the plan expects from the two-entry queue per port and slice.
- A flip running alone in one slice sends about 0.45 ownership requests a cycle, so it takes
  about 4,600 cycles; four slices flipping together fill the host link at one a cycle.
- The epoch is one bit, so the host link must deliver or discard the old epoch's messages
  before the next core reset, and must be reset with a reset of the core and register domains
  together (`doc/interface.rst`, Resets).
- The mutant check leaves survivors in clock-gate enables and the wrapper port's instruction
  capture and shift, which the bench does not yet observe.

## Build and test

The test command is

    make ci THREADS=8

which `.ci/run` calls. It runs the sign-off command's lock, design, bench and mutant checks, the
slice through synthesis, floorplan, grid and placement with its floorplan and scan checks,
the equivalence of the placed slice to its RTL, and the early sign-off of both levels. It
closes with a count of passed and failed steps. Other targets:

| target | what it makes |
|---|---|
| `make place` | both levels through placement, slice first, with the slice's abstract for the top |
| `make picture-<level>` | a picture of the placed level |
| `make model` | the two protocol models (outside CI) |
| `make signoff` | every level from a clean checkout and the sign-off command |

`build/` may be a link to a cache folder. Each stage is redone only when the content of its
inputs changes, so a new checkout over a kept build reruns nothing.

The project needs the installed sign-off command, `signoff`, which judges every level against
`signoff/<level>.toml` and the locked limits in `signoff/<level>.limits.toml`. The tools that
synthesize, place and route, simulate and check equivalence, their versions and which one runs
each step are described in `tools/README.rst`. The ASAP7 platform is read from its installed
place and never copied.

## Documents

- `doc/interface.rst`: the specification of every port and register, the ordering rules,
  resets, BIST and scan.
- `doc/plan.rst`: the implementation plan, with the floorplan, clocking, grid and the
  derivation of sizes and margins.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `doc/models.rst`: the protocol models, what they cover and leave out, and their findings.
- `runs/`: the run table and a record of each run that decided something.
