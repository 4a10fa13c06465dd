bench-1: first full bench pass and mutants
==========================================

``signoff run signoff/mailbox_engine.toml --only lock,design,bench`` on commit
8344dbf passed all ten runs (69 s for the bench check, 5.5 s of simulation).

========================  ======
figure                    value
========================  ======
cycles per line           3.22
worst snoop latency       4
start-up cycles           837
========================  ======

Before it, the bench had found three faults in earlier versions of the design,
each against the interface specification: a response line marked for read-back
was never read when its mark met a retiring entry, start-up read only the
response lines, and a snoop credit came back before its answer. It also saw a
read-back wait about 9,400 cycles under load, past the bench's bound of 6,000.
The later RTL passes that run, but its read-back and transmit pickers still take
the lowest marked line, so a bound on the wait is not proved. This stays open as
a weakness.

``signoff run --only mutants`` on the same commit caught 25 of 30 mutants over
all modules (85% needed) and passed the control-logic draw. The survivors sit in
the tracker's allocation alternation, its request-line busy check, its retire
on a write-done action, address bit 8 of the register port, and a stage-2 state
update on a line that another event touches in the same cycle. Each needs a
better test, not a design change.
