r13: the dense mesh, and whole sign-off runs of both levels
============================================================

The top was built again from its grid stage with the dense M8 and M9 mesh (commit da10b5f);
the slice is the layout of r12. The top's layout reports gave +64.7 ps of setup at the slow
corner and +10.1 ps of hold at the fast one, with 45,935 cells. A run of the power and ir
checks alone gave the first figures of the new grid::

    PASS  ir           2 of 2 items passed
    VDD: worst drop 7.80 mV (1.11% of 0.7 V)
    VSS: worst drop 11.79 mV (1.68% of 0.7 V)

against 26.5 mV and 29.4 mV in r12, for 91.9 mW of the agent at peak power.

Both levels were then signed off whole, the bench with its twelve runs (commit a0f456b). The
slice's run, recorded into ``runs/signoff.csv`` and run again to be compared with it, ended::

    OPEN  mutants      1 of 2 items passed
            fail all: 73.333 % (at least 85), 22 of 30 caught
    PASS  record       17 of 17 items passed
    SIGNOFF OPEN dcoh_slice (not signed off): 27 passed; open: mutants

with setup +83.7 ps and hold +11.6 ps in every mode and corner, 99.6% of lines and 98.8% of
branches covered, and 17 of 20 control mutants caught. The top's run (``--record``) passed
lock, design, size, structure, grid, placement, lvs, equiv, rtl, crossings, bench, coverage,
power, ir, electrical, corners, parasitics, routing, gatesim, clocks, sdc, constrained and
exceptions. Its ``macros`` and ``slack`` checks failed only on two rows of
``signoff/pending`` that the run read at its start and that nothing failed under; the rows
were removed while it ran, and a run of those two checks alone then passed them (setup
+65.0 ps, hold +8.3 ps). The mutant check caught 24 of 30 (bar 26) and 12 of 20 in
control logic (bar 14), and ``levels`` failed because the slice's own whole run had not
passed. That run therefore ended::

    SIGNOFF FAIL dcoh_top (not signed off): 25 passed; failed: macros, slack, levels; open: mutants

``signoff/pending`` now lists ``levels`` and both mutant checks with these figures. A whole
run of the top with that file has not been made; with the partial run above, every other
check has passed on this layout. The top's figures went into ``runs/signoff.csv``
(``--record``), and its coverage reached 99.8% of lines and 99.2% of branches. The twelve
bench runs took 36.9 s of simulation together.

The project's checks (``make checks``) passed on these layouts and runs:

================  ================================================================
check             figures
================  ================================================================
flat-timing       setup +47.7 ps (slow), hold +8.3 ps (fast), four slices flat on
                  the sign-off runs' netlists and parasitics
flat-ir           VDD 1.67%, VSS 2.21% at peak power (at most 2.4%); 2.09% and
                  2.77% at 1.25 times peak (at most 3%)
skew              top ``clk`` 23.8 ps (slow), 21.5 ps (fast); ``csr_clk`` 11.8 and
                  12.3 ps earlier than ``clk`` on average (bound 50 ps)
scan              all 9 chains of the slice and 19 of the top shift
reset-x           15 control outputs known after reset, RTL and routed netlist
slvt              1.4% (slice), 1.1% (top)
utilization       slice 54.0% routed, spine 60.0%
power-sources     the top's configuration holds the grid stage's feed points
================  ================================================================

Each of these checks fails on its bad case in ``tests/cases`` (``make checks-bad``).
