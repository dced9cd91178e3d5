Margarite-DCOH implementation plan
==================================

Margarite-DCOH is the device coherency agent for the accelerator's attached memory, built in
ASAP7 for 850 MHz at the slow corner. It keeps one bias bit for every 128 KB granule of the
16 GB device memory. A request to a granule in device bias goes straight to its memory
controller, and a request to a granule in host bias starts a flip, which takes the host's
cached lines back before the granule changes to device bias. The agent is four identical
slices around a spine of common logic. What is seen at its ports and registers is specified
in the *Margarite-DCOH interface specification*. This plan gives the sizes, the floorplan, the
clocking and the test structure behind it, and derives the main figures.

The figures marked as estimates come from hand counts and from the kit's LEF and Liberty
views, and the synthesized and placed counts replace them as they become available. The
SRAMs have a typical timing view only, so every figure that rests on their timing is an
estimate as well.


Levels and units
----------------

We harden one partition, the slice, and place it four times in the top. The module names
are also the sign-off names and are fixed.

============  ==============  ==================  ==========================================
level         module          cells (estimate)    macros
============  ==============  ==================  ==========================================
partition     ``dcoh_slice``  24,000              2 ``fakeram_256x64`` (bias table),
                                                  1 ``fakeregfile_128x64`` (queue payload)
top           ``dcoh_top``    16,000 of its own   2 ``fakeram7_64x256`` (recall buffer)
============  ==============  ==================  ==========================================

The agent comes to about 112,000 cells and 14 SRAMs as placed. The slice's size is set by
``TRACKER_ENTRIES``, which is 32 in this plan and may lie between 24 and 48. After the first
synthesis we set it to the value whose cell count comes nearest 24,000. Every macro sits
behind a wrapper module in ``rtl/common``, which also holds its BIST multiplexers. The kit
ships no usable simulation model for the macros, so the project writes one for each from its
LEF pins.

==========  ==============================  ===============================================================
level       unit                            contents
==========  ==============================  ===============================================================
top         ``req_xbar``                    skid register and per-slice queues of each accelerator port,
                                            round-robin arbiter and input credits of each slice
top         ``h2d_queue``, ``d2h_queue``    host link queues, snoop table, routing of responses, data and
                                            snoops to the slices and the recall buffer
top         ``recall_buffer``               64 line entries in the two recall SRAMs, entry reservation,
                                            snoop match and write-back engine
top         ``mc_port`` (4)                 command buffer, credit counters and write-back channel of one
                                            memory controller
top         ``csr_regs``                    AXI4-Lite subordinate and registers, on ``csr_clk``
both        ``test_port``,                  wrapper serial port, BIST sequencing and the March C- engines
            ``bist_control``, ``march_*``   for the level's macros
slice       ``bias_lookup``                 bias table, clear after reset, lookup pipeline, same-word
                                            bypass and bias write
slice       ``conflict_tracker``            ``TRACKER_ENTRIES`` entries, granule compare and block in one
                                            cycle
slice       ``flip_sequencer``              ownership requests, line counting, snoop drain, bias write and
                                            release
slice       ``request_queue``               held and waiting requests, one linked list per tracker entry,
                                            payload in the two-port SRAM
==========  ==============================  ===============================================================


The synthesized netlists replace these estimates (run record *r21: cells by unit at
synthesis, growth to the routed layouts by class, and the hold diagnosis*). With
``TRACKER_ENTRIES`` at 48 the slice has 21,150 cells and the top 30,812 of its own. The plan
gave no figure for each unit, so the estimates in the table are derived from its flop counts
(section Test) at 5.7 cells a flop in the slice and 2 in the top, and units without a flop
count share the rest. The corrected sizes are the synthesized counts, rounded to ten.

=====  ============================  =============  =========  =============================================
level  unit                          estimate       corrected  why the two differ
                                     (derived)
=====  ============================  =============  =========  =============================================
slice  ``conflict_tracker``          8,230          2,220      20 flops an entry, not 45: the sweep state
                                                               of each entry lives in ``flip_sequencer``
slice  ``flip_sequencer``            4,850 for the  5,670      line pointer, request count and its adders
                                     four units                for each of 48 entries, and 48-way selects
