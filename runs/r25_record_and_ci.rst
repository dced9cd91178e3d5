r25: the figures recorded at release 1.0, and CI
================================================

The sign-off command writes ``runs/signoff.csv`` only in a run without ``--release``, so the
release's figures were recorded in runs of their own. From another fresh clone of commit
5983459, with an empty build folder, we built both levels (``make gds-dcoh_slice
gds-dcoh_top THREADS=8``, 700 s) and then ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``, which ran the sign-off command on the slice and then on the top,
each with ``--record``, and ended with ``make checks``. The layouts and the slice's views are
byte for byte those of r24. Most of the top's run shared the machine with r24's top run and
with CI::

    SIGNOFF PASS dcoh_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dcoh_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs passed whole, the outline goals and the top's ``levels`` among their checks, and
wrote ``runs/signoff.csv``. The file came out byte for byte as committed, since every recorded
figure equals r19's and r20's. The bench took 21.9 s in the slice's run and 20.0 s in the
top's. Every own check of ``make checks`` passed again on this clone's layouts.

CI
--

``.ci/run`` ran in a third fresh clone of commit 5983459 with an empty ``HOME``, while this
record's top run shared the machine. Its two lanes ran side by side for the first time, and it
passed in 657 s, against 1,444 s in r19 with the steps one after another:

================================  ==========  ======
step                              result      time
================================  ==========  ======
bench (lock, design, bench,       passed      635 s
coverage, mutants of the top)
design-dcoh_slice                 passed      22 s
synthesis to placement of the     passed      34 s
slice, with its checks
check-floorplan-dcoh_top          left out    no placed top in CI
equiv-dcoh_slice                  passed      15 s
early-dcoh_slice                  passed      178 s
synth-dcoh_top                    passed      9 s
early-dcoh_top                    passed      204 s
================================  ==========  ======

The bench lane now sets CI's time: its mutant runs are the sign-off command's own, which
shares them over the threads that it is given, so no step can move beside it. The layout lane
takes 440 s.
