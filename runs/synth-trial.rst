synth-trial: cell count against tracker size
============================================

Before the flow's own synthesis existed, the RTL was synthesized with a short
Yosys script (flat, ``dfflibmap`` and ``abc -D 1176`` to the RVT SS Liberty, the
macros as black boxes) at three tracker sizes, on an RTL version of about 16:50.

=================  ========
TRACKER_ENTRIES    cells
=================  ========
16                 33,694
36                 36,707
48                 39,077
=================  ========

That is about 168 cells an entry, close to the plan's 170. The engine's own cycles
per entry, counted from the RTL, are about 10, so the rate needs at least
ceil(138 / 4) = 35 entries. Every size up to 48 stayed under 50,000 cells, so 48
was chosen as the nearest. The flow's synthesis of the later RTL gave 48,959 cells
(place-1) and 52,708 (place-2) at 48 entries, so the script and the RTL versions
differ by about 10,000 to 13,600 cells, and the choice is to be redone.
