r19: the slice signed off on the grouped-gate RTL; the top's run counted no slice power
=======================================================================================

Changes since r18: commit c5e3b5c, the slice run's thirty-eight flips (reason in its commit
message). The bench is no input of the layouts, so r18's layouts (commit 0e92a71, built in a
fresh clone with an empty build folder) were signed off again after ``git pull`` in the same
clone.

CI. ``.ci/run`` in a fresh clone of c5e3b5c with an empty ``HOME`` passed its 12 steps in
1,444 s on 8 threads, beside the top's sign-off run; its bench check gave no note of over
40 s.

Sign-off of the slice (``signoff run -j 8 --record``)::

    PASS  bench        15 of 15 items passed, 1213 s
    PASS  mutants      2 of 2 items passed, 2518 s
    SIGNOFF PASS dcoh_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Sign-off of the top (``signoff run -j 7 --record``), begun 13 minutes after the slice's and
while it ran::

    PASS  bench        16 of 16 items passed, 1507 s
    PASS  electrical   25 of 25 items passed, 1552 s
    PASS  power        5 of 5 items passed, 2318 s
    PASS  ir           2 of 2 items passed, 3005 s
    PASS  drc          3 of 3 items passed, 4954 s
    PASS  mutants      2 of 2 items passed, 5125 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail dcoh_slice: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL dcoh_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

================  ==========================  ==========================
figure            slice                       top
================  ==========================  ==========================
setup, slow       +80.6 ps                    97.3
hold, fast        +12.4 ps                    9.7
static IR         0.534% VDD, 0.550% VSS      not valid (no slice power)
power             18.3 mW                     not valid (no slice power)
cells, synthesis  21,150                      30,812
cells, routed     28,073                      45,888
utilization       54.2%                       59.5% outside the slices
clock slew, TT    33.3 ps                     38.2 ps
coverage          99.6% lines, 98.8% branch   99.8% and 99.2%
mutants           26 of 30, 18 of 20          28 of 30 (93.3%); 18 of 20 (90%)
bench runs        37.8 s together             37.2 s together
================  ==========================  ==========================

The top's power check listed each slice's cells at 0 W, and its IR check and the flat IR check
(own) found the spine's drop alone: 0.54% and 0.58% at the recall SRAMs, 0.20 mV at a slice's
feed point, against 1.18% and 1.69% with the slices' current in r16. By the sign-off command's
description of levels, each copy of a block counts with its own passing sign-off run's power;
the top's run began before the slice's had passed. So the top's IR and power are not judged
by r19, and the top is not signed off by it. A whole run of the top begun after the slice's
run had ended was under way when this record was written; it is not part of r19.

Own checks (``make checks THREADS=2``, the flat IR, feed-point and reset-release checks again
once the top's IR had run): all passed. SLVT 0.7% (slice) and 1.6% (top); routed utilization
54.2% (slice) and 59.5% (top outside the slices); channels 10.144 um; all 9 and 19 chains
shifting; no control output unknown after reset; skew of ``clk`` 40.7 ps (slice, slow),
29.4 ps (top, slow) and 18.4 ps (top, fast), ``csr_clk`` 9.5 to 11.3 ps earlier than ``clk``
on average; flat timing +80.5 ps setup (slow) and +9.7 ps hold (fast); flat IR 0.56% and 0.58%
(without the slices' current, as above); the top's feed points in its configuration; the
slice's reset inputs reaching only their synchronizers.

Power and IR drop are estimates, since the SRAMs' power rests on their Liberty views and the
specification's figures. The slice's surviving mutants are 4, 9, 10, 26 (all) and 90, 92
(control), each described in the README; 30 and 99 of r18 are caught, by ``test=slice``.

``runs/signoff.csv`` holds both levels' figures as r19's runs recorded them; the top's
``power_mw`` there (17.1) leaves the slices out, as above.
