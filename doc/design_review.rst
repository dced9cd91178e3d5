Design review
=============

The plan was reviewed before any design work, against the requirements alone. Each finding
had to be shown with a concrete case worked through the plan step by step, and the plan was
fixed for every finding. Rows R1 to R10 are that review's findings. Rows C1 to C5 are cases
found by a second reading of the plan, and the specification now handles each of them. A
finding is high when the case loses or corrupts data, hangs, or misses a target, and medium
when it costs performance or margin only. Rows L1 to L5 come from the same kind of review of a
later layout change, before it was made: scan chains put in the built clock tree's order, and
the clocks of the registers behind the top's input ports moved, both to remove hold buffers.

Each row names the run or check that covers it. The runs are the top-level testbench's
(``+test=NAME``), and the models are the Murphi models in ``murphi/``. The table is kept up to
date as runs are added or change. Every run also passes on the synthesized and the routed
netlists of both levels, in the sign-off command's gate-level simulation (run r13).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A port streams lines 0, 1 and 2 of one device-bias granule into one slice, one a cycle.
       Line 1 matches line 0 while line 0 is still in the lookup, but line 0 goes to memory
       without a tracker entry, so line 1 has nothing to join and hangs.
     - high
     - A request that matches an older request in the lookup takes that request's outcome at
       the decision stage. It goes to memory behind it, or joins the entry that it allocates.
     - ``murphi/lookup_pipeline.m``, ``stream``, ``latency``
   * - R2
     - With a flip in each slice and the recall buffer streaming, write-backs also used the
       memory command channel. Each port then needed more than one command a cycle, and the
       agent could take at most 3.5 requests a cycle.
     - high
     - Each memory port has a write-back channel with its own credits. The controller orders
       a command behind an earlier write-back to the same line, and the testbench's memory
       model enforces that.
     - ``workload``, ``order``
   * - R3
     - While a flip releases its list, a new request matches the entry one cycle before the
       last held request leaves. The entry looks empty and is freed, the new request lands on
       a free or reused entry, and a later request to the granule overtakes it.
     - high
     - An entry is freed only when its list is empty and no request in the lookup has matched
       it.
     - ``murphi/lookup_pipeline.m``, ``stream``
   * - R4
     - The slice reported a full queue with a ready signal that reached the top two edges
       later. By then three to five more requests were in the crossbar and the lookup with no
       slot. A full tracker and a memory port without credits left the same gap.
     - high
     - The crossbar sends against the slice's input credits, the slice takes a request into
       the lookup only under the intake rule, and commands go to the memory port against its
       buffer credits.
     - ``full``
   * - R5
     - A port streams into one host-bias granule. The 128 queue slots fill within 128 cycles
       while the flip takes at least 2,048, so the slice stops taking requests from every
       port.
     - medium
     - None. The slice cannot tell which requests will be held before their lookup, and a
       retry path back through the crossbar costs more than the case. The specification
       states the stop, the per-slice queues keep the other slices flowing, and the sustained
       run holds fewer than 128 requests in a slice.
     - ``full``, which reports how long the slice stopped
   * - R6
     - With only one skid register per port, a request waiting for a busy slice blocks the
       port's requests to idle slices, which holds four ports with random slices near 2.6
       requests a cycle.
     - medium
     - Each port has a two-entry queue for each slice behind its skid register, and each
       slice has a round-robin arbiter among the ports that hold a request for it.
     - ``workload``, ``random``
   * - R7
     - After March C- has written ones through a bias word, its granules read as device
       bias, so a request to a granule whose line the host holds dirty reads stale memory. A
       ``wrstn`` in mid-March skipped the clear, and a flip's dirty data could land in recall
       SRAMs under test.
     - high
     - March starts only when the level is idle (see C3), and the bias table is cleared on
       every exit from BIST, including ``wrstn`` and a change of instruction. The ports reopen
       only after the clear.
     - ``bist``
   * - R8
     - A core reset with 5 of 8 memory credits outstanding left a counter that either
       overflowed the controller or lost three credits for good. A host response sent before
       the reset named a recall entry that a new flip had reused, so its data landed on
       another line.
     - high
     - Credit counters start at zero and ``mc_credit_init`` asks for credits. Link tags carry
       an epoch bit that flips at every core reset, and old-epoch or free-entry messages are
       dropped and counted. The host link's coherence state is reset with the core.
     - ``resets``
   * - R9
     - The top has flops on ``clk``, ``csr_clk`` and ``wrck``, and each slice on ``clk`` and
       ``wrck``. Chains that never mix clocks need several scan ports per level, and the plan
       gave one.
     - high
     - Chains are stitched by clock domain, each with its own ``scan_in`` and ``scan_out``
       bit, 19 at the top. The specification states their counts.
     - scan shift simulation on the final netlists
   * - R10
     - The core tree at the top is balanced to the slices' registers (about 250 ps), while
       the register block's own tree has 60 to 100 ps. Every path between ``clk`` and
       ``csr_clk`` then carries 150 to 200 ps of skew, which costs hold buffers at the fast
       corner and setup margin at the slow one.
     - medium
     - The ``csr_clk`` tree is built to the core tree's insertion delay at the top's
       registers.
     - skew script, flat timing
   * - C1
     - A snoop of a line that the flip has already counted as done is answered during the
       flip, so the host owns the line again. The flip still completes and writes device bias
       while the host may hold the line.
     - high
     - The snoop causes one more ownership request for the line, sent after the host has
       accepted the answer, and the flip waits for it. A snoop after the flip returns the
       granule to host bias.
     - ``flips``, ``murphi/flip_messages.m``
   * - C2
     - The intake rule asked for one free tracker entry, while several requests already in
       the lookup could each reach the decision stage with host bias and no match. The last
       of them found no entry.
     - high
     - Intake rule (b): the free entries must outnumber the requests already in the lookup,
       so every request that reaches the decision stage finds an entry.
     - ``full``, ``murphi/lookup_pipeline.m``
   * - C3
     - A BIST request arrived during a flip. The BIST state closed the host ports, so the
       flip's responses could not arrive, the level never became idle, and the agent hung.
     - high
     - The BIST state closes only the accelerator intake and lets accepted work finish with
       the host and memory channels running. It then closes the other ports and runs March.
     - ``bist``
   * - C4
     - The host sent a dirty response and then a snoop of the same line before the line's
       data. The snoop was answered at once, so the host could read memory before the data
       were written back.
     - high
     - A snoop's answer waits while any recall entry holds the line, from its ownership
       request until the line is done.
     - ``flips``, ``order``, ``murphi/flip_messages.m``
   * - C5
     - A core reset between the two beats of a write-back left the memory controller waiting
       for beat 1, and the credits that it granted at the restart were undefined.
     - high
     - ``mc_credit_init`` restarts both channels of the port. The controller discards an
       unfinished write-back and grants a credit only for each entry that is free at that
       moment.
     - ``resets``
   * - M1
     - A snoop was decided for a granule with no tracker entry, and its answer was still
       waiting when a request started a flip of that granule. The flip's ownership request
       for the line was answered clean, the answer then went out and the host took the line,
       and the flip wrote device bias. Found by ``murphi/flip_messages.m`` and by the
       ``order`` run.
     - high
     - The slice keeps every snoop until its answer is accepted, and a flip that starts for
       its granule takes it over, with one more ownership request after the answer.
     - ``order``, ``flips``, ``murphi/flip_messages.m``
   * - M2
     - An ownership response waited in the link across two core resets, so the one-bit epoch
       was back at its old value and the response was taken for a new request on its tag.
     - medium
     - None in the agent, since a wider epoch only moves the case. The integration notes
       require the host link to deliver or discard old-epoch messages before the core is
       reset again.
     - ``resets``, ``murphi/flip_messages.m`` (reset run)
   * - M3
     - An accelerator write waited in the memory controller when the host, having snooped
       its line, returned the line dirty to a new flip. The controller ordered only commands
       behind write-backs, so it could perform the write-back first and lose the host's data.
     - high
     - The controller performs the accesses to one line in the order received, across both
       channels.
     - ``order``, ``murphi/flip_messages.m``
   * - M4
     - A snoop one cycle behind the request that allocated its granule's entry compared with
       the tracker before the entry existed, so the flip never got its extra ownership
       request.
     - high
     - A snoop behind a request of its granule still in the lookup takes that request's
       outcome, as a younger request does.
     - ``stream``, ``flips``, ``murphi/lookup_pipeline.m``
   * - L1
     - Stitching the chains after the clock tree, instead of at placement, would leave the
       placed slice with no chains and 5,688 loose scan flops. CI's floorplan check on the
       placed design would fail, and the placed equivalence check would prove a netlist other
       than the one shipped.
     - high
     - The stitch stays at placement. After the tree is built, the clock tree stage only
       reorders the registers within each chain and keeps its domain, length, ports, its end
       away from a synchronizer's first stage, and its scan-out stage. The chain check also
       runs on the final layout.
     - ``make check-floorplan-dcoh_slice`` (CI, placed), ``make check-chains`` on the final
       layouts and its bad cases (``make check-chains-bad``), run r26
   * - L2
     - The clock tree stage's content stamp listed neither the stitch nor a reorder script, so
       an edited order would leave the tree, route and final stages stale. A clock tree stage
       built without hold repair, to judge the order, could be taken as current and routed.
     - high
     - The chain order, link report and port clock scripts are inputs of the clock tree
       stage's stamp. The order is judged by ``make order-LEVEL``, which runs the stage
       without hold repair in ``build/LEVEL/order`` with a stamp of its own, and nothing is
       routed from there.
     - ``flow/stages.mk`` (``cts_inputs``), run r26 (stage redone for a changed script)
   * - L3
     - A lock-up latch on a chain fails the sign-off's structure check unless it is listed,
       the growth check finds a cell of no class and counts the buffers in front of it as
       functional ones, and the chain check stops at it. A latch on the top's hops from one
       slice to the next, which the RTL wires, makes the netlist differ from the RTL.
     - high
     - Latches only inside a level, clocked from the launching register's leaf net and
       listed with their reasons, with a class of their own in the growth check, and the
       chain check steps through them. None on the hops between slices. In the tree's order
       no link needed one (r26), so none was placed.
     - ``make check-chains-bad`` (a chain with a latch), ``make check-growth-bad`` (a stray
       latch), run r26 (link table)
   * - L4
     - Raising the minimum input delay of the accelerator and host ports above 0 breaks the
       specification's port budgets. Moving their registers on the tree is bounded by the
       sign-off clock check, which holds registers on port paths within 58.8 ps of the mean
       arrival, less than the worst port path needs before repair.
     - high
     - The minimum input delays stay at 0. The clock roots of the registers behind those
       ports move up the tree and are padded, none more than 50 ps ahead of the mean, and a
       move stays only where it lowers the hold shortfall on paths into and out of the
       registers. The ports' setup is measured again.
     - sign-off ``clocks`` and ``slack`` checks, ``cts_port_clocks.rpt``, run r26
   * - L5
     - The first targets did not follow from the diagnosis. With its own estimate of about
       270 scan-path hold buffers, all hold buffers came to 5,433 against 4,500 and routed
       cells to 145,361 against 145,000, and the estimate scales in the hops and port entries
       that no order changes.
     - medium
     - Targets by cause: at most 1,000 scan-path hold buffers in the agent, at most 1,100
       hold buffers behind the top's input ports, and at most 146,500 routed cells. The
       links that no order changes and the setup buffers that feed scan inputs are counted
       as rows of their own.
     - ``make check-growth-targets`` and its bad case, run r26
