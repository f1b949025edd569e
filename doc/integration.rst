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
doc/specification.rst and doc/interface.rst.

Every figure below names the run that produced it. Figures from run r11 come from
``make signoff`` of commit 06fd5f1 (runs/r11_clean_signoff.rst) or from the project's
scripts run on that layout. The macros have typical timing and power views only, so
timing and power that rest on them are estimates.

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
Standard cells placed       69,981                    r11
Utilization of the core     57.6%                     r11
==========================  ========================  ======

2.2 Pin rule
------------

Each port group stands on the edge of its neighbour, and only there. The rule is set
in flow/settings/pins.tcl and applied by flow/3_pins.tcl, and the floorplan check
in CI and the final layout check hold every pin to it.

- North: every ``up_*`` port, on M5 and on the M7 tracks that are not reserved
  (section 9).
- West: every ``pri_*`` port, on M4 and M6.
- East: every ``mir_*`` port, on M4 and M6.
- South: the clocks, resets and test ports, on M5, four M5 tracks apart. The clock and
  reset pins stand in the order ``clk_mc``, ``clk_ref``, ``rst_mc_n``, ``rst_ref_n`` from
  2 um east of ``u_rdat0``, west of the map pair. ``test_mode``,
  ``scan_en`` and the pairs ``scan_in[n]``, ``scan_out[n]`` of chains 0 to 17 follow from
  3 um inside the west core edge, and the pairs of chains 18 to 35 from 2 um east of
  the resilver macro.

On the north, west and east edges the pin placer orders the pins along the edge by
the position of the logic they connect to. The order is therefore fixed by the layout,
not by the port names, and the top takes it from the abstract (LEF). Pins, outline and
pin order are frozen for the ECO (signoff/mfs_eco.toml, table ``[frozen]``).

The pins of run r11 are counted by edge and layer in the following table.

=======  ==================  =====  =====  =====  =====  ======
Edge     Ports               M4     M5     M6     M7     Run
=======  ==================  =====  =====  =====  =====  ======
North    ``up_*``            0      478    0      159    r11
West     ``pri_*``           368    0      261    0      r11
East     ``mir_*``           371    0      258    0      r11
South    clocks, resets,     0      78     0      0      r11
         test, scan
=======  ==================  =====  =====  =====  =====  ======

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
SS      343.2                  r11
TT      251.4                  r11
FF      199.2                  r11
======  =====================  ======

3.3 Slack at the ports
----------------------

The worst port slack of run r11 by edge is given in the following table (setup at SS,
hold at FF, functional mode, sign-off timing).

=======  =============  ==============  ============  =============  ======
Edge     Input setup,   Output setup,   Input hold,   Output hold,   Run
         ps             ps              ps            ps
=======  =============  ==============  ============  =============  ======
North    +41.3          +166.8          +14.6         +51.5          r11
West     +146.4         +155.1          +18.8         +59.2          r11
East     +45.4          +102.3          +12.1         +47.8          r11
=======  =============  ==============  ============  =============  ======

The north input figure is ``up_rsp_ready`` and the east one ``mir_wdat_ready``, the ready
inputs that cannot land in a flip-flop first (interface, section 1).

4 Clocks
========

4.1 Clock tree
--------------

``clk_mc`` and ``clk_ref`` each enter at one south pin and drive a tree of their own. The
insertion delay and skew of run r11 are given in the following table
(``make clock-report``, checks/clock_report.txt of the run, extracted parasitics).
Insertion delay is the rising edge's latency from the clock pin, midway between early
and late. The sinks are every flip-flop, clock gate and macro clock pin. Port registers
are the flip-flops next to a data port, and their offset is the largest distance from
the mean flip-flop arrival.

=========  ======  ==============  =========  =========  ============  ===========  ==========  ======
Clock      Corner  Insertion,      Skew, all  Skew,      Port regis-   Port regis-  Largest     Run
                   min/mean/max,   sinks, ps  flip-      ter skew,     ter offset,  slew, ps
                   ps                         flops, ps  ps            ps
