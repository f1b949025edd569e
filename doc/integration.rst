.. ============================================================================
.. integration.rst : placing and feeding mfs at the top level
.. ============================================================================

=================
mfs Integration
=================

1 Design
========

``mfs`` is delivered as a hard block: a flat layout in ASAP7 with its own supply grid up
to M9, eight SRAM macros and 1,973 signal pins. The top places one instance for each
mirrored DDR5 channel pair, six in all, with the north edge facing the upstream
fabric, the west edge abutting the primary channel scheduler and the east edge facing
the mirror channel scheduler. Function, ports and registers are given in
doc/specification.rst and doc/interface.rst. The DDR5-4800 grade, ``mfs_4800``, runs
at 1.2 GHz in the same slot, with the same pins; section 11 gives what differs.

Every figure below names the run that produced it. Run r41 is ``make signoff`` on the
layouts of the base, the ECO and the grade built from a clean clone of commit 6c34887,
with the sign-off run on all three (runs/r41_make_signoff.rst), or one of the project's
scripts run on those layouts and their sign-off outputs. Run r37 is the same on the
layouts of commit d570983. The figures that r41 did not measure again are those of run
r37 or of an earlier layout, and say so. The macros have typical timing and power views
only, so timing and power that rest on them are estimates.

2 Outline and pins
==================

2.1 Outline
-----------

The outline is fixed at RTL freeze (specification, section 9) and is given in the
following table.

==========================  ========================  ======
Item                        Value                     Run
==========================  ========================  ======
Die                         207.360 x 155.520 um      r41
Core                        201.744 x 151.200 um      r41
Die area                    32,248.6 um2              r41
Standard cells placed       75,140                    r41
Utilization of the core     59.9%                     r41
==========================  ========================  ======

2.2 Pin rule
------------

Each port group stands on the edge of its neighbour, and only there. The rule is set
in flow/settings/pins.tcl and applied by flow/3_pins.tcl, and the floorplan check
in CI and the final layout check hold every pin to it.

- North: every ``up_*`` port, on M5, at six tracks (0.288 um).
- West: every ``pri_*`` port, on M4, at four tracks (0.192 um).
- East: every ``mir_*`` port, on M4, at four tracks (0.192 um).
- South: the clocks, resets and test ports, on M5, four M5 tracks apart. The clock and
  reset pins stand in the order ``clk_mc``, ``clk_ref``, ``rst_mc_n``, ``rst_ref_n`` from
  2 um east of ``u_rdat0``, west of the map pair. ``test_mode``,
  ``scan_en`` and the pairs ``scan_in[n]``, ``scan_out[n]`` of chains 0 to 17 stand from
  3 um inside the west core edge, and the pairs of chains 18 to 35 from 2 um east of
  the resilver macro.

On the north, west and east edges each edge holds its groups in data-flow order, each
bus from bit 0, at one pitch, with the spare length shared out as gaps between the
groups (specification, section 7). Order and positions follow from the port list and
the die, not from the placement, and are listed in section 2.3. No pin stands on M6 or
M7. Pins, outline and pin order are frozen for the ECO (signoff/mfs_eco.toml, table
``[frozen]``).

The pins of run r41 are counted by edge and layer in the following table, from its
final DEF. The ECO and the grade have the same pins.

=======  ==================  =====  =====  ======
Edge     Ports               M4     M5     Run
=======  ==================  =====  =====  ======
North    ``up_*``            0      637    r41
West     ``pri_*``           629    0      r41
East     ``mir_*``           629    0      r41
South    clocks, resets,     0      78     r41
         test, scan
=======  ==================  =====  =====  ======

2.3 Pin table
-------------

.. include:: pins.rst

3 Port budgets
==============

3.1 Constraints
---------------

The block is timed with the external delays of the following table, counted from the
mean clock arrival at the block's flip-flops (``clk_mc``). The top must launch each
input and capture each output within these budgets from that same arrival. Each input
is driven by a BUFx2_ASAP7_75t_L in the block's timing, and each output drives the load
in the table. All values come from constraints/mfs_common.sdc and constraints/mfs_shift.sdc.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 10 18

   * - Ports
     - Input delay, max / min, ps
     - Output delay, max / min, ps
     - Load, fF
     - Mode
   * - ``up_*`` (north)
     - 360 / 0
     - 360 / 0
     - 10
     - functional
   * - ``pri_*`` (west)
     - 320 / 0
     - 320 / 0
     - 5
     - functional
   * - ``mir_*`` (east)
     - 500 / 0
     - 500 / 0
     - 20
     - functional
   * - ``scan_in``, ``scan_out``
     - 1000 / 0
     - 1000 / 0
     - 5
     - shift, 5 ns
   * - ``rst_mc_n``, ``rst_ref_n``
     - at most 909 to the synchronizer, no hold check
     - n/a
     - n/a
     - functional