slice  ``bias_lookup``               together       910
slice  ``test_port``, BIST, March                   910
slice  macro wrappers                               270
slice  ``request_queue``             8,000          8,190      near, with 1,976 flops and the grouped
                                                               gates' load selects
slice  ``dcoh_slice``'s own logic    2,930          2,980      input buffer and snoop slots
top    ``req_xbar``                  4,100          5,200      skid and output registers not counted
top    ``recall_buffer``             4,400          11,340     write stages, a 64-entry line compare and
                                                               64-way selects
top    ``mc_port`` (4)               4,400          3,490      plain buffer registers, 1.5 cells a flop
top    ``h2d_queue``                 3,100 for the  2,270
top    ``d2h_queue``                 six units      3,490      five 34-bit slots for each slice, one select
top    ``csr_regs``                  together       590
top    ``test_port``, BIST, March                   910
top    macro wrappers                               1,050      BIST multiplexers on 256 data bits
top    ``dcoh_top``'s own logic                     2,470      inverters behind registered outputs
=====  ============================  =============  =========  =============================================

The kit's flops have only an inverted output, so an inverter follows most registers whose
value is read, which the cells-per-flop ratios above did not foresee.

Address map
-----------

The agent works on line addresses, and the specification (section Addresses and messages)
gives their fields. Slices and memory controllers are interleaved on the same two bits, so
slice *n* only ever sends to memory controller *n*. Each slice keeps 32,768 bias bits, a
quarter of the 131,072 granules, as 512 words of 64 bits in its two 256x64 SRAMs. The bank bit
lies just below the word address, so consecutive words of one slice alternate between the two
SRAMs, and flips of neighbouring words write different banks. After a core reset both banks are
cleared in parallel, one word a cycle, which takes 256 cycles and, with the synchronizers,
gives the specification's figure of about 260 cycles.

For example, the byte address ``0x2_C6A6_2A40`` is line ``0xB1A98A9``, line 169 of granule
``0x16353``. It belongs to slice 3 and memory controller 3, and the granule's bias is bit 20
of word 177 in bank 1 of that slice.


Request pipeline
----------------

The device-bias read must reach the memory port within nine cycles of its accelerator
handshake, with no contention. We count the clock edge of the handshake as edge 0 and use
six cycles.

====  ============  ==============================================================
edge  level         register loaded
====  ============  ==============================================================
0     top           skid register of the accelerator port
1     top           crossbar output register
2     slice         input register, whose address goes to the bias SRAM and the
                    tracker compare
3     slice         SRAM read data, tracker match vector
4     slice         bias bit after select and bypass, decision
5     slice         memory command output register
6     top           memory port register, which drives ``mc_cmd_valid``
====  ============  ==============================================================

The tightest stage runs from edge 3 to edge 4. It holds the bias SRAM's clock-to-output
(218 ps in the typical view), the 64-to-1 bit select, the bypass multiplexer and the
decision, about 700 ps of the 1,141 ps that the period leaves after the setup uncertainty.
The tracker compare from edge 2 to edge 3 matches a 15-bit granule against up to 48 entries,
with a fan-out tree and an XOR and AND tree of about nine gate levels.

The three spare cycles are for wire stages that placement may ask for, such as a register on
the crossbar's long run to the two east slices. A stage on the command path between a slice
and its memory port would lengthen the command credit loop below, which has no slot to spare,
so stages are added on the request path only.


Throughput
----------

Each slice takes one request a cycle into its lookup, so the agent takes four a cycle when
the addresses spread over the slices. In the sustained run (``+test=workload``) each port
sends to the four slices in turn, and the run prints ``FIGURE requests_per_cycle``. Its
target is at least 3.96, where the missing 1% covers the lookup cycles that the bias writes
of the four flips take. The run with uniformly random slices (``+test=random``) reports its
rate too. Only the latency run (``+test=latency``) prints ``FIGURE device_read_latency``.

Every flow across the boundary is credited. A credit comes back in four cycles at best. The
receiver captures a transfer one cycle after it is sent, frees the slot and registers the
credit one cycle later, and the sender captures the credit after one more cycle. The sender
must count a captured credit in the same cycle, or the loop takes five cycles. The flip
sequencer decides a request in the cycle that it counts the credit and registers it twice,
in its issue stage and in its ownership request register, before it reaches the boundary.
Its loop takes five cycles, so the top's ownership buffer has five slots for each slice.

