Margarite-DCOH integration notes
================================

.. |grid document| replace:: *Margarite-DCOH power grid*

The agent is placed in the chip as one hard block, ``dcoh_top``, of 223.328 x 294.688 um. It
holds four placements of the hardened slice ``dcoh_slice`` (106.016 um square) in two rows,
and between the rows a spine with the crossbar, the host link queues, the recall buffer with
its two SRAMs, the four memory ports and the register block. Its signal pins lie on the west,
east and south edges, it routes its signals on M1 to M7, and M8 and M9 carry a dense supply
mesh that takes power from 20 bumps over the block. The core runs at 850 MHz on ``clk``.

The block owner hands over the GDS, the slice's abstract LEF and its Liberty views at the
slow, typical and fast corners, the netlists, parasitics, constraints for each mode, the grid
definition and the IR maps. ``make handoff`` collects them into ``build/handoff/`` with a
manifest. Port functions and protocols are specified in the *Margarite-DCOH interface
specification*, and the derivation of sizes and margins is in the *Margarite-DCOH
implementation plan*. These notes give what the chip needs beyond them.

Every figure below names the run that made it. Figures come from run r29 on the layouts of
release 1.2, unless a row or sentence names another run. Run r29 signed off the slice and
the top and ran the project's own checks on the same layouts in the same command. Release
1.2 repairs the epoch after a joint reset of the core and register domains, which adds one
register to the top; the slice's layout is byte for byte that of release 1.1 (run r27), and
the top was laid out again with release 1.1's flow. Release 1.1 changed the layouts of
release 1.0 alone: the scan chains follow the built clock tree, the top's registers behind the
accelerator and host inputs take their clocks earlier on the tree, and timing repair keeps
more setup slack. Power and IR drop are estimates, as are timing figures through the SRAMs (see
Estimates and open items).


Floorplan
---------

The slices stand in two rows. Slices 0 and 1 form the south row, unmirrored. Slices 2 and 3
form the north row, mirrored about the x axis, so every slice's pin edge faces the spine. The
two slices of a row are 10.144 um apart, and this channel holds only wires (the clock trunk
runs up it from the south edge), since its cell rows are cut out. The spine is 81.504 um tall
and spans the whole width. Coordinates are in micrometres from the top's lower left corner,
as in its final DEF (run r29's layout, placed as in release 1.0).

===============================  ==================  ===========  ==================  ==================
instance                         origin              orientation  x span              y span
===============================  ==================  ===========  ==================  ==================
``g_slice[0].u_slice``           (0.576, 0.576)      R0 (N)       0.576 to 106.592    0.576 to 106.592
``g_slice[1].u_slice``           (116.736, 0.576)    R0 (N)       116.736 to 222.752  0.576 to 106.592
``g_slice[2].u_slice``           (0.576, 188.096)    MX (FS)      0.576 to 106.592    188.096 to 294.112
``g_slice[3].u_slice``           (116.736, 188.096)  MX (FS)      116.736 to 222.752  188.096 to 294.112
``u_recall_buffer.u_ram_beat0``  (74.358, 123.936)   MY (FN)      74.358 to 107.608   123.936 to 170.736
``u_recall_buffer.u_ram_beat1``  (115.722, 123.936)  R0 (N)       115.722 to 148.972  123.936 to 170.736
===============================  ==================  ===========  ==================  ==================

Every slice and recall SRAM has a halo of 2.16 um on each side, and every slice stands
0.576 um inside the top's outline. The cell rows of the top lie in the spine alone (y from
106.592 to 188.096), less the halos of the two recall SRAMs. The slice's outline is snapped so
that its M6 tracks and straps map onto themselves when it is mirrored, and the slice origins
sit on a 0.192 um grid, so a slice that is moved must keep to that grid.

The top sets no halo of its own at its outline. The chip places nothing inside the outline and
keeps the areas in front of the pin edges free for the wires that leave them (see Pins).


Routing over the agent
----------------------

