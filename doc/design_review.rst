.. ============================================================================
.. design_review.rst : plan review findings and their coverage
.. ============================================================================

===================
mfs Design Review
===================

1 Scope
=======

The plan was reviewed before design work by reviewers who had no part in it, against
the requirements alone. A second review of the plan added cases R2-1 to R2-5. Each
finding below gives its failing case, its severity, the fix taken into the
specification, and the test or run that covers it. Tests are named by the bench's
``+test=`` value. A cover marked *open* has no passing run yet. The plan of the
DDR5-4800 grade was reviewed the same way before its layout (section 5).

2 Findings
==========

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - A write to line L accepted while a patrol pair of L takes the idle slots ahead of
       it; the pair returns old data and its repair lands after the write.
     - serious
     - The write is matched in the cycle it enters the channel queues; a compare result
       counts as in flight until it is in the repair queue (specification 3.5).
     - ``dr01_kill_at_entry``; message and pipeline models
   * - DR-2
     - Patrol reads in idle command slots take return slots from demand reads, so
       demand falls to 2.44 cycles a line.
     - serious
     - Background reads go only into slots that no waiting demand request needs
       (specification 3.3).
     - ``workload`` with patrol at its fastest pacing and resilver active
   * - DR-3
     - A read of L returns uncorrectable after a later write of L; its retry returns the
       later write's data.
     - serious
     - Superseded by R2-4: the later write is held ahead of the queues until the read
       can no longer need a reissue, so the retry returns the data from before the
       write (specification 3.1).
     - ``dr03_retry_old_data``; message model
   * - DR-4
     - A read of an unresilvered granule returns uncorrectable from copy 0 and is
       reissued to a swapped copy 1 that holds clean zeros; patrol copies the zeros.
     - serious
     - The retry row keeps the other copy's failed bit; patrol skips granules with
       either failed bit set (specification 3.2, 3.3).
     - ``dr04_swap_failed_map``
   * - DR-5
     - A corrected copy with equal data is never scrubbed; a triple-bit miscorrection
       in copy 0 overwrites a clean copy 1.
     - serious
     - The patrol outcome table of specification 3.3.
     - ``patrol_clean_clean_equal`` to ``patrol_uncorrectable_uncorrectable``,
       one case a row; ``dr05_triple_miscorrect``
   * - DR-6
     - Resilver from an uncorrectable source leaves clean zeros in the target.
     - serious
     - The repair writes a poisoned codeword (specification 3.4, 5).
     - ``dr06_resilver_poison``
   * - DR-7
     - A reset of ``clk_mc`` alone strands returns at the channels, and a reused tag
       receives an old return.
     - serious
     - The upstream port and both schedulers are in the ``clk_mc`` reset domain.
     - ``dr07_reset_midtraffic``
   * - DR-8
     - A ready output is still high at the edge that resets its input register.
     - serious
     - Two-step reset with timed steps (specification 6.3).
     - ``dr08_reset_phase``, ``reset_port_order``; reset order check in
       every run
   * - DR-9
     - Gated registers never see their synchronous reset.
     - serious
     - Every gate enable includes the logic reset (specification 6.1).
     - ``dr09_four_state_reset`` (four-state run); ``rst_random_start``
   * - DR-10
     - A full repair queue at ``REPAIR_DEPTH`` 16 holds up a return port and the
       channel deadlocks.
     - serious
     - A repair entry is reserved before each background read (specification 3.5).
     - ``dr10_full_repair_queue`` at ``REPAIR_DEPTH`` 32 (the bench cannot
       override parameters, so depth 16 is not run); message model deadlock check
   * - DR-11
     - A write with a decode error has no way to be answered and ``up_wdat`` stalls.
     - minor
     - Its two beats are taken, dropped, counted and reported.
     - ``dr11_decode_write``
   * - DR-12
     - Macro input hold at the fast corner has no budget.
     - minor
     - Hold buffers in the cell estimate; macros may be clocked up to about 45 ps early.
     - run r08: hold met at FF (+5.7 ps); 11 hold buffers in front of 6 of 1,124
       macro inputs (``make hold-count``), since the macros hang on the leaf level of
       the register tree
   * - DR-13
     - A ready input cannot land in a flip-flop.
     - minor
     - The ready exception of the interface and the 300 ps east budget.
     - run r08: ``mir_cmd_ready`` +76.5 ps and ``mir_wdat_ready`` +60.0 ps at SS
       to their load enables, on sign-off's parasitics
   * - DR-14
     - The OCV line of the budget left out the clock network.
     - minor
     - Specification 8.
     - run r08: setup +36.7 ps at SS with 5% derates on clock and data cells and
       nets, and 10% on the macros
   * - DR-15
     - The feed model fitted one bump offset.
     - minor
     - M9 strap pitch under 16 um less the strap width; IR at the worst offset.
     - runs r08 to r11: IR at the worst bump offset (scripts/ir_sources.py); met in
       run r11, VDD 1.06% and VSS 1.89%
   * - DR-16
     - The clock pins and the map channel both claimed the middle of the south edge.
     - minor
     - Clock and reset pins west of the map pair.
     - floorplan check script (CI) and final layout check (run r08): every pin on
       its edge and layer, none moved since placement
   * - R2-1
     - After a range is removed, a patrol pair selected before the change reads two
       independent lines and overwrites one with the other.
     - serious
     - A write to ``CTRL``, ``RANGE`` or ``MAP_DATA`` discards background work in
       flight; a background read re-checks the ranges at queue entry (specification
       3.3, 3.6).
     - ``config_kills_background``; message model (range scenario)
   * - R2-2
     - Resilver clears the failed bit when the granule's last line returns first,
       while an earlier line is still uncopied.
     - serious
     - The failed bit is cleared only when every line of the granule has entered the
       target queue or been replaced by a demand write (specification 3.4).
     - ``resilver_clear_order``
   * - R2-3
     - A channel down for a DIMM swap fills its queue and stops all traffic to the good
       copy.
     - serious
     - Offline bit per channel (specification 3.7).
     - ``offline_good_copy``; ``random_failover``
   * - R2-4
     - A read followed by a write of its line is answered poisoned although the other
       copy is good.
     - serious
     - The write is held ahead of the queues while the read may still need a reissue
       (specification 3.1).
     - ``dr03_retry_old_data``; ``read_write_uncorrectable``
   * - R2-5
     - An asynchronous reset assertion reaches the ready flip-flops and the logic on
       different edges, and a beat is taken by logic in reset.
     - serious
     - The synchronizer output feeds only the timed step flip-flops. Step 1 stays a
       single flip-flop, whose failure rate at assertion is given in specification
       6.3 (MTBF 6.8e13 years for six instances, runs r13 and r16).
     - ``reset_port_order``; ``dr08_reset_phase``; run r13 sign-off timing: into
       step 1 +544.1 ps and step 1 to step 2 +691.2 ps at SS, hold +86.5 ps into
       step 1 and at least +35.7 ps to its functional loads at FF; step 1 to the
       ready flip-flops +494.8 to +631.1 ps at SS (``make reset-mtbf``, as sign-off
       reports only the worst path at each endpoint)

