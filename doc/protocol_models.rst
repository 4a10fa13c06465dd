Protocol models
===============

Two Murphi models check the coherence protocol of the mailbox engine before
its RTL is written. The message model (``model/messages.m``) plays the engine,
the coherence agent and one core against each other, message by message. The
pipeline model (``model/pipeline.m``) runs the engine's snoop pipeline, tracker,
response queue and line buffer cycle by cycle against an agent that may put a
snoop and a grant on the pins in any cycle the interface allows. Both are kept
at the smallest size at which requests still collide, and both start from a
reset with every line I, as the design review asks in finding R1.

We run them with rumur (Debian package ``rumur``) through ``make model``, which
the top Makefile takes from ``model/model.mk``. The target needs only rumur and
a C compiler, fails if rumur is missing, and writes everything under
``build/model``. The verifiers use four threads.

======================  ===========  ==========  ========  =====================
model                   states       rules       time      result
======================  ===========  ==========  ========  =====================
messages                367,230      1,355,008   6 s       no error
pipeline                3,944,510    17,695,620  168 s     no error
======================  ===========  ==========  ========  =====================

The command was ``make -f model/model.mk model`` with ``MODEL_THREADS=4`` on a
shared 15-thread machine, with rumur 2025.02.02. The times are rumur's own, and
the whole target took 3 minutes 22 seconds with the generation and compilation
of both verifiers. The pipeline model grew from 3,382,568 states when the grant
bypass (see Pipeline model) was added.

Message model
-------------

The model holds one request line and one response line. The engine keeps its
line states, its copies of the two lines, one tracker entry per line, the two
line records (last stamped and last forwarded sequence) and the core's pending
state. The agent is the home of both lines. It keeps a directory entry for the
engine, the memory copy, and at most one transaction per line that waits for a
snoop answer from the engine. The core has a small cache, polls its request
line, and answers each new request by writing its response line in one store
or in two (body, then sequence word).

The link is modelled as the interface allows it:

- the engine sends ``own`` and ``read_shared`` on the request channel with one
  request credit, and the agent takes them in any order;
- snoop answers go back with one snoop response credit;
- the agent's snoops and grants for one line reach the engine in the order the
  agent gave them, and messages for different lines interleave freely.

The agent may also snoop a line for reasons of its own (a directory recall),
with any of the three snoops, and it may snoop the engine's response line even
where its directory says I, as a broadcast agent would. One link reset may
happen at any point.

Every message that a state does not expect stops the check: a grant with no
waiting request, a snoop answer that differs from what the agent's directory
predicts, a grant of the wrong kind.

===========================================  ===========================================
property                                     how it is checked
===========================================  ===========================================
single writer                                the engine and the core never hold one line
                                             M and valid at once (invariant)
data                                         every valid copy, the memory where no one
                                             holds M, every grant and every snoop answer
                                             that gives up M equals the last written
                                             value (invariants and assertions)
the core sees its request                    each poll returns the last written value;
                                             every request is eventually answered
a response is forwarded once, and only       at each forward, the line is the core's
for its own request                          response to the pending request (a
                                             generation count that the real line does
                                             not carry), not torn, and not sent before
deadlock                                     rumur's stuttering check, and two liveness
                                             properties: the start-up reads complete and
                                             every pending request is answered
===========================================  ===========================================

Rumur's liveness property means that the good state stays reachable from every
state reached. It does not assume fairness, so it rules out a stuck engine but
not an agent that starves one line forever.

Sequence numbers run modulo 3 and the request body takes two values. Three is
the smallest modulus that tells apart the number the core has answered, the
one it has seen and the next one. The generation count runs modulo 3 for the
same reason.

Pipeline model
--------------

The pipeline model is the engine as the RTL will build it, one rule firing per
clock cycle. Its registers are the snoop port register (S1), the S2 and S3
registers, the snoop response queue, the response queue of two grants, the
tracker of two entries, the line state of each line, the line buffer with its
single port, one merge read in flight and the write stage. The lines are one
request line and the response line of one core. A second request line is in
the model but switched off (see What the models leave out).

