Design review
=============

Before design work, the plan was checked against the requirements by
working concrete cases through it. A second set of cases came later from a
reading of the plan. Each row gives the failing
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

Layout run layout-3
-------------------

These cases come from a reading of run layout-3, the first ``make signoff`` from
a clean checkout. Each is covered by a run or a test named in its row.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Hold buffers are a quarter of the layout: the tree stage inserted 8,484
       functional and 9,926 shift-mode hold buffers (18,410 of 74,382 cells).
       The dont_use list bars the kit's delay cells, and the chains are
       stitched by location before the tree, so neighbours in a chain hang on
       different gate branches (``u_request_path.client_word[29]`` to
       ``u_line_buffer.stage_data[68]/SI``, -111 ps at SS in shift mode, run
       layout-2).
     - medium
     - The chains are reordered on the built tree by gate and leaf within their
       bands, with a lockup latch where a chain must step to a later branch;
       shift-mode hold repair may use the delay cells. Gate subtrees that
       arrive early get clock buffers ahead of their gates.
     - run hold-1 (tree stage on layout-3's placement: 6,895 hold cells against 18,410, 325 in shift mode); ``tests/scan_shift.sh`` through the latches; runs layout-4 (9,589 hold cells at the tree stage) and layout-5 (the gate balance).
   * - L2
     - Setup at SS on the coherent port's inputs, -35.6 ps in sign-off. The 20
       worst paths are each ``coh_rsp_data`` pin, six to eight BUFx2 hold
       buffers, the input buffer and ``response_port_data`` (RVT), captured
       50 to 58 ps before the reference register. On the routed layout those
       paths have +71 ps of hold slack at FF: the tree stage repaired them on
       placement parasitics, where each buffer gave about 10 ps at FF against
       15 ps routed.
     - high
     - Every stage after the tree reads the SDC after its parasitics, so the
       setup ECO sees what sign-off sees (+0.455 ps after 123 swaps on
       layout-3's layout). The pins are placed again on the final global
       placement (port nets 21,851 to 19,000 um, port-input slack unchanged
       at global placement).
     - run hold-1 (the path reading); run layout-4.
   * - L3
     - Clock slew at TT: 4 of 14,911 clock pins over 60 ps (69.6 ps). Leaves are
       sized on placement parasitics, which read 52 ps on the slowest leaf,
       and nothing repairs clock nets after the tree.
     - medium
     - At global route every leaf is held to 47 ps at SS (60 ps over the worst
       routed-to-global-route ratio of 1.27), by a stronger driver or, where
       the wire dominates, a split leaf.
     - run clock-slew-1 (no pin over 54 ps at TT on global-route parasitics); run layout-4.
   * - L4
     - Shift-mode hold after routing: 6 SI pins to -7.3 ps at FF, which the
       functional hold ECO did not see.
     - medium
     - The hold ECO reads the functional constraints with the SI pins timed,
       which gave exactly the shift constraints' slack on layout-3, so one
       session and one routing round serve both modes.
     - ``flow/eco_hold.sdc`` on layout-3's routed layout (plan, chapter Implementation); run layout-4.
   * - L5
     - ``make signoff`` took 6 h 50 min; detailed routing 2 h 27 min and the
       hold ECO's routing 1 h 26 min for 44 buffers.
     - medium
     - Fewer cells (L1), one hold ECO round (L4), and the own layout checks run
       beside the sign-off command. Routing only the changed nets was tried
       and left 7 markers that the router could not clear. Since layout-7
       nothing is routed after detailed routing (L8, L9).
     - run eco-route-1; the stage times of run layout-4; run layout-7 (its
       stages, each counted once, about 2 h 20 min on 14 threads, detailed
       routing 1 h 7 min; not yet one uninterrupted run).
   * - L6
     - The read-back and transmit pickers take the lowest marked line, so under
       overload a high line waited 10,241 cycles (run tracker-size).
     - high
     - Round-robin pickers; the interface specification states the bound of
       127 other picks.
     - bench ``test=responses`` and every other run (fairness assertion, seen
       to fail on the old pickers); run bench-2.
   * - L7
     - The grant bypass added for timing was not in the pipeline model.
     - medium
     - The model has the tracker's apply register and the bypass.
     - pipeline model (3,944,510 states, two new seeds); bench ``test=races``;
       run model-2.

Layout run layout-5 and the hand-off views
------------------------------------------

These cases come from run layout-5, the first run through detailed routing
with the reordered chains, the gate balance and the clock-leaf step, and from
the hand-off check on run layout-3's views.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L8
     - Hold at FF after routing: 204 endpoints, worst -16.36 ps at the write
       data of line-buffer bank 2. Placement parasitics put the launching
       registers' large gated subtrees 27 ps later than routed and the bank
       clocks 16 ps later, so the banks end 23 ps after their registers
       instead of 11.5 ps, against a 50 ps hold time. The clock-leaf step at
       global route also moves clocks after the tree stage's hold repair at FF,
       and the global-route stage repairs hold at SS alone.
     - medium
     - Hold is repaired at FF on global-route parasitics after the clock-leaf
       step and the SS repairs, in a session of its own with the SI pins
       timed, to 15 ps at the registers and 22 ps at the macros (a hold
       uncertainty at the macro clock pins, which replaces the clock's 8 ps),
       and setup is repaired at SS once more after it (``flow/grt_hold.tcl``).
       The margins come from layout-6's routed less global-route slack.
     - run layout-5 (the slack of every endpoint at FF on global-route and
       routed parasitics; a tree-stage trial of the bank margin, 8,683 hold
       buffers against 7,743); run layout-7: 1,449 buffers at global route,
       then 5 endpoints under 4 ps and one under 0 ps once routed (-9.90 ps
       at the line-record bank's ``addr_in[3]``), against 182 and 73 in
       layout-6.
   * - L9
     - The hold ECO's routing stopped after 25 minutes with DRT-1231 on a scan
       enable pin, and the second round, run in the same session, began from
       the stopped round's wiring (1,680 markers after its first iteration
       against 780) and did not converge (784 after iteration 4).
     - medium
     - A stopped round ends the session, and the make rule starts the stage
       again from the routed database in a new session with the named pins'
       nets cleared (dfbe19a). New cells keep a free site on each side, which
       did not prevent the stop in layout-6: no new cell was near that pin.
       The new session cleared the inherited markers, but round 2 stopped on
       DRT-1231 at another scan pin in its third iteration. The cause of the
       lost access points is not found, so the flow now avoids the routing:
       hold is repaired at FF at global route (L8), and the hold ECO first
       gives the cells of each failing path their RVT twins where setup at
       SS keeps 5 ps, which routes nothing (``flow/eco_hold_swap.tcl``);
       buffers are added only for what is still under 0.2 ps.
     - runs layout-5 and layout-6 (round 2 in a new session: 888 and 529
       markers after iterations 0 and 1, then DRT-1231); run layout-7 (the
       buffer ECO's round 1 stopped on DRT-1231 at a data pin; five swaps
       took the one miss from -9.90 ps to 0.42 ps or more, setup at SS
       unchanged at +2.17 ps, nothing routed).
   * - L10
     - The timing views carried no derate: ``write_timing_model`` leaves
       ``set_timing_derate`` out of every arc, and the SS view was up to
       33.8 ps more optimistic than the netlist at the ``clk_core`` inputs.
     - high
     - ``flow/views.tcl`` measures each port's shift with and without the
       derates in the corner's session, and ``flow/view_derates.tcl`` adds it
       to the port's arcs.
     - ``make handoff-check`` on layout-3's views (worst optimism 0.0005 ps
       at SS for setup and 0.001 ps at FF for hold); its self-test cases
       ``lib_setup_early`` and ``lib_hold_short``.
   * - L11
     - In shift mode OpenSTA passes no clock through the kit's clock gate with
       ``SE`` held at 1 (19,118 unconstrained endpoints), because a true
       condition on one of its falling arcs turns the unconditional arc off.
     - medium
     - The hand-off check reads the kit's sequential libraries from run-time
       copies without that condition, as sign-off reads them, and the
       integration notes tell an integrator to do the same.
     - ``make handoff-check`` on layout-3's views (shift ``check_setup``
       clean at every corner); self-test cases ``kit_liberty`` and
       ``altered_liberty``.

Layout run layout-7
-------------------

This case comes from the first global route of run layout-7.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L12
     - The clock-leaf step at global route split a net of the tree above the
       leaves, which carried two registers (a lockup latch and a flop) beside
       nine leaf buffers, and moved its driver to the middle of the registers
       alone, 50 um from the leaf buffers: 265 ps of slew and 88 ps of wire
       delay at their inputs at FF on global-route parasitics, and the
       registers behind them up to 120 ps after their launching registers (hold -59.9 ps at FF, 2,292 hold
       buffers). 12 of the step's 37 splits were of nets with loads other
       than registers.
     - high
     - A split divides all of a net's loads, so each driver sits among its
       own loads (a9dd0e1).
     - run layout-7: the same tree after the fix, hold -16.49 ps at FF at
       global route and 1,449 hold buffers, no leaf over 47 ps at SS.
   * - L13
     - The block's SDC times an output against the reference register's late
       clock arrival and takes no reconvergence credit back, so each output
       keeps the whole 5% spread of that register's insertion (58 ps at SS).
       A top whose capturing register hangs on its own tree gets the early
       arrival: on layout-7's views ``make handoff-check`` failed
       ``coh_snprsp_data[137]`` by 0.7 ps in the SS view, which had +57.3 ps
       in the netlist and in sign-off.
     - medium
     - The setup ECO times every output with the spread taken off and gives
       the single-load cells of a path under 5 ps their faster twins, which
       routes nothing (ef2e33a).
     - run layout-10: 3 swaps, that port +42.4 ps in the SS view, worst
       output +22.2 ps; ``make handoff-check`` passes; sign-off passes.

Bench probes of the response path
---------------------------------

These cases come from probes of the bench after the round-robin pickers: a
count of other picks at the ports while a line waits, and a count of the
cycles that grant data spends in a response slot.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The line buffer always drained response slot 0 first, and slot 0
       refilled about five cycles after each release. Under a steady stream
       of ``grant_s_data`` a line in slot 1 waited as long as the stream
       lasted: 942 cycles in a 5,000-cycle flood of ``snoop_invalidate``,
       and over 6,000 cycles in a longer one, so the read-back picker's bound
       of 127 other picks had no bound in time.
     - high
     - The older of two slots with the same kind of line drains first, with
       both selects registered from the slots' next state (commit 2bb10e4,
       an RTL change after freeze named in the interface specification,
       section Response slots).
     - ``test=flood`` and ``test=responses``, which fail on the frozen slots
       with "line 131 waits behind 164 other read-backs" (run slots-1).
   * - B2
     - The bench checks the transmit picker per other core (at most two
       lines each while a line waits) and only reports the total. Its window
       opens at the line's ``grant_s_data``, before the line can be a
       candidate, so a total of 127 plus the four lines of the transmit path
       could be exceeded by a design that meets the specification. Before
       B1's fix a line became a candidate up to 295 cycles after its grant
       (``test=mixed``, seed 7, 52 other lines sent meanwhile). The worst
       total seen at the ports was 128 other lines (``test=backpressure``).
     - low
     - Open. With B1's fix the specification bounds the time from grant to
       check (section Response slots), which a total check at the ports
       could now allow for.
     - A probe of the bench on the frozen slots (worst totals per test); no
       committed check.
   * - B3
     - The read-back total (127 plus ``TRACKER_ENTRIES`` other read-backs)
       is asserted but never approached: a read-back picker that serves
       cores in two-turn batches, which breaks the specification, passed all
       12 runs with at most 106 of 163. No run keeps nearly every response
       line marked at once.
     - low
     - Open. A run that marks almost every response line together would
       stress it.
     - A probe with the batch picker in a scratch copy of the RTL, before
       B1's fix; no committed check.

