.. ============================================================================
.. r32_reset_step_bound.rst : a bound on the paths out of reset step 1
.. ============================================================================

=============================================
r32 Bound on the Paths Out of Reset Step 1
=============================================

1 Question
==========

On release 1.2's layout reset step 1 keeps only 180.9 ps of resolution time, to
``u_rdec_mir.ret_ready``, and six instances reach an MTBF of 5.3 years at the
estimated tau of 10.4 ps, against 1,000 years (specification, section 11.7). For
1,000 years at that tau the paths out of step 1 need about 236 ps. The run tried a
bound on them, to see whether the flow can hold it and what it costs, before any
change to the committed constraints.

2 Run
=====

A copy of the checkout at commit 3e4c177, outside the repository, with these lines
added at the end of constraints/mfs_common.sdc, which the grade alone reads::

    # Reset step 1 keeps 270 ps of its period for resolution on every path out of it
    if {[info exists ::env(DESIGN_MAX_TRANSITION)]} {
      set_max_delay [expr {$mc_period - 270}] -from [get_cells {rst_ready$_DFF_P_}]
    }

The grade was built from synthesis, which reads the constraints too, to the final
layout at 4 threads (``make final GRADE=mfs_4800``) and judged by ``signoff run --only slack,electrical`` and ``make
reset-mtbf``. The change was not committed.

3 Result
========

Every path out of step 1 met the bound of 563 ps; the least margin under it is
54.4 ps, to ``u_rdec_mir.ret_ready``, which leaves about 324 ps of resolution time.
The figures are given in the following table.

====================================  ==================  ==================
Item                                  Release 1.2, r30    With the bound
====================================  ==================  ==================
Resolution time out of step 1         180.9 ps            about 324 ps
Setup at SS, sign-off                 +26.4 ps            +12.2 ps
Hold at FF, sign-off                  +1.5 ps             +8.0 ps
Electrical                            pass                pass
====================================  ==================  ==================

``make reset-mtbf`` read the slack under the bound as the resolution time (54.4 ps)
and so gave a wrong MTBF for this layout: the script takes the least slack out of step
1 against the clock period and does not know of a bound. Both need mending before the
bound is taken.

4 Next
======

The bound belongs in the grade's constraints with its reason, and the MTBF script must
read the resolution time with the bound added back. The grade then needs a new layout
and a whole sign-off, which release 1.2 does not have.
