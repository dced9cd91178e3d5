r21: cells by unit at synthesis, growth to the routed layouts by class, and the hold diagnosis
==============================================================================================

The slice synthesizes to 21,150 cells with 48 tracker entries, against the plan's 24,000 at
32, and the top to 30,812 cells of its own, against 16,000. The routed layouts then add 6,923
cells to the slice and 15,076 to the top. This run splits the synthesized counts by unit and
the growth by the kind of cell that layout adds, and it looks at why so many of the added
cells are hold buffers in front of scan inputs.

Everything here reads the layouts of runs r19 and r20, built at commit 0e92a71 with the RTL of
commit c5e3b5c (the flow is unchanged since). No flow or RTL file was changed.

=====================================  ==========================================================
step                                   what ran
=====================================  ==========================================================
cells by unit                          ``make unit-cells``
growth by class                        ``make check-growth GROWTH_LAYOUT=<folder with the r19
                                       and r20 layouts>``
clock tree stage without hold repair   ``flow/cts.tcl`` on each level's placed database of r19
                                       and r20, as a scratch stage in which ``repair_timing
                                       -hold`` does nothing
hold paths and chain links             a scratch layout script on that stage's database and a
                                       scratch script over what it wrote
=====================================  ==========================================================


Cells by unit at synthesis
--------------------------

Synthesis flattens the design and numbers its gates, so only the registers keep their
hierarchical names. We therefore run the same synthesis script again with every module kept
as a group of cells (``make unit-cells``). That run still optimises across the module borders
and only then groups the cells, and it comes out at exactly the flat counts, 21,150 and
30,812 cells. The check fails when a cell falls in no unit or when the two totals differ by
more than 2%, and it fails on its bad case (``tests/cases/unit_cells_lost``).

The plan gives no estimate per unit. It counts the flops of a few units (section Test) and
the cells of each level, so the estimates below are derived: each level's cells are spread
over its units by their share of the planned flops. That is 5.7 cells a flop in the slice
(24,000 cells, 4,200 flops, 32 tracker entries) and 2 in the top (16,000 cells, 8,000 flops).
Units whose flops the plan does not count share what is left, and the table gives that sum
once. The corrected size is the synthesized count rounded to ten, with nothing added for
margin and no function taken out.

Slice, with ``TRACKER_ENTRIES`` at 48:

============================  =============  ===========  =====  =========
unit                          plan, derived  synthesized  flops  corrected
============================  =============  ===========  =====  =========
``conflict_tracker``          8,230          2,219        960    2,220
``flip_sequencer``            4,850 for the  5,668        1,471  5,670
``bias_lookup``               four units     912          271    910
test port, BIST and March     together       910          230    910
macro wrappers                               268          0      270
``request_queue``             8,000          8,192        1,976  8,190
``dcoh_slice``'s own logic    2,930          2,981        784    2,980
all                           24,000         21,150       5,692  21,150
============================  =============  ===========  =====  =========

Top, without the slices:

============================  =============  ===========  ======  =========
unit                          plan, derived  synthesized  flops   corrected
============================  =============  ===========  ======  =========
``req_xbar``                  4,100          5,199        2,689   5,200
``recall_buffer``             4,400          11,338       3,378   11,340
``mc_port`` (4)               4,400          3,491        2,312   3,490
``h2d_queue``                 3,100 for the  2,269        833     2,270
``d2h_queue``                 six units      3,494        832     3,490
``csr_regs``                  together       589          136     590
test port, BIST and March                    913          164     910
macro wrappers                               1,046        0       1,050
``dcoh_top``'s own logic                     2,473        25      2,470
all                           16,000         30,812       10,369  30,810
============================  =============  ===========  ======  =========

The kit's flops have only an inverted output (``DFFHQNx1``), and synthesis keeps every
register in its written polarity. Wherever a register's true value is read, an inverter
follows it, which adds roughly one cell a flop that the plan's ratios did not foresee (2,176
inverters in the request queue, 1,865 in the recall buffer). The units that are far off:

- ``conflict_tracker`` is a quarter of its estimate. The plan's 45 bits an entry held the
  whole flip state, but the tracker keeps only the 17-bit granule, valid, released and the
  match bit (20 flops an entry, 960 in all) and the 15-bit compare of each entry (626 XOR
  and XNOR cells with their AND trees). The sweep state of each entry lives in the flip
  sequencer.
- ``flip_sequencer`` was not counted. Each of the 48 entries has an 11-bit line pointer with
  its incrementer, an 8-bit count of outstanding requests that counts up on issue and down on
  answers and write-backs (387 full adders), and its swept, pending and mask bits, about 22
  flops an entry. The snoop table of eight compares every granule against the entries, and
  the issue stage selects one entry's 17-bit granule and 11-bit pointer out of 48. Together
  with the tracker the flip state takes 2,431 flops and 7,887 cells, against 2,160 flops and
  12,340 cells that the plan's reasoning gives at 48 entries.
- ``request_queue`` lands near its estimate with other parts: 1,976 flops in place of 1,400
  (the links and list heads and tails alone are 1,568 bits) and the grouped gates' load
  selects, about 2,900 cells (run r18).
- ``req_xbar`` counts 2,048 flops of per-slice queues in the plan. The skid register of each
  port and the four output registers add about 640 more, at 1.9 cells a flop, as planned.
- ``recall_buffer`` is 2.6 times its estimate. The plan counted the line addresses and states
  (about 2,200 flops), but the two 256-bit write stages add 524 flops. The snoop match
  compares a 28-bit line against all 64 entries each cycle (1,064 XOR cells with their trees),
  and the response, read and completion paths each select a line or tracker number out of 64
  by a one-hot AND-OR tree. That is 3.4 cells a flop, against 2.
- ``mc_port`` is below its estimate, because its buffers are plain registers with little
  logic (1.5 cells a flop).
- The six units that the plan gave no flops hold 10,784 cells where it left 3,100. The
  ownership buffers of ``d2h_queue`` (five slots of 34 bits for each slice, behind one
  20-way select) take 3,494. Each recall SRAM's wrapper takes 524 for its BIST multiplexer on
  256 data bits. The top's own logic is mostly the 2,026 inverters that turn the registers'
  inverted outputs into the ports' and slice pins' values, which the grouping puts at the top
  because they sit at the unit borders.


Growth from synthesis to the routed layouts
-------------------------------------------

