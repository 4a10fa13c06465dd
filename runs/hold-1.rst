hold-1: hold buffers of the tree stage
======================================

The tree stage of run layout-3 inserted 8,484 functional and 9,926 shift-mode
hold buffers, 18,410 of its 74,382 cells. Two causes showed in the scripts.
The dont_use list ``*xp*_ASAP7*`` also bars the kit's delay cells (``HB1xp67``
to ``HB4xp67``), so every fix was a BUFx2 of about 10 ps at FF. And the chains
were stitched by location before the tree existed, so neighbours in a chain
often hung on different clock-gate branches.

We ran the clock-tree stage again on layout-3's ``3_place.odb`` (4 threads),
with ``flow/scan_reorder.tcl`` between the first port-skew pass and repair. It
keeps each chain's flops, ports, length and band, and its first and last flops,
which are port registers. A first try that reordered those too put a late flop
first, 40 ps from the port-register mean at FF. Within 40 um windows the flops
of one gate follow each other leaf by leaf, latest clock first, and a step to a
gate whose clock arrives more than 10 ps later at SS gets a lockup latch::

   scan_reorder: 16 chains of 931 to 932 flops, 1571 hops between branches,
   2058 between leaves of one branch, 458 lockup latches

A first try allowed the delay cells in both hold sessions. Functional repair
then took HB4xp67 nearly everywhere, which gives 35 to 40 ps at FF but about
87 ps at SS, and setup at SS after the stage fell to -327.5 ps (TNS -39,524 ps)
on a ``clk_cfg`` to ``clk_core`` path. The delay cells are therefore allowed in
the shift-mode session alone, whose misses are nearly all on SI pins.

======================================  ======================  ======================
figure (tree stage)                     layout-3 ``4_cts.odb``  reordered, delay cells
                                                                in shift mode
======================================  ======================  ======================
func hold at FF before repair           2,253 endpoints,        2,219 endpoints,
                                        -77.24 ps               -57.02 ps
func hold cells added                   8,484 BUFx2             6,570 BUFx2
shift hold at FF before repair          6,112 endpoints,        321 endpoints,
                                        -110.76 ps              -51.48 ps
shift hold cells added                  9,926                   325 HB4xp67
lockup latches                          0                       458
cells named ``hold*``                   18,410                  6,895
instances                               78,355                  67,289
setup at SS after the stage             -25.66 ps, TNS -0.395   -17.08 ps, TNS -0.168
                                        ns                      ns
all registers at SS, about the mean     440.9, -66.7 / +48.9    431.1, -65.8 / +49.5
all registers at FF, about the mean     261.8, -41.9 / +46.8    257.7, -41.1 / +46.7
port registers, largest from the mean   29.3 (SS), 27.6 (FF)    29.4 (SS), 27.3 (FF)
placed wire length (HPWL)               539,102 um              551,373 um
======================================  ======================  ======================

Setup at SS comes from a session on each ``4_cts.odb`` with placement
parasitics, the spreads from ``flow/clock_report.tcl`` one corner a session
(the latches are counted among the registers), and the cell counts from the
database. The shift session's own line says "Inserted 19 hold buffers" while
the database holds 325 HB4xp67 named ``hold*``; the table gives the database's
count. ``tests/scan_shift.sh`` on the new ``4_cts.odb`` passed (16 chains, 458
latches traced, 218 s), and a chain with a latch that is open while the clock
is high fails it (``latch_high``). The kit's delay cells had access on all 26
signal pins of a 13-cell sample, and a detailed route of that sample left no
violation; the sample is sparse, so it says nothing of a crowded grid.

The register spread did not change, since the tree itself was not touched, and
the subtrees of the clock gates were not balanced against each other. Nothing
after the tree stage was run on this result.

Of the functional hold buffers that remain, the most sit on port inputs. On
layout-3's routed layout the worst setup paths at SS, ``coh_rsp_data`` into
``u_coherent_port.response_port_data``, carried eight BUFx2 each and had
+71 ps of hold slack at FF: the tree stage saw -52 ps on placement parasitics,
where each buffer gave about 10 ps at FF against 15 ps routed. Repairing hold
on global-route parasitics instead was tried on layout-3's
``4_2_cts_setup.odb``: global routing gave -48.9 ps on the same path, and the
repair (1,887 endpoints) had not finished its first pass after 25 minutes at
3 threads, so it was stopped.