3 Model findings
================

The protocol models (doc/model.rst) produced the counterexamples in the following
table. Each becomes a bench case; those not yet written are marked open.

.. list-table::
   :header-rows: 1
   :widths: 6 44 28 22

   * - Id
     - Counterexample
     - Fix
     - Cover
   * - M-1
     - A window 1 write answered with a decode error kills a pending resilver
       repair, which counts as done; the failed bit clears over a zeroed line.
     - A decode-error write matches nothing (specification 3.9).
     - ``m01_decode_write_resilver`` (source read held, and 20 offsets after its
       return)
   * - M-2
     - The failed bit of copy 1 is set while a read of copy 0 is in flight; the read
       returns uncorrectable and is reissued to the zeroed copy 1.
     - The failed-bit set stops that reissue (specification 3.9).
     - ``read_write_uncorrectable`` (other copy failed at steering);
       ``m02_failed_bit_in_flight`` (bit set while the read is held);
       ``m02_failed_bit_at_steering`` (bit set 1 to 8 cycles behind the read;
       it found a fault at 1 and 2 cycles, fixed in mfs_retry)
   * - M-3
     - A write accepted in cycle 0 while a patrol pair of its line enters the queues
       finds nothing to kill in cycle 3, and the old repair lands in cycle 6.
     - Match at queue entry (DR-1).
     - ``dr01_kill_at_entry`` (32 offsets)
   * - M-4
     - A compare result moving into the repair queue at the edge the write enters
       escapes the kill.
     - The match covers that edge (specification 3.9).
     - ``m04_kill_moving_compare`` (24 offsets)
   * - M-5
     - A read still in the cycle-3 register when its channel goes offline is reissued
       by the offline pass and handled again when it enters.
     - The offline pass skips reads not yet queued.
     - ``offline_good_copy``; ``m05_offline_unqueued_read`` (24 offsets, with
       the command port free and stalled)
   * - M-6
     - A scheduler that stops before the ``CTRL`` offline write is accepted
       deadlocks the stream.
     - Offline bits act from the intake; software rule (specification 3.7, 3.8).
     - ``random_failover``
   * - M-7
     - A range removed while copy 0 of one of its granules is failed: window 0 reads
       the zeroed primary and answers ok.
     - Software rule (specification 3.8).
     - not testable at the ports as a fault of the block

