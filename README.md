# Margarite-DCOH

Margarite-DCOH is a device coherency agent for an accelerator's attached memory. It keeps one
bias bit for every 128 KB granule of 16 GB and sends a request straight to memory when its
granule is in device bias. A request to a host-bias granule starts a flip, which takes the
host's cached lines of the granule back before the bias changes. The agent is built in ASAP7
for 850 MHz as four hardened slices (`dcoh_slice`) around a spine (`dcoh_top`) that holds the
request crossbar, the host link queues, the recall buffer, four memory controller ports and
the AXI4-Lite registers.

![dcoh_top routed](doc/images/dcoh_top_final.png)

The routed top (run r13): slices 0 and 1 in the south row, slices 2 and 3 above them
mirrored, the spine with the two recall SRAMs between the rows, and the M8 and M9 mesh over
everything. The routed slice is in `doc/images/dcoh_slice_final.png`, and the static IR drop
of both levels at peak power in `doc/images/dcoh_top_ir.png` (the spine's cells, and each
slice as the one point that carries its current) and `doc/images/dcoh_slice_ir.png`.

## State

Both levels are routed to GDS and have been through whole sign-off runs in every mode (run
r13, on the RTL of commit 22603ad, the bench of commit a0f456b and the layout of commit
34dfb29). Nothing is signed off. The slice's run ends in SIGNOFF OPEN: 27 of its checks pass,
and its mutant check, which misses its bar, stands in `signoff/pending`. At the
top every check passes but the mutant check and `levels`, which waits for a slice run that
passes whole; both stand in `signoff/pending`. The top's whole run ended in SIGNOFF FAIL,
because it also read two rows of `signoff/pending` that no longer held a failure; they are
gone, a run of those two checks alone passes, and a whole run of the top with the current
file has not been made. The project's own checks pass on the routed layouts.

RTL freeze is declared at commit 22603ad, the last change to `rtl/`. Since then an RTL change
needs a reason from a report, a review row or a failing test, and CI runs coverage.

## Targets and results

Figures name the run that made them (`runs/index.rst`). Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% derates, hold at the fast one, both from the sign-off command.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | slack >= 0 at 1.176 ns | slice +83.7 ps, top +65.0 ps, in every mode and corner | r13 |
| hold | >= 0 | slice +11.6 ps, top +8.3 ps | r13 |
| flat timing, four slices in the top | >= 0 | setup +47.7 ps, hold +8.3 ps | r13 |
| sustained throughput | >= 3.96 requests a cycle | 4.000 (`+test=workload`) | r13 |
| device-bias read latency | <= 9 cycles | 6 (`+test=latency`) | r13 |
| static IR at peak power, top | <= 1.8% | VDD 1.11%, VSS 1.68% (estimate, SRAM power from Liberty) | r13 |
| static IR at peak power, slice | <= 0.6% | VDD 0.56%, VSS 0.53% (estimate) | r13 |
| flat static IR | <= 2.4% at peak, 3% at 1.25 x peak | VDD 1.67%, VSS 2.21% at peak; 2.77% at 1.25 x (estimate) | r13 |
| power at peak | | 91.9 mW for the agent, 18.8 mW a slice (estimate) | r13 |
| slice outline, utilization | near square, 53% | 103.2 um square, 51.5% placed, 54.0% routed | r12 |
| top outline, channel | channel <= 12 um | 217.632 x 290.080 um, channel 10.080 um | r13 |
| SLVT share | <= 32% of cells | slice 1.4%, top 1.1% | r13 |
| clock skew | `csr_clk` within 50 ps of `clk` | top `clk` 21.5 ps (fast) and 23.8 ps (slow); `csr_clk` 11.8 to 12.3 ps earlier on average | r13 |
| cells | about 112,000 as placed | 139,355 routed (4 x 23,355 + 45,935) | r13 |
| coverage | 90% of lines and branches | slice 99.6% and 98.8%; top 99.8% and 99.2% | r13 |
| mutants, slice | 85% of 30, 70% of 20 in control | 22 of 30 (73.3%, open); 17 of 20 | r13 |
| mutants, top | 85% of 30, 70% of 20 in control | 24 of 30 (80%, open); 12 of 20 (60%, open) | r13 |

The bench's twelve runs took 36.9 s of simulation together in run r13.

## Known weaknesses

- The mutant checks miss their bars. Most survivors change behaviour that only many flips at
  once in one slice reach (tracker entries above 15), and each flip costs 2,048 ownership
  requests on one host channel, far beyond the bench's 40 s. Others need a failing SRAM, or
  capture and update of the wrapper port at one edge, which the specification excludes, or
  a reset in test mode, which no run applies. `signoff/pending` lists them.
- The random run (`+test=random`) reports 3.45 requests a cycle, short of the four that the
  plan expects from the two-entry queue per port and slice.
- A flip running alone in one slice sends about 0.45 ownership requests a cycle, so it takes
  about 4,600 cycles.
- The epoch is one bit, so the host link must deliver or discard the old epoch's messages
  before the next core reset (`doc/interface.rst`, Resets).
- The top's VSS drop is 1.68% of its 1.8% share, and the flat drop on VSS is 2.21% of 2.4%.
  The SRAMs' power rests on their Liberty views and the specification's figures, so these are
  estimates.
- About 8,500 of the top's cells are hold buffers, most of them on scan paths behind a clock
  insertion of about 500 ps.
- `make signoff` has not yet been run from a clean checkout in one go; its stages were run one
  by one on kept builds.

## Build and test

The test command is

    make ci THREADS=8

which `.ci/run` calls. It runs the sign-off command's lock, design, bench, coverage and
mutant checks, the slice through synthesis, floorplan, grid and placement with its floorplan
and scan checks, the equivalence of the placed slice to its RTL, and the early sign-off of
both levels. It closes with a count of passed and failed steps. Other targets:

| target | what it makes |
|---|---|
| `make route` | both levels through routing, fill and GDS, slice first, with the slice's views for the top |
| `make signoff` | every level to GDS, the sign-off command on each, slice first, then `make checks` |
| `make checks` | the project's own checks on the latest layouts: SLVT share, utilization, scan shift, four-state reset, skew, flat timing, flat IR, the top's feed points |
| `make checks-bad` | each own check on its bad case in `tests/cases`, where it must fail |
| `make ir-maps` | pictures of the static IR drop from both sign-off runs |
| `make picture-<level>` | a picture of the level at its latest stage |
| `make power-sources` | copies the top's bump feed points from its grid stage into its sign-off configuration |
| `make model` | the two protocol models (outside CI) |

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
  derivation of sizes and margins, and the measured figures beside the estimates.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `doc/models.rst`: the protocol models, what they cover and leave out, and their findings.
- `runs/`: the run table, a record of each run that decided something, and `signoff.csv`, the
  figures of the last recorded sign-off runs.
