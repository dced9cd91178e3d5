r20: the top signed off after the slice's passing run
=====================================================

The same clone, commit and layouts as r19 (layouts of commit 0e92a71, files of commit
c5e3b5c). The top's sign-off run (``signoff run -j 8 --record --out
build/signoff/dcoh_top_after``) began after r19's slice run had passed, while r19's own top
run was still at its mutants::

    PASS  bench        16 of 16 items passed, 1106 s
    PASS  electrical   25 of 25 items passed, 1400 s
    PASS  power        5 of 5 items passed, 1790 s
    PASS  ir           2 of 2 items passed, 2211 s
    PASS  drc          3 of 3 items passed, 3595 s
    PASS  mutants      2 of 2 items passed, 3769 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS dcoh_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With the slice's run passed, the top counted each slice's power: the agent draws 90.4 mW
(each slice 18.3 mW) on the workload run at the typical corner, and the top's static drop is
1.53% on VDD at slice 1's feed point and 1.63% on VSS at slice 0's, against 1.8%. The flat IR
check (own, ``make check-flat-ir FLAT_TOP_RUN=build/signoff/dcoh_top_after``) adds the
slice's own drop: 2.06% on VDD and 2.18% on VSS at peak power, against 2.4%, and 2.58% and 2.72% at 1.25 times peak power, against 3%. Power and IR drop
are estimates, since the SRAMs' power rests on their Liberty views and the specification's
figures. The top's IR picture (``doc/images/dcoh_top_ir.png``) comes from this run.

================  ==========================
figure            top
================  ==========================
setup, slow       +97.3 ps
hold, fast        +9.7 ps
static IR         1.53% VDD, 1.63% VSS
power             90.4 mW for the agent
cells             115,356 at both levels, buffers and ties aside (sign-off)
clock slew, TT    38.2 ps
coverage          99.8% lines, 99.2% branch
mutants           28 of 30, 18 of 20
bench runs        30.8 s together
================  ==========================

The surviving mutants are 0, 27 (all) and 93, 98 (control), the same draw and survivors as
r19's top run, each described in the README. With r19's slice run, both levels are signed off
at commit c5e3b5c; ``runs/signoff.csv`` holds the slice's figures of r19 and the top's of
this run.
