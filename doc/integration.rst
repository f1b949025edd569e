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

Every figure below names the run that produced it. Run r16 is ``make signoff`` from a
clean checkout of commit eb14187 (runs/r16_release_signoff.rst), or one of the
project's scripts run on its layout and sign-off outputs. Run r08 fixed the outline.
The macros have typical timing and power views only, so timing and power that rest on
them are estimates.

2 Outline and pins
==================

2.1 Outline
-----------

The outline is fixed at RTL freeze (specification, section 9) and is given in the
following table.

==========================  ========================  ======
Item                        Value                     Run
==========================  ========================  ======
Die                         207.360 x 155.520 um      r08
Core                        201.744 x 151.200 um      r08
Die area                    32,248.6 um2              r08
Standard cells placed       66,038                    r16
Utilization of the core     56.6%                     r16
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

The pins of run r16 are counted by edge and layer in the following table, from its
final DEF.

=======  ==================  =====  =====  ======
Edge     Ports               M4     M5     Run
=======  ==================  =====  =====  ======
North    ``up_*``            0      637    r16
West     ``pri_*``           629    0      r16
East     ``mir_*``           629    0      r16
South    clocks, resets,     0      78     r16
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
flip-flops, measured from the ``clk_mc`` pin, as given in the following table.

======  =====================  ======
Corner  Mean arrival, ps       Run
======  =====================  ======
SS      338.0                  r16
TT      252.2                  r16
FF      204.1                  r16
======  =====================  ======

3.3 Slack at the ports
----------------------

The worst port slack of run r16 by edge is given in the following table (setup at SS,
hold at FF, functional mode). It comes from ``make port-slack`` (scripts/port_slack.tcl),
which times the final layout in OpenROAD with the constraints of the mode and the
parasitics that the sign-off extracted.

=======  =============  ==============  ============  =============  ======
Edge     Input setup,   Output setup,   Input hold,   Output hold,   Run
         ps             ps              ps            ps
=======  =============  ==============  ============  =============  ======
North    +41.0          +148.0          +6.7          +54.2          r16
West     +135.9         +107.8          +12.2         +59.0          r16
East     +52.0          +122.6          +12.3         +54.9          r16
=======  =============  ==============  ============  =============  ======

This report reads up to 2.4 ps more slack than the sign-off's own worst port paths of
the same run, which are +105.4 ps of output setup at SS (``pri_wdat_data[148]``) and
+6.5 ps of input hold at FF (``up_wdat_data[178]``). The north input setup figure is
``up_rsp_ready`` and the east one ``mir_wdat_ready``, the ready inputs that cannot land
in a flip-flop first (interface, section 1). The north input hold figure is also the
least hold slack of the block in the functional mode.

4 Clocks
========

4.1 Clock tree
--------------

``clk_mc`` and ``clk_ref`` each enter at one south pin and drive a tree of their own. The
insertion delay and skew of run r16 are given in the following table (``make
clock-report`` on the final layout, with the parasitics extracted by the flow).
Insertion delay is the rising edge's latency from the clock pin, midway between early
and late. The sinks are every flip-flop, clock gate and macro clock pin. Port registers
are the flip-flops next to a data port, and their offset is the largest distance from
the mean flip-flop arrival.

=========  ======  ==============  =========  =========  ============  ===========  ==========  ======
Clock      Corner  Insertion,      Skew, all  Skew,      Port regis-   Port regis-  Largest     Run
                   min/mean/max,   sinks, ps  flip-      ter skew,     ter offset,  slew, ps
                   ps                         flops, ps  ps            ps
=========  ======  ==============  =========  =========  ============  ===========  ==========  ======
clk_mc     SS      204.6 / 335.0   148.7      17.9       15.2          8.9          64.7        r16
                   / 353.3
clk_mc     TT      153.8 / 249.7   111.4      14.2       10.3          5.6          44.8        r16
                   / 265.2
clk_mc     FF      125.4 / 202.1   90.7       13.8       8.9           4.6          37.4        r16
                   / 216.1
clk_ref    SS      28.3            0.1        0.1        n/a           n/a          20.5        r16
clk_ref    TT      20.8            0.1        0.1        n/a           n/a          14.3        r16
clk_ref    FF      16.5            0.1        0.1        n/a           n/a          11.3        r16
=========  ======  ==============  =========  =========  ============  ===========  ==========  ======

