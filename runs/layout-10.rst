layout-10: the setup ECO times outputs as the top sees them (release 1.0)
========================================================================

``make signoff THREADS=14`` at ef2e33a, from 05:12:04 to 05:45:20, in a
clone whose build folder was a copy of layout-9's up to the hold ECO
(``5_3_1_eco_hold.odb``; the finish, views and sign-off files were left
out of the copy). The content stamps kept every stage up to the hold ECO,
so the run began with the setup ECO, whose script ef2e33a changes, and went
on through finish, GDS and sign-off. Nothing else differs from layout-9's
inputs. This is the database of release 1.0.

Why
---

``make handoff-check`` failed on layout-7's views, which layout-9 made
again: in the SS view ``coh_snprsp_data[137]`` missed its budget by 0.7 ps
(+57.3 ps in the netlist). The block's SDC times an output against the
reference register's late clock arrival and takes no reconvergence credit
back, so the netlist keeps the whole 5% spread of that register's insertion.
At the top the capturing register is on the top's own tree, and its early
arrival binds, which is how the check times the view. That port's path was
the slowest of all outputs by 23 ps: an SDFHx1 whose ``QN`` has two loads
(161.7 ps at SS), then an INVx1, a BUFx2 and the BUFx4 output buffer, all
RVT.

ef2e33a adds a step to the setup ECO. It takes each clock's reference
register as the SDC chose it in that session, subtracts its late-less-early
spread from every output's slack, and gives each cell of the worst path of
an output under 5 ps its faster twin (R to L, then L to SL), where the cell
drives only the next pin of the path. A swap keeps the footprint, so
nothing is routed. The ECO's session reads the SDC with the port drivers,
whose clock insertion is longer than the hand-off SDC's: it chose another
reference register and a spread of 69.36 ps, against 58 ps in the check, so
its figures are the more pessimistic.

Setup ECO (``build/mailbox_engine/logs/5_3_2_eco_setup.log``)::

   eco_setup: reference of clk_core u_stream_transmit.g_slot[1].data[2]$_DFF_P_/CLK, late less early 69.36 ps
   eco_setup: reference of clk_cfg u_register_file.g_window_byte[1].value[3]$_SDFF_PN0_/CLK, late less early 61.02 ps
   eco_setup: outputs at the top before, worst -9.15 ps (coh_snprsp_data[137])
   eco_setup: output pass 1, 1 outputs under 5.0 ps at the top
   eco_setup: output7108 BUFx4_ASAP7_75t_R to BUFx4_ASAP7_75t_L for coh_snprsp_data[137] (-9.15 ps at the top)
   eco_setup: _78896_ BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L for coh_snprsp_data[137] (-9.15 ps at the top)
   eco_setup: _43874_ INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L for coh_snprsp_data[137] (-9.15 ps at the top)
   eco_setup: output pass 2, 0 outputs under 5.0 ps at the top
   eco_setup: 3 cells swapped for outputs, worst at the top 13.74 ps (coh_snprsp_data[213])
   eco_setup: 6 cells swapped to another threshold voltage, 65643 signal nets still wired

The other three swaps are the slew swaps of layout-7 and layout-9.

Before the step was committed it ran once on layout-7's database, in a
session of our own: there the first version read its path ends after a
later search had freed them and swapped two cells of other paths, with no
change at the port. The committed version finds each path again and checks
that it ends at the port.

Sign-off
--------

Setup ECO 05:13, finish 05:15, GDS 05:17, sign-off and own checks to 05:45
(beside layout-9's sign-off)::

   SIGNOFF PASS mailbox_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks: 15 and 16 passed, 0 failed. Every sign-off figure is
layout-9's except power, 33.79 mW in both (33.78663 against 33.78661 mW);
``signoff run --record`` wrote the same ``runs/signoff.csv``.

Hand-off check
--------------

``make handoff-check THREADS=2`` in this run's build folder, 05:50 to 06:00:
PASS. The port tables are in the integration notes, section Views. In the SS
view ``coh_snprsp_data[137]`` reads +42.4 ps (+100.4 ps in the netlist), and
the worst output is ``coh_snprsp_data[213]`` at +22.2 ps (+80.2 ps). The FF
view's hold is as it was on layout-7: ``cfg_wdata[1]`` -7.3 ps in the view
and +10.2 ps in the netlist, ``scan_in[5]`` -0.7 ps in both, which the check
reports and does not fail, since a view only fails where it promises more
than the netlist.

Release run
-----------

``signoff run signoff/mailbox_engine.toml --release -j 4 --out
build/signoff-release`` at ef2e33a in this run's folder, 05:50 to 06:26,
beside the hand-off check::

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS mailbox_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check, which the recording run does not judge, compared the
figures with ``runs/signoff.csv`` and passed. The annotated tag ``v1.0`` is
on ef2e33a.