In each cycle the agent may put one snoop and one grant on the pins, return one
snoop response credit, and the transport may deliver one request beat. The
agent orders a grant ahead of a snoop to the same line in the same cycle. It
sends ``snoop_data`` only where its directory does not say I and
``snoop_current`` only where it says M, and lets the core have one write to its
response line in flight at a time. The line buffer starts with any value in
the request line's body, so that a grant's data can differ from the engine's
copy, as it does after another cache has written the line or after a link
reset.

The cycles are as follows.

=====  =========================================================================
cycle  work
=====  =========================================================================
0      snoop and grant captured in their port registers
1      S1: line decode, bank read issued for a request line (top priority);
       grant looked up by tag, its entry and its data queue updated
2      S2: line state read (through the grant bypass for the grant of cycle
       1), answer, state update, tracker match and choice of data source: the
       write stage if it holds the line, else the queued grant data under the
       entry's mask if the entry has a data grant whose merge read has not
       been issued, else the bank; the grant's line state is written at the
       end of the cycle unless S2 updates the same line
3      S3: data into the snoop response queue
4      the response at the pins, when a snoop response credit is held
=====  =========================================================================

The tracker writes the grant's state a cycle after its lookup, so that the tag
lookup does not drive the 256 line states in the same cycle, and the model does
the same. A
snoop that reaches S2 in that cycle on the grant's line takes the grant's state
from the bypass, and its own update stands, because it has already seen the
grant. For example, ``grant_m_data`` and ``snoop_invalidate`` for one line at
the pins in one cycle give ``rsp_modified`` from the bypass, and the line ends
I, although the grant's write of M comes later. A snoop one cycle ahead of the
grant is answered from the old state, and the grant overwrites its update a
cycle later, as the agent ordered. A snoop one cycle behind finds the table
written.

The line buffer does one access a cycle: a snoop read, else a write stage
commit, else a merge read. A merge read (a grant's merge or a request beat's)
is issued only when the write stage is empty and no other merge read is in
flight, and its merged line enters the write stage in the next cycle.
``grant_s_data`` needs no read and enters the write stage when it is empty and
no merge read holds it. A grant's entry retires when its line is written.

===========================================  ===========================================
property                                     how it is checked
===========================================  ===========================================
ownership                                    every snoop answer equals the answer that
                                             the agent's directory predicted when it
                                             sent the snoop
data                                         every ``rsp_modified`` carries the last
                                             written value as of its S2 cycle; every
                                             grant carries the agent's current value;
                                             the bank holds the last value of every
                                             line the engine holds and is not writing
write stage                                  a line enters only an empty stage, a merge
                                             read and a write always belong to a live
                                             entry, and no entry retires before its line
                                             is in the bank
bound                                        every snoop is answered within 6 cycles of
                                             capture, unless its answer or an older one
                                             waited at the pins for a credit
no stall                                     the snoop pipeline never has to hold a snoop
===========================================  ===========================================

With credits available every snoop is answered in exactly 4 cycles. A seeded
bound of 3 fails on the first snoop, and the bound of 6 holds on every path.

Decisions
---------

The models found five faults in the plan and the interface specification as
written, each of which loses data, ownership or a response. Two more
decisions close questions that the documents leave open. In one of them the
first choice we modelled failed too. Each decision below is to be carried into
the interface specification and the design plan, and the models check the
design with all of them. The plan as first written can be checked again
through the seeds named ``plan-*`` (see Seeded bugs).

No second read of a response line
  The interface specification (sections Snoops, Grants and Where requests
  meet) made a ``snoop_invalidate`` that meets an outstanding read-back turn
  the line I and read it again.
  The message model stopped on it. The engine's start-up read of the
  response line was still outstanding when the core wrote the line, so the
  agent's ``snoop_invalidate`` was answered ``rsp_invalid``. The read returned
  with the core's write, the engine set the line I and read again, and the
  agent's next recall found the engine I where its directory said S. Such a
  snoop was always ordered before the read, so the read's data already holds
  the core's write. We decided that
  ``grant_s_data`` always leaves the line S, and a ``snoop_invalidate`` during
  an outstanding read-back is answered ``rsp_invalid`` and changes nothing.

