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

``make eco-clock`` runs, in a results folder of its own, and ``make final``
builds it (from commit ``524dabe`` on):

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
4. ``eco_extract.tcl`` extracts the swapped block, and ``eco_clock.tcl``
   runs again on it with the list ``flow/clock_eco_hold.txt`` (two macro
   delay cells, below), padding the endpoints below 2 ps of hold
   (``CLOCK_ECO_HOLD_TARGET``) and routing the changed nets alone;
5. the stock fill, final report and GDS.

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

Swap sessions (step 3), on the extraction of the routed block. The
cone pass put 73 cells in the fan-in of the 15 endpoints within 5 ps of
setup to SLVT, and the hold step made 3 swaps to slower flavours but
found no cell to swap ahead of the three endpoints below 0 ps at FF:

.. code-block:: text

   [INFO FLW-0950] routed   func  slow  setup     -5.0 ps  TNS       -5.0 ps      1 failing  hold    11.5 ps     0 failing  slew   0  cap   0
   [INFO FLW-0950] routed   func  fast  setup    336.2 ps  TNS        0.0 ps      0 failing  hold    -4.2 ps     3 failing  slew   0  cap   0
   [INFO FLW-0984] Cone pass 0: 15 endpoints within 5 ps, 10645 cells in their fan-in, 73 to SLVT, worst 12.8 ps
   [INFO FLW-0978] Hold round 0: 22 endpoints within 3.0 ps of hold, 3 cells to a slower flavour
   [INFO FLW-0950] hold     func  slow  setup     12.8 ps  TNS        0.0 ps      0 failing  hold    11.5 ps     0 failing  slew   0  cap   0
   [INFO FLW-0950] hold     func  fast  setup    336.2 ps  TNS        0.0 ps      0 failing  hold    -4.2 ps     3 failing  slew   0  cap   0
   [INFO FLW-0979] Swaps: 0 slew, 73 setup, 3 hold; slew buffers: 0

With fill and the final report on that block, ``signoff run --only
slack,electrical`` passed every slew item and setup (+12.8 ps at SS) and
failed hold at FF in both modes on three scan inputs of ``ring_clk``
registers:

.. code-block:: text

   fail hold/func/FF: -0.003267 ns (at least 0), u_cdc_bridge.ring_held_addr[8]$_DFFE_PP_/QN to u_cdc_bridge.ring_held_addr[1]$_DFFE_PP_/SI; 3 of 22998 endpoints miss, by 0.008084 ns in all

Each is a shift path from one register's output straight to the next
one's scan input, with no cell between, so no swap can slow it. In the
worst one the launching register hangs on the ``ring_clk`` load buffer
``eco_clock_split_0`` and the capturing one on ``eco_clock_split_2``, both
from step 2, and the capture clock arrives 39.1 ps after the launch clock
at FF (30.4 ps through its load buffer against 13.8 ps). Hold step 4 was added for these, a pad ahead of each endpoint short of
hold, as step 2 pads them. Its first run extracted the block in the same
session as its route, and the detailed route then read every routed net
as broken (``checkConnectivity break`` on each, 3.5 million violations
in the first iteration, 46 GB, then a crash); the extraction now runs in a
session of its own (``eco_extract.tcl``). The second run:

.. code-block:: text

   [INFO FLW-1020] input    func  fast  setup    336.2 ps      0 failing  hold    -4.2 ps     3 failing  slew   0  cap   0
   [INFO FLW-1030] Hold padding round 0: 7 endpoints below 2.0 ps of hold, 7 with 40 ps of setup room, 7 padded
   [INFO FLW-1020] padded   func  slow  setup     12.8 ps      0 failing  hold    11.5 ps     0 failing  slew   0  cap   0
   [INFO FLW-1020] padded   func  fast  setup    336.2 ps      0 failing  hold     2.1 ps     0 failing  slew   0  cap   0
   [INFO FLW-1031] Cells: 91837 before, 91844 after; nets to route again: 14
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1035] Clock ECO block routed and written: .../eco_clock/5_1_hold.odb

The route of the 14 nets took 25 min 13 s (peak 38.6 GB on twelve
threads).

On that block (fill, final report, GDS) the sign-off command passed every
check that ended, slack and both slew checks included (setup +12.8 ps at
SS, hold +3.7 ps at FF, no signal pin over 0.32 ns, no clock pin over
60 ps at TT), and reported ``electrical`` and ``clocks`` as failed only for
the two ``signoff/pending`` rows that no longer matched a failure. The
run was killed by the kernel for lack of memory in its faults check,
beside a second sign-off run and the local CI run; the second run was
stopped for the route below. The own checks passed but the clock check at
FF, where the count-loop register files stood outside the ``macro_west``
window:

.. code-block:: text

   core_clk insertion                   9475     199.8     231.0       350.0  PASS
   core_clk macro_west offset              8     -40.6     -47.6     -45..-5  FAIL
   macro_west     u_count_loop.g_file[1].u_regfile.u_regfile/wclk     -40.6    -47.6

The stage chooses macro delay cells at SS alone, and at SS the same pins
stood at -63.5 to -77.3 ps, inside -79 to -39 ps. The hold step therefore
reads a list with one delay cell (``BUFx2_ASAP7_75t_SL``) ahead of each
file's clock buffer, ahead of its pads. Its run on the same swapped block
put in the two cells and the same seven pads and routed the 18 changed
nets to 0 violations in 29 min 44 s (peak 39.9 GB). The clock check on
that block:

