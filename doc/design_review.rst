Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
set of cases came later from a reading of the plan. Each row gives the failing
case, its severity, the fix that went into the specification (or why none was
needed), and the test or run that covers it. Bench runs are named by their
plusargs (``test=NAME``), as the design's description lists them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After a ``clk_core`` reset every response line is I, so a core's first
       response write never snoops the engine and the core stays pending.
     - high
     - After each start the engine reads all 256 lines shared and seeds the line
       records from their headers. ``rx_tready`` rises only then.
     - bench ``test=startup`` (first responses forwarded); both protocol models
       start from all lines I.
   * - R2
     - ``rst_core_n`` alone in mid-traffic: unanswered snoops, credits issued twice,
       an old grant on a reused tag turning a line M.
     - high
     - A ``clk_core`` reset is a link reset. The agent drops its state, the engine
       starts with no credits, and a response with no waiting entry is dropped and
       counted.
     - bench ``test=reset_core`` (agent model resets its link state with it, access
       in the first cycle after), ``test=errors`` (stray grant).
   * - R3
     - ``window_base`` read directly by the core domain moves under held lines on a
       ``rst_cfg_n`` alone or a rewrite.
     - high
     - The core domain runs on its own copy, loaded at start; a write while running
       gets SLVERR.
     - bench ``test=reset_cfg`` (reset alone in mid-traffic, access in the first
       cycle after), ``test=errors`` (SLVERR on a write while running).
   * - R4
     - One response that never matches keeps its core pending, and the core's next
       beat holds the receive stream for every core.
     - high
     - The transport's rule (next request only after the response left), a hold
       limit with drop, count and flag, a software clear, and SLVERR on rewriting a
       pending core's connection.
     - bench ``test=workload`` under the rule; ``test=errors`` (stale response,
       hold-limit expiry, rewrite refused).
   * - R5
     - Kit SRAM models OR writes and start at X; unprogrammed connections read X;
       gated entries keep X through a synchronous reset.
     - high
     - Own SRAM models; a connection-valid vector in flops; every clock gate's
       enable includes the synchronized reset (the ``clk_cfg`` divider aside, see
       S2).
     - four-state Icarus run (``make fourstate``); bench ``test=errors``
       (unprogrammed connection).
   * - R6
     - A poll that meets ``grant_m_data`` waits for the merge and answers in cycle 7.
     - high
     - The snoop's own cycle-1 read serves as the merge read; the outbound register
       merges under the entry's mask.
     - bench ``test=races`` (grant with data and poll in the same cycle), counted
       in the snoop latency figure.
   * - R7
     - A grant that changes the state only at retire lets a snoop see a state the
       agent has left.
     - high
     - A grant changes the line state in the cycle after capture, ahead of later
       snoops.
     - pipeline model (both orders); bench ``test=races``.
   * - R8
     - A response written in several stores is read after the header store and
       sent with an old body, then sent again.
     - medium
     - The sequence word is written last; each sequence is forwarded at most once.
     - bench ``test=errors`` (multi-store responses, repeated read-back).
   * - R9
     - The output budget ignored clock insertion delay.
     - high
     - Port delays count from the mean clock arrival at the port registers, which
       are held within 30 ps of their mean.
     - sign-off timing (port budgets and port skew) at every corner; integration
       notes state the insertion delay.
   * - R10
     - Entries live about 135 cycles, so 32 entries miss the rate.
     - high
     - ``TRACKER_ENTRIES`` is at least (128 + e) / 4 rounded up, then nearest 50,000
       cells up to 48.
     - bench ``test=workload`` (``FIGURE cycles_per_line``, goal at most 4.0);
       placed timing of the snoop match at the chosen size.
   * - R11
     - The SRAM views charge clock energy on every edge, so the grid was sized too
       low.
     - medium
     - Each SRAM wrapper gates its macro's clock with the chip enable; the grid is
       sized for the view's power plus 1.2 mW per macro.
     - sign-off power and IR on the workload.
   * - R12
     - Every window-hit snoop read the banks, responses too.
     - medium
     - The cycle-1 read is issued only for snoops whose index names a request
       line. It starts before the window check is known, so a snoop outside the
       window costs one unused read.
     - snoop latency figure over all runs. Bank occupancy is not visible at the
       ports and is not measured by the bench.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A late response to an abandoned request still matches after the software
       clear and rebinding of its connection, and goes to the new client.
     - high
     - The correlator also requires the core's pending bit, kept in flops and
       cleared by a match, the software clear and a ``clk_core`` reset.
     - bench ``test=errors`` (late response after ``PENDING_CLEAR`` and rebinding).
   * - S2
     - With the reset term in its enable, the ``clk_cfg`` divider runs at the full
       rate during a core reset, and the register port misses responses.
     - high
     - The divider gate's enable is ``clk_cfg_en`` alone, with ``scan_en`` on the
       test enable. Gates below it keep the reset term.
     - bench ``test=reset_core`` (AXI4-Lite traffic during and after the core reset).
   * - S3
     - Initial credit pulses are lost while the other side is still in reset, and
       the link hangs.
     - high
     - Link-ready levels each way (``coh_link_ready``, ``coh_agent_ready``); initial
       credits go only to a side that shows its level high.
     - bench ``test=reset_core`` and ``test=startup`` (agent leaves reset before the
       engine).
   * - S4
     - A snoop merge overwrites another merged line that waits in the write stage.
     - high
     - A snoop merge never loads the write stage. The snoop answers from the
       merged bytes and the grant's normal merge always does the write (the
       pipeline model showed both lines reaching the write stage otherwise).
     - bench ``test=races`` (snoops in consecutive cycles with a merged line
       waiting); pipeline model.
   * - S5
     - "Enabled" means two things after one domain is reset alone.
     - medium
     - Status, ``WINDOW_BASE`` readback and its SLVERR rule follow the running copy.
       An enable bit still set after a ``clk_core`` reset restarts the engine with no
       new write.
     - bench ``test=reset_cfg`` and ``test=reset_core``.

Protocol models
---------------

These faults were found by the Murphi models after the reviews. The chapter
"Protocol models" of the plan gives each trace.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A snoop that meets an outstanding read-back marked the line for a second
       read and left it I, while the agent's directory said S.
     - high
     - Such a snoop was ordered before the read, so it is answered from the
       present state and changes nothing; the grant leaves the line S.
     - message model; bench ``test=races``.
   * - M2
     - Clearing the line records at start-up restarts sequence numbers, and a
       response left from before a link reset matches again.
     - high
     - Start-up reads every line and seeds the records from the headers.
     - message model; bench ``test=reset_core`` and ``test=startup``.
   * - M3
     - An old ``grant_s_data`` from before a link reset answers a new start-up
       read and breaks the single writer.
     - high
     - The agent discards every message that it ordered before a link reset.
     - message model; the bench's agent model.
   * - M4
     - A snoop credit returned at stage 1 lets a stalled answer lose its grant
       data.
     - medium
     - A snoop credit returns when the snoop's answer has been sent; the answer
       queue has one entry per credit.
     - pipeline model (seed ``credit-at-stage1``); bench (every run checks the
       credit against its answer).
   * - M5
     - ``own`` sent when the merged line enters the write stage lets the bypass
       serve a stale body.
     - medium
     - ``own`` leaves only after the merged line is written into the banks.
     - pipeline model.