Inside the agent the top routes signals on M1 to M7, and over a slice only in the slice's M6
band and on M7. The slice's abstract closes M1 to M5 over the whole slice and M6 below the
band. The band runs along the slice's pin edge and holds a third of its height (35.328 um),
open to the top's wiring except for the slice's own M6 supply straps. In top coordinates the
bands lie at y 71.264 to 106.592 (south row) and y 188.096 to 223.424 (north row). The south
row's buses stay in the south band and the north row's in the north band. The memory buses
run from the spine down over slices 0 and 1 on M7, ports 0 and 2 over slice 0, and ports 1 and
3 over slice 1, and take about half of M7's tracks there. No top-level cell stands over a
slice, so these wires are unbuffered.

=========  ===============================================  ===============================
layer      inside the agent                                 open to the chip over the agent
=========  ===============================================  ===============================
M1 to M5   the slices' own wiring, the spine's cells and    no
           wiring, the spine's M5 straps
M6         slice wiring below the band, the top's buses in  no
           the bands and the spine, supply straps
M7         the memory buses over the south slices, the      no
           clock trunk in the channel, the spine's wiring,
           supply stripes every 5.12 um over everything
M8, M9     supply mesh of 1.5 um stripes every 2.5 um over  no
           the whole block
=========  ===============================================  ===============================

The chip routes nothing over the delivered agent. The mesh on M8 and M9 leaves gaps of 1.0 um
between its stripes, which is the kit's spacing to metal 1 um wide or wider, so no signal
wire fits in a gap. Below M8 every layer holds the agent's own wiring. A chip wire that has to
cross the agent's area must go round it.

The project writes an abstract LEF for the slice alone, and none for the top. Until one
exists, the chip takes the outline and pins from the top's GDS, whose pin shapes carry the
port names, or from the final DEF of the layout (``build/dcoh_top/final.def``, which ``make
handoff`` does not collect), and treats M1 to M9 as blocked over the whole outline, with the VDD and VSS bumps as its only supply connections (see
Power). A top-level abstract (a ``CLASS BLOCK`` of 223.328 x 294.688 um with the DEF's pins
and obstructions over M1 to M9) is open for the block owner.


Pins
----

