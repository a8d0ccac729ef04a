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

Edits of the fourth and later runs
==================================

The stage's first session (``6_0_eco1_edit.log``) read release 1.0's final
database, extracted it and timed both modes at SS and FF. Its own reading
of release 1.0 agrees with the sign-off release run to 0.2 ps:

.. code-block:: text

   start    func_slow  setup WNS     6.0 ps, TNS      0.0 ps, worst hold   18.7 ps
   start    func_fast  setup WNS   322.1 ps, TNS      0.0 ps, worst hold    4.2 ps
   counters func_slow  setup WNS     6.0 ps, TNS      0.0 ps, worst hold   18.7 ps
   [INFO FLW-0927] Hold:  106 endpoints under  8.0 ps at FF
   [INFO FLW-0927] Hold:  359 endpoints under 10.0 ps at FF
   [INFO FLW-0927] Hold:  471 endpoints under 10.5 ps at FF
   [INFO FLW-0920] Hold round 1: 22 endpoints under 10.5 ps at FF, 22 without a delay cell
   placed   func_slow  setup WNS     6.0 ps, TNS      0.0 ps, worst hold   21.7 ps
   placed   func_fast  setup WNS   322.1 ps, TNS      0.0 ps, worst hold   10.5 ps
   [INFO FLW-0930] Nets to route: 1093 (changed nets: 1093)
   [INFO FLW-0935] ECO edits written: 549 cells added, 19352 filler cells taken out, 1093 nets to route

The counter logic costs no setup at SS, since the qualifier now enters
behind the carry chain. The hold step padded 493 endpoints with one
``HB1xp67`` each: 277 scan inputs, 11 data inputs and 205 write-data inputs
of the buffer's SRAMs, whose hold rests on the macros' typical-only views
(estimate). A delay cell ahead of one input made its net lighter, so 22
other loads of those nets came out under the target and were padded in a
second round. No padded endpoint lost its setup room: the smallest setup
slack at SS among them is 104.7 ps. All figures in this section are the
stage's own, on release 1.0's extraction with the changed nets estimated
from placement, and are not sign-off figures.

The first legalization left one delay cell without a free site
(``DPL-0036``), because every free site of the block holds a filler cell;
the windows around the new cells were widened and the second legalization
placed all 549.

The incremental global route gave no guide to 47 of the 1,093 changed nets,
among them the old data nets of bit 0 (2 pins), and connecting a pin of
each again did not change that. Those nets get guides by hand. A first form
with the whole net's box on M1 was replaced by M1 over each pin's cell and
M2 and M3 over the pins' box.

Detailed route of the changed nets
==================================

The route of the changed nets does not converge. Every start of the route
session stood at 0 violations after a tenth of its first pass and at over a
million after a fifth:

.. code-block:: text

   [INFO FLW-0938] Filler cells taken out before the route: 188270
       Completing 10% with 0 violations.
       Completing 20% with 1053569 violations.
       Completing 30% with 1375771 violations.
   Warning: marker bloat 4x width but could not find two grids to add marker cost
     marker -- src: net26639
       bbox = ( 184.86, 115.506 ) - ( 184.896, 115.524 ) on Layer M3

The first start, with the fill of release 1.0 in place, ran out of memory
at 38 GB while a sign-off run shared the machine. Taking the fill out
before the route, guides by hand in place of the first form, and guides by
hand for every changed net in place of the global router's gave the same
count. Two bisections on scratch copies of the stage gave:

.. table:: Route trials on scratch copies, first pass

   =====================================  ======  ===========  =========================
   Edits                                  Nets    Violations   Result
                                                  at 20%
   =====================================  ======  ===========  =========================
   one net of release 1.0 taken off and   1       0 (at 30%)   see below
   given guides by hand, no new cell
   counters only (56 cells)               208     1,060,734    3,539,355 at the end of
                                                               the pass; the session
                                                               then stopped in the
                                                               router's connectivity
                                                               check
   =====================================  ======  ===========  =========================

Three more trials narrowed it down. All started from release 1.0's routed
block before fill (``5_1_grt.odb``) and ran the first pass only:

.. table:: Route trials, first pass, from release 1.0's routed block before fill

   ==================================================  ======  ================
   Edits                                               Nets    Violations
                                                               at 20%
   ==================================================  ======  ================
   counters only, as the stage makes them              208     1,060,849
   the same, with the 851 M1 wires and V1 vias         208     1,060,848
   near the new cells as placement blockages
   the 56 counter cells placed where the stage         1       0 (0 at 40%)
   placed them, their signal pins left open, one
   net of release 1.0 taken off and guided by hand
   the same, and the 128 counter register outputs      129     25 (36 at 50%)
   taken off and guided by hand
   the same as the third, and the 16 event and         17      50 (52 at 50%)
   qualifier nets taken off and guided by hand
   ==================================================  ======  ================

So neither the new cells' outlines nor the rerouting of release 1.0's nets
explodes the route; connecting the new cells' pins does, and the count is
the same to a few markers however the cells are placed. A scan of the
routed wires (``odb::dbWireDecoder``) over the counters-only copy found 36
nets of release 1.0 with M2 wires or vias over the new cells, among them
five clock leaf nets of the tap column and the scan-enable net ``net26639``
of the markers above. Those nets keep their wires and have no guides, so
the router can neither move them nor reach the new cells' pins past them
on M2. Keeping the new cells off M1 wires and V1 vias did not help, so the
M2 wires are the next suspect; this is not proved. The next trials are the
new cells' pin access in the router's own report
(``-output_guide_coverage``, ``-drc_report_iter_step 1``), and guides
given to the non-clock nets among those 36.

At the end of that pass the router's connectivity check listed 11,646 nets
with pins not reached, among them nets that the ECO did not touch
(``net21635``, ``eco_slew_net_029372`` of release 1.0's own ECO). The
markers lie next to the new cells, on scan-enable nets that keep their
wires. The patch route of release 1.0's ECO (two nets, run R19) had 0
violations; its one buffer happened to stand clear of such wires.

Not done
========

* No routed ECO block exists, so there is no GDS, no hand-off view, no
  sign-off run of the ECO's configuration, no own check on it, and no
  figure after the ECO for timing, insertion, skew, IR drop, DRC or LVS.
  The ``[frozen]`` items, the goals and the tool's ``cells_added``,
  ``cells_removed`` and ``nets_rerouted`` are therefore unmeasured.
* The function of release 1.1 is checked on RTL only: the ECO
  configuration's lock, design, bench, mutants and coverage pass (CI), and
  its planted fault (release 1.0's counter) fails the bench. Its synthesis
  (``make eco1-synth``) ran; equivalence of an ECO netlist was not run.