=========  ======  ==============  =========  =========  ============  ===========  ==========  ======
clk_mc     SS      184.6 / 344.0   179.8      27.0       15.8          10.2         64.4        r11
                   / 364.4
clk_mc     TT      134.0 / 251.7   132.3      19.9       12.3          7.5          44.7        r11
                   / 266.3
clk_mc     FF      104.7 / 199.1   105.5      15.4       11.6          7.1          34.2        r11
                   / 210.2
clk_ref    SS      29.0            0.1        0.1        n/a           n/a          21.1        r11
clk_ref    TT      21.2            0.1        0.1        n/a           n/a          14.8        r11
clk_ref    FF      16.8            0.1        0.1        n/a           n/a          11.6        r11
=========  ======  ==============  =========  =========  ============  ===========  ==========  ======

The skew over all sinks is large because the clock gates and the macros sit on earlier
levels of the tree than the flip-flops. The clock slew limit is 60 ps at TT. At SS five
pins of the macro clock buffers reach 64.4 ps, which no limit covers.

4.2 Macro clock arrival
-----------------------

The macro clock pins are taken off the tree and hung on a buffer of their own beside
the nearest leaf buffer of the register tree (flow/settings/cts.tcl). Their arrival, from
``make macro-clock`` on run r11's layout and sign-off parasitics, is given in the
following table, midway between early and late, with the offset from the mean
flip-flop arrival of section 3.2. The read and write clocks of one register file
differ by less than 1 ps, and the table gives the later one.

============  ======  ===============  ===============  ===============  ======
Macro         Pin     SS, ps           TT, ps           FF, ps           Run
============  ======  ===============  ===============  ===============  ======
``u_fmap0``   clk     298.4 (-44.8)    218.7 (-32.7)    172.9 (-26.2)    r11
``u_fmap1``   clk     354.2 (+11.0)    259.4 (+8.0)     205.1 (+5.9)     r11
``u_rsv``     clk     357.3 (+14.1)    262.5 (+11.1)    208.2 (+9.0)     r11
``u_rdat0``   wclk    363.3 (+20.1)    265.8 (+14.3)    210.1 (+10.9)    r11
``u_rdat1``   wclk    293.4 (-49.8)    214.2 (-37.2)    168.8 (-30.3)    r11
``u_rdat2``   wclk    363.3 (+20.1)    265.8 (+14.3)    210.1 (+10.9)    r11
``u_rdat3``   rclk    317.1 (-26.1)    231.9 (-19.5)    183.4 (-15.8)    r11
``u_rtry``    rclk    271.4 (-71.8)    197.9 (-53.5)    155.9 (-43.3)    r11
============  ======  ===============  ===============  ===============  ======

The specification allows a macro to be clocked up to about 45 ps early at FF for hold
(specification, section 8), which every macro meets. At SS ``u_rtry`` is clocked 72 ps
early, which costs setup on the paths into it and is covered by the sign-off timing of
the run.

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
``rst_mc_n``     8 ``clk_mc`` cycles   every ready output is low from the second ``clk_mc``
                                       edge after the fall and every valid output from the
                                       third; after the release ``up_req_ready`` stays low
                                       for the 256 cycles that clear the maps
``rst_ref_n``    4 ``clk_ref`` cycles  pacing stops, and traffic continues
both             both lengths          as ``rst_mc_n`` alone, with pacing restarted
===============  ====================  ===================================================

The reset of the ``clk_mc`` domain runs in two steps behind its synchronizer. Step 1
is a single flip-flop that samples the asynchronously asserted synchronizer output, and
its failure rate at assertion is given in specification 6.3 (MTBF 7.2e11 years for six
instances at one assertion a second in each, run r11). The step paths have +447.4 ps
of setup slack at least at SS in run r11.

6 Scan
======