The skew over all sinks is large because the clock gates sit on earlier levels of the
tree than the registers they feed (specification, section 6.1). The clock slew limit
is 60 ps at TT. At SS five pins reach up to 64.7 ps, the worst at the output of a macro
clock buffer (``clkbuf_macro_2``), which no limit covers.

4.2 Insertion by kind of sink
-----------------------------

Each macro's clock pins hang on a buffer of their own, fed from the tree net that
brings them closest to the mean flip-flop arrival (specification, section 6.1). The
insertion of ``clk_mc`` by kind of sink in run r16 is given in the following table,
from the same report. The offset is the largest distance of a macro clock pin from the
mean flip-flop arrival. The mean flip-flop arrival here rests on the flow's parasitics
and lies within 2.1 ps of the sign-off figure of section 3.2.

======  =======================  =======================  =======================  ===========  ======
Corner  Flip-flops, min/mean/    Clock gates, min/mean/   Macros, min/mean/max,    Macro        Run
        max, ps                  max, ps                  ps                       offset, ps
======  =======================  =======================  =======================  ===========  ======
SS      326.9 / 335.8 / 344.8    204.6 / 256.9 / 283.3    332.7 / 340.2 / 353.3    17.5         r16
TT      244.2 / 250.3 / 258.4    153.8 / 193.3 / 213.5    249.1 / 255.1 / 265.2    14.9         r16
FF      196.6 / 202.6 / 210.3    125.4 / 158.0 / 175.0    202.7 / 207.8 / 216.1    13.5         r16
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
its failure rate at assertion is given in specification 6.3 (MTBF 6.8e13 years for six
instances at one assertion a second in each, run r16). The step paths have +494.8 ps
of setup slack at least at SS in run r16.

6 Scan
======

The block has full scan with 36 chains, shifted at 200 MHz with ``scan_en`` and
``test_mode`` high. ``test_mode`` holds every clock gate open. In the functional mode the
top ties ``scan_en``, ``test_mode`` and every ``scan_in`` low. The chains of run r16
(``make scan-sim`` on its final netlist) are given in the following table. An inverting
chain delivers the complement of the shifted-in bit at ``scan_out``.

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
     - r16
   * - 1 to 9
     - ``clk_mc``
     - 535
     - yes
     - ``scan_in[n]``, ``scan_out[n]``
     - r16
   * - 10
     - ``clk_mc``
     - 536
     - no
     - ``scan_in[10]``, ``scan_out[10]``
     - r16
   * - 11 to 34
     - ``clk_mc``
     - 535
     - yes
     - ``scan_in[n]``, ``scan_out[n]``
     - r16
   * - 35
     - ``clk_mc``
     - 528
     - no
     - ``scan_in[35]``, ``scan_out[35]``
     - r16

The two stages of each reset synchronizer are not on a chain. Run r16 shifted 600
cycles through every chain in simulation and compared every bit.

7 Power
=======

7.1 Functional mode
-------------------

The power of the functional mode is computed by the sign-off's power check on the
final netlist of run r16, once for each corner, with the parasitics extracted at that
corner and the activity of the bench's sustained ``workload`` run (seed 1, 9.2 us at
1.1 GHz). The corner sets the cells' Liberty (SS 0.63 V and 100 C, TT 0.7 V and 25 C,
FF 0.77 V and 0 C) and the extraction. The activity comes from a simulation without
cell delays, so it is the same at every corner and glitch power is left out. The mode
sets the constraints, which give the clock periods that the workload is held to and the
port loads. The results are given in the following table, which ``make power-table
RUN=r16`` writes from the reports of the runs (scripts/power.mk).

.. include:: power_table.rst

