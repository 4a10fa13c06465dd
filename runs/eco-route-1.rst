eco-route-1: routing a hold ECO only where it changed
=====================================================

In run layout-3 the hold ECO added 44 buffers (88 nets to route again) on a
routed layout of 78,466 instances, and its detailed routing took 1 h 26 min
at 14 threads. Only those 88 nets had lost their wires, yet the router read
every net and its guides back (75,808 nets, 763,599 guides), redid pin access
for every instance (5 min), and then visited every tile of the die in each
pass::

   [INFO DRT-0199]   Number of violations = 648.
   [INFO DRT-0267] cpu time = 05:16:08, elapsed time = 00:26:10, memory = 26487.34 (MB), peak = 30076.19 (MB)

Comparing the nets of ``5_route.odb`` and ``5_3_1_eco_hold.odb`` through
``write_def``, 75,248 nets were unchanged, 518 changed and 44 were new, so
about 474 untouched neighbours were routed again.

We recreated that ECO on a copy of layout-3's ``5_route.odb`` (``flow/eco.tcl``
cut before routing: the same 44 buffers and 88 nets in 2 min 13 s) and tried
to hold the rest of the wiring. Every routed net with no shape within 0.5 um of
a new cell was made special for the routing, its wire copied into special
boxes and its guides cleared, or the router stops with DRT-0218. That left
1,191 nets near the buffers to the router, at 8 threads.

==========================  ==========================  ========================
figure                      layout-3 ECO (14 threads)   held wiring (8 threads)
==========================  ==========================  ========================
nets the router sees        75,808                      1,428 and 74,382 special
guides read                 763,599                     22,425
pin access                  5 min 9 s                   7 min 51 s
iteration 0                 26 min 10 s, 648 markers    9 min 26 s, 409 markers
iteration 1                 25 min 25 s, 460 markers    9 min 12 s, 322 markers
iterations 2 and 3          11 min 48 s, 12 min 15 s    1 min 22 s, 53 s
end                         0 markers, 1 h 26 min       7 markers (6 M2
                                                        end-of-line keep-out, 1
                                                        M2 spacing) from
                                                        iteration 4 to 11,
                                                        stopped at 33 min
peak memory                 32.0 GB                     19.7 GB
==========================  ==========================  ========================

Even with nearly every net special, iterations 0 and 1 still visit every tile.
The seven markers are most likely against held wiring that the router cannot
move, and the held nets were never restored, so whether they come back
unchanged was not checked. ``flow/eco.tcl`` is unchanged. The flow instead
routes one hold ECO round for both modes (``flow/eco_hold.sdc``), which saves
the second round that a shift-mode ECO would need.

Not tried: ``detailed_route -single_step_dr`` with ``drt::step_dr``, which lets
a script choose the passes, and ``-no_pin_access``. A ``check_drc`` on the
untouched ``5_route.odb`` reported 1,012 markers (mostly end-of-line keep-out on
M2 and M3) where the router had ended with none, so it cannot judge such an
ECO either.
