r26: scan chains in the clock tree's order, and the clocks of the top's input-port registers
============================================================================================

Release 1.0 spends 13,089 of the agent's 158,180 routed cells on hold buffers in front of scan
inputs, and 2,191 more at the top's register data pins behind the accelerator and host inputs
(r21). This record covers the layout changes that remove them at their causes, the trials on
the way, and a sign-off of both levels at commit 9d26fbf. No RTL, constraint or testbench file
changed. The testbench is the one released with 1.0, and the sign-off command's lock check
passed in every run below.

What was run:

=======================================  =====================================================
run                                      what
=======================================  =====================================================
judged clock tree stage                  ``make order-dcoh_slice order-dcoh_top``: the clock
                                         tree stage without hold repair, in
                                         ``build/LEVEL/order``, which writes
                                         ``scan_links.rpt`` (links by where their clock paths
                                         part, hold slack at the fast corner)
trial layouts                            ``make route`` in a build folder of its own, eight
                                         times, each judged by ``make check-growth
                                         check-growth-targets`` and the flow's timing
sign-off, slice                          the whole run at 9d26fbf, beside the top's run
sign-off, top                            every check but bench, coverage, mutants, drc,
                                         levels and record (``--only``), at 9d26fbf
own checks                               ``make check-chains check-scan check-slvt
                                         check-utilization check-growth check-growth-targets``
                                         and ``make checks-bad`` at 9d26fbf
=======================================  =====================================================


Scan chain order
----------------

The chains are still stitched at placement, so the placed design and CI's chain checks are
unchanged. The clock tree stage then reorders the registers within each chain
(``flow/scan_order.tcl``): it walks each clock's tree from the port, orders the branches below
every node by the mean slow-corner arrival of their leaves, latest first, and lays the
registers of each leaf net in a row, nearest first. A chain keeps its registers, its first and
its last register, its ports and its scan-out stage. The order runs before timing repair, so
the repair sees the new links. Buffers that only served an old link (913 in the slice and 569 in
the top) go with it.

The link table before hold repair, against r21's for release 1.0 (fast corner, repair margin
15 ps in the slice and 10 ps in the top):

==================================  ==================  ==================  ==================  ==================
where the clock paths part          slice 1.0 (r21)     slice, 9d26fbf      top 1.0 (r21)       top, 9d26fbf
                                    links / under       links / under       links / under       links / under
==================================  ==================  ==================  ==================  ==================
same leaf net                       864 / 0             4,714 / 0           1,627 / 0           8,249 / 0
1 or 2 levels above the registers   352 / 1             626 / 0             424 / 0             1,598 / 2
3 or 4 levels above                 930 / 251           257 / 11            2,490 / 118         348 / 2
5 levels and more above             2,141 / 973         82 / 13             4,940 / 1,151       156 / 12
chain entries from the scan ports   not counted         9 / 6               not counted         19 / 0
hops between slices (RTL wired)     not counted         0 / 0               not counted         27 / 0
==================================  ==================  ==================  ==================  ==================

The links under the margin fall from 1,225 to 24 in the slice and from 1,269 to 16 in the top
(r21 gives 1,240 and 1,274 scan inputs, which also count a few links through setup buffers).
Six of the slice's nine entries from ``scan_in`` stay under the margin, two of them below 0
(-22.8 ps on chain 0), since the port's minimum input delay of 0 counts from the mean arrival
and the first register is where the tree puts it. The top's hops from one slice to the next
and its entries all meet the margin.

No lock-up latch was placed. The links that part five or more levels up, where a chain moves
from one main branch to another, number 82 in the slice and 156 in the top, and 13 and 12 of
them need repair. Hold repair gave every link in the agent together 384 buffers, less than a
latch on each such link would save, and each latch is nearly three times a buffer's area.

The chains' register-to-register Manhattan length (``scripts/chain_wire.py`` on the chain
order table and the final DEF) fell from 87.4 to 43.4 mm in the slice and from 100.5 to
84.1 mm in the top. Release 1.0's figures by this script are those of its layouts rebuilt
for this record from commit ba70618, whose flow, constraints and RTL are 1.0's; their cell
counts by class equal r21's, and their final DEFs have the MD5 sums ``67b42e92...`` (slice)
and ``c8eae894...`` (top). Records r23 and r24 give no MD5 sums, so the byte-for-byte match
with r24 was not checked. Record r21 gave 28.0 and 65.2 mm for
1.0, measured in a way that this record could not reproduce, so they are not compared here.

The clock tree stage's content stamp lists ``flow/scan_tree.tcl``, ``flow/scan_order.tcl``,
``flow/scan_links.tcl`` and ``flow/port_clocks.tcl`` (``cts_inputs`` in ``flow/stages.mk``), and
the trials showed the stage redone for each edit, for example::

    cts of order: new flow/scan_order.tcl
    cts of dcoh_top: new flow/port_clocks.tcl

The first line is the judged stage in ``build/dcoh_slice/order``, which has a stamp of its own
and from which nothing is routed.