4 Layout findings
=================

A review of the first full layout (run r11) and its sign-off found faults L-1 to L-7,
and a reading of release 1.0 found L-8 and L-9. They are listed in the following
table, each with the run that covers its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L-1
     - 8,920 hold buffers in run r11, 5,467 of them in front of scan inputs: the chains
       were stitched by location before the clock tree, so adjacent flip-flops sat on
       different leaf nets (13,307 of 18,685 shift paths).
     - major
     - Chains reordered by clock leaf once the tree stands, before hold repair
       (specification 6.4); membership, domain and length kept.
     - runs r13 and r16: 4,312 hold buffers, against 8,920 in r11 (``make
       hold-count``): scan inputs 882 (5,467), macro inputs 200 (162), ports 2,763
       (2,967), register to register 467 (324); 36 chains, at most 536 flip-flops,
       shift through all of them (``make scan-sim``)
   * - L-2
     - North, west and east pin positions came from the pin placer and moved with the
       placement, while the west edge abuts the primary scheduler.
     - major
     - Fixed order by bus and bit at a fixed pitch and layer, grouped in data-flow
       order, placed by flow/3_pins.tcl (specification 7); table in doc/pins.rst.
     - floorplan check (CI) with its bad case tests/cases/pins_bad.tcl; runs r13 and r16
   * - L-3
     - The clock report's minimum insertion (184.6 ps at SS) read as the macros being
       160 to 180 ps early.
     - minor
     - That minimum was the clock gates' pins. The macros were 0 to 75 ps early at SS;
       their buffers are now fed from the tree net that matches the flip-flops' mean
       arrival, and the report gives insertion by kind of sink and fails a macro more
       than 45 ps off (specification 6.1). The insertion's cause is stated there.
     - runs r13 and r16 clock report at SS: macros 332.7 to 353.3 ps, flip-flops'
       mean 335.8 ps, largest macro offset 17.5 ps (14.9 ps at TT, 13.5 ps at FF);
       its bad case moves a macro onto the clock port (tests/cases/clock_bad.tcl)
   * - L-4
     - Reset step 1 samples the asynchronously asserted synchronizer output in one
       flip-flop, and R2-5's cover was open.
     - minor
     - One stage kept; its failure rate is given in specification 6.3.
     - R2-5 above
   * - L-5
     - The kit-update step of run r11 printed 655 banned instances, while the README
       and the r11 record said 658 (the figure of run r10).
     - minor
     - Figures taken from the run they name.
     - run r13 record and README
   * - L-6
     - The README picture was a dense routing view.
     - minor
     - The README shows the placed design coloured by unit, with the macros named and
       the pins as bands on the edges; logic cells, which synthesis names flat, take
       the unit of the first register they feed. The routed view stays in runs/img.
     - run r13 placement, ``make flow-image`` (runs/img/units.png)
   * - L-7
     - Three pins over the slew limit in run r11 (0.338 ns against 0.32 ns at SS) on a
       BUFx2 net whose loads repair had spread over 90 um. The router's timer read
       148 ps at one of them where OpenSTA reads 352 ps on the same extracted wires,
       so no repair stage saw the net.
     - major
     - The routed design is read again in OpenROAD's timer after the last repair, and
       the driver of every net within 10% of the limit is resized (flow/slew.tcl,
       flow/drive.tcl, specification 8); the kit-update ECO runs the same stages.
     - run r16: electrical in both modes at every corner; the stage's list of resized
       drivers in the run record
   * - L-8
     - 2,763 of release 1.0's 4,312 hold buffers stood on port paths, about three an
       input bit; in the grade the five on ``mir_ret_data[31]`` took 196 ps of its
       setup path at SS (run r21, worst setup +16.7 ps).
     - major
     - An input needs about 33 ps of hold at FF, most of it the derate on the whole
       clock latency, and each buffer gives 13 to 17 ps. The repair on global routes,
       at a margin of 8 ps, also padded ends that met hold. The grade repairs there
       only what fails (flow/settings/mfs_4800/route.tcl); the delay cells were tried
       and failed setup at SS.
     - run r23: 5,819 hold buffers to 4,501 (ports 3,733 to 3,059), setup at SS +16.7
       to +30.8 ps, hold at FF +5.5 ps; counts by class and cell in the record and
       ``make hold-count`` of the grade in ``make signoff``: 4,150 in run r26, ports
       2,875
   * - L-9
     - The slew stage read 493 ps on the OR3x1 net to the enables of ``u_rsv`` (run
       r16) where the sign-off reported nothing.
     - minor
     - Traced on the grade (run r24): the flow's extraction gives about 9% more wire
       capacitance than the sign-off's, 22 ps of slew on that net; the sign-off holds
       the kit's SIMPLE cells to their library's 4,000 ps default, so only the slew
       stage holds them to 320 ps. Listed as a weakness; no change.
     - run r24

