.. ============================================================================
.. r33_port_timing.rst : the router's timer against sign-off's at the ports
.. ============================================================================

==============================================
r33 Port Timing of the Stages and of Sign-off
==============================================

1 Question
==========

After the second constraint read (run r30) the grade's final stage timed the output
ports 35 to 55 ps more harshly than sign-off, and the inputs up to 7 ps. The run
traced the same port paths in both timers on one layout to find the cause.

2 Run
=====

Release 1.2's final layout of the grade (run r31) and the parasitics that its
sign-off extracted at SS and FF were read by a scratch script outside the
repository, once in the router's timer and once in OpenROAD's, which is the timer
of sign-off. Each session read the parasitics, then constraints/mfs_func.sdc, as
sign-off does, with one corner (SS for setup, FF for hold). A third session took the
stage's own form: both corners in the router's timer, the parasitics, the layout
constraints (constraints/mfs_flow.sdc) and the parasitics again, as
``read_ports_on_wires`` does, once as it stood and once with the output delays set
again as described in section 4. The worst slack of each edge's inputs and outputs is
given in the following table, setup at SS and hold at FF.

=====  =====  ======  ==========  ==========  ============  ============
Check  Edge   Ports   Router,     OpenROAD,   Stage form,   Stage form,
                      one corner  one corner  as it stood   outputs set
                                                            again
=====  =====  ======  ==========  ==========  ============  ============
setup  north  in      +57.5       +58.7       +58.2         +58.2
setup  north  out     +142.6      +175.5      +133.0        +176.0
setup  west   in      +100.0      +101.1      +100.7        +100.7
setup  west   out     +57.3       +100.8      +63.3         +101.1
setup  east   in      +25.1       +26.4       +25.9         +25.9
setup  east   out     +59.3       +93.6       +51.1         +94.1
hold   north  in      +5.7        +5.9        +5.4          +5.4
hold   north  out     +35.0       +53.1       +28.0         +53.6
hold   west   in      +11.8       +12.0       +11.5         +11.5
hold   west   out     +32.3       +57.1       +35.6         +57.6
hold   east   in      +14.3       +14.4       +14.0         +14.0
hold   east   out     +28.3       +49.7       +24.7         +50.2
=====  =====  ======  ==========  ==========  ============  ============

Figures are in ps. The OpenROAD column is also what ``make port-slack`` gives once
it reads the wires before the constraints (section 5), and its +5.9 ps at
``up_wdat_data[242]`` and +26.4 ps at ``mir_wdat_ready`` are the sign-off's own
figures for those paths in run r31.

3 Cause
=======

The same output path, ``pri_wdat_data[261]`` from ``u_order.g_channel[0].wdat_out_q[261]``,
reads as follows in the two timers. The data arrival is the same to 0.1 ps (737.7 ps).
The capture side differs::

    router     302.0 ps  clock network delay (propagated), reference pin early
                 9.6 ps  clock reconvergence pessimism
                59.9 ps  slack
    OpenROAD   351.7 ps  clock network delay (propagated), reference pin late
                 0.0 ps  clock reconvergence pessimism
               100.0 ps  slack

An output delay counts from the clock at its reference pin. For a setup check the
router's timer takes that pin's early arrival, as it would for a capturing register,
and credits the pessimism of the common clock path; OpenROAD's timer takes the late
arrival, the one of the path's own side, and credits nothing. For a hold check the
two swap. The difference is the spread between the early and the late arrival at
the reference pin less the credit, 40 ps at SS and 20 to 25 ps at FF, which is
the 35 to 55 ps of run r30. Input delays count from the reference pin at the launch
side, where both timers take the same arrival, and agree within 1.3 ps.

4 Fix
=====

The grade's stages (``OUTPUTS_AT_SIGNOFF_ARRIVAL`` in flow/settings/mfs_4800/common.tcl)
set each output delay again after the constraints are read on wires, against the
clock edge itself, with the arrival that sign-off's timer takes folded into its
value: the late arrival of the reference pin at the slow corner for ``-max``, and
its early arrival at the fast corner for ``-min`` (flow/checks.tcl,
``set_outputs_at_signoff_arrival``). In the stage form the outputs then lie within
0.5 ps of OpenROAD's timer, and the inputs within 0.5 ps, as the last column shows.
The base keeps its stages as released.

The stage holds one value for both corners, so it times an output's setup at FF
and its hold at SS more kindly than sign-off, by the difference of the reference
pin's arrival between the corners (about 170 ps). Neither check comes near its
limit: on run r31's layout OpenROAD's timer gives the outputs at least +190 ps of
setup at FF and +80 ps of hold at SS.

5 Also found
============

``make port-slack`` read the constraints before the parasitics, so its reference pin
was chosen on a layout without wires, and its input hold at FF read +2.8 ps where
sign-off's own report gives +5.9 ps for the same path. It now reads the parasitics
first, and again after the constraints (scripts/port_slack.tcl). The port figures of
run r31 in the integration notes were read the old way.

The stages still extract their own parasitics, which read about 9% more wire
capacitance than sign-off's (run r24), so on a new layout the stages' port slack and
sign-off's keep a difference of a few picoseconds (run r34).

6 Not done
==========

The trace was run on one layout. The first constraint read of each stage, before
any wire, is left as it was, since the stages read the ports again on wires.