=================================  =====  ========================================================
loop                               slots  rate it allows
=================================  =====  ========================================================
crossbar to slice (``in_credit``)  8      one a cycle, with four slots to spare for stalls
slice to memory port               4      one a cycle
(``cmd_credit``)
slice to ownership buffer          5      one a cycle over a loop of five, for a slice flipping alone
(``own_credit``)
top to snoop buffer                4      one a cycle
(``snp_credit``)
=================================  =====  ========================================================

A flip asks for 2,048 lines, so a slice flipping alone takes a little over 2,048 cycles. When all four
slices flip at once they share the single ``d2h_req`` channel, and each flip takes at least
8,192 cycles.


Clocks, resets and modes
------------------------

Each clock's period depends on the mode.

==============  ================  ==================  ==========  ============
clock           source            ``func``, ``bist``  ``shift``   ``wrapper``
==============  ================  ==================  ==========  ============
``clk``         port              1.176 ns (850 MHz)  10 ns       10 ns
``csr_clk``     port, top only    2.352 ns (425 MHz)  10 ns       10 ns
``wrck``        port              20 ns (50 MHz)      10 ns       20 ns
==============  ================  ==================  ==========  ============

Setup is timed at the slow corner (SS, 0.63 V, 100 C) with 35 ps of uncertainty and 5% OCV,
and hold at both the slow and the fast corner with 8 ps. The four modes are timed at both
levels and their names are fixed.

=============  ===============  =============  ================================================
mode           ``test_mode``    ``scan_en``    use
=============  ===============  =============  ================================================
``func``       0                0              operation
``shift``      1                1              scan shift through every chain
``bist``       0                0              March C- at speed, with the BIST select at the
                                               macro wrappers held at 1
``wrapper``    1                0              scan capture and wrapper access at tester speed
=============  ===============  =============  ================================================

``csr_clk`` is ``clk`` divided by two in the chip's clock controller and arrives phase
aligned, so the constraints time the two clocks together and the register block needs no
synchronizer for the counters that it reads from the core domain. The AXI4-Lite port is
constrained on ``csr_clk``, the clock that it arrives with. Because the two clocks are timed
as one, their trees must also match. The core tree at the top is balanced to the slices'
registers, which puts about 250 ps of insertion delay at the top's own registers, while a
small tree for the register block alone would have 60 to 100 ps. We therefore build the core
tree first and then pad the root of the ``csr_clk`` tree to the core tree's insertion delay
at the top's registers. The skew script reports the skew between the two clocks at those
registers, and we hold it to 50 ps.

``wrck`` is asynchronous to both. Every signal between ``wrck`` and ``clk`` crosses through a
two-flop synchronizer behind the wrapper in ``rtl/common``, with its data held stable and
qualified by a synchronized flag. Instead of cutting these paths we bound them with a
maximum delay of one core period without clock latency, so that held data always settle
before the flag that qualifies them is sampled.

==============  ===========  ===================================================================
reset           clock        synchronizer
==============  ===========  ===================================================================
``rst_n``       ``clk``      two stages at the top, and two more in each slice, which therefore
                             leaves reset two cycles after the top
``csr_rst_n``   ``csr_clk``  two stages in the register block
``wrstn``       ``wrck``     two stages in the wrapper port of each level
==============  ===========  ===================================================================

Each reset is asserted asynchronously and released through its synchronizer, and all other
flops use synchronous resets because the kit's scan flops have no reset pin. In
``test_mode`` each synchronizer passes its raw input, so scan controls every reset. What a
reset of one domain alone does to the other two is stated in the specification (section
Resets).

The reset inputs are bounded by a maximum delay and have no hold check. At the top this
includes the paths from the top's own ``rst_n`` synchronizer into each slice's ``rst_n`` pin,
which lie inside ``clk``. That exception rests on the slice's structure: its ``rst_n`` and
``wrstn`` inputs reach only the asynchronous pins of their synchronizers' two stages and the
synchronizers' test bypass gates. A release that misses the removal time can then unsettle
only the first stage, whose data input is tied high, while the second stage loads the first
stage's cleared value at that edge. The check ``reset-release`` (``make checks``) traces both
inputs through the slice's routed netlist and fails on any other load.


Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice is square, at 53% utilization. The average cell area assumes that a sixth of the
cells are scan flops (``SDFHx1``, 0.365 um\ :sup:`2`) and that the rest average
0.09 um\ :sup:`2`, about a two-input gate at x1 drive, because the flow keeps the
kit's smallest gates out. The macro sizes are those of the kit's LEF views.

