# Margarite-DCOH

Margarite-DCOH is a device coherency agent for an accelerator's attached memory. It keeps one
bias bit for every 128 KB granule of 16 GB and sends a request straight to memory when its
granule is in device bias. A request to a host-bias granule starts a flip, which takes the
host's cached lines of the granule back before the bias changes. The agent is built in ASAP7
for 850 MHz as four hardened slices (`dcoh_slice`) around a spine (`dcoh_top`) that holds the
request crossbar, the host link queues, the recall buffer, four memory controller ports and
the AXI4-Lite registers.

![dcoh_top routed](doc/images/dcoh_top_final.png)

The routed top of release 1.2 (run r29): slices 0 and 1 in the south row, slices 2 and 3
above them mirrored, the spine with the two recall SRAMs between the rows, and the M8 and M9
mesh over everything. The routed slice is in `doc/images/dcoh_slice_final.png`. The static IR
drop at peak power is in `doc/images/dcoh_slice_ir.png` (the slice), `doc/images/dcoh_top_ir.png`
(the spine's cells, and each slice as the one point that carries its current) and
`doc/images/dcoh_agent_ir.png` (the agent flat: each slice's own map at its place and
orientation, raised by the top's drop at its feed point), all three from run r29, whose
layouts release 1.2 rebuilds.

## Release 1.2

Release 1.2 is commit c5962db, tagged `v1.2`. Both levels are signed off there from a fresh
clone with an empty build folder and the locked testbench: `make signoff THREADS=8
SIGNOFF_FLAGS=--release` built both levels to GDS and gave SIGNOFF PASS at the slice and then
at the top under the release bars, every own check of `make checks` passed or, for the one
target listed in `signoff/pending`, printed OPEN, and `make handoff` built 43 hand-off views
(run r30, 2,590 s for the sign-off sequence). The final DEFs are byte for byte those of r29. The figures in `runs/signoff.csv` were written by a `--record` run of their own on
the same RTL, constraints and flow (r29), whose layouts the release rebuilt. Later commits
change only records and documents.

What changed since 1.1:

- RTL: the epoch reads 0 after a reset in which the core and register domains were both in
  reset at one `clk` edge, wherever their releases fall, as the interface specification
  (Resets) gives. In 1.1 the release that ended such a reset flipped it, so `STATUS` read
  0x5 after power-up and every ownership tag carried epoch 1; the locked testbench now checks
  the epoch after power-up, and `make check-epoch` reads it after joint resets released
  together, 60 cycles apart in either order and overlapping, and after resets of one domain
  alone. The top gains one register; the slice's RTL and layout are 1.1's byte for byte.
- Checks: the floorplan check (halos, pin sides, macro orientation, routing layers, M6 band)
  now runs on both levels' final layouts in `make checks`, so the top is held to its pin
  sides, its mirrored north row and the recall SRAMs' orientation; CI places the top on the
  placed slice's views and runs its placed floorplan check. Growth targets honour the
  project's rows in `signoff/pending`.
- Documents: the interface specification states the order across ports, the cycle of
  `mc_credit_init`, what a write to `STATUS` and an event in a counter's clear cycle do, the
  wait after `wrstn`, and that the top holds `h2d_req_ready` low until it leaves its BIST
  state.

| target of release 1.1 (`make check-growth-targets`) | 1.0 | 1.1 | 1.2 |
|---|---|---|---|
| scan-path hold buffers in the agent, at most 1,000 | 13,089 | 384 | 400 |
| hold buffers behind the top's input ports, at most 1,100 | 1,990 | 994 | 1,485 (open) |
| routed cells in the agent, at most 146,500 | 158,180 | 142,531 | 142,778 |

The input-port target is open in 1.2 (Known weaknesses). The top's new layout has a clock
tree of 1,084 cells where 1.1's had 1,456, and on it the gate of the host data beats'
registers cannot move ahead without putting the same hold on the wires after them. Setup at
the top is +62.4 ps (1.1: +114.6, 1.0: +97.3) and flat +41.1 ps (1.1: +101.1); the worst
path runs from `h2d_req_valid` to the enable of a snoop slot's clock gate, which is clocked
ahead with the port registers. Hold, static IR, outlines, coverage and mutant figures are as
in 1.1.

What is closed: every target of the specification in the table of targets below, both levels
signed off under the release bars, the hand-off views built from a clean checkout, the grid
definition (`doc/power_grid.rst`) with its table of built straps checked against the
layouts, and the integration notes (`doc/integration.rst`). What is open: release 1.1's target
for hold buffers behind the top's input ports, listed in `signoff/pending` with its best
figure and what limits it, and the weaknesses listed under Known weaknesses. None of them
fails a check of the sign-off command, and the open target is the one item that `make
checks` prints OPEN.

## Release 1.1

Release 1.1 is commit 3c165b9, tagged `v1.1`, and it stays buildable. Both levels are signed off there from a
fresh clone with an empty build folder and the locked testbench: `make signoff THREADS=8
SIGNOFF_FLAGS=--release` built both levels to GDS and gave SIGNOFF PASS at the slice and then
at the top under the release bars, every own check of `make checks` passed, and `make
handoff` built 43 hand-off views, each level's scan chain order among them (run r28). The figures
in `runs/signoff.csv` were written by a `--record` run of their own at commit 9d26fbf, whose
layouts are the release's (r27). The commits after it up to ffe8cfb change only records and
documents.

What changed since 1.0 is layout only; the RTL, the constraints, the testbench and the grid are
those of 1.0:

- The scan chains are still stitched at placement, so the placed design meets its chain
  checks in CI, and once the clock tree is built the registers within each chain are put in
  the tree's order (`flow/scan_order.tcl`). Each chain keeps its registers, its ends and its
  ports. `make order-<level>` judges the order on the clock tree stage without hold repair,
  in a folder of its own, and the chain check now also runs on the final layouts (`make
  check-chains`). No lock-up latch was needed (r26).
- At the top, the clock gates or clock pins of the registers behind the accelerator and host
  inputs move up the tree, at most 50 ps ahead of the mean arrival, where that lowers their
  hold shortfall (`flow/port_clocks.tcl`). An input's minimum delay counts from the mean
  arrival with no common-path credit, so a register at the mean missed hold by the derates of
  the whole tree (r26). The recall SRAMs' clock pins arrive no later than the registers'
  mean.
- Setup and hold repair keep 85 ps of setup slack in the slice and 100 ps in the top, since
  1.0's margins were those of one layout and a new one of the same netlist gave 40 ps less.

| target of release 1.1 (`make check-growth-targets`) | 1.0 | 1.1 |
|---|---|---|
| scan-path hold buffers in the agent, at most 1,000 | 13,089 | 384 |
| hold buffers behind the top's input ports, at most 1,100 | 1,990 | 994 |
| routed cells in the agent, at most 146,500 | 158,180 | 142,531 |

No margin of 1.0 was given away: setup +135.7 ps, +114.6 ps and +101.1 ps flat (1.0: +80.6,
+97.3, +80.5), hold +13.6, +13.4 and +13.0 ps (1.0: +12.4, +9.7, +9.7), and static IR, outlines,
coverage and mutant figures as in 1.0. The SLVT share rose from 0.7% to 1.9% in the slice and
from 1.6% to 6.1% in the top with the higher setup margins.

## Release 1.0

Release 1.0 is commit 5983459, tagged `v1.0`, and it stays buildable: `git checkout v1.0`
and `make signoff THREADS=8` in an empty build folder rebuild its layouts and sign-off (run
r24, with its figures recorded at the same commit in r25). Its layouts are byte for byte those
of runs r19 and r20. Record r21 counts each unit's cells at synthesis and the cells that
layout adds, by class, and diagnoses the hold buffers that release 1.1 removes.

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

Figures come from the recorded runs of release 1.2 (r29), whose layouts the release run r30
rebuilt, unless the row names another run (`runs/index.rst`). Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates, hold at the fast one, both from the sign-off command.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | slack >= 0 at 1.176 ns | slice +135.7 ps, top +62.4 ps, in every mode and corner | r29 |
| hold | >= 0 | slice +13.6 ps, top +13.2 ps | r29 |
| flat timing, four slices in the top | >= 0 | setup +41.1 ps, hold +13.3 ps | r29 |
| sustained throughput | >= 3.96 requests a cycle | 4.000 (`+test=workload`) | r29 |
| device-bias read latency | <= 9 cycles | 6 (`+test=latency`) | r29 |
| static IR at peak power, top | <= 1.8% | VDD 1.53%, VSS 1.63% (estimate, SRAM power from Liberty) | r29 |
| static IR at peak power, slice | <= 0.6% | VDD 0.53%, VSS 0.55% (estimate) | r29 |
| flat static IR | <= 2.4% at peak, 3% at 1.25 x peak | VDD 2.06%, VSS 2.18% at peak; 2.58% and 2.72% at 1.25 x (estimate) | r29 |
| power at peak | | 90.2 mW for the agent, 18.3 mW a slice, leakage 0.40 mW a slice and 0.28 mW in the spine (estimate) | r29 |
| slice outline | at most 11,500 um2, near square, 53% | 106.016 um square, 11,239 um2, 52.4% routed | r29 |
| top outline, channel | at most 67,500 um2, channel <= 12 um | 223.328 x 294.688 um, 65,812 um2, channel 10.144 um | r29 |
| SLVT share | <= 32% of cells | slice 1.9%, top 3.4% | r29 |
| clock skew | `csr_clk` within 50 ps of `clk` | `csr_clk` 4.8 ps earlier (slow) and 16.9 ps earlier (fast) than `clk` on average; worst pair 51.5 ps | r29 |
| cells | about 112,000 as placed | 142,778 routed (4 x 25,338 + 41,426); 115,287 buffers and ties aside (sign-off) | r29 |
| coverage | 90% of lines and branches | slice 99.6% and 98.8%; top 99.8% and 99.2% | r29 |
| mutants, slice | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%); 18 of 20 (90%) | r29 |
| mutants, top | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%); 18 of 20 (90%) | r29 |
| bench time | at most twelve runs, under 40 s together | eleven runs: 9.6 s in the slice's sign-off run, 13.0 s in the top's | r29 |

