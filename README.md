# Margarite-DCOH

Margarite-DCOH is a device coherency agent for an accelerator's attached memory. It keeps one
bias bit for every 128 KB granule of 16 GB and sends a request straight to memory when its
granule is in device bias. A request to a host-bias granule starts a flip, which takes the
host's cached lines of the granule back before the bias changes. The agent is built in ASAP7
for 850 MHz as four hardened slices (`dcoh_slice`) around a spine (`dcoh_top`) that holds the
request crossbar, the host link queues, the recall buffer, four memory controller ports and
the AXI4-Lite registers.

![dcoh_top routed](doc/images/dcoh_top_final.png)

The routed top (runs r19 and r20): slices 0 and 1 in the south row, slices 2 and 3 above them
mirrored, the spine with the two recall SRAMs between the rows, and the M8 and M9 mesh over
everything. The routed slice is in `doc/images/dcoh_slice_final.png`, and the static IR drop
of both levels at peak power in `doc/images/dcoh_slice_ir.png` (run r19) and
`doc/images/dcoh_top_ir.png` (run r20: the spine's cells, and each slice as the one point that
carries its current).

## State

Both levels are signed off at commit c5e3b5c, from a fresh clone with an empty build folder,
with `signoff/pending` empty. The layouts were built at commit 0e92a71 (`make gds-dcoh_slice
abstract-dcoh_slice gds-dcoh_top THREADS=8`); c5e3b5c differs from it only in the bench and
the records, none of them an input of the layouts. Run r19's slice run (`signoff run -j 8
--record`) ends in SIGNOFF PASS with all 27 of its judged checks passing, and run r20's top
run (`-j 8 --record`), begun after it, in SIGNOFF PASS with all 29 (`levels` included). A top
run of r19, begun while the slice's was still running, failed `levels` and counted no power in
the slices: the top's run takes each slice's power from the slice's passing run, so it must
follow it, as `make signoff` does. Every own check (`make checks`) passed on these layouts,
the flat IR check on r20's run. `.ci/run` passed in a fresh clone of c5e3b5c with an empty
`HOME` (12 steps, 1,444 s on 8 threads).

Since r16 (records r17 to r20): the top's ownership buffer has five slots for each slice, so a
flip running alone sends one ownership request a cycle; the ECO stage buffers register clock
pins over its slew target; the flow repairs the `test_mode` net and holds the port buffers,
whose absence failed the top's electrical check in r17; the request queue's links and lists
share a gate among eight, which took the bench's time from 42 s and 48 s (r17) to 37.8 s and
30.8 s (r19, r20) for more cycles; and the slice run has thirty-eight flips, for two
mutants of r18's draw.

RTL freeze was declared at commit 22603ad. Since then an RTL change needs a reason from a
report, a review row or a failing test, and CI runs coverage. Three changes were made after it,
each proved equal to its netlists by the sign-off equivalence checks with `scan_en` at 0:
commit a6b2f1d wrote two loops of the request queue as operations on whole vectors, for the
bench time that the top's sign-off report of r15 gave as over 40 s; commit baec546 gave the
top's ownership buffer five slots for each slice, since with four a flip running alone sent
0.8 ownership requests a cycle against the plan's one (the slice's credit loop takes five
cycles); and commit a73625f clocked the request queue's links and entry lists in groups of
eight, one gate a group, for the bench time that r17's sign-off reports gave as 42 s and 48 s.

## Targets and results

Figures name the run that made them (`runs/index.rst`). Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% derates, hold at the fast one, both from the sign-off command.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | slack >= 0 at 1.176 ns | slice +80.6 ps, top +97.3 ps, in every mode and corner | r19, r20 |
| hold | >= 0 | slice +12.4 ps, top +9.7 ps | r19, r20 |
| flat timing, four slices in the top | >= 0 | setup +80.5 ps, hold +9.7 ps | r19 |
| sustained throughput | >= 3.96 requests a cycle | 4.000 (`+test=workload`) | r19 |
| device-bias read latency | <= 9 cycles | 6 (`+test=latency`) | r19 |
| static IR at peak power, top | <= 1.8% | VDD 1.53%, VSS 1.63% (estimate, SRAM power from Liberty) | r20 |
| static IR at peak power, slice | <= 0.6% | VDD 0.53%, VSS 0.55% (estimate) | r19 |
| flat static IR | <= 2.4% at peak, 3% at 1.25 x peak | VDD 2.06%, VSS 2.18% at peak; 2.58% and 2.72% at 1.25 x (estimate) | r20 |
| power at peak | | 90.4 mW for the agent, 18.3 mW a slice (estimate) | r20, r19 |
| slice outline, utilization | near square, 53% | 106.016 um square, 54.2% routed | r19 |
| top outline, channel | channel <= 12 um | 223.328 x 294.688 um, channel 10.144 um | r19 |
| SLVT share | <= 32% of cells | slice 0.7%, top 1.6% | r19 |
| clock skew | `csr_clk` within 50 ps of `clk` | top `clk` 18.4 ps (fast) and 29.4 ps (slow); `csr_clk` 9.5 to 11.3 ps earlier on average | r19 |
| cells | about 112,000 as placed | 158,180 routed (4 x 28,073 + 45,888); 115,356 buffers and ties aside (sign-off) | r19, r20 |
| coverage | 90% of lines and branches | slice 99.6% and 98.8%; top 99.8% and 99.2% | r19 |
| mutants, slice | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%); 18 of 20 (90%) | r19 |
| mutants, top | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%); 18 of 20 (90%) | r20 |
| bench time | at most twelve runs, under 40 s together | eleven runs, 226,225 cycles: 37.8 s in the slice's sign-off run, 30.8 s in the top's | r19, r20 |

## Known weaknesses

- Bench time. The eleven runs took 37.8 s together in the slice's sign-off run of r19, 37.2 s
  in r19's top run and 30.8 s in r20's (the sign-off command's `rtl_simulation_s`), for
  226,225 cycles, under the 40 s that the bench is held to but not by much in the first two:
  this machine's speed moves a great deal, and each of those runs shared it with another
  sign-off run. The same RTL's bench took 35.0 s and
  30.4 s in r18 for 213,931 cycles, and r17's RTL 42 s and 48 s. The gain comes from commit
  a73625f, which clocks the request queue's links and lists in groups of eight (22 gated
  clocks a slice instead of 224): side by side on the same machine the slice run took 9.0 s
  against 14.7 s and the BIST run 3.3 s against 5.7 s (r17's record). It costs a load select
  on each of the 1,568 grouped bits, 2,891 more cells a slice at synthesis and a 106.016 um
  slice instead of 104.224 um; the slice's clock power fell from 1.82 to 1.51 mW and its
  power from 18.7 to 18.3 mW (r17, r19; estimates). What limits the bench is the flip: the
  mutant bars need thirty-eight flips at once in slice 0, whose 77,824 ownership requests the
  host link takes at one a cycle, so the slice run is 80,357 of the bench's cycles.
- The mutants that survive (`signoff help function`, mutants) in r19 are, by reading the RTL
  and not by proof: at the slice, an extra read of bias bank 0 on bank-1 lookups, whose data
  no output uses (4); tracker entry 15's granule clock inverted, which loads the same value
  half a cycle early into a free entry (9); the BIST drain count kept between BIST entries,
  where `level_idle` already covers the last operation taken (10); bias bank 1's March done
  flag kept through a core reset, which every March start clears before the result register
  can show it (26); March started on leaving BIST from its drain state, with the engines'
  SRAM pins deselected (90); and a March failure flag, which only a failing SRAM shows (92).
  At the top: the snoop hold of one tracker entry in slice 3 never set (0) and bit 0 of entry
  29's outstanding count in slice 3 stuck at 0 (27), which need a snoop or a count at that
  entry in slice 3, where the bench runs few flips; March started on leaving BIST from the
  drain state (93); and slice 3's intake in its March state, where snoops already wait for
  `level_idle` (98).
- The random run (`+test=random`) reports 3.43 requests a cycle, short of the four that the
  plan expects from the two-entry queue per port and slice.
- The ECO stage's clock-slew target (`CLOCK_SINK_SLEW`, 62 ps) is set at the slow corner,
  while sign-off judges 60 ps at the typical one. On the long, wire-dominated branches where
  it acts, the typical slew is only about 10% under the slow one (r17's ECO commits), so the
  target's margin rests on that measurement and not on a check of the flow's own.
- The epoch is one bit, so the host link must deliver or discard the old epoch's messages
  before the next core reset (`doc/interface.rst`, Resets).
- Power and IR drop rest on the SRAMs' Liberty views and the specification's figures, so they
  are estimates. The top's VSS drop is 1.63% of its 1.8% and the flat VSS drop 2.18% of 2.4%
  (r20). The top's sign-off run reads each slice's power from the slice's passing sign-off
  run, so it must begin after the slice's has ended; begun earlier in r18 and r19, it counted
  no power in the slices.
- About 8,500 of the top's cells were hold buffers in r16, most of them on scan paths behind
  a clock insertion of about 500 ps; r19 was not counted.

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
| `make handoff` | `build/handoff/` with the views that chip integration reads, listed in `MANIFEST.tsv` and `SUMMARY.md`, from the GDS and abstract stages and each level's passing sign-off run, so it follows `make signoff`. A missing, failed or stale run fails it, and an OPEN one is taken only with `HANDOFF_ACCEPT_OPEN=1` (`make handoff-bad` shows the failures) |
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
- `doc/integration.rst`: placing the agent in a chip, with its floorplan, pins, clocks,
  resets, power hook-up, test access, timing views and throughput.
- `doc/models.rst`: the protocol models, what they cover and leave out, and their findings.
- `runs/`: the run table, a record of each run that decided something, and `signoff.csv`, the
  figures of the last recorded sign-off runs.
