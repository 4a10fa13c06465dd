Mailbox engine interface
========================

The mailbox engine ``mailbox_engine`` connects the NIC transport to one coherent
host link. It serves 128 host cores through 256 mailbox lines of 64 bytes: a
request line and a response line for each core. This document gives what is seen
at the ports and registers, in enough detail to build a testbench and a reference
model from it. How the engine does it is in the design plan.

Everything on the coherent port and the transport streams is sampled and driven on
the rising edge of ``clk_core``. The register port runs on ``clk_cfg``, which is
``clk_core`` divided by two inside the engine.

The RTL was frozen at commit 53e01eb with ``TRACKER_ENTRIES`` at 36. A later
change to the RTL needs a reason from a report, a review or a failing test, and
that reason is named in its commit message. Three such changes have been made.
The round-robin pickers of commit 10647f3 (section Order of read-backs and
transmits) came in because a marked line waited 10,241 cycles under overload in
run tracker-size. The older-first response slots of commit 2bb10e4 (section
Response slots) came in because a line in the second slot waited for as long as
a flood of read-backs lasted, and the testbench's flood then failed the
read-back bound. The repairs of commit 69507f2 (the pickers' start, the hold
limit, record reads and the refusal of connection commands) came in because
verifying the block from this specification found the RTL at odds with it in
those four places. This specification describes the RTL of commit 69507f2.

Lines and addresses
-------------------

Every mailbox line lives in one 16 KiB window whose base is programmed in
``WINDOW_BASE`` (address bits 45:14). A line address on the coherent port is
address bits 45:6, so the line index is bits 13:6 of the address.

============  ==========  ======================================================
line index    kind        owner of the content
============  ==========  ======================================================
0 to 127      request     core ``index``; written by the engine, read by the core
128 to 255    response    core ``index - 128``; written by the core, read by the engine
============  ==========  ======================================================

A line's first 16 bytes are its header. Bytes 0 to 3 form the sequence word.

==========  ======  ==============================================================
bytes       bits    field
==========  ======  ==============================================================
0 to 1      15:0    sequence number
2           23:16   connection
3           30:24   core (bit 31 is zero)
4 to 15             request lines: client word, bits 127:32 of the connection entry
                    (byte 4 holds bits 39:32); response lines: free for the core
16 to 63            payload
==========  ======  ==============================================================

A core must write its response line's sequence word last, or write the whole
line in one store. The engine reads a response line when the core's write
invalidates the engine's shared copy, so a read that lands while the core is still
writing shows an old sequence word and is dropped.

Ports
-----

Every port is a scalar or a vector with its low bit at 0, except the addresses.

