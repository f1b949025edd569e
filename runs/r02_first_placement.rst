.. ============================================================================
.. r02_first_placement.rst : first placement of the full design
.. ============================================================================

=====================================
r02 First Placement of the Full RTL
=====================================

1 Run
=====

The CI flow on a clean clone of commit d820ae5, with 8 threads: synthesis,
floorplan with the scan swap, macro row, pins, taps and grid, global placement with
stitching by location, repair and detailed placement, then the floorplan and scan
check, the equivalence check of the placed netlist and the early sign-off run in both
modes. The whole CI took 12 minutes. The excerpts are in runs/excerpts/r02_*.

2 Floorplan
===========

The outline follows from the scan netlist at 52%. Standard-cell area with scan is
about 10,400 um2, not the plan's 6,200, so the core is 201.5 by 151.2 um (30,470 um2,
height over width 0.750) rather than the plan's 172 by 130 um. The check reports::

    check utilization: scan netlist and macros fill 51.94% of the core
    check utilization: the placed design with taps and repairs fills 54.45%
    check vt: LVT 9550, RVT 52553, SLVT 1996 of 64099 cells, SLVT 3.1%
    check macros: map pair MY and R0 face a 18.00 um channel in the middle
    check scan: 36 chains hold all 18700 flops, one clock each, at most 536 flops a chain

The channels are 18 um (maps), 16 um (repair data), 31.8 um (west end) and 57.2 um
(east end). The lower part of the east end stays nearly empty in placement.

3 Timing
========

Setup at the slow corner after placement, with ideal clocks, OCV and uncertainty, is
met: WNS +49.7 ps, TNS 0. The worst endpoints are the east return port's decoder and
patrol's free-entry search, as the following lines show::

    u_rdec_mir.committed[2]$_SDFF_PP0_/D            841.24  791.58   49.67 (MET)
    u_patrol.lock_first_copy$_SDFFE_PP0P_/D         849.06  796.39   52.67 (MET)
    u_patrol.g_search[0].above[4]$_SDFFE_PP0P_/D    840.38  787.44   52.95 (MET)

The worst path starts at ``mir_ret_valid`` with 500 ps of external delay and passes
five gates and two adders into the decoder's commit count. That breaks the
interface rule that every input other than a ready lands in a flip-flop first; the
return valid should be registered before it is counted. It is listed as open.

4 Not run
=========

No clock tree, routing, hold analysis, parasitic extraction or power grid analysis
was run. The figures rest on the macros' typical-only views with a 10% derate, so
they are estimates.
