r29: the epoch after a joint reset repaired, the top laid out again and both levels recorded
=========================================================================================

Release 1.1 set the epoch to 1 at power-up. The interface specification (Resets) gives 0
after the core and register domains are reset together, as at power-up. The epoch register
in ``dcoh_top`` cleared the epoch while both synchronized resets were low and then flipped it
at every release of the core reset, the release that ends a joint reset included, so
``STATUS`` read 0x5 (``core_ready`` and epoch 1) and every ownership request carried tag bit
6 set.

The fault and its test
----------------------

The locked testbench now reads ``STATUS`` after the power-up reset and wants epoch 0. It was
copied into ``tb/`` first. On the RTL of release 1.1 (a work tree at ffe8cfb with the new
bench), ``signoff run signoff/dcoh_top.toml --only lock,bench`` failed every run::

    fail run/test=slice: BENCH FAIL cycle 288: STATUS.epoch after the power-up reset of both
    domains reads 1, not 0, after: [cycle 281] accelerator ports open 266 cycles after the core reset

Commit c723003 repairs the cause: a flag marks a reset in which both domains are in reset at
one ``clk`` edge, and the core's release that ends it leaves the epoch at 0. A reset of the
core alone still flips it, and a reset of the register block alone leaves it as it is. With
it, ``--only lock,design,bench`` passed (16 of 16 bench items). The bench checks power-up
alone, so ``make check-epoch`` (commit d85d61c) reads the epoch in a simulation of the top's
RTL after nine resets: power-up, the core alone (three times), the register block alone,
and joint resets released together, with the register block released 60 cycles after the
core, with the core released 60 cycles after the register block, and with the register
block's reset overlapping a core reset. All nine pass; on its bad case, the epoch block
before the repair (``tests/cases/epoch_flip_on_joint_release.edit``), all nine fail.

Layout
------

The slice's RTL did not change. ``make gds-dcoh_slice abstract-dcoh_slice`` in an empty build
folder gave a final DEF with the MD5 sum of release 1.1's (``4a3dd143...``). The top, with one
register more, was laid out again with the flow of release 1.1: final DEF ``5abaab4a...``,
41,426 cells (1.1: 41,179), 6,773.0 um2 of standard cells (1.1: 6,697.2).

The new placement gave the clock tree builder another tree: 1,043 buffers for ``clk`` in 10
levels (1.1: 1,401 in 16), the registers' mean arrival 45 ps later at the slow corner (476
against 431 ps in the flow's estimate after the tree) and levels of 45 to 50 ps. On it, the
input-port clock moves (``flow/port_clocks.tcl``) left the gate of the 264 host data beat
registers where it was, since one level up it would pass the beats' hold shortfall on to the
recall buffer's staging registers, which take the beats by wire; and skid gate 0 moved only
8 ps, since one level up its first register came 51.4 ps ahead of the mean, over the flow's
bound of 50. The hold buffers behind the top's input ports rose from 994 to 1,485 (``acc_*``
747, ``h2d_*`` 733), against release 1.1's target of at most 1,100.

Four trials, each a layout of the top from the same placement, counted by ``make
check-growth-targets`` on its final database:

===  ===============================================================  ==========  ==========  ===========  =========
no.  change                                                           behind      all         top's        flow's
                                                                      inputs      functional  routed       setup
                                                                                  hold        cells        (slow)
===  ===============================================================  ==========  ==========  ===========  =========
--   the flow of release 1.1 (taken)                                  1,485       2,797       41,426       +62.2 ps
1    recall SRAMs' clocks 45 ps ahead of the mean, so that the        1,596       3,114       41,490       +55.0 ps
     beats' gate may follow (the gate still stayed)
2    nearby nets of the tree, within 80 um, as further places      1,559       3,256       41,967       +42.4 ps
     for a root
3    scan inputs left out of the shortfall that decides a move,       1,045       4,063       42,373       +49.6 ps
     since the chains are reordered after it: the beats' gate
     moved one level
4    as 3, with the staging registers' gates following the beats'     996         4,719       43,026       +25.1 ps
     gate and the SRAMs' clock buffers climbing to keep their lead
===  ===============================================================  ==========  ==========  ===========  =========

Trial 4's gate group moved as planned (beats 433 ps, staging registers 420 and 417 ps,
SRAMs 387 and 386 ps, shortfall before repair 2,722 to 183), and trial 3's beats gate alone.
Both met the input-port target, but hold repair then put 1,266 and 1,922 more functional hold
buffers into the top, on the staging registers' inputs (trial 3), the memory ports'
registers that take the SRAMs' read data and the crossbar (trial 4), since each boundary of
the beats' data path is a register-to-register wire. Trial 2 found no net between two levels
for the beats' gate, whose clock pin hangs 175 ps above its registers. None of these
layouts was taken: each costs more cells and setup slack than it saves, and the input-port
count is only the place where the repair's buffers stand. The target stays open with a row
in ``signoff/pending``, which ``make check-growth-targets`` now honours (commit f0e6ffb).

