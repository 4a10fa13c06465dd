clock-slew-3: every clock net, with splits inside the tree and a buffer at the clock pin, a trial at global route
=================================================================================================================

The second attempt at the clock pins inside the tree (design review,
section Release 1.1 work, case R13), after run clock-slew-2 left the
root's port net and the wire-bound trunk nets over the target.

Change (``runs/clock-slew-3.patch``, against 10be215, which includes
clock-slew-2's): as clock-slew-2, and besides

* the port's net gets a ``BUFx24`` 2 um inside the core at the
  ``clk_core`` pin, once, which drives all of the net's old loads;
* a net whose slew is in the wire (over three quarters of the target) is
  split whether it is a leaf or not, with the same split as the leaves.

Run: a copy of layout-15's build folder in a clone with the patch, ``make
global-route THREADS=8``, 04:10:59 to 04:25:29, from layout-15's
``4_cts.odb``; ``make power-estimate THREADS=8`` on its ``5_1_grt.odb``.

=======================================  ==========  ============  ============
at global route                          layout-15   clock-slew-2  clock-slew-3
=======================================  ==========  ============  ============
clock nets over 47 ps at SS, after       --          17            8
worst clock input pin at SS, after (ps)  --          156.0         158.5
drivers made stronger, nets split        18, 1       172, 1        141, 30
clock nets                               2,862       2,863         2,893
hold buffers at global route             1,126       966           1,402
FF hold before the global-route repair   -6.90       -6.95         -11.91
setup at SS before its repair (ps)       +1.69       +4.64         -26.33
setup at SS after global route (ps)      +5.26       +7.20         +4.47
clock network, estimate (mW)             3.85        4.01          4.17
outside the macros, estimate (mW)        10.61       10.76         10.94
=======================================  ==========  ============  ============

The buffer at the pin took the port's net from 156.0 to 49.7 ps in the
first pass. In the second pass its own net was split: the split's copy of
the buffer hangs on the port's net and moves to the middle of its half of
the loads, so the port's net was long again (158.5 ps after the third
pass). Each split inside the tree adds a load and a wire to the net above
it, and the passes carried the miss up the trunk to ``clknet_0_clk_core``
and ``clknet_0_clk_core_regs`` (113.2 ps at the fourth pass). The
connection table's high bank clock net (123.7 ps) has a driver outside the
ladder and stayed.

Judgement: worse than clock-slew-2 on every figure but the count of nets
over the target, and it moves hold, setup and power the wrong way. Not
kept. A split suits a leaf, whose loads can be parted; a trunk net wants a
repeater on its wire that keeps its driver where it is, and the
tree builder would have to place its root at the pin. Neither was tried.
