r28: release 1.1, both levels signed off under the release bars, and the hand-off build
======================================================================================

Release 1.1 is commit 3c165b9. From a fresh clone of it, with an empty build folder, we ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, then ``make checks`` and ``make handoff
THREADS=8``. The first built both levels from RTL to GDS, ran the slice's sign-off and, once
that had ended, the top's, and then every own check. The commit holds the testbench as
locked, ``signoff/pending`` is empty, and the release bars allow nothing open. The sequence
took 51 minutes, ``make checks`` 48 s more and the hand-off 29 s. Against r27 the commit adds
only records, documents and ``runs/signoff.csv`` from r27's ``--record`` run.

The layouts are byte for byte those of r27: the final DEFs of both levels have the same MD5
sums (``4a3dd143...`` for the slice, ``e2a2dcf0...`` for the top). The slice's run::

    PASS  bench        15 of 15 items passed, 476 s
    PASS  slack        84 of 84 items passed, 493 s
    PASS  ir           2 of 2 items passed, 562 s
    PASS  drc          3 of 3 items passed, 707 s
    PASS  gatesim      22 of 22 items passed, 736 s
    PASS  mutants      2 of 2 items passed, 896 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dcoh_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the top's::

    PASS  slack        84 of 84 items passed, 403 s
    PASS  bench        16 of 16 items passed, 559 s
    PASS  gatesim      22 of 22 items passed, 1017 s
    PASS  ir           2 of 2 items passed, 1042 s
    PASS  drc          3 of 3 items passed, 1605 s
    PASS  mutants      2 of 2 items passed, 1760 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dcoh_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure equals r27's (table in r27), the bench's time aside: 12.2 s in the slice's run
and 11.4 s in the top's. In short: setup +135.7 / +114.6 / +101.1 ps (slice, top, flat), hold
+13.6 / +13.4 / +13.0 ps, static IR 0.53% / 0.55% (slice), 1.53% / 1.63% (top) and 2.06% /
2.18% flat at peak (2.58% / 2.72% at 1.25 x), power 18.3 mW a slice and 90.7 mW for the
agent, mutants 26 of 30 and 18 of 20 (slice), 28 of 30 and 18 of 20 (top), and 142,531 routed
cells in the agent. Power and IR are estimates, since the SRAMs' power rests on their Liberty
views and the specification's figures.

Every own check of ``make checks`` passed, the three targets of the release among them::

    PASS growth targets scan-path hold buffers in the agent: 384, target at most 1,000
    PASS growth targets hold buffers behind dcoh_top's input ports: 994, target at most 1,100
    PASS growth targets routed cells in the agent: 142,531, target at most 146,500

The hand-off holds 43 files, two more than 1.0's: each level's scan chain order as traced on
its final layout (``dcoh_slice/scan_chains.tsv``, 5,688 stages, and
``dcoh_top/scan_chains.tsv``, 10,397 stages, which names the slice instances that chains 10 to
18 pass), listed in ``MANIFEST.tsv``. Both sign-off runs' recorded inputs (42 and 47) agree
with the build.

Not run in this sequence: CI and ``make checks-bad``. ``.ci/run`` passed afterwards in a fresh
clone of commit 08433c1, which has the release's flow and later documents, with an empty
``HOME`` (12 steps, 459 s). ``make checks-bad`` passed on the commit of r26, and no check has
changed since.
