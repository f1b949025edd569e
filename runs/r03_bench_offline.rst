.. ============================================================================
.. r03_bench_offline.rst : failover failures and the read rate window
.. ============================================================================

=============================================
r03 Failover Failures and Read Rate Window
=============================================

1 Before
========

The first sign-off bench run on the integrated RTL (commit 9d8e8b8, runs of
design.json) passed 15 of 16 items. The report read::

    FAIL  bench        15 of 16 items passed, 97 s
            fail run/test=random_failover,seed=1: BENCH FAIL
    figures: bench_read_issue_cycles=4 bench_write_cycles_per_line=2 bench_read_cycles_per_line=2.125

The run reported channel 0 writes "neither a demand write nor a repair from current
data" and one "repair of line 00018031 outside every range", around the times a
channel went offline and came back.

2 Causes and fixes
==================

A mirrored write accepted while channel 0 was offline carried target mask 11 from
steer, and order masked it only with the offline bits live at its grant. When
channel 0 came back one cycle later, the write still reached it. Steer now masks the
target with the offline bits of the decode cycle.

On other seeds a stream held behind a channel that had stopped taking write data
kept the ``CTRL`` write that takes it offline in the intake for ever. A ``CTRL`` write
that sets an offline bit now acts from the intake in the cycle after acceptance
(specification 3.7).

The decoders dropped single beats at an offline change, which could leave half a
return in retry and the response path. They now decide at beat 0 and keep the
decision for the whole return.

The read rate of 2.125 came from the bench's window, which ended in the drain after
the last request, when patrol and resilver may use the now idle slots. Over the
sustained part the primary return port moved one demand line every 2.000 cycles with
no background read. The bench now takes the rate over lines 200 to 1,200 of 1,500.

3 After
=======

On commit eff0cd9 the sign-off bench run passed every item::

    PASS  bench        16 of 16 items passed, 77 s
    figures: bench_read_issue_cycles=4 bench_write_cycles_per_line=2 bench_read_cycles_per_line=2

Seeds 1 to 24 of ``random`` and ``random_failover`` also passed outside sign-off.