.. code-block:: text

   Clock check, mode func, corner ss
   core_clk insertion                   9475     298.4     345.4       350.0  PASS
   core_clk skew, no offset             9454      32.8      38.7        80.0  PASS
   core_clk macro_west offset              8     -48.0     -67.2    -79..-39  PASS
   core_clk macro_center offset            4     -53.6     -71.6    -85..-45  PASS
   core_clk macro_east offset              9     -39.6     -56.6    -69..-29  PASS
   Clock check, mode func, corner ff
   core_clk insertion                   9475     199.8     231.0       350.0  PASS
   core_clk skew, no offset             9454      31.3      35.8        80.0  PASS
   core_clk macro_west offset              8     -33.3     -39.4     -45..-5  PASS
   core_clk macro_center offset            4     -38.7     -52.0    -68..-28  PASS
   core_clk macro_east offset              9     -24.3     -29.1      -39..1  PASS

How the block was built
=======================

The block was built in one build folder, stage by stage. The flow stages
and the ECO stage are those of run R21 (sources of commit ``aa100c2``,
equal to today's for those stages). Steps 0 to 3 of the clock ECO stage ran
with the scripts of commit ``dbed960``; commit ``524dabe`` then changed
``eco_clock.tcl`` only in how it names its input, extraction, list,
output, report and pads (the defaults are the old names), and added steps
4 and 5, which ran with it and with commit ``fa286be``'s list. A rebuild of steps 0 to 3 with the committed
scripts has not been run.

Sign-off of the final block
===========================

The final block (step 5 after the second hold step) was judged by the
goals of ``make signoff``, run side by side on the build folder: ``signoff
run signoff/cashmere_bwa.toml --record`` beside ``make views``, and the own
checks after the views (``make scan-shift``, ``four-state``,
``clock-check``, ``cell-shares``, ``shift-cuts``). ``signoff/pending`` held
no row of the sign-off command. The command's lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  design       14 of 14 items passed, 93 s
   PASS  placement    4 of 4 items passed, 121 s
   PASS  crossings    6 of 6 items passed, 201 s
   PASS  grid         7 of 7 items passed, 216 s
   PASS  equiv        6 of 6 items passed, 292 s
   PASS  bench        17 of 17 items passed, 371 s
   PASS  coverage     3 of 3 items passed, 433 s
   PASS  lvs          7 of 7 items passed, 665 s
   PASS  power        4 of 4 items passed, 841 s
   PASS  macros       15 of 15 items passed, 991 s
   PASS  gatesim      24 of 24 items passed, 1053 s
   PASS  parasitics   3 of 3 items passed, 1102 s
   PASS  electrical   13 of 13 items passed, 1102 s
   PASS  slack        36 of 36 items passed, 1112 s
   PASS  corners      11 of 11 items passed, 1113 s
   PASS  ir           2 of 2 items passed, 1318 s
   PASS  drc          3 of 3 items passed, 1720 s
   PASS  mutants      2 of 2 items passed, 1799 s
   PASS  routing      5 of 5 items passed, 2010 s
   PASS  rtl          6 of 6 items passed, 2030 s
   PASS  clocks       13 of 13 items passed, 4004 s
   PASS  exceptions   3 of 3 items passed, 4004 s
   PASS  constrained  19 of 19 items passed, 4004 s
   PASS  sdc          24 of 24 items passed, 4004 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 474 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cashmere_bwa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check passed (scan shift: 8 chains, 9,616 flops, 0 mismatches;
four-state: 3 resets, 0 unknown; cell shares: hold buffers 1.99%, SLVT
cells 12.33%; shift cuts: four groups proved; the clock check as above),
and the views read back (READ-BACK PASS, largest judged difference
2.85 ps). The cell-share check counted the clock ECO stage's eight pads
only from commit ``9acf3bf`` on (2,866 to 2,874 hold buffers).

The table below sets the final block against run R21's and release 1.0's
(run R19).

.. table:: Run R22 against run R21 and release 1.0

   ==========================================  ====================  ====================  ====================
   Figure                                      Release 1.0 (R19)     R21                   R22
   ==========================================  ====================  ====================  ====================
   Setup ``func`` at SS, TT, FF (ps)           +6.0, +204.0, +312.9  +5.6, +261.0, +348.6  +12.8, +236.3, +326.2
   Hold ``func`` at SS, TT, FF (ps)            +18.7, +12.2, +4.0    +22.9, +14.3, +3.0    +11.5, +7.9, +3.8
   Hold ``shift`` at FF (ps)                   +4.0                  +3.0                  +3.7
   Worst signal slew at SS (ns)                0.3125                0.3704 (3 over)       0.3164
   Worst clock slew at TT (ps)                 48.4 (run R18)        132.0 (56 over)       43.1
   ``core_clk`` insertion at SS, FF (ps)       345.7, 239.1          376.4, 263.4          345.4, 231.0
   Skew without offset at SS, FF (ps)          48.9, 58.1            63.2, 67.2            38.7, 35.8
   ``macro_west`` offset at SS (ps)            -42.8 to -73.6        -79.0 at bank 3       -48.0 to -67.2
   ``macro_west`` offset at FF (ps)            -13.1 to -36.9        -37.6 to -44.1        -22.0 to -39.4
   Placed standard cells                       80,586                81,469                81,498
   Hold buffers (share of cell area)           1.51%                 1.98%                 1.99%
   SLVT cells                                  13.64%                12.22%                12.33%
   Static IR drop VDD, VSS at SS (estimate)    1.84%, 2.00%          1.80%, 2.27%          1.77%, 2.17%
   ==========================================  ====================  ====================  ====================
