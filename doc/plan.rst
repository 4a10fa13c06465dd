Mailbox engine design plan
==========================

The mailbox engine ``mailbox_engine`` sits between the NIC transport and one
coherent host link, and serves 128 host cores through a request line and a
response line of 64 bytes each. A request comes in on the receive stream. We take
ownership of the core's request line over the coherent port, write the request
into it, and the core polls the line. When the core writes its answer into its
response line, the write reaches us as a snoop. We give the line up, read it back,
check its header against the connection and send it out on the transmit stream.

The block is closed flat in ASAP7 at 850 MHz on the revised SRAM release, with
eleven SRAM macros. What the ports and registers show is fixed in the Mailbox
engine interface. This plan says how the engine does it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - unit
     - module
     - contents
   * - coherent port adapter
     - ``coherent_port``
     - north-edge port registers, credits, message decode and encode, the
       request address queue (one slot per tracker entry), two response data
       slots and the four-entry snoop answer queue
   * - line-state tracker
     - ``line_tracker``
     - ``TRACKER_ENTRIES`` in-flight entries, the I, S or M state of all 256
       lines, snoop match and update, entry allocation, the start-up sweep and
       the read-back picker
   * - line buffer datapath
     - ``line_buffer``
     - eight 256x64 banks, access arbiter, byte merge, write stage and the
       data select of snoop answers
   * - request path
     - ``request_path``
     - connection lookup, pending check, sequence stamping, header insertion,
       tracker requests, the pending and connection-valid bits
   * - response parser and connection correlator
     - ``response_parser``
     - header parse of read-back lines, connection and sequence checks, record
       seeding at start-up, transmit scheduling
   * - connection and line tables
     - ``connection_table``, ``line_table``
     - two 256x64 banks for the 128-bit connection entries, one 256x32 bank for
       the line records
   * - transport streams
     - ``stream_receive``, ``stream_transmit``
     - south-edge stream registers and skid buffers
   * - engine control
     - ``engine_control``
     - start, the running copy of ``WINDOW_BASE``, the ready level
   * - AXI4-Lite registers
     - ``register_file``, ``command_port``
     - configuration, status and counters on ``clk_cfg``, and the core side of
       table commands
   * - shared logic
     - ``mailbox_pkg``, ``priority_encoder``
     - encodings, and the priority encoder (lowest set bit at or above a start
       index) used by allocation and both pickers
   * - wrappers
     - ``sram_256x64``, ``sram_256x32``, ``clock_gate``,
       ``reset_synchronizer``
     - the only modules that name kit cells or macros

The coherent port adapter follows the bridge split of the OCP to AXI bridge paper
(section 3). Its protocol side speaks the link's channels and credits. Behind it
the engine sees one neutral interface with an address channel for our requests, a
read data channel for grant data, held in two slots, and a write data channel
for snoop answers, held in a four-entry queue.

Once a line address has passed the window check, the line is named by its 8-bit
index (address bits 13:6), and tracker entries, tables and banks all work on
indices. Lines 0 to 127 are request lines and 128 to 255 are response lines, as in
the Mailbox engine interface, section Lines and addresses.

Data flows
----------

Request
~~~~~~~

``stream_receive`` registers a beat at the south edge. The request path checks the
connection-valid bit of ``rx_tdest``, reads the connection entry from both
connection banks in one access and takes the bound core from it. A beat for a core
that is still pending is held there. Otherwise the path reads that core's
request-line record, stamps the next sequence number and writes the record back.
The header bytes 0 to 15 are replaced by the sequence word and the client word, the
core's pending bit is set, and the tracker is asked for an entry.

With an entry granted, the beat goes into our copy of the request line under a byte
mask (the header plus ``rx_tkeep``), which the entry keeps. A beat whose mask
covers all 64 bytes is loaded into the line buffer's write stage as it is. Any
other beat takes a read, a merge under the mask and a write, because the macros
have no write mask. Once the merged line is written into the banks, the tracker
puts ``own`` into the address queue, and the adapter sends it once it holds a
request credit. We hold ``own`` back until that write so that a grant can never
meet its own request's line in the write stage.

A ``grant_m`` makes the line M and retires the entry. A ``grant_m_data`` also makes
the line M, and the merge that follows fills the bytes outside the mask from the
grant data. The entry retires when that merged line is written.

Poll
~~~~

The core spins on its request line, and each read that misses in its cache reaches
us as ``snoop_data``. While the line is S we answer ``rsp_shared`` without data.
Once the grant has made it M we answer ``rsp_modified`` with the line, the core
sees the request, and the line drops to S. The snoop pipeline below does this
without any help from the tracker entry.

Response
~~~~~~~~

The core's first store to its response line invalidates our shared copy. We answer
the ``snoop_invalidate`` with ``rsp_shared``, the line goes to I and is marked for
read-back. The picker hands it an entry when one frees, and the tracker sends
``read_shared``. On ``grant_s_data`` the line returns to S and goes into the write
stage, and the parser takes its sequence word on the way. The correlator checks
the connection, the core, the sequence number, the core's pending bit and the last
forwarded sequence (Mailbox engine interface, section Responses). A line that
passes clears the core's pending bit at once, its sequence number is written into
the response-line record as forwarded, and the line is marked for transmit. The
transmit side takes the marked cores in round-robin order, reads each line from
the banks and sends it with the connection from byte 2 in ``tx_tdest``.

The pending bits (one per core) sit in flops. A match, a ``PENDING_CLEAR`` and a
``clk_core`` reset clear them, which keeps a late response from matching after
software has cleared and rebound a core.

Worked example
~~~~~~~~~~~~~~

