r14: both levels signed off from a fresh clone
==============================================

The bench of commit f2c0a55 holds thirty flips at once in slice 0 and nine in slice 3 in its
slice run, raises the wrapper port's update together with its shifts and with a capture,
applies a reset in ``test_mode`` with the clocks stopped, and takes over held snoops in two
slices at once. Against the mutants drawn in r13, run one at a time from the sign-off
command's mutant build, it caught slice mutants 14, 24, 26, 29 and 91 and top mutants 0,
19, 94, 98 and 101, which no run had caught.

In a fresh clone of commit 0b8d3aa with an empty build folder, ``make route
abstract-dcoh_slice THREADS=8`` built both levels from RTL to GDS in about 10 minutes. Its
layouts equal those of r13 byte for byte (``final.def``, ``final.v`` and ``final.spef`` of
the slice, ``final.def`` of the top). The clone then took commit f2c0a55 and ran ``make
signoff THREADS=12``. The slice's run passed every check but one::

    FAIL  mutants      2 of 3 items passed
            fail pending/*: nothing fails under the pending row dcoh_slice:mutants: remove the row
    SIGNOFF FAIL dcoh_slice (not signed off): 27 passed; failed: mutants

since its mutant check now met both bars (26 of 30, 18 of 20) under a row that said it did
not. The top's run was stopped, ``signoff/pending`` was emptied (commit c835775), and the
clone took that commit and ran ``make signoff THREADS=12`` again. Every layout stage was up
to date, and the run ended::

    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS dcoh_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    ...
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS dcoh_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

followed by every own check (``make checks``) passing, with the figures of r13: flat timing
+47.7 ps setup and +8.3 ps hold, flat IR 1.67% (VDD) and 2.21% (VSS) at peak power and
2.77% at 1.25 times peak, skew of ``clk`` 23.8 ps (slow) and 21.5 ps (fast) at the top with
``csr_clk`` 11.8 and 12.3 ps earlier, all 9 chains of the slice and 19 of the top shifting,
no control output unknown after reset, SLVT 1.4% (slice) and 1.1% (top), and the top's feed
points in its configuration. The whole run took about 57 minutes.

================  ==========================  ==========================
figure            slice                       top
================  ==========================  ==========================
setup, slow       +83.7 ps                    +65.0 ps
hold, fast        +11.6 ps                    +8.3 ps
static IR         0.56% VDD, 0.53% VSS        1.11% VDD, 1.68% VSS
power             18.8 mW                     91.9 mW (each slice 18.8)
coverage          99.6% lines, 98.8% branch   99.8% lines, 99.2% branch
mutants           26 of 30, 18 of 20          26 of 30, 15 of 20
bench runs        43.2 s together             45.2 s together
================  ==========================  ==========================

Power and IR drop are estimates, since the SRAMs' power rests on their Liberty views and the
specification's figures. The mutants that survive are listed in the README with what each
changes. Both runs note that the twelve bench runs took over 40 s together (43.2 s and
45.2 s, beside the run's other checks); run one after another on an otherwise idle machine
they took 44.8 s, 20.3 s of it the slice run, which is the bench's size limit missed.

The top's ``exceptions`` check passed and noted that the hold exception into the slices'
``rst_n`` pins (``constraints/dcoh_top.sdc``, slice resets) lies inside one clock and needs
the project's proof. The own check ``reset-release``, written after this run, traces the
slice's routed netlist of r14 and shows that ``rst_n`` and ``wrstn`` reach only the
asynchronous pins of their synchronizers' two stages and the synchronizers' bypass gates::

    PASS reset-release dcoh_slice: rst_n reaches only u_reset_sync: u_reset_sync.stage[0]$_DFF_PN0_/RESETN, u_reset_sync.stage[1]$_DFF_PN0_/RESETN and the bypass gate pin _18740_/A
    PASS reset-release dcoh_slice: wrstn reaches only u_test_port.u_reset_sync: u_test_port.u_reset_sync.stage[0]$_DFF_PN0_/RESETN, u_test_port.u_reset_sync.stage[1]$_DFF_PN0_/RESETN and the bypass gate pin _30092_/A

and it fails on its bad case, a netlist in which the reset also reaches a register's data
input (``make checks-bad``).