Start-up reads seed the line records
  A link reset cleared the line records, so numbering restarted at 1 while
  the core still held its last number and its response line still held a
  response. In the model the core had answered request 1 and was writing
  its answer to request 2, body first, when the link reset. The new request
  1 went out, and the response line, which still held the sequence word of
  the old answer to request 1 under the new body, was read back and
  forwarded. Seeding both records from the response line alone is not
  enough. A first request after power-up takes the response line's number
  plus two, and a reset before the core answers leaves the next number equal
  to the one the core holds. We decided that the start-up reads cover every
  request line as well as every response line. The request record takes the
  request line's sequence word as its last stamped number and the response
  record takes the response line's word as its last forwarded number, so
  the first request after a reset takes the request line's number plus one.
  ``read_shared`` is then also sent for request lines, during start-up only.
  Start-up takes 256 reads instead of 128, about 1,100 cycles at 32 entries.

The agent discards what it ordered before a link reset
  The design review (R2) drops a response whose tag names no waiting entry.
  With a grant from before the reset still on its way, the tag can name a
  new entry of the same kind. In the model a ``grant_s_data`` ordered before
  the reset answered the new start-up read of the response line. The engine
  held the line S while the core, whose write the agent completed at the
  reset, held it M. We decided that at a link reset the agent discards every
  snoop and grant for the engine that it ordered before the reset. The
  stray-response counter stays as a check.

Snoops and grants for one line arrive in the agent's order
  The interface specification fixes only that a grant arrives no later than
  any snoop for the same line ordered after it. The engine answers every
  snoop from the state when the snoop reaches S2, so a snoop ordered before
  a grant must arrive in an earlier cycle than that grant. We decided to add
  that rule to section Ordering between snoops and grants. A home agent that
  takes the answer to each snoop before it orders the next transaction on
  the line meets it. This was a question left open, not a counterexample.
  The seeds ``pipeline-snoop-before-grant`` (the new rule broken) and
  ``messages-snoop-passes-grant`` (the stated rule broken) show what fails
  without each.

Snoop credits cover the whole pipeline
  In the plan a snoop credit came back when the snoop left the port
  register, so snoops could pile up behind a snoop response that waited for
  its credit, and the pipeline had to stall. A stalled S3 kept its choice of
  data source while the line buffer moved on. In the trace, a snoop chose
  the queued ``grant_m_data`` in S2, waited in S3 for two cycles while the
  grant's own merge read the bank, filled the write stage and freed its
  queue entry, and then had no grant data left. By the same argument, which
  we did not trace, a stalled S2 holds bank data that the write stage can
  overwrite, and a grant applied behind a stalled snoop breaks the cycle
  rule of the interface. We
  decided that a snoop credit is returned when the snoop's response leaves
  the engine, and that the snoop response queue has one entry per snoop
  credit (four, not two). A snoop then never waits inside the pipeline, only
  at the pins for a response credit. The seed ``credit-at-stage1`` shows the
  stall.

No hand-over from a snoop merge
  The plan let a snoop that met a ``grant_m_data`` hand its merged line to the
  write stage if the stage was free and the grant's merge had not started,
  both seen in S2. The merge read can be issued in that same S2 cycle. In the
  model the poll and the grant arrived together (the case of R6), S2 chose
  the hand-over, the merge read went out in the same cycle, and in cycle 3
  both lines met at the write stage, which would also have freed the grant's
  queue entry twice. The hand-over saves one bank read, and only when a
  snoop meets a grant with data. We decided to drop it. The snoop merges for
  its own answer only, and the grant's merge always writes the line.

``own`` waits for the request's merged line to be written
  The plan does not say when ``own`` leaves. Our first model sent it as the
  request beat's merged line entered the write stage. The model then found a ``grant_m_data`` that arrived two
  cycles later while snoop reads kept the write stage from committing. A
  snoop in the grant's cycle found the line in the write stage, took the
  bypass, and answered with the request bytes over the stale body in the
  line buffer instead of the grant's body. We decided that ``own`` leaves only
  after the merged line is written to the bank. A grant can then never meet
  its own request's line in the write stage, and the bypass order in S2
  stays simple.

The writer also had to decide what the plan leaves open, and the models check
these choices as stated above: a snoop read of a request line has the line
buffer port first, then the write stage, then merge reads; a merge read waits
for an empty write stage; a grant's entry retires when its line is written; a
``grant_m`` leaves the response queue in the cycle it is applied.

What the models leave out
-------------------------

