.. ===========================================================================
.. r20_counter_eco.rst : release 1.1 ECO, counters that hold at 0xFFFF
.. ===========================================================================

===================================
R20 Counter ECO for release 1.1
===================================

Release 1.1 changes the event counters of the core register block to hold
at 0xFFFF (specification, section 12). Run R20 makes the change as an ECO
on the final routed database of release 1.0 (run R19), with the stage
``eco1`` of ``eco/eco1.mk`` and the script ``eco/eco1.tcl``, and raises the
thinnest hold margins in the same stage.

Estimate before the run
=======================

The estimate below was written before the ECO stage's first full run, and
the goals of the ECO's sign-off configuration are set from it.

* Cells for the function: seven a counter (three ``OR5x1`` and one
  ``OR4x1`` over the 16 register outputs, an ``INVx1`` that gives the full
  flag, an ``OR2x2`` on the event into the carry chain and an ``AO21x1``
  ahead of bit 0), 56 in all.
* Delay cells for hold: the endpoints under 11 ps at FF in the stage's own
  extraction (the flow's margin of 10 ps and 1 ps for the difference to
  sign-off's extraction, which read release 1.0's worst hold at FF as
  4.0 ps where the stage reads 4.2 ps). A scratch session on run R18's
  final block found 32 endpoints within 8 ps of hold at FF. The estimate
  is at most 120, and the stage stops above 200.
* Cells added: at most 176 logic cells (56 and 120). Filler cells are taken out in
  small windows where the new cells go and put back around them after the
  route, a few thousand at most.
* Cells removed: no logic cell, and the filler cells of those windows.
* Cells moved: none. Every cell of release 1.0 is locked while the new
  cells are legalized.
* Nets routed again: 26 a counter (the 16 register outputs, the event, the
  gated event, the qualifier, the four detect nets, the full flag and the
  two data nets of bit 0), 208 in all, and two for each delay cell, at
  most 450.
* Timing: the new logic adds four cell delays ahead of the carry chain and
  one behind the qualifier of bit 0, and the counters' paths had room for
  both at SS. Setup WNS at SS should stay at +6.0 ps, the worst path of
  release 1.0, which the ECO does not touch.

The first trial of the stage, with the event gated by the qualifier as well
(one ``AO21x1`` a counter on the event), read -308.4 ps of setup at SS
before the route: the qualifier comes from the address decode at 1,202 ps
and then ran through the whole carry chain. The qualifier was moved behind
the chain (the ``AO21x1`` ahead of bit 0), and that trial was stopped before
its detailed route.

A second trial with a hold target of 14 ps found 1,042 endpoints under it
at FF, most of them left near the flow's margin of 10 ps by the hold repair
of release 1.0, and was stopped there. A third, at 11 ps, found 581 and
stopped at its bound of 200 endpoints. The hold figure of the estimate was
wrong by that much, so it was revised before the fourth run, with the
target at 10.5 ps (the 10 ps margin and 0.5 ps for the two extractions):

* Delay cells: between 32 (under 8 ps in run R18) and 581 (under 11 ps),
  at most 450; the stage stops above 600.
* Cells added: at most 506 logic cells (56 and 450), and the filler cells
  put back.
* Nets routed again: at most 1,108 (208 for the counters and two for each
  delay cell).
* Cells removed: no logic cell. Cells moved: none.