The macros have typical views only, so every corner takes the same macro power: their
typical Liberty power at the workload's activity, and a fixed 3.0 mW for each 256x128
and 2.0 mW for each 64x64 macro (signoff/mfs.limits.toml), 19.0 mW in all. The macro
column is therefore an estimate, and it is most of the total. The fixed 19.0 mW appears
in the total and the macro column, but not in the leakage column. The cells alone
(clock network, flip-flops and combinational logic) take 15.5 mW at SS, 18.7 mW at TT
and 24.2 mW at FF, which follows the supply voltage. Their leakage, the leakage column
less the macros' 1.03 mW, is 0.55 mW at SS against 0.07 mW at TT. The top holds six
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
All 68,366 nets are annotated. 3,579 of them are unknown for part of the window, and
their toggles count only while they are known. The macro column of this row holds only
the macros' Liberty power at the 200 MHz clock, without the fixed figures. Glitches are
left out here too, since the simulation has no cell delays. The shift power has not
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
Bump grid offset (x, y)          21.0, 19.0 um                    r16
Farthest die point from a pad    61.0 um                          r16
Feed points                      VDD 663, VSS 612                 r16
Drop VDD                         1.06% (7.43 mV at 0.7 V)         r16
Drop VSS                         1.91% (13.3 mV at 0.7 V)         r16
Worst point                      ``u_rdat0``, (48.352, 16.08) um  r16
===============================  ===============================  ======

The limit is 2% a rail for the drop of the block and the top together, since their
drops add. The block was signed off against the whole 2% from ideal supplies at its
bumps, so in run r16 it takes 1.06% of VDD and 1.91% of VSS, and leaves the top
(bumps, package and supply network up to the bumps) 0.94% on VDD and 0.09% on VSS.
The VSS share left to the top is small, and must be checked at the top level. The drop
was computed at TT power and voltage, and the macro power in it is an estimate.

9 Routing over the block
========================

The block routes its signals on M1 to M7. One M7 track in three is reserved for the
top over the whole block: M7 runs vertically on a 0.064 um pitch from 0.016 um off
the die's west edge, and every track with index 3k + 2 (x = 0.144 + 0.192k um from the
die's west edge) is left out of the block's track grid. The block's grid lands its M8
via stacks on M7 only beside these tracks. Run r16 holds no signal or supply shape on
a reserved track (``make final-check``).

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
shows that it fails when the SS model is given as the FF one (setup 351.7 ps and hold
301.5 ps apart). Run r18 ran the comparison on the views of run r16, with the results
in the following table (worst slack in this context, model against flat, and the
largest difference of any port bit).

======  ======  ======================  ======================  ======================
Set     Corner  Setup, model / flat     Hold, model / flat      Largest difference,
                                                                inputs / outputs
======  ======  ======================  ======================  ======================
Base    SS      +123.1 / +124.0 ps      -239.3 / -239.5 ps      8.5 / 1.4 ps
Base    TT      +349.3 / +349.8 ps      -183.1 / -183.4 ps      6.7 / 0.8 ps
Base    FF      +474.0 / +474.6 ps      -154.3 / -154.4 ps      5.9 / 0.8 ps
ECO     SS      +81.3 / +82.1 ps        -244.2 / -244.5 ps      9.1 / 1.5 ps
ECO     TT      +321.2 / +321.7 ps      -186.3 / -186.6 ps      7.0 / 0.9 ps
ECO     FF      +452.0 / +452.6 ps      -156.5 / -156.5 ps      6.0 / 0.9 ps
======  ======  ======================  ======================  ======================

The hold slack is negative in this context only because the flip-flops outside are
clocked at the top's port with no insertion delay, while the block's registers are
clocked through its tree (section 4); a top that clocks them at the mean arrival, as
the port budgets assume (section 3), has the port slack of section 3.3 instead. The largest setup difference is at ``up_rsp_ready``, a
high-fanout input, in every row: there the model is optimistic in setup by up to
9.1 ps (ECO, SS), so the top should keep 10 ps of setup margin on that input; it is
also the port with the least input setup slack at sign-off (+41.0 ps, section 3.3). The
largest hold difference on an input is 7.4 ps (base, SS, also ``up_rsp_ready``, where
the model is pessimistic), and on an output 0.4 ps. The 31 bits of
``up_req_data[63:33]`` reach no cell in either session.

The timing models hold the block's 5% variation inside their input setup and hold
checks, but not in their delays. In run r18 the same comparison with no derate in
either session (``--no-derate``) matched the outputs within 1.5 ps, and put the
inputs up to 35.4 ps apart (ECO, SS), the model pessimistic. A top that applies its 5%
cell and net derate to the block's model, as the comparison above does, therefore
counts the block's variation once on every port path. A top that also derates timing
checks (``-cell_check``) would count it twice on the inputs.

