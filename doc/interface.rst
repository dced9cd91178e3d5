Margarite-DCOH interface specification
=======================================

Margarite-DCOH keeps one bias bit for every 128 KB granule of a 16 GB device memory and
decides, for every accelerator request, whether it may go straight to memory (device bias)
or whether the host must first give up its cached lines of that granule (host bias, which
starts a flip). The agent is four slices, each owning a quarter of the granules, around a
top level that holds the request crossbar, the host link queues, the recall buffer, the
memory controller ports and the register block.

This document specifies what is seen at the ports and registers of ``dcoh_top``, and the
boundary between the top and ``dcoh_slice``. It is the reference for the testbench and for
the reference model. Sizes, floorplan, clocking and the derivations behind them are in the
plan (*Margarite-DCOH implementation plan*).

Addresses and messages
----------------------

A device address has 34 bits. The agent only sees line addresses, ``line = addr[33:6]``
(28 bits). The fields of a line address are:

============  =============  ============================================
field         line bits      meaning
============  =============  ============================================
line in       ``[10:0]``     one of 2048 lines of a granule
granule
slice         ``[12:11]``    slice and memory controller (``addr[18:17]``)
bit           ``[18:13]``    bit within a 64-bit bias word
bank          ``[19]``       bias SRAM of the slice
word          ``[27:20]``    address within the bias SRAM (256 words)
granule       ``[27:11]``    the granule, 131,072 in all
============  =============  ============================================

Slice *n* and memory controller *n* serve exactly the granules whose slice field is *n*.
After a reset of the core domain every bias bit reads as host bias (0). A bit of 1 means
device bias.

Accelerator request
~~~~~~~~~~~~~~~~~~~

Each accelerator port carries a 64-bit request. The agent reads only the line field. The
memory command that the agent sends for a request is the request itself, unchanged, so the
tag and user fields travel with it to the memory controller.

=========  =========  ==============================================
bits       field      use
=========  =========  ==============================================
``27:0``   line       line address, routed and checked by the agent
``43:28``  tag        carried unchanged
``47:44``  opcode     carried unchanged (0 read, 1 write, others reserved)
``63:48``  user       carried unchanged
=========  =========  ==============================================

Ports of ``dcoh_top``
---------------------

All signal ports are synchronous to ``clk`` unless the table says otherwise. ``p`` is an
accelerator port (0 to 3) and ``n`` a memory controller (0 to 3). A vector of four
interfaces packs interface *k* at bits ``[k*W +: W]``.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

===================  =====  ======  ==========================================================
port                 dir    width   function
===================  =====  ======  ==========================================================
``clk``              in     1       core clock, 850 MHz (1.176 ns)
``csr_clk``          in     1       register clock, ``clk`` divided by two, phase aligned
``wrck``             in     1       wrapper serial port clock, 50 MHz, asynchronous
``rst_n``            in     1       core reset, active low, asserted asynchronously
``csr_rst_n``        in     1       register block reset, active low
``wrstn``            in     1       wrapper port reset, active low
``test_mode``        in     1       1 in scan shift and wrapper modes, 0 in operation
``scan_en``          in     1       scan shift enable, also the clock gates' test enable
``scan_in``          in     19      one bit per scan chain (see Scan)
``scan_out``         out    19      one bit per scan chain
===================  =====  ======  ==========================================================

Accelerator ports (west)
~~~~~~~~~~~~~~~~~~~~~~~~

===================  =====  ======  ==========================================================
port                 dir    width   function
===================  =====  ======  ==========================================================
``acc_req_valid``    in     4       request valid, one bit per port
``acc_req_ready``    out    4       request ready, one bit per port
``acc_req``          in     256     four 64-bit requests
===================  =====  ======  ==========================================================

A request transfers at a rising edge of ``clk`` where valid and ready are both high. Ready
may be high without valid. Once valid is high it stays high, with the request unchanged,
until the transfer. Ready is a register output and does not depend on valid in the same
cycle.