Release 1.1 work
----------------

These cases come from the records of release 1.0 read as a production block:
its repeatability, its clock tree, its hold cells and its hand-off inputs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At 14 threads the flow made three layouts in five runs from the same
       inputs. ``optimize_mirroring`` gave three different placements of one
       database when it ran in the session of the repairs, and the same one
       every time in a session that read the database first.
     - high
     - The placement and tree stages legalize in a session of their own
       (1e272b2).
     - run repeat-1: two runs from empty folders wrote the same 14 stage
       files through global route.
   * - R2
     - Synthesis gave each enable one clock gate, and gates of 500 to 577
       registers spanned the die. The tree builder built a die-wide tree
       below each gate and padded the free registers with 13 delay buffers,
       so the port registers sat at 438.7 ps at SS (37% of the period), and
       each input needed 10% of that in OCV as hold delay.
     - high
     - Gates are copied to groups of 16 registers that each copy drives
       itself, and the tree builder buffers only ``clk_core`` and the
       divided clock (371491e, 7bfd5b4).
     - run layout-12: ``clk_core`` at 288.3 ps at SS in sign-off, port skew
       31.1 ps, sign-off passes.
   * - R3
     - The new tree puts every tree buffer above a gate, where it never
       stops, and its balance buffers were ``BUFx12f`` driving one pin: the
       clock network took 8.10 mW against 4.69 mW, 37.21 mW in all.
     - high
     - Balance buffers became ``BUFx4f`` after layout-12 (6682609), which
       alone did not recover it. Then gates are copied to groups of 64
       within 50 um, each gate with more than 4 registers gets a subtree
       that stops with it, leaves are ``BUFx4f`` without dummy loads and
       balance buffers ``BUFx2`` (9e61d91).
     - run layout-12 (sign-off power by instance); run tree-4: the tree
       stage's estimate outside the macros from 14.71 to 10.73 mW
       (release 1.0 11.71); run layout-14: clock network 3.84 mW,
       10.66 mW outside the SRAMs in sign-off (11.58), 8.0% lower where
       the aim is 10%.
   * - R4
     - Gate copies driving 16 registers as ``ICGx5`` read up to 80.8 ps at
       SS at global route, and the clock-leaf step left them alone.
     - medium
     - Gates step up to ``ICGx8DC``, at the tree stage above 35 ps and at
       global route (6682609).
     - run tree-2, trial t5: no leaf over 47 ps at SS at global route.
   * - R5
     - The divider's gate is a sink of the main tree with a tree of its own
       below it, so ``clk_cfg`` arrived 105 to 117 ps after ``clk_core``, and
       shift mode needed hold cells into the register file.
     - medium
     - The divider's gate moves to the tree net that brings its registers
       to ``clk_core``'s mean (6682609).
     - run tree-2, trial t4: ``clk_cfg`` from 410.5 to 327.4 ps at SS,
       func hold cells of the tree stage from 4,912 to 3,878; run
       layout-13: ``clk_cfg`` at 320.4 ps in sign-off; run layout-15 (the
       third tree): the 98 port registers at 322.4 ps, 8 ps after
       ``clk_core``'s, but the 228 registers behind the register file's
       gates, which now have subtrees, bring sign-off's mean of all 306 to
       374.8 ps (open).
   * - R6
     - Hold cells: 8,379 func and 551 shift in release 1.0, four a path on
       the coherent and stream inputs.
     - medium
     - Lower insertion, banks clocked 40 ps before their capture registers,
       and the tree changes above.
     - run layout-12: 6,283 func and 977 shift; run layout-13: 5,247 and
       864; runs layout-14 and layout-15 (third tree, release 1.1): 5,415
       and 661. The aim of 4,000 func cells is missed; the hold margins are
       still layout-6's (case R12 below).
   * - R7
     - The hand-off SDC had ideal input edges, where sign-off has a BUFx4
       driver, and ``scan_in[5]`` missed hold at FF by 0.67 ps (func) and
       3.80 ps (shift) on the netlist with it.
     - medium
     - The delivered SDC carries the block's drivers, written from the
       same constraints; the views stay without (e30dcb2).
     - run handoff-2 and ``make handoff-check`` on layout-10's files.
   * - R8
     - The buffer hold ECO stopped on DRT-1231 in layouts 5, 6 and 7.
     - low
     - Open, cause not found. Layout-12 needed no hold repair after routing,
       and layout-13's 7 buffers routed clean in one round.
     - run layout-13.
   * - R9
     - Gate nets with brackets in their names, passed to the tree builder
       as a Tcl list, stopped it with CTS-0056, because the list braces
       them and the names are split at spaces.
     - low
     - ``flow/cts.tcl`` joins the names into one string (9e61d91).
     - run tree-4, trials p3a to p3e after the fix; run layout-14.
   * - R10
     - Power could be judged only by sign-off after routing. Left to
       propagation, pins behind a new buffer behind a gate took the
       ungated clock's activity, which put a trial's flops 0.8 mW high.
     - medium
     - ``make power-estimate`` (``flow/power_estimate.tcl``) applies an
       earlier sign-off run's activities by name and gives the clock
       network each gate's own activity behind it (9e61d91).
     - run tree-4: 14.89 mW against sign-off's 14.92 mW on layout-13's
       final database; it stops on an activity file that is not one
       (checked with a file of one line).
   * - R11
     - With a subtree under each gate, the tree builder gave 902 clock
       nets a double-spacing rule (16 in layout-13), and detailed routing
       took about six times as long on a global route of the same
       congestion (2 h 9 min against about 21 min of iterations).
     - medium
     - Open: keep the rule on the trunk only, or build the subtrees with
       ``-apply_ndr none``, and compare at detailed routing.
     - run layout-14 (counts from ``5_1_grt.odb``); run layout-15 repeated
       it (2 h 2 min of iterations, the same markers in each).
   * - R12
     - The hold margins of global route (15 ps at the registers, 22 ps
       at the macros) come from layout-6's routed-less-estimated slack on
       release 1.0's tree, and the tree stage repairs to 12 ps; neither
       was measured on the new tree. On release 1.1
       the routed layout ends at +2.25 ps (func) and +1.83 ps (shift) at
       FF with no ECO repair, and the func hold cells still number 5,415.
     - medium
     - Open. ``make hold-delta`` (``flow/hold_delta.tcl``) measures the
       routed-less-global-route hold slack pin by pin: on layout-15 no pin
       under 20 ps at global route lost more than 7.29 ps once routed, and
       no macro pin under 40 ps more than 9.02 ps, so the global-route
       margins are larger than this tree needs. The tree stage's margin
       on placement parasitics is not yet measured, and no margin has
       been changed, which needs a layout run.
     - run layout-15 (``make tree-breakdown``: hold cells by endpoint
       class and stage; ``make hold-delta``).
   * - R13
     - The clock-leaf step judges only nets with registers on them. On
       release 1.1, 68 clock input pins inside the tree read more than
       60 ps at TT (40 buffer inputs, 27 gate clock pins, one bank clock
       pin), the worst 97.5 ps at the register file's table-data gates and
       96.5 ps at the root buffer's input at the end of the west-edge pin's
       wire; sign-off checks only the register clock pins (35.1 ps).
     - medium
     - Open. A first attempt judged every clock net in the clock-slew
       step at global route: 90 to 17 nets over 47 ps at SS, but the
       root's port net (156 ps) and wire-bound trunk nets stay, and the
       clock network's estimate rose by 0.16 mW, so it was not kept. A
       second added a buffer at the pin and split nets inside the tree:
       the splits carried the miss up the trunk and back to the port's
       net (158.5 ps), with 1,402 hold buffers and 4.17 mW, not kept. A
       third repeated nets inside the tree and left 2 nets over 47 ps at
       SS, but the repeaters delay half of each net's loads: FF hold
       -29.66 ps before repair and 1,840 hold cells at global route
       against 1,126, not kept. The tree builder would have to build the
       trunk with shorter wires and its root at the pin.
     - run layout-15 (``make tree-breakdown`` at SS and TT; the count of
       pins from a probe of the same database, not committed); runs
       clock-slew-2, clock-slew-3 and clock-slew-4.

