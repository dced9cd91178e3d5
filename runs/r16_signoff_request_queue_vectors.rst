r16: both levels signed off on the request queue's whole-vector RTL
====================================================================

A profile of the bench (``perf`` on the latency and slice runs of r15's bench build) put
about a sixth of the simulation's time in two loops of ``rtl/slice/request_queue.sv``: the
search for the lowest free slot's index and the write of a slot's kind, each evaluated once
for every one of the 128 slots in every cycle, with a 128-bit shift or add inside each pass.
Commit a6b2f1d writes them as operations on whole vectors (each index bit an OR over the
slots whose number has that bit, from a constant mask; the kinds updated as one vector, as the
free map already was). The function is the same, and the sign-off command's equivalence
checks of this run prove both levels' netlists equal to the new RTL. The synthesized slice
netlist differs, so both levels were laid out again.

Instructions of three runs, counted by ``valgrind --tool=cachegrind --cache-sim=no`` on the
bench builds of the sign-off runs of r15 and r16 (same testbench, same cycles):

==========  ===============  ===============  ======
run         r15 bench        r16 bench        change
==========  ===============  ===============  ======
latency     5,269,671,333    3,738,809,287    -29.0%
registers   1,574,032,857    1,179,885,206    -25.0%
full        3,667,850,456    2,707,565,879    -26.2%
==========  ===============  ===============  ======

Layout. In a fresh clone of commit a6b2f1d with an empty build folder, ``make route
abstract-dcoh_slice THREADS=8`` built both levels from RTL to GDS in 8.5 minutes; a second
build from the same commit in another folder gave the same ``final.def`` and ``final.v`` at
both levels, byte for byte. The slice's synthesis gave 18,231 cells (18,127 in r15), and the
slice's outline grew from 103.200 to 103.328 um, the top's from 217.632 x 290.080 to 217.952
x 290.208 um.

Sign-off. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (commit 337f687) passed the
slice. The top's step stopped before its run: the pre-sign-off check found the top's
configuration holding the bump feed points of the old outline. ``make power-sources`` copied
the new grid's points (commit 357dc41, which changes only ``signoff/dcoh_top.toml``), and
``make signoff-dcoh_top`` and ``make checks`` with the same settings then passed::

    PASS  bench        15 of 15 items passed, 1166 s
    PASS  mutants      2 of 2 items passed, 1699 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dcoh_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    ...
    PASS  bench        16 of 16 items passed, 1328 s
            note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 4001 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dcoh_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed: flat timing +59.9 ps setup (slow) and +8.6 ps hold (fast), flat IR
1.74% (VDD) and 2.22% (VSS) at peak power and 2.77% at 1.25 times it, all 9 and 19 chains
shifting, no control output unknown after reset, SLVT 0.5% (slice) and 1.1% (top), routed
utilization 54.3% (slice) and 59.9% (top outside the slices), channels of 10.144 um, the
top's feed points in its configuration, and ``reset-release`` on the new slice netlist.

================  ==========================  ==========================
figure            slice                       top
================  ==========================  ==========================
setup, slow       +60.1 ps                    +79.2 ps
hold, fast        +13.5 ps                    +8.6 ps
static IR         0.56% VDD, 0.53% VSS        1.18% VDD, 1.69% VSS
power             18.8 mW                     92.2 mW (each slice 18.8)
cells, routed     23,729                      45,728
coverage          99.6% lines, 98.8% branch   99.8% lines, 99.2% branch
mutants           26 of 30, 18 of 20          27 of 30, 14 of 20
bench runs        37.4 s together             41.5 s together
================  ==========================  ==========================

Power and IR drop are estimates, since the SRAMs' power rests on their Liberty views and the
specification's figures. The surviving mutants: slice 4, 9, 10, 27 (all) and 90, 92
(control); top 0, 18, 27 (all) and 93, 98, 103, 106, 108, 109 (control), each described in
the README.

Bench time. The eleven runs took 37.4 s in the slice's run and 41.5 s in the top's, against
39.1 s and 41.6 s in r15, despite the quarter fewer instructions. A run of the top's bench
check alone (``signoff run signoff/dcoh_top.toml --only bench -j 8``) on an otherwise idle
machine measured 40.5 s. Run one after another, the same build's eleven runs took 23.9 s,
45.4 s and 37.3 s in three rounds, and r15's build 53.9 s, 43.9 s and 48.0 s between them;
run in pairs, old and new side by side, they took 45.0 s and 51.4 s (r15) against 38.9 s and
43.6 s (r16). The bench time stays open.