The top has 2,187 signal pins and no pin on its north edge. Each pin lies on the die edge,
and its layer follows the edge: horizontal layers (M4, M6) on the west and east edges and
vertical layers (M5, M7) on the south edge. The spans are given along the edge, in top
coordinates, from the final DEF (run r29's layout, the same as in release 1.0).

==============  ==============================  ======  =====  =====  =====  =====  ===================
edge            interface                       pins    M4     M5     M6     M7     span (um)
==============  ==============================  ======  =====  =====  =====  =====  ===================
west            accelerator (``acc_*``)         264     166           98            y 123.180 to 162.924
east            host link (``h2d_*``,           361     219           142           y 119.376 to 184.656
                ``d2h_*``)
south           memory controllers (``mc_*``)   1,416                        1,416  x 1.616 to 221.648
south           AXI4-Lite (``axil_*``)          94             53            41     x 106.620 to 116.124
south           wrapper port (``wsp_*``)        6              4             2      x 109.932 to 116.176
south           scan (``scan_in``,              38             24            14     x 107.580 to 116.700
                ``scan_out``)
south           clocks                          3              1             2      x 110.076 to 111.632
south           resets                          3              1             2      x 107.536 to 110.032
south           ``test_mode``, ``scan_en``      2              1             1      x 110.096 to 110.124
==============  ==============================  ======  =====  =====  =====  =====  ===================

The accelerator and host pins face the spine's two ends, where the skid registers and the host
queues sit, so the accelerator should lie to the west and the host link to the east. The 146
pins of the register port, test port, clocks and resets sit on the south edge within the span
of the south channel (x 106.592 to 116.736 um). ``clk`` enters on M7 at x = 111.632 um, where
the clock trunk starts, ``csr_clk`` on M7 at x = 110.160 um and ``wrck`` on M5 at
x = 110.076 um.

Each memory port has 354 pins on M7 spread over its own half of a south slice. Each pin lies
on the M7 track of its own wire, which comes straight down over the slice, so neighbouring
pins are one or two tracks apart (0.064 or 0.128 um) and clear of the M7 supply stripes. The
chip must leave them southwards on M7 before it changes layer, and the memory controllers
belong south of the agent.

===========  ======  ====================
memory port  pins    span (um)
===========  ======  ====================
0            354     x 1.616 to 51.792
2            354     x 54.608 to 105.488
1            354     x 117.776 to 168.656
3            354     x 170.768 to 221.648
===========  ======  ====================

The slice's own 256 signal pins lie on M5 along its north edge and connect only to the top.
The chip never reaches them.


Clocks
------

The chip's clock controller delivers three clocks.

=============  =========================  ===========  ===========  ===========================
clock          ``func``, ``bist``         ``shift``    ``wrapper``  relation
=============  =========================  ===========  ===========  ===========================
``clk``        1.176 ns (850 MHz)         10 ns        10 ns        core clock
``csr_clk``    2.352 ns, ``clk`` divided  10 ns        10 ns        phase aligned with ``clk``
               by two
``wrck``       20 ns (50 MHz)             10 ns        20 ns        asynchronous to both
=============  =========================  ===========  ===========  ===========================

``csr_clk`` is ``clk`` divided by two in the chip's clock controller. Every rising edge of
``csr_clk`` must coincide with a rising edge of ``clk`` at the agent's ports, in every mode.
The constraints define both clocks from time 0 and time every path between them, and the
sign-off configuration declares them related, so the register block reads the core domain's
counters without a synchronizer. The agent pads the root of its ``csr_clk`` tree to the core
tree's insertion delay at the top's registers, and the skew check holds the two mean
insertion delays within 50 ps of each other (measured with ``csr_clk`` 4.8 ps earlier at the
slow corner and 16.9 ps earlier at the fast one, r29). Any skew that the chip adds between the
two ports comes out of the hold slack of the paths between the domains. At the fast corner
that is 35.3 ps from ``clk`` to ``csr_clk`` and 99.7 ps from ``csr_clk`` to ``clk``, so
``csr_clk`` may arrive at most about 35 ps after ``clk`` and about 100 ps before it. These two
slacks are not figures of the sign-off command. They were timed by the layout tool on the
final top of r29 with that run's fast-corner parasitics.

``wrck`` is asynchronous to both. Every crossing between ``wrck`` and ``clk`` passes a
two-flop synchronizer with its data held and qualified, and the constraints bound each such
path by one core period without clock latency.

Every input and output budget of the agent (see Timing views and constraints) counts from the
clock edge at the agent's registers, not at its clock port. The constraints place each port
delay against the register clock pin whose arrival lies nearest the mean arrival of its clock.
The chip should therefore balance its own registers that talk to the agent with the insertion
delay below, for example as the pin insertion delay of the agent's clock ports.

===========  ========  ======================  ======================  ======================
clock        level     mean insertion, slow    mean insertion,         mean insertion, fast
                                               typical
===========  ========  ======================  ======================  ======================
``clk``      top       473.2 ps                338.6 ps                262.8 ps
``csr_clk``  top       477.8 ps                332.5 ps                250.0 ps
``wrck``     top       335.8 ps                240.7 ps                186.3 ps
``clk``      slice     274.7 ps                193.2 ps                147.9 ps
``wrck``     slice     111.9 ps                78.5 ps                 59.9 ps
===========  ========  ======================  ======================  ======================

The figures are the sign-off runs' mean clock arrival at the level's own registers, each
taken midway between early and late arrival (r29; the slice's are those of r27 too). The
slice's figures count from the slice's clock pin. The skew check reads the late arrival at
every register of the top (r29).

===========  ======  =========  ====================  =========  ====================  =========
clock        level   registers  insertion, slow       skew,      insertion, fast       skew,
                                                      slow                             fast
===========  ======  =========  ====================  =========  ====================  =========
``clk``      top     10,288     450.7 to 527.0 ps     76.3 ps    249.5 to 294.3 ps     44.8 ps
``csr_clk``  top     55         500.9 to 502.2 ps     1.3 ps     260.7 to 261.7 ps     1.0 ps
``wrck``     top     27         352.2 to 354.7 ps     2.5 ps     193.8 to 195.8 ps     2.0 ps
===========  ======  =========  ====================  =========  ====================  =========

The core tree's skew in the top includes the registers behind the accelerator and host
inputs, which are clocked from earlier on the tree, at most 50 ps ahead of the mean, so that
they meet hold against the inputs' minimum delay of 0 with fewer hold buffers (1,485 hold
buffers stand behind those inputs in r29).

The core tree reaches the buffers that drive the slices' clock pins 249.6 to 251.8 ps after
the port at the slow corner and 129.8 to 132.7 ps after it at the fast one (r29). The slice's
own tree adds a mean of 299.9 ps and 160.2 ps, by the late arrival as in the table above. The
slices' registers are therefore clocked about 43 to 46 ps after the mean of the top's own
registers (506.2 ps) at the slow corner, and 12 to 15 ps after it (277.9 ps) at the fast one.

The constraints assume 35 ps of setup uncertainty and 8 ps of hold uncertainty on every clock
in every mode, with a 50% duty cycle, 5% derates on cells and nets and 10% on the SRAMs. The
chip's clock jitter must fit in the 35 ps, or the agent must be timed again with the larger
figure.


Resets
------

Each clock domain has its own active-low reset. A reset is asserted asynchronously and
released through a two-stage synchronizer in its domain. The slices synchronize the top's
synchronized core reset again and leave reset two cycles after the top.

=============  ===========  ==================================================================
reset          clock        asserted alone
=============  ===========  ==================================================================
``rst_n``      ``clk``      drops every request, flip, snoop and recall entry and zeroes every
                            credit. The ready outputs fall at once and the valid outputs at the
                            next edge. After the release ``mc_credit_init`` pulses once (its
                            cycle is in the interface specification, Memory controller ports),
                            the epoch bit flips, and the ports open once the slices have
                            cleared their bias tables.
``csr_rst_n``  ``csr_clk``  resets the register port, which abandons a transaction in progress.
                            The core and wrapper domains are unaffected.
``wrstn``      ``wrck``     returns every instruction register to bypass and abandons any BIST.
                            A slice that was in BIST clears its bias table and reopens. Traffic
                            is otherwise unaffected.
=============  ===========  ==================================================================

At power-up all three resets are asserted together with the clocks running and then
released. The core and register resets must overlap for at least one ``clk`` edge, because
the epoch reads 0 only after a reset in which both domains were in reset at one ``clk`` edge;
their releases may then fall in either order. The accelerator ports open
266 cycles after the release, once the four bias tables are clear (every bench run of r29).
The first register access is accepted in the first cycle after the register reset's
synchronized release. Software can poll ``STATUS`` before it sends traffic.

=====================  ================================================================
``STATUS`` bit         use at the chip
=====================  ================================================================
[0] ``core_ready``     1 once the core is out of reset and every bias table is clear
[1] ``bist_active``    1 while the top is in its BIST state
[2] ``epoch``          the epoch of the ownership requests that the host link now sees
=====================  ================================================================

The ready outputs ``acc_req_ready``, ``h2d_req_ready``, ``h2d_rsp_ready`` and
``h2d_data_ready`` are gated by the raw ``rst_n`` as well as by the synchronized reset, so
they fall in the cycle of the assertion. If the chip asserts ``rst_n`` asynchronously, they
fall at an arbitrary point of the cycle, and the accelerator and the host link must treat that
cycle's handshakes as lost, which the reset does anyway. Asserting ``rst_n`` from a register on
``clk`` avoids this.

A core reset alone abandons any flip in progress, so the host link's coherence state must be
reset with the core. The epoch bit tells the responses and data beats of the last epoch from
the current one, and the agent drops and counts those of the old epoch. The epoch is one bit,
so it cannot tell a message of the last epoch from one that is two resets old. The host link
must therefore deliver or discard every response and data beat of the old epoch before the
chip asserts ``rst_n`` again, and the chip's reset controller must wait for that. A reset of
the core and register domains together clears the epoch to 0, which may equal the epoch before
it, so such a reset needs the host link's reset too (*Margarite-DCOH interface
specification*, section Resets).