Chain 0 of the scan ports is timed against ``clk_ref``, every other chain against
``clk_mc``. In the functional mode the scan inputs are held at 0 and the scan outputs
are only bounded to 909 ps.

3.2 Mean clock arrival
----------------------

The reference of the budgets is the mean arrival of ``clk_mc`` at the block's
flip-flops, measured from the ``clk_mc`` pin. The sign-off's figures for the base are
given in the following table.

======  =====================  ======
Corner  Mean arrival, ps       Run
======  =====================  ======
SS      355.8                  r41
TT      266.5                  r41
FF      216.0                  r41
======  =====================  ======

3.3 Slack at the ports
----------------------

The worst port slack of the base by edge in run r41 is given in the following table
(setup at SS, hold at FF, functional mode). It comes from ``make port-slack``
(scripts/port_slack.tcl), which times the final layout in OpenROAD with the
constraints of the mode and the parasitics that the sign-off extracted, and was run
on run r41's build after its sign-off.

=======  =============  ==============  ============  =============  ======
Edge     Input setup,   Output setup,   Input hold,   Output hold,   Run
         ps             ps              ps            ps
=======  =============  ==============  ============  =============  ======
North    +47.5          +207.6          +14.2         +54.4          r41
West     +119.4         +131.1          +20.0         +60.3          r41
East     +47.1          +128.4          +22.0         +53.2          r41
=======  =============  ==============  ============  =============  ======

The input setup figures are the ready inputs ``up_rsp_ready``, ``pri_wdat_ready``
and ``mir_wdat_ready``, which cannot land in a flip-flop first (interface, section
1), and the east one, at ``mir_wdat_ready``, is the least setup slack at any port.
The least input hold is at ``up_wdat_data[125]``. The east input setup figure equals
the sign-off's own worst path from ``mir_wdat_ready`` in run r41 (its SS setup
report); the other figures were not compared with the sign-off's paths, whose
reports list only the worst paths of the block. The least hold slack of the block in the
functional mode, +8.3 ps at FF in run r41, lies between two flip-flops inside it.

4 Clocks
========

4.1 Clock tree
--------------

``clk_mc`` and ``clk_ref`` each enter at one south pin and drive a tree of their own. The
insertion delay and skew of the base in run r41 are given in the following table
(``make clock-report`` on the final layout, with the parasitics extracted by the flow).
Insertion delay is the rising edge's latency from the clock pin, midway between early
and late. The sinks are every flip-flop, clock gate and macro clock pin. Port registers
are the flip-flops next to a data port, and their offset is the largest distance from
the mean flip-flop arrival.

=========  ======  ==============  =========  =========  ============  ===========  ==========  ======
Clock      Corner  Insertion,      Skew, all  Skew,      Port regis-   Port regis-  Largest     Run
                   min/mean/max,   sinks, ps  flip-      ter skew,     ter offset,  slew, ps
                   ps                         flops, ps  ps            ps
=========  ======  ==============  =========  =========  ============  ===========  ==========  ======
clk_mc     SS      227.0 / 354.3   148.6      22.0       17.3          10.8         64.6        r41
                   / 375.6
clk_mc     TT      172.3 / 265.0   109.1      16.7       12.7          8.0          44.8        r41
                   / 281.4
clk_mc     FF      140.6 / 214.4   87.1       14.1       11.1          6.3          34.3        r41
                   / 227.7
clk_ref    SS      39.3 / 39.8     0.9        0.9        n/a           n/a          33.7        r41
                   / 40.2
clk_ref    TT      28.3 / 28.7     0.9        0.9        n/a           n/a          23.3        r41
                   / 29.2
clk_ref    FF      21.9 / 22.3     0.9        0.9        n/a           n/a          17.9        r41
                   / 22.8