``scripts/growth.tcl`` (``make check-growth``) compares each level's final database with its
synthesized netlist. Every cell that synthesis did not make takes a class from its name, by
the flow's own scripts or the layout tool's, and its wires must bear the class out: a clock
buffer must drive a net reached from a clock port, a port buffer must reach a port through
added buffers, and a hold buffer is a scan-path one when every load it drives, through added
buffers, ends at a scan input (``SI`` of ``SDFH*``, or a slice's ``scan_in`` pin). Fill,
taps and decaps are left out. A cell of no class, or whose wires disagree with its name,
fails the check, and synthesized cells minus those gone plus those added must give the
layout's count. The check passes on both levels and fails on its bad case
(``tests/cases/growth_stray_cell.def``, a gate that no step names).

======================================  ======  =========  ======  =========
class                                   slice   um2        top     um2
======================================  ======  =========  ======  =========
hold buffers, scan paths                2,202   176.2      4,281   340.4
hold buffers, functional paths          543     45.0       2,991   253.3
setup repair buffers and inverters      3,011   191.3      4,519   293.7
electrical repair buffers               83      7.2        104     9.6
logic rebuilt by setup repair           354     40.4       250     23.5
clock tree buffers and inverters        601     109.0      839     176.1
port buffers                            256     18.7       2,162   185.4
tie cells                               76      3.3        4       0.2
``scan_en`` tree buffers                220     27.3       287     31.0
all added                               7,346   618.4      15,437  1,313.2
synthesized cells gone                  -423               -361
growth                                  6,923              15,076
======================================  ======  =========  ======  =========

Most of the synthesized cells that are gone are gates that setup repair rebuilt (293 and
183) and inverters that repair took out. Of the setup repair's buffers and inverters, 690 in the
slice and 537 in the top drive nothing but scan inputs: they take a scan input off a
critical register output. The top's functional hold buffers end mostly at register data
pins (2,191), and there they sit behind the accelerator and host input ports (next section).
Hold repair also put buffers between input ports and their port buffers, so the port buffer
no longer sits at the pin in those places.

Hold repair came in two rounds, 1,729 buffers in the clock tree stage and 1,016 after global
routing in the slice, and 3,823 and 3,449 in the top.


Hold before repair
------------------

To see the paths as the first hold repair sees them, we rebuilt the clock tree stage from
each level's placed database with the flow's own ``cts.tcl``, with only the hold step of
repair left out. The trees come out as in r19 and r20 (slice ``clk`` latency 278.2 to
305.4 ps, top mean arrival 477.7 ps slow and 251.7 ps fast). Timing is the flow's: placement
parasitics, both corners, the SDC's 5% early and late derates and 8 ps hold uncertainty, and
the repair's margin of 15 ps (slice) and 10 ps (top).

=====  ======  ===============  ================  ==========================================
level  corner  worst hold (ps)  ends under the    of which scan input from a register
                                margin
=====  ======  ===============  ================  ==========================================
slice  fast    -29.0            1,436             1,240 (32 of them below 0 ps)
slice  slow    -43.9            122               5
top    fast    -41.1            2,214             1,274 (50 of them below 0 ps)
top    slow    -64.8            704               2
=====  ======  ===============  ================  ==========================================

The worst paths at both levels come from input ports (``scan_in[0]`` and ``in_req`` in the
slice, ``acc_req`` and ``h2d_*`` in the top). Their delay is counted from one register's early
clock arrival and checked at another register's late arrival, with no common path to
credit, so they pay the whole spread of the tree. Those are the functional hold buffers of
the top. The scan paths are the larger group, and they fail at the fast corner.

**Common-path pessimism.** The flow's timing removes it (``sta_crpr_enabled`` 1, mode
``same_pin``), and the reports show the credit. It is small because the common path is
short: the worst scan pairs part at the root buffer or one or two levels below it.

**Chain order.** The chains are stitched after the first global placement, along a
serpentine of 2.7 um rows, before any clock tree exists. Chain neighbours are close (the
failing pairs lie a median 1.8 um apart in the slice and 1.3 um in the top), but they belong
to different gated groups, and the tree builder gives each clock gate a subtree of its own.
No failing pair shares a leaf net. Every chain link from one register to the next, failing
or not (links through a setup repair buffer, 82 in the slice and 175 in the top, are left
out):

==================================  ===========  ===============  ===========  ===============
where the two clock paths part      slice links  under the        top links    under the
                                                 margin (fast)                 margin (fast)
==================================  ===========  ===============  ===========  ===============
same leaf net                       864          0                1,627        0
1 or 2 levels above the registers   352          1                424          0
3 or 4 levels above                 930          251              2,490        118
5 levels and more above             2,141        973              4,940        1,151
==================================  ===========  ===============  ===========  ===============

**Arithmetic of the worst scan pairs** (fast corner, ps):

=============================================  ========================  ===========================
item                                           slice: ``g_snoop_slot[1]  top: ``u_h2d_queue
                                               .snoop[1]`` to            .data_payload[239]`` to
                                               ``g_request_slot[3]       ``u_d2h_queue
                                               .request[8]``             .reserve_valid``