In ``test_mode`` the reset synchronizers pass their raw input, so that scan controls every
reset. The tester then changes a reset only while the clocks are stopped, and with the resets
released it gives two edges of each clock before ``test_mode`` falls, so that leaving it
starts no second reset.


Power
-----

The agent has one supply, VDD at 0.7 V with VSS, and takes it at 20 bumps on a 50 um array
centred on the block. The bumps lie at x = 36.664, 86.664, 136.664 and 186.664 um and
y = 47.344, 97.344, 147.344, 197.344 and 247.344 um. VDD is at the bumps whose column and row
indices (from 0 at the lower left) add up to an even number, VSS at the others, so there are
10 of each. The 16 um pad of each bump covers three M9 stripes of its net.

The agent's grid is a mesh of 1.5 um stripes every 2.5 um on M8 (horizontal) and M9
(vertical), alternating VDD and VSS, with a pair centred on every bump row and column. M7
stripes of 0.544 um every 5.12 um join it to the slices' M6 straps and to the spine's M5 and
M6 straps. The slices' M6 straps (17 VDD, 16 VSS, 0.288 um wide) are their supply pins. The
grid, its derivation and the bump feed points are described in the |grid document|.

The chip supplies the agent through these 20 bumps only. The agent's
static IR budget counts from the bump to a cell and assumes an ideal supply at the bumps, so
the drop in the package, the bumps and any chip grid ahead of them is outside it. The agent
takes 3% of VDD at 1.25 times peak power, which is 2.4% at peak power, split between the top
and the slice. What the chip allows beyond that at the bumps is its own budget.

