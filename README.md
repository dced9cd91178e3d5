# Margarite-DCOH

Margarite-DCOH is a device coherency agent for an accelerator's attached memory. It keeps one
bias bit for every 128 KB granule of 16 GB and sends a request straight to memory when its
granule is in device bias. A request to a host-bias granule starts a flip, which takes the
host's cached lines of the granule back before the bias changes. The agent is built in ASAP7
for 850 MHz as four hardened slices (`dcoh_slice`) around a spine (`dcoh_top`) that holds the
request crossbar, the host link queues, the recall buffer, four memory controller ports and
the AXI4-Lite registers.

![dcoh_top routed](doc/images/dcoh_top_final.png)

The routed top (run r16): slices 0 and 1 in the south row, slices 2 and 3 above them
mirrored, the spine with the two recall SRAMs between the rows, and the M8 and M9 mesh over
everything. The routed slice is in `doc/images/dcoh_slice_final.png`, and the static IR drop
of both levels at peak power (run r16) in `doc/images/dcoh_top_ir.png` (the spine's cells, and each
slice as the one point that carries its current) and `doc/images/dcoh_slice_ir.png`.

## State

Run r16 signed off both levels at commit 357dc41 from a fresh clone with an empty build
folder. Commit a6b2f1d rewrote two loops of the request queue as operations on whole vectors,
with the same function, because the simulator evaluated each of them once for every one of
the 128 slots in every cycle; the slice's netlist changed, and with it both layouts. In the
clone, `make route abstract-dcoh_slice THREADS=8` built both levels from RTL to GDS, and
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` ran the sign-off command on each level whole,
wrote the figures to `runs/signoff.csv` and ran the project's own checks. The slice ends in
SIGNOFF PASS with all 27 of its judged checks passing (`record` writes the figures in such a
run instead of comparing them), the top in SIGNOFF PASS with all 29 of its judged checks
passing (`levels` included), and every own check passed. The slice's run was made at commit
337f687, whose files differ from 357dc41 only in the top's bump feed points, which the top's
pre-sign-off check found moved with the new outline. Margarite-DCOH is therefore signed off
at commit 357dc41, with `signoff/pending` empty. The bench time is still open (Known
weaknesses).

RTL freeze was declared at commit 22603ad. Commit a6b2f1d changed `rtl/slice/request_queue.sv`
after it, for the bench time that the top's sign-off report of r15 gave as over 40 s, with a
profile that put about a sixth of the simulation in those two loops; the sign-off equivalence
checks of r16 prove each level's netlist equal to the new RTL with `scan_en` at 0. Since then
an RTL change needs a reason from a report, a review row or a failing test, and CI runs
coverage.

## Targets and results

Figures name the run that made them (`runs/index.rst`). Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% derates, hold at the fast one, both from the sign-off command.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | slack >= 0 at 1.176 ns | slice +60.1 ps, top +79.2 ps, in every mode and corner | r16 |
| hold | >= 0 | slice +13.5 ps, top +8.6 ps | r16 |
| flat timing, four slices in the top | >= 0 | setup +59.9 ps, hold +8.6 ps | r16 |
| sustained throughput | >= 3.96 requests a cycle | 4.000 (`+test=workload`) | r16 |
| device-bias read latency | <= 9 cycles | 6 (`+test=latency`) | r16 |
| static IR at peak power, top | <= 1.8% | VDD 1.18%, VSS 1.69% (estimate, SRAM power from Liberty) | r16 |
| static IR at peak power, slice | <= 0.6% | VDD 0.56%, VSS 0.53% (estimate) | r16 |
| flat static IR | <= 2.4% at peak, 3% at 1.25 x peak | VDD 1.74%, VSS 2.22% at peak; 2.77% at 1.25 x (estimate) | r16 |
| power at peak | | 92.2 mW for the agent, 18.8 mW a slice (estimate) | r16 |
| slice outline, utilization | near square, 53% | 103.328 um square, 52% placed, 54.3% routed | r16 |
| top outline, channel | channel <= 12 um | 217.952 x 290.208 um, channel 10.144 um | r16 |
| SLVT share | <= 32% of cells | slice 0.5%, top 1.1% | r16 |
| clock skew | `csr_clk` within 50 ps of `clk` | top `clk` 22.7 ps (fast) and 22.2 ps (slow); `csr_clk` 3.0 to 4.3 ps later on average | r16 |
| cells | about 112,000 as placed | 140,644 routed (4 x 23,729 + 45,728) | r16 |
| coverage | 90% of lines and branches | slice 99.6% and 98.8%; top 99.8% and 99.2% | r16 |
| mutants, slice | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%); 18 of 20 (90%) | r16 |
| mutants, top | 85% of 30, 70% of 20 in control | 27 of 30 (90%); 14 of 20 (70%) | r16 |
| bench time | at most twelve runs, under 40 s together | eleven runs, 234,905 cycles: 37.4 s in the slice's sign-off run, 41.5 s in the top's (open) | r16 |

## Known weaknesses

- The bench's eleven runs took 37.4 s together in the slice's sign-off run of r16 and 41.5 s
  in the top's (the sign-off command's `rtl_simulation_s`), for the same 234,905 cycles, and
  40.5 s in a run of the top's bench check alone on an otherwise idle machine, and 44 s in the
  local CI run of commit 8cdd77c: the 40 s that the bench is held to is met in one run and
  missed in the others. The sign-off command runs
  the eleven runs side by side and beside its other checks, and this machine's speed moves a
  great deal: the latency run alone took 1.67 s, 2.28 s and 2.60 s one after another, and the
  eleven runs one after another took from 23.9 s to 45.4 s in three rounds. What limits it is
  the design's flip: every flip asks the host for its 2,048 lines, a slice sends at most 0.8
  ownership requests a cycle and the host link carries one, and the mutant bars need
  thirty-two flips at once in slice 0, because the mutants of tracker entries 17, 26, 29 and 31
  show only there. That is 65,500 ownership requests and 84,467 cycles of the slice run, more
  than a third of the bench. The simulation's time per cycle is the design's model: its 1,400
  or so gated clocks each make a trigger that the simulator evaluates about four times at
  every clock edge (29% of the instructions of the registers run, by callgrind), and their
  latches take about 13% more in a profile of the slice run; the testbench's own share is 5
  to 7%. Four attempts were made. Running slice 3's nine flips after slice 0's thirty instead
  of beside them took 104,600 cycles instead of 95,400 and was not landed. Commit 325e4ae took the bench from 254,383 to 234,905
  cycles (slice 3's nine flips replaced by two more in slice 0, whose entry 31 the top's
  mutants needed; the flip after the reset in `test_mode` ended after 64 lines; the three
  resets in one run sharing its device-bias granules; the BIST run's wrapper reads cut to the
  bits that it checks): 39.1 s and 41.6 s in r15, against 43.2 s and 45.2 s in r14. A `wrck`
  that stops between wrapper operations saved 2.4% of the instructions of a run without them
  (cachegrind of the latency run), too little to change the outcome, and was not landed.
  Commit a6b2f1d wrote the request queue's free-slot index and slot kinds as whole-vector
  operations: the latency, registers and full runs take 29%, 25% and 26% fewer instructions
  (cachegrind, r15's bench against r16's), but the sign-off command's figures moved only from
  39.1 s and 41.6 s to 37.4 s and 41.5 s. Fewer gated clocks would cut the time per cycle
  further, at a cost in clock power and a new layout, and were not tried.
- The mutants that survive (`signoff help function`, mutants) are, by reading the RTL and not
  by proof: at the slice, an extra read of bias bank 0 on bank-1 lookups, whose data no output
  uses (4); tracker entry 15's granule clock inverted, which loads the same value half a cycle
  early into a free entry (9); the BIST drain count kept between BIST entries, where
  `level_idle` already covers the last operation taken (10); a March done flag kept through a
  core reset, which every March start clears (27); March started on leaving BIST from its
  drain state, with the engines' SRAM pins deselected (90); and a March failure flag, which
  only a failing SRAM shows (92). At the top: the held-list heads of tracker entries 11 and
  17 in slice 2 and 8, 12 and 38 in slice 1, the snoop hold of entry 8 in slice 3 and the
  count of entry 29 in slice 3, which need 9 to 39 flips at once in one slice (18, 108, 109,
  103, 106, 0, 27); March started on leaving BIST from the drain state (93); and slice 3's
  intake in its March state, where snoops already wait for `level_idle` (98). The numbers are
  r16's. Against r15's draw, r16's differs in one mutant at the slice, where a slot-kind
  mutant of the old loop (caught) gave way to one in the snoop push (caught), and in two at
  the top: a March last-read flag of slice 2 (survived) gave way to a slot-kind register
  (caught), and a slot-kind condition of the old loop (caught) to the held-list head gate of
  entry 8 in slice 1 (survived), so the top's control mutants fell from 15 to 14 of 20.
- The random run (`+test=random`) reports 3.45 requests a cycle, short of the four that the
  plan expects from the two-entry queue per port and slice.
- A flip running alone in one slice sends about 0.8 ownership requests a cycle, held there by
  the slice's four ownership credits against their round trip through the top, so its 2,048
  lines take about 2,560 cycles (the registers run, with its flip's first and last ownership
  request printed for the count). Flips in two or more slices share the host link, which
  carries one request a cycle. An earlier line here gave 0.45 a cycle and 4,600 cycles; that
  figure named no run and does not hold for this RTL.
- The epoch is one bit, so the host link must deliver or discard the old epoch's messages
  before the next core reset (`doc/interface.rst`, Resets).
- The top's VSS drop is 1.69% of its 1.8% share, and the flat drop on VSS is 2.22% of 2.4% (r16).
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
| `make signoff` | every level to GDS, the sign-off command on each, slice first, then `make checks`; with `SIGNOFF_FLAGS=--record` the runs write their figures to `runs/signoff.csv` |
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