Clocks, resets and test (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ===  =====  ======================================================
port            dir  width  description
==============  ===  =====  ======================================================
clk_core        in   1      core clock, 1,176 ps
clk_cfg_en      in   1      phase of the divided clock from the clock controller,
                            high in every other ``clk_core`` cycle
rst_core_n      in   1      core-domain reset, active low, asynchronous at the pin
rst_cfg_n       in   1      register-domain reset, active low, asynchronous at the pin
scan_en         in   1      scan shift enable; opens every clock gate
scan_in         in   16     scan chain inputs
scan_out        out  16     scan chain outputs
==============  ===  =====  ======================================================

Coherent port (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine issues requests, the agent answers them on the response channel,
the agent snoops the engine, and the engine answers snoops on the snoop response
channel. Every channel is a valid with no ready, paced by credits.

======================  ===  =====  ====================================================
port                    dir  width  description
======================  ===  =====  ====================================================
coh_req_valid           out  1      request valid
coh_req_opcode          out  2      request opcode
coh_req_tag             out  6      tracker entry that waits for the answer
coh_req_addr            out  40     line address, bits 45:6 (declared ``[45:6]``)
coh_req_credit          in   1      one request credit returned by the agent
coh_snp_valid           in   1      snoop valid
coh_snp_opcode          in   2      snoop opcode
coh_snp_tag             in   8      agent's snoop tag, echoed in the snoop response
coh_snp_addr            in   40     line address, bits 45:6 (declared ``[45:6]``)
coh_snp_credit          out  1      one snoop credit returned to the agent
coh_rsp_valid           in   1      response valid
coh_rsp_opcode          in   2      response opcode
coh_rsp_tag             in   6      tag of the request it answers
coh_rsp_data            in   512    line data, byte ``n`` in bits ``8n+7:8n``
coh_rsp_credit          out  1      one response credit returned to the agent
coh_snprsp_valid        out  1      snoop response valid
coh_snprsp_opcode       out  2      snoop response opcode
coh_snprsp_tag          out  8      tag of the snoop it answers
coh_snprsp_data         out  512    line data for a modified response
coh_snprsp_credit       in   1      one snoop response credit returned by the agent
coh_link_ready          out  1      engine out of reset and ready to exchange credits
coh_agent_ready         in   1      agent out of reset and ready to exchange credits
======================  ===  =====  ====================================================

Transport streams (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both are AXI4-Stream with one line per beat.

============  ===  =====  ==========================================================
port          dir  width  description
============  ===  =====  ==========================================================
rx_tvalid     in   1      request beat valid
rx_tready     out  1      engine accepts the beat
rx_tdata      in   512    request line; bytes 0 to 15 are replaced by the header
rx_tkeep      in   64     valid bytes of the beat
rx_tlast      in   1      end of packet; every beat is a whole packet
rx_tdest      in   8      connection
tx_tvalid     out  1      response beat valid
tx_tready     in   1      transport accepts the beat
tx_tdata      out  512    response line as the core wrote it
tx_tkeep      out  64     all ones
tx_tlast      out  1      one
tx_tdest      out  8      connection, from the response header
============  ===  =====  ==========================================================

The engine ignores ``rx_tlast``, which the transport holds high on every beat.

Register port (west edge, ``clk_cfg``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An AXI4-Lite slave with 12-bit addresses and 32-bit data, without ``AWPROT`` and
``ARPROT``. Its signals are ``cfg_awvalid``, ``cfg_awready``, ``cfg_awaddr[11:0]``,
``cfg_wvalid``, ``cfg_wready``, ``cfg_wdata[31:0]``, ``cfg_wstrb[3:0]``,
``cfg_bvalid``, ``cfg_bready``, ``cfg_bresp[1:0]``, ``cfg_arvalid``,
``cfg_arready``, ``cfg_araddr[11:0]``, ``cfg_rvalid``, ``cfg_rready``,
``cfg_rdata[31:0]`` and ``cfg_rresp[1:0]``.

All of them change and are sampled on ``clk_cfg`` edges only, which are the
``clk_core`` edges that end a cycle with ``clk_cfg_en`` high. The master and the
testbench see the phase through ``clk_cfg_en``.

The slave takes one write and one read at a time. ``cfg_awready`` and
``cfg_wready`` are raised together, for one ``clk_cfg`` cycle, in the second
``clk_cfg`` cycle after both ``cfg_awvalid`` and ``cfg_wvalid`` are first high,
and not while a write response is waiting. ``cfg_bvalid`` follows one ``clk_cfg``
cycle later, except for a write to ``TABLE_COMMAND``, ``PENDING_CLEAR`` or
``HOLD_FLAG``, whose response waits until the core domain has carried it out (at
most 16 ``clk_cfg`` cycles). ``cfg_arready`` is raised for one cycle in the second
cycle after ``cfg_arvalid`` is first high, and not while read data is waiting, and
``cfg_rvalid`` follows one ``clk_cfg`` cycle later. Byte strobes are honoured on
every read-write register. A write to ``TABLE_COMMAND`` or ``PENDING_CLEAR`` with
``cfg_wstrb[0]`` low does nothing and gets OKAY. A write to a read-only register
has no effect and gets OKAY. The low two address bits are ignored. A read of an
address that is not in the map returns zero with SLVERR, and a write to one has no
effect and gets SLVERR.

Opcodes
-------

====================  ======  ========  ==============================================
message               value   channel   meaning
====================  ======  ========  ==============================================
``own``               2'b01   req       take ownership of a request line
``read_shared``       2'b10   req       read a response line and keep a shared copy
``grant_m``           2'b01   rsp       ownership granted, engine's copy is current
``grant_m_data``      2'b10   rsp       ownership granted with the line's data
``grant_s_data``      2'b11   rsp       shared copy granted with the line's data
``snoop_data``        2'b01   snp       another agent reads the line
``snoop_invalidate``  2'b10   snp       another agent takes ownership of the line
``snoop_current``     2'b11   snp       read the current data without a state change
``rsp_invalid``       2'b01   snprsp    engine held the line I (no data)
``rsp_shared``        2'b10   snprsp    engine held the line S (no data)
``rsp_modified``      2'b11   snprsp    engine held the line M; data follows in the beat
====================  ======  ========  ==============================================

Value 2'b00 is never sent. A request carries ``own`` only for a request line. After
start-up, ``read_shared`` is sent only for response lines; the start-up reads
cover every line. ``coh_snprsp_data`` is zero unless the opcode is
``rsp_modified``.

Link start and credits
----------------------

Each side raises its ready level once it is out of reset, and sends its initial
credits only after it sees the other side's level high, so no credit pulse is lost
to a side that is still in reset. A credit is a one-cycle pulse on the credit
port, and one credit allows one message. At most one credit per channel is
returned in a cycle.

=================  ===============  ========  =============================================
channel            credits held by  initial   returned when
=================  ===============  ========  =============================================
coh_snp            agent            4         the engine has sent the snoop's answer
coh_rsp            agent            2         the response leaves its response slot
coh_req            engine           agent's   the agent has taken the request
coh_snprsp         engine           agent's   the agent has taken the snoop response
=================  ===============  ========  =============================================

``coh_link_ready`` is low while the core domain is in reset and rises in the
first ``clk_core`` cycle after it leaves reset. The engine then sends its four snoop credits and two
response credits in the first cycles in which it sees ``coh_agent_ready`` high,
one per channel per cycle. The engine holds at most 63 credits of each kind that
it receives; the agent must not return more. The agent may not send a snoop or a
response before it has received the credit for it.

Coherence
---------

The engine keeps each of its 256 lines in state I, S or M. It never writes a line
back and never evicts one. Request lines become M through ``own`` and return to
S or I through snoops. Response lines are only ever read shared.

Snoops
~~~~~~

Every snoop is answered from the line's state when the snoop is applied, and
never waits for the engine's own outstanding request on that line. A snoop
outside the window gets ``rsp_invalid`` and changes nothing.

====================  =============  ============  ============  ============================
snoop                 answer from I  from S        from M        new state
====================  =============  ============  ============  ============================
``snoop_data``        rsp_invalid    rsp_shared    rsp_modified  M becomes S, else unchanged
``snoop_invalidate``  rsp_invalid    rsp_shared    rsp_modified  I
``snoop_current``     rsp_invalid    rsp_shared    rsp_modified  unchanged
====================  =============  ============  ============  ============================

A ``snoop_invalidate`` that finds a response line in S also marks the line for
read-back. A snoop that arrives while the engine's read of the line is outstanding
was ordered by the agent before that read, so it is answered from the line's
present state (``rsp_invalid``) and changes nothing. The grant then leaves the line
S, and a later write by the core snoops the engine again.

Ordering between snoops and grants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The agent orders all messages for one line. It must deliver a grant at the port no
later than any snoop for the same line that it ordered after that grant; both in
the same cycle is allowed. A snoop that it ordered before a grant for the same
line must arrive in an earlier cycle than that grant. After a link reset the
agent discards every message that it ordered before the reset. The engine applies a grant captured in a cycle before
every snoop captured in that cycle or later. A snoop captured in an earlier cycle
than the grant is answered from the state before the grant. So a poll and a
``grant_m_data`` in the same cycle give ``rsp_modified`` with the merged line.

The agent sends ``grant_m`` without data only when the engine's copy of the line is
S or M at the agent's ordering point. Otherwise it sends ``grant_m_data``. An ``own``
for a line that the agent sees the engine holding in M is answered ``grant_m``.

Grants
~~~~~~

==================  ================================================================
grant               effect on the line named by the entry
==================  ================================================================
``grant_m``         line becomes M; the request completes
``grant_m_data``    line becomes M; the grant's bytes fill every byte that the
                    request did not write, and the request completes
``grant_s_data``    line becomes S; the data goes to the response checks, or for a
                    start-up read to the line records
==================  ================================================================

A response whose tag names no tracker entry that waits for that kind of grant is
dropped and counted in ``STRAY_GRANTS``. Its credit is returned.

Response slots
~~~~~~~~~~~~~~

The engine has two response slots, one for each response credit, and a grant
with data waits in one until its line is taken into the line buffer. A
``grant_m`` and a dropped response take no slot, and their credit pulse is at the
port 3 cycles after the response. A ``grant_m_data`` line is taken when it is
merged with the engine's copy of the line, and a ``grant_s_data`` line when it
goes on to the checks of section Responses. The slot's credit pulse is at the port
2 cycles after the cycle in which its line is taken. A credit that falls due in
the same cycle as another goes out one cycle later.

A ``grant_m_data`` line is taken before a ``grant_s_data`` line. Of two lines of
the same kind, the one whose grant arrived first is taken first. So a
``grant_m_data`` line waits for at most one other line, the one that was already
held when it arrived. A ``grant_s_data`` line waits for at most one older
``grant_s_data`` line, and also for every ``grant_m_data`` that arrives while it
waits.

The checks take the ``grant_s_data`` lines one at a time, in the order in which
they leave the slots, and a line leaves its slot only while fewer than two
lines are in or waiting for the checks. One check takes 5 cycles. A ``grant_s_data``
line therefore waits for at most three other checks: the two lines that left
the slots before it and the older line in the other slot. Counted from the
cycle in which its grant is at the port, the line leaves its slot within 11
cycles and its check ends within 20, as long as no ``grant_m_data`` and no
request beat reaches the line buffer in that time. Each snoop of a request line
and each cycle in which a table command uses the line records can add one cycle
to both.

For example, if a ``grant_s_data`` for line 140 arrives while line 131 waits in
the other slot and two earlier lines are in the checks, line 131 leaves first and
line 140 follows it, even if further grants for other lines keep refilling the
slot that line 131 left.

Requests
--------

A request beat on the receive stream goes through these steps.

1. If the connection in ``rx_tdest`` is unprogrammed (not written since the last
   ``clk_core`` reset, or invalidated), the beat is dropped and counted in
   ``UNPROGRAMMED_DROPS``.
2. The connection entry gives the bound core. If that core already has a request
   pending, the beat is held at the head of the stream (``rx_tready`` falls once the
   engine's buffers are full) and every held cycle is counted in ``HOLD_CYCLES``. If
   the core's pending state clears, the beat goes on. A held beat is dropped as soon
   as its held cycles are at or above the ``HOLD_LIMIT`` in force, also when
   ``HOLD_LIMIT`` is lowered or reset while it is held. The drop is counted in
   ``HOLD_DROPS``, and ``HOLD_FLAG`` records the beat's connection.
3. The core's request-line record gives the last sequence number. The beat gets
   the next one (modulo 65,536), and its header bytes 0 to 15 are replaced by the
   sequence word and the connection's client word. The core becomes pending.
4. The engine merges the header and every byte that ``rx_tkeep`` marks into its copy
   of the core's request line, sends ``own`` for it, and on the grant makes the line
   M. Bytes that neither the header nor ``rx_tkeep`` covers keep the engine's copy,
   or take the grant's data where the grant has data.
5. The core's poll reaches the engine as ``snoop_data`` and is answered with the line.

A core has one request at a time, so requests to one line never overlap. Requests
for different cores may complete in any order.

Responses
---------

A ``snoop_invalidate`` to a response line in S marks it for read-back. The engine
sends ``read_shared``, and on ``grant_s_data`` checks the line's sequence word
against the core's state. It forwards the line on the transmit stream when all of
these hold:

- the connection in byte 2 is programmed,
- the core field equals the line's core, and that core's request-line record holds
  the same connection and sequence number,
- the core is pending,
- the sequence number has not been forwarded before (the response-line record holds
  the last forwarded one).

A forwarded line clears the core's pending state and records its sequence number
as forwarded, so a second read of the same response is dropped. A line that fails
any check is dropped and counted in ``MISMATCH_DROPS``; the core's next write to the
line snoops the engine again. A response line that waits for the transmit stream
is not read again until the transmit path has read it from the line buffer.

Order of read-backs and transmits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two pickers choose among the 128 cores: the read-back picker chooses the next
marked response line to read, and the transmit picker the next forwarded line to
send. Both are round robin. Each picker keeps the core that it picked last, and a
pick takes the lowest candidate core above that one, as the candidates stood one
cycle before. When no candidate lies above it, the picker starts again from core
0. After a ``clk_core`` reset both start from core 0.

=================  ==========================================  ======================================
picker             a core is a candidate while its line is     a pick is seen at the ports as
=================  ==========================================  ======================================
read-back          marked for read-back and not waiting for    its ``read_shared``, because requests
                   the transmit stream                         leave in the order they are picked
transmit           forwarded and not yet read for transmit     its line on the transmit stream, in
                                                               the order picked
=================  ==========================================  ======================================

So from the cycle a core becomes a candidate until it is picked, every other core
is picked at most once by that picker, and the core waits for at most 127 other
picks. For example, if the read-back picker last picked core 90 and cores 5, 40
and 100 are marked, it reads 100, then 5, then 40. A core 95 marked after the pick
of 100 is read after 40, and a core 3 marked after the pick of 5 is read after 95.

The start-up reads are not picks and do not move the read-back picker. A check at
the ports must allow for picks made before the core became a candidate that are
still on their way out: up to ``TRACKER_ENTRIES`` ``read_shared`` requests waiting
for request credits, and up to four lines in the transmit path (one read in
flight, the line register and two slots of the stream buffer). Counted at the
ports from the later of the answer to the marking ``snoop_invalidate`` and the
transmit of the core's previous forwarded line, at most 127 + ``TRACKER_ENTRIES``
``read_shared`` requests for other response lines leave before the core's own,
and none of those lines is read more than twice. If the marking snoop arrives
while the line's previous read-back is still being checked, the line becomes a
candidate only when that check ends, so the count starts there. That check ends
within the time given in section Response slots.

Reset and start-up
------------------

Both resets are asynchronous at the pin and pass a two-stage synchronizer in their
own domain. A low level that the synchronizer samples, even for one cycle, resets
the whole domain. Every register behind them resets synchronously. While a domain is in
reset its ports accept nothing.

``rst_core_n`` is a link reset. The agent drops its state for the engine's lines
at the same time, and resets its own credit state. The reset clears every line
state to I, the tracker, the queues, all credits, the pending state of every core,
the connection-valid bits, the counters, ``HOLD_FLAG`` and the core-domain copy of
``WINDOW_BASE``. The memories keep their contents. ``rx_tready``, ``tx_tvalid``,
every valid and every credit output on the coherent port stay low. The register
port goes on working during it. A write to ``TABLE_COMMAND`` or ``PENDING_CLEAR``,
or one that clears ``HOLD_FLAG``, while the core domain is in reset gets SLVERR
and has no effect.

``rst_cfg_n`` resets the register port and every register in the map except the
counters, ``HOLD_FLAG`` and the connection-valid bits, and leaves the core domain
running on its copy of ``WINDOW_BASE``. The AXI4-Lite ready and valid outputs stay
low during it. A table command that ``rst_cfg_n`` interrupts either completes in
the core domain or has no effect, and its result is lost. After it,
``CONTROL.enable`` reads 0 while ``STATUS.running`` still reads 1, ``WINDOW_BASE``
reads the running copy, and ``HOLD_LIMIT`` is back at its reset value.

The engine starts when ``CONTROL.enable`` is 1, the core domain is out of reset and
not yet running. It then loads its copy of ``WINDOW_BASE``, sets ``STATUS.running``, and reads all
256 lines shared. Each request line's header gives the core's request-line record
(sequence number and connection), and each response line's header gives the
response-line record (its sequence number, taken as already forwarded). So
numbering goes on across a link reset, and a response left in a line from before
the reset never matches. When all 256 reads are complete, ``STATUS.ready`` rises
and ``rx_tready`` may rise, about 1,100 cycles after the start with 36 tracker
entries. Every line is then
S. An enable bit that is
still 1 after a ``clk_core`` reset restarts the engine with no new write.
Writing 0 to ``CONTROL.enable`` does not stop a running engine. It only keeps the
engine from starting again after a ``clk_core`` reset. Connections must be written
again after a ``clk_core`` reset.

Registers
---------

Byte addresses on the register port. RW registers read back what was written to
their fields, and other bits read 0.

=======  ===================  ====  ===========  =====================================
offset   name                 type  reset        fields
=======  ===================  ====  ===========  =====================================
0x000    CONTROL              RW    0            [0] enable
0x004    STATUS               RO    0            [0] running, [1] ready, [2] link up
                                                 (``coh_agent_ready`` seen high since
                                                 the core domain left reset), [3] core
                                                 domain in reset, [4] table command
                                                 busy, [5] last table command refused
0x008    WINDOW_BASE          RW    0            [31:0] address bits 45:14; SLVERR
                                                 and no change while running; reads the
                                                 running copy while running
0x00C    HOLD_LIMIT           RW    0x1000       [15:0] held cycles before a drop
0x010    HOLD_FLAG            RW1C  0            [8] a beat was dropped after the hold
                                                 limit, [7:0] the connection of the
                                                 latest such beat; write 1 to bit 8 to
                                                 clear both
0x014    PENDING_CLEAR        WO    --           write [6:0] = core to clear its pending
                                                 state; reads 0; the write response
                                                 waits like a table command's
0x020    TABLE_INDEX          RW    0            [7:0] connection or line-record index
0x024    TABLE_COMMAND        WO    --           [2:0] command, see below; reads 0
0x030    TABLE_DATA0          RW    0            bits 31:0 of the entry, or the record
0x034    TABLE_DATA1          RW    0            bits 63:32
0x038    TABLE_DATA2          RW    0            bits 95:64
0x03C    TABLE_DATA3          RW    0            bits 127:96
0x040    REQUESTS             RO    0            requests accepted (step 3)
0x044    RESPONSES            RO    0            responses forwarded
0x048    HOLD_CYCLES          RO    0            cycles a beat was held
0x04C    HOLD_DROPS           RO    0            beats dropped after the hold limit
0x050    UNPROGRAMMED_DROPS   RO    0            beats for unprogrammed connections
0x054    MISMATCH_DROPS       RO    0            read-back lines that failed the checks
0x058    STRAY_GRANTS         RO    0            responses with no waiting entry
0x05C    SNOOPS               RO    0            snoops answered
0x060    CONN_VALID0..7       RO    0            0x060 + 4k: valid bits of connections
                                                 32k to 32k + 31
=======  ===================  ====  ===========  =====================================

Counters are 32 bits and wrap. Counters, ``HOLD_FLAG`` and the connection-valid
bits live in the core domain and are cleared by ``rst_core_n`` alone.

Table commands
~~~~~~~~~~~~~~

A write to ``TABLE_COMMAND`` starts a command on the entry at ``TABLE_INDEX``. Its
write response comes when the command has finished, with SLVERR if it was refused
(``STATUS[5]`` then reads 1 until the next command).

=====  ======================  ===========================================================
code   command                 effect
=====  ======================  ===========================================================
1      connection write        writes ``TABLE_DATA0..3`` as the 128-bit entry and marks the
                               connection programmed; refused if the connection is
                               programmed and its bound core is pending, or a request
                               beat on the connection has read the entry and not yet
                               made its core pending
2      connection read         reads the entry into ``TABLE_DATA0..3``
3      connection invalidate   marks the connection unprogrammed; refused like code 1
5      record write            writes ``TABLE_DATA0`` to line record ``TABLE_INDEX``
6      record read             reads line record ``TABLE_INDEX`` into ``TABLE_DATA0``;
                               ``TABLE_DATA1..3`` keep their values
=====  ======================  ===========================================================

Other codes are refused. Every command is refused while the core domain is in
reset or ``STATUS.ready`` is low, so connections are written after start-up.

A connection entry holds the bound core in bits 6:0 and the client word in bits
127:32. Bits 31:7 are stored and read back and have no other use.

A line record is 32 bits. Record ``c`` (a request line) holds the last sequence
number stamped for core ``c`` in bits 15:0 and its connection in bits 23:16.
Record ``128 + c`` (a response line) holds the last sequence number forwarded for
core ``c`` in bits 15:0. Other bits are stored and read back. The engine's own
record writes (start-up seeding, stamping, forwarding) set the other bits to 0.

Where requests meet
-------------------

=================================================  ========================================
case                                               outcome
=================================================  ========================================
grant and snoop for one line in the same cycle     grant first, then the snoop
snoop captured one cycle before a grant            snoop answered from the old state
poll and ``grant_m_data`` together                 ``rsp_modified`` with the merged line
two snoops to one line in consecutive cycles       applied in order, each sees the other's
                                                   new state
``snoop_invalidate`` during a response read-back   ``rsp_invalid``; the read's data is checked
                                                   as usual
request beat for a pending core                    held, then dropped at the hold limit
connection write while its core is pending         SLVERR, entry unchanged
``PENDING_CLEAR`` during an outstanding request    the request still completes; its
                                                   response is dropped as a mismatch
``WINDOW_BASE`` write while running                SLVERR, value unchanged
table command and a request on one connection      order free; the request sees the entry
                                                   either before or after the command, and
                                                   a write or invalidate is refused from
                                                   the request's lookup until its core is
                                                   no longer pending
requests of different cores                        complete in any order
response lines marked for read-back together       read in round-robin order of core, each
                                                   after at most 127 other read-backs
two grants with data held at once                  ``grant_m_data`` line taken first, else
                                                   the older line first
responses of different cores                       sent in round-robin order of core, each
                                                   after at most 127 other lines
snoops to different lines                          answered in arrival order
=================================================  ========================================

Latency and rate
----------------

A snoop to a request line that the engine holds in M, with a snoop response credit
available, is answered with its data within 6 ``clk_core`` cycles of its arrival
at the port (4 in the normal case). The engine answers at most one snoop per cycle,
in arrival order.

In the testbench's sustained workload, with the agent's round trip at 128
cycles, the engine takes a request beat or sends a response line every 4 cycles
or fewer on average at every tracker size from 35 to 48 entries (3.96 cycles at
35, 3.86 at 36 and 3.64 at 48, run rate-1). Up to 36 entries the tracker sets
the rate, with ``TRACKER_ENTRIES`` lines in flight, requests and read-backs
together, each for the agent's round trip plus about 10 of the engine's own
cycles. From 40 entries the receive side sets it, at about 3.64 cycles a line.
