handoff-2: the delivered SDC carries the block's input drivers
===============================================================

Release 1.0's SDC files were written from a copy of ``func.sdc`` and
``shift.sdc`` without ``set_driving_cell``, the same copy that the timing
views need, so every input edge in them was ideal. Sign-off and the flow's
hold repair time the block with a ``BUFx4_ASAP7_75t_R`` on every input.
On the netlist with the delivered SDC, ``scan_in[5]`` therefore missed hold
at FF by 0.67 ps in ``func`` and 3.80 ps in ``shift``, and ``scan_in[7]``
by 1.36 ps in ``shift``, where sign-off passed. The integration notes asked
the integrator for 4 ps on the scan inputs and 8 ps of ``-min`` delay on
the register inputs instead.

Every figure below is from the final files of run layout-10 (release 1.0),
linked into this clone's build folder, with the platform copy of that run.
Nothing was placed or routed, and sign-off was not run. Each run was::

   make -o build/mailbox_engine/6_final.odb -o build/mailbox_engine/6_final.gds handoff-check THREADS=3

once at 371491e (before, 7 min 25 s), and at 3fdbe2b (after, 5 min 48 s
with the views already written by an earlier run of the same view
scripts). The ``-o`` options keep make from rebuilding the final database,
whose stamps are not in this folder. ``make handoff-self-test`` ran with the
same options before two lines of ``tests/handoff/macro.tcl`` were tidied
(a blank line and an unused list field) for 3fdbe2b.

Fix
---

``flow/view_sdc.tcl`` now writes each mode's SDC at each corner from
``constraints/func.sdc`` or ``constraints/shift.sdc`` as they are, in a
session of its own. ``flow/views.tcl`` writes only the timing view, still
from the copy without the driver, because ``write_timing_model`` would count
the driver into every arc. The three ``.lib`` files are byte for byte those
of release 1.0 (``cmp`` against layout-10's views).

The new SDC files differ from release 1.0's by the 1,248
``set_driving_cell`` lines and, at SS, TT and in ``shift`` at FF, by the
reference register of the port delays. With the driver on ``clk_core`` the
mean arrival moves, and ``func.sdc`` now chooses the register that sign-off
and the setup ECO choose at SS (``u_stream_transmit.g_slot[1].data[2]``).
The netlist timed with the delivered SDC gives sign-off's own figures:
setup +2.17 ps at SS, hold +2.15 ps in ``func`` and +0.42 ps in ``shift``
at FF::

   handoff: func SS: sdc commands 8699, port delays 4930, unparsed 0; tns max 0.00 worst slack max 2.17 worst slack min 26.17
   handoff: func FF: sdc commands 8699, port delays 4930, unparsed 0; tns max 0.00 worst slack max 194.84 worst slack min 2.15
   handoff: hold func FF: 1095 inputs timed, 0 under 0
   handoff: shift FF: sdc commands 8696, port delays 4932, unparsed 0; tns max 0.00 worst slack max 4816.61 worst slack min 0.42
   handoff: hold shift FF: 1097 inputs timed, 0 under 0

The check now requires a driver on every input of every SDC, reports the
worst input of each group at FF in both modes, and fails when any input
misses hold there. It also times the FF view a second time with the SDC's
drivers and loads in front of the data pins and fails on any input hold
miss in it.

Results
-------

Worst input hold at FF (ps). Before is release 1.0's check (netlist with
ideal edges and the FF view with ideal edges). After is the netlist with
the delivered SDC and the FF view with its drivers.

==================  ===============  ===============  ================  ===============  ===============
input               ``func`` before  ``func`` after   ``shift`` before  ``shift`` after  FF view before,
                                                                                         after
==================  ===============  ===============  ================  ===============  ===============
``scan_in[5]``      -0.67            +4.41            -3.80             +1.41            -0.67, +6.61
``scan_in[7]``      +1.77            +8.45            -1.36             +5.46
``cfg_wdata[1]``    +10.25           +18.47           +21.65            +27.87           -7.3, +0.51
``coh_rsp_tag[4]``  +4.91            +10.42           +1.78             +7.43            +4.9, +12.38
``rx_tdata[501]``   +3.93            +10.68           +0.80             +7.69            +3.9, +12.19
==================  ===============  ===============  ================  ===============  ===============

``cfg_wdata[1]`` is the worst register input in every column. The port
budgets and the view-against-netlist comparison pass as before. Their tables
are in the integration notes, section Views. The worst input at SS is
``coh_rsp_data[120]`` with +26.2 ps in the view and the netlist (29.1 ps
with release 1.0's SDC, whose reference register at SS was another).

What did not work
-----------------

The first version of the check put the SDC's drivers, ``clk_core``
included, in front of the view's pins and compared with the netlist timed
with the whole SDC. The view then read up to 16.8 ps more optimistic than
the netlist for setup at SS (``rx_tdata[146]``) and 5.8 ps for hold at
every output at FF. The lumped driver on ``clk_core`` sees the pin's whole
25.2 fF, while on the netlist it drives 100 um of wire and shifts the clock
branches apart. A second version left ``clk_core`` without a driver and
compared with a netlist session whose SDC lacked only that driver. The
outputs then agreed to the tenth of a picosecond, but the inputs were still
up to 10.5 ps optimistic at SS, because the view's scalar arcs assume an
ideal edge at the first cell and the driver's slew slows it in the netlist.

So the comparison stays in the frame in which the view is written. A
netlist session per corner (SS, FF) reads the delivered SDC without its
``set_driving_cell`` lines, the view is held to it, and it reproduces
release 1.0's figures (``func`` FF hold -0.67 ps at ``scan_in[5]``). Hold
is then judged with the drivers, on the netlist in both modes and in the FF
view.

Self-test
---------

``make handoff-self-test``: 10 of 10 broken copies caught, two of them new.
``sdc_no_driver`` removes the drivers from the ``func`` SDC at FF, which
fails with ``inputs without the block's driver`` and with ``scan_in[5]`` at
-0.67 ps. ``view_no_driver`` times the FF view with that SDC and fails
with 37 inputs under 0 ps.

Not checked
-----------

* Sign-off was not run, and no layout changed.
* Hold at SS and TT is reported but not judged, and output hold is
  compared with the netlist but not required to be positive.
* The FF view with drivers puts each driver on the pin's lumped
  capacitance plus 4 fF, without the wire's resistance.
* The view's setup with the drivers at the top is not checked, for the
  slew reason above. The SS budgets are met with ideal edges and on the
  netlist with the driver (+2.17 ps worst).