Memory controller ports (south)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ======  ==========================================================
port                   dir    width   function
=====================  =====  ======  ==========================================================
``mc_cmd_valid``       out    4       a command is sent this cycle
``mc_cmd``             out    256     four 64-bit commands (the accepted request)
``mc_cmd_credit``      in     4       one command credit returned per cycle high
``mc_wb_valid``        out    4       a write-back beat is sent this cycle
``mc_wb_last``         out    4       0 for beat 0 of a line, 1 for beat 1
``mc_wb_line``         out    112     four 28-bit line addresses
``mc_wb_data``         out    1024    four 256-bit beats (beat 0 is bytes 0 to 31 of the line)
``mc_wb_credit``       in     4       one write-back credit (a whole line) returned per cycle high
``mc_credit_init``     out    4       high for one cycle to restart both channels of the port
=====================  =====  ======  ==========================================================

Both channels of a memory port are credit based. The agent sends a command only while it
holds a command credit, and it sends beat 0 of a write-back only while it holds a
write-back credit. Beat 1 of a line always follows beat 0 in the next cycle, with the same
line address. The controller returns a credit by raising its credit input for one cycle per
credit.

Every credit counter of the agent is zero after a core reset. ``mc_credit_init`` is high on
every port for exactly one cycle, which begins at the third rising edge of ``clk`` after
``rst_n`` rises. On that cycle the controller restarts both channels: it discards a write-back whose
beat 1 it has not received, and it returns a credit for each entry of each channel that is
free at that moment. Entries that still hold earlier commands return their credits as they
drain, as usual. Credits that arrive while the core domain is in reset, or before
``mc_credit_init``, are ignored.

The controller must perform the accesses to one line in the order in which it received
them, across both channels. A command goes behind every write-back of its line whose beat 1
arrived in an earlier cycle, and a write-back goes behind every command of its line that
arrived earlier. The second rule matters because an accelerator write can still wait in the
controller when the host, having snooped the line, returns it dirty to a new flip. The agent
never sends a command and a write-back of one line in the same cycle.

Host link ports (east)
~~~~~~~~~~~~~~~~~~~~~~

======================  =====  ======  ==========================================================
port                    dir    width   function
======================  =====  ======  ==========================================================
``d2h_req_valid``       out    1       ownership request valid
``d2h_req_ready``       in     1       ownership request ready
``d2h_req_line``        out    28      line whose ownership is asked for
``d2h_req_tag``         out    7       ``{epoch, recall entry[5:0]}``
``h2d_rsp_valid``       in     1       response to an ownership request
``h2d_rsp_ready``       out    1
``h2d_rsp_tag``         in     7       the request's tag
``h2d_rsp_dirty``       in     1       1 when the host sends the line's data
``h2d_data_valid``      in     1       data beat of a dirty line
``h2d_data_ready``      out    1
``h2d_data_tag``        in     7       the request's tag
``h2d_data_beat``       in     1       beat index (0 or 1)
``h2d_data``            in     256     beat data
``h2d_req_valid``       in     1       host snoop
``h2d_req_ready``       out    1
``h2d_req_line``        in     28      snooped line
``h2d_req_tag``         in     8       snoop tag, returned in the answer
``d2h_rsp_valid``       out    1       snoop answer
``d2h_rsp_ready``       in     1
``d2h_rsp_tag``         out    8       the snoop's tag
======================  =====  ======  ==========================================================

All six channels are valid/ready with the same rules as the accelerator ports.

An ownership request asks the host to give up every copy of the line. The host answers each
request with exactly one response carrying the request's tag. A clean response
(``h2d_rsp_dirty`` 0) means that memory holds the newest data. A dirty response means that
the host also sends the line's two data beats with the same tag. The beats may come before
or after the response and in either order. The host must answer an ownership request
without waiting for the answer to any of its own snoops.

A snoop (``h2d_req``) tells the agent that the host wants the line. The agent answers each
snoop exactly once. The answer means that the agent holds no data for the line that is newer
than memory, and that the host may own the line from then on. At most eight snoops are held
by the agent at once. Snoop tags must be unique among the snoops that the host has not yet
seen answered. Answers may be given in any order.