=============================================  ==========================  =====================
item                                           figure                      area (um\ :sup:`2`)
=============================================  ==========================  =====================
cells (estimate)                               24,000 x 0.14 um\ :sup:`2`  3,360
bias SRAMs, ``fakeram_256x64``                 2 x 16.72 x 42.0 um         1,404
queue SRAM, ``fakeregfile_128x64``             8.36 x 33.6 um              281
total                                                                      5,045
core at 53%                                    97.6 um square              9,519
core with 7% for repair buffers and the clock  99.8 um square              9,963
tree
die, with a 0.54 um margin, snapped            100.896 um square
=============================================  ==========================  =====================

The floorplan script repeats this calculation on the synthesized netlist, so the outline
follows the real count. The 10% allowed at first for the clock tree and repair proved short:
from the scan netlist to the routed layout the slice's cell area grew by 14.9% and the spine's
by 25%, mostly hold buffers in front of scan inputs (run r11). The settings then allowed 14% and
22%, which made the slice 103.2 um square, placed at 51.5% and routed at 54.0%, and the top
217.632 x 290.080 um (runs r12 and r13). With the request queue's netlist of commit a6b2f1d
the slice was 103.328 um square, placed at 52% and routed at 54.3%, and the top 217.952 x
290.208 um (run r16). A layout of the five-slot ownership buffer's netlist grew by 18.5% and
routed at 55.7%, over the tolerance, so the slice's allowance is now 17%, between the
measured 14.1% and 18.5%: the slice was 104.224 um square, routed at 53.95%, and the top
219.616 x 292.512 um (run r17). The request queue's grouped gates (section Test) added a load
select to 1,568 bits: the slice is 106.016 um square, routed at 54.2%, and the top 223.328 x
294.688 um (runs r18 and r19). The side is snapped to 0.032 um plus a multiple of 0.128 um. The
kit's M6 tracks have a pitch of 0.064 um and an offset of 0.016 um, so on such a side they map
onto themselves when the slice is mirrored about the x axis, and the horizontal centre line
falls on a track. The grid script gives each net's M6 straps with their count, from the first
strap below the centre line to its mirror image, so the straps map onto themselves too
whatever room the core's top row leaves above the last one.

The outline was frozen with the RTL, and the specification's limits now hold it as a goal of
at most 11,500 um\ :sup:`2` for the slice's die. The routed slice of run r19 has
5,958 um\ :sup:`2` of cells and macros (54.2% of its 10,992 um\ :sup:`2` core). At 53% that
asks for a core of 11,242 um\ :sup:`2`, a 106.0 um square, and with the 0.576 um margin on each
side the die is a 107.1 um square of 11,470 um\ :sup:`2`, which the goal rounds up. The
layout's 106.016 um square (11,239 um\ :sup:`2`) is 2.3% under it. The slice of release 1.1
(run r27) fills 52.4% of the same core.

Slice placement
~~~~~~~~~~~~~~~

Every signal pin of the slice lies on its north edge, which faces the spine, on M5. The
crossbar's pins sit towards the west end of the edge, the snoop, ownership and done pins
towards the east end, and the command pins and ``clk`` in the middle, where the top's clock
trunk ends. Each of the three macros has its pins on one edge. The two bias SRAMs sit side by
side in the middle of the slice, the west one mirrored, with their pin edges facing a 12 um
channel between them, where the bit select, the same-word bypass and the write data are
placed. The queue SRAM sits in the south-east corner, unmirrored, with its pins facing west
towards the queue logic. The tracker fills the area between the pins and the bias SRAMs.
Every macro has a 2.16 um halo.

A band along the north edge holds a third of the slice's M6 tracks and carries no slice
signal wiring. The abstract leaves it open for the top's buses, and only the slice's own M6
supply straps run through it. The slice routes on M1 to M6.

Top outline
~~~~~~~~~~~

