r18: grouped gates in the request queue, port buffers held; the slice's mutants fell short
=========================================================================================

Changes since r17, each with its reason in its commit message:

- a73625f: the request queue's links and entry lists are clocked in groups of eight, one gate
  a group, each register loading under its own select (224 gated clocks a slice become 22).
- 0adade3: the top's bump feed points for the outline that follows.
- 323f777, 0e92a71: the flow's electrical repair runs with the case analysis on
  ``test_mode`` lifted, the stage reports count limit violations the same way and count input
  ports without a buffer, the placement stage puts back port buffers that the timing-driven
  placement took out, and every port buffer is held (do-not-touch) from placement on.

Layout. In a fresh clone of commit 0e92a71 with an empty build folder, ``make gds-dcoh_slice
abstract-dcoh_slice gds-dcoh_top THREADS=8`` built both levels. Synthesis gave the slice
21,150 cells (18,259 in r17: a load select on each of the queue's 1,568 grouped bits), the
slice is 106.016 um square and the top 223.328 x 294.688 um. The placement stage put back
one port buffer at the slice and 14 at the top, and held 1,036 and 3,111 port buffers. No
stage report counted a limit violation or a bare input port after the placement, and the ECO
stage ran no round at either level. Flow figures: slice setup +67.8 ps, hold +12.5 ps, 28,073
cells; top setup +92.8 ps, hold +9.7 ps, 45,888 cells. A trial of commit 323f777 alone (port
buffers put back but not held) had timing repair take 16 of the top's port buffers out again
after the clock tree, and the ECO stage put them back at 23 ps of setup and 8 ps of hold;
commit 0e92a71 came from it.

Sign-off, the slice (``signoff run -j 6 --record``) and the top (``signoff run -j 8
--record``) side by side::

    FAIL  mutants      1 of 2 items passed, 2550 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF FAIL dcoh_slice (not signed off): 26 passed; failed: mutants; ...
    ...
    PASS  electrical   25 of 25 items passed, 1396 s
    PASS  mutants      2 of 2 items passed, 3998 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail dcoh_slice: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL dcoh_top (not signed off): 28 passed; failed: levels; ...

================  ==========================  ==========================
figure            slice                       top
================  ==========================  ==========================
setup, slow       +80.6 ps                    +97.3 ps
hold, fast        +12.4 ps                    +9.7 ps
static IR         0.534% VDD, 0.550% VSS      see below
power             18.3 mW                     see below
cells, synthesis  21,150                      30,812
cells, placed     28,073                      45,888
clock slew, TT    33.3 ps                     38.2 ps
coverage          99.6% lines, 98.8% branch   99.8% lines, 99.2% branch
mutants           25 of 30, 17 of 20          28 of 30, 18 of 20
bench runs        35.0 s together             30.4 s together
================  ==========================  ==========================

The bench's runs took 35.0 s (slice) and 30.4 s (top) with both sign-off runs side by side,
for the same 213,931 cycles that took 42 s and 48 s in r17. The top's electrical check passed
in every mode.

The slice's mutant draw changed with the RTL. Two new mutants survived: 30, tracker entry 37's
snoop hold taken from a snoop of entry 36, and 99 (control), entry 35's list head loaded while
its list held a request; the slice run had thirty-two flips, so no snoop or second held
request ever reached entries 35 to 37. Commit c5e3b5c takes the slice run to thirty-eight
flips with those cases, and is judged in r19.

The top's power (17.1 mW) and static IR (0.54% VDD, 0.58% VSS) in this run leave out the
slices: the top's run reads each slice's power from the slice's own sign-off run, which ran
beside it and had not ended when the top's power check ran, and the levels check then found
no passing slice run. These two figures do not stand for the agent; the top's run must
follow the slice's.