=========  ======  ==============  =========  =========  ============  ===========  ==========  ======

The skew over all sinks is large because the clock gates sit on earlier levels of the
tree than the registers they feed (specification, section 6.1). The clock slew limit
is 60 ps at TT. At SS five pins reach up to 64.6 ps, all at the outputs of the macro
clock buffers (``clkbuf_macro_1`` to ``clkbuf_macro_5``), which no limit covers.

4.2 Insertion by kind of sink
-----------------------------

Each macro's clock pins hang on a buffer of their own, fed from the tree net that
brings them closest to the mean flip-flop arrival (specification, section 6.1). The
insertion of ``clk_mc`` by kind of sink in run r41 is given in the following table,
from the same report. The offset is the largest distance of a macro clock pin from the
mean flip-flop arrival. The mean flip-flop arrival here rests on the flow's parasitics
and lies within 1.2 ps of the sign-off figure of section 3.2.

======  =======================  =======================  =======================  ===========  ======
Corner  Flip-flops, min/mean/    Clock gates, min/mean/   Macros, min/mean/max,    Macro        Run
        max, ps                  max, ps                  ps                       offset, ps
======  =======================  =======================  =======================  ===========  ======
SS      347.8 / 355.1 / 369.8    227.0 / 278.8 / 303.4    357.2 / 363.2 / 375.6    20.5         r41
TT      260.0 / 265.5 / 276.7    172.3 / 210.1 / 228.3    266.9 / 272.0 / 281.4    15.9         r41
FF      209.5 / 214.8 / 223.7    140.6 / 171.1 / 186.7    215.2 / 219.9 / 227.7    12.8         r41
======  =======================  =======================  =======================  ===========  ======

The report fails a macro clock pin more than 45 ps from the mean flip-flop arrival at
any corner. The hold of the macro inputs is met by hold buffers and covered by the
sign-off timing of the run.

5 Resets
========

The top drives ``rst_mc_n`` and ``rst_ref_n`` low for at least the lengths in the
following table. Each is asserted asynchronously and released through its own
synchronizer, so the top needs no relation between the reset edges and the clocks. The
upstream port and both channel schedulers must be reset with ``rst_mc_n`` (interface,
section 7).

===============  ====================  ===================================================
Reset            Minimum length        Order and effect
===============  ====================  ===================================================
``rst_mc_n``     8 ``clk_mc`` cycles   every ready output is low from the second or third
                                       ``clk_mc`` edge after the fall and every valid output
                                       from the third or fourth; after the release
                                       ``up_req_ready`` stays low for the 256 cycles that
                                       clear the maps
``rst_ref_n``    4 ``clk_ref`` cycles  pacing stops, and traffic continues
both             both lengths          as ``rst_mc_n`` alone, with pacing restarted
===============  ====================  ===================================================

The reset of the ``clk_mc`` domain runs in two steps behind its synchronizer. Step 1
is a single flip-flop that samples the asynchronously asserted synchronizer output, and
its failure rate at assertion is given in specification 6.3. In run r41 the paths out of
step 1 have at least +376.6 ps of setup slack at SS, which gives an MTBF of 8.1e8 years
for six instances at one assertion a second in each (``make reset-mtbf``). In the ECO
they have at least +349.3 ps, which gives 5.9e7 years.

6 Scan
======

The block has full scan with 36 chains, shifted at 200 MHz with ``scan_en`` and
``test_mode`` high. ``test_mode`` holds every clock gate open. In the functional mode the
top ties ``scan_en``, ``test_mode`` and every ``scan_in`` low. The chains of the base
in run r41 (``make scan-sim`` on its final netlist) are given in the following table.
The ECO's chains are the same. An inverting chain delivers the complement of the
shifted-in bit at ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 12 40 8

   * - Chains
     - Clock
     - Length
     - Inverting
     - Ports
     - Run
   * - 0
     - ``clk_ref``
     - 2
     - no
     - ``scan_in[0]``, ``scan_out[0]``
     - r41
   * - 1 to 10
     - ``clk_mc``
     - 557
     - yes
     - ``scan_in[n]``, ``scan_out[n]``
     - r41
   * - 11
     - ``clk_mc``
     - 558
     - no
     - ``scan_in[11]``, ``scan_out[11]``
     - r41
   * - 12 to 34
     - ``clk_mc``
     - 557
     - yes
     - ``scan_in[n]``, ``scan_out[n]``
     - r41
   * - 35
     - ``clk_mc``
     - 549
     - yes
     - ``scan_in[35]``, ``scan_out[35]``
     - r41

