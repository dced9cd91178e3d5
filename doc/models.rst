Protocol models
===============

The flip protocol and the slice's lookup pipeline are checked with two explicit-state models
in Murphi, before the flip sequencer's RTL is written. ``murphi/flip_messages.m`` follows
every message of a flip between the slice, the top, the memory controller and the host.
``murphi/lookup_pipeline.m`` follows the slice's lookup cycle by cycle, with its tracker,
request queue and bias RAM. Both are kept at the smallest size at which requests, snoops and
flips collide, and every queue in them is bounded by the credits or slots that the
*Margarite-DCOH interface specification* gives. A message or operation that arrives in a state
that does not expect it stops the run as an error.

Each model holds a constant for every rule that the specification took from the models'
findings (see Findings). The constants are off in the files, and ``murphi/Makefile`` turns
them on, so ``model`` checks the specification as it now stands and ``findings`` can leave
one rule out at a time. Each model also states cases that a run must reach (its covers), so that a run that
quietly stops exploring part of the protocol fails.


Running the models
------------------

The models are run outside CI by ``make model`` at the top, which runs ``make -C murphi
model``. They need Debian's ``rumur`` package. ``murphi/check_model.py`` sets a run's
constants, generates the verifier, compiles it with ``cc -O2 -mcx16`` and runs it on four
threads with a limit of five minutes. Outputs and logs go to ``build/murphi/``, one
``NAME.log`` per run with the full counterexample trace.

==============  ==========================================  =======================================
target          runs                                        passes when
==============  ==========================================  =======================================
``model``       every configuration, as the specification   no error, and every cover is reached
                stands
``findings``    each finding alone, the other rules on      the run stops on that finding's error
``seeded``      one design rule taken out at a time         the run stops on the expected error
==============  ==========================================  =======================================

A missing tool, a compile failure, a time-out or a log without rumur's summary fails the run.
Before the specification took the four rules, ``model`` failed on the findings below.


Flip messages model
-------------------

The model has one granule of two lines, so the real 2048 lines become a counter that runs to
two. Its parts are:

=====================  ====================================================================
part                   contents
=====================  ====================================================================
slice                  bias bit, one tracker entry with its flip (next line, requests not
                       done, a snoop-wait and an extra-request flag per line), held requests
accelerator            read or write requests to either line, at most ``REQUEST_COUNT`` in
                       the slice
top                    ownership buffer (2 slots), 2 recall entries, snoop answers
host                   one host with a state per line (invalid, clean, dirty), one snoop per
                       line at a time
link                   responses and data beats by tag, for the current epoch and the one
                       before it
memory controller      command channel (1 write credit) and write-back channel (1 credit)
=====================  ====================================================================

The slice decides each request and snoop in one step, in the order of its lookup, by the
tables in the specification's sections Request path and ordering and Snoops. The pipeline
behind that order is the second model's. The slice's memory commands and snoop answers leave
in decision order, and an answer is ready once every command ahead of it has been sent to the
memory port. The top sends a ready answer once no recall entry holds its line. The flip sends
its ownership requests for lines 0 and 1 in order, then its extra requests. A line is done
on a clean response, or when its write-back has been sent. The flip writes device bias when
every line is done and no matched snoop waits for its answer or its extra request, and its
held requests move to the memory port in the same step.

The host answers an ownership request dirty, with two data beats, when it holds the line
dirty, and clean otherwise. It does so also while its own snoop of the line waits, as the
specification requires. It may write a line that it holds, drop a clean line silently, and
snoop a line that it does not hold. The beats and the response of one tag reach the top in
any order.

