r15: both levels signed off with the shorter bench
==================================================

Commit 325e4ae changes the bench. The slice run holds thirty-two flips at once in slice 0
(tracker entries 0 to 31) and no longer runs nine flips in slice 3; the flip that follows
the reset in ``test_mode`` is checked from line 0 for 64 lines and then ended by a core
reset. The ``csr_rst_n`` and ``wrstn`` cases run in the new ``resets`` run before its core
resets, sharing its two device-bias granules, so the bench has eleven runs. The BIST run
shifts only the result bits that its checks read and takes the top's early-March check from
its first poll. The runs' clock cycles, counted by the sign-off command's clock probe:

==============  ===========  ===========
run             r14 bench    r15 bench
==============  ===========  ===========
slice           95,395       84,467
bist            30,952       26,836
resets          23,202 [1]   18,768
the other 8     104,834      104,834
all             254,383      234,905
==============  ===========  ===========

[1] ``core_reset`` and ``other_resets``. The other eight runs are unchanged.

Before the sign-off run, every mutant drawn in r14 at both levels was run against the new
bench one at a time, from the sign-off command's mutant build with the new bench's files,
with the plusargs of its mutant runs (``+verilator+rand+reset+1`` included): the same
mutants survived at the slice, and at the top mutant 25 (the sweep flag of slice 0's entry
31) was caught and mutant 0 (the snoop hold of slice 3's entry 8) survived.

In a fresh clone of commit 325e4ae with an empty build folder, ``make route
abstract-dcoh_slice THREADS=8`` built both levels from RTL to GDS in about 8 minutes. Its
``final.def`` and ``final.v`` of both levels and ``final.spef`` of the slice equal those of
r14 byte for byte. ``make signoff THREADS=8`` then took 86 minutes and ended::

    PASS  bench        15 of 15 items passed, 970 s
    PASS  mutants      2 of 2 items passed, 1610 s
    SIGNOFF PASS dcoh_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    ...
    PASS  bench        16 of 16 items passed, 905 s
            note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 3485 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dcoh_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

followed by every own check (``make checks``) passing with the figures of r14: flat timing
+47.7 ps setup and +8.3 ps hold, flat IR 1.67% (VDD) and 2.21% (VSS) at peak power, all
chains shifting, no control output unknown after reset, SLVT 1.4% (slice) and 1.1% (top),
the top's feed points in its configuration, and ``reset-release`` on the slice's netlist.

================  ==========================  ==========================
figure            slice                       top
================  ==========================  ==========================
setup, slow       +83.7 ps                    +65.0 ps
hold, fast        +11.6 ps                    +8.3 ps
static IR         0.56% VDD, 0.53% VSS        1.11% VDD, 1.68% VSS
power             18.8 mW                     91.9 mW (each slice 18.8)
coverage          99.6% lines, 98.8% branch   99.8% lines, 99.2% branch
mutants           26 of 30, 18 of 20          26 of 30, 15 of 20
bench runs        39.1 s together             41.6 s together
================  ==========================  ==========================

Power and IR drop are estimates, since the SRAMs' power rests on their Liberty views and the
specification's figures; the workload run is unchanged, so power equals r14's. The
surviving mutants: slice 4, 9, 10, 27 (all) and 90, 92 (control); top 0, 18, 26, 29 (all)
and 93, 99, 104, 107, 109 (control), each described in the README.

The bench time, 39.1 s and 41.6 s for the same cycles, is under the bench's 40 s in the
slice's run and over it in the top's; the README gives what limits it and the three attempts.