================================  ======  =========================  =========================  ===
path                              budget  measured VDD               measured VSS               run
================================  ======  =========================  =========================  ===
slice, M6 straps to cells         0.6%    0.53% (3.74 mV)            0.55% (3.85 mV)            r29
top, bump to a slice's M6 straps  1.8%    1.53% (10.69 mV), slice 1  1.63% (11.38 mV), slice 0  r29
flat, bump to cell, peak power    2.4%    2.06% (14.43 mV)           2.18% (15.23 mV)           r29
flat, bump to cell, 1.25 x peak   3.0%    2.58%                      2.72%                      r29
================================  ======  =========================  =========================  ===

The worst point is at the queue SRAM of a south slice. All these figures are estimates (see
Estimates and open items). At peak power the VSS rail leaves 0.22% of VDD (1.5 mV) of the
agent's budget unused, and 0.28% at 1.25 times peak.

Peak power is that of the sustained run (``+test=workload``) at the typical corner, with every
slice taking a request each cycle, a flip in each slice and the recall buffer streaming.

==========================  ============  =====
part                        power         run
==========================  ============  =====
one slice                   18.3 mW       r29
of it, its three SRAMs      14.7 mW       r29
four slices                 73.3 mW       r29
two recall SRAMs            8.9 mW        r29
the spine's logic           8.0 mW        r29
agent                       90.2 mW       r29
==========================  ============  =====

The top's run counts each slice with the power of the slice's own passing run and gives
82.2 mW for its macros, the four slices and the two recall SRAMs together. The split between
them follows from the slice's figure. Leakage is 0.40 mW in each slice and 0.28 mW in the
top's own cells (r29). At 0.7 V the agent draws about 129 mA, or about 13 mA for each VDD bump on
average (estimate, r29).


Test access
-----------

Wrapper serial port
~~~~~~~~~~~~~~~~~~~

The agent has a wrapper serial port in the style of IEEE 1500, which the chip's test access
mechanism drives through ``wrck``, ``wrstn`` and the six ``wsp_*`` signals. It has no wrapper
boundary register, so it offers bypass and memory BIST and nothing else. Every level
has a two-bit instruction register, a bypass bit and a BIST result register, and the serial
path runs from ``wsp_wsi`` through the top, then slices 0, 1, 2 and 3, to ``wsp_wso``.

==============  ======  ===========================================
WIR             name    selected data register and action
==============  ======  ===========================================
``00``          BYPASS  one-bit bypass register
``01``          MBIST   BIST result register, the level enters BIST
``10``, ``11``  BYPASS  one-bit bypass register
==============  ======  ===========================================