The data check gives every copy of a line (memory, a write waiting in the controller, the
host's copy, a recall entry, beats in the link) a flag that says whether it holds the newest
value. A write clears the flag of every other copy.

==========================================  ==================================================
check                                       where
==========================================  ==================================================
the host owns no line of a device-bias      invariant
granule
memory holds the newest data when the       flip's bias write
granule becomes device bias
a read after the flip sees the newest       memory port
value, and so does the host after an
answer
the newest data of every line is kept       invariant
memory commands keep the order of the       memory port
lookup, and no command finds the line
held by the host
no request is lost                          invariant
deadlock: once requests, snoops and host    rumur's deadlock check
writes stop, the model drains to idle
==========================================  ==================================================

To stay within its time, ``model`` runs the model in three configurations:

===============================  =========  =====================  ===========
run                              requests   controller holds       core reset
                                            writes
===============================  =========  =====================  ===========
``flip_messages``                1          yes                    no
``flip_messages_two_requests``   2          no                     no
``flip_messages_reset``          1          no                     yes
===============================  =========  =====================  ===========

Together they take about 140 s on four threads. The full product (two requests, writes held
and core reset in one run) had explored 39 million states, with 1.5 million still queued,
when it was stopped at seven minutes, so it is not run.

Left out of the flip model:

- the slice's pipeline, its intake rule and the tracker's other entries (second model)
- held requests of other granules, and more than two requests at once
- command and write-back credits beyond one of each, and reads waiting in the controller (a
  read is done as it arrives, behind the waiting writes of its line)
- the host's own accesses to memory other than its read after an answer, and dirty lines
  that the host evicts on its own
- BIST, and ``mc_credit_init`` at a core reset

Decisions taken where the specification is silent:

- The host accepts an answer at the ``d2h_rsp`` handshake and takes the line at that moment.
  Its read of the line is ordered behind every write to it already in the controller.
- The link keeps the order of the messages of one tag. Everything else may pass.
- The memory controller keeps the order of the commands to one line. This is what any
  controller does, but the specification does not state it.
- A write-back that no rule holds back is done at once, the worst case for commands that
  wait in the controller.
- A core reset drops every request, flip, snoop and recall entry. The host link's coherence
  reset makes the host forget its snoops and the requests it has not answered. Messages that
  the host has sent stay in the link. The host keeps its lines. Host data in flight is lost,
  so memory becomes the newest copy of every line that the host does not hold dirty.
- Old-epoch messages are dropped and counted. A message that names a free entry is dropped
  too, as the specification says, but the model asserts that only a message from two resets
  back can do so.


Lookup pipeline model
---------------------

The model has two granules that share one bias word, two tracker entries and a request queue
of three slots. It is a clock-cycle model of the stages in the specification's latency
budget:

======  ===============================  ==================================================
stage   register                         work in its cycle
======  ===============================  ==================================================
1       input register                   bias RAM read, tracker compare, compare with the
                                         older request in stage 2
2       RAM data and match               bit select, same-word bypass, decision
3       decision register                none in the model, it only counts for the intake
======  ===============================  ==================================================

Each clock takes at most one operation into stage 1: a request, a snoop, or a flip's bias
write. The intake rule of the specification (section Intake rule and full resources) holds
for requests and snoops, with every operation in stages 1 to 3 counted. A decision has its
effect at the end of its cycle: an entry is allocated, a request joins a held list or the
ready list, or a bias write is loaded for the RAM. A bias write takes the RAM in the next
cycle, so the intake takes nothing in a cycle whose stage 2 holds a snoop or a bias write,
and stage 1 is empty when the write happens. The operation in stage 1 read the old word in
the cycle of the decision, so the new word replaces its read (the same-word bypass). A
request in stage 1 whose granule matches the request deciding in stage 2 takes that
request's outcome (R1). An entry whose flip has written its bias is freed once no operation
in stage 1 has matched it (R3).

The flip sequencer runs on its own: a running flip may finish its lines at any time, and the
extra request of a matched snoop may be done at any time. A finished flip issues its bias
write, which goes through the lookup as a read-modify-write. At its decision it writes the
bit, moves its whole held list to the tail of the ready list (the release splice) and marks
the entry written. The ready list sends at most one command a cycle, in any cycle, which
covers every pattern of command credits.

A reference applies the specification's tables one operation at a time, in the order of the
decision stage. Every decision is checked against it:

==========================================  ==================================================
check                                       how
==========================================  ==================================================
every decision is the specification's       request held, sent or allocating, snoop matched,
                                            writing or idle, as the reference decides
the word at the decision stage is current   equal to the reference's bias bits
no request goes to memory while its         the reference's bias when it joins the ready list
granule is host bias
order per granule                           each command is the oldest of its granule
no request lost, one live flip per          invariants
granule, no queue overflow, a free entry
for every allocation
no RAM read and write in one cycle          at the write
deadlock                                    rumur's deadlock check, once requests and
                                            snoops stop
==========================================  ==================================================

``model`` also runs a wider configuration, ``lookup_pipeline_wide``, with four granules in the
word, three entries and six queue slots.

Left out of the lookup model: the second bias bank and other words (every granule shares one
word, the case the bypass is for), the BIST rule (c), the input buffer and its credits, the
flip's ownership requests (the first model's) and the snoop answer's place among the
commands.