The top is 223.328 x 294.688 um (run r19). Slices 0 and 1 form the south row, and slices 2
and 3 form the north row, mirrored about the x axis, so every slice's pins face the spine
between the rows. The floorplan script derives the outline from the slice's abstract and the
top's synthesized cells, with a 0.576 um margin at each die edge.

=========  ==============================================  ===========================
dimension  division (um)                                   result
=========  ==============================================  ===========================
width      0.576 + 106.016 + channel + 106.016 + 0.576     channel of 10.144 um (at
                                                           most 12 um is allowed)
height     0.576 + 106.016 + spine + 106.016 + 0.576       spine of 81.504 um
=========  ==============================================  ===========================

The channel is set to 9.984 um and widened to put the east slices' origins on a 0.192 um
grid, which holds their M5 pins and M6 straps on the top's tracks in both orientations. It
carries the clock trunk and its buffers, which need about 6 um. The spine holds the top's
own cells at 55% utilization, with 22% allowed for repair buffers and the clock tree, and the
two recall SRAMs with their halos.

The specification's limits hold the top's die to at most 67,500 um\ :sup:`2`. That is four
slices at the goal's 107.1 um with the full 12 um channel and an 81.6 um spine:
(2 x 107.1 + 12) x (2 x 107.1 + 81.6) um, or 226.2 x 295.8 um and 66,910 um\ :sup:`2`, rounded
up to leave room for the die margins. The layout's 65,812 um\ :sup:`2` is 2.5% under it.

The accelerator ports enter on the west edge at the spine, with the skid registers, the
per-slice queues and the crossbar at the spine's west end. The host link ports enter on the
east edge at the spine, with the H2D and D2H queues and the snoop table at the east end. The
two recall SRAMs (46.8 um tall) sit in the middle of the spine, the west one mirrored, with
their pins facing a 12 um channel that holds the recall buffer's control. The four memory
ports sit along the south side of the spine. Memory controller, AXI4-Lite, test and clock
ports are on the south edge. The memory buses run south over slices 0 and 1 on M7, ports 0
and 2 over slice 0 and ports 1 and 3 over slice 1. The clock trunk runs from the south edge
up the channel between slices 0 and 1 to the spine's centre, and the register block and the
test port sit at the south side of the spine beside it. The top routes signals on M1 to M7,
but over a slice only in its M6 band and on M7.

=========================  ======================  ======  =============
edge                       interface               pins    layers
=========================  ======================  ======  =============
west, at the spine         accelerator             264     M4, M6
east, at the spine         host link               361     M4, M6
south, over the slices     memory controllers      1,416   M7
south, at the channel      AXI4-Lite               94      M5, M7
south, at the channel      scan, wrapper port,     52      M5, M7
                           test, clocks, resets
=========================  ======================  ======  =============

Each memory pin lies on the M7 track of its own wire, which comes straight down over the
slice, so adjacent tracks can hold pins. Each slice has 256 signal pins (run r19): 226 signals
to the top, 18 scan bits, six wrapper port signals and six clocks, resets and test controls.

Tracks over the slices
~~~~~~~~~~~~~~~~~~~~~~

No top-level cell can stand over a slice, so every bus that crosses a slice is one
unbuffered wire. A hundred micrometres of M6 or M7 with a strong driver costs under 100 ps,
which the port budgets below cover. M6 is horizontal with a pitch of 0.064 um (from the kit's
technology LEF).

The M6 band has a third of the slice's 1,656 M6 tracks, so 552 tracks over 35.3 um. The
slice's M6 straps take about 14% of them, which leaves about 475 for the top. The buses that
run along the spine are counted from the specification's Slice boundary table. Between the
crossbar at the west end and each slice run 66 wires (request, valid and credit). Between the
host queues at the east end and each slice run 85 wires (snoop, snoop decision and
acknowledge, ownership request and the clean-response done). Between the middle of the spine
and each slice run 10 more (the write-back done and the three status outputs). The command
bus of each slice (66 wires) runs straight across the spine to its memory port and crosses no
band. Each row's buses stay in its own row's band.

==================================  ===================================================  =====
cut through the south band          wires crossing                                       count
==================================  ===================================================  =====
middle of slice 0                   crossbar to slices 0 and 1, host queues to slice 0,  227
                                    middle to slice 0
middle of slice 1                   crossbar to slice 1, host queues to slices 0 and 1,  246
                                    middle to slice 1