The controls act at the rising edge of ``wrck``, and ``wsp_wso`` shows bit 0 of the register
selected at the previous rising edge. Capture, shift and update are asserted one at a time,
and the active instruction changes only at an edge with update alone. A register shifts
towards ``wsp_wso`` from its most significant end, so each register is shifted least
significant bit first. A shift starts one edge after ``wsp_selectwir`` takes its value, and
a capture cycle serves for that edge. With ``wsp_selectwir`` high the five instruction
registers form one path of ten bits, in which the first bit shifted in ends in slice 3. The
word ``{top, slice 0, slice 1, slice 2, slice 3}`` is therefore shifted in from bit 0.

BIST
~~~~

BIST runs March C- at speed on ``clk`` in operation (``test_mode`` and ``scan_en`` at 0). A
level in BIST first stops taking work and lets the work it holds finish, then runs March on
all its SRAMs at once. In a slice the bias banks take 2,560 cycles (3.0 us) and the queue SRAM
1,280, and in the top each recall SRAM takes 640. While the top is in BIST, every
``acc_req_ready`` is low, and once the top is idle ``h2d_req_ready`` stays low until the top
leaves its BIST state, so the host sees its snoops held until the instruction changes.

The top's March waits until every slice has left its BIST state, so both levels are tested in
two steps.

1. Shift ``01`` into every instruction register (the ten-bit word 0101010101) and update.
   The slices drain, run March and hold their results, while the top closes its accelerator
   ports and waits.
2. Capture and shift out the results, repeating until every done flag is set. The data path
   then holds 16 bits for the top and 29 for each slice, 132 in all. The results leave slice
   3 first and the top last.
3. Shift ``01`` for the top and ``00`` for the slices and update. The slices clear their bias
   tables and reopen, and the top runs March on the recall SRAMs. Capture and shift out the
   top's 16 bits and four bypass bits until its done flags are set.
4. Shift ``00`` into every instruction register and update. The top reopens its ports.

====================  =====================================================  ==============
level                 result register, from bit 0                            passing value
====================  =====================================================  ==============
slice                 bias bank 0: done, pass, address[7:0]; bias bank 1:    0x00300C03
                      the same; queue SRAM: done, pass, address[6:0]
top                   recall beat 0 SRAM: done, pass, address[5:0];          0x0303
                      recall beat 1 SRAM: the same
====================  =====================================================  ==============

Each slice read 0x00300C03 in the bench's BIST run (r29). A failing macro shows pass
at 0 and its first failing address. A slice that has been in BIST clears its bias table on
leaving it, so every granule of that slice is back in host bias and its next request starts
a flip. BIST during operation is therefore correct but costs flips.

Scan
~~~~

Scan chains are stitched by clock domain and shift at 10 ns on the functional clock trees,
with ``test_mode`` and ``scan_en`` both high. Capture runs with ``scan_en`` low and
``test_mode`` high. ``scan_en`` is also the test enable of every clock gate. The layout bounds
its paths by eight core periods (9.4 ns), so the tester changes it at least one 10 ns period
ahead of the next active clock edge. Sign-off holds both ``test_mode`` and ``scan_en``
constant in each mode.

The chain lengths are those that the scan check flushed through the routed netlists (r29).
A chain marked inverting returns its input inverted. The slice's chains 0 and 1 invert, and
as each top chain from 10 to 17 passes all four slices, those chains do not.

==============  ===========  ======  =====================================  ===============  =========
scan bits       clock        chains  contents                               flops a chain    inverting
==============  ===========  ======  =====================================  ===============  =========
``[5:0]``       ``clk``      6       the top's own core chains              1,286            no
``[7:6]``       ``clk``      2       the top's own core chains              1,285            yes
``[8]``         ``csr_clk``  1       the register block                     51               yes
``[9]``         ``wrck``     1       the top's wrapper port                 25               yes
``[11:10]``     ``clk``      2       slice chains 0 and 1 through slices 0  2,828 (4 x 707)  no
                                     to 3
``[17:12]``     ``clk``      6       slice chains 2 to 7 through slices 0   2,824 (4 x 706)  no
                                     to 3