The two stages of each reset synchronizer are not on a chain. Run r41 shifted 622
cycles through every chain of the base and of the ECO in simulation and compared every
bit.

7 Power
=======

7.1 Functional mode
-------------------

The power of the functional mode is computed by the sign-off's power check on the
final netlist of run r41, once for each corner, with the parasitics extracted at that
corner and the activity of the bench's sustained ``workload`` run (seed 1, 9.2 us at
1.1 GHz). The corner sets the cells' Liberty (SS 0.63 V and 100 C, TT 0.7 V and 25 C,
FF 0.77 V and 0 C) and the extraction. The activity comes from a simulation without
cell delays, so it is the same at every corner and glitch power is left out. The mode
sets the constraints, which give the clock periods that the workload is held to and the
port loads. The results are given in the following table, which ``make power-table
RUN=r41`` writes from the reports of the runs (scripts/power.mk).

.. include:: power_table.rst

The macros have typical views only, so every corner takes the same macro power: their
typical Liberty power at the workload's activity, and a fixed 3.0 mW for each 256x128
and 2.0 mW for each 64x64 macro (signoff/mfs.limits.toml), 19.0 mW in all. The macro
column is therefore an estimate, and it is most of the total. The fixed 19.0 mW appears
in the total and the macro column, but not in the leakage column. The cells alone
(clock network, flip-flops and combinational logic) take 17.9 mW at SS, 21.6 mW at TT
and 28.1 mW at FF, which follows the supply voltage. Their leakage, the leakage column
less the macros' 1.03 mW, is 0.62 mW at SS against 0.08 mW at TT. The top holds six
instances, so it takes six times these figures.

7.2 Scan shift mode
-------------------

The sign-off's power check cannot give the power of the shift mode. In the shift mode it
fails, because the workload runs ``clk_mc`` at 0.909 ns where the shift constraints set
5 ns. A workload run at 5 ns would not help either, since the sign-off's simulations
of the netlist hold ``scan_en`` and ``test_mode`` low, so the chains never shift and
the figure would be that of functional traffic on a slow clock.

The shift row of the table is therefore an estimate of the project's own (``make
shift-power``). The scan shift simulation of the final netlist shifts random bits
through all 36 chains at 200 MHz with ``test_mode`` high and both resets asserted, and
writes the activity of every net over the last 62 cycles (312 ns), once the longest
chain is full. scripts/shift_power.tcl sets that activity on every pin of each net and
computes the power at TT, with the sign-off's TT parasitics and the shift constraints.
In run r41 all 77,475 nets are annotated. 4,063 of them are unknown for part of the
window, and their toggles count only while they are known. The macro column of this
row holds only the macros' Liberty power at the 200 MHz clock, without the fixed
figures. Glitches are left out here too, since the simulation has no cell delays. The shift power has not
been computed at SS or FF, and it has not been signed off.

8 Supply grid and IR drop
=========================

The grid has rails on M1 and M2, straps on M5 and M6, and straps on M8 (horizontal)
and M9 (vertical) over the whole block. Its widths and pitches are given in
specification, section 7. The top's bumps land on the M9 straps: each rail's M9 straps
repeat within 16 um less their width, so a 16 um bump pad touches a strap of its rail
wherever the bump grid falls. The block's VDD and VSS pins are its M9 straps.

The static IR drop was signed off with ideal supplies at the bump pads, on a 50 um bump
grid a rail with the ground grid 25 um off the power grid in x and y, at the bump
offset that leaves a die point farthest from its rail's nearest pad
(scripts/ir_sources.py, signoff/mfs_power.toml). The figures are given in the following
table.

===============================  ===============================  ======
Item                             Value                            Run
===============================  ===============================  ======
Bump grid offset (x, y)          21.0, 19.0 um                    r41
Farthest die point from a pad    61.0 um                          r41
Feed points                      VDD 663, VSS 612                 r41
Drop VDD                         1.06% (7.44 mV at 0.7 V)         r41
Drop VSS                         1.92% (13.4 mV at 0.7 V)         r41
Worst point                      ``u_rdat0``, (48.352, 16.08) um  r41
===============================  ===============================  ======

