bench-4: counters and table commands across a reset of one domain
==================================================================

Two one-line changes of the RTL passed every bench run at 4d8ef6f. In
``request_path`` the reset of ``count_hold_cycles`` was removed, and in
``register_file`` the command code register was reset to 1 (connection
write) in place of 0. Simulation starts from zeros, so a counter without its
reset shows only when a reset comes after it has counted, and no run held a
beat ahead of ``rst_core_n``. The command code matters after ``rst_cfg_n``
only while a table command is still in the core domain, and no run cut a
table command with ``rst_cfg_n``.

The testbench now has a test for each, written from the interface
specification, section Reset and start-up, and chained onto the existing
runs so the bench keeps twelve runs:

* ``counters_reset`` (run ``test=reset_core,counters_reset``) makes every
  counter non-zero, reads each back, holds a second beat so that
  ``HOLD_CYCLES`` is still counting, and lowers ``rst_core_n``. Every
  counter must read 0 by name while the core domain is in reset and again
  after the restart, and ``HOLD_FLAG`` and the connection-valid words are
  compared with the model at both points.
* ``command_reset`` (run ``test=reset_cfg,command_reset``) cuts a
  connection read, write and invalidate of connection 201 and a record
  write of record 107 with ``rst_cfg_n`` falling in every ``clk_core``
  cycle from 4 before the command's write handshake to 20 after it, once
  with connection 0 programmed and once without (200 trials). After each
  reset, every connection-valid word, the target's entry or record and
  connection 0's entry are read back, and the table must be as before the
  command or as the command leaves it. Each sweep must cut some commands,
  see others answered and, for a command that changes the table, lose it in
  some trials, so a sweep that missed the handshake fails.

Each change was made in a scratch clone at 88b033d and the bench run with
``signoff run signoff/mailbox_engine.toml --only design,bench``; the RTL was
restored after each.

==========================  ==========================  ====================
RTL                         at 4d8ef6f (old bench)      at 88b033d (new bench)
==========================  ==========================  ====================
as it is                    12 of 12 runs pass          12 of 12 runs pass
``HOLD_CYCLES`` not reset   12 of 12 runs pass          ``reset_core`` run fails
command code reset to 1     12 of 12 runs pass          ``reset_cfg`` run fails
==========================  ==========================  ====================

The failing lines::

    BENCH FAIL: cycle 25846: HOLD_CYCLES reads 508 (00) while rst_core_n is
    low, expected 0 (interface, section Reset and start-up: rst_core_n clears
    the counters)

    BENCH FAIL: cycle 15248: connection read of 201 with connection 0
    unprogrammed, rst_cfg_n falling 0 cycles after the write handshake left
    the table neither as before the command (connection 0 valid bit 1,
    entry 0 reads 00000000000000000000000000000000 for
    211ccdcc3027fdb27753ee110000000b) nor as after it (...)

With the command code reset to 1, a connection command cut in the cycle of
its handshake goes on in the core domain as a connection write of the reset
``TABLE_DATA`` (zero) to the reset ``TABLE_INDEX`` (connection 0), and sets
connection 0 valid. On the RTL as it is, the cut commands ended as follows:
connection read 32 cut and 18 answered; connection write 16 lost, 20
completed and 14 answered; invalidate 16 lost, 16 completed and 18
answered; record write 8 lost, 20 completed and 22 answered.

At 88b033d, ``signoff run --only lock,design,bench,mutants`` passed: bench
15 of 15 items, mutants 29 of 30 (survivor ``line_tracker.sv:138``, as
before) and 20 of 20, rtl_simulation_s 11.0 s with a detailed route running
beside it (7.48 s alone, against 6.73 s before). ``make coverage`` gave 100%
of lines and branches, and ``make fourstate`` passed (15 of 15).

Left open:

* A record write never reads the command code after its start, so its
  sweep checks only that the cut command completes or has no effect.
* ``+test=command_reset`` alone fails the bench's closing check that a data
  response was measured, because it sends no traffic. Chained after
  ``reset_cfg``, as in the bench's runs, it passes.
* The model's handling of a cut command assumes that no request beat on
  the same connection races it. No test makes that race.