Release 1.2 work
----------------

These cases come from reading release 1.1 as a block that must take late
fixes in metal alone: spare cells, a metal-only ECO stage, a base that
rebuilds to the file, and the hold margins that the release 1.1 records
measured but did not change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The block had no spare cells, so any fix after the base layers are
       frozen would need new masks for every layer.
     - high
     - Spare clusters after global placement (``flow/spares.tcl``; plan,
       section Spare cells): a base mix of 14 cells in every cluster and
       an extra 7 where the tracker, parser and correlator, register file
       and credit counters sit; sites on a 24 um grid, with more until
       every cell is within 17 um.
     - ``make check-spares`` on every stage's newest database and in CI,
       with its own test (ten clusters deleted, must fail); on layout-15's
       final layout, which has no spares, it fails. Run layout-16.
   * - S2
     - ``global_connect`` skips a cell with ``dont_touch``
       (ODB-0383), so spares protected at creation had no supply pins
       connected. Seen in the first CI-flow trial of the spares.
     - high
     - The spare script connects supplies before it sets ``dont_touch``.
     - the placement gate's supply check (``flow/gate.tcl``) in CI.
   * - S3
     - A spare flop with its D pin tied is an unconstrained endpoint, which
       the placement gate and sign-off's constraint check refuse (82 pins
       in the first CI-flow trial).
     - high
     - Each spare flop holds its state through its own ``INVx1`` from QN
       to D, a timed path that never switches. A fix cuts D from the loop.
     - ``signoff run --early`` and the placement gate in CI; sign-off of
       layout-16 (constrained).
   * - S4
     - A spare flop with ``dont_touch`` stops the tree builder (ODB-0370),
       and an unprotected one is a sink that the tree builder clusters and
       buffers like any register.
     - medium
     - The flops leave ``clk_core`` before the tree and join their nearest
       register's clock net after it (``flow/spare_clocks.tcl``), and only
       then get ``dont_touch``. Layout-16: 15 of 83 on free-running
       leaves, 68 behind a gate, the farthest register 6.2 um away.
     - ``make check-spares`` (a flop without a clock or ``dont_touch``
       fails it); run layout-16.
   * - S5
     - Three of the 59 clusters came out spread by legalization: two whose
       site lies on the core's bottom edge, where the script's lowest row
       falls below the core (26 x 14 um and 5 x 14 um), and one in a full
       pin channel of the bank row (18 x 15 um). Their cells still lie
       within the 20 um aim of every cell they serve.
     - low
     - Open: keep a cluster's rows inside the core and move a site out of
       a channel that has no room.
     - run layout-16 (the cluster boxes of ``5_1_grt.odb``).
   * - R12
     - See release 1.1 work. The tree stage's hold margin was never
       measured and brought 4,289 of the 5,415 func hold cells.
     - medium
     - ``make hold-delta`` times the tree stage too. On layout-15 the tree
       stage's estimate is right at the median and spread by about 12 ps;
       global route loses at most 9.38 ps once routed for pins under
       25 ps. Margins went from 12 and 15 ps (22 at the macros, 42 at
       ``command_read_data``) to 4 and 10 ps (fff389a). Three trials left
       4,280, 4,173 and 4,047 func hold cells: at a 0 ps tree margin the
       built tree's own misses still take 2,631.
     - run hold-2; run layout-16.
   * - R14
     - With the 10 ps margin, layout-16's routed layout had 29 FF hold
       misses (-5.67 ps, SI pins but one). Each had missed already on a
       fresh global route of the hold step's own output (-3.41 ps at
       worst), although the step reported +6.01 ps after its repair, on
       its incremental route of the new buffers. Layout-15's 15 ps hid the
       gap. The buffer ECO that followed stopped on DRT-1231 (case R8).
     - high
     - A second hold session at global route starts from a fresh global
       route of the first one's database and repairs what it finds under
       the margin (ce19599). On layout-17 it found 187 endpoints under
       10 ps (-2.61 ps at worst) and added 185 cells, and the routed layout
       held +1.32 ps at FF with no buffer ECO.
     - run layout-16 (``make hold-delta`` on its databases); run layout-17
       (sign-off hold at FF).
   * - R8
     - See release 1.1 work. The hold ECO's buffer step routed for the
       first time since layout-7 and stopped on DRT-1231 in all three
       rounds, on a scan flop's SE, SI and D pins. None of the 29 new
       buffers stands next to those flops (1.9 um and three rows, 14 um,
       and over 20 um away), so a new cell against a neighbour's pin, the
       old suspect, does not explain it. The metal-only stage adds no
       cell, and pin access found a point on every pin of the placed
       database with spares, but its routing has not run on a routed base.
     - high
     - Open: the cause is not found. The metal-only stage, which adds no
       cell, stopped on the same three pins in the same order on
       layout-16's routed layout (run eco-metal-1), so the stops come from
       routing that layout again, not from new cells. Clearing each named
       pin's net for another round does not end them. Layout-17 needed no
       buffer ECO (case R14), but the metal-only rehearsal on its final
       layout stopped the same way (run eco-metal-2: 1,529 and 1,478
       router violations after two passes, then DRT-1231 on three untouched
       scan-flop pins). Next: find what the router sees on a routed layout
       read back, before any change.
     - run layout-16 (a replay of the ECO's placement in a session of
       our own gave the same buffers); runs eco-metal-1 and eco-metal-2.
   * - R11
     - See release 1.1 work.
     - medium
     - Not tried in this work: it needs detailed routing runs to compare,
       and layout-16 routed in 1 h 58 min with the same rule.
     - run layout-16.
   * - R15
     - A base that rebuilds to the file needs two runs at the release
       commit that agree by MD5 at every stage, ``6_final.gds`` included.
       Only the stages through global route were shown (run repeat-1).
     - medium
     - Open for the GDS. Release 1.2's flow, run twice from an empty build
       folder at 14 threads (layouts 17 and 18), wrote every stage file
       through ``6_final.odb`` with the same MD5. The two ``6_final.gds``
       differ, because the GDS headers carry the time of writing.
     - runs layout-16, layout-17 and layout-18 (MD5 tables).

