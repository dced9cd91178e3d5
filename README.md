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

Run r14 signed off both levels from a fresh clone with an empty build folder. There `make
route` first built both levels from RTL to GDS at commit 0b8d3aa; the clone then took commit
c835775, which changes only the bench, the specification and `signoff/pending`, and `make
signoff` found every layout stage up to date, ran the sign-off command on each level whole
and then the project's own checks. The slice ends in SIGNOFF PASS with all 28 of its checks
passing, the top in SIGNOFF PASS with all 30 of its checks passing (`levels` included), and
every own check passed. Margarite-DCOH is therefore signed off at commit c835775, with
`signoff/pending` empty. The layouts of r14 equal those of r13: their DEF files, and the slice's netlist and parasitics, compare equal byte for byte.

One own check was added after that run: `reset-release`, which holds the slice's routed
netlist to the structure that the top's hold exception on the slices' reset pins rests on.
It passes on the r14 netlist, which it reads unchanged.

RTL freeze is declared at commit 22603ad, the last change to `rtl/`. Since then an RTL change
needs a reason from a report, a review row or a failing test, and CI runs coverage.

## Targets and results

Figures name the run that made them (`runs/index.rst`). Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% derates, hold at the fast one, both from the sign-off command.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | slack >= 0 at 1.176 ns | slice +83.7 ps, top +65.0 ps, in every mode and corner | r14 |
| hold | >= 0 | slice +11.6 ps, top +8.3 ps | r14 |
| flat timing, four slices in the top | >= 0 | setup +47.7 ps, hold +8.3 ps | r14 |
| sustained throughput | >= 3.96 requests a cycle | 4.000 (`+test=workload`) | r14 |
| device-bias read latency | <= 9 cycles | 6 (`+test=latency`) | r14 |
| static IR at peak power, top | <= 1.8% | VDD 1.11%, VSS 1.68% (estimate, SRAM power from Liberty) | r14 |
| static IR at peak power, slice | <= 0.6% | VDD 0.56%, VSS 0.53% (estimate) | r14 |
| flat static IR | <= 2.4% at peak, 3% at 1.25 x peak | VDD 1.67%, VSS 2.21% at peak; 2.77% at 1.25 x (estimate) | r14 |
| power at peak | | 91.9 mW for the agent, 18.8 mW a slice (estimate) | r14 |
| slice outline, utilization | near square, 53% | 103.2 um square, 51.5% placed, 54.0% routed | r14 |
| top outline, channel | channel <= 12 um | 217.632 x 290.080 um, channel 10.080 um | r14 |
| SLVT share | <= 32% of cells | slice 1.4%, top 1.1% | r14 |
| clock skew | `csr_clk` within 50 ps of `clk` | top `clk` 21.5 ps (fast) and 23.8 ps (slow); `csr_clk` 11.8 to 12.3 ps earlier on average | r14 |
| cells | about 112,000 as placed | 139,355 routed (4 x 23,355 + 45,935) | r14 |
| coverage | 90% of lines and branches | slice 99.6% and 98.8%; top 99.8% and 99.2% | r14 |
| mutants, slice | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%); 18 of 20 (90%) | r14 |
| mutants, top | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%); 15 of 20 (75%) | r14 |
| bench time | twelve runs under 40 s together | 43.2 s (slice run) and 45 s (top run) in r14; 44.8 s one after another on an idle machine (open) | r14 |

## Known weaknesses

- The bench's twelve runs took 43.2 s together in the slice's sign-off run of r14 and 45.2 s
  in the top's, where they run beside other checks, and 44.8 s one after another on an
  otherwise idle machine (the runs of commit f2c0a55): more than the 40 s that the bench is
  held to. The slice run alone took 20.3 s of that, for about 95,000 cycles: it holds thirty
  flips at once in slice 0 and nine in slice 3 (80,000 ownership requests, at most one a
  cycle on the host link), because the mutants of tracker entries 17, 26 and 29 of slice 0
  and of entry 8 of slice 3 show only there, and both levels' mutant bars need them. The
  other eleven runs took 24.5 s.
- The mutants that survive (`signoff help function`, mutants) are, by reading the RTL and not
  by proof: at the slice, an extra read of bias bank 0 on bank-1 lookups, whose data no output
  uses (4); tracker entry 15's granule clock inverted, which loads the same value half a cycle
  early into a free entry (9); the BIST drain count kept between BIST entries, where
  `level_idle` already covers the last operation taken (10); a March done flag kept through a
  core reset, which every March start clears (27); March started on leaving BIST from its
  drain state, with the engines' SRAM pins deselected (90); and a March failure flag, which
  only a failing SRAM shows (92). At the top: the held-list heads of tracker entries 11 and
  17 in slice 2 and 12 and 38 in slice 1, the sweep flag of entry 31 in slice 0 and the count
  of entry 29 in slice 3, which need 12 to 39 flips at once in one slice (18, 104, 109, 107,
  25, 26); a March last-read flag of slice 2, whose done flag the result register shows only
  once all three engines are done (29); March started on leaving BIST from the drain state
  (93); and slice 3's intake in its March state, where snoops already wait for `level_idle`
  (99).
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
| `make checks` | the project's own checks on the latest layouts: SLVT share, utilization, scan shift, four-state reset, skew, flat timing, flat IR, the top's feed points, the slices' reset inputs |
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