=============================================  ========================  ===========================
common point                                   ``clkbuf_0_clk``          ``clkbuf_2_0_0_clk``
levels after it, launch and capture            7 and 6                   6 and 8
launch clock, early (common point / register)  32.3 / 134.4              92.3 / 231.0
capture clock, late (common point / register)  37.4 / 167.5              104.9 / 274.0
non-common insertion, launch and capture       102.1 and 130.1           138.7 and 169.1
common-path credit                             5.1                       12.6
skew as timed (capture - launch - credit)      28.0                      30.4
of which nominal skew                          16.4                      15.0
of which derates on the non-common branches    11.6                      15.4
uncertainty + library hold time                8.0 + 6.9                 8.0 + 7.8
clock to ``QN``                                37.3                      38.5
slack, and what repair adds to reach margin    -5.6, 20.6                -7.7, 17.7
=============================================  ========================  ===========================

Over all failing scan pairs the skew as timed has a median of 17.8 ps in the slice and
18.3 ps in the top, of which about 8 ps is nominal skew and about 10 ps the derates on
non-common insertions of 85 to 110 ps. With the uncertainty, the hold time and the repair's
margin, that is more than the 40 ps from clock to ``QN``. Pairs on one leaf net have a few
picoseconds of non-common insertion and never fail. Note that 96 to 97% of these pairs
have a positive slack before repair: the margin, not a violation, makes the repair buffer them.


Fixes at the cause
------------------

None of these was made. The estimates are from the pre-repair links above and this run's
growth counts, and the power from the sign-off power runs of r19 and r20 (typical corner,
sustained run, per-instance power), so the power figures are estimates.

**Chain order from the built clock tree.** Stitching the chains after the clock tree, in
the tree's own order (the registers of each leaf net in a row, leaves in the order of their
branches), leaves almost every link on one leaf net or between sibling leaves. Applying the
failure rate of each parting level above to such an order gives about 34 failing links in
the slice and 9 in the top, against 1,240 and 1,274. Scaling the scan-path hold buffers by
that ratio (both repair rounds, which the pre-repair view does not split):

=====================  ===================  ============  =========================
level                  scan hold buffers    area saved    power saved (estimate)
                       now, after the fix   (um2)         (mW)
=====================  ===================  ============  =========================
slice                  2,202, about 60      about 171     0.003
top                    4,281, about 30      about 338     0.04
agent (4 slices, top)  13,089, about 270    about 1,020   0.05
=====================  ===================  ============  =========================

That is about 4% of the slice's routed cell area (4,204 um2) and 5% of the top's (7,093 um2),
which the outlines' growth allowances could give back. The chains get longer, from 28.0 to
39.9 mm in the slice and from 65.2 to 81.7 mm in the top (Manhattan length), which costs wire
but no cells. The power saving is small because the sustained run moves few of these
registers.

**Lock-up latches.** A latch on the launching clock (``DLLx1``, 0.219 um2) holds the shifted
bit for half a cycle and needs no hold buffer. In the present order it would go on each of
the 1,240 and 1,274 failing links, which trades buffers of 0.08 um2 each for latches of
nearly three times their area: about 960 fewer cells but 95 um2 more in the slice, and about 3,000
fewer cells and 60 um2 less in the top. After the chains follow the tree, a latch is only
worth it at the few dozen links where a chain moves from one main branch to the next.

**Common-path pessimism removal** is already on in the flow's timing, so turning it on saves
nothing. What it cannot remove is the derate on the non-common branches, which only shorter
non-common branches reduce, so it comes with the tree order.

The input-port hold paths of the top (2,191 functional hold buffers at register data pins)
have another cause, the reference of the ports' minimum input delay, which this run did not
pursue.


Not run or not checked
----------------------

The fixes above are estimates and were not built. The pre-repair view covers the clock tree
stage with placement parasitics. The second repair round after global routing was not looked
at path by path, and the savings assume it scales with the first. The per-unit split relies
on the synthesis tool's grouping of cells at module borders. The growth check ran on the r19
and r20 layouts only, and the release layouts still have to be run through it.