``[18]``        ``wrck``     1       the slices' wrapper chains through     152 (4 x 38)     no
                                     slices 0 to 3
==============  ===========  ======  =====================================  ===============  =========

The chains hold all 33,114 scan flops of the agent, and the longest takes 28.3 us to load at
10 ns. The reset synchronizers keep their asynchronous flops and stay off the chains.

Within each chain the registers follow the clock tree (the order changed in release 1.1),
so a pattern generator must take the order from the layout and never from the RTL or the
synthesized netlist. The hand-off holds each level's chain order as a table
(``LEVEL/scan_chains.tsv``, one row a stage, from ``make check-chains`` on the final layout),
and the top's table names the slice instances that each of chains 10 to 18 passes.


Timing views and constraints
----------------------------

Both levels are signed off in four modes at three corners, setup and hold at each. One
constraints file for each level (``constraints/dcoh_top.sdc``, ``constraints/dcoh_slice.sdc``)
serves every mode, chosen by the Tcl variable or environment variable ``SIGNOFF_MODE``.
Without it the file gives the layout flow's constraints, which are ``func`` with ``scan_en``
left free.

===========  ===============  ============  =======================================================
mode         ``test_mode``    ``scan_en``   use
===========  ===============  ============  =======================================================
``func``     0                0             operation, wrapper port at 20 ns
``bist``     0                0             March at speed, with the constraints of ``func``, which
                                            already time both arms of the SRAMs' BIST selects
``shift``    1                1             scan shift, every clock at 10 ns
``wrapper``  1                0             scan capture and wrapper access at tester speed
===========  ===============  ============  =======================================================

===========  ===============  ============  ===========
corner       process          voltage       temperature
===========  ===============  ============  ===========
slow         SS               0.63 V        100 C
typical      TT               0.70 V        25 C
fast         FF               0.77 V        0 C
===========  ===============  ============  ===========

The budgets below are the time that each port leaves outside the agent, counted from the clock
edge at the agent's registers (see Clocks). The minimum is 0 on every port, so data from the
chip must not change before that edge. Every input is assumed to be driven by a
``BUFx4_ASAP7_75t_R`` and every output loads 10 fF. In ``shift`` and ``wrapper`` the
functional ports keep their budgets in nanoseconds.

===================================  =================  =================================================
ports                                clock              maximum outside the agent
===================================  =================  =================================================
``acc_*``                            ``clk``            530 ps
``mc_*``                             ``clk``            470 ps
``h2d_*``, ``d2h_*``                 ``clk``            650 ps
``axil_*``                           ``csr_clk``        1,180 ps
``wsp_*``                            ``wrck``           10 ns, and 4 ns in ``shift``
``scan_in``, ``scan_out``            the chain's clock  40% of its period
``test_mode``, ``scan_en``           ``clk``            40% of its period
``rst_n``, ``csr_rst_n``, ``wrstn``  their own          one period from the pin, no hold or removal check
===================================  =================  =================================================

The constraints of both levels call the procedure ``at_mean_arrival``, which the sign-off
command installs, to pick each clock's reference register, so they read only where it is
installed. The sign-off run writes the resolved constraints of every mode and corner
(``effective.sdc``), in which the reference register is named, and ``make handoff`` ships
those of the slow corner for each mode (``sdc/<level>.<mode>.sdc``). The typical and fast
corners' files differ from them only in the reference register.

For the chip's timing, the top is read from its netlist with the parasitics of the corner, and
each slice either from its Liberty view of that corner or as its own netlist with its
parasitics. The slice's views (``dcoh_slice_slow.lib``, ``dcoh_slice_typical.lib``,
``dcoh_slice_fast.lib``) are extracted from the routed slice under the flow constraints, one
corner in each session, because a session with several corners loaded gave the fast view the
slow corner's clock-to-output. Each corner is timed with its own view. The SRAMs are read
from the kit's Liberty views, which are typical only.