The limit is 2% a rail for the drop of the block and the top together, since their
drops add. The block was signed off against the whole 2% from ideal supplies at its
bumps, so in run r41 it takes 1.06% of VDD and 1.92% of VSS, and leaves the top
(bumps, package and supply network up to the bumps) 0.94% on VDD and 0.08% on VSS.
The VSS share left to the top is small, and must be checked at the top level. The drop
was computed at TT power and voltage, and the macro power in it is an estimate.

9 Routing over the block
========================

The block routes its signals on M1 to M7. One M7 track in three is reserved for the
top over the whole block: M7 runs vertically on a 0.064 um pitch from 0.016 um off
the die's west edge, and every track with index 3k + 2 (x = 0.144 + 0.192k um from the
die's west edge) is left out of the block's track grid. The block's grid lands its M8
via stacks on M7 only beside these tracks. In run r41 the base, the ECO and the grade
hold no signal or supply shape on a reserved track (``make final-check``).

M8 and M9 carry the block's supply grid only. Each rail's straps are 1.9 um wide on a
5.8 um pitch on both layers, with the other rail's strap between them, so no signal of
the top can cross the block on M8 or M9.

10 Views and kits
=================

The top receives three sets of views: the base design, the ECO after the kit update,
and the DDR5-4800 grade (section 11.6).
Each set holds the GDS, the netlist, the abstract (LEF), a timing model for each of SS,
TT and FF, the extracted parasitics (SPEF) at each of those corners and the constraints
(SDC) of each mode. ``make handoff`` builds all three sets, and ``make signoff`` runs it. The
sets and their kits are given in the following table.

========  ====================================  ==========================
Set       Kit                                   Folder
========  ====================================  ==========================
Base      the installed ASAP7 kit               build/flow/views/handoff
ECO       the updated kit that                  build/eco/views/handoff
          ``make kit-update`` writes under
          build/kit
Grade     the same updated kit                  build/mfs_4800/views/handoff
========  ====================================  ==========================

The updated kit bans the 33- and 333-leg AO, OA, AOI and OAI cells and every SLVT cell
below unit drive, and has 12% more wire capacitance on M1 to M7. Outline, pins and
macros stay those of the base, and the ECO's sign-off configuration holds outline,
pins, pin order and clock tree to the base layout (signoff/mfs_eco.toml). A top built
on the base views can therefore take the ECO views without a floorplan change.

Each timing model is written in a session of its own corner, from constraints without
the driving cells, so that the top's own drivers time the inputs. With several corners
loaded, a model takes the slow corner's delays for every corner and hides hold misses
at the top. ``make handoff`` therefore checks that every output's clock-to-output delay
grows from FF to TT to SS (scripts/view_check.py), and ``make view-check-bad`` shows
that the check fails when the SS model is given as the FF one. The kit has one set of
extraction rules, so the three SPEF files of a set hold the same extraction under each
corner's name.