With ``WINDOW_BASE`` at ``0x0004_0000`` the window starts at byte address
``0x1_0000_0000``. Connection ``0x2A`` is bound to core 5, whose request-line
record holds sequence ``0x0011``. Request line 5 has line address ``0x400_0005``
and response line 133 has ``0x400_0085``. Both lines start in S.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - where
     - what happens
   * - ``rx_*``, ``stream_receive``
     - a beat with ``rx_tdest`` = ``0x2A`` and ``rx_tkeep`` all ones is taken
   * - ``request_path``
     - connection ``0x2A`` is valid and names core 5. Record 5 becomes
       ``0x002A_0012`` (connection and sequence). Bytes 0 to 3 become
       ``0x12``, ``0x00``, ``0x2A`` and ``0x05``, bytes 4 to 15 the client
       word. Core 5 is pending
   * - ``line_tracker``
     - entry 3 is allocated for line 5 with a full mask
   * - ``line_buffer``
     - the beat covers the whole line, so it goes into the write stage without
       a read and is written into line 5
   * - ``coh_req_*``
     - after the write, ``own`` (``2'b01``), tag 3, address ``0x400_0005``
   * - ``coh_rsp_*``
     - about 128 cycles later, ``grant_m`` (``2'b01``) with tag 3. Line 5
       becomes M in the next cycle and entry 3 retires
   * - ``coh_snp_*``, ``coh_snprsp_*``
     - the core's poll arrives as ``snoop_data`` on ``0x400_0005``. Four cycles
       later ``rsp_modified`` goes out with the line and its snoop tag, and
       line 5 is S
   * - ``coh_snp_*``, ``coh_snprsp_*``
     - the core writes line 133. ``snoop_invalidate`` on ``0x400_0085`` gets
       ``rsp_shared``, line 133 becomes I and is marked
   * - ``line_tracker``, ``coh_req_*``
     - entry 7 is picked for line 133, ``read_shared`` (``2'b10``), tag 7
   * - ``coh_rsp_*``, ``response_parser``
     - ``grant_s_data`` (``2'b11``) with tag 7. Line 133 becomes S and goes
       into the write stage. The header reads sequence ``0x0012``, connection
       ``0x2A``, core 5. Record 5 agrees, core 5 is pending and record 133
       holds ``0x0011``. The line is accepted, record 133 becomes ``0x0012``,
       core 5 is no longer pending and entry 7 retires
   * - ``tx_*``, ``stream_transmit``
     - line 133 is read from the banks and leaves with ``tx_tdest`` =
       ``0x2A``

Snoop pipeline
--------------

Snoops take a fixed path of four cycles from the north pins back to the north
pins, one snoop a cycle in arrival order. Cycle 0 is the cycle in which
``coh_snp_valid`` is high at the pin. A snoop enters cycle 1 straight from
the port register, with no queue in front of it.

=====  ===================================================================
cycle  work
=====  ===================================================================
0      snoop at the pins, captured in the north port register at the end
1      window check and a one-hot line decode, registered. For an index that
       names a request line, the line buffer read is issued with top priority
       before the window check is known
2      match against all tracker entries, state read, decision and state
       update in this one cycle. The source of the answer's data is chosen.
       The banks return the data, which is registered next to the banks
3      opcode, tag and data (from the bank registers, the write stage or a
       merge with a waiting grant) move into the snoop-response register at
       the north edge, or into the answer queue when they must wait
4      ``coh_snprsp_valid`` at the pins
=====  ===================================================================

Response lines are not answered with data, and their snoops do not read the banks.
A snoop outside the window whose index names a request line costs one unused read,
which keeps the 32-bit window compare off the bank address.
Cycle 2 is where the design is tightest. The snoop's line index fans out to all
entry comparators, and the match, the 256-way state read and the update of the
state and of the matching entry all close within the cycle, because the next snoop
to the same line can be in cycle 2 one cycle later. The tracker is placed right
under the snoop pins to keep that loop short.

A grant is accepted in the cycle after its capture and written into the state
table a cycle later. A snoop in cycle 2 on the same line takes the accepted grant's
state through a bypass, so a grant and a snoop for one line that arrive in the
same cycle are still applied grant first. A snoop that arrived one cycle before
the grant is answered from the old state, and the grant's state write wins, as if
the snoop had reached the line while the grant was outstanding. The extra register
was added to meet the clock (run place-2). The pipeline model still has the grant
written in the cycle after capture, so this bypass rests on the bench alone.

The bound
~~~~~~~~~

With a snoop-response credit held and no older answer waiting, every snoop takes
exactly 4 cycles, which leaves 2 cycles of the 6-cycle bound unused. The pipeline
never stalls. An answer that finds no snoop-response credit waits in the answer
queue in front of the output register, and later answers queue behind it in
order. The bound is stated with a credit available, so that wait falls outside
it. The worst latency measured is in the table under Size and rate.

The answer queue cannot overflow, because a snoop credit goes back to the agent
only when the snoop's answer has been sent. The agent holds four, so at most four
snoops are inside the engine at once, and the queue has four entries. The first
plan returned the credit as the snoop left the port register, which let snoops
pile up behind a waiting answer and forced a stall. The pipeline model showed a
stalled snoop losing the grant data that it had chosen (chapter Protocol models).

Nothing else can add a cycle. The snoop read outranks all other bank accesses, and
neither a pending grant nor a merged line that waits for its write makes a snoop
wait. In cycle 2 the data source is chosen in this order:

1. the write stage, when it holds the snoop's line or a merge loads it there at
   the end of the cycle,
2. a ``grant_m_data`` for the line that waits in a response slot. In cycle 3 each
   byte comes from the bank data where the entry's mask is set and from the grant
   data elsewhere, so the snoop's own cycle-1 read serves as its merge read,
3. the bank data.

The merged line of case 2 only answers the snoop and never loads the write stage.
The grant's normal merge reads the line again and always writes it (see Line
buffer). Without case 2, a core's first poll after reset that meets
``grant_m_data`` would wait for the merge read and write and leave the pins in
cycle 7.

Line-state tracker
------------------

The tracker holds the state of all 256 lines in flops and ``TRACKER_ENTRIES``
entries for lines in transition. An entry holds its line index, its kind (request
or read-back), a start-up flag, its phase, the 64-bit byte mask of a request and a
mark bit for a read-back that must follow it. The entry number is the tag on
``coh_req_tag`` and ``coh_rsp_tag``, and its 6 bits carry up to 48 entries. A line
has at most one entry, so a request for a core whose line still holds one waits.

=========  ===========  ==========================================================
phase      kind         the entry waits for
=========  ===========  ==========================================================
merge      request      the request's line to be written into the line buffer
send       both         its ``own`` or ``read_shared`` to leave the address queue
wait       both         a grant with its tag
granted    both         the ``grant_m_data`` merge to be written, or the parser to
                        finish with the read-back line
=========  ===========  ==========================================================

A read-back entry starts in send. A ``grant_m`` retires a request entry straight
from wait. A read-back entry, start-up reads included, retires when the parser has
checked its line or seeded a record from it. A response whose tag names no entry
in wait, or an entry of the other kind, is dropped and counted.

A ``snoop_invalidate`` that reaches a response line while our read of it is
outstanding finds the line I. It is answered ``rsp_invalid`` and changes nothing,
because the agent ordered it before our read, so the read's data already holds the
core's write. The grant then leaves the line S. From that grant until the parser
is done, the line is S while its entry still holds it. A ``snoop_invalidate`` in
that window turns the line I and sets the entry's mark bit, and the line is marked
for read-back as the entry retires, which keeps one entry per line.

Allocation
~~~~~~~~~~

Requests come from the request path, read-backs from the picker. The picker holds
one mark for each response line and offers the next marked line, in round-robin
order, that is not waiting for the transmit stream. When both wait for an entry,
allocation alternates between them. One entry is allocated in a cycle, the lowest free one.
A read-back goes into the address queue as it is allocated, and a request after
its merged line is written. The queue takes one entry a cycle, and the request
goes first.

When the engine starts, a sweep takes the place of the picker and reads every
line from 0 to 255 with ``read_shared``, each entry flagged as a start-up read.
The parser writes each header's sequence word into the line's record. A request
line gives the last stamped sequence number and its connection, a response line
the last forwarded number, so numbering goes on across a link reset and a
response left in a line from before the reset never matches. When all 256 records
are seeded the engine is ready, and ``rx_tready`` may rise. The start-up time
measured is in the table under Size and rate.

Pickers
~~~~~~~

The read-back picker (``line_tracker``) and the transmit picker
(``response_parser``) share one design. Each keeps a 7-bit start, the core above
the one it picked last, and only a pick moves it (a pick of core 127 sets it to
0). Two ``priority_encoder`` instances search the 128 candidates in the same
cycle. One finds the lowest candidate at or above the start, and the other, with
its start tied to 0, the lowest candidate of all. The second result is used only
when the first search finds nothing, which is the wrap. The read-back picker's
candidates are ``readback_pending & ~transmit_pending``, the transmit picker's
are ``transmit_pending``.

The start mask costs little because it is split in two. The start's low 4 bits
(member) and high 3 bits (group of 16) are decoded apart. At the leaves, a bit
of the start's own group is kept from the start's member up, and bits of other
groups pass. Groups below the start's group are then dropped at the group level
of the tree, with 8 gates. In the read-back picker the leaf gate merges into the
AND with ``~transmit_pending``. The data path gains one gate at the leaves and
one at the group level over the plain encoder, and the decode of the start runs
beside the candidate flops' path into the leaves. With its start at 0 the wrap
search has no mask and is the plain encoder. The pick then takes a 7-bit select
between the two results. The two wrap searches with their selects cost 888 cells
and 78.7 um2 after synthesis (run wrap-1).

Both picks are registered. The read-back pick is loaded every cycle and used by
allocation one cycle later. A pick that is one cycle old is still a candidate,
because only its own allocation clears its mark, and a line's transmit mark can
rise together with its read-back mark but never after it. When a read-back pick
is allocated, the start moves above it and the pick register is emptied for one
cycle, because that cycle's search still sees the old mark. So the picker offers
a read-back at most every other cycle, which is well above the tracker's rate of
one line in about 3.8 cycles. The transmit pick is loaded while no transmit read
is outstanding, and the start moves when the read is granted.

The bound in the Mailbox engine interface, section Order of read-backs and
transmits, follows from this. A pick is the lowest candidate at or above the
start, or the lowest of all when there is none, and it moves the start above
itself. Take a core c that becomes a candidate, and let s be the start of the
first search that sees c and whose pick is used. If c is at or above s, the
picks rise from s to c with no wrap. Otherwise they rise from s towards 127, one
wrap picks a core at or below c, and the picks rise from there to c. The pick of
the cycle before, made without c, can still be used. It then sets s, so it lies
below s, and when c lies below s it lies above c, so the runs up to c do not
pick it again. Either way no other core is picked twice, and at most 127 others
are picked before c.

Size and rate
~~~~~~~~~~~~~

An entry is busy for the agent's 128-cycle round trip at the port plus e cycles
spent in the engine. Counted from the RTL, a request takes about 10.

=============================================  ======
stage                                          cycles
=============================================  ======
merge read, bank register, merge, write        4
push into the address queue and leave it       2
north output register                          1
north input register, grant applied, retire    3
=============================================  ======

A read-back skips the merge and is shorter. The rate is entries over occupancy.
To reach one line in 4 cycles we need::

    TRACKER_ENTRIES >= (128 + e) / 4 = (128 + 10) / 4 = 34.5, rounded up to 35

That rate is shared by requests and read-backs. With 32 entries we would get one
line in 138 / 32 = 4.3 cycles, and with the chosen 36 the tracker allows one in
138 / 36 = 3.8. The testbench's workload run measures cycles per line against
the goal of 4.0, which checks this count.

Within the range from that floor to 48, the value is the one whose synthesized
size comes nearest 50,000 cells. The flow's synthesis (``make synth``) of the
finished RTL gave 52,708 cells at 48 entries (run place-2), and trial syntheses
by the same script at 35 and 36 entries gave 49,763 and 50,054, about 227 cells an
entry. So ``TRACKER_ENTRIES`` is 36, the RTL's default. The bench at each size
(``signoff run --only bench``) gave these figures.

===========================================  ========  ========  ========
figure (run tracker-size)                    48        36        35
===========================================  ========  ========  ========
standard cells after synthesis               52,708    50,054    49,763
worst snoop latency, in every run            4         4         4
start-up, from enable to the last read       837       1,075     1,093
===========================================  ========  ========  ========

Our estimate before synthesis of about 35,000 cells at 32 entries was low.

The count above holds only while the tracker is the limit. The workload at
sizes from 35 to 48 on the RTL of commit 69507f2 gave these figures (run
rate-1), where a line is a request beat taken or a response line sent.

=======================================  =====  =====  =====  =====  =====
figure (run rate-1)                      35     36     38     40     48
=======================================  =====  =====  =====  =====  =====
cycles per line (goal 4.0)               3.96   3.86   3.73   3.65   3.64
tracker limit, 138 / entries             3.94   3.83   3.63   3.45   2.88
mean entries in use                      34.5   35.4   36.8   37.7   37.9
=======================================  =====  =====  =====  =====  =====

Up to 36 entries the tracker sets the rate, which stays within 1% of its limit.
From 40 entries the receive side sets it at about 3.64 cycles a line, and about
38 entries are in use whatever the size, while request beats wait for
``rx_tready``. At 35 entries the workload comes within 1% of the goal, which
leaves no margin for the measurement window.

The tracker is timed and placed at the chosen size, because the snoop match in
cycle 2 grows with it. Placed timing is not yet closed. Run place-1 had a WNS of
-871 ps, and the closure work is recorded in the runs folder.

Line buffer
-----------

The line buffer holds all 256 lines in eight ``fakeram_256x64`` banks. Bank k
holds bytes 8k to 8k+7 of each line. A line access addresses all eight banks with
the line index, and each bank carries one 64-bit slice. The macros have no write
mask, and a partial write is a read, a byte merge and a write.

All writes go through one write stage, which holds a whole line, its index, its
tag and what the tracker does once the line is written. The stage takes a new line
only when it is empty and no merge read is in flight. A merge reads the line,
combines it two cycles later with a request beat or a grant's data under the byte
mask, and loads the stage. A read-back's ``grant_s_data`` and a request beat that
covers the whole line load the stage directly, without a read.

The single port of each bank is shared in this order of priority:

1. snoop reads of request lines (cycle 1 of the snoop pipeline),
2. the write stage,
3. grant merge reads, then request merge reads,
4. transmit reads.

Merge reads and direct loads wait for an empty stage, and so do transmit reads.
Only a snoop can therefore find its line in the write stage, and it takes the
data from there. Because snoop reads outrank the write stage, a run of snoops can
keep a merged line waiting there for several cycles.

Response slots
~~~~~~~~~~~~~~

Grant data waits in the adapter's two response slots. A grant merge goes before
the direct load of a read-back line, and of two slots that hold the same kind
of line the older goes first. A ``slot_older`` flop in the line buffer records
which slot was loaded first. The frozen RTL always took slot 0 first. Under a
flood of read-backs slot 0 was refilled about five cycles after each release,
so a line in slot 1 could wait for as long as the flood lasted, and its tracker
entry with it (Mailbox engine interface, section Response slots).

The selects ``merge_slot`` and ``readback_slot`` steer the 512-bit slot data
into the write stage, and that path (from ``merge2_valid``) missed by 26.8 ps
in run layout-2. So they are flops, loaded each cycle from the slots' next state: the loads that the
adapter reports (``slot_load``, ``slot_load_readback``) and this cycle's
releases. The frozen RTL decoded them from the slot flops through one gate.

Snoop merge
~~~~~~~~~~~

A snoop that meets a ``grant_m_data`` not yet merged answers from the merged bytes
(section The bound), and its merged line never loads the write stage. The grant's
normal merge reads the line again and always writes it. The first plan let the
snoop hand its merged line to the write stage when the stage was free and the
grant's merge had not started, both seen in cycle 2. The pipeline model found a
poll and a grant arriving together, where the grant's merge read went out in the
same cycle as the snoop's hand-over and both lines reached the write stage in
cycle 3. The hand-over saved one bank read, and only when a snoop meets a grant
with data, so we dropped it.

Occupancy
~~~~~~~~~

A request costs a write, a merge read unless its beat covers the whole line, and
at least one poll read. A read-back costs a write and a transmit read. That
averages at most about 2.5 accesses a line. At one line in 4 cycles the port is
busy about 2.5 / 4 = 62% of cycles (an estimate from this traffic mix). Grant
merges and repeated polls add to it.

Connection table and line records
---------------------------------

The connection table holds 256 entries of 128 bits in two ``fakeram_256x64``
banks, the low and the high 64 bits of each entry at the same index. Both banks
are always accessed together. An entry holds the bound core and the client word
(Mailbox engine interface, section Table commands). A 256-bit connection-valid
vector in flops, cleared by reset, guards the table. A connection that was not
written since the reset is not read as data.

The line records take one ``fakeram7_256x32``. Record c holds the last sequence
number stamped for core c and its connection, and record 128 + c the last sequence
number forwarded for core c. At start-up the parser writes every record from its
line's header. The request path reads and writes the request records. The
correlator reads the request record of the core and the response record of the
line, and writes the response record on a match. Table commands from the register
file use the same ports and go first, so that a command finishes within its
bound. A connection write or invalidate reads the entry, checks it and then
writes it. The check refuses the command while the bound core is pending, and
also while a request beat on that connection is between its lookup and its
stamp, since that beat has read the entry and its core is about to be pending.
No lookup is granted from the check to the write, so a request on the same
connection sees the entry either before or after the command.

Memories
--------

=================  =====================  =====  ============  =======================
use                macro                  count  size (um)     contents
=================  =====================  =====  ============  =======================
line buffer        ``fakeram_256x64``     8      16.72 x 42.0  one 64-bit slice each
connection table   ``fakeram_256x64``     2      16.72 x 42.0  low and high entry half
line records       ``fakeram7_256x32``    1      8.36 x 42.0   one record a line
=================  =====================  =====  ============  =======================

The macros take 10 x 702.24 + 351.12 = 7,373.5 um2. All signal pins are on the
left edge in M4, and the supply pins are M4 stripes across the macro.

The original architecture used ``fakeram_256x128`` four times for the line buffer
and once for the connection table. The revised release withdraws that macro, and
the five instances are replaced by the ten 256x64 banks above. The 64x256 macro
was considered for the line buffer at the same count and rejected. One is 33.25 x
46.8 um. Eight take 12,449 um2, 2.2 times the 5,618 um2 of eight 256x64 banks, and
a row of them would be 266 um long. Each also puts 523 pins, 521 of them signals,
on one 46.8 um edge.

Each ``sram_*`` wrapper gates its macro's clock with the chip enable through a
``clock_gate``. We do this because the Liberty view charges 1.345 pJ on each clock
edge whether the macro is enabled or not. That is 2.69 pJ a cycle, or 2.3 mW for a
macro clocked at 850 MHz. The kit's simulation models store the OR of the old and
new word and start at X. Simulation uses the project's macro models instead, in
which a write replaces the word.

The build makes its macro list from the installed platform and drops the 256x128
views by script, and an instance of it cannot link. A separate check fails the
build on any 256x128 instance.

Clocks, resets and test
-----------------------

=============  ===================================  ========  ================================
clock          source                               period    registers
=============  ===================================  ========  ================================
``clk_core``   port                                 1,176 ps  all but the register file
``clk_cfg``    ``clock_gate`` on ``clk_core``,      2,352 ps  register file and AXI4-Lite port
               enabled by ``clk_cfg_en``
=============  ===================================  ========  ================================

``clk_cfg_en`` is the phase of the divided clock, given at the boundary by the
clock controller. It is high in alternate ``clk_core`` cycles, and the rising edge
that ends such a cycle is a ``clk_cfg`` edge. The constraints put a generated
clock with edges 1, 2 and 5 of ``clk_core`` on the gate output. Each ``clk_cfg``
edge is also a ``clk_core`` edge, and the crossings between the two domains are
timed as ordinary single-cycle paths. For the same reason the clock tree balances
the ``clk_cfg`` branch with ``clk_core``.

A clock gate's enable includes its domain's synchronized reset, so that gated
registers see the clock while reset is asserted and take their synchronous reset.
The divider gate is the exception. Its enable is ``clk_cfg_en`` alone, with
``scan_en`` on the test enable. With the reset term added, ``clk_cfg`` would run
at the full rate during a core reset, while the register port must go on working
at the phase that its master sees on ``clk_cfg_en``.

Resets
~~~~~~

``rst_core_n`` and ``rst_cfg_n`` are active low and asynchronous at the pin. Each
passes a two-stage ``reset_synchronizer`` clocked in its domain, and the registers
behind it reset synchronously. No flop has an asynchronous clear, and a reset
takes effect only while its clock runs. A ``clk_core`` reset is a link reset. The
agent drops its state for our lines with it and discards every message that it
ordered before the reset. The adapter starts with no transmit credits, and the
tracker drops all entries. The last section gives what each reset alone does.

``coh_link_ready`` is low while the core domain is in reset and rises in its first
cycle out of reset. We send the initial four snoop credits and two response
credits only once ``coh_agent_ready`` is high, and the agent does the same with
its credits. A credit pulse sent to a side still in reset would be lost and the
link would run one credit short for good, which the two levels prevent.

Scan
~~~~

There are two modes, ``func`` and ``shift``. In ``shift``, ``scan_en`` opens all
clock gates, the divider gate included, and ``clk_core`` at 10 ns clocks all
registers. Flops are swapped to scan flops after the floorplan and stitched into
16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``) by location after global
placement, balanced within one flop. The kit's scan flop (``SDFHx1_ASAP7_75t_R``
and its sizes) has only a QN output, so data inverts along a chain.

Stitched before the tree exists, neighbours in a chain often hung on
different clock-gate branches, and run layout-3's tree stage needed 9,926
shift-mode hold buffers. Once the tree is built, each chain is therefore
reordered within its band (``flow/scan_reorder.tcl``). Its first and last flops,
which are port registers, stay in place, and a synchronizer pair stays
together. The rest runs east and then west in 40 um windows, and within a
window the flops of one clock gate follow each other leaf by leaf, the latest
clock first. Where a chain steps to a branch whose clock arrives more than
10 ps later at SS, a lockup latch (``DLLx1_ASAP7_75t_R``, open while its clock
is low) is placed on the launching flop's leaf. Shift-mode hold repair may use
the kit's delay cells (``HB1xp67`` to ``HB4xp67``), because nearly all of its
misses are on SI pins, whose paths are false in ``func``. In ``func`` they would
cost setup at SS that a hold session at FF does not see.

Clock tree
~~~~~~~~~~

Synthesis gives each enable one ``clock_gate``, and several of them clock
500 to 577 registers across the whole width of the die (the coherent port's
slots, the stream slots, the line buffer's stage). Release 1.0 let the tree
builder hang each gate on the main tree and build a second die-wide tree
below it, and then padded the free registers with 13 delay buffers to match,
so the port registers sat at 438.7 ps at SS (run tree-1). Copying the gates
to groups of 16 registers that each copy drove itself (runs layout-12 and
layout-13) took that to 291.8 ps, but put every tree buffer ahead of a gate,
where it runs every cycle, and the clock network took 8.01 mW against
4.69 mW (run tree-3). The tree is now built in four steps, so that most of
its buffers sit behind a gate again (run tree-4).

1. Gates are copied to their registers (``flow/gate_split.tcl``). The
   registers of a gate are halved along the longer side of their spread
   until each group holds at most 64 registers within 50 um (x plus y), and
   each group gets a copy of the gate at its centre, on the same clock,
   enable and test enable. The divider's gate and the gates behind it are
   not copied, since the constraints find the divider by its enable.
2. The tree builder gets ``clk_core``, the divider's output and the output
   of every gate with more than 4 registers. Each such gate gets a subtree
   of its own, which stops with the gate, and a gate with 4 registers or
   fewer drives them itself. Gates are clustered 8 within 30 um, and
   registers 16 within 30 um. The trunk is ``BUFx12f_ASAP7_75t_L``, the
   leaves ``BUFx4f_ASAP7_75t_L``, and no dummy loads are added. The wires
   are estimated with M5's resistance (19 ohm/um) rather than the
   platform's default for clock nets (51 ohm/um), because the tree is
   routed on M4 to M7.
3. The clock step (``flow/clock_drivers.tcl``) puts a clock buffer after
   each bank's gate, steps up any gate slower than 35 ps at SS through
   ``ICGx1`` to ``ICGx8DC``, delays the free registers' branch only if it is
   more than 15 ps early (``flow/tree_balance.tcl``), and gives gates whose
   registers are more than 15 ps early ``BUFx2`` buffers ahead of them, a
   pass at a time. It then moves each bank's gate to the tree net that
   brings the macro's clock about 40 ps before the registers that capture
   its read data, because the SRAM view asks 50 ps of hold on every input,
   and moves the divider's gate to the tree net that brings ``clk_cfg``'s
   registers to ``clk_core``'s mean.
4. Port registers more than 20 ps from their mean move to a nearby leaf, or
   their gate copy does (``flow/port_skew.tcl``), after the tree and again
   after setup repair.

At global route, a clock leaf over 47 ps at SS gets a stronger driver, from
``BUFx4f`` up through ``BUFx6f``, ``BUFx8``, ``BUFx10``, ``BUFx12f``,
``BUFx16f`` and ``BUFx24``, or is split (``flow/clock_slew.tcl``). The
step judges only nets with registers on them: on release 1.1's final
layout (run layout-15) the register clock pins read at most 35.1 ps at TT,
but 68 pins inside the tree read more than 60 ps, the worst 97.5 ps at the
clock pins of the register file's table-data gates and 96.5 ps at the root
buffer's input (design review, section Release 1.1 work, case R13).

The tree's power in the bench workload is estimated on the tree stage's
database by ``make power-estimate``, with the activities of an earlier
sign-off run (run tree-4).

The tree builder finds no ``clk_core`` path through the generated clock
``clk_cfg`` and then misjudged the whole branch, so the tree is built with
``clk_cfg`` removed and the divider treated as one more gate. The
constraints are read again in full afterwards.

Insertion budget at SS to a gated port register, with the latest gated port
register of run layout-14's tree stage (``4_cts.odb`` at 9e61d91,
``u_stream_transmit.tx_tdata[441]``, placement parasitics) beside it. A
free register has a leaf buffer and its wire where a gated one has the
gate and its subtree.

========================================  ==========  ==========
segment                                   budget ps   layout-14
========================================  ==========  ==========
pin, driver and wire to the root buffer   65          61.1
main tree to the leaf buffer, 3 levels    130         130.9
leaf buffer and wire to the gate          45          56.7
gate                                      40          43.1
the gate's subtree, 2 levels              40          55.8
total                                     320         347.6
========================================  ==========  ==========

The port registers' mean at that stage is 324.9 ps (``flow/clock_report.tcl``).
The leaf that feeds the gate (``BUFx4f`` with 14 gates on it) and the
gate's subtree, whose two levels the tree builder made of ``BUFx12f``
without clustering, are over their budgets.

The port registers are held within 30 ps of their mean at SS and at FF. The
insertion delay and skew at the port registers and the banks are reported
by ``make clock-reports``, one corner a session, and the whole tree by
``make tree-breakdown``.

Budgets
-------

Port delays count from the mean clock arrival at the port registers, which is how
sign-off measures them. The integrator balances the agent's clock to that point
from the insertion delay that the block's timing view publishes. The port
registers on each interface are held within 30 ps of their mean, the kit's port
skew limit.

The coherent agent sits across the die, and the coherent port keeps 765 ps outside
in each direction.

====================================  ========
coherent output budget                    ps
====================================  ========
period                                   1,176
outside                                   -765
inside                                     411
setup uncertainty                          -35
port register skew                         -30
scan flop clock-to-output at SS            -110
left for wire and buffering                ~235
====================================  ========

The clock-to-output is for ``SDFHx1`` at a realistic load with the OCV derate. On
the input side the flop's setup time, about 40 ps at SS, takes the place of the
clock-to-output. In both directions about 235 ps covers one wire from the pin to a
flop and nothing more. Each coherent input and output therefore has a register of
its own at the north edge, with nothing else on that path. Over a thousand such
registers line the north edge.

The transport streams keep 530 ps outside, leaving 1,176 - 530 - 35 = 611 ps
inside, and also get registers at the south edge. The AXI4-Lite port
keeps 940 ps of its 2,352 ps period outside, which leaves it 1,377 ps inside after
uncertainty.

The macro clock-to-output is 218 ps in its view, 240 ps with the 10% derate that a
typical-only view gets. Bank outputs are therefore registered next to the banks
(cycle 2 of the snoop pipeline), and cycle 3 carries only the source select, the
byte merge with a waiting grant, the answer queue's select and the wire to the
north edge. Figures that rest on the SRAM views are estimates, because the views
exist only at the typical corner.

Pins
----

Pins on the north and south edges use the vertical layers M5 and M7 (pitch 48 nm
and 64 nm), and pins on the west edge the horizontal M4 and M6 (48 nm and 64 nm).

=====  ======  =======  =====  ======  ===============
edge   inputs  outputs  total  tracks  pins per track
=====  ======  =======  =====  ======  ===============
north  575     575      1,150  7,138   0.16
south  587     587      1,174  7,138   0.16
west   86      57       143    5,099   0.03
=====  ======  =======  =====  ======  ===============

Tracks are counted along the core of run place-1, 195.8 x 139.9 um,
on both layers of each edge. On the north edge, 1,024 of the pins are the two
512-bit data buses and 126 are control. On the south edge, 1,152 are data and byte
enables and 22 are control. Even with a pin on every second M5 track and no M7, the
north edge needs 1,150 x 0.096 = 110 um and the south edge 113 um, well under the
width.

Data bits 64k to 64k+63 of each bus and their byte enables are placed over or
under bank k, and each slice runs straight from the south pins through its bank's
pin channel to the north pins. A slice is about 195.8 / 8 = 24.5 um wide and
carries 128 pins on the north edge and 144 on the south. The control pins of the
coherent port take the middle 40% of the north edge above the tracker, and the
stream control the middle of the south edge. The densest stretch is the middle of
the north edge, at about 6.8 pins a micron, or one pin in three M5 tracks. The
west edge takes the AXI4-Lite port next to the register file, the clocks and
resets above it, and each chain's scan ports beside the band that the chain
covers.

Floorplan
---------

The block's outline is its die, so the die is the rectangle 1.4 times as wide
as tall. The core lies inside it at a 2.16 um margin and is sized for 53%
starting utilization of cells and macros together::

    core area = (cell area + 7,373.5 um2) / 0.53

The core height is a whole number of row pairs (0.54 um) and the width the
fewest whole sites that hold that area. Of the heights near
sqrt(core area / 1.4), the flow takes the one whose die comes nearest 1.4 to 1,
so the die's aspect stays within a row pair of it (1.395 to 1.405). The locked
limits cap the die at 29,850 um2. With the 7,644.5 um2 of cells of the
netlist with the older-first response slots, the core needs
(7,644.5 + 7,373.5) / 0.53 = 28,336 um2, and the floorplan of run slots-1
gave these figures.

===============================  ============================
figure (run slots-1)             value
===============================  ============================
core                             200.286 x 141.480 um
die (2.16 um margin)             204.606 x 145.800 um, 29,832 um2
die aspect                       1.4033
utilization at the floorplan     53.00%
===============================  ============================

The round-robin pickers' netlist (7,611.6 um2 of cells) gave a die of
204.174 x 145.800 um in run layout-4, eight sites narrower. Run layout-3 had
the core at 1.4 and the margins outside it, which gave a die of
203.148 x 146.340 um (1.388 to 1).

This outline was fixed at RTL freeze, and the flow keeps it
(``frozen_core`` in ``flow/settings.tcl``). An RTL change after the freeze
fills the same core a little more, and the flow stops if the cells would take
it over 54%. The RTL of commit 69507f2 has 7,694.0 um2 of cells, which fill
the core to 53.17% (floorplan of run layout-17). Sized for 53.00%, the same
netlist would have needed a core one row pair taller and a die of
29,926 um2, over the limit.

The core is cut into three bands from north to south.

* The north band, 40 um, holds the coherent port registers and queues along
  the edge, and the tracker and line state in the middle under the snoop pins.
* The bank row holds the eight line-buffer banks in one row, as four facing pairs.
  The left bank of each pair is MY and the right one R0, and both face one pin
  channel. The channel holds the bank data and write-stage registers and the
  merge logic of its two slices. Pairs stand back to back.
* The south band, about 58 um, holds the request path, the parser and the stream
  registers along the south edge. The two connection banks and the line-record
  bank sit in the south-west corner, east of the register file column on the west
  edge.

Each macro has a 2 um halo, and macros are placed by script from the data flow,
found by query. Each pair spans two slices, which makes its channel::

    channel = 2 x slice - 2 x 16.72 - 2 x 2 = 49.0 - 37.4 = 11.5 um

of which 7.5 um lies between the halos. The channel's two bank data slices and
two write-stage slices come to about 256 scan flops, about 93 um2 of the 315 um2
there. The banks block M1 to M4, and the slices cross the bank row on M5 to M7.

Power grid
~~~~~~~~~~

The standard-cell rows get M1 and M2 rails, tied up through M5 straps to a mesh on
M8 and M9. The M5 straps run over the banks and pick up their M4 supply stripes.
Where an M5 strap crosses an M8 strap, a stack of vias joins them through M6
and M7 pads. The stack has at most six rows of cuts, because a full array under
the 1.6 um M8 strap leaves M6 pads 1.536 um tall, over the kit's 0.64 um limit
on M6's vertical width (M6.W.2), with V7 cuts at the pads' ends that lack their
enclosure (V7.M7.EN.1). Both rules failed in run layout-2 and passed on the
capped grid alone (sign-off's drc check on a stream of the floorplan's grid,
run layout-3).
The block's supply pins are its M9 straps. Static IR drop stays within 3% on each
rail, measured from those pins. The drop in the chip grid above them comes on top
and is the integrator's share.

Sign-off computes the power at the workload's activity and adds 1.2 mW for each
SRAM macro. The view's clock energy at that activity counts too. At the 62% bank
occupancy estimated above, each line-buffer bank draws 0.62 x 2.69 pJ x 850 MHz =
1.4 mW from its clock pin, about 2.6 mW with the allowance, and about 21 mW over
the row (estimates from a typical-only view). The grid is therefore densest over
the bank row.

Layers and threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals use M1 to M7. The router starts at M2, clock nets at M4, and M8 and M9
carry only the grid. RVT is the base flavor, LVT and SLVT serve timing repair, and
SLVT stays within 32% of instances. The share after run place-1 is in the table
under Floorplan.

Implementation
--------------

The flow is a sequence of Yosys and OpenROAD sessions, one for each stage, and
each writes a database that the next one reads. ``make`` redoes a stage only
when the content of its scripts or inputs changes. The placement and tree
stages end in a session that reads the repaired database and legalizes it,
because ``optimize_mirroring`` placed one database three ways when it ran in
the session of the repairs (run repeat-1). With that, two runs at 14 threads
from empty build folders wrote the same databases through global route.

==================  =======================  =============================================
stage               database                 what it does
==================  =======================  =============================================
synthesis           ``1_synth.v``            RVT cells at SS, flat, ICGs from the RTL
floorplan           ``2_floorplan.odb``      outline, macros by script, pins, taps, grid
placement           ``3_place.odb``          scan swap, timing-driven global placement,
                                             scan stitch, spare cells, port buffers,
                                             setup repair
clock tree          ``4_cts.odb``            gates copied to their registers, tree,
                                             spare flops on their registers' leaves,
                                             a clock buffer after each bank gate,
                                             stronger slow gates, bank and divider
                                             gates moved on the tree, port registers,
                                             scan chains reordered on the tree,
                                             setup repair at SS, hold repair at FF in
                                             func and in shift
global route        ``5_1_grt.odb``          clock leaves held to 47 ps at SS, setup
                                             repair at SS on global-route parasitics,
                                             then hold repair at SS; then, each in a
                                             session of its own, hold repair at FF
                                             with the SI pins timed (15 ps margin,
                                             22 ps at the macros) and setup repair
                                             at SS again
detailed route      ``5_route.odb``
hold ECO            ``5_3_1_eco_hold.odb``   on extracted parasitics, SI pins included:
                                             cells of paths under 4 ps at FF take
                                             their RVT twins where setup at SS keeps
                                             5 ps; then, only if an endpoint is
                                             still under 0.2 ps, hold repair at FF
                                             with a 4 ps margin, only new cells
                                             moving, their nets routed again
setup ECO           ``5_3_eco.odb``          on extracted parasitics: setup repair at SS
                                             by threshold-voltage swaps alone, and
                                             pins over their slew limit get a faster
                                             driver of the same footprint
finish              ``6_final.odb``          fill, netlist, DEF, abstract, SPEF
stream              ``6_final.gds``          the kit's cell layouts and layer map
==================  =======================  =============================================

Setup is repaired at the slow corner and hold at the fast one, each in a session
that loads its own corner alone. With both loaded, the divided clock took the
slow corner's latency up to its divider at the fast corner too, and hold repair
then fixed misses that do not exist, at the cost of setup. Hold is repaired
once with the functional constraints and once with the shift constraints, with
12 ps of margin. Most hold buffers sit on port inputs, because the outside may
change an input at the port registers' mean clock arrival.

Right after the tree, ``flow/clock_drivers.tcl`` puts a clock buffer after each
bank's gate, which otherwise drives the macro's clock pin alone (388 ps of slew
at SS in run layout-2, over the 320 ps limit), and steps up any clock gate
whose output is slower than 35 ps at SS on placement parasitics, since a gate
drives its subtree's root or up to 4 registers itself (section Clock tree). Leaves hold at most 16 sinks within
30 um, for the 60 ps limit on clock pins at TT. Slew is repaired after the tree
and at global route with a 25% margin, since routed parasitics gave about 220
pins over the limit in run layout-2 after a repair without one.

The hold ECO repairs at FF to a 4 ps margin of its own: on the routed layout
its timer agreed with sign-off's hold slack (-6.10 ps against -6.1 ps, run
layout-2), and the tree stage's 12 ps there asked for 1,277 buffers. When the
router stops on a pin left without an access point (DRT-1231), the stage
removes the wires of that pin's net too and routes again, up to three rounds.