Register port (south, on ``csr_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ======  ==========================================================
port                   dir    width   function
=====================  =====  ======  ==========================================================
``axil_awvalid``       in     1       write address
``axil_awready``       out    1
``axil_awaddr``        in     8       byte address
``axil_wvalid``        in     1       write data
``axil_wready``        out    1
``axil_wdata``         in     32
``axil_bvalid``        out    1       write response
``axil_bready``        in     1
``axil_bresp``         out    2       0 OKAY, 2 SLVERR
``axil_arvalid``       in     1       read address
``axil_arready``       out    1
``axil_araddr``        in     8       byte address
``axil_rvalid``        out    1       read data
``axil_rready``        in     1
``axil_rdata``         out    32
``axil_rresp``         out    2       0 OKAY, 2 SLVERR
=====================  =====  ======  ==========================================================

The port is an AXI4-Lite subordinate without ``AWPROT``, ``ARPROT`` and ``WSTRB``. Every
write is a full 32-bit write. It handles one write and one read at a time. The write
address and data may come in either order or together. An address that is not a multiple
of four, or that has no register, gets SLVERR, and a read of it returns zero.

Wrapper serial port (south, on ``wrck``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ======  ==========================================================
port                   dir    width   function
=====================  =====  ======  ==========================================================
``wsp_selectwir``      in     1       1 selects the instruction register
``wsp_shiftwr``        in     1       shift the selected register
``wsp_capturewr``      in     1       capture into the selected register
``wsp_updatewr``       in     1       update the selected register
``wsp_wsi``            in     1       serial input
``wsp_wso``            out    1       serial output
=====================  =====  ======  ==========================================================

See Wrapper serial port and BIST.

Request path and ordering
-------------------------

Each accelerator port has a skid register and behind it a queue of two requests for each
slice. A port's ready is high while its skid register can take a request, the core domain is
out of reset, every slice has finished clearing its bias table and the top is not in its BIST
state. A request for a slice whose queue is full waits in the skid register and holds up that
port only. A round-robin arbiter for each slice picks one request a cycle among the ports
that have one for it, and sends it against the slice's input credits.

A slice looks up every request in its bias table and compares its granule with every tracker
entry in the same cycle. The outcomes are:

=======================================  ============================================================
case                                     outcome
=======================================  ============================================================
device bias, no entry for the granule    sent to memory
host bias, no entry for the granule      a tracker entry is allocated, the flip starts, the request is held
an entry exists whose flip has not       the request is held behind the requests already held
written the bias yet
an older request still in the lookup     the request takes the older request's outcome: it is sent
has the same granule                     behind it, or held on the entry that the older one allocates
=======================================  ============================================================

The order that the agent keeps:

- Requests from one accelerator port to one slice reach the slice in the order in which the
  port accepted them.
- For one granule, memory commands leave the slice in the order in which the slice took the
  requests into its lookup. Held requests are released in their order of arrival, ahead of
  every later request to that granule.
- Requests of different granules, and requests of different ports, have no order between
  them, even to one line and in different cycles. Two ports that send to one line in one cycle are served in the order of
  the slice's round-robin arbiter, which is free.

With no contention, a device-bias request's command appears on ``mc_cmd_valid`` six cycles
after the edge at which its accelerator handshake occurred. The specification's bound is
nine.

Intake rule and full resources
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice takes an operation from its inputs into the lookup only when (a) the request queue
has a free slot for it and for every operation already in the lookup stages, (b) the number
of free tracker entries exceeds the number of requests already in the lookup stages, and
(c) it is not waiting to start or running March. Rule (b) counts every request in the lookup
as a possible allocation, so a request that reaches the decision stage with host bias and no
match always finds an entry.

So a full request queue (128 held or waiting requests) or a full tracker stops the slice's
intake, and the stop lasts until a flip releases its requests or until a command credit
returns. Requests then wait in the slice's input buffer, then in the crossbar's per-slice
queues, and finally the accelerator ports that send to that slice see ready low. Nothing that
was accepted is lost. Requests to other slices keep flowing as long as the port's skid
register is not holding a request for the stopped slice. A flip takes at least 2048 cycles,
so a port that streams into one host-bias granule stops its slice for about that long.

A slice sends its memory commands to its memory port at the top against that port's buffer
credits. A request that has device bias but finds no credit, or finds older commands waiting,
is stored in the request queue and sent in order later.

Flips
-----

A flip makes a host-bias granule device-biased. A slice runs at most 48 flips at once, one
for each entry of its tracker. It is run by the slice's flip sequencer for
its tracker entry:

1. Ownership requests are sent for lines 0 to 2047 of the granule, in order. Each request
   first reserves a recall buffer entry at the top, so that data that the host returns can
   always be accepted. The recall entry's number is the request's tag.
2. A line is done when its response was clean, or when the response was dirty and beat 1 of
   its write-back has been sent on ``mc_wb_*`` to the granule's memory port.
3. A snoop of a line of the granule whose answer the host has not yet accepted when the
   flip starts, or that arrives while the flip runs, causes one more ownership request for
   that line, sent after the snoop's answer has been accepted by the host. This holds
   whether the line was already done, in flight or not yet requested, because the host may
   otherwise take the line back after the flip has counted it.
4. When every request of the flip is done and no snoop of step 3 is waiting for its answer
   or its extra request, the flip writes device bias into the granule's bit.
5. The held requests are then released to the memory port in their order of arrival. The
   tracker entry is freed once its list is empty and no request in the lookup has matched it.

Two flips in one bias word, or a flip and a snoop in one word, each write the word with a
read-modify-write through the lookup pipeline. Every operation that reads the word sees every
write that was decided before it, through the same-word bypass.

Snoops
------

A snoop is routed to the slice of its line and passes through that slice's lookup like a
request, in order with the requests. The slice decides:

=========================================  =========================================================
state of the snoop's granule               action
=========================================  =========================================================
an entry whose flip has not written the    the flip gets one more ownership request for the line
bias yet                                   (see Flips, step 3)
device bias (a finished flip included)     host bias is written into the granule's bit
host bias, no entry                        nothing
=========================================  =========================================================

The slice keeps every decided snoop until the top reports its answer as accepted. A flip
that starts for the granule of such a snoop takes it over, as if it had arrived during the
flip. After that decision the snoop's answer takes its place behind every earlier memory
command of the slice. The top sends the answer on ``d2h_rsp`` once, in addition, no recall buffer
entry holds the snooped line. A recall entry holds its line from the ownership request until
the line is done. So a snoop that arrives between a dirty response and its data, or before
the response, is answered only after the line's data has been written back.

A snoop behind a request of its granule that is still in the lookup takes that request's
outcome, as a younger request does. When the older request allocates a tracker entry, the
snoop counts as one that arrived during that flip.

A granule that returns to host bias through a snoop starts a new flip at its next request.

Recall buffer
-------------

The recall buffer holds 64 lines, beat 0 of each in one SRAM and beat 1 in the other. It
takes in and drains one line every two cycles. A dirty line is written back to the memory
port of its granule as soon as both beats have arrived. A response or data beat whose tag
has the other epoch, or names a free entry, or a data beat for an entry whose response was
clean, is dropped and counted in ``DROP_COUNT``.

Resets
------

Each clock domain has its own reset. A reset is asserted asynchronously and released through
a two-stage synchronizer. The ready outputs of a domain fall as soon as its reset is asserted,
so no port in front of that domain accepts a transfer while it is in reset. Its valid outputs
are registers and are low from the first clock edge of the reset on.

=============  =============================================================================================
reset alone    effect
=============  =============================================================================================
``rst_n``      Every request, held request, flip, snoop and recall entry is dropped and every credit counter
               is zero. ``acc_req_ready``, ``h2d_*_ready`` are low and ``mc_*_valid``, ``d2h_*_valid`` are
               low until the slices have cleared their bias tables (about 260 cycles after the release).
               The epoch bit flips, so host messages of the old epoch are dropped and counted. ``mc_credit_init``
               pulses once (Memory controller ports). The register block keeps running. Its counters are
               in the core domain and read as zero after the reset, and ``STATUS.core_ready`` reads 0 until
               the bias tables are clear. The host link's coherence state must be reset with the core, because
               a flip in progress is abandoned.
``csr_rst_n``  The register port holds its ready outputs and valid outputs low. A transaction in progress is
               abandoned, so the AXI manager must be reset with it. The core and wrapper domains are unaffected.
``wrstn``      The wrapper port's registers reset, and every instruction register returns to bypass. A BIST in
               progress at any level is abandoned. A slice whose BIST was requested clears its bias table and
               then reopens. The core traffic is otherwise unaffected.
=============  =============================================================================================

The epoch reads 0 after the core and register domains are reset together, as at power-up,
and flips at every later reset of the core alone. A reset of both domains together therefore
needs the host link's reset too. The epoch is one bit, so it cannot tell a message of the last
epoch from one that is two resets old. The host link must therefore deliver or discard every response and data beat of
the old epoch before the core is reset again.

An access in the first cycle after a reset ends is held off by the ready outputs as above.
The first accelerator request is accepted once the bias tables are clear. The first register
access after ``csr_rst_n`` is accepted in the first cycle after its synchronized release.

Registers
---------

The register block is on ``csr_clk``. Its counters are in the core domain, which is timed
together with ``csr_clk`` because the two clocks are phase aligned. A write of any value to a
counter clears it. An event in the cycle of the clear counts after it. A write to ``STATUS``
gets OKAY and changes nothing.

=======  ===============  ======  =============================================================
offset   name             access  contents
=======  ===============  ======  =============================================================
0x00     ``STATUS``       RO      [0] ``core_ready``: core out of reset and every bias table clear;
                                  [1] ``bist_active``: the top is in its BIST state;
                                  [2] ``epoch``: the current epoch bit; other bits 0
0x04     ``DROP_COUNT``   RW      [15:0] host messages dropped (saturates at 0xFFFF)
0x08     ``FLIP_COUNT``   RW      [31:0] flips completed, all slices (wraps)
0x0C     ``SNOOP_COUNT``  RW      [31:0] snoops answered (wraps)
=======  ===============  ======  =============================================================

Wrapper serial port and BIST
----------------------------

Every level has a wrapper serial port in the style of IEEE 1500 with a two-bit instruction
register (WIR), a one-bit bypass register and a BIST result register. At the top the serial
path runs from ``wsp_wsi`` through the top's own register, then through slices 0, 1, 2 and 3,
to ``wsp_wso``. With ``wsp_selectwir`` high the five instruction registers form one path of
ten bits. The control signals act at the rising edge of ``wrck``. After ``wrstn`` rises, a
level may ignore the controls at the first three rising edges of ``wrck``, and it acts on them
from the fourth. ``wsp_wso`` shows bit 0 of the register that was selected at the previous
rising edge, so a shift sequence starts one edge after ``wsp_selectwir`` takes its value (a
capture cycle serves). Capture loads the selected
register, and the instruction shift register takes the active instruction. Shift moves the
selected register one bit towards ``wso`` (from the most significant bit end at ``wsi``), and
update copies the instruction shift register into the active instruction. A tester asserts
capture, shift and update one at a time. Where more than one is high at an edge, capture acts and
the others are ignored, or else shift acts and update is ignored: the active instruction changes
only at an edge with update alone.

==========  ========  ===================================================================
WIR         name      data register and action
==========  ========  ===================================================================
``00``      BYPASS    the one-bit bypass register
``01``      MBIST     the BIST result register; the level enters its BIST state
``10, 11``  BYPASS
==========  ========  ===================================================================

While MBIST is the active instruction of a level, the level is in its BIST state:

- At the top, every ``acc_req_ready`` goes low. Accepted requests finish, with their flips,
  while the host and memory channels keep running. When every crossbar queue, slice, recall
  entry, memory port buffer and snoop is idle, the top holds ``h2d_req_ready`` low until
  it leaves its BIST state, and runs March C- on both recall SRAMs.
- In a slice, the slice stops taking requests into its lookup. Work already in its lookup,
  request queue and tracker finishes, snoops included. Then the slice stops taking snoops and
  runs March C- on its three SRAMs. Requests and snoops that arrive meanwhile wait in its input
  buffers.

When the instruction changes, or ``wrstn`` is asserted, the level leaves its BIST state. A slice
first clears its bias table to host bias, whether or not March ran or finished, and then
reopens. Running both levels' BIST at once works, but the top's March then waits until the
slices have left their BIST state.

The result register holds, for each macro, a done flag, a pass flag and the first failing
address (zero while none). It is captured at ``wsp_capturewr`` and shifted out least
significant bit first.

==========  ====================================================================================
level       result register, from bit 0
==========  ====================================================================================
slice       bias bank 0: done, pass, address[7:0]; bias bank 1: the same; queue SRAM: done,
            pass, address[6:0] (29 bits)
top         recall beat 0 SRAM: done, pass, address[5:0]; recall beat 1 SRAM: the same (16 bits)
==========  ====================================================================================

March C- is {any(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); any(r0)} with all-zero
and all-one words. It runs on ``clk`` at full speed.

Scan
----

Chains are stitched by clock domain, each with its own ``scan_in`` and ``scan_out`` bit, and
shift at 10 ns with ``scan_en`` high and ``test_mode`` high. In ``test_mode`` the reset
synchronizers pass their raw reset input, so that scan controls every reset. Nothing
synchronizes a reset then, so the tester changes a reset only while the clocks are stopped. A
reset so asserted acts at the next edge of its domain's clock in every level, and each level
then starts as after a reset in operation: work in flight is dropped and the bias tables are
cleared. With the reset released, two edges of each clock in ``test_mode`` refill the
synchronizers, so that leaving ``test_mode`` starts no second reset.

============  =====================  ==========================================================
scan bits     domain                 chain
============  =====================  ==========================================================
``[7:0]``     ``clk``                the top's own core chains
``[8]``       ``csr_clk``            the register block
``[9]``       ``wrck``               the top's wrapper port
``[17:10]``   ``clk``                slice chain *c* = bit − 10, through slices 0, 1, 2, 3 in turn
``[18]``      ``wrck``               the slices' wrapper port chains, through slices 0 to 3
============  =====================  ==========================================================

A slice has ``scan_in[8:0]`` and ``scan_out[8:0]``: bits 0 to 7 are its core chains and bit 8
its wrapper chain.

Slice boundary
--------------

Every signal between a slice and the top is launched from a register on one side and
captured by a register on the other, except clocks, resets, the test signals and the wrapper
port. The slice's ``rst_n`` is the top's synchronized core reset, which the slice synchronizes
again.

=====================  =====  ======  ==============================================================
slice port             dir    width   function
=====================  =====  ======  ==============================================================
``in_valid``           in     1       request from the crossbar
``in_req``             in     64      the request
``in_credit``          out    1       one input buffer slot freed (8 slots)
``snp_valid``          in     1       snoop for this slice
``snp_id``             in     3       the top's snoop table index
``snp_line``           in     28      snooped line
``snp_credit``         out    1       one snoop buffer slot freed (4 slots)
``snp_done_valid``     out    1       the slice has decided the snoop
``snp_done_id``        out    3
``snp_ack_valid``      in     1       the host has accepted the answer of a snoop
``snp_ack_id``         in     3
``own_valid``          out    1       ownership request of a flip
``own_line``           out    28
``own_entry``          out    6       tracker entry
``own_credit``         in     1       one slot of the top's ownership buffer freed (5 slots)
``done_rsp_valid``     in     1       a request of this entry was answered clean
``done_rsp_entry``     in     6
``done_wb_valid``      in     1       a dirty line of this entry was written back
``done_wb_entry``      in     6
``cmd_valid``          out    1       memory command
``cmd``                out    64
``cmd_credit``         in     1       one slot of the top's memory port buffer freed (4 slots)
``flip_done``          out    1       a flip wrote its bias (one cycle)
``ready``              out    1       the slice is out of reset and its bias table is clear
``idle``               out    1       no request, snoop, held request or flip anywhere in the slice
=====================  =====  ======  ==============================================================

The slice also has ``clk``, ``wrck``, ``rst_n``, ``wrstn``, ``test_mode``, ``scan_en``,
``scan_in[8:0]``, ``scan_out[8:0]`` and the six ``wsp_*`` signals.

The slice's counters of the top's buffers (``own_credit``, ``cmd_credit``) start full at the
slice's reset, because the top's buffers are empty after the same reset. The top's counters of
the slice's buffers (``in_credit``, ``snp_credit``) start at zero, and the slice returns one
credit per slot once its bias table is clear. The slice leaves reset two cycles after the top.