The plan's sizes were estimates. At synthesis the slice has 21,150 cells and the top 30,743
of its own (30,812 in 1.1); `doc/plan.rst` (Levels and units) gives each unit's count against its estimate and
why the far-off ones differ (r21). From synthesis to the routed layout, by class
(`make check-growth`, release 1.0 on the layouts of r24, release 1.1 on those of r27 and
release 1.2 on those of r29; the slice of 1.2 is 1.1's):

| added cells | slice 1.0 | slice 1.1 | top 1.0 | top 1.1 | top 1.2 |
|---|---|---|---|---|---|
| hold buffers on scan links between registers | 2,180 | 63 | 4,276 | 51 | 71 |
| hold buffers on chain entries from `scan_in` | 22 | 19 | 5 | 5 | 1 |
| hold buffers behind input ports | 286 | 298 | 1,990 | 994 | 1,485 |
| other hold buffers on functional paths | 257 | 326 | 1,001 | 1,027 | 1,312 |
| setup repair buffers and inverters, and logic it rebuilt | 3,365 | 2,618 | 4,769 | 4,728 | 4,347 |
| electrical repair buffers | 83 | 71 | 104 | 130 | 152 |
| clock tree buffers and inverters | 601 | 601 | 839 | 1,456 | 1,084 |
| `scan_en` tree | 220 | 254 | 287 | 267 | 377 |
| port buffers | 256 | 256 | 2,162 | 2,161 | 2,157 |
| tie cells | 76 | 76 | 4 | 4 | 4 |
| synthesized cells removed | -423 | -394 | -361 | -456 | -307 |
| routed cells | 28,073 | 25,338 | 45,888 | 41,179 | 41,426 |

The setup repair buffers that drive only scan inputs fell from 690 to 147 in the slice and
from 537 to 225 in the top. Most of those left take a scan input's load off a register output
that a functional path needs fast (r26). The top's clock tree grew by 617 cells at the same
settings in 1.1, most of them leaf buffers under clock gates, on a placement that the new slice
views changed; r26 did not find why. In 1.2 it has 1,084, at the same settings again (r29).

## Known weaknesses

- Bench time. The eleven runs take 9.6 s (slice's run) and 13.0 s (top's run) of the 40 s
  that the bench is held to on the machine of r29 (`rtl_simulation_s`), 10.2 s and 12.2 s on
  that of r27, and 23.9 s and 27.9 s on the machine of r24, against 37.8 s and
  30.8 s in r19 and r20. The figure moves with the machine and its load: the old
  bench gave 28.1 s alone and 29.1 s and 31.9 s beside other runs (r22, r23). Commit c868180
  keyed the bench's six tables of line states and times by granule instead of by line, which
  took the old and the new bench, run one after the other, from 30.1 s to 22.9 s (r22). About
  85 to 90% of what remains is the design: the simulator sees about 690 gated clocks (139 a
  slice), each a latch model evaluated on both edges of `clk`. A trial outside the project
  with register enables in place of the tracker's and flip pointers' gates took 18.2 s
  against 25.6 s; it was not made, since the bench meets its bar and an RTL change would
  need a new layout and sign-off of both levels.
- The mutants that survive (`signoff help function`, mutants) in r29 are the same as in r19,
  r20, r24 and r27 (the top's draw numbers the last one 99 since r29, 98 before), and they are explained by reading the RTL, not by proof: at the slice, an extra read of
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
  March state, where snoops already wait for `level_idle` (99).
- The random run (`+test=random`) stays short of four requests a cycle: a port whose newest
  request finds its queue to that slice full holds it in the skid register and takes nothing
  else, so requests for idle slices wait behind it. Its rate and the cause are in
  `doc/integration.rst` (Throughput and latency).
- Hold buffers behind the top's input ports: 1,485 in 1.2 against the target of at most
  1,100 that release 1.1 met with 994, so the target is open (`signoff/pending`, r29). The
  minimum input delays count from the mean clock arrival with no common-path credit, and the
  flow moves the clocks of the registers behind the accelerator and host inputs ahead of the
  mean to pay for it (`flow/port_clocks.tcl`). On 1.2's tree the gate of the 264 host data
  beat registers hangs 175 ps above them and moves only by whole levels of 45 to 50 ps. The
  beats feed the recall buffer's staging registers by wire, and those the SRAMs' write data,
  so each move tried put the hold on the wires after the beats: moving the beats alone (with
  scan inputs left out of the move's measure) gave 1,045 behind the inputs but 1,266 more
  functional hold buffers in all, on the staging registers' inputs among others, and moving
  the staging registers and SRAMs along gave 996 but 1,922 more, on the memory ports'
  registers, which take the SRAMs' read data, among others. Those layouts were not taken; the trials are
  kept as patches in `runs/`, which apply to `flow/port_clocks.tcl` at commit c5962db and run
  outside the build and CI (r29). Release 1.0 had 18,252 hold buffers in its 158,180 routed
  cells, 13,089 of them in front of scan inputs (r21); 1.1 had 4,901 (r27); 1.2 has 5,693 (4
  x 706 and 2,869): 400 on scan paths and 5,293 on functional ones. Six of the slice's nine
  chain entries from `scan_in` still need hold buffers, since the first register is where the
  tree puts it.
- The top's clock tree has 1,084 cells in 1.2, 1,456 in 1.1 and 839 in 1.0, at the same
  settings, and the skew of `clk` at the top's registers is 76.3 ps at the slow corner (own
  skew check, r29) with the input-port registers up to 50 ps ahead of the mean. What makes the
  tree builder's result move this much with placement was not found; it moves the input-port
  hold figure above by hundreds of buffers.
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
placed slice to its RTL, the early sign-off of both levels, and the top placed on the placed
slice's views with its floorplan check (pin sides, macro orientation, halos, layers,
utilization and chains). Each line of output carries its lane's name, and CI closes with a
count of passed and failed steps; it leaves no step out. `.ci/run` passed in a fresh clone of commit 2edc54a (release 1.2's
flow and later records) with an empty `HOME` in 450 s on 8 threads a lane, 14 steps, and in
459 s for release 1.1 (12 steps, without the top). Other targets:

| target | what it makes |
|---|---|
| `make route` | both levels through routing, fill and GDS, slice first, with the slice's views for the top |
| `make signoff` | every level to GDS, the sign-off command on each, slice first, then `make checks`; with `SIGNOFF_FLAGS=--record` the runs write their figures to `runs/signoff.csv`, and with `SIGNOFF_FLAGS=--release` they apply the release bars and compare their figures with it (the command takes one of the two at a time) |
| `make handoff` | `build/handoff/` with the views that chip integration reads, listed in `MANIFEST.tsv` and `SUMMARY.md`, from the GDS and abstract stages and each level's passing sign-off run, so it follows `make signoff`. A missing, failed or stale run fails it, and an OPEN one is taken only with `HANDOFF_ACCEPT_OPEN=1` (`make handoff-bad` shows the failures) |
| `make checks` | the project's own checks on the latest layouts: SLVT share, the floorplan of both levels (halos, pin sides, macro orientation, routing layers, M6 band), utilization, scan shift, the scan chains traced on the final layouts (their order in `build/checks/<level>/scan_chains.tsv`), four-state reset, the epoch across resets of the core and register domains (on the RTL), skew, flat timing, flat IR, the top's feed points, the slices' reset inputs, the grid against its plan, and the cells that layout added, by class, with the agent's targets for scan-path hold buffers, hold buffers behind the top's input ports and routed cells (which release 1.0 misses; a target with a row in `signoff/pending` is printed OPEN and does not fail) |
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
