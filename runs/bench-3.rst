bench-3: request beat to own
============================

The rebank note asks for the time from a request beat to its written request
line. The line-buffer write is inside the engine, and the bench looks only at
the ports, so the bench now measures from the edge where the engine takes a
request beat (``rx_tvalid`` and ``rx_tready`` high) to the edge where the
agent takes the ``own`` for that core's request line at the coherent port.
The design sends ``own`` only once the line is written. Every beat carries a
whole line, so there is no first or last beat to choose. A beat that the
engine held, or one queued behind a held beat, is counted but left out,
because its wait is the hold (one such beat, in ``test=errors``).

The bench at b9a07ff ran as ``signoff run signoff/mailbox_engine.toml --only
lock,design,bench -j 2`` (bench 15 of 15 items, 12 of 12 runs passed), and
``tests/rebank/bench_figures.tcl`` read its logs:

====================  ==========  ===========
run                   worst       median
====================  ==========  ===========
workload              49          32
reset_core            50          34
reset_cfg             52          32
backpressure          1,972       32
errors                38          21
responses             54          33
races                 40          18
startup               45          31
protocol              15          15
mixed, seed 7         568         35
tracker               742         41
reset_pulse           23          21
====================  ==========  ===========

The worst, 1,972 cycles, comes from ``test=backpressure``, which withholds
request credits for 2,000 cycles, and the long tails of ``mixed`` and
``tracker`` come from waits for credits as well. The median of the runs'
medians is 32 cycles. The snoop figures were unchanged: 4 cycles in every
run, and 3.86 cycles a line in ``test=workload``.

``bench_figures.tcl`` fails on the logs of the earlier bench, which lack the
new lines, and on a log with the line removed or its value unreadable. The
bench's own failure when no request was measured was not seen to fire.

Outside the project, a bench copy with a probe on the line buffer's write of
a request line found the ``own`` 3 cycles after the write for 8,619 of 8,769
requests (the rest waited for credits in ``backpressure`` and ``mixed``),
which matches the RTL's completion register, request queue and port
register. That probe is not part of the bench, and the note gives the
3 cycles only as a reading of the RTL.
