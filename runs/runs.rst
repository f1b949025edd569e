.. ============================================================================
.. runs.rst : table of the runs that decided something
.. ============================================================================

==========
mfs Runs
==========

1 Table
=======

The runs are listed in the following table, oldest first. Setup figures are at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps of uncertainty; before the
clock tree they use ideal clocks and placement parasitics. Hold, overflow and DRC
count need a clock tree or routing, which no run has reached yet (n/r).

=====  ================  ========  ===============  =======  =======  =====  ========  =====  ==========
Run    Commit            Stage     Cells            WNS ps   TNS ps   Hold   Overflow  DRC    Area um2
=====  ================  ========  ===============  =======  =======  =====  ========  =====  ==========
r01    9d8e8b8 (RTL)     synth     52,081           n/r      n/r      n/r    n/r       n/r    14,366
r02    d820ae5           place     64,107 placed    +49.7    0        n/r    n/r       n/r    30,470 core
r03    9e5dd3b           bench     16 of 16 runs    n/a      n/a      n/a    n/a       n/a    n/a
r04    d820ae5           mutants   19 of 30 caught  n/a      n/a      n/a    n/a       n/a    n/a
r05    32a4acb           coverage  98.9% / 98.4%    n/a      n/a      n/a    n/a       n/a    n/a
r06    see record        mutants   22 of 30 caught  n/a      n/a      n/a    n/a       n/a    n/a
=====  ================  ========  ===============  =======  =======  =====  ========  =====  ==========

Overflow in r02 is the placer's density overflow (0.099 at the end of global
placement), not a routing overflow.

2 Records
=========

- r01_first_synthesis.rst: cell counts, ``REPAIR_DEPTH`` and the scan chain count.
- r02_first_placement.rst: outline, placement and the worst paths.
- r03_bench_offline.rst: the failover failures and the read rate window.
- r04_mutants.rst: the first mutant run.
- r05 (no record): ``signoff run --only coverage`` reached 98.9% of lines and 98.4% of
  branches, above the 90% bar, so coverage joined CI.
- r06_mutants.rst: new cases against the survivors of r04.
