.. ===========================================================================
.. r22_clock_eco.rst : clock ECO stage on run R21's block
.. ===========================================================================

=========================================
R22 Clock ECO on run R21's block
=========================================

Run R21 laid release 1.1 out from synthesis but missed four limits (record
R21): three pins over the signal slew limit at SS, 56 ``ring_clk`` sink
pins over the clock slew limit at TT, ``core_clk`` insertion at SS (376.4 ps
against 350 ps) and the ``macro_west`` offset at SS. Run R22 adds a clock
ECO stage (``flow/clock_eco.mk``) after the ECO stage and runs it on run
R21's ECO block (``eco/5_1_grt.odb`` of the build folder, kept from run
R21), with the flow sources of commit ``4c2ae83`` and, for the route that
ended clean, of commit ``dbed960``.

Cause of the late clock
=======================

A single-corner session on run R21's final block (SS Liberty, the func
constraints in their sign-off form, sign-off's extraction) gave the latest
register of each ``core_clk`` tap. The taps behind the trunk node
``clock_trunk_2_3`` (columns 2 and 3, channels 5 and 6) were the latest,
at 360 to 376 ps, and every other tap was at 320 to 353 ps:

.. code-block:: text

   Tap                   Registers  Tap input  Latest register
   clock_tap_column3_0         430      276.1            376.4
   clock_tap_column2_0         500      271.1            374.5
   clock_tap_channel6_0          6      308.6            370.1
   clock_tap_column2_1         499      272.3            368.2
   clock_tap_column3_1         430      269.6            368.0
   clock_tap_channel5_0        170      267.5            360.3
   clock_tap_column1_0         383      254.9            353.2
   clock_tap_column0_2         363      249.0            348.2
   clock_tap_columnm1_0        497      238.3            342.7

The net from the root's east wire buffer (``wire24838``) to
``clock_trunk_2_3``, ``clock_trunk_0_1`` and their macro feeds runs 129 um
along the band; the flow had routed it on M4 (107.6 um), M5 (27.4 um) and
M6 (20.2 um). Its wire took 53.4 ps at SS into ``clock_trunk_2_3``, whose
input slew was 161.6 ps, so that the node itself took 45.8 ps against
35.5 ps at ``clock_trunk_0_1``. The trunk's other nets were on M4 and M5
alone. Every tap but the three earliest gated ones had two to six
``BUFx2`` balance cells ahead of it, put there by the tree step against
placement estimates.

Two trials on run R21's block showed what the balance cells can give
alone. Taking out the cell on the trunk wire joins the tap's larger input
to the trunk net: the latest register of ``clock_tap_column3_0`` went from
376 ps to 388 ps before its own cells came out. Keeping that cell and
taking out the others left the taps of ``clock_tap_column2_0`` and
``clock_tap_column3_0`` at 359 and 360 ps. Those trials were stopped
before their routes; the first also buffered four nets at 312 to 316 ps in
the middle bank channel, where its route held 13 to 47 shorts.

The stage
=========

``make eco-clock`` runs, in a results folder of its own (``make final``
and the later targets still read the ECO stage's block):

0. ``eco_trunk.tcl``: the twelve trunk nets, from the root's net down to
   the taps' balance cells, the macro branches and the clock gates, lose
   their wires and are routed again with the clock layer range set to M6
   and M7, every other wire kept.
1. ``eco_trim.tcl``: on the rerouted block, timed as the clock check times
   it, balance cells come out one at a time ahead of each tap whose latest
   register is over 346 ps at SS (the cell on the trunk wire stays), macro
   branches get or lose delay cells until each macro is within half a
   delay cell (10 ps) of its scheduled offset, ``ring_clk`` nets with a
   register over 55 ps of slew at SS get a buffer for each group of loads
   that stands more than 30 um from their driver, and signal nets with a
   pin over 318 ps at SS get a buffer halfway.
2. ``eco_clock.tcl``: the listed changes, one delay buffer ahead of each
   endpoint short of hold in any scene, the new cells legalized with
   every other cell locked, and a route of the changed nets alone; the nets
   of any violation left are routed again, up to three rounds.
3. the swap, patch and apply sessions of ``eco.tcl``, as in the ECO stage;
4. the stock fill, final report and GDS.

Results
=======

Trunk route (step 0). The global route put the twelve trunk nets on M6
and M7 (1,894 and 805 edges of demand) with 481 and 111 on M5 and M4 at
their pins, 1,932 um in all, and the detailed route of those nets alone
ended with 0 violations after 25 min (peak 35.7 GB, twelve threads).

Choices (step 1), in the stage's own timing at SS:

.. code-block:: text

   [INFO FLW-1001] core_clk taps: 36, 9454 registers below them, latest 348.3 ps at SS; target 346.0 ps
   [INFO FLW-1002] Tap clock_tap_column1_0: 1 balance cells out, latest register 348.3 ps to 332.8 ps
   [INFO FLW-1002] Tap clock_tap_column1_1: 1 balance cells out, latest register 346.2 ps to 330.5 ps
   [INFO FLW-1002] Tap clock_tap_column2_0: 1 balance cells out, latest register 347.2 ps to 331.8 ps
   [INFO FLW-1002] Tap clock_tap_column3_0: 1 balance cells out, latest register 346.8 ps to 330.6 ps
   [INFO FLW-1004] Balance cells out: 4; latest core_clk register 345.4 ps (348.3 ps before), mean 330.1 ps
   [INFO FLW-1015] Macro delay cells out: 0, in: 11
   [INFO FLW-1007] ring_clk nets split: 10; worst core_clk register slew 45.5 ps at SS (not changed here)
   [INFO FLW-1009] Net _009217_: slew 370.4 ps at SS at u_buffer.write3_data[123]$_DFF_P_/SI, driver u_buffer.write2_data\[111\]$_DFF_P_
   [INFO FLW-1011] Clock ECO changes listed: 27 in .../eco_clock/eco_clock.txt

The faster trunk moved the macros more than the registers' mean (the
macro feeds hang on the trunk nets, and their own nets were routed again
too): before the delay cells, banks 0 and 1 stood 93 to 94 ps and banks
10 and 11 83 ps before the mean, against -59 and -49 ps scheduled. With
the eleven delay cells every macro is within 7.8 ps of its scheduled
offset at SS (west -59.8 to -66.7, centre -65.7 to -71.6, east -48.2 to
-55.5 ps). The ten ``ring_clk`` nets had 56.8 to 134.1 ps of slew at
their registers at SS; eleven load groups got a buffer.