The block has full scan with 36 chains, shifted at 200 MHz with ``scan_en`` and
``test_mode`` high. ``test_mode`` holds every clock gate open. In the functional mode the
top ties ``scan_en``, ``test_mode`` and every ``scan_in`` low. The chains of run r11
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
     - r11
   * - 1 to 11
     - ``clk_mc``
     - 535
     - yes
     - ``scan_in[n]``, ``scan_out[n]``
     - r11
   * - 12
     - ``clk_mc``
     - 536
     - no
     - ``scan_in[12]``, ``scan_out[12]``
     - r11
   * - 13 to 34
     - ``clk_mc``
     - 535
     - yes
     - ``scan_in[n]``, ``scan_out[n]``
     - r11
   * - 35
     - ``clk_mc``
     - 528
     - no
     - ``scan_in[35]``, ``scan_out[35]``
     - r11

The two stages of each reset synchronizer are not on a chain. Run r11 shifted 600
cycles through every chain in simulation and compared every bit.

7 Power
=======

Power was computed by the sign-off on run r11 with the activity of the bench's
sustained ``workload`` run (seed 1, 9.2 us), functional mode, at TT, on extracted
parasitics. It is given in the following table.

========================  ===========  ======
Item                      Power, mW    Run
========================  ===========  ======
Total, TT, functional     76.4         r11
Internal                  49.9         r11
Switching                 6.4          r11
Leakage                   1.1          r11
Clock network             4.6          r11
Flip-flops                8.2          r11
Combinational             5.1          r11
Macros                    58.5         r11
========================  ===========  ======

The activity comes from a simulation without cell delays, so glitch power is left out.
The macro power rests on the macros' typical Liberty views and is an estimate. Power at
SS and FF and in the shift mode has not been computed.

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
Bump grid offset (x, y)          21.0, 19.0 um                    r11
Farthest die point from a pad    61.0 um                          r11
Feed points                      VDD 663, VSS 612                 r11
Drop VDD                         1.06% (7.41 mV at 0.7 V)         r11
Drop VSS                         1.89% (13.3 mV at 0.7 V)         r11
Worst point                      ``u_rdat0``, (48.352, 16.08) um  r11
===============================  ===============================  ======

The limit is 2% a rail for the drop of the block and the top together, since their
drops add. The block was signed off against the whole 2% from ideal supplies at its
bumps, so it takes 1.06% of VDD and 1.89% of VSS, and leaves the top (bumps, package and
supply network up to the bumps) 0.94% on VDD and 0.11% on VSS. The VSS share left to
the top is small, and must be checked at the top level. The drop was computed at TT
power and voltage, and the macro power in it is an estimate.

9 Routing over the block
========================

The block routes its signals on M1 to M7. One M7 track in three is reserved for the
top over the whole block: M7 runs vertically on a 0.064 um pitch from 0.016 um off
the die's west edge, and every track with index 3k + 2 (x = 0.144 + 0.192k um from the
die's west edge) is left out of the block's track grid. The block's grid lands its M8
via stacks on M7 only beside these tracks. Run r11 holds no signal or supply shape on
a reserved track.

M8 and M9 carry the block's supply grid only. Each rail's straps are 1.9 um wide on a
5.8 um pitch on both layers, with the other rail's strap between them, so no signal of
the top can cross the block on M8 or M9.

10 Views and kits
=================

The top receives two sets of views: the base design and the ECO after the kit update.
Each set holds the GDS, the netlist, the abstract (LEF), a timing model for each of SS,
TT and FF, the extracted parasitics (SPEF) and the constraints (SDC). The sets, their
kits and their targets are given in the following table.

========  ====================================  ==========================  ====================
Set       Kit                                   Folder                      Built by
========  ====================================  ==========================  ====================
Base      the installed ASAP7 kit               build/flow/views/handoff    ``make handoff``
ECO       the updated kit that                  build/eco/views/handoff     ``make handoff`` on
          ``make kit-update`` writes under                                  the ECO database
          build/kit
========  ====================================  ==========================  ====================

The updated kit bans the 33- and 333-leg AO, OA, AOI and OAI cells and every SLVT cell
below unit drive, and has 12% more wire capacitance on M1 to M7. Outline, pins and
macros must stay those of the base, and the ECO's sign-off configuration holds outline,
pins and pin order to the base layout (signoff/mfs_eco.toml). Each timing model is written in a session of its
own corner, from constraints without the driving cells, so the top's own drivers time
the inputs. Run r11 built neither set of hand-off views, so no view has been checked at the top
level yet.