The hold ECO also repairs the SI pins, which shift mode times. It reads
``flow/eco_hold.sdc``, the functional constraints without their cut from the
registers to the SI pins. The two modes clock the registers alike, and on run
layout-3's routed layout this gave the SI pins at FF exactly the hold slack of
the shift constraints (-7.34 ps, the same six misses). One session then serves
both modes, and its buffers are routed in one round. A routing round walks the
whole die whatever the change (1 h 26 min for 44 buffers in run layout-3), so a
second round for shift mode alone would cost as much again.

The setup ECO swaps threshold voltages and nothing else. The kit's R, L and SL
flavours of a cell share one layout, pins included, so the routed wires stay as
they are; the script stops on any change that would move a pin. A second round
of routing would have cost as much as the hold ECO's, which took over an hour of
detailed routing at this size (run layout-2).

In functional mode the SI pins take nothing, since ``scan_en`` is held low, and
the constraints remove the register-to-SI paths there. ``checks/scan_enable.tcl``
proves the premise on the final database: every SE pin of a scan flop and of a
clock gate follows ``scan_en`` through buffers alone.

The design is flat and has one level, so there is no timing across levels to
add. Sign-off times the whole layout in both modes at both corners.

Spare cells
-----------

Every block gets late fixes, and after tape-out they must be made in metal
alone. The block therefore carries spare cells in its base layers, in small
clusters spread over every standard-cell region, so that a fix finds each
kind of cell it needs within a short wire of the logic it mends.