5 Speed grade findings
======================

A review of the grade's plan (architecture section 9), its limits and the released
design's records found the faults in the following table. Each names the run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-17
     - At 1.2 GHz the released grid gives about 2.08% of drop on VSS at the repair
       data macros; M8 and M9 are at their largest width and least spacing, and the
       core's M5 straps move the drop by 0.03 points.
     - major
     - Denser M5 straps over every macro, 0.12 um at 0.384 um a rail in place of
       0.216 um at 0.768 um, which double the macros' crossings with their M4 supply
       pins and their stacks to M8 (specification 11.4). Wider straps at the base's
       pitch gained nothing.
     - run r21: VSS 2.0784% on the released grid; run r22: 2.0801% with wider straps,
       1.93% with the denser ones, at the grade's power and 3.3 and 2.2 mW a macro;
       the grade's whole sign-off, run r26; share in the integration notes, 11.5
   * - DR-18
     - The floorplan sized the core from the netlist, so any area outside a window of
       about 34 um2 gives a die of 32,282 um2, against the die_area_um2 goal.
     - major
     - Both grades take the frozen outline as fixed figures (flow/settings/
       floorplan.tcl); the floorplan check fails a core off those figures, and the
       grade's sign-off freezes outline, ports, pins and pin order against the base's
       final DEF.
     - run r20: the base's floorplan, placement and final DEF equal run r19's; the
       grade's sign-off, die_area_um2 and frozen (runs r21, r26); floorplan check in CI
       with its bad case
   * - DR-19
     - The OCV line of the budget was scaled with the period, though the clock part
       does not shrink.
     - minor
     - The grade's budget is derived from its own tree (specification 11.2): about
       744 ps left for logic.
     - run r26: setup at SS with the derates, +10.2 ps
   * - DR-20
     - On the updated kit ``up_rsp_ready`` and ``mir_wdat_ready`` were expected at about
       -49 and -38 ps at 0.833 ns, and the clock tree does not help port paths.
     - minor
     - The grade is synthesized and repaired at its own period, and its ready cones
       came out faster than the released ones (run r21). The stages read the ports
       about 8 ps more kindly than sign-off, so the grade's setup repair keeps 13 ps in
       hand on global routes and 8 ps on extracted wires (run r26). Placement and RTL
       levers were not needed.
     - ``make port-slack`` of the grade on its sign-off parasitics: runs r21 and r26
       (integration notes, 11.2); the settings between them in run r26's record

