r27: figures recorded for the chain order and port clocks, both levels SIGNOFF PASS
===================================================================================

At commit 9d26fbf (the layouts of r26), ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran
the slice's sign-off, then the top's, then every own check, on the build folder of r26. Both
runs passed every check that applies and wrote their figures to ``runs/signoff.csv``. The
slice's run took 12.5 minutes and the top's 28 (the machine is faster than the one of r24)::

    PASS  bench        15 of 15 items passed, 388 s
    PASS  drc          3 of 3 items passed, 563 s
    PASS  gatesim      22 of 22 items passed, 609 s
    PASS  mutants      2 of 2 items passed, 744 s
    SIGNOFF PASS dcoh_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  bench        16 of 16 items passed, 871 s
    PASS  gatesim      22 of 22 items passed, 1005 s
    PASS  drc          3 of 3 items passed, 1488 s
    PASS  mutants      2 of 2 items passed, 1667 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS dcoh_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Against release 1.0 (r24), no margin is given away:

=================================  ======================  ======================
figure                             1.0 (r24)               9d26fbf (r27)
=================================  ======================  ======================
setup, slice                       +80.6 ps                +135.7 ps
setup, top                         +97.3 ps                +114.6 ps
setup, flat (own check)            +80.5 ps                +101.1 ps
hold, slice                        +12.4 ps                +13.6 ps
hold, top                          +9.7 ps                 +13.4 ps
hold, flat at the fast corner      +9.7 ps                 +13.0 ps
static IR, slice                   0.53% / 0.55%           0.53% / 0.55%
static IR, top                     1.53% / 1.63%           1.53% / 1.63%
static IR, flat at peak            2.06% / 2.18%           2.06% / 2.18%
static IR, flat at 1.25 x peak     2.58% / 2.72%           2.58% / 2.72%
power, slice                       18.3 mW                 18.3 mW, leakage 0.40 mW
power, agent                       90.4 mW                 90.7 mW, the top's own leakage 0.31 mW
clock power, top                   not recorded            2.57 mW
standard cells, slice              4,204.4 um2, 28,073     4,007.2 um2, 25,338
standard cells, top                7,092.8 um2, 45,888     6,697.2 um2, 41,179
routed cells, agent                158,180                 142,531
slice utilization                  54.2%                   52.4% (own check, of its core)
die area                           11,239 / 65,812 um2     unchanged
SLVT share                         0.7% / 1.6%             1.9% / 6.1% (agent 3.1%)
mutants, slice                     26 of 30, 18 of 20      26 of 30, 18 of 20
mutants, top                       28 of 30, 18 of 20      28 of 30, 18 of 20
coverage, slice                    99.6%, 98.8%            99.6%, 98.8%
coverage, top                      99.8%, 99.2%            99.8%, 99.2%
bench runs                         23.9 s, 27.9 s          10.2 s, 12.2 s
=================================  ======================  ======================

The static drops come out the same to 0.01% because the grid, the bumps and the SRAMs' power
(82.2 of the agent's 90.7 mW) did not change. The bench times are this machine's and are not
comparable with r24's. The surviving mutants are the same as in 1.0 (slice 4, 9, 10, 26, 90,
92; top 0, 27, 93, 98). Power and IR are estimates, since the SRAMs' power rests on their
Liberty views and the specification's figures.

Mean clock arrival at the registers, which the integration notes give to the chip (sign-off,
midway between early and late):

==========  ======  ===========  ==========  ==========
clock       level   slow         typical     fast
==========  ======  ===========  ==========  ==========
``clk``     top     437.3 ps     325.4 ps    264.6 ps
``csr_clk`` top     470.1 ps     331.4 ps    253.5 ps
``wrck``    top     271.4 ps     207.4 ps    172.9 ps
``clk``     slice   274.7 ps     193.2 ps    147.9 ps
``wrck``    slice   111.9 ps     78.5 ps     59.9 ps
==========  ======  ===========  ==========  ==========

The own skew check reads ``csr_clk`` 22.7 ps after ``clk`` at the slow corner and 17.9 ps before
it at the fast one (mean insertion by the late arrival at each register, at most 50 ps
apart). In 1.0 ``csr_clk`` was earlier at both corners.

Every own check passed: SLVT, utilization, the scan shift of all 28 chains, the chains on the
final layouts, four-state reset, skew, flat timing, flat IR, the top's feed points, the
slices' reset inputs, the grid plan (23 items), growth by class and the three targets (384,
994 and 142,531 against 1,000, 1,100 and 146,500).

The layout pictures (``doc/images/dcoh_slice_final.png``, ``doc/images/dcoh_top_final.png``)
and the IR maps (``doc/images/*_ir.png``, ``make ir-maps``) are drawn from these layouts and
runs.

Not run here: the release bars, which the command takes only in a run without ``--record``
(r28), and the hand-off.