The mix follows the fixes that this design would plausibly take. A missed
case in the tracker's match or state update needs a two-way select and a
few gates of either polarity. A header check in the response parser or the
correlator needs a compare bit and a three-term qualifier. A register field
or its reset value needs a flop, a select for its write and an inverter. A
credit count on the coherent port needs a sum bit and a flop for each bit of
count. An output that needs one more qualifier needs a two-input gate and,
if its load is far, a buffer.

=========  ====================  ====  =====  ==========================================
kind       cell                  base  extra  serves
=========  ====================  ====  =====  ==========================================
inv        ``INVx2``             2     1      polarity of an enable or a reset value
buf        ``BUFx4``             1     0      an output's drive, a long new wire
nand2      ``NAND2x1``           2     1      one more qualifier on an output or enable
nor2       ``NOR2x1``            2     1      an extra clear or an OR of two conditions
aoi22      ``AOI22x1``           1     1      a two-way select in a match, state update
                                              or a register field's write
oai22      ``OAI22x1``           1     0      the same select in the other polarity
xnor2      ``XNOR2x1``           1     1      a compare bit, a count's sum bit
nand3      ``NAND3x1``           1     0      a state, valid and match qualifier
dff        ``DFFHQNx1``          1     1      a new register bit or count bit
tielo      ``TIELOx1``           1     0      holds the cluster's spare inputs low
=========  ====================  ====  =====  ==========================================

