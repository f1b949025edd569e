.. ============================================================================
.. r36_mended_rtl.rst : first make signoff of the mended RTL
.. ============================================================================

========================================
r36 First make signoff of the Mended RTL
========================================

1 Run
=====

``THREADS=8 SIGNOFF_RECORD=1 make signoff`` from a clean clone of commit ea97cee,
beside the working checkout, with an empty build folder. The commit holds the mended
RTL of design review section 8 (F-1 to F-7: failed bits of missed writes, reissue
blocks per granule, resilver from the start granule's first line, reads behind a
write or a ``MAP_DATA`` access at 4 cycles, and the immediate queue's room counting its
pop), the new cases and probe of the bench, and ``make signoff`` with the ECO's and the
grade's sign-offs side by side. All three configurations were laid out anew, since the
RTL of all three changed. The lock check ran in every sign-off and passed.

2 Verdicts
==========

The verdicts are given in the following table.

===========  ====================================================  =====================
Part         Verdict                                               Own checks
===========  ====================================================  =====================
Base         SIGNOFF OPEN, 27 passed; open: mutants (21 of 30)     all passed
ECO          SIGNOFF OPEN, 28 passed; open: mutants                all passed
Grade        failed: electrical, 6 pins over 320 ps                grade-ports failed
===========  ====================================================  =====================

The grade's sign-off was stopped after 23 checks, the electrical check the only one of
them that failed, once the cause was found, so that run r37 could start; its sdc,
exceptions, clocks and constrained checks ended unfinished, and the steps after the
sign-offs (reset step, port slack, gate enables) did not run. Those ran in run r37.

The grade's slew failure sits on one net, ``net1084``, which drives the test enables
of six clock gates across the steering, encoder and write data queue logic::

    fail slew/func/SS: 6 pins over; worst u_steer.u_index_gate.u_cell/SE 0.3395 ns
    (at most 0.32), u_order.g_channel[1].g_wdat_entry[2].u_gate.u_cell/SE 0.3386 ns

The flow's slew stage had read it at 430.3 ps on its own extraction and the driver
stage had taken its buffer from BUFx2 to BUFx4, one step of twice the drive. Most of
the net's slew is its wire's, which a stronger driver does not shorten: 430 ps at x2
and 339 ps at x4 fit 248 ps of wire and 364 ps divided by the drive. The grade's
driver step now grows with the square of the overshoot (commit d570983), BUFx10 here;
on a layout built the same way to the driver stage, sign-off's electrical check passed
13 of 13 with setup +25.4 ps and hold +6.3 ps.

``make grade-ports`` failed in ``reset_mc`` at edge 5075: after the reset the base's
write data payload of both channels is unknown in simulation, read from repair data
rows never written, while the grade's gated macro holds its last output. All 4,572
edges that differ do so only in ``pri_wdat_data`` and ``mir_wdat_data`` while write data
valid is low, where the interface leaves the payload undefined. The comparison now lets
an unknown digit of the base match any digit of the grade, not the reverse, and prints
the count of such edges (commit a37e871, scripts/port_trace.py).

3 Mutants
=========

The base's draw caught 21 of 30 and 19 of 20 in control logic. The survivors 4, 22,
23, 27 and 108 lie in the mended logic and got cases (doc/verification.rst, section 6);
8, 14, 15, 16 and 26 change no port value that a bench can judge, so the bar of 26 is
out of reach on this draw (25 at most).

4 Timing
========

Worst slack on sign-off's extracted parasitics, with 5% OCV, is given in the following
table.

=======  =====  ===============  ==============  ===============
Part     Mode   Setup SS, ps     Hold SS, ps     Hold FF, ps
=======  =====  ===============  ==============  ===============
Base     func   +29.8            +25.1           +9.1
Base     shift  +741.8           +25.1           +9.1
ECO      func   +22.3            +25.8           +9.5
Grade    func   +27.8            +25.5           +6.3
=======  =====  ===============  ==============  ===============

The base takes 78.5 mW and the ECO 78.9 mW at TT on the workload (sign-off's power
check). The base has 73,415 placed cells, 57,173 synthesis cells and 19,492
registers, against 66,038, 51,536 and 18,721 in release 1.0: the write trackers, the
pending map write and the per-granule compare of the retry table.