The first version of the order moved the scan-out stage to a new last register. In the slice's
first trial sign-off the equivalence check then failed: 18 of 296 SRAM inputs
(``u_bias_lookup.u_bank1.u_ram/addr_in``) differed from the synthesized netlist, because the
buffer taken along was one that placement's repair shared between the chain's output and the
old register's functional loads. Each chain now keeps its last register.


Hold paths behind the top's inputs
----------------------------------

An input's minimum delay of 0 counts from the mean clock arrival: the constraints put it
against the register clock pin nearest the mean (``at_mean_arrival``). The timer gives that
reference path no common-path credit against the capturing register, so the launch takes the
whole tree early and the capture the whole tree late. Before repair, at the fast corner::

    Startpoint: acc_req[49] (input port clocked by clk)
    Endpoint: u_req_xbar.g_port[0].held_req[49]$_DFF_P_
      236.3 ^ u_req_xbar.g_port[3].g_queue[0].g_entry[0].entry[10]$_DFF_P_/CLK
      249.0 v u_req_xbar.g_port[0].held_req[49]$_DFF_P_/D
      276.4 ^ u_req_xbar.g_port[0].held_req[49]$_DFF_P_/CLK
        8.0 clock uncertainty
        0.0 clock reconvergence pessimism
        8.2 library hold time
      -43.5 slack (VIOLATED)

Both clock paths share ``clkbuf_0_clk`` to ``clkbuf_leaf_6_clk`` (182 ps early, 209 ps late),
but the 27 ps between is not given back. A register at the mean therefore misses hold by the
derates of the whole tree, about 25 ps at the fast corner, and 730 of the 1,084 endpoints
behind the accelerator and host inputs were under the repair margin. The minimum input
delays stay at 0, as the specification's port budgets require.

The fix (``flow/port_clocks.tcl``) moves the clock root of each such register up the tree:
its clock gate, where it has one, or else its own clock pin. It climbs one net at a time
towards 45 ps ahead of the mean at the slow corner and is then padded back towards that
target, and no register may come more than 50 ps ahead (the sign-off clock check allows 58.8 ps,
5% of the period). Of the nets on the way and the padded end, the root stays where the hold
shortfall, the sum of the margin less the slack at the fast corner over paths into and out
of its registers, is least. The registers that the check moved and where they ended up are
in ``build/dcoh_top/reports/cts_port_clocks.rpt``: the four skid registers' gates two or
three levels up (68 registers each, about 37 ps ahead at the slow corner), the eight snoop
slots' gates two or three levels up, the host data beats' gate one level, and seven single
registers. A handful stay, since moving them raised the shortfall.

The attempts, counted by ``make check-growth-targets`` on each trial layout:

===  ========================================================  ===============  ==========================
no.  change                                                    hold buffers     what limited it
                                                               behind inputs
===  ========================================================  ===============  ==========================
1    every root 45 ps ahead                                    712              2,100 more hold buffers
                                                                                on the recall SRAMs'
                                                                                write data
2    a move kept only where the shortfall falls                1,384            the beats' gate left
3    the recall SRAMs' clock buffers no later than the mean;   1,125            the skid gates came 81 ps
     the root stays at the best net on its way                                  ahead, outside the check
4    no register more than 50 ps ahead, registers within       1,127
     15 ps of the margin counted
5    hold repair keeps 100 ps of setup slack at the top        1,178
6    setup repair keeps 100 ps at the top                      1,341
7    the slice's repairs keep 85 ps of setup slack (9d26fbf)   994
===  ========================================================  ===============  ==========================

The first attempt showed the trade: the host data beats' registers also write the recall
SRAMs, whose clock pins hung on a leaf 36 ps after the registers' mean, and an SRAM wants
50 ps of hold. Their clock buffers now climb the tree until they arrive no later than the
mean (``MACRO_CLOCK_LEAD``), which took the worst write data hold before repair from -30.8 to
-9.3 ps. Attempts 5 to 7 changed no port clock. Their spread (1,127 to 1,341) is the spread
between layouts of similar settings, and the last one gained from a top placement that the
new slice views changed.

The ports' setup, by the flow's timing on the final layouts at the slow corner, grew for
every group, since the higher setup margins outweigh the earlier capture:

==========  ===========  =============
inputs      1.0          9d26fbf
==========  ===========  =============
``acc_*``   +126.5 ps    +171.1 ps
``h2d_*``   +85.2 ps     +102.1 ps
``d2h_*``   +84.1 ps     +132.5 ps
``mc_*``    +316.7 ps    +350.2 ps
==========  ===========  =============

In the slice, 298 of the 624 functional hold buffers at 9d26fbf (286 of 543 in 1.0) sit behind
its inputs, by the same cause: ``in_req`` 179, ``snp_line`` 66, and the write-back, response
and snoop id inputs the rest. That is under half, so no single cause covers most of them, and
the slice's clocks were left as the tree builds them.


Setup margins
-------------

