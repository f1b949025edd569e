.. ============================================================================
.. r01_first_synthesis.rst : first synthesis of the full RTL
.. ============================================================================

======================================
r01 First Synthesis of the Full RTL
======================================

1 Run
=====

Synthesis at the slow corner with the LVT, RVT and SLVT libraries, registers kept by
name and polarity, on the RTL of commit 9d8e8b8 with ``REPAIR_DEPTH`` at 32. The
counts per module come from a second run with the hierarchy kept, which is why its
total (54,147) is larger than the flat one (52,081).

2 Result
========

The flat netlist is summarized in the following table.

=============  =======  ========
Kind           Cells    um2
=============  =======  ========
logic          24,275   3,169.9
buffer          8,889     413.6
flop           18,704   5,454.7
clock gate        203      53.3
macro               8   5,383.8
total          52,081  14,366
=============  =======  ========

The counts per unit, against the plan's estimates, are given in the following table.

==============  =======  ========
Unit            Cells    Estimate
==============  =======  ========
``mfs_req``      3,939    3,000
``mfs_cfg``      2,692    2,500
``mfs_steer``    2,800    1,500
``mfs_order``    7,995    7,500
``mfs_wenc``     1,080    3,000
``mfs_rdec``     8,139    8,000
``mfs_rsp``      6,147    2,500
``mfs_retry``    8,930    4,000
``mfs_patrol``   6,970    7,000
``mfs_repq``     4,694    6,000
==============  =======  ========

3 Decisions
===========

Logic cells, which leave out buffers and ties, number 43,190 at a depth of 32, below
the 48,000 estimate. A smaller depth only moves further from it, so ``REPAIR_DEPTH``
stays at 32, the planned value.

``mfs_rsp`` is 2.5 times its estimate because its four line slots alone hold 2,048
flip-flops. ``mfs_retry`` is twice its estimate because the 64 line addresses in
flight are kept in flip-flops (1,920) for the write hold match. Both follow from the
specification, so no change was made.

The design holds 18,704 flip-flops. At most 600 a chain, that needs at least 32
chains, so ``SCAN_CHAINS`` went from the provisional 20 to 36, which leaves about
10% spare. Chain 0 holds the two ``clk_ref`` flip-flops and each of the other 35
about 535.

The synthesis estimate of the layout gave a worst slack of +6 ps. Synthesis warned
of a vector read that can pass its end in ``mfs_cfg`` and of an unknown value that
can reach ``u_rtry`` from power-up; neither is resolved yet.