The pipeline model with the second request line switched on
(``SecondRequestLine``) ran for 25 minutes and 43.5 million states without an
error and was then stopped with states still queued, so the committed run has
one request line and the response line. It therefore does
not check two grant merges competing for the write stage, a snoop to one line
while another line's merge is in flight, or a request beat that waits for a
tracker entry. The response line still competes for both entries and for the
write stage.

The pipeline model keeps its grants in arrival order and takes the older one of
each kind first, as the RTL has done since the change to its response slots
(Mailbox engine interface, section Response slots). With one request line and
one response line it never holds two grants of one kind, so the order between
two read-backs rests on the testbench (``test=flood``). The frozen RTL, which
always took slot 0 first, differed from the model there, and the model could
not show it.

The pipeline model uses two snoop credits instead of four and two snoop
response credits. The message model has one core, one request credit and one
snoop response credit, and its agent has at most one snoop per line in
flight, so snoop credits never limit it. The pipeline model has no link reset, but starts from a line
buffer that differs from the agent's memory. Its request line starts I
without the start-up read, which takes the same path as a read-back of the
response line. It does not check progress, only the bound on snoops, and
deadlock freedom is checked in the message model.

Neither model covers the window check, snoops outside the window, the
transmit stream and its back-pressure, the connection table and the
connection and core fields of the header, ``PENDING_CLEAR``, the hold limit,
the register port, or ``rst_cfg_n``. The values are one bit per byte group in
the pipeline model (header and body) and three sequence values in the message
model.

Seeded bugs
-----------

Each property, the deadlock check and both liveness properties were seen to
fail once. ``make -f model/model.mk model-seeds`` applies each patch in
``model/seeds`` to a copy of its model under ``build/model/seeds``, runs it, and
passes only if the checker stops with the message given on the patch's
``Expect`` line. Each seed runs on one thread, so that the first error found
does not change from run to run. All 23 seeds were caught, in 2 minutes 0
seconds with ``make -k -j4``.

==================================  ===========================================================
seed                                what it breaks
==================================  ===========================================================
messages-single-writer              the agent grants ownership without invalidating the core
messages-merge-mask                 a grant with data overwrites the request's bytes
messages-snoop-passes-grant         a snoop overtakes a grant ordered before it
messages-forward-twice              the response checks ignore pending and forwarded state
messages-sequence-ignored           the response checks ignore the sequence number
messages-no-readback                ``snoop_invalidate`` starts no read-back (deadlock check)
messages-sequence-off-by-one        no response ever matches (liveness, every request answered)
messages-start-up-stuck             start-up never completes (liveness)
messages-sequence-first             the core writes the sequence word first (design review R8)
messages-plan-reread                the second read of the interface as first written
messages-plan-records-cleared       line records restart at zero after a reset
messages-plan-seed-from-response    records seeded from the response line only
messages-plan-grants-survive-reset  grants from before a reset reach the engine after it
pipeline-grant-loses                S2 reads the line state without the grant bypass (R7)
pipeline-grant-overwrites           the grant's late state write wins over S2's update
pipeline-no-snoop-merge             a snoop meeting a data grant answers from the bank (R6)
pipeline-write-stage-overwrite      ``grant_s_data`` ignores a merge read's hold on the stage
pipeline-write-lost                 a response line's read-back retires without a bank write
pipeline-bound-three                a bound of 3 cycles, below the 4 the pipeline takes
pipeline-credit-at-stage1           snoop credits return when the snoop leaves S1
pipeline-snoop-before-grant         a snoop ordered before a grant arrives in its cycle
pipeline-plan-hand-over             the hand-over of the plan
pipeline-plan-early-own             ``own`` as the request's line enters the write stage
==================================  ===========================================================

Bench cases
-----------

Each counterexample and each tricky interleaving above becomes a directed case
of the testbench. Cycles count from the cycle in which the first named message
is valid at the pins. Every case starts after start-up with the connection of
core 0 programmed and all credits returned, and "the line" is the request
line of core 0 unless stated otherwise.

Poll and ``grant_m_data`` together
  After a request beat for core 0 (``rx_tkeep`` covering bytes 0 to 31 only),
  wait for ``own``. Put ``grant_m_data`` for its tag, with bytes 32 to 63 set to a
  pattern that differs from the line buffer, and a ``snoop_data`` for the line,
  in the same cycle. The snoop response must be ``rsp_modified`` at cycle 4 with
  bytes 0 to 31 from the request and 32 to 63 from the grant. A second
  ``snoop_data`` 10 cycles later must get ``rsp_shared`` without data, and a
  ``snoop_current`` after a new request and ``grant_m`` must return the same bytes
  32 to 63, which shows that the grant's merge wrote the line once and
  correctly.