For flat timing at the top, note that OpenSTA with ``read_spef -path`` on the block's
instance left the port nets without their wire capacitance in this project's trial
(0.6 fF where the SPEF holds 7.4 fF on ``pri_wdat_ready``, run r18): the top's flat
timing should check that its port nets carry the block's parasitics.

The base and ECO sets are rebuilt from a clean checkout by ``make handoff`` (the base flow first,
then ``make kit-update`` and the ECO stages). No view has been used in a real top; the
comparison above is a one-level top of the project's own.

11 The DDR5-4800 grade
======================

11.1 What differs
-----------------

``mfs_4800`` is the 1.2 GHz grade of the block for DDR5-4800 parts (specification,
section 11). It has the base's RTL, ports, outline, pin plan and macros, so the top
places it in the slot of the base and wires it the same way. It differs in the
following ways.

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
- From release 1.2 each macro clock pin has a clock gate of its own, and the macros
  skip the reads that nothing uses (specification, sections 11.8 and 11.9). Every
  port sees each transfer in the same cycle as in the base and in release 1.1. The
  macros are not clocked while idle, so their clock pins take 5.2 mW of the workload's
  power at TT instead of 43.0 mW, and the top sees a smaller current at the macro row.
- From release 1.2 the grade's constraints hold every pin to 320 ps of transition,
  and the grade's view set holds the same limit in its SDC.
- From release 1.2.1 every path out of reset step 1 is held to 533 ps, so that the
  step keeps at least 300 ps to resolve after an assertion of ``rst_mc_n``
  (specification, section 11.7). The bound lies inside the block and asks nothing of
  the top. Release 1.2.1 keeps 344.9 ps, an MTBF of 3.6e7 years for six instances at
  one assertion a second in each (run r34b, the release run's layout).

Every figure of this section names its run. Run r26 is ``make signoff`` of release
1.1 of the grade from a clean checkout (runs/r26_grade_signoff.rst), run r31 that of
release 1.2 (runs/r31_make_signoff.rst) and run r35 that of release 1.2.1
(runs/r35_make_signoff.rst), or one of the project's scripts on their layouts and
sign-off outputs.

11.2 Slack at the ports
-----------------------

The worst port slack of the grade by edge is given in the following table (setup at
SS, hold at FF, functional mode), from ``make port-slack GRADE=mfs_4800`` on the
parasitics that the grade's sign-off extracted. The rows of run r21 are the grade's
first layout, with the base's settings throughout. The budgets and loads are those of
section 3.1. The reset inputs and the functional mode's scan outputs are bounded to
one period of the grade, 833 ps.

=======  =============  ==============  ============  =============  ======
Edge     Input setup,   Output setup,   Input hold,   Output hold,   Run
         ps             ps              ps            ps
=======  =============  ==============  ============  =============  ======
North    +42.6          +109.7          +9.8          +57.1          r21
West     +91.0          +92.2           +7.8          +67.4          r21
East     +23.8          +113.0          +25.0         +55.9          r21
North    +27.2          +137.2          +10.0         +53.2          r26
West     +69.5          +101.6          +12.6         +59.8          r26
East     +11.0          +88.8           +22.6         +47.6          r26
North    +59.4          +174.8          +2.8          +56.1          r31
West     +101.8         +100.0          +8.9          +60.2          r31
East     +27.2          +92.9           +11.4         +52.8          r31
North    +50.7          +164.5          +2.9          +55.1          r35
West     +56.7          +80.0           +12.0         +60.5          r35
East     +34.6          +79.0           +15.0         +48.7          r35
=======  =============  ==============  ============  =============  ======

In every run the north, west and east input setup figures are the ready inputs
``up_rsp_ready``, ``pri_wdat_ready`` and ``mir_wdat_ready``, which cannot land in a
flip-flop first (interface, section 1). In runs r26 and r31 the east input was the
least setup slack of the grade; in run r35 it has +34.6 ps, and the least setup slack
of the grade lies inside the block. The least input hold is +2.9 ps at
``up_wdat_data[226]`` in run r35, and hold at FF has the least margin of the grade's
figures (specification, section 11.6).

Until run r35 ``make port-slack`` read the constraints before the parasitics, so the
port budgets took their reference pin on a layout without wires. The rows of runs
r21 to r31 were read that way. With the parasitics read first, as sign-off reads
them, run r31's hold figures move by about 3 ps, the inputs up and the outputs down
(its north input hold reads +5.9 ps against the +2.8 ps above), and its setup figures
by under 1 ps (run r33).

11.3 Clocks
-----------

The insertion delay and skew of the grade's ``clk_mc`` are given in the following
table (``make clock-report GRADE=mfs_4800`` on the final layout, with the parasitics
extracted by the flow), measured as in section 4.1. ``clk_ref`` is as in the base.

======  ===========================  =========  ===========  ===========  ============  ==========  ======
Corner  Insertion at flip-flops,     Skew, all  Skew, flip-  Port regis-  Macro         Largest     Run
        min/mean/max, ps             sinks, ps  flops, ps    ter offset,  offset, ps    slew, ps
                                                             ps
======  ===========================  =========  ===========  ===========  ============  ==========  ======
SS      327.1 / 337.4 / 358.0        189.6      30.9         13.1         28.5          65.0        r26
TT      240.6 / 250.3 / 270.9        143.8      30.3         13.9         26.4          56.6        r26
FF      191.5 / 201.1 / 221.5        119.3      30.0         14.6         25.2          54.9        r26
SS      310.8 / 322.2 / 335.9        176.2      25.2         13.2         5.7           71.9        r31
TT      232.7 / 239.6 / 252.3        132.8      19.5         11.6         5.3           49.4        r31
FF      186.4 / 193.3 / 206.0        108.9      19.6         12.1         6.0           40.4        r31
SS      326.9 / 337.3 / 352.8        181.9      26.0         10.4         21.0          71.6        r35
TT      247.3 / 254.5 / 266.1        133.8      18.8         8.1          15.1          47.8        r35
FF      200.4 / 208.0 / 217.7        107.5      17.2         9.1          11.8          37.7        r35
======  ===========================  =========  ===========  ===========  ============  ==========  ======

In run r31 the register-group clock gates lie 159.7 to 277.4 ps from the pin at SS,
and the macros' clock pins, behind their own gates, 319.2 to 327.9 ps, within 6 ps of
the flip-flops' mean at every corner. Each macro clock pin is driven by an ICGx5 that
stands beside it, and the gates of a macro hang on a buffer of their own at the tree
net whose arrival puts the macro pins nearest the flip-flops' mean (specification,
section 11.8). In release 1.1 the macros were clocked up to 28.5 ps from that mean.