==================================  ===================================================  =====

The worst cut uses 246 of about 475 tracks, 52%. If the buses of both rows were pushed into
one band, its worst cut would carry 492 wires, which does not fit, so the top's floorplan must
keep the north row's buses out of the south band and the reverse.

M7 is vertical with the same pitch. Over the south row the two slices give 212.0 um, or
3,313 tracks. The top's M7 power stripes take about 13% of them, which leaves about 2,880. The
memory buses need 1,416 wires (for each port, a 64-bit command with valid and credit, and a
write-back of 28 address bits, 256 data bits, valid and last, with its credit and
``mc_credit_init``), so they use 49% of the free tracks. The AXI4-Lite, test and clock wires
(146) run up the channel.


Port budgets
------------

Every signal port of the slice is registered on both sides of the boundary, except the
clocks, the resets, the test controls and the wrapper port. As a starting point each side
gets 40% of the period (470 ps) outside its own boundary. The slice is therefore constrained
with 470 ps of input and output delay on every signal port, which leaves it 631 ps from an
input pin to its register and 591 ps from its register to an output pin. On the top's side
the same 470 ps cover the launching flop and up to 390 ps of wire, or 430 ps of wire and the
capturing flop's setup. The longest crossing, from the crossbar at the west end to slice 1's
pins, is about 100 um of M6 in the band. If placement needs another split, the two shares
must still add up to the period with the wire between them, which the flat timing check
confirms. The scan ports use the same 40% of their own period in ``shift``. The wrapper port's
signals reach a slice through the top's wrapper port, which already has 10 ns of the 20 ns
``wrck`` period outside the top, so the slice gives 11 ns to the outside and keeps 9 ns.

At the top, the budgets of the specification leave the following margins. The clock-to-output
(80 ps) and setup (40 ps) are those of the kit's ``SDFHx1`` at the slow corner and a light
load.

=================  =============  ========  ====================  =====================
interface          clock          budget    left from input pin   left to output pin
                                            to register           from register
=================  =============  ========  ====================  =====================
accelerator        ``clk``        530 ps    571 ps                531 ps
host link          ``clk``        650 ps    451 ps                411 ps
memory             ``clk``        470 ps    631 ps                591 ps
AXI4-Lite          ``csr_clk``    1,180 ps  1,097 ps              1,057 ps
wrapper port       ``wrck``       10 ns     9.9 ns                9.9 ns
=================  =============  ========  ====================  =====================

For example, the memory command leaves the memory port register in the spine and runs about
110 um south over slice 0 or 1 on M7 to its pin. The period leaves 1,176 − 35 − 470 − 80 =
591 ps for that wire, which needs under 100 ps, so the memory outputs have about 500 ps of
margin. The skid registers and host queues sit within a few micrometres of their pins, so
the accelerator and host ports have more. The wrapper port is not timed in ``shift``, where
``wrck`` shifts the wrapper chains instead.


Power grid
----------

The grid as built, its bumps and its measured drops are in the document Margarite-DCOH power grid.

Bumps sit on a 50 um array over the 223.328 x 294.688 um top, centred on the die, at
x = 36.664, 86.664, 136.664 and 186.664 um and y = 47.344, 97.344, 147.344, 197.344 and
247.344 um. That is 20 bumps, alternating VDD and VSS in both directions, so 10 of each. The
middle row runs along the spine's centre line.

=========  ==========  ========  ==========  ==================================================
layer      direction   owner     width (um)  placement
=========  ==========  ========  ==========  ==================================================
M9         vertical    top       1.5         VDD and VSS alternating every 2.5 um, a pair
                                             centred on each bump column
M8         horizontal  top       1.5         VDD and VSS alternating every 2.5 um, a pair
                                             centred on each bump row
M7         vertical    top       0.544       VDD and VSS alternating every 5.12 um, over the
                                             slices and the spine
M6         horizontal  both      0.288       VDD and VSS alternating every 3.2 um, a VDD strap
                                             on the slice's centre line
M5         vertical    both      0.12        VDD and VSS pairs every 5.376 um, over the macros
                                             too, reaching their M4 supply pins
M1, M2     rails       both      0.018       along the cell rows
=========  ==========  ========  ==========  ==================================================

