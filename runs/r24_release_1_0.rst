r24: release 1.0, both levels signed off under the release bars, and the hand-off build
======================================================================================

Release 1.0 is commit 5983459. From a fresh clone of it, with an empty build folder, we ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` and then ``make handoff THREADS=8``. The
first builds both levels to GDS, runs the sign-off command on the slice and, once that has
ended, on the top, and then runs every own check (``make checks``). The release bars allow
nothing open, and ``signoff/pending`` is empty. The sequence took 88 minutes and the hand-off
31 s. Against r23 the commit adds the bench change of r22 and no input of the layouts.

A first attempt gave the sign-off command ``--record --release`` together, which it refuses
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your
own``). The release runs therefore compare their figures with ``runs/signoff.csv`` as
committed (record check, within 2%), and the figures were written in a run of their own at the
same commit (r25).

The layouts are byte for byte those of r19, r20 and r23: the final DEFs and the slice's views
have the same MD5 sums. The slice's run::

    PASS  slack        84 of 84 items passed, 830 s
    PASS  bench        15 of 15 items passed, 1166 s
    PASS  coverage     3 of 3 items passed, 1408 s
    PASS  drc          3 of 3 items passed, 1496 s
    PASS  gatesim      22 of 22 items passed, 1537 s
    PASS  power        4 of 4 items passed, 1658 s
    PASS  ir           2 of 2 items passed, 1796 s
    PASS  mutants      2 of 2 items passed, 1799 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dcoh_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the top's::

    PASS  bench        16 of 16 items passed, 1156 s
    PASS  slack        84 of 84 items passed, 1306 s
    PASS  power        5 of 5 items passed, 1529 s
    PASS  gatesim      22 of 22 items passed, 1942 s
    PASS  ir           2 of 2 items passed, 1944 s
    PASS  drc          3 of 3 items passed, 2861 s
    PASS  mutants      2 of 2 items passed, 3041 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dcoh_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=======================  ==================================  ==================================
figure                   slice                               top
=======================  ==================================  ==================================
setup, slow              +80.6 ps                            +97.3 ps
hold, fast               +12.4 ps                            +9.7 ps
die area (goal)          11,239 um2 (at most 11,500)         65,812 um2 (at most 67,500)
static IR                0.53% VDD, 0.55% VSS (of 0.6%)      1.53% VDD, 1.63% VSS (of 1.8%)
power                    18.3 mW                             90.4 mW for the agent
clock slew, TT           33.3 ps                             38.2 ps
coverage                 99.6% lines, 98.8% branches         99.8% lines, 99.2% branches
mutants                  26 of 30, 18 of 20                  28 of 30, 18 of 20
bench runs               23.9 s                              27.9 s
=======================  ==================================  ==================================

Power and IR drop are estimates, since the SRAMs' power rests on their Liberty views and the
specification's figures. The surviving mutants are the same as in r19 and r20 (slice 4, 9,
10, 26 and 90, 92; top 0, 27 and 93, 98). The bench's 23.9 s and 27.9 s are within the 32 s
that the release aims at, against 37.8 s and 30.8 s in r19 and r20 and 29.1 s and 31.9 s in
r23 with the old bench.

Own checks
----------

Every check of ``make checks`` passed on these layouts and runs:

=============================  ===========================================================
check                          result
=============================  ===========================================================
flat timing, ``func``          setup +80.5 ps (slow), +262.5 ps (fast); hold +23.3 ps (slow),
                               +9.7 ps (fast)
flat IR                        2.06% VDD, 2.18% VSS at peak; 2.58% and 2.72% at 1.25 x peak
skew                           ``csr_clk`` 9.5 ps (slow) and 11.3 ps (fast) earlier than
                               ``clk`` on average, worst pair of flops 30.5 ps apart
scan shift                     5,688 flops in the slice's chains, 33,113 in the top's
SLVT                           0.7% (slice), 1.6% (top), 0.9% over the agent
utilization                    54.2% (slice), 59.5% (spine), channel 10.144 um
grid plan                      23 rows as built; every M6 to M7 via over a slice on a strap
growth by class                slice 21,150 − 423 + 7,346 = 28,073; top 30,812 − 361 +
                               15,437 = 45,888, the same classes as in r21
other checks                   pass: the slices' reset inputs, four-state reset of RTL and
                               netlist, the top's feed points in its sign-off configuration
=============================  ===========================================================

The IR pictures that ``make ir-maps`` drew from these runs are byte for byte those in
``doc/images`` (slice, top and agent), and the routed pictures there show the same layouts.

Hand-off build
--------------

``make handoff`` found both runs PASS and the 42 and 47 inputs that they recorded equal to the
build and the tree, and wrote 41 files (358 MB) to ``build/handoff/`` with ``MANIFEST.tsv``
and ``SUMMARY.md``, at commit 5983459 with a clean tree:

=====================  ==========================================================================
level                  views
=====================  ==========================================================================
``dcoh_slice``         GDS; abstract LEF, M6 open from y = 70.688 to 106.016 um; Liberty at slow,
                       typical and fast; final netlist; SPEF; SDC of ``func``, ``shift``,
                       ``bist`` and ``wrapper``; gate-level logs of the flip and BIST runs (four
                       each); sign-off report; table of built straps; IR map
``dcoh_top``           GDS with ``dcoh_slice`` placed four times and alike to the slice's own
                       GDS; final netlist; SPEF; SDC of the four modes; gate-level logs of the
                       flip and BIST runs; sign-off report; table of built straps; IR map
agent                  flat IR map
=====================  ==========================================================================

The sign-off runs extracted SS, TT and FF parasitics with the one set of RC rules that ASAP7
has here, and the three files of each level are byte-identical, so one SPEF a level serves as
both the maximum and the minimum RC corner. Each mode's SDC is the one that the run's timing
applied at SS on the routed tree, written back with the tree's mean arrival resolved. The
SRAMs are empty cells in both GDS files, because the kit has no layout for them.

Not run here: ``.ci/run`` (run after r25), and no simulation beyond the sign-off command's own.