Decisions taken where the specification is silent:

- A decision's effect on the tracker is registered at the end of its cycle, so the compare in
  stage 1 sees every decision but the one in stage 2, which R1 covers.
- The intake rule counts snoops and bias writes in the lookup as well as requests, and rule
  (b) holds for a snoop as for a request, as the specification reads.
- A request that matched an entry whose flip has written its bias since the compare is
  decided by its bias bit, which the bypass shows as device bias. It goes to memory behind the
  released requests. The table in Request path and ordering has no row for an entry whose
  flip has written.
- A flip's bias write has priority at the intake and is not held by intake rules (a) and (b).
  Held, it would wait for queue slots that only its own release can free (see the seeded
  fault below).
- The bias write checks the flip's condition again at its decision. If a snoop matched the
  flip after the write was issued, the write is dropped and the flip goes on.
- The release splice happens in the decision cycle of the bias write.
- A snoop takes no queue slot. Its answer's order among the commands belongs to the top.


Findings
--------

Each finding was a counterexample to the specification of the time, found by the run
named. The steps are those of a short trace that rumur reported. The specification took each
change, which the matching constant switches on, and the testbench run named repeats the case.

Snoop answered after a new flip started (``flip_messages``)
    1. The granule is host bias with no entry. The host snoops line 0. The slice finds host
       bias and no entry, so the snoop needs nothing but its answer.
    2. An accelerator request starts a flip. Its ownership requests for lines 0 and 1 take
       recall entries, so the answer for line 0 waits.
    3. The host does not hold line 0 and answers clean. Line 0 is done, the recall entry is
       freed and the answer goes out. The host now owns line 0.
    4. Line 1 is done, and the flip writes device bias while the host owns line 0.

    The same happens when the answer waits for ``d2h_rsp_ready``, and when the snoop turned a
    device-bias granule to host bias. Change (``PENDING_SNOOPS_JOIN_FLIP``): when a
    flip starts, every snoop of its granule that has been decided but whose answer the host
    has not yet accepted counts as matched to the flip. Each such snoop gets its extra
    ownership request after its answer, and the flip waits for it. The slice needs an acknowledge for every
    snoop, or the top must tell it which answers are still waiting. Testbench:
    ``+test=flips``, a snoop to a host-bias granule while the answer is held back by
    ``d2h_rsp_ready``, then a request to the granule.

Response that outlived two core resets (``flip_messages_reset``)
    1. A flip sends an ownership request for line 0 with tag 1, and the host answers clean.
    2. Two core resets follow before the response is delivered. The epoch bit is back at its
       old value.
    3. A new flip sends an ownership request for line 0 with tag 1. The old response arrives,
       is taken as the answer, and line 0 counts as done before the host has answered.

    Change (``LINK_DRAINS_BEFORE_RESET``), for the integration notes in the section
    Resets: the host link must deliver or discard every response and data beat of the old
    epoch before the core is reset again. Testbench: ``+test=resets``, two core resets in
    a row while a response waits in the host model.

