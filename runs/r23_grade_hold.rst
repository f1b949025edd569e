.. ============================================================================
.. r23_grade_hold.rst : hold buffers of the grade's port paths
.. ============================================================================

=========================================
r23 Hold Buffers of the Grade's Ports
=========================================

1 Question
==========

In release 1.0, 2,763 of 4,312 hold buffers stood on port paths, about three for each
input bit (item L-8). In the grade they also lie in the input paths' setup at SS: the
worst setup path of run r21, ``mir_ret_data[31]``, carried five hold buffers, 196 ps
at SS.

2 Diagnosis
===========

Counts came from ``make hold-count`` on the final DEF and from a count by cell and by
the stage whose repair added each buffer. Paths came from OpenROAD's timer on the
final DEF and SPEF, which agreed with the sign-off within 0.6 ps on the paths
compared. The hold check of ``mir_ret_data[31]`` at FF in run r21 is given in the
following table.

=======================================================  ==========
Item                                                     ps
=======================================================  ==========
Launch, the input delay's reference pin (early)          177.4
Port, wire and port buffer                               10.4
Four BUFx4 and one BUFx2 hold buffers                    79.7
Data arrival                                             267.9
Capture flip-flop's clock (late)                         205.5
Uncertainty and hold time                                15.6
Slack                                                    +46.8
=======================================================  ==========

Without the hold buffers the bit would miss by about 33 ps: 28 ps between the
reference pin and the capture flip-flop, 19 ps of them the 5% early and late derate
on the whole clock latency, which the input delay's reference pin gets no credit
for, and the 8 ps uncertainty and 7.6 ps of hold time. Each buffer gives 13 to 17 ps
at FF, since the delay cells are barred with every cell below unit drive, so three
or four meet it.

The fifth buffer, and most of the excess, came from the repair on global routes.
Replaying that stage on a copy of the clock tree's database reproduced the flow to
the buffer names. Before it, this bit already had 16.9 ps of hold slack at FF, above
the stage's 8 ps margin, and the repair still added a buffer and sized one up,
ending at 34.7 ps. Over the design that stage added 1,318 buffers while its worst
hold slack was already +0.14 ps: with a margin of zero or more it pads ends that meet
hold too. The clock tree stage's 10 ps margin mattered little (4,075 buffers with
it, 4,044 without).

3 Attempts
==========

Each attempt rebuilt the grade from the clock tree stage at four threads and ran
``signoff run signoff/mfs_4800.toml --only slack``. Figures are in ps; the counts
are the final DEF's.

==================================  ======  =====  ========  ========  =========
Grade's settings                    Hold    Ports  Setup SS  Hold FF   mir setup
                                    bufs                                SS
==================================  ======  =====  ========  ========  =========
r21 (the base's margins)            5,819   3,733  +16.7     +7.0      +16.7
Clock tree hold margin 0            5,541   3,626  +16.7     +7.7      +17.5
Delay cells HB1 to HB4, LVT, RVT    4,246   2,239  -3.7      +7.6      -3.7
Global route hold margin -0.001     4,501   3,059  +30.8     +5.5      +55.2
==================================  ======  =====  ========  ========  =========

The delay cells cut the count by 27% but failed setup at SS: the RVT delay cells
cost about twice at SS what they give at FF, and the repair padded each mirror bit
by about 78 ps at FF. The hold buffers of the final DEF by cell are given in the following table; the
count of run r26, with the later settings of that run, is given beside them.

====================  ===========  ======================  ===========
Cell                  r21          Global route margin     r26
                                   -0.001
====================  ===========  ======================  ===========
BUFx2_ASAP7_75t_R     3,412        2,739                   2,313
BUFx4_ASAP7_75t_R     2,401        1,752                   1,834
BUFx2_ASAP7_75t_L     5            9                       1
BUFx3_ASAP7_75t_L     1            1                       0
BUFx2_ASAP7_75t_SL    0            0                       2
All                   5,819        4,501                   4,150
====================  ===========  ======================  ===========

The last setting was kept (flow/settings/mfs_4800/route.tcl):
the global route stage repairs only the ends that fail, the clock tree stage keeps
its margin, and hold at FF stays met with 5.5 ps on a scan path. The clock tree
database is byte for byte that of r21, and the repair on extracted wires found
nothing to do. ``mir_ret_data[31]`` now has four buffers, 29.6 ps of hold slack at
FF and 60.6 ps of setup slack at SS. The worst input setup at SS is then
``mir_cmd_ready``, +30.8 ps.

4 Open
======

The flow's stages read the constraints before any parasitics exist, so the input
delays' reference pin is chosen without wires, and the stages see the port paths
about 8 ps worse for hold and better for setup than the sign-off. Mending it changes
a stage script that the base shares, so it was left; the margin of the clock tree
stage covers it.
