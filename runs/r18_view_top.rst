.. ============================================================================
.. r18_view_top.rst : hand-off timing models against flat timing
.. ============================================================================

===========================================
r18 Timing Models against Flat Timing
===========================================

1 Run
=====

scripts/view_top.py of commit b998690 on the hand-off views of run r16 (the build of
commit eb14187): the base set on the installed kit and the ECO set on the updated kit,
at SS, TT and FF, with the sign-off's derates and again with ``--no-derate``, and
``make view-top-bad``. The views themselves were not rebuilt. Excerpt:
runs/excerpts/r18_view_top.txt. The method is in doc/integration.rst, section 10.

2 Why
=====

The hand-off views had been checked only for the order of their clock-to-output
delays across the corners (scripts/view_check.py). A timing model can also carry the
wrong corner's delays in part, a driver inside its arcs, or the variation counted in
a way that the top must know. No view had been timed in a top.

3 Result
========

Every data port bit (964 input and 931 output bits, 31 of them unconnected) has the
same setup and hold slack in the model and in flat timing within 9.1 ps, at every
corner and for both sets, so both pass the tolerance of 15 ps. The largest difference
is at ``up_rsp_ready`` in every row, where the model is optimistic in setup by up to
9.1 ps (ECO, SS); the outputs agree within 1.5 ps in setup and 0.4 ps in hold.

===========  =====================  =====================
Set, corner  Largest difference,    Largest difference,
             inputs (setup/hold)    outputs (setup/hold)
===========  =====================  =====================
Base, SS     8.5 / 7.4 ps           1.4 / 0.3 ps
Base, TT     6.7 / 1.8 ps           0.8 / 0.3 ps
Base, FF     5.9 / 1.0 ps           0.8 / 0.2 ps
ECO, SS      9.1 / 0.7 ps           1.5 / 0.4 ps
ECO, TT      7.0 / 0.8 ps           0.9 / 0.3 ps
ECO, FF      6.0 / 1.1 ps           0.9 / 0.2 ps
===========  =====================  =====================

With no derate in either session, the outputs still agree (1.5 ps) and the inputs are
up to 35.4 ps apart, the model pessimistic: the models hold the block's 5% variation in
their input checks, and not in their delays. A top that applies its own 5% cell and
net derate counts the block's variation once.

The SS model given as the FF one fails by 351.7 ps of setup and 301.5 ps of hold, so
``make view-top-bad`` passes.

4 Not done
==========

- The comparison joined ``make handoff`` in commit b998690; no whole ``make signoff``
  had run with it when this run was made (run r19 later did, with the same figures).
- The top is the project's own one-level top with flip-flops of the kit at the ports,
  not a chip top; the shift mode's constraints were not compared.
- The first version of the flat session read the block's parasitics under a top
  instance (``read_spef -path``); the port nets then lost their wire capacitance
  (0.6 fF where the SPEF holds 7.4 fF on ``pri_wdat_ready``) and the comparison was
  off by up to 43 ps. The flat session therefore times the block's own netlist, with
  the flip-flops' drive and load given as port constraints. A chip top that reads the
  block's SPEF under its instance should check its port nets the same way.