Write-back ahead of an older command (``flip_messages``, with the first change)
    1. The granule is device bias. An accelerator write to line 0 waits in the memory
       controller.
    2. The host snoops line 0 and the granule goes to host bias. A request starts a flip,
       which the waiting snoop joins. The answer goes out, since the write has been sent to
       the memory port, and the host reads line 0 behind the write.
    3. The host writes line 0 and answers the flip's ownership request dirty.
    4. The write-back reaches the controller, which may do it first, since the rule orders
       only a command behind an earlier write-back. The older accelerator write is done
       after it, and the host's data are lost.

    Change (``WRITE_BACK_BEHIND_COMMAND``), in the section Memory controller ports:
    the controller keeps the order of all accesses to one line, across both channels. The
    sentence that no other ordering is needed goes. Testbench: ``+test=order``, with the
    memory model holding an accelerator write while the snoop, the flip and the write-back
    pass.

Snoop one cycle behind the request that allocates (``lookup_pipeline``)
    1. Cycle 1: a request to a host-bias granule with no entry is in stage 1.
    2. Cycle 2: the request decides in stage 2 and allocates an entry. A snoop of the same
       granule is in stage 1 and compares with the tracker before the entry exists. R1
       forwards outcomes to requests only.
    3. Cycle 3: the snoop decides with no match and host bias, so nothing is done. The flip
       never gets its extra request, and the host can take the line after the flip has
       counted it, as in the first finding.

    Change (``SNOOP_TAKES_OLDER_OUTCOME``), in the section Snoops: a snoop that
    follows a request of its granule still in the lookup takes that request's outcome, as a
    request would. If the request is held on an entry, the snoop has matched that entry's
    flip. Testbench: ``+test=stream``, a snoop in the cycle after the first request to a
    host-bias granule.


Seeded faults
-------------

``seeded`` takes one rule out of a model at a time and expects a check to stop the run.
Each row is also a case for the testbench run named.

======================================================  ================================================  ===================
rule taken out                                          error                                             testbench run
======================================================  ================================================  ===================
an answer waits while a recall entry holds its line     host reads stale data after the answer            ``+test=flips``
an answer waits behind earlier memory commands          memory command while the host holds the line      ``+test=order``
a flip waits for its matched snoops                     acknowledge without a flip                        ``+test=flips``
a matched snoop's extra ownership request               deadlock                                          ``+test=flips``
R1 forwarding                                           one live flip for each granule (invariant)        ``+test=stream``
R3 entry free rule                                      device-bias request held (on a freed entry)       ``+test=stream``
same-word bypass                                        stale bias word at the decision stage             ``+test=flips``
bubble behind a bias write                              bias RAM read and written in one cycle            ``+test=flips``
bias write exempt from intake rule (a)                  deadlock (queue full of held requests)            ``+test=full``
bias write rechecks its flip                            device bias written while a snoop of the flip     ``+test=flips``
                                                        waits
======================================================  ================================================  ===================


Results
-------

rumur 2025.02.02 (Debian), four threads, on a 15-core machine that ran other jobs at the
time. With the four rules on, as the specification now has them, every run passes:

================================  ==============  ===============  =======
run                               states          rules fired      time
================================  ==============  ===============  =======
``flip_messages``                 8,379,172       48,646,969       78 s
``flip_messages_two_requests``    3,819,764       20,010,973       32 s
``flip_messages_reset``           2,998,812       17,905,820       26 s
``lookup_pipeline``               3,230           8,432            < 1 s
``lookup_pipeline_wide``          981,290         3,282,012        20 s
================================  ==============  ===============  =======

Without the four rules, each run stopped on a finding within two seconds:

================================  ==================================================
run                               error
================================  ==================================================
``flip_messages``                 the host owns a line of a device-bias granule
``flip_messages_two_requests``    the host owns a line of a device-bias granule
``flip_messages_reset``           old epoch response taken for a new request
``lookup_pipeline``               snoop missed the flip of its granule
``lookup_pipeline_wide``          snoop missed the flip of its granule
================================  ==================================================

A run that stops on an error reports the states explored up to it, and that count varies
from run to run with the threads' timing. The ``findings`` and ``seeded`` runs each stop
within two seconds. Generating and compiling the verifiers adds about ten seconds a run.
