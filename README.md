# Margarite-DCOH

Margarite-DCOH is a device coherency agent for an accelerator's attached memory. It keeps one
bias bit for every 128 KB granule of 16 GB and sends a request straight to memory when its
granule is in device bias. A request to a host-bias granule starts a flip, which takes the
host's cached lines of the granule back before the bias changes. The agent is built in ASAP7
for 850 MHz as four hardened slices (`dcoh_slice`) around a spine (`dcoh_top`) that holds the
request crossbar, the host link queues, the recall buffer, four memory controller ports and
the AXI4-Lite registers.

![dcoh_top routed](doc/images/dcoh_top_final.png)

The routed top of release 1.0 (run r24): slices 0 and 1 in the south row, slices 2 and 3
above them mirrored, the spine with the two recall SRAMs between the rows, and the M8 and M9
mesh over everything. The routed slice is in `doc/images/dcoh_slice_final.png`. The static IR
drop at peak power is in `doc/images/dcoh_slice_ir.png` (the slice), `doc/images/dcoh_top_ir.png`
(the spine's cells, and each slice as the one point that carries its current) and
`doc/images/dcoh_agent_ir.png` (the agent flat: each slice's own map at its place and
orientation, raised by the top's drop at its feed point), all three from run r24.

## Release 1.0

Release 1.0 is commit 5983459, tagged `v1.0`. Both levels are signed off there, from a fresh
clone with an empty build folder, with the sign-off command's release bars (nothing open) and
`signoff/pending` empty: `make signoff THREADS=8 SIGNOFF_FLAGS=--release` built both
levels to GDS, ran the slice's sign-off (SIGNOFF PASS, 29 checks judged) and then the top's
(SIGNOFF PASS, 30 checks judged, `levels` and the outline goals among them), and ended with
every own check of `make checks` passing on the same layouts. `make handoff` then built the
hand-off views into `build/handoff/` with their manifest (all in run r24). The sign-off
command runs `--record` and `--release` only apart, so the figures in `runs/signoff.csv` were
written by a run of their own at the same commit, again from a fresh clone (r25), and the
release runs compared theirs with them. Later commits change only records and documents.

The release layouts are byte for byte those of runs r19 and r20, since the RTL, constraints
and flow have not changed since commit 0e92a71. Since r20 the project gained the outline goals
of the specification's limits, a faster bench (r22), the grid definition, the hand-off target,
the integration notes, the own checks of the grid plan and of growth by class, and a CI that
runs its bench lane beside its layout lane. Record r21 counts each unit's cells at synthesis
and the cells that layout adds, by class, and diagnoses the hold buffers.

What is closed: every target of the table below, both levels signed off under the release
bars, the hand-off views built from a clean checkout, the grid definition
(`doc/power_grid.rst`) with its table of built straps checked against the layouts, and the
integration notes (`doc/integration.rst`). What is open is listed under Known weaknesses:
none of it fails a check of the sign-off command or of the project.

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

Figures come from the release runs (r24) unless the row names another run
(`runs/index.rst`). Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, hold at
the fast one, both from the sign-off command.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | slack >= 0 at 1.176 ns | slice +80.6 ps, top +97.3 ps, in every mode and corner | r24 |
| hold | >= 0 | slice +12.4 ps, top +9.7 ps | r24 |
| flat timing, four slices in the top | >= 0 | setup +80.5 ps, hold +9.7 ps | r24 |
| sustained throughput | >= 3.96 requests a cycle | 4.000 (`+test=workload`) | r24 |
| device-bias read latency | <= 9 cycles | 6 (`+test=latency`) | r24 |
| static IR at peak power, top | <= 1.8% | VDD 1.53%, VSS 1.63% (estimate, SRAM power from Liberty) | r24 |
| static IR at peak power, slice | <= 0.6% | VDD 0.53%, VSS 0.55% (estimate) | r24 |
| flat static IR | <= 2.4% at peak, 3% at 1.25 x peak | VDD 2.06%, VSS 2.18% at peak; 2.58% and 2.72% at 1.25 x (estimate) | r24 |
| power at peak | | 90.4 mW for the agent, 18.3 mW a slice (estimate) | r24 |
| slice outline | at most 11,500 um2, near square, 53% | 106.016 um square, 11,239 um2, 54.2% routed | r24 |
| top outline, channel | at most 67,500 um2, channel <= 12 um | 223.328 x 294.688 um, 65,812 um2, channel 10.144 um | r24 |
| SLVT share | <= 32% of cells | slice 0.7%, top 1.6% | r24 |
| clock skew | `csr_clk` within 50 ps of `clk` | `csr_clk` 9.5 ps (slow) and 11.3 ps (fast) earlier than `clk` on average; worst pair 30.5 ps | r24 |
| cells | about 112,000 as placed | 158,180 routed (4 x 28,073 + 45,888); 115,356 buffers and ties aside (sign-off) | r24 |
| coverage | 90% of lines and branches | slice 99.6% and 98.8%; top 99.8% and 99.2% | r24 |
| mutants, slice | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%); 18 of 20 (90%) | r24 |
| mutants, top | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%); 18 of 20 (90%) | r24 |
| bench time | at most twelve runs, under 40 s together | eleven runs, 226,225 cycles: 23.9 s in the slice's sign-off run, 27.9 s in the top's | r24 |