Grant and snoop, both orders
  With the request line S and ``own`` outstanding, send ``snoop_invalidate`` one
  cycle before ``grant_m_data``. The answer is ``rsp_shared`` and the line ends M
  (a later ``snoop_data`` gets ``rsp_modified`` with the merged line). Repeat with
  both in the same cycle after ``grant_m``: the answer is ``rsp_modified``, the
  line ends I, and ``STRAY_GRANTS`` stays 0. On the response line, send
  ``grant_s_data`` for a read-back and a ``snoop_invalidate`` in the same cycle:
  the answer is ``rsp_shared``, the line is read again, and the core's response
  is forwarded once. These are the cases of R7.

Snoops in the grant's cycle and one cycle after it
  The seed ``pipeline-grant-overwrites`` stopped with the grant and a
  ``snoop_invalidate`` for the line in one cycle and a second
  ``snoop_invalidate`` one cycle later. Take line 15 from the engine with
  ``snoop_invalidate``, send a request for core 15, and place one
  ``snoop_invalidate`` in the cycle of its ``grant_m_data`` and another one
  cycle later. The first is answered ``rsp_modified`` and the second
  ``rsp_invalid``. The case is repeated on line 16 with ``grant_m``. It is part
  of ``test=races``.

Two snoops to one line back to back
  With the request line M, send ``snoop_data`` and ``snoop_invalidate`` in
  consecutive cycles. The answers come in cycles 4 and 5, ``rsp_modified`` with
  the line and then ``rsp_shared`` without data.

``snoop_invalidate`` during a read-back
  Let the core write its response line (``snoop_invalidate``), hold back the
  grant for the read-back, and send a second ``snoop_invalidate`` for the line.
  The second answer is ``rsp_invalid``. Return ``grant_s_data`` with the core's
  final line. The response is forwarded once, no second ``read_shared`` is sent
  for the line, and a third ``snoop_invalidate`` gets ``rsp_shared``.

Snoop response credits withheld
  Start with one snoop response credit and return none, and send four snoops
  to the line (held M) in four consecutive cycles, then a ``grant_m`` for
  another core's request line. The engine must take all four without dropping one, answer them in
  order as credits return, apply the grant on time (its line answers a later
  snoop with the new state), and return each snoop credit only as its answer
  leaves. No ``coh_snp_credit`` pulse may come before the matching
  ``coh_snprsp_valid``.

Grant data that differs from the line buffer
  Let the agent take the line from the engine with ``snoop_invalidate``, as
  if another cache wrote it, and change the body in the agent's memory. Send
  a request beat that covers only the header, answer ``own`` with
  ``grant_m_data`` (the agent's new body) one cycle after it appears, and keep
  the line buffer port busy with ``snoop_data`` to other request lines for two
  cycles. A ``snoop_data`` to the line in the grant's cycle must return the
  header of the new request and the body from the grant, and so must a
  later ``snoop_current``.

Link reset with a core mid-response
  Run request 1 to its forward. Send request 2, let the core see it and write
  only the body of its response, then reset ``rst_core_n`` with the agent model
  discarding everything in flight. After start-up, program the connection
  again. The next request must carry sequence 3. Let the core finish its response to request 2: it must be
  dropped (``MISMATCH_DROPS`` counts it), and the core's response to request 3
  must be forwarded. The case is repeated with the reset before the core has
  seen request 2, where the next request must again carry a number the core
  has not seen.

Multi-store response
  The core writes its response body, the engine's read-back takes the line
  from the core between its two stores, and the core then writes the
  sequence word. The first read-back is dropped as a mismatch, the second is
  forwarded, and a third read-back caused by a recall is dropped, so the
  response leaves exactly once (R8).

Request on a line held M
  After a request is answered and the core has read the line with
  ``snoop_current`` (the engine keeps M), send the next request beat. The
  engine sends ``own`` and the agent answers ``grant_m``. A ``snoop_current`` sent
  in every cycle that the credits allow, from the beat on, returns the old
  line until the merged line is formed and the new line after it, never the
  new header with the old body.
