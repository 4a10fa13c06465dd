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

Before it, the bench had found four faults in earlier versions of the design,
each against the interface specification: a response line marked for read-back
was never read when its mark met a retiring entry, a fixed-priority picker
starved high line numbers, start-up read only the response lines, and a snoop
credit came back before its answer.

``signoff run --only mutants`` on the same commit caught 25 of 30 mutants over
all modules (85% needed) and passed the control-logic draw. The survivors sit in
the tracker's allocation alternation, its request-line busy check, its retire
on a write-done action, address bit 8 of the register port, and a stage-2 state
update on a line that another event touches in the same cycle. Each needs a
better test, not a design change.