Every cell is the RVT flavour (``_ASAP7_75t_R``) at the smallest size that
the flow allows, because the dont_use list bars the ``xp`` sizes
everywhere. A cluster holds the base mix, 14 cells with its tie cell and
its flop's loop inverter. It holds the extra mix as well, 21 cells, where its reach takes in a tenth of
the registers of the line tracker, the response parser and correlator, the
register file or the coherent port's credit counters, since those units
take most of the fixes above.

Clusters are placed by ``flow/spares.tcl`` right after global placement,
when every cell has its place but none is legal yet, and are legalized with
the rest. The script cuts the core into squares of at most 24 um (9 by 6 on
the 200 x 141 um core) and puts a site at each square's centre, or, where
that falls on a bank or its halo, at the centre of the square's placed
cells moved clear of the macro. It then adds a site wherever a placed cell
is farther than 17 um from every site, which happens along the die's edges
and in the bank row's pin channels. That leaves 3 um of the 20 um aim for a
cluster's own size (about 2 by 1 um, in three rows) and for legalization.
On release 1.1's global placement the script made 51 grid sites and 8 more
for cells out of reach, 59 clusters in all, 24 of them with the extra mix,
and 994 spare cells, about 1.5% of the final cell count.

Every spare input is tied to its cluster's ``TIELOx1``, so a fix cuts a pin
from the tie net and connects it where it is needed. Outputs are left
open. A spare flop (``DFFHQNx1``, no scan input) cannot have its data pin
tied, because a constant data pin is an unconstrained endpoint and
sign-off's constraint check requires none. Each flop instead has its own
``INVx1`` (``spare_cNN_loop_N``) from QN back to D, which holds whatever
state it woke in, a timed path that never switches. A fix cuts D from the
loop and gains a spare inverter. The flops are taken off ``clk_core`` before the tree is built, so that
the tree builder adds no leaf for them, and ``flow/spare_clocks.tcl`` then
puts each on the clock net of its nearest register. A spare flop therefore
sits on the branch of the logic around it, gated or free-running, and is
clocked only when that branch is. A fix that needs another branch moves its
clock pin to a nearby leaf of that branch, which is a metal change. The
spare flops are on no scan chain, because a spare on a chain would tie the
chain's length and order to whether a fix uses it. A fix that uses one
leaves that bit out of scan, and the release notes of that fix say so.