``make handoff`` then times each set twice at each corner, once as the timing model in
a top whose ports are the block's pins and once flat (final netlist and SPEF), with the
same port context: each data input driven from a DFFHQNx1 on ``clk_mc`` (its
clock-to-output as the drive), each data output loading such a flip-flop's data pin,
zero external delay, and the sign-off's variation (5% on cells and nets, 10% on the
macros in the flat session). It compares the setup and hold slack of every data port
bit and fails on a difference over 15 ps (scripts/view_top.py); ``make view-top-bad``
shows that it fails when the SS model is given as the FF one (setup 331.1 ps and hold
284.6 ps apart on the base's views of run r37). The comparison of run r41 is given in
the following table (worst slack in this context, model against flat, and the largest
difference of any port bit).

======  ======  ======================  ======================  ======================
Set     Corner  Setup, model / flat     Hold, model / flat      Largest difference,
                                                                inputs / outputs
======  ======  ======================  ======================  ======================
Base    SS      +102.9 / +103.7 ps      -258.0 / -258.2 ps      8.3 / 1.3 ps
Base    TT      +335.3 / +335.5 ps      -198.1 / -198.3 ps      4.2 / 0.6 ps
Base    FF      +462.0 / +462.6 ps      -165.9 / -166.1 ps      2.1 / 0.7 ps
ECO     SS      +60.6 / +61.2 ps        -263.7 / -264.1 ps      1.8 / 1.3 ps
ECO     TT      +305.9 / +306.1 ps      -201.7 / -201.9 ps      0.7 / 0.7 ps
ECO     FF      +442.7 / +443.1 ps      -169.3 / -169.5 ps      2.1 / 0.8 ps
======  ======  ======================  ======================  ======================

The hold slack is negative in this context only because the flip-flops outside are
clocked at the top's port with no insertion delay, while the block's registers are
clocked through its tree (section 4); a top that clocks them at the mean arrival, as
the port budgets assume (section 3), has the port slack of section 3.3 instead. Setup
agrees within 2.1 ps on every port bit. The largest difference is in the base's hold at
``up_rsp_ready`` at every corner, where the model gives up to 8.3 ps less hold slack
than flat timing (SS), so it errs on the safe side. In the ECO the model gives at most
0.7 ps more hold slack than flat timing on any port bit. On an output the hold
difference is at most 0.4 ps. The 31 bits of ``up_req_data[63:33]``
reach no cell in either session.

The timing models hold the block's 5% variation inside their input setup and hold
checks, but not in their delays. The same comparison with no derate in either session
(scripts/view_top.py with ``--no-derate``, on the views of run r37) matched the outputs
within 1.3 ps, and put the inputs up to 37.4 ps apart (ECO, SS), the model
pessimistic. A top that applies its 5% cell and net derate to the block's model, as
the comparison above does, therefore counts the block's variation once on every port
path. A top that also derates timing checks (``-cell_check``) would count it twice on
the inputs.

For flat timing at the top, note that OpenSTA with ``read_spef -path`` on the block's
instance left the port nets without their wire capacitance in this project's trial
(0.6 fF where the SPEF holds 7.4 fF on ``pri_wdat_ready``, run r18, on release 1.0's
layout). The top's flat timing should check that its port nets carry the block's
parasitics.

The base and ECO sets are rebuilt from a clean checkout by ``make handoff`` (the base flow first,
then ``make kit-update`` and the ECO stages). No view has been used in a real top; the
comparison above is a one-level top of the project's own.

11 The DDR5-4800 grade
======================

11.1 What differs
-----------------

``mfs_4800`` is the 1.2 GHz grade of the block for DDR5-4800 parts (specification,
section 11). It has the base's ports, outline, pin plan and macros, so the top places
it in the slot of the base and wires it the same way. It differs in the following
ways.

- ``clk_mc`` is 0.833 ns. A demand read reaches its channel command in at most 4
  cycles, 3.33 ns, and each path carries one line every two cycles, 38.4 GB/s.
- It is built on the updated kit (section 10) from synthesis on, with no banned cell,
  and its parasitics and timing views are those of the updated kit.
- The port budgets are the base's in picoseconds: 360 ps north, 320 ps west and 500 ps
  east of external delay, in and out, from the mean clock arrival (section 3.1).
- The pacing tick of ``clk_ref`` is 24 cycles of ``clk_mc``.
- The macros' M5 straps are denser, and the placement, clock tree and routing are the
  grade's own. Pins, pin order and outline equal the base's final layout, which the
  grade's sign-off holds (signoff/mfs_4800.toml, ``[frozen]``).
- Each macro clock pin has a clock gate of its own, and the macros skip the reads that
  nothing uses (specification, sections 11.8 and 11.9). Every port sees each transfer
  in the same cycle as in the base. In run r41 the 12 runs of the bench gave every
  port the base's value in every cycle wherever the base's value is known (``make
  grade-ports``). The macros are not clocked while idle, so the top sees a smaller
  current at the macro row (section 11.4).
- The grade's constraints hold every pin to 320 ps of transition, and the grade's view
  set holds the same limit in its SDC.
- Every path out of reset step 1 is held to 533 ps (609 ps in the base and the ECO),
  so that the step keeps at least 300 ps to resolve after an assertion of ``rst_mc_n``
  (specification, section 11.7). The bound lies inside the block and asks nothing of
  the top. In run r41 the step keeps 344.8 ps, an MTBF of 3.5e7 years for six
  instances at one assertion a second in each (``make reset-mtbf GRADE=mfs_4800``).

The grade's scan chains have the base's ports and clocks, but lengths and polarities of
their own. The chains of run r41 (``make scan-sim`` on the grade's final netlist) are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 12 40 8

   * - Chains
     - Clock
     - Length
     - Inverting
     - Ports
     - Run
   * - 0
     - ``clk_ref``
     - 2
     - no
     - ``scan_in[0]``, ``scan_out[0]``
     - r41
   * - 1 to 8
     - ``clk_mc``
     - 558
     - no
     - ``scan_in[n]``, ``scan_out[n]``
     - r41
   * - 9
     - ``clk_mc``
     - 559
     - yes
     - ``scan_in[9]``, ``scan_out[9]``
     - r41
   * - 10 to 34
     - ``clk_mc``
     - 558
     - no
     - ``scan_in[n]``, ``scan_out[n]``
     - r41
   * - 35
     - ``clk_mc``
     - 534
     - no
     - ``scan_in[35]``, ``scan_out[35]``
     - r41

11.2 Slack at the ports
-----------------------

The worst port slack of the grade by edge in run r41 is given in the following table
(setup at SS, hold at FF, functional mode), from the worst port path of each edge in
the grade's sign-off timing. For the base these paths give the figures of ``make
port-slack`` (section 3.3). The budgets and loads are those of section 3.1. The reset
inputs and the functional mode's scan outputs are bounded to one period of the grade,
833 ps.

=======  =============  ==============  ============  =============  ======
Edge     Input setup,   Output setup,   Input hold,   Output hold,   Run
         ps             ps              ps            ps
=======  =============  ==============  ============  =============  ======
North    +33.1          +157.8          +13.3         +48.1          r41
West     +76.9          +65.1           +11.5         +55.9          r41
East     +4.3           +77.7           +19.9         +50.8          r41
=======  =============  ==============  ============  =============  ======

The input setup figures are the ready inputs ``up_rsp_ready``, ``pri_wdat_ready`` and
``mir_wdat_ready``, which cannot land in a flip-flop first (interface, section 1). The
east one, +4.3 ps at ``u_order.g_channel[1].wdat_rptr[1]``, is the least slack of the
grade, setup or hold, at any corner. The least input hold is +11.5 ps at
``pri_ret_valid``. The least hold slack of the grade, +6.9 ps at FF, lies between two
flip-flops inside it.

11.3 Clocks
-----------

The insertion delay and skew of the grade's ``clk_mc`` in run r41 are given in the
following table (``make clock-report GRADE=mfs_4800`` on the final layout, with the
parasitics extracted by the flow), measured as in section 4.1.

======  ===========================  =========  ===========  ===========  ============  ==========  ======
Corner  Insertion at flip-flops,     Skew, all  Skew, flip-  Port regis-  Macro         Largest     Run
        min/mean/max, ps             sinks, ps  flops, ps    ter offset,  offset, ps    slew, ps
                                                             ps
======  ===========================  =========  ===========  ===========  ============  ==========  ======
SS      310.4 / 323.3 / 337.4        174.7      27.0         12.8         21.8          71.4        r41
TT      232.4 / 242.5 / 253.7        128.5      21.4         9.9          13.6          47.5        r41
FF      188.5 / 197.2 / 208.6        104.8      20.1         8.5          8.6           42.1        r41
======  ===========================  =========  ===========  ===========  ============  ==========  ======

Each macro clock pin is driven by an ICGx5 that stands beside it, and the gates of a
macro hang on a buffer of their own at the tree net whose arrival puts the macro pins
nearest the flip-flops' mean (specification, section 11.8). At SS the clock gates lie
170.4 to 294.3 ps from the pin, and the macro clock pins 316.6 to 345.0 ps, up to
21.8 ps from the flip-flops' mean, within the 45 ps of section 4.2. In the grade's
sign-off the mean arrival at the flip-flops, the reference of the port budgets, is
322.0 ps at SS, 242.1 ps at TT and 197.2 ps at FF. The largest slew of the tree at TT
is 47.5 ps, at the output of ``u_steer.u_fmap1``'s clock gate, and no sink is over
36.5 ps, within the 60 ps limit. At SS 14 pins reach up to 71.4 ps, the worst at the
same gate output, which no limit covers. ``clk_ref`` has 29.6, 21.7 and 17.2 ps of
insertion at SS, TT and FF, with at most 0.1 ps of skew.

11.4 Power
----------

The power of the grade is computed as in section 7, with the workload at 0.833 ns and
the macros at the limits' 3.3 mW for each 256x128 and 2.2 mW for each 64x64, 20.9 mW
in all, on top of the macros' Liberty, which is almost all clock pin energy. The
results are given in the following table, which ``make power-table GRADE=mfs_4800
RUN=r41`` writes from the reports of the runs. It keeps the rows of runs r26, r31 and
r35, which are the layouts of releases 1.1, 1.2 and 1.2.1, and those of run r37, the
previous layout.

.. include:: power_table_4800.rst

In run r41 the grade takes 49.8 mW at TT on the workload, 46.0 mW at SS and 56.6 mW
at FF. The macros' Liberty part is 5.7 mW, since each macro clock pin toggles only in
cycles that may access its port, and the macros skip the reads that nothing uses. The
macro access counts of the workload give 42.0 mW for the 13 clock pins free running
and 4.2 mW gated (run r41, doc/macro_access_4800.rst). The cells alone take 19.5 mW
at SS, 23.2 mW at TT and 30.1 mW at FF. In the shift row the macros are clocked only
when the chains' data opens their gates. The shift row is the project's own estimate,
as for the base (section 7.2), and has not been signed off.

11.5 Supply grid and IR drop
----------------------------

The grade's grid is the base's but for the macros' M5 straps (specification, section
11.5). Its M9 straps are the base's, so the bumps land on them as in section 8 and
the feed points of the worst bump offset are the same (signoff/mfs_4800_power.toml).
The figures of run r41 are given in the following table.

===============================  ===============================  ======
Item                             Value                            Run
===============================  ===============================  ======
Bump grid offset (x, y)          21.0, 19.0 um                    r41
Drop VDD                         0.45% (3.12 mV at 0.7 V)         r41
Drop VSS                         0.77% (5.41 mV at 0.7 V)         r41
Worst point                      ``u_rtry``, (38.902, 16.08) um   r41
===============================  ===============================  ======

The grade takes 0.45% of VDD and 0.77% of VSS from ideal supplies at its bumps, and
leaves the top 1.55% and 1.23% of the 2% limit. This share holds only with the macros'
clocks gated as they are (section 11.1), since free-running macro clocks draw much more
current at the macro row.

11.6 Views
----------

The grade's view set, in build/mfs_4800/views/handoff, holds the same files as the
base's (section 10), written from the updated kit, and ``make handoff`` checks it in
the same way. Its SDC holds every pin to 320 ps of transition, and the bound on the
paths out of reset step 1 as the grade's constraints do. In run r41 the comparison of
its timing models with flat timing gave the following results, in the context of
section 10.

======  ======================  ======================  ======================
Corner  Setup, model / flat     Hold, model / flat      Largest difference,
                                                        inputs / outputs
======  ======================  ======================  ======================
SS      +108.4 / +109.4 ps      -212.0 / -212.2 ps      6.2 / 1.4 ps
TT      +301.1 / +301.9 ps      -163.8 / -164.0 ps      4.1 / 1.0 ps
FF      +407.9 / +408.6 ps      -140.9 / -140.9 ps      3.0 / 0.8 ps
======  ======================  ======================  ======================

Setup agrees within 3.7 ps on every port bit, the largest difference at
``mir_cmd_ready`` at SS, where the model gives less slack. The largest difference is in
hold at ``pri_cmd_ready``, 6.2 ps at SS, where the model gives less slack than flat
timing.

11.7 Rebuilding the grade
-------------------------

``make kit-update`` writes the updated kit under build/kit, and ``make GRADE=mfs_4800
synth final gds`` builds the grade from the RTL into build/mfs_4800 (the synthesis
waits for the kit). ``make handoff`` builds the grade's views into
build/mfs_4800/views/handoff beside the base's and the ECO's, with the same corner
check and the same comparison of the timing models with flat timing (section 10),
and ``make signoff`` builds and signs off all three configurations. The views of the
grade are written from the updated kit.

Releases 1.1, 1.2 and 1.2.1 of the grade are built from their release commits,
42e2749, 5319c06 and fb952cf, in the same way: ``git checkout`` of the commit, then
``make kit-update`` and ``make GRADE=mfs_4800 synth final gds``. Their figures are
those of this document at the same commit.
