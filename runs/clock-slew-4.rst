clock-slew-4: every clock net, repeaters inside the tree and a buffer at the clock pin, a trial at global route
===============================================================================================================

The third attempt at the clock pins inside the tree (design review,
section Release 1.1 work, case R13). Run clock-slew-3 showed that splitting
a net inside the tree carries the miss up to the net above it.

Change (``runs/clock-slew-4.patch``, against 10be215, which includes
clock-slew-2's and clock-slew-3's changes): a net inside the tree whose
slew is in the wire is no longer split but repeated. The driver stays and
keeps the nearer half of the loads, and a repeater of the driver's kind,
on the same net halfway to the farther half, drives that half, so the net
above gains no load. Leaves are still split, and the ``clk_core`` pin
still gets a ``BUFx24`` 2 um inside the core.

Run: a copy of layout-15's build folder in a clone with the patch, ``make
global-route THREADS=8``, 04:30:36 to 04:46:15, from layout-15's
``4_cts.odb``; ``make power-estimate THREADS=8`` on its ``5_1_grt.odb``.
Hold cells are counted as instances named ``hold*`` in ``5_1_1_grt_setup.odb``
and ``5_1_2_grt_hold.odb``.

=======================================  ==========  ============  ============  ============
at global route                          layout-15   clock-slew-2  clock-slew-3  clock-slew-4
=======================================  ==========  ============  ============  ============
clock nets over 47 ps at SS, after       --          17            8             2
worst clock input pin at SS, after (ps)  --          156.0         158.5         123.5
drivers made stronger, nets split or     18, 1       172, 1        141, 30       141, 22
repeated
clock nets                               2,862       2,863         2,893         2,885
hold cells added at global route         1,126       966           1,402         1,840
FF hold before the global-route repair   -6.90       -6.95         -11.91        -29.66
FF hold after it (ps)                    +11.11      +10.58        +12.53        +7.62
setup at SS after global route (ps)      +5.26       +7.20         +4.47         +5.56
clock network, estimate (mW)             3.85        4.01          4.17          4.10
outside the macros, estimate (mW)        10.61       10.76         10.94         10.88
=======================================  ==========  ============  ============  ============

The passes converge: 90, 53, 22, 6 and 2 nets over 47 ps at SS. The two
left are the ``clk_core`` pin's own net to its new buffer (49.5 ps) and
the connection table's high bank clock net (123.5 ps), which a ``BUFx2``
of the bank delay step (``u_macro_clock_delay8863``, outside the ladder)
drives into the macro's clock pin; that is the bank clock pin that read
79.6 ps at TT on layout-15.

The cost is in hold. A repeater adds its delay to the farther half of a
net's loads, so the registers below it arrive later than their
neighbours: FF hold before global route's repair fell from -6.90 to
-29.66 ps, the repair found 1,371 endpoints to mend, stopped at its buffer
limit with RSZ-0064 ("Unable to repair all hold checks within margin") and
+7.62 ps, and added 1,840 hold cells against 1,126. The clock network's
estimate rose by 0.25 mW and power outside the macros by 0.27 mW.

Judgement: the slew inside the tree can be mended at global route, but not
this way without giving back hold cells and power, two aims of the
release that are already missed. Not taken to detailed routing, not
kept. A repeater that keeps the halves of a net balanced would have to
delay the nearer half as well, or the tree builder would have to build
the trunk with shorter wires and its root at the pin.