Changes and route (step 2), flow constraints, changed nets estimated from
placement:

.. code-block:: text

   [INFO FLW-1020] input    func  slow  setup     -5.0 ps      1 failing  hold    11.7 ps     0 failing  slew   3  cap   0
   [INFO FLW-1020] input    func  fast  setup    342.3 ps      0 failing  hold     0.1 ps     0 failing  slew   0  cap   0
   [INFO FLW-1020] changed  func  fast  setup    334.3 ps      0 failing  hold    -2.6 ps     1 failing  slew   0  cap   0
   [INFO FLW-1030] Hold padding round 0: 62 endpoints within 5.0 ps of hold, 62 with 40 ps of setup room, 62 padded
   [INFO FLW-1020] padded   func  slow  setup     -5.0 ps      1 failing  hold    17.2 ps     0 failing  slew   0  cap   0
   [INFO FLW-1020] padded   func  fast  setup    334.3 ps      0 failing  hold     5.0 ps     0 failing  slew   0  cap   0
   [INFO FLW-1031] Cells: 91817 before, 91898 after; nets to route again: 169

The rerouted trunk cost func setup at SS 10.6 ps against run R21's block
(one endpoint at -5.0 ps), which the swap session is to mend by
threshold-voltage swaps. The detailed route of the 169 changed nets went
from 229 violations to 4 in eight iterations and then held between 30
and 57 until its 64th iteration, which left 43. A first trial of the same
session, without the rounds below, had left shorts on M2 between hold pad
nets and neighbours that kept their wires. The 43 left here lie in one
patch of dense logic at x 362 to 373 um, y 143 to 148 um: 31
``Lef58EolKeepOut``, 9 ``Lef58SpacingEndOfLine``, 2 ``Metal Spacing`` (one
against VSS on M3) and 1 short, between signal nets on M2 to M4. The
stage's first round took the wires off the 21 signal nets of those
violations and routed them again; it ended with the same 43 violations,
in the same report, after 18 iterations. The run was stopped in the
second round, since the rounds did not move the violations.

A session that made the same changes up to the legalization and listed the
new cells found no new cell inside that patch, but six of the 62 hold pads
just north of it, at y 148.8 to 150.1 um and x 352 to 392 um, on input
registers by the north edge; the first trial's shorts had also been on a
pad net there (``eco_clock_hold_net_58...`` against
``u_line_rx.pin_data[121]``). The pad rule was that of the ECO stage, every
endpoint within half its 10 ps hold margin, and only one of the 62
endpoints failed hold (-2.6 ps at FF). The stage now pads only endpoints
below 0 ps (``CLOCK_ECO_PAD_SLACK``) and leaves the rest to the swap
session's hold step, whose target is 3 ps.

The session run again with that rule (flow sources of ``dbed960``, the
same trunk database and the same 27 listed changes) padded one endpoint,
and the route of the 47 changed nets went from 174 violations to 4, 1 and
0 in three iterations (23 min 33 s, peak 41.1 GB on twelve threads). Its
routed block, ``5_0_eco_routed.odb``, stands in the stage's folder of the
build:

.. code-block:: text

   [INFO FLW-1030] Hold padding round 0: 1 endpoints below 0.0 ps of hold, 1 with 40 ps of setup room, 1 padded
   [INFO FLW-1020] padded   func  slow  setup     -5.0 ps      1 failing  hold    11.7 ps     0 failing  slew   0  cap   0
   [INFO FLW-1020] padded   func  fast  setup    334.3 ps      0 failing  hold     0.1 ps     0 failing  slew   0  cap   0
   [INFO FLW-1020] padded   shift fast  setup   1037.9 ps      0 failing  hold     0.1 ps     0 failing  slew   0  cap   0
   [INFO FLW-1031] Cells: 91817 before, 91837 after; nets to route again: 47
   [INFO FLW-1035] Clock ECO block routed and written: .../eco_clock/5_0_eco_routed.odb

Not run on it yet: the swap, patch and apply sessions (the func setup
miss of -5.0 ps at SS and the hold of +0.1 ps at FF are theirs to mend),
the fill, final report and GDS, the hand-off views, the sign-off command
and the own checks. Every figure above is the stage's own, on its
extraction with the changed nets estimated from placement, and none is
sign-off's.

Until its block has been through those steps, the stage is not part of
``make final``: the build, the sign-off command and the own checks still
take the ECO stage's block of run R21.
