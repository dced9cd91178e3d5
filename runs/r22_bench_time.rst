r22: bench time, per-line tables by granule
===========================================

Changes since r20: commit c868180, in the bench only. The RTL, the layouts and the sign-off
settings are those of r19 and r20.

The eleven runs simulate 226,225 cycles of ``clk``, and in r19's slice run they took 37.8 s
together (``rtl_simulation_s``) against the 40 s that the bench is held to, with the machine
shared with another sign-off run. The time hardly depends on the traffic. In the runs of the
old bench below, the nearly idle registers run took 140 us a cycle and the slice run 147 us.

Where the time went
-------------------

We built the bench with the sign-off command's own Verilator and compiler command lines
(``--timing``, ``-O1``, ``--x-initial unique``) in the build folder and sampled every run with
perf at 2 kHz. A second build with ``--prof-cfuncs`` put each Verilog block in a function of
its own, which named the blocks behind the merged functions of the first. Shares of the eleven
runs' CPU time before the change, by part:

================================================  =======  ======
part                                              time     share
================================================  =======  ======
slices (RTL and the clock-gate cell models)       11.7 s   40.7%
simulator's scheduling (triggers, eval loops)     6.6 s    23.0%
bench's associative arrays, queues, allocation    4.8 s    16.8%
top's RTL                                         3.9 s    13.5%
bench's blocks (host, memory, monitor, checker)   0.8 s    2.8%
simulator library and other                       0.9 s    3.3%
================================================  =======  ======

The arrays and queues took 25% of the workload run and 19% of the slice run. Nearly all of it
was look-ups in six associative arrays keyed by line, which held the host's line states, the
cycles of its requests, responses and snoop answers, the reference model's released lines and
each memory port's last access order. Each grew by one entry for every line that a run touched (77,824 in the slice
run) and none shrank, so every ownership request and memory command searched a tree some
seventeen levels deep, at 0.5 to 1 us a look-up in the ``-O1`` build.

The change
----------

Each of the six is now an associative array keyed by granule, each entry an array of the
granule's 2,048 lines, and a slot holds its value plus one, so that zero marks a line never
set (``line_known``, ``line_value`` and ``set_line_value`` in the bench package). A look-up
searches the few dozen granules of a run. Every run's output, apart from the simulator's
closing report, is the same line for line as before the change.

Each run's CPU time, the old and the new bench built from the same command and run one after
the other on the same machine (load about 8 from other work):

==========  =======  =======  ======
run         before   after    cycles
==========  =======  =======  ======
slice       11.85 s  8.01 s   80,357
bist        2.79 s   2.49 s   26,252
workload    2.73 s   2.19 s   18,918
resets      2.63 s   2.11 s   17,952
flips       2.38 s   1.49 s   14,980
order       2.25 s   1.68 s   19,308
random      2.06 s   1.75 s   18,886
latency     1.17 s   1.05 s   10,666
stream      0.99 s   0.98 s   8,412
full        0.81 s   0.87 s   7,700
registers   0.39 s   0.24 s   2,794
together    30.06 s  22.85 s  226,225
==========  =======  =======  ======

After the change, the bench's own share of the slice run is 6.5% (3.2% tables and queues,
3.3% blocks) and that of the workload run 13%.

Sign-off runs
-------------

``signoff run signoff/<level>.toml --only lock,design,bench --out build/signoff/bench_<level> -j 4``
and the mutant runs (``--only lock,design,bench,coverage,mutants``, one after the other) on
commit c868180. The machine ran another sign-off run meanwhile, at a load of 8 to 10::

    PASS  bench        16 of 16 items passed, 116 s
    figures: bench_requests_per_cycle=4 bench_device_read_latency=6
    ...
    PASS  coverage     3 of 3 items passed, 340 s
    PASS  bench        15 of 15 items passed, 341 s
    PASS  mutants      2 of 2 items passed, 812 s
            note: survivor 4 (all): rtl/slice/bias_lookup.sv:127: ...
    SIGNOFF PARTIAL dcoh_slice (not signed off): 5 passed; not run: gatesim, size, ...

==========================  ==============================  ==============================
figure                      slice                           top
==========================  ==============================  ==============================
bench, before (r19, r20)    37.8 s                          37.2 s (r19), 30.8 s (r20)
bench only, after           26.3 s                          28.7 s
bench in the mutant run     25.1 s                          28.9 s
coverage, before (r19)      99.6% lines, 98.8% branches     99.8% lines, 99.2% branches
coverage, after             99.6% lines, 98.8% branches     99.8% lines, 99.2% branches
mutants, before             26 of 30, 18 of 20              28 of 30, 18 of 20
mutants, after              26 of 30, 18 of 20              28 of 30, 18 of 20
survivors, after            4, 9, 10, 26; 90, 92 (control)  0, 27; 93, 98 (control)
==========================  ==============================  ==============================

The same bench-only command on the old bench (commit b183a98) gave 28.1 s for the slice on
a quiet machine, which shows how far the figure moves with the machine's load.

The design's part
-----------------

What remains is the design, 85 to 90% of each run. The simulator sees about 690 clocks:
each slice has 139 (48 tracker entries, 48 flip pointers, the queue's 22 groups and the slots)
and the top 144 (64 recall entries, 32 crossbar entries and the memory ports' slots), every
one the output of a clock-gate cell. Each cell's model is a latch, evaluated at both edges of
``clk``, and each gated clock is a trigger tested on every pass of the scheduler. In the
profiling build, which runs at half the speed, the cell model's latch took 32% of the slice
run and the scheduling 30%.

To see what an RTL change would gain, we built the bench once more from a scratch copy of the
tracker and the flip sequencer outside the repository, in which each tracker entry's granule
and each flip pointer loads under a register enable on ``clk`` instead of through a gate of
its own (96 of a slice's 139 clocks). All eleven runs passed with the same output line for
line, and together they took 18.2 s against 25.6 s for the committed RTL, run one after the
other on the same machine (load about 9). Grouping these registers in eights behind one gate,
as commit a73625f did for the request queue, would take 84 of the 96 clocks away and keep
most of their clock gating. Its time was not measured. It would cost a load select on each of
the 1,344 bits (48 granules of 17 bits and 48 pointers of 11 bits a slice) and a new
synthesis, layout and sign-off of both levels.

What was not done
-----------------

No RTL was changed (the RTL is frozen). The reference model's line data (``golden_state``,
``newest``, ``memory``) and the memory image are still keyed by line, about 2% of the
workload run. The wrapper clock's edges fall between those of ``clk`` and make 5.5% of the
time slots; we left its phase alone, because moving it onto ``clk``'s edges would change what
the runs exercise at the crossings. No check beyond lock, design, bench, coverage and mutants
was run.