The trials are kept as patches against ``flow/port_clocks.tcl``, which is unchanged since
release 1.1. ``runs/r29_port_clocks_nearby.patch`` is trial 2 with a further step, padded
points between a root's first net and the level above it; run with ``PORT_CLOCK_REACH=80``,
that version's layout held a pad cell whose name the growth check has no class for, so it
was not counted. ``runs/r29_port_clocks_trials.patch`` holds trials 3 and 4: trial 3 runs it
as it is, and trial 4 with
``PORT_CLOCK_FOLLOWERS='u_h2d_queue.u_beat_gate.u_icg>u_recall_buffer.g_stage*.u_stage_gate.u_icg'``
and ``PORT_CLOCK_MACROS='u_h2d_queue.u_beat_gate.u_icg>u_recall_buffer.u_ram_beat*.u_ram'``.
Trial 1 is ``MACRO_CLOCK_LEAD=45`` on the flow as it is. None runs in the build or in CI.

Sign-off with ``--record``
--------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on these layouts; the commits made
while it ran (d85d61c and f0e6ffb) add own checks only, and the closing ``make checks`` ran
with them. The slice's run::

    PASS  slack        84 of 84 items passed, 283 s
    PASS  bench        15 of 15 items passed, 552 s
    PASS  ir           2 of 2 items passed, 610 s
    PASS  gatesim      22 of 22 items passed, 650 s
    PASS  mutants      2 of 2 items passed, 780 s
    SIGNOFF PASS dcoh_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the top's::

    PASS  bench        16 of 16 items passed, 571 s
    PASS  slack        84 of 84 items passed, 592 s
    PASS  ir           2 of 2 items passed, 887 s
    PASS  drc          3 of 3 items passed, 1528 s
    PASS  clocks       44 of 44 items passed, 1549 s
    PASS  mutants      2 of 2 items passed, 1694 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS dcoh_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed, the floorplan check on both final layouts (5 and 4 items) and the
epoch check among them, and the growth targets printed::

    PASS growth targets scan-path hold buffers in the agent: 400, target at most 1,000
    OPEN growth targets hold buffers behind dcoh_top's input ports: 1,485, target at most 1,100; pending: ...
    PASS growth targets routed cells in the agent: 142,778, target at most 146,500

Against release 1.1 (r27):

=================================  ======================  ======================
figure                             1.1 (r27)               1.2 (r29)
=================================  ======================  ======================
setup, slice                       +135.7 ps               +135.7 ps
setup, top                         +114.6 ps               +62.4 ps
setup, flat (own check)            +101.1 ps               +41.1 ps
hold, slice                        +13.6 ps                +13.6 ps
hold, top                          +13.4 ps                +13.2 ps
hold, flat at the fast corner      +13.0 ps                +13.3 ps
static IR, slice                   0.53% / 0.55%           0.53% / 0.55%
static IR, top                     1.53% / 1.63%           1.53% / 1.63%
static IR, flat at peak            2.06% / 2.18%           2.06% / 2.18%
static IR, flat at 1.25 x peak     2.58% / 2.72%           2.58% / 2.72%
power, slice                       18.3 mW                 18.3 mW, leakage 0.40 mW
power, agent                       90.7 mW                 90.2 mW, the top's own leakage 0.28 mW
clock power, top                   2.57 mW                 2.11 mW
standard cells, top                6,697.2 um2, 41,179     6,773.0 um2, 41,426
routed cells, agent                142,531                 142,778
SLVT share                         1.9% / 6.1%             1.9% / 3.4% (agent 2.3%)
mutants, slice                     26 of 30, 18 of 20      26 of 30, 18 of 20
mutants, top                       28 of 30, 18 of 20      28 of 30, 18 of 20
coverage, top                      99.8%, 99.2%            99.8%, 99.2%
bench runs                         10.2 s, 12.2 s          9.6 s, 13.0 s
=================================  ======================  ======================

The top's worst setup path runs from ``h2d_req_valid`` to the enable of snoop slot 5's clock
gate (``bist`` and ``func`` modes, slow corner): the port's budget counts from the mean
arrival, and the gate is clocked at 288 ps, ahead of the registers with the port registers'
moves. The surviving mutants are those of r27; the top's draw numbers the last one 99 (98
before), the same change to slice 3's intake in its March state. Power and IR are estimates,
since the SRAMs' power rests on their Liberty views and the specification's figures.

Clock arrivals at the registers, from the sign-off clock check (midway between early and
late), for the integration notes:

==========  ======  ===========  ==========  ==========
clock       level   slow         typical     fast
==========  ======  ===========  ==========  ==========
``clk``     top     473.2 ps     338.6 ps    262.8 ps
``csr_clk`` top     477.8 ps     332.5 ps    250.0 ps
``wrck``    top     335.8 ps     240.7 ps    186.3 ps
==========  ======  ===========  ==========  ==========

The slice's are those of r27. The own skew check reads ``clk`` at the top's 10,288 registers
from 450.7 to 527.0 ps at the slow corner (skew 76.3 ps) and from 249.5 to 294.3 ps at the
fast one (44.8 ps), ``csr_clk`` 4.8 ps earlier than ``clk`` on average at the slow corner and
16.9 ps earlier at the fast one (worst pair 51.5 ps). Timed by the layout tool on the final
top with the sign-off run's fast-corner parasitics, the worst hold slack between the domains
is 35.3 ps from ``clk`` to ``csr_clk`` and 99.7 ps from ``csr_clk`` to ``clk``.

CI
--

``make ci THREADS=4`` with an empty build folder, before the figures were recorded, placed
the top in CI for the first time: 14 steps passed in 796 s, ``place-dcoh_top`` in 23 s and
``check-floorplan-dcoh_top`` (6 items) in 14 s.