The slice's M6 straps are its supply pins. With a VDD strap on the centre line and the
nets alternating evenly, the strap set is the same, net for net, when the slice is mirrored,
so the top's M7 stripes cross the same straps in both rows. The M7 stripes join the M8 and
M9 mesh to the slices' M6 straps and to the spine's own M5 and M6 straps. Their number is
limited by the memory buses' M7 tracks (above).

Static IR drop is held to 3% per rail at 1.25 times peak power. Static drop scales with the
current, so that is 2.4% at peak power. The drops of the two levels add on the way from a
bump to a cell in a slice, so we share the 2.4% between them.

==========  ==========  ============================================================
level       drop        path
==========  ==========  ============================================================
top         1.8%        bump to the slice's M6 straps, through M9, M8 and M7, carrying
                        the current of all four slices and the spine
slice       0.6%        M6 straps to the cells, through M5 and the rails, short and
                        dense
flat        2.4%        bump to a cell, checked on the whole agent
==========  ==========  ============================================================

Peak power is that of the sustained run, with every slice at full rate, a flip in each slice
and the recall buffer streaming. The macros count 2.0 mW for each 256x64 or 64x256 SRAM and
1.2 mW for the two-port SRAM. Until the sustained run's activity is available, the logic is
estimated from its flops and cells.

=============  ===========  ===========================  ==========
level          macros       logic (estimate)             total
=============  ===========  ===========================  ==========
slice          5.2 mW       4 mW                         9.2 mW
top            4.0 mW       8 mW, with its port wires    12 mW
agent          24.8 mW      24 mW                        49 mW
=============  ===========  ===========================  ==========

At 0.70 V the agent then draws about 70 mA, or 7 mA for each VDD bump.

The sign-off runs measured more (runs r12 and r13, from the sustained run's activity on the
routed netlists). They are estimates, because the SRAMs' power is only what their Liberty
views and the figures above give.

=============  ===========  ===========================  ==========
level          macros       logic                        total
=============  ===========  ===========================  ==========
slice          14.7 mW      4.0 mW                       18.8 mW
top            8.9 mW       7.9 mW                       16.8 mW
agent          67.9 mW      24.0 mW                      91.9 mW
=============  ===========  ===========================  ==========

That is 131 mA, or 13 mA for each VDD bump. The first mesh had one 1.6 um stripe of each net
every 25 um on M8 and M9. At 0.401 ohm a square that spreads a bump's current through about
6 ohm a square, and the top's drop was 3.8% on VDD and 4.2% on VSS at the slices' centres
(run r12). With the stripes above, alternating every 2.5 um, each net sees about 1.3 ohm a
square, every bump feeds the three stripes of its net under its 16 um pad, and the drop is
1.11% on VDD and 1.68% on VSS (run r13). The slice's own drop is 0.56% (VDD) and 0.53% (VSS)
against its 0.6%. On the slice netlist of commit a6b2f1d (run r16) a slice draws 18.8 mW and
the agent 92.2 mW, and the top's drop is 1.18% on VDD and 1.69% on VSS; the slice's is
unchanged. On the grouped-gate netlist of commit a73625f (run r19) a slice draws 18.3 mW and
its own drop is 0.53% (VDD) and 0.55% (VSS), both at the queue SRAM; the agent draws
90.4 mW, and the top's drop is 1.53% on VDD and 1.63% on VSS (run r20). The layouts of
release 1.1 (run r27) draw 90.7 mW for the agent and 18.3 mW for a slice, and those of release
1.2 (run r29) 90.2 mW and 18.3 mW, with the same drops.


Test
----

Scan chains are stitched by clock domain, so no chain mixes clocks, and each chain has its
own ``scan_in`` and ``scan_out`` bit. All of them shift at 10 ns on the functional clock trees,
with no separate scan clock. The specification (section Scan) fixes the chains. Their lengths
below come from flop counts by unit. We estimate about 4,200 flops in a slice, most of them
in the tracker (32 entries of 45 bits), the queue's links and list pointers (1,400) and the
input buffer (512). The top has about 8,000, most of them in the crossbar's per-slice queues
(2,048), the recall buffer's line addresses and states (2,200) and the memory ports' buffers
and write-back registers (2,200). Flops are about half of the top's cells, so its count may
come out above the 16,000 estimate.