A layout of the slice with the new order gave +40.0 ps of setup slack by the flow's timing,
where the one before had +71.1 ps, with the same netlist and a repair margin of 10 ps. The
release 1.0 margins (+80.6 ps slice, +97.3 ps top, sign-off) were a property of one layout
and not of the flow. Setup repair and hold repair now keep 85 ps in the slice and 100 ps in
the top, where hold repair had been free to spend setup slack down to 0. The top's hold
buffers then stay off a port's shared input wire: with a margin of 0 they had put three
buffers (140 ps) on ``d2h_rsp_ready`` ahead of its fan-out, and its worst setup path fell to
+58.3 ps at sign-off.


Growth by class
---------------

``make check-growth`` on the 1.0 layouts and at 9d26fbf:

=============================================  =========  =========  =========  =========
class                                          slice 1.0  9d26fbf    top 1.0    9d26fbf
=============================================  =========  =========  =========  =========
hold buffers, scan links between registers     2,180      63         4,276      51
hold buffers, chain entries from ports         22         19         5          5
hold buffers behind input ports                286        298        1,990      994
other functional hold buffers                  257        326        1,001      1,027
setup repair buffers and inverters             3,011      2,416      4,519      4,518
of which drive only scan inputs                690        147        537        225
electrical repair buffers                      83         71         104        130
logic rebuilt by setup repair                  354        202        250        210
clock tree buffers and inverters               601        601        839        1,456
port buffers                                   256        256        2,162      2,161
tie cells                                      76         76         4          4
``scan_en`` tree buffers                       220        254        287        267
routed cells                                   28,073     25,338     45,888     41,179
=============================================  =========  =========  =========  =========

Over the agent (4 x slice + top):

=================================  =========  =========  ============
figure                             1.0        9d26fbf    target
=================================  =========  =========  ============
scan-path hold buffers             13,089     384        at most 1,000
hold buffers behind top inputs     1,990      994        at most 1,100
routed cells                       158,180    142,531    at most 146,500
=================================  =========  =========  ============

The growth check counts the hold buffers behind the inputs from the port through added cells
only, which gives 1,990 for 1.0 where r21 counted 2,191 by the register pins that they end at.
Setup buffers that drive only scan inputs fell from 690 to 147 in the slice and from 537 to
225 in the top. All 147 of the slice's are ``rebuffer`` cells of setup repair, and 79 of them
sit on a register output net that also drives functional loads, so the repair put them there
to take the scan input's load off a critical output rather than to speed up a scan link; the
rest continue such a buffer or a long link. None feeds a chain's last register. A count by
the same script on the top finds 158 rebuffers that end at scan inputs alone (86 on shared
nets), where the growth check's 225 also counts buffers that end at the slices' ``scan_in``
pins.

The top's clock tree grew from 839 to 1,456 cells. The tree builder made 1,401 buffers (794
in 1.0), most of them leaf buffers under clock gates, with the same settings, on a placement
whose worst slack before the tree was -6.2 ps (1.0: +33.2 ps). The cause was not found. It
comes before any of this record's changes in the stage, and the dev layouts before the slice's
new margin had 804.


Sign-off at 9d26fbf
-------------------

The slice's whole run::

    PASS  equiv        6 of 6 items passed, 526 s
    PASS  bench        15 of 15 items passed, 530 s
    PASS  slack        84 of 84 items passed, 590 s
    PASS  power        4 of 4 items passed, 713 s
    PASS  ir           2 of 2 items passed, 771 s
    SIGNOFF FAIL dcoh_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

It fails only its record check, whose figures (setup slack, cell area, wire length) moved from
those recorded for 1.0. The top's run of every check but the bench, coverage, mutants, drc,
levels and record passed all of them (22) but ``goals``, which needs the bench's figures. It
ran beside the slice's, so it counted no power in the slices and its IR figures are not the
agent's.

==================================  ==================  ==================  ==================  ==================
figure                              slice 1.0 (r24)     slice, 9d26fbf      top 1.0 (r24)       top, 9d26fbf
==================================  ==================  ==================  ==================  ==================
setup, slow                         +80.6 ps            +135.7 ps           +97.3 ps            +114.6 ps
hold, fast                          +12.4 ps            +13.6 ps            +9.7 ps             +13.4 ps
cell area                           4,204.4 um2         4,007.2 um2         7,092.8 um2         6,697.2 um2
static IR                           0.53% / 0.55%       0.53% / 0.55%       1.53% / 1.63%       1.53% / 1.63% (r27)
power                               18.3 mW             18.3 mW             90.4 mW (agent)     90.7 mW (agent, r27)
SLVT share                          0.7%                1.9%                1.6%                6.1%
==================================  ==================  ==================  ==================  ==================

Every own check run passed: the chains on the final layouts (9 and 10 chains, their lengths as
stitched, the top's chains 10 to 18 traced through the four slices), the scan shift of all 28
chains, SLVT, utilization (slice 52.4% of its core), growth, the three targets, and every
bad case. Power and IR are estimates, since the SRAMs' power rests on their Liberty views and
the specification's figures.


Not run or not checked here
---------------------------

The top's bench, coverage, mutants, drc and levels checks, the flat timing and flat IR checks,
the agent's power and the top's IR with the slices' power are in the record run (r27). The
cause of the top's larger clock tree is open. The SLVT share rose with the higher setup
margins and stays far under the specification's 32%.