6 Power recovery findings
=========================

A review of the grade's power recovery (architecture section 10), with the macro
wrappers and their instances, the workload, the constraints and the macros' and clock
gate's Liberty, found the faults DR-21 to DR-25 in the following table. L-10 and L-11
are findings of the grade's own runs that are fixed in the same release. Each row
names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-21
     - The clock tree stage takes each macro clock pin off its net and looks for leaf
       buffers from that net. Behind a gate the net is the gate's output, no leaf is
       found and the stage stops; hanging the macro pins on the free tree instead
       leaves the 13 gates driving nothing while the bench still passes.
     - serious
     - With ``CTS_MACRO_GATES`` (a grade setting, off for the base) the stage takes the
       gate's clock pin off the tree in the macro pin's place, hangs it on a buffer at
       the tree net whose arrival puts the macro pin nearest the flip-flops' mean, and
       stands the gate beside the macro pin (specification 11.8).
     - run r28: every macro clock pin behind its gate, within 4.2 ps of the
       flip-flops' mean after the tree; ``make clock-report`` of the grade; the
       sign-off's power by macro (run r29)
   * - DR-22
     - ICGx1 drives a 25 fF macro clock pin at about 187 ps of slew at TT, and 290 to
       350 ps at SS, against 60 ps at TT; the repair stages do not size cells on clock
       nets.
     - serious
     - The tree stage gives each macro gate ICGx5 (``CTS_MACRO_GATE_CELL``), about
       40 ps at 28 fF and TT by its Liberty; the 203 register-group gates keep ICGx1.
     - ``make clock-report`` of the grade: no sink over 36.4 ps at TT, the macro pins
       among them (run r28); the sign-off's electrical and clock checks (run r29)
   * - DR-23
     - The gate's clock arrives a gate delay, about 60 ps at SS, ahead of the macro
       pin, so its enable has that much less time; an enable registered a cycle early
       would have to predict the retry table's and the repair rows' read handshakes,
       and a wrong guess loses a read.
     - serious
     - The macro pins keep their exact enables. Each gate's enable is a function of
       registers alone: the exact enable where that already holds (maps, progress,
       repair rows, retry writes), and for the retry table's read port a superset of
       registers (a line waiting in either channel, or a queued or lost tag), which
       never predicts a handshake.
     - the locked bench at 0.833 ns on the grade's RTL; ``make grade-ports``: every
       port of all 12 runs equal to the base's in every cycle; ``make gate-enables``:
       the least enable setup +96.6 ps at SS, at ``u_rdat0``'s read gate (run r30's
       layout, which run r31 rebuilds byte for byte); the sign-off's gating checks
   * - DR-24
     - In the workload patrol and resilver take every idle slot, a waiting repair
       re-reads its first row in every cycle, and the map macros read the same row in
       every cycle of a stalled or steady intake. Gating at the ports' enables alone
       leaves about 19.6 mW of clock pin power and misses 60 mW.
     - serious
     - Access counts first (``make macro-access``). The map macros keep a row at their
       outputs while no write reaches them, an offered repair reads its first row
       once, and patrol reads the repair rows only for the second copy's compare
       (specification 11.9).
     - run r27: 42.0 mW free running, 19.6 mW gated alone, 4.3 mW with the reads
       removed; the sign-off's power at TT, 47.3 mW in run r29 and 47.2 mW in run
       r31, against 84.7 mW in run r26
   * - DR-25
     - The base and the grade share the constraint files and the stage scripts, so a
       design-wide maximum transition or a second constraint read changes the
       released base; after a constraint read the parasitics must be read again.
     - serious
     - Both are off unless the grade sets them: ``DESIGN_MAX_TRANSITION`` comes from
       the grade's make variables and sign-off modes, ``PORTS_ON_WIRES`` from the
       grade's settings, and the stage reads its parasitics again after the
       constraints. The grade's RTL is a patch applied to a copy.
     - the base's synthesis netlist and final DEF and the ECO's final DEF equal to run
       r25's (``make released`` in run r31)
   * - L-10
     - The stages chose the port constraints' reference pin while reading the
       constraints, before the clock tree and the wires existed, and timed the input
       ports about 8 ps more kindly than sign-off; the grade covered it with 13 and
       8 ps of setup margin.
     - major
     - The grade's stages read the port constraints again after the clock tree and
       after each extraction, and then the parasitics (flow/checks.tcl,
       ``read_ports_on_wires``).
     - runs r28 to r30: the final stage's port slack before and after the second read
       against the sign-off's; the grade's setup margins back at the base's 5 and 0 ps
   * - L-11
     - The sign-off holds the kit's SIMPLE cells to their library's default transition
       of 4,000 ps; only the flow's slew stage holds them to 320 ps, on the flow's
       extraction.
     - minor
     - The grade's constraints set a maximum transition of 320 ps on the whole design,
       so that the sign-off's electrical check holds every cell to the flow's target.
     - run r29: electrical in both modes at every corner