=============  ============  ======  ===============================  ===================  ====================
scan bits      clock         chains  flops per chain (estimate)       shift of one load    flops per chain (r19)
=============  ============  ======  ===============================  ===================  ====================
``[7:0]``      ``clk``       8       1,000                            10 us                1,285 to 1,286
``[8]``        ``csr_clk``   1       100                              1 us                 51
``[9]``        ``wrck``      1       25                               0.3 us               25
``[17:10]``    ``clk``       8       2,100 (525 in each slice)        21 us                2,824 to 2,828
``[18]``       ``wrck``      1       160 (40 in each slice)           1.6 us               152
=============  ============  ======  ===============================  ===================  ====================

The measured chains are those that the scan shift check flushed on the routed netlists. With
48 tracker entries a slice holds 706 or 707 flops on each core chain, so one load of the
longest chain shifts in 28 us.

The chains are stitched at placement, along a serpentine over the rows, so that the placed
design already meets its chain checks. Once the clock tree is built, the registers within each
chain are put in the tree's order: the registers of one leaf net in a row, nearest first, and
the leaves in the order of their branches, latest branch first, so that a link's two clock
paths part near the registers and the capturing one is seldom the later. Each chain keeps its
registers, its first and its last register, so its length, its ports and its scan-out stage
stay as stitched. In release 1.0 the stitched order made 13,089 of the agent's routed cells
hold buffers in front of scan inputs, because chain neighbours hung under different clock
gates. No lock-up latch is used, since in the tree's order no link inside a level crosses
between main branches with a hold miss that repair could not mend with a buffer or two.

No chain ends on a synchronizer's first stage. The reset synchronizers keep their
asynchronous flops and stay off the chains. Clock gates are the kit's ICG cells behind a
wrapper, with the test enable tied to ``scan_en``, and ``scan_en`` gets a buffer tree of its
own.

The request queue's links and list heads and tails, registers written one at a time, share
a gate among eight, and each loads under its own select within the group. A gate for each
gave every slice 224 gated clocks in the queue alone, and the bench's time per cycle follows
the number of gated clocks in the model: grouped by eight, the slice run and the BIST run
took about 40% less time (run r17). It costs a load select on each of the 1,568 bits, about
2,900 cells a slice at synthesis (run r18).

Each level has a wrapper serial port, and a BIST instruction runs March C- at speed on every
macro of that level, as the specification describes (section Wrapper serial port and BIST).
March C- makes ten accesses to each word, so a bias bank takes 2,560 cycles (3.0 us), the
queue SRAM 1,280 and each recall SRAM 640. The slice then clears its bias table in 256
cycles before it reopens.


Known risks
-----------

**Same-cycle conflict block.** A request must be compared with every tracker entry, and with
every older request still in the lookup, in the cycle that it enters the lookup. Otherwise
two back-to-back requests to one granule can pass each other. The compare has a stage of its
own (edge 2 to 3) and the decision follows one stage later, and the tracker sits between the
pins and the bias SRAMs to keep the compare's fan-out short. The lookup model
(``murphi/lookup_pipeline.m``) checks order, ownership and deadlock, cycle by cycle, with
every table and only the stalls and bypasses that this plan states. The ``stream`` and
``full`` runs repeat its cases in the testbench.

**Same-word bypass at the macros.** A bias write is a read-modify-write of one word, and every
lookup behind it must see the new value. The bypass therefore sits at the bias SRAMs' pins,
under the M5 and M6 straps that feed the macros. We place the bit select, the bypass
registers and the write data in the 12 um channel between the two banks, facing both pin
edges, and keep the grid there at the slice's normal pitch without extra straps. A bias write
takes at most two cycles of its bank. The bypass is the tightest stage, so the early sign-off
on the placed slice reports its slack before routing starts.

**Narrow channels for the crossbar and host buses.** The buses between the ends of the spine
and the slices can run only in the spine, in the M6 band of each slice and on M7, and none
of them can be buffered over a slice. Keeping each row's buses in its own band leaves about
half of each band free at the worst cut. The long crossings are driven by strong buffers at
the spine's ends, and the three spare latency cycles allow a register stage on the request
path if a crossing to an east slice misses timing. The abstract marks the band as an M6
obstruction open only to the slice's supply straps, and the floorplan check in CI holds it
there.
