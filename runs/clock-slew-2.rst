clock-slew-2: the clock-slew step on every clock net, a trial at global route
=============================================================================

Release 1.1 (run layout-15) has 68 clock input pins inside the tree over
60 ps at TT once routed (design review, section Release 1.1 work, case
R13), because ``flow/clock_slew.tcl`` judges only nets with registers on
them. This trial let the step judge every net of the ``clk_core`` network
and stopped at global route, to judge the idea there.

Change (``runs/clock-slew-2.patch``, against 10be215; not on main): the
step walks the clock network from the ``clk_core`` port through the tree's
buffers and gates and takes the worst input pin of each net, register,
buffer, gate or macro clock pin. A net inside the tree steps its driver up
the same ladder; only a net with a register or latch clock pin on it is
split; the port's own net is left alone and reported.

Run: a copy of layout-15's build folder in a clone with the patch, ``make
global-route THREADS=8``, 03:56:05 to 04:07:58. Content stamps redid only
the global-route stage, from layout-15's ``4_cts.odb``. ``make
power-estimate THREADS=4`` on both ``5_1_grt.odb`` with layout-15's
sign-off activities (placement parasitics).

=======================================  ==============  ==============
at global route                          layout-15       trial
=======================================  ==============  ==============
clock nets over 47 ps at SS, before      --              90 of 2,862
clock nets over 47 ps at SS, after       --              17
leaf nets over 47 ps at SS, after        0 of 1,696      not counted
worst clock input pin at SS              --              156.0 ps (the
                                                         root's input,
                                                         port net)
drivers made stronger, leaves split      18, 1           172, 1
hold buffers at global route             1,126           966
setup at SS after global route (ps)      +5.26           +7.20
hold at FF after global route (ps)       +11.11          +10.58
clock network, estimate (mW)             3.85            4.01
outside the macros, estimate (mW)        10.61           10.76
=======================================  ==============  ==============

The step's own summary gives the counts; layout-15's step judged only its
1,696 leaf nets, so its count of all nets after the step was not taken.

The fourth pass still found 19 nets over 47 ps: the port's net to the
root buffer (156.0 ps at SS), seven trunk nets ``clknet_3_*_0_clk_core``
left alone at the top of the ladder with their slew in the wire (125.5 ps
at the worst sink with 32.4 ps at the driver on
``clknet_3_5_0_clk_core``), four nets of ``clk_core_regs``'s tree left
alone the same way (25 to 35 ps at their drivers), the connection table's
high bank clock net (123.5 ps, a driver outside the ladder), and six leaf
nets that stepped up once more. Upsizing
cannot mend a wire-bound net; those need a repeater on the trunk and a
buffer at the west-edge pin, which the tree builder places.

Judgement: not taken to detailed routing. It mends the nets that a
stronger driver can mend (90 to 17 over 47 ps), saves 160 hold buffers,
and costs 0.16 mW in the estimate, which moves power outside the SRAMs
away from its aim, while the worst pins stay where they were. The aim of
no clock pin over 60 ps at TT inside the tree stays missed; this is the
first attempt at it.