Spare gates, tie cells and tie nets carry ``dont_touch`` from the moment
they are made, so repair, resizing, buffering and removal pass them by in
every later stage. The flops get it only once they are on their leaf,
because the tree builder stops on a flop with ``dont_touch`` (ODB-0370).
The ECO stages' own swaps and the clock-slew step change only cells on
timed paths or in the tree, and a spare has no timed path since its inputs
are constant and its outputs open. ``make check-spares`` reads the newest
database and fails on a cluster short of a kind, on a placed cell farther
than 20 um from every spare of some complete cluster, on a spare share
outside 1% to 2% of the placed cells, and on a spare without
``dont_touch`` once the tree is built. CI runs it after global placement,
and again on a copy with ten clusters deleted, where it must fail.

The spares' leakage at TT is about 0.11 uW (OpenSTA on the same trial
placement), nothing beside the block's 10 mW. Their clock pins cost more:
if all 83 flops ran every cycle they would take about 0.09 mW, and on their
registers' branches they take that branch's share. Sign-off's power of the
release run counts both.

Protocol models
---------------

The line states, the tracker, the snoop pipeline and the write stage are checked
in two Murphi models, one of the messages and one of the pipeline cycle by cycle.
The chapter Protocol models describes them, what they leave out, and what they
decided. Their findings changed this plan in five places:

* a snoop during an outstanding read-back causes no second read,
* start-up reads every line and seeds the line records from the headers,
* a snoop credit returns when the snoop's answer has been sent,
* a snoop merge never loads the write stage,
* ``own`` leaves only after the request's merged line is written.

Reset of one domain
-------------------

The Mailbox engine interface, section Reset and start-up, gives the port-level
rules. Inside the engine, each reset alone does the following.

.. list-table::
   :header-rows: 1
   :widths: 12 34 24 30

   * - domain reset
     - what is cleared
     - what keeps running
     - what the ports show
   * - ``rst_core_n``
     - line states (to I), tracker entries, read-back marks, queues, credits,
       pending bits, connection-valid bits, counters, ``HOLD_FLAG``, the running
       flag and the running copy of ``WINDOW_BASE``. Requests and snoops in
       flight are lost, and the agent drops its side of them. The memories keep
       their contents
     - the register file and ``clk_cfg``, at its phase. A write to
       ``TABLE_COMMAND`` or ``PENDING_CLEAR``, or one that clears ``HOLD_FLAG``,
       during the reset gets SLVERR and has no effect. With ``CONTROL.enable`` still 1 the engine
       restarts afterwards, reads all 256 lines again and seeds the line records
       from them
     - ``rx_tready``, ``tx_tvalid``, ``coh_link_ready`` and all coherent valid
       and credit outputs low. A transmit beat not yet taken is withdrawn.
       ``rx_tready`` rises again once the start-up reads are complete
   * - ``rst_cfg_n``
     - the register port and all registers in the map except the counters,
       ``HOLD_FLAG`` and the connection-valid bits, which live in the core
       domain. ``HOLD_LIMIT`` returns to ``0x1000``. A write or read in flight
       on the AXI4-Lite port is lost
     - the whole core domain on its running flag and running copy of
       ``WINDOW_BASE``, counters and ``HOLD_FLAG`` included. A table command
       that ``rst_cfg_n`` interrupts either completes in the core domain or has
       no effect, and its result is lost
     - AXI4-Lite ready and valid outputs low. Afterwards ``CONTROL.enable``
       reads 0 while ``STATUS.running`` reads 1