The plan's sizes were estimates. At synthesis the slice has 21,150 cells and the top 30,812
of its own; `doc/plan.rst` (Levels and units) gives each unit's count against its estimate and
why the far-off ones differ (r21). From synthesis to the routed layout the slice gains 6,923
cells and the top 15,076. By class (r21, on the same layouts; `make check-growth` gave the same
totals in r24):

| added cells | slice | top |
|---|---|---|
| hold buffers on scan paths | 2,202 | 4,281 |
| hold buffers on functional paths | 543 | 2,991 |
| setup repair buffers and inverters, and logic it rebuilt | 3,365 | 4,769 |
| electrical repair buffers | 83 | 104 |
| clock tree buffers and inverters | 601 | 839 |
| `scan_en` tree | 220 | 287 |
| port buffers | 256 | 2,162 |
| tie cells | 76 | 4 |
| synthesized cells removed | -423 | -361 |

Most scan-path hold buffers come from chains that are stitched by placement before the clock
tree exists: neighbours on a chain hang under different clock gates, and their clock paths
part near the root. Record r21 gives the diagnosis and what stitching in the tree's order
would save (about 12,800 cells and 1,020 um2 over the agent, an estimate); that fix was not
made.

## Known weaknesses

- Bench time. The eleven runs simulate 226,225 cycles in 23.9 s (slice's run) and
  27.9 s (top's run) of the 40 s that the bench is held to (r24, `rtl_simulation_s`),
  against 37.8 s and 30.8 s in r19 and r20. The figure moves with the machine's load: the old
  bench gave 28.1 s alone and 29.1 s and 31.9 s beside other runs (r22, r23). Commit c868180
  keyed the bench's six tables of line states and times by granule instead of by line, which
  took the old and the new bench, run one after the other, from 30.1 s to 22.9 s (r22). About
  85 to 90% of what remains is the design: the simulator sees about 690 gated clocks (139 a
  slice), each a latch model evaluated on both edges of `clk`. A trial outside the project
  with register enables in place of the tracker's and flip pointers' gates took 18.2 s
  against 25.6 s; it was not made, since the bench meets its bar and an RTL change would
  need a new layout and sign-off of both levels.
- The mutants that survive (`signoff help function`, mutants) in r24 are the same as in r19 and
  r20, and they are explained by reading the RTL, not by proof: at the slice, an extra read of
  bias bank 0 on bank-1 lookups, whose data no output uses (4); tracker entry 15's granule
  clock inverted, which loads the same value half a cycle early into a free entry (9); the
  BIST drain count kept between BIST entries, where `level_idle` already covers the last
  operation taken (10); bias bank 1's March done flag kept through a core reset, which every
  March start clears before the result register can show it (26); March started on leaving
  BIST from its drain state, with the engines' SRAM pins deselected (90); and a March failure
  flag, which only a failing SRAM shows (92). At the top: the snoop hold of one tracker entry
  in slice 3 never set (0) and bit 0 of entry 29's outstanding count in slice 3 stuck at 0
  (27), which need a snoop or a count at that entry in slice 3, where the bench runs few
  flips; March started on leaving BIST from the drain state (93); and slice 3's intake in its
  March state, where snoops already wait for `level_idle` (98).
- The random run (`+test=random`) reports 3.43 requests a cycle, short of the four that the
  plan expected. A port whose newest request finds its queue to that slice full holds it in
  the skid register and takes nothing else, so requests for idle slices wait behind it
  (`doc/integration.rst`, Throughput and latency).
- Hold buffers are 13,089 of the agent's routed cells (4 x 2,745 in the slices and 7,272 in
  the top, r21), most of them in front of scan inputs, because the chains are stitched by
  placement before the clock tree exists. Stitching in the built tree's order would save about
  12,800 cells and 1,020 um2 (an estimate from r21's pre-repair paths); it was not made. Of the
  setup repair's buffers, 690 in the slice and 537 in the top drive only scan inputs.
- The ECO stage's clock-slew target (`CLOCK_SINK_SLEW`, 62 ps) is set at the slow corner,
  while sign-off judges 60 ps at the typical one. On the long, wire-dominated branches where
  it acts, the typical slew is only about 10% under the slow one (r17's ECO commits), so the
  target's margin rests on that measurement and not on a check of the flow's own.
- The epoch is one bit, so the host link must deliver or discard the old epoch's messages
  before the next core reset (`doc/interface.rst`, Resets).
- Power and IR drop rest on the SRAMs' Liberty views and the specification's figures, so they
  are estimates. The top's VSS drop is 1.63% of its 1.8% and the flat VSS drop 2.18% of 2.4%.
  The top's sign-off run reads each slice's power from the slice's passing sign-off run, so it
  must begin after the slice's has ended, as `make signoff` does. The flat IR check and the
  agent's IR map give each slice the top's drop at its one feed point, so they do not show
  how the top's drop varies across a slice's straps.
- Hand-off views. ASAP7 has one set of RC rules here, so the maximum and minimum RC SPEF of
  each level are the same file, and the corners differ only in their Liberty. The kit has no
  layout for its SRAMs, which are empty cells in both GDS files. The project writes an
  abstract LEF and Liberty views for the slice but none for the top: the chip takes the top's
  outline and pins from its GDS and netlist (`doc/integration.rst`, Estimates and open items).

## Build and test

The test command is

    make ci THREADS=8

which `.ci/run` calls. It runs two lanes side by side: the sign-off command's lock, design,
bench, coverage and mutant checks in one, and in the other the slice through synthesis,
floorplan, grid and placement with its floorplan and scan checks, the equivalence of the
placed slice to its RTL, and the early sign-off of both levels. Each line of output carries
its lane's name, and CI closes with a count of passed and failed steps. `.ci/run` passed in a
fresh clone of commit 5983459 with an empty `HOME` in 657 s on 8 threads a lane, while
another sign-off run shared the machine, against 1,444 s with the steps one after another
(r19). The bench lane, 635 s of bench, coverage and mutant runs, now sets the time, and the
layout lane takes 440 s beside it. Other targets:

| target | what it makes |
|---|---|
| `make route` | both levels through routing, fill and GDS, slice first, with the slice's views for the top |
| `make signoff` | every level to GDS, the sign-off command on each, slice first, then `make checks`; with `SIGNOFF_FLAGS=--record` the runs write their figures to `runs/signoff.csv`, and with `SIGNOFF_FLAGS=--release` they apply the release bars and compare their figures with it (the command takes one of the two at a time) |
| `make handoff` | `build/handoff/` with the views that chip integration reads, listed in `MANIFEST.tsv` and `SUMMARY.md`, from the GDS and abstract stages and each level's passing sign-off run, so it follows `make signoff`. A missing, failed or stale run fails it, and an OPEN one is taken only with `HANDOFF_ACCEPT_OPEN=1` (`make handoff-bad` shows the failures) |
| `make checks` | the project's own checks on the latest layouts: SLVT share, utilization, scan shift, the scan chains traced on the final layouts (their order in `build/checks/<level>/scan_chains.tsv`), four-state reset, skew, flat timing, flat IR, the top's feed points, the slices' reset inputs, the grid against its plan, and the cells that layout added, by class, with the agent's targets for scan-path hold buffers, hold buffers behind the top's input ports and routed cells (which release 1.0 misses) |
| `make checks-bad` | each own check on its bad case in `tests/cases`, where it must fail |
| `make ir-maps` | pictures of the static IR drop from both sign-off runs, and of the agent flat |
| `make grid-tables` | tables of the built supply straps and vias of both levels, from the final DEFs, in `build/grid/` |
| `make unit-cells` | the cells of each unit at synthesis, from a second synthesis that keeps the modules |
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
- `doc/power_grid.rst`: the supply grid of both levels, the bumps, how the slices' straps meet
  the top's stripes, and the IR budget with the measured drops; `doc/grid/` holds the generated
  tables of the built straps.
- `doc/integration.rst`: placing the agent in a chip, with its floorplan, pins, clocks,
  resets, power hook-up, test access, timing views and throughput.
- `doc/models.rst`: the protocol models, what they cover and leave out, and their findings.
- `runs/`: the run table, a record of each run that decided something, and `signoff.csv`, the
  figures of the last recorded sign-off runs.