The mean arrival at the flip-flops, the reference of the port budgets, is 322.2 ps at
SS, 239.6 ps at TT and 193.3 ps at FF in run r31 (337.4, 250.3 and 201.1 ps in run
r26). The largest slew of the tree at TT is 49.4 ps, at the root buffer's input, and
no sink is over 36.3 ps, within the 60 ps limit. At SS 16 pins of the top of the tree
reach up to 71.9 ps, which no limit covers.

Release 1.2.1 (run r35) has a tree of its own, since its placement is new. The mean
arrival at the flip-flops is 337.3 ps at SS, 254.5 ps at TT and 208.0 ps at FF. The
macro clock pins lie 325.7 to 358.3 ps from the pin at SS, up to 21.0 ps from the
flip-flops' mean (5.7 ps in release 1.2), within the 45 ps of section 4.2. The
largest slew at TT is 47.8 ps, at the output of ``u_steer.u_fmap0``'s clock gate,
and 13 pins of the tree reach up to 71.6 ps at SS, which no limit covers.

11.4 Power
----------

The power of the grade is computed as in section 7, with the workload at 0.833 ns and
the macros at the limits' 3.3 mW for each 256x128 and 2.2 mW for each 64x64, 20.9 mW
in all, on top of the macros' Liberty, which is almost all clock pin energy. The
results are given in the following table, which ``make power-table GRADE=mfs_4800
RUN=r35`` writes from the reports of the runs, with the rows of runs r26 and r31 kept.

.. include:: power_table_4800.rst

