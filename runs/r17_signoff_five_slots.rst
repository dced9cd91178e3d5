r17: five ownership slots a slice; the slice signed off, the top failed its electrical check
===========================================================================================

Changes since r16, each with its reason in its commit message:

- baec546: the top's ownership buffer has five slots for each slice, and the slice's credit
  counter starts at five. The slice's credit loop through the top takes five cycles, so with
  four slots a flip running alone in one slice sent 0.8 ownership requests a cycle against
  the plan's one. The bench now takes 213,931 cycles instead of 234,905; the slice run's
  thirty-two flips in slice 0 send 65,725 ownership requests by cycle 66,033 of its 68,063
  (its log prints 397 of them by cycle 717), about one a cycle, which is what the host link
  carries.
- a7fc489, a8bed2d, 29aa468, ca684d7: the ECO stage gives register clock pins over 62 ps
  of slew at the slow corner (``CLOCK_SINK_SLEW``) a buffer of their own, or splits a net
  with more than two of them into a north and a south half with a buffer each, and runs
  timing repair only on a timing miss. Sign-off judges clock slew at the typical corner
  (60 ps), where on these long wire-dominated branches the slew is only about 10% under the
  slow corner's, so the target is set at the slow corner with that margin.
- b9fa00e: the slice outline allows 17% for growth from the scan netlist to routing
  (measured 14.1% in r16 and 18.5% on the five-slot netlist, which routed at 55.7%).
- d1880e9: the slice's M6 straps are counted net by net, symmetric about the centre line.
- e81003b, 9d5ba86: the queue SRAM moves west until two M5 strap pairs cross it, 1 um from
  its pin edge: with one pair, sign-off read 0.85% of static drop at the SRAM.

Layout. In a fresh clone of commit ca684d7 with an empty build folder, ``make gds-dcoh_slice
abstract-dcoh_slice gds-dcoh_top THREADS=8`` built both levels. The slice's synthesis gave
18,259 cells (sign-off's count), the slice is 104.224 um square and routed at 53.95%, and
the top is 219.616 x 292.512 um. The ECO stage split the clock nets of snoop slots 1 and 3
(registers at 62.1 to 67.7 ps at the slow corner) into two halves each. Flow figures of the
top: setup +60.9 ps (slow), hold +11.2 ps (fast), 48,276 cells, no limit violation counted.

CI. ``.ci/run`` in a fresh clone of ca684d7 with an empty ``HOME`` passed its 12 steps in
1,370 s (8 threads), while the slice's layout ran beside it; its bench check noted 40 s for
the eleven runs.

Sign-off of the slice (``signoff run -j 8 --record``, from ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``)::

    PASS  bench        15 of 15 items passed, 1415 s
            note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 2092 s
    SIGNOFF PASS dcoh_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +64.4 ps, hold +17.0 ps; static IR 0.566% (VDD) and 0.542% (VSS) of 0.6%, both at
the queue SRAM; 18.7 mW; 24,381 cells placed; clock slew 37.2 ps at the typical corner;
coverage 99.6% of lines and 98.8% of branches; mutants 26 of 30 and 18 of 20 (survivors 4,
9, 10, 27 and 90, 92, as described in the README). Power and IR drop are estimates, since
the SRAMs' power rests on their Liberty views and the specification's figures.

Sign-off of the top, run after the slice's, failed::

    PASS  bench        16 of 16 items passed, 926 s
            note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
    FAIL  electrical   20 of 25 items passed, 1314 s
            fail slew/func/SS: 7 pins over; worst rebuffer2153/A 0.356 ns (at most 0.32), g_slice[2].u_slice/test_mode 0.3516 ns (at most 0.3197)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: mc_wb_credit[2]

The same seven pins failed in all four modes. The run was stopped after its routing check,
so drc, gatesim, power, ir and mutants of the top were not judged in r17. The top's bench
figure of 48 s was measured while trial builds and runs of the bench (below) used three to
five cores beside it.

Causes, each found by a probe of the layout:

- The flow's constraints hold ``test_mode`` at 0 by case analysis, and the router's
  electrical repair and the stage reports' limit counts leave a net under case analysis
  alone. A timing session on the routed top with the case analysis lifted showed the seven
  pins at 0.365 to 0.376 ns, and one ``repair_design`` fixed them (one buffer, one resize).
- A probe of the placement stage printed ``mc_wb_credit[2]``'s loads after each step: the
  port buffer stood after the buffer command and was gone after the timing-driven global
  placement, whose own repair took it out.

Fixes (branch work after r17, recorded in r18): commits 323f777 and 0e92a71 run the
electrical repair with ``test_mode`` free, count limit violations and bare input ports in
every stage report, put back port buffers after the timing-driven placement and hold every
port buffer from placement on.

Bench time. The slice's run read 42 s and the top's 48 s, for the same 213,931 cycles that
took 40 s in CI. The time per cycle follows the number of gated clocks in the model, and the
request queue held 224 of them in each slice (one for each of the 128 slots' links and one
each for the 48 entries' list heads and tails). A trial build of the bench with those
registers clocked in groups of eight, built with the sign-off command's own build command,
ran the slice run in 9.0 s against 14.7 s and the BIST run in 3.3 s against 5.7 s, the two
builds side by side on the same machine, and the latency run in 1.38 s against 2.3 to
2.7 s. Commit a73625f made that change (run r18).
