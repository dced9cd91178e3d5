r23: release trial of both levels from a fresh clone
===================================================

Before the release we ran the whole sequence once from a fresh clone of commit d30d2d0, with
an empty build folder: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, which builds both
levels to GDS, runs the sign-off command on the slice and then on the top, and ends with
``make checks``, followed by ``make handoff``. The commit holds the outline goals of the
specification's limits, the new own checks (grid plan, growth by class) and the hand-off
target, but not yet the bench change of r22. The release bars allow nothing open, and
``signoff/pending`` is empty.

The layouts came out byte for byte as those of r19 and r20 (the final DEFs of both levels
have the same MD5 sums), since the RTL, constraints and flow are unchanged and the thread
count is the same. The sequence took 97.7 minutes, and the hand-off 39 s. The slice's run::

    PASS  bench        15 of 15 items passed, 1262 s
    PASS  drc          3 of 3 items passed, 1326 s
    PASS  mutants      2 of 2 items passed, 1578 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dcoh_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the top's, begun after it::

    PASS  bench        16 of 16 items passed, 733 s
    PASS  ir           2 of 2 items passed, 2136 s
    PASS  drc          3 of 3 items passed, 3366 s
    PASS  mutants      2 of 2 items passed, 3580 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dcoh_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure equals r19's and r20's (setup +80.6 and +97.3 ps, hold +12.4 and +9.7 ps, power
18.3 and 90.4 mW, mutants 26 of 30 and 18 of 20 at the slice, 28 of 30 and 18 of 20 at the
top, with the same survivors), except the bench's time, which the machine's load moves. The
die areas are 11,239 um\ :sup:`2` against the goal of 11,500 and 65,812 um\ :sup:`2` against
67,500.

================  ===========  ===========
bench runs        slice's run  top's run
================  ===========  ===========
r19, r20          37.8 s       30.8 s
r23               29.1 s       31.9 s
================  ===========  ===========

Both of r23's runs shared the machine with the bench and mutant runs of r22, and the top's
came within 0.1 s of the 32 s that the release aims at. So the old bench does not meet that aim
on a shared machine, which the bench change of r22 addresses.

Every own check of ``make checks`` passed, among them the new ones: the grid plan (23 rows
against the built straps, every M6 to M7 via over a slice on a strap of its own net) and the
growth by class (slice 21,150 − 423 + 7,346 = 28,073 cells, top 30,812 − 361 + 15,437 =
45,888, every added cell classed and its wires in agreement). The hand-off target collected 41
files, both runs PASS and their 42 and 47 recorded inputs in agreement with the build.

r23 is not the release: the release runs (r24) come from the commit with the bench change.