Release 1.2 takes 47.2 mW at TT on the workload, against 84.7 mW in release 1.1:
the macros' Liberty part falls from 43.0 to 5.2 mW, since each macro clock pin toggles
only in cycles that may access its port, and the macros skip the reads that nothing
uses. The macro access counts before any layout gave 42.0 mW for the 13 clock pins
free running and 4.3 mW gated (run r27, doc/macro_access_4800.rst). The cells alone
take 17.7 mW at SS, 21.2 mW at TT and 27.3 mW at FF. In the shift row the macros are
clocked only when the chains' data opens their gates. The shift row is the project's
own estimate, as for the base (section 7.2), and has not been signed off. Release
1.2.1 takes 47.1 mW at TT (run r35), 43.5 mW at SS and 53.3 mW at FF, with the same
macro parts; its new layout moves the cells' power by under 0.4 mW at any corner.

11.5 Supply grid and IR drop
----------------------------

The grade's grid is the base's but for the macros' M5 straps (specification, section
11.5). Its M9 straps are the base's, so the bumps land on them as in section 8 and
the feed points of the worst bump offset are the same (signoff/mfs_4800_power.toml).
The figures are given in the following table.

===============================  ===============================  ======
Item                             Value                            Run
===============================  ===============================  ======
Bump grid offset (x, y)          21.0, 19.0 um                    r26
Drop VDD                         1.10% (7.67 mV at 0.7 V)         r26
Drop VSS                         1.93% (13.5 mV at 0.7 V)         r26
Worst point                      ``u_rdat0``, (48.352, 16.08) um  r26
Bump grid offset (x, y)          21.0, 19.0 um                    r31
Drop VDD                         0.44% (3.11 mV at 0.7 V)         r31
Drop VSS                         0.76% (5.29 mV at 0.7 V)         r31
Worst point                      ``u_rtry``, (38.902, 16.08) um   r31
Drop VDD                         0.44% (3.11 mV at 0.7 V)         r35
Drop VSS                         0.81% (5.67 mV at 0.7 V)         r35
Worst point                      clock buffer, (31.59, 9.18) um   r35
===============================  ===============================  ======

Release 1.2 takes 0.44% of VDD and 0.76% of VSS from ideal supplies at its bumps,
and leaves the top 1.56% and 1.24% of the 2% limit. The grid is release 1.1's; the
drop fell with the macros' clock pin power, which release 1.1 drew at the macro row,
two free-running clock pins on each 64x64. The top may take release 1.2's share only
with the macros' clocks gated as they are. Release 1.2.1 (run r35) leaves the top
1.56% and 1.19%.

11.6 Views
----------

The grade's view set, in build/mfs_4800/views/handoff, holds the same files as the
base's (section 10), written from the updated kit, and ``make handoff`` checks it in
the same way. Its SDC holds every pin to 320 ps of transition. In run r31 every data
port bit of its timing models lay within 7.6 ps of flat timing at SS, TT and FF: the
largest difference is 7.6 ps in setup at ``pri_ret_data[28]`` (SS), and 6.4 ps in hold
at ``pri_cmd_ready`` (SS); outputs are within 0.9 ps. In run r26 the largest was
6.4 ps. The top should keep 8 ps of setup margin on the west return inputs. In run
r35 (release 1.2.1) every data port bit lay within 7.8 ps: 7.8 ps in setup at
``pri_ret_tag[0]`` and 7.2 ps in hold at ``pri_cmd_ready`` (SS), outputs within
1.1 ps. The bound on the paths out of reset step 1 lies inside the block, and the
view set's SDC holds it as the grade's constraints do.

11.7 Rebuilding the grade
-------------------------

``make kit-update`` writes the updated kit under build/kit, and ``make GRADE=mfs_4800
synth final gds`` builds the grade from the RTL into build/mfs_4800 (the synthesis
waits for the kit). ``make handoff`` builds the grade's views into
build/mfs_4800/views/handoff beside the base's and the ECO's, with the same corner
check and the same comparison of the timing models with flat timing (section 10),
and ``make signoff`` builds and signs off all three configurations. The views of the
grade are written from the updated kit.

Release 1.1 of the grade, with free-running macro clocks, is built from its release
commit 42e2749 in the same way: ``git checkout 42e2749``, then ``make kit-update`` and
``make GRADE=mfs_4800 synth final gds``. Its RTL is the base's, without the patch,
and its views are those of section 11 as it stood at that commit. Release 1.2, with
gated macro clocks and without the reset step bound, is built from commit 5319c06
in the same way.
