.. ============================================================================
.. r24_rsv_enable_slew.rst : slew of the resilver macro's enables, flow against sign-off
.. ============================================================================

=============================================================
r24 Slew of the Resilver Macro's Enables, Flow and Sign-off
=============================================================

1 Question
==========

In run r16 the slew stage read 493 ps on the OR3x1 net to the enables of ``u_rsv``,
on the flow's extraction, where the sign-off reported nothing, and the cause was not
traced (item L-9). The trace was made once on the grade's routed database of run r21
(build/mfs_4800/10_eco.def, before the drive stage resizes anything).

2 Runs
======

- The sign-off's own extraction of that DEF: a copy of signoff/mfs_4800.toml under
  build/, with ``def`` pointed at 10_eco.def and nothing else changed, run with
  ``--only parasitics,electrical -j 4`` (12 minutes). The copy was not committed.
- OpenROAD's timer at SS on the same DEF and the updated kit's Liberty, once with the
  flow's SPEF (build/mfs_4800/eco/after.spef, as flow/slew.tcl reads it) and once with
  the sign-off's SS.spef, and then with single nets of one SPEF replaced by those of
  the other, or scaled.

3 Result
========

In the grade the write enable ``we_in`` of ``u_rsv`` is driven by an OR3x1
(``_054412_``, net ``_021074_``, 80 um on M2 to M7, one load); its chip enable ``ce_in``
comes through a BUFx3 with 106 ps of slew. The slew stage listed ``_021074_`` at
321.6 ps. The figures of that net at SS are given in the following table.

==============================  ====================  ====================
Net ``_021074_``                Flow's extraction     Sign-off's extraction
==============================  ====================  ====================
Wire capacitance                19.87 fF              18.07 fF
Of it, coupling                 5.79 fF               9.83 fF
Pin capacitance of ``we_in``    5.0 fF                5.0 fF
Resistance                      2,740.5 ohm           2,783.5 ohm
RC nodes                        73                    60
Slew at the driver, rise        321.6 ps              299.5 ps
Slew at ``we_in``, rise         253.8 ps              237.4 ps
==============================  ====================  ====================

The 22 ps between the two come from the wire capacitance alone. Scaling the flow's
net to the sign-off's 18.07 fF gave 298.7 ps, and scaling its resistance by the 1.6%
between them moved the slew by 0.25 ps. Over the whole design the flow's extraction
gives 155.0 pF of wire against the sign-off's 141.3 pF (median 9% a net) and 1.4%
less resistance, from the same rules file and cut resistances. The flow's guard,
which resizes every driver within 10% of 320 ps on that extraction, therefore errs on
the safe side by about a tenth of the wire load.

The sign-off reported nothing because it holds this pin to no 320 ps limit. The OR3x1
is a cell of the kit's SIMPLE library, whose default maximum transition is 4,000 ps
(the other libraries give 320 ps), its output pin has no limit of its own, the
macro's input pin has none, and the constraints set no maximum transition. Its
electrical check listed, on the same DEF, the pins over 320 ps of nets driven by
cells of the other libraries (the scan enable net ``net1098`` at 461.6 ps, before
the drive stage resized its buffer), and passed over 321.6 ps at this OR3x1.

4 Consequence
=============

Only the flow's slew stage holds the outputs of SIMPLE cells to the kit's 320 ps, and
it reads them on the flow's extraction, before the drive stage. No check reads their
slew again on the sign-off's parasitics of the final layout. This is listed as a
weakness in the README. A design-wide maximum transition in the constraints would
make the sign-off hold them, but it would change the released base's repair and
layout, which release 1.0 keeps, so it was not added.