7 Release 1.2.1 findings
========================

A review of release 1.2.1 of the grade (the reset step bound and the MTBF check), with
the records of runs r31 and r32 and the kit's Liberty, found DR-28 in the following
table. L-12 and L-13 are findings of release 1.2's own runs. Each row names the run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L-12
     - Release 1.2 was signed off without the MTBF check, which ``make signoff`` did not
       run; a new placement had taken reset step 1 of the grade from 269.8 to
       180.9 ps of resolution time, 5.3 years for six instances against 1,000.
     - serious
     - The grade's constraints hold every path out of step 1 to the period less
       300 ps; ``make reset-mtbf`` fails under 1,000 years and runs in ``make
       signoff`` on the base, the ECO and the grade (specification 11.7).
     - run r34: 344.9 ps, 3.6e7 years on the grade; the release run r35 on all three
       configurations; ``make reset-mtbf-bad``
   * - L-13
     - After the second constraint read the stages timed the output ports 35 to 55 ps
       more harshly than sign-off (run r30), so the repair saw less margin at the
       outputs than there was.
     - minor
     - The router's timer captures an output at its reference pin's early arrival and
       sign-off's at the late one (run r33). The grade's stages set each output delay
       again with the arrival that sign-off takes (``OUTPUTS_AT_SIGNOFF_ARRIVAL``).
       The flow's own extraction still leaves up to 14.9 ps at the west ready input.
     - run r33: within 0.5 ps on run r31's parasitics; run r34: within 2.2 ps on
       sign-off's parasitics, within 15 ps on the flow's
   * - DR-28
     - Run r32's bound of 563 ps guarantees only 270 ps of resolution time (1,000
       years only up to a tau of 11.9 ps), and its 324 ps rested on 54.4 ps of
       slack that a new layout need not keep; a resolution time summed by hand
       without the launch and capture latencies can be off by up to 31 ps.
     - minor
     - A bound of 533 ps, which guarantees 300 ps (1,000 years up to a tau of about
       13 ps). The check takes the slack under the bound plus the period less the
       bound, from a timer that holds both clock latencies.
     - ``make reset-mtbf-readings`` on run r34's layout: both readings equal to
       0.1 ps; a bound read 30 ps long fails