============================  ============================  ================  ==================  ===================  ===
level                         setup, ``func`` and ``bist``  setup, ``shift``  setup, ``wrapper``  hold, every mode     run
============================  ============================  ================  ==================  ===================  ===
slice                         +135.7 ps                     +3,892.8 ps       +5,588.2 ps         +13.6 ps             r29
top                           +62.4 ps                      +4,977.1 ps       +5,443.7 ps         +13.2 ps             r29
flat, four slices in the top  +41.1 ps                                                            +13.3 ps (``func``)  r29
============================  ============================  ================  ==================  ===================  ===

Setup slack is at the slow corner and hold slack at the fast one, where each is least.

The flat row comes from the project's flat timing check in ``func``, which reads the top's
netlist and four copies of the slice's, each with its sign-off parasitics of the corner. It
found +278.0 ps of setup slack at the fast corner and +34.9 ps of hold slack at the slow one.
The check times ``func`` only.


Throughput and latency
----------------------

Each slice takes one request a cycle, so the agent takes four a cycle when the ports' requests
spread evenly over the slices. All figures come from the bench at RTL, which every sign-off
run repeats (r29 gave the figures of r19, r20 and r27).

====================================  ==================  ======================================  ========
figure                                bench run           result                                  run
====================================  ==================  ======================================  ========
sustained rate, a flip in each slice  ``+test=workload``  4.000 requests a cycle (at least 3.96)  r29
rate with uniformly random slices     ``+test=random``    3.425 requests a cycle                  r29
device-bias read latency              ``+test=latency``   6 cycles in all 48 probes (at most 9)   r27
four ports into one slice             ``+test=latency``   50 requests each in 200 cycles          r27
====================================  ==================  ======================================  ========

In the sustained run port *p* sends its *k*-th request to slice (*p* + *k*) mod 4, so in every
cycle the four ports aim at four different slices and no request waits. With uniformly random
slices the ports collide. All four pick different slices in only 24 of 256 cases, and in the
others the slices that two ports picked can take only one of them that cycle. Each port has a
skid register and behind it a queue of two requests for each slice, and a slice's round-robin
arbiter takes one request a cycle from a queue head, or from a skid register whose queue is
empty. When a port's newest request is for a slice whose queue of that port already holds two,
the request stays in the skid register and the port's ready falls. The port then takes
nothing, even when its next requests are for idle slices, until that slice's arbiter serves
it. This head-of-line blocking, with ready computed a cycle ahead from the room that the queue
will have, is why the random run reaches 3.43 and not four. A chip whose traffic is strongly
random across slices should plan for the lower figure, and traffic that spreads requests over
the slices in turn reaches four.

The latency counts from the accelerator handshake (edge 0) to ``mc_cmd_valid`` (edge 6) for
a read to a granule in device bias. A request to a granule in host bias waits for its flip.

A flip asks the host for all 2,048 lines of its granule on ``d2h_req``, one request a cycle at
most, so a flip running alone takes a little over 2,048 cycles (about 2.4 us). All slices share
that one channel, so flips in several slices at once take longer each, and the agent as a whole
completes at most about one flip every 2,048 cycles. The bench's slice run starts thirty-eight
flips in slice 0 at once, and they had asked for all their 77,824 lines before cycle 78,326 of
the run (r29), close to the one request a cycle that the channel allows. The rate holds
only while the host accepts a request each cycle and answers within the 64 recall buffer
entries, each of which holds its line from the request until the line is done. A host that
takes longer than 64 cycles from request to answer slows every flip in proportion.


Estimates and open items
------------------------

The following figures rest on estimates, and the following views are not yet delivered.

- The SRAMs (``fakeram_256x64``, ``fakeregfile_128x64`` and ``fakeram7_64x256``) have a typical
  timing view alone. The constraints derate their delays by 10% either way at every corner,
  so every slack on a path through an SRAM is an estimate.
- The SRAMs' power comes from their Liberty views and the specification's figures, so every
  power figure and every IR drop above is an estimate.
- The kit has no layout for the SRAMs, so the GDS holds them as empty cells. The chip needs
  the real macros' layouts and views, and then timing, power and IR drop must be run again.
- There is no abstract LEF and no Liberty view of the top. The chip reads the top's GDS,
  netlist and parasitics instead, as above. Both views are open for the block owner.
- The flat timing check covers ``func`` only. The other modes are signed off level by level.
