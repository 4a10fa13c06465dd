bench-2: fairness of the read-back and transmit pickers
=======================================================

Both pickers were lowest-first, so under a sustained overload a high response
line could wait for as long as lower lines went on being read (bench-1 and
tracker-size saw waits of 9,400 and 10,241 cycles). The pickers are now round
robin, and the interface specification (section Order of read-backs and
transmits) states the rule and its bound. The bench's reference model had
excused any wait behind a lower line, and now checks the bound as the
specification gives it at the ports.

For read-backs, a core's wait starts at the later of the answer to its marking
``snoop_invalidate`` and the transmit of its previous forwarded line, and ends
with its own ``read_shared``. Meanwhile no other response line may be read more
than twice, and at most 127 + ``TRACKER_ENTRIES`` (163) other read-backs may
leave. For transmits, the wait runs from the line's ``grant_s_data`` to its beat
on ``tx``, and no other core may send more than two lines in it. The
specification gives no start for the transmit count at the ports, and the
grant comes some cycles before the line can be a candidate, so the total of
other lines is printed but not asserted.

``test=responses`` now loads both pickers. All 128 cores keep the tracker full
for 10,000 cycles, with split and repeated responses, and then ``tx_tready`` is
high one cycle in ten for 5,000 cycles, without split responses so that the low
cores come round quickly. The run fails unless some core waited behind at least
64 other picks in each picker.

The assertion fails on the old pickers
--------------------------------------

We built the bench against scratch copies of the RTL outside the checkout: the
committed lowest-first RTL, and the new RTL with the committed lowest-first
response parser. Both fail ``test=responses`` with the new messages::

   lowest-first, both pickers:
   BENCH FAIL: cycle 8547: read-back picker unfair: line 128 read 3 times
   while line 243 waits since cycle 8096

   lowest-first transmit picker only:
   BENCH FAIL: cycle 19437: transmit picker unfair: core 0 sent 3 lines
   while core 91 waits since cycle 18049

The committed RTL also fails ``reset_core``, ``backpressure``, ``mixed`` and
``tracker`` on the read-back check. A copy of the bench in which the fairness
failures only print gives the waits that the old pickers allow in
``test=responses``. The read-back figures come from the first copy, which
the bench's 6,000-cycle watchdog stopped at cycle 14,144 with four lines
still unread, and the transmit figures from the second.

==============================  ======================  ======================
worst wait in test=responses    lowest-first            round robin
==============================  ======================  ======================
read-back, other read-backs     867 (one line read 16   104
                                times meanwhile)
read-back, cycles               over 6,000 (stopped by  747
                                the bench's watchdog)
transmit, other lines           568 (one core sent 11)  122
transmit, cycles                5,143                   1,179
==============================  ======================  ======================

Across the twelve runs on the round-robin RTL, the worst read-back wait was
120 other read-backs (``mixed``) and the longest 2,012 cycles
(``backpressure``). The worst transmit wait was 128 other lines and 3,492
cycles, also in ``backpressure``, where ``tx_tready`` stalls for long stretches.

Sign-off on the round-robin RTL
-------------------------------

``signoff run signoff/mailbox_engine.toml -j 4 --only lock,design,bench,mutants``
and ``--only coverage``, each with its own output folder, on the working tree
with the round-robin RTL:

=============================  ===========================
figure                         value
=============================  ===========================
bench, runs passed             12 of 12 (66 s for the check)
bench_cycles_per_line          3.86
bench_snoop_latency_cycles     4
bench_startup_cycles           1,075
mutants, all modules           29 of 30 caught
mutants, control logic         20 of 20 caught
line coverage                  100%
branch coverage                100%
=============================  ===========================

The one survivor inverts ``s2_line_select[240]`` in the M bit of the stage-2
state read, so the M bit of line 240 leaks into the state read of every other
line. Line 240 is a response line, which only ``grant_s_data`` can set, and it
is never M, so no input shows the change. Two mutants were set aside by
sign-off's rule (a clock gate's test pin and one address bit of the line
table's macro) and one was proved equivalent.

Not checked: the fairness guard of at least 64 picks in ``test=responses`` was
not itself seen to fail. Before the transmit overload was added, the same run
reached only 62 other lines ahead of a waiting transmit, which that guard would
have failed.