8 Function findings of the released RTL
=======================================

Simulation of the released RTL (releases 1.0 to 1.2.1, base and grade alike) found
the faults F-1 to F-7 in the following table, three of which lose or corrupt data,
and the read issue probe found F-8 on the mended RTL, and simulation of that RTL F-9
and F-10. The RTL was mended in every configuration and each configuration laid out
again; L-14 and L-15 are findings of those layouts' first sign-off run, L-16 and L-17
of the first run after F-9 and F-10 (run r39). V-1 and V-2 are faults of the bench's read
issue probe. Each F row names the bench case that fails on the released RTL and passes
on the mended one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F-1
     - A mirrored write that missed a copy while its channel was offline, or whose
       command or data was still queued when the channel was taken offline, left
       that copy's failed bit clear; once the channel was back, a reissue or a
       patrol repair used the stale copy as good data.
     - critical
     - The copy's failed bit of the write's granule is set for every write it
       missed, before the ``CTRL`` write that brings the channel back takes
       effect (specification 3.7).
     - ``offline_missed_reissue``, ``offline_missed_patrol``,
       ``offline_missed_queued``
   * - F-2
     - A failed bit set for one granule stopped the reissue of reads of every
       granule, so a recoverable line was answered poisoned.
     - serious
     - The block compares the granule of each read in flight (specification 3.9).
     - ``failed_bit_other_granule``
   * - F-3
     - Resilver started by a ``RESILVER_PTR`` write inside a granule cleared the
       granule's failed bit without copying the lines below the start line.
     - critical
     - A walk starts at the first line of the pointer's granule (specification
       3.4).
     - ``resilver_start_granule``; ``dr06_resilver_poison`` follows the new start
   * - F-4
     - A read accepted right behind a demand write reached its command in 5
       cycles, since a write entered the queues no earlier than its second cycle
       at the head of the order.
     - serious
     - A write enters in its first cycle at the head. The line matches of the
       retry table and the repair queue are registered against the line that the
       head holds after each edge.
     - ``read_behind_write``; the read issue probe
   * - F-5
     - A read accepted right behind a ``MAP_DATA`` access reached its command in 6
       cycles, since the read-modify-write held the map port and the stream for
       two cycles.
     - serious
     - A map write waits for a free port cycle and is forwarded to every lookup
       until then; ``MAP_DATA`` reads answer from the decode cycle (specification
       3.6).
     - ``read_behind_map_data``; the read issue probe
   * - F-6
     - The read issue figure came from isolated reads into an idle channel only.
     - serious
     - Every demand read that meets a ready channel with a tag free is measured in
       the workload's mixed phase and in the random runs (doc/verification.rst).
     - ``make bench-cases`` with tests/cases/bench_read_issue.patch
   * - F-7
     - The output timing check was withdrawn on a wrong cause; its list held
       ``scan_out``, which moves on ``clk_ref`` edges in the stitched netlist.
     - minor
     - The check is back with ``scan_out`` left out of its list.
     - ``make bench-cases`` with tests/cases/bench_output_edge.patch; the
       sign-off's gate-level runs
   * - F-8
     - A read behind two configuration reads waited a cycle in the intake, since
       the room of the immediate response queue did not count the head leaving at
       the same edge (5 cycles, found by the read issue probe in random seed 1).
     - minor
     - The room counts the head's pop, which the response unit gives from a
       register.
     - the read issue probe in the random runs
   * - F-9
     - A resilver repair still waiting in the target channel's queue when the
       granule's failed bit was cleared, and then discarded by a ``CTRL`` write
       that took the target offline, left the copy with the new DIMM's content
       and its bit clear; reads and reissues took that content as good data.
     - critical
     - A repair write that its channel drops as it goes offline sets the copy's
       failed bit of its granule, as a mirrored demand write does
       (specification 3.4 and 3.7).
     - ``offline_missed_repair_copy1``, ``offline_missed_repair_copy0``
   * - F-10
     - With a channel offline, a read that met the failed bit of a missed write
       reached its command in 5 cycles, since the bit's row read took the map
       port in the read's intake cycle; writes to new granules alternating with
       reads gave 5 cycles for nearly every read, and 6 for one.
     - serious
     - Each copy's map macro has its own port, and a read does not look up the
       macro of a copy whose channel is offline, so the bits of missed writes,
       which belong to that copy, never take a port from a read (specification
       3.7).
     - ``offline_missed_read_issue``, ``offline_missed_alternating``,
       ``offline_missed_alternating_rows``, ``offline_row_writes_read_issue``,
       ``offline_mixed_rows_read_issue``, ``offline_random_rows_channel0`` and
       ``_channel1``, ``offline_pair_rate_channel0`` and ``_channel1``; the read
       issue probe
   * - V-1
     - The read issue probe ended a read's hold of a later write of its line at the
       return's last beat on the channel port, while the block ends it once the
       return is checked and a response slot has taken it, 4 cycles later at the
       earliest; a gate-level random run failed on it (run r40,
       runs/excerpts/r40_gate_trace.txt).
     - minor
     - The probe ends the hold 3 cycles before the read's first response beat, as
       specification 3.1 now states.
     - ``read_hold_end``; tests/cases/bench_read_hold_end.patch
   * - V-2
     - The probe had no reason for a read behind a write that sends no command (a
       decode error) and still takes the encoder for two cycles, behind a
       ``MAP_DATA`` access waiting for a missed write's failed bit, or behind a read
       waiting for room in its own channel's full queue; random seeds beyond the
       sign-off's failed on them.
     - minor
     - The probe has a reason for each, as tight as the ports show, and
       specification 3.2 lists them.
     - ``decode_error_write_encoder``, ``offline_map_data_read_issue``,
       ``full_queue_read_issue``; their patches in tests/cases
   * - L-14
     - The grade's driver stage took a long net's buffer up by one step of twice the
       drive, and the net stayed over the grade's 320 ps slew limit, since most of
       its slew is the wire's (run r36).
     - serious
     - For the grade the step grows with the square of the slew's overshoot of the
       margin (``DRIVE_STEP_BY_SLEW``).
     - run r37: electrical 13 of 13
   * - L-15
     - The grade's port comparison read an unknown payload of the base, from repair
       data rows never written, as a difference from the grade's gated macro output
       (run r36, ``reset_mc``).
     - minor
     - An unknown digit of the base matches any digit of the grade, and each run
       prints how many edges matched only so.
     - run r37: 12 of 12 runs identical, 4,572 edges of ``reset_mc`` matched so
   * - L-16
     - The clock tree moved the grade's mirror write data output gate 40 um towards
       its flops and left its enable logic behind, so the enable path from
       ``mir_wdat_ready`` failed setup by 39.2 ps at SS (run r39).
     - serious
     - In the grade the enable's driver follows its gate, register clock gates take
       the SLVT cell, and a flop that ends a failing setup path after routing takes
       its SLVT flavour (runs/r39_make_signoff.rst).
     - run r40: the grade's slack check
   * - L-17
     - Without a bound the ECO kept 214.2 ps after reset step 1, 140 years for six
       instances against 1,000 (run r39).
     - serious
     - The base and the ECO take the grade's bound: every path out of step 1 keeps
       300 ps of the period (specification 6.3).
     - run r40: ``make reset-mtbf`` and ``make eco-reset-mtbf``
