.. ============================================================================
.. README.rst : RTL and test patches of the kit-update ECO
.. ============================================================================

==================
mfs ECO Patches
==================

This folder holds the RTL and test patches of an ECO, which make applies to a copy of
the frozen sources. The kit-update ECO needs none. It changes cells, not logic: each
banned cell is rebuilt from allowed cells with the same function (doc/eco_table.rst),
and timing is repaired at the new wire capacitance by sizing and buffering. The RTL,
the testbench and the synthesized netlist therefore stay those of the base, and
sign-off proves the ECO's final netlist equal to that netlist.

The ECO runs on the routed base database, from the scripts flow/eco_1_swap.tcl to
flow/eco_5_final.tcl (make eco-gds).