Verification from the documents
-------------------------------

These cases come from checking release 1.1's RTL at the ports against the
Mailbox engine interface alone, on the default build (36 entries) and a
48-entry build. Each was repaired in commit 69507f2, and each test below
fails on the RTL of 2bb10e4 and passes on the repair. The outline case
followed from the repair. Cases V6 and V7 are holes in the testbench and
not faults of the RTL: a one-line change of the RTL that every bench run
passed, which the new test catches (run bench-4).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A connection write or invalidate presented 6 to 14 cycles before a
       request beat on its connection was answered OKAY while the beat was
       stamped from the old entry. The command's check saw the bound core
       not pending, because a beat sets its core pending about four cycles
       after its lookup, and a lookup in the check cycle read the entry
       that the write then replaced. After an invalidate the core's answer
       was dropped and the core stayed pending; after a rebind it left with
       the new client's connection.
     - high
     - The command is refused while a beat on its connection is between its
       lookup and its stamp (``command_port``), and the check cycle keeps
       lookups off the connection table until the write
       (``connection_table``). The check and the write stay in one
       ``clk_cfg`` cycle, so a command cut by ``rst_cfg_n`` still completes
       or has no effect.
     - ``table_race`` (in the ``races`` run): a rebind and an invalidate,
       each against a beat offered from 4 cycles before to 20 after the
       command, with the outcome held to one order; the model lets the two
       go in either order.
   * - V2
     - Both round-robin pickers set their start to 0 in every cycle in which
       no candidate lay at or above it, so the last pick was lost before the
       next pick. After core 90, with 100, 40 and 5 marked, the read-back
       picker read 5, 40, 100 (100, 5, 40 is due), and the transmit picker
       did the same. The bound of 127 other picks still held.
     - medium
     - The start moves only on a pick, and a second search from core 0 is
       used only when none lies at or above the start (plan, section
       Pickers). 888 cells and 78.66 um2 after synthesis (run wrap-1).
     - ``readback_order`` and ``transmit_order`` (in the ``responses`` run),
       six and four directed cases; the model checks both pickers' order in
       every run.
   * - V3
     - A hold limit lowered below the cycles a beat had already been held,
       by a write or by ``rst_cfg_n``, was never reached: the held count was
       compared for equality and wrapped at 65,536 first, so the receive
       stream stayed blocked for about 65,000 cycles.
     - medium
     - The beat is dropped once its held cycles are at or above the limit
       (``request_path``).
     - ``hold_limit_change`` (in the ``errors`` run): both cases must drop
       within 48 cycles, with ``HOLD_DROPS``, ``HOLD_FLAG`` and
       ``HOLD_CYCLES`` checked.
   * - V4
     - A record read (code 6) loaded all 16 bytes of ``TABLE_DATA`` from a
       result whose upper 12 were zero, so ``TABLE_DATA1`` to ``3`` read 0
       and a following connection write stored a zero client word.
     - medium
     - A record read loads ``TABLE_DATA0`` alone (``register_file``).
     - ``record_read`` (in the ``errors`` run), which also checks the client
       word of a later request's header.
   * - V5
     - The repaired RTL has 7,694.0 um2 of cells. Sized for 53.00%, its core
       needed one more row pair, and the die came to 29,926 um2, over the
       locked 29,850 um2 (CI dry run at ce19599).
     - high
     - The flow keeps the outline fixed at RTL freeze and stops if the cells
       would fill it over 54% (plan, section Floorplan). The repaired RTL
       fills it to 53.17%.
     - ``make check-floorplan`` in CI; sign-off's die goals. The flow's stop
       was seen with a limit of 53%.
   * - V6
     - No run held a beat before ``rst_core_n``, so ``HOLD_CYCLES`` was 0 at
       every core reset that the bench applied, and a counter that kept its
       count through the reset passed every run.
     - low
     - None in the RTL, which clears every counter. The testbench makes every
       counter non-zero before a core reset, with a beat held as the pin
       falls.
     - ``counters_reset`` (in the ``reset_core`` run): each counter must read
       0 by name during the reset and after the restart.
   * - V7
     - No run cut a table command with ``rst_cfg_n``. A command code register
       reset to 1 (connection write) in place of 0 passed every run. With it,
       a connection command cut in the cycle of its write handshake goes on
       as a write of zeros to connection 0 and sets it valid, against the
       rule that a cut command completes or has no effect.
     - low
     - None in the RTL, whose command code resets to 0, which the core domain
       takes as no command.
     - ``command_reset`` (in the ``reset_cfg`` run): a connection read, write
       and invalidate and a record write, each cut in every ``clk_core``
       cycle from 4 before its write handshake to 20 after it, with
       connection 0 programmed and unprogrammed (200 trials). The table must
       read back as before the command or as the command leaves it.
