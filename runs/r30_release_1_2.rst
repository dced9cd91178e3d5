r30: release 1.2, both levels signed off under the release bars, and the hand-off build
=====================================================================================

Release 1.2 is commit c5962db. From a fresh clone of it, with an empty build folder, we ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` and then ``make handoff THREADS=8``. The
first built both levels from RTL to GDS, ran the slice's sign-off and, once that had ended,
the top's, and then every own check; it took 2,590 s, and the hand-off 26 s. The commit holds
the testbench as locked, and ``signoff/pending`` holds one row of the project's own, the
input-port hold target of release 1.1 (r29), which the sign-off command does not read as one
of its checks.

The layouts are byte for byte those of r29: the final DEFs have the MD5 sums ``4a3dd143...``
(the slice, also release 1.1's) and ``5abaab4a...`` (the top). The slice's run::

    PASS  bench        15 of 15 items passed, 353 s
    PASS  slack        84 of 84 items passed, 379 s
    PASS  drc          3 of 3 items passed, 463 s
    PASS  ir           2 of 2 items passed, 515 s
    PASS  gatesim      22 of 22 items passed, 563 s
    PASS  mutants      2 of 2 items passed, 695 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dcoh_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the top's::

    PASS  bench        16 of 16 items passed, 358 s
    PASS  slack        84 of 84 items passed, 368 s
    PASS  gatesim      22 of 22 items passed, 910 s
    PASS  ir           2 of 2 items passed, 964 s
    PASS  drc          3 of 3 items passed, 1391 s
    PASS  mutants      2 of 2 items passed, 1576 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dcoh_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure equals r29's (table in r29), the bench's time aside: 9.1 s in the slice's run
and 12.4 s in the top's. Every own check of ``make checks`` passed, the floorplan of both
final layouts and the epoch across resets among them, and the growth targets printed::

    PASS growth targets scan-path hold buffers in the agent: 400, target at most 1,000
    OPEN growth targets hold buffers behind dcoh_top's input ports: 1,485, target at most 1,100; pending: ...
    PASS growth targets routed cells in the agent: 142,778, target at most 146,500

The hand-off holds 43 files, as in 1.1, and both sign-off runs' recorded inputs (42 and 47)
agree with the build.

Not run in this sequence: CI and ``make checks-bad``. ``make checks-bad`` passed on commit
5753c47, whose scripts and cases are the release's: every bad case failed as it must, the
new ones of the floorplan check (an unmirrored west SRAM, an accelerator pin on the east
edge), the epoch check (the epoch block before its repair) and the growth targets' pending
rows (a row under a met target) among them. CI is recorded in the README.
