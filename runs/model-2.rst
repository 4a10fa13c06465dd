model-2: grant bypass in the pipeline model
============================================

For timing, the line tracker now writes a grant's line state one cycle after
the tag lookup, and a snoop in stage 2 on the grant's line takes that state
through a bypass (``s2_grant_bypass``). The snoop's own update wins over the
late grant write, because it has already seen the grant. The pipeline model
still wrote the state in the lookup cycle, so it no longer checked the
tracker's timing.

We added the tracker's apply register to ``model/pipeline.m``. The lookup loads
it with the line and the new state, S2 in the next cycle reads through it, and
its write at the end of that cycle is skipped when S2 updates the same line. The
entry, the grant data queue and the reference value still change at the lookup.
``make -f model/model.mk model`` with ``MODEL_THREADS=4`` found no error.

=========  ============  ============  ========  ========
model      states        rules         time      result
=========  ============  ============  ========  ========
pipeline   3,382,568     14,460,374    132 s     no error
(before)
pipeline   3,944,510     17,695,620    168 s     no error
(bypass)
messages   367,230       1,355,008     6 s       no error
=========  ============  ============  ========  ========

Seeds
-----

The seed ``pipeline-grant-loses`` deferred the S2 update until after the grant's
write, which is now the design's own order, so it was rewritten: S2 reads the
state table without the bypass. A new seed, ``pipeline-grant-overwrites``, lets
the late grant write win over the S2 update. The hand-over seed's patch no longer
applied after the new declarations and was refreshed. ``make -k -j4 -f
model/model.mk model-seeds`` caught all 23 seeds in 2 minutes 0 seconds. The
two new traces end as follows::

   pipeline-grant-loses:
   Rule "clock", snoop: InvalidateResponse, grant: GrantResponse, ... fired.
   snoop answer does not match the directory

   pipeline-grant-overwrites:
   Rule "clock", snoop: InvalidateRequest, grant: GrantRequest, ... fired.
   Rule "clock", snoop: InvalidateRequest, grant: NoGrant, ... fired.
   snoop answer does not match the directory

Bench case
----------

The second trace became a case of ``test=races``: a ``snoop_invalidate`` in the
grant's cycle and another one cycle later, after ``grant_m_data`` on line 15 and
after ``grant_m`` on line 16. The first must be answered ``rsp_modified`` and the
second ``rsp_invalid``. On a scratch copy of the committed RTL with the two
writes of ``line_state`` swapped (the grant's write first), the case fails::

   BENCH FAIL: cycle 8465: snoop 10 to line 15 answered 11, expected 01

The bench without the case caught that copy in five of its twelve runs
(``errors``, ``startup``, ``protocol``, ``mixed`` and ``tracker``), but not in
``races``.

What was not checked
--------------------

The second request line stays off, as in model-1. The model's merge read
returns its line in the next cycle, where the line buffer's merge takes two
(``merge1`` and ``merge2``), so the merge timing of the RTL is not
model-checked. The model was not run on the RTL's read-back and transmit
pickers, which it does not contain.
