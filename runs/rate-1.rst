rate-1: sustained rate against tracker size
===========================================

The plan sizes the tracker by its own limit, 138 / ``TRACKER_ENTRIES`` cycles a
line, and the workload figures it quoted at 48 entries came from CI before the
round-robin pickers. We ran the testbench's sustained workload (``+test=workload``)
on the RTL of commit 69507f2 at eight sizes from 35 to 48 entries to see where
that limit stops setting the rate.

The bench instantiates the engine at its default of 36, and sign-off's bench
overrides no parameter. For each size we therefore copied ``rtl/`` and ``tb/``
into the build folder, instantiated ``mailbox_engine #(.TRACKER_ENTRIES(N))``
and set the bench's own ``TRACKER_ENTRIES`` to N. The copy also sums the
tracker's valid entries (``u_line_tracker.entry_valid``) over the steady window
and counts the cycles in which every entry is valid. That probe is not part of
the bench. Each copy was built with sign-off's own Verilator command and run as
sign-off runs it::

   verilator --timing --timescale 1ns/1ps ... --top-module mailbox_engine_tb -o bench
   obj/bench +verilator+seed+1 +test=workload +period_ns=1.176

At 36 entries the copy gives the figures of the unchanged bench under
``signoff run signoff/mailbox_engine.toml --only lock,design,bench -j 2``
(3,108 lines in the 12,000-cycle window, 3.86 cycles a line, 32.9 tags waiting
for grants on average). A line is a request beat taken or a response line sent.

=======  ===============  ==============  ===============  ================
entries  cycles per line  entries in use  tracker full     138 / entries
=======  ===============  ==============  ===============  ================
35       3.96             34.5            62% of cycles    3.94
36       3.86             35.4            57%              3.83
38       3.73             36.8            34%              3.63
40       3.65             37.7            15%              3.45
42       3.63             37.9            2.4%             3.29
44       3.63             38.0            0.1%             3.14
46       3.64             37.9            0                3.00
48       3.64             37.9            0                2.88
=======  ===============  ==============  ===============  ================

Up to 36 entries the rate lies within 1% of the tracker's limit and the tracker
is full in most cycles, so the tracker sets the rate. From 40 entries on the rate
stays between 3.63 and 3.65 cycles a line, and about 38 entries are in use
whatever the size. The transport always had a beat waiting, and the beat waited
for ``rx_tready`` in 86% of the window's cycles at every size. So from 40 entries
the receive side sets the rate, not the tracker. At 38 entries both limit it.
With 37.9 entries in use at 3.64 cycles a line, each entry is busy for about
138 cycles, which agrees with the plan's count of 128 + 10.

Before the round-robin pickers the figures were 3.97, 3.88 and 3.63 cycles a
line at 35, 36 and 48 entries (run tracker-size and CI at commit 1b7a287).

Not checked: each size ran with one seed and the bench's 128-cycle round trip,
and only the workload ran at sizes other than 36, so the other eleven bench runs
were not tried there. The cause inside the receive side (the request path's
steps or its hand-off to the line buffer) was not measured.
