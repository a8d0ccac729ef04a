.. ===========================================================================
.. r15_eco_routed.rst : the tree of R14 routed, and the ECO stage on it
.. ===========================================================================

=====================================================
R15 Routed block with the R14 tree, and the ECO stage
=====================================================

This run takes the legal placement of run R13 (a clean clone whose
synthesis, floorplan and placement inputs are those of every later commit)
through the clock tree step of commit ``7253ae0`` (record R14), the shift
hold repair, global routing with its timing repair and detailed routing,
and then through the post-route ECO stage as changed in this run (commits
``75837e4``, ``6a26f41``, ``9c1569e`` and ``3714ac1``, below). The stages
up to detailed routing ran in a checkout of ``47ad1d7``; the ECO stage in
the same checkout brought to ``3714ac1``. None of the ECO commits changes a
file that an earlier stage reads, except the ECO-only block of
``flow/config.mk``.

The block routed with 0 router violations. By the ECO stage's own timing
(OpenRCX parasitics, both modes at SS and FF) the routed block had ``func``
setup at SS of -52.1 ps on 90 endpoints; the setup swaps left one endpoint
at -18.7 ps, and the slew repair took the slew misses at SS from 31 pins
to 1. The stage was stopped twice in its hold repair and resumed from its second
session (below); with the hold step as delay-buffer rounds alone, 59
buffers took the worst hold at FF to +5.1 ps in both modes, the ring
output ports included. When this record was written the stage's partial
detailed route was running, and the sign-off command had not read an
ECO'd block. This run has no sign-off figures.

Base stages
===========

.. table:: Stage figures of run R15 (flow estimates before routing)

   ===========================================  ==========================
   Figure                                       R15
   ===========================================  ==========================
   Mean ``core_clk`` arrival after the tree     325.3 ps late, 181.4 early
   Macro offsets after the tree, SS estimate    -52.5 to -74.4 ps late
   Global route overflow, usage                 0, 17.79%
   Setup at SS, global route, before repair     -54.0 ps (321 endpoints)
   Setup at SS, global route, after repair      -4.1 ps (bound reached)
   Hold buffers of the global-route repair      215
   Detailed route                               0 violations, 1 h 41 min,
                                                34.1 GB, 8 threads
   ===========================================  ==========================

The repair after global routing ran 370 iterations of its setup phase
(the iteration bound of 150 counts differently from the table's rows) and
ended at -4.1 ps, its worst endpoint ``u_picker.credit_taken[182]``; it
took 66 minutes with its hold phase.

Routed block before the ECO stage
=================================

The ECO stage's first lines time the routed block with OpenRCX parasitics
(the platform's rules, the sign-off command's via resistances), both modes
in their flow form, at SS and FF. These are the stage's own figures, not
the sign-off command's:

.. code-block:: text

   [INFO FLW-0950] before   func  slow  setup    -52.1 ps  TNS     -810.8 ps     90 failing  hold    18.5 ps     0 failing  slew  31  cap   0
   [INFO FLW-0950] before   func  fast  setup    322.9 ps  TNS        0.0 ps      0 failing  hold     0.8 ps     0 failing  slew   1  cap   0
   [INFO FLW-0950] before   shift slow  setup    968.3 ps  TNS        0.0 ps      0 failing  hold    17.9 ps     0 failing  slew  31  cap   0
   [INFO FLW-0950] before   shift fast  setup   1073.0 ps  TNS        0.0 ps      0 failing  hold   -11.8 ps     9 failing  slew   1  cap   0

Against run R12's routed block (sign-off: -72.2 ps on 270 endpoints at SS)
the tree of record R14 leaves fewer setup misses; the nine hold misses in
``shift`` at FF are the ring output ports, as in run R12.

Own clock check on the routed block
-----------------------------------

``scripts/clock_check.tcl`` on the base flow's ``5_route.odb`` of this run
(before the ECO stage, which holds the clock nets), ``func`` constraints,
OpenRCX parasitics:

.. table:: Own clock check of run R15, routed, against run R12

   ====================================  ===============  ===============  ===============  ===============  ==========
   Item                                  R12 SS           R15 SS           R12 FF           R15 FF           Limit
   ====================================  ===============  ===============  ===============  ===============  ==========
   ``core_clk`` insertion, late          371.7            352.1            253.9            244.7            350
   Skew without offset, late             71.2             48.2             70.4             59.0             80
   Macro offsets, late                   -25.2 to -33.9   -26.2 to -33.6   -49.8 to -58.8   -47.7 to -56.5   SS -70, FF -20, within 20
   ``ring_clk`` insertion, late          --               218.4            --               140.1            --
   ====================================  ===============  ===============  ===============  ===============  ==========

Insertion at SS misses its limit by 2.1 ps (FAIL); skew passes at both
corners; the macro offsets miss the schedule at both corners, as in run
R12. The tree step's estimate after the tree put the macros at -52.5 to
-74.4 ps at SS; routed, they are 26 to 41 ps later there. The routed
offsets at SS (-26.2 to -33.6 ps) and at FF (-47.7 to -56.5 ps) would both
lie within one offset of -40 ps and 20 ps; whether the schedule should say
so is open (below).

The stages to the latest sink at SS (``u_sweep.update_rate_mid[5]``), late
arrivals in ps:

.. code-block:: text

   Cell                                         Master                           In      Out  Wire in
   u_core_clk_mux.u_mux                         AO22x2_ASAP7_75t_SL            12.5     47.7        -
   clock_trunk_root                             BUFx24_ASAP7_75t_SL            52.1     88.3      4.4
   wire27021                                    BUFx16f_ASAP7_75t_SL           93.9    118.3      5.5
   clock_trunk_2_3                              BUFx24_ASAP7_75t_SL           166.1    210.5     47.8
   clock_delay27071                             BUFx2_ASAP7_75t_SL            221.9    248.6     11.3
   clock_tap_column3_1                          BUFx16f_ASAP7_75t_SL          248.8    267.7      0.2
   clkbuf_0_clock_tap_column3_1_net             BUFx12f_ASAP7_75t_SL          268.1    284.5      0.3
   clkbuf_1_1__f_clock_tap_column3_1_net        BUFx12f_ASAP7_75t_SL          286.1    310.3      1.6
   clkbuf_leaf_7_clock_tap_column3_1_net        BUFx12f_ASAP7_75t_SL          312.0    336.4      1.7
   u_sweep.update_rate_mid[5]$_SDFFE_PN0P_      SDFHx1_ASAP7_75t_L            352.1        -     15.8

The repair buffer on the root net (``wire27021``, 30 ps with its wire) and
the 47.8 ps wire from it to the east node are the largest single shares.

ECO stage
=========

Changes in this run
-------------------

1. Setup swaps made outside a repair command left the parasitics
   estimator with nets marked stale, and ``repair_design`` then stopped
   with ``EST-0104 inconsistent parasitics state`` (record R13, trial 4).
   The stage now runs in sessions (``75837e4``): the first extracts, makes
   the swaps and writes ``5_0_eco_setup.odb``; the second reads it with the
   same extraction (a threshold-voltage swap moves no wire) and repairs
   slew, capacitance and hold. A trial of the two sessions on record R14's
   global-route database passed ``repair_design`` (52 slew buffers). There
   two passes took ``func`` setup at SS from -90.0 to -72.4 ps (4
   endpoints), read alike inside the swapping session and afresh in the
   second. Record R13's trial 4 had read -26.1 ps after eight passes inside
   one session with placement parasitics; that figure was never read
   afresh, and the two trials do not agree.
2. ``repair_timing -hold`` stopped gaining on the ring output ports in
   ``shift`` (-46.2 ps over 200 iterations in the same trial). The stage
   now ends its hold step (since ``aa15631`` the rounds are the whole step,
   below) with rounds of one delay buffer
   (``BUFx2_ASAP7_75t_L``, named ``hold_pad_<N>``) before every endpoint
   still within half the hold margin in any scene, where the endpoint keeps
   40 ps of setup slack in both slow scenes (``6a26f41``). In the trial two
   rounds took ``func`` at FF from -22.5 ps (125 endpoints) to -3.6 ps (3)
   and ``shift`` at FF from -80.4 to -61.9 ps. The own cell-share check
   counts these buffers as hold buffers. The setup swaps' path margin was
   given in seconds where the command takes ps; it is now 5 ps.
3. The stage had routed the whole block again after its changes, about the
   time of the first detailed route (1 h 41 min here). Trials on the
   platform's routed example design showed that the repair, the
   legalization and the incremental global route take the wires off only
   the nets that they change, and that detailed routing then routes those
   nets with every other wire kept (0 violations, under a minute). The
   stage now does that in a third session and writes the routed block; the
   stock detailed-route step of the ECO folder only passes it on
   (``SKIP_DETAILED_ROUTE`` for that step, ``9c1569e``). If the router stops,
   every signal wire is taken off and the block is routed from the guides.
4. The routed block's constraints (``5_route.sdc``) were not made by the
   base flow's target, and the stage stopped at its start (``3714ac1``).

Its lines on this block
-----------------------

First session, on the routed block (``5_0_eco.log``): extraction, the
lines above, then eight passes of swaps (about three minutes each; after
the first pass one endpoint was left, and each later pass gained 0.5 to
3 ps on it):

.. code-block:: text

   [INFO FLW-0962] Setup pass 0: 157 paths within 5 ps, 290 cells to SLVT, worst -27.6 ps
   [INFO FLW-0962] Setup pass 1: 1 paths within 5 ps, 4 cells to SLVT, worst -24.6 ps
   [INFO FLW-0962] Setup pass 7: 1 paths within 5 ps, 5 cells to SLVT, worst -18.7 ps
   [INFO FLW-0961] Setup step: 322 cells swapped, 0 given their old footprint back

Second session, on the swapped block with the same extraction:

.. code-block:: text

   [INFO FLW-0950] setup    func  slow  setup    -18.7 ps  TNS      -18.7 ps      1 failing  hold    18.5 ps     0 failing  slew  31  cap   0
   [INFO FLW-0950] setup    func  fast  setup    322.9 ps  TNS        0.0 ps      0 failing  hold     0.8 ps     0 failing  slew   1  cap   0
   [INFO FLW-0950] setup    shift slow  setup    968.3 ps  TNS        0.0 ps      0 failing  hold    17.9 ps     0 failing  slew  31  cap   0
   [INFO FLW-0950] setup    shift fast  setup   1073.0 ps  TNS        0.0 ps      0 failing  hold   -11.8 ps     9 failing  slew   1  cap   0
   [INFO RSZ-0034] Found 128 slew violations.
   [INFO RSZ-0039] Resized 27 instances.
   [INFO RSZ-0038] Inserted 62 buffers in 109 nets.
   [INFO FLW-0950] design   func  slow  setup    -17.4 ps  TNS      -17.4 ps      1 failing  hold    18.7 ps     0 failing  slew   1  cap   0
   [INFO FLW-0950] design   func  fast  setup    323.4 ps  TNS        0.0 ps      0 failing  hold     0.9 ps     0 failing  slew   0  cap   0
   [INFO FLW-0950] design   shift slow  setup    968.3 ps  TNS        0.0 ps      0 failing  hold    18.7 ps     0 failing  slew   1  cap   0
   [INFO FLW-0950] design   shift fast  setup   1073.0 ps  TNS        0.0 ps      0 failing  hold   -11.8 ps     9 failing  slew   0  cap   0
   [INFO RSZ-0046] Found 450 endpoints with hold violations.

The swaps' figures read afresh equal those read in the swapping session
here (-18.7 ps): with extracted parasitics the swapped nets kept theirs.
The hold repair counts the endpoints inside its 10 ps margin (450); the
scenes' failing counts above are those below zero. It ran 150 iterations
in 14 minutes, the later ones about 25 s each, and was stopped: at that
rate its 450 endpoints would have taken about three hours. With a bound of
100 iterations (``c92d47d``) the second session was started again on the
same ``5_0_eco_setup.odb`` and ``eco_extracted.spef`` by the commands of
``flow/eco.mk``; its ``setup`` and ``design`` lines repeated the above
exactly, and its hold repair passed iteration 120 at the same pace, so
``-max_iterations`` does not bound it. The hold repair now runs only when
``ECO_HOLD_ITERATIONS`` is above zero, and ``flow/eco.mk`` sets 0
(``aa15631``): the delay-buffer rounds serve hold. The second session was
started a third time so (``5_0_eco_repair2.log``).

Third start of the second session, with the hold step as the delay-buffer
rounds alone (``5_0_eco_repair2.log``; its ``setup`` and ``design`` lines
again repeat the above):

.. code-block:: text

   [INFO FLW-0950] hold     shift fast  setup   1073.0 ps  TNS        0.0 ps      0 failing  hold   -11.8 ps     9 failing  slew   0  cap   0
   [INFO FLW-0965] Hold padding round 0: 38 endpoints within 5.0 ps of hold, 38 with 40 ps of setup room, 38 padded
   [INFO FLW-0965] Hold padding round 1: 19 endpoints within 5.0 ps of hold, 19 with 40 ps of setup room, 19 padded
   [INFO FLW-0965] Hold padding round 2: 2 endpoints within 5.0 ps of hold, 2 with 40 ps of setup room, 2 padded
   [INFO FLW-0965] Hold padding round 3: 0 endpoints within 5.0 ps of hold, 0 with 40 ps of setup room, 0 padded
   [INFO FLW-0950] padded   func  slow  setup    -17.4 ps  TNS      -17.4 ps      1 failing  hold    18.7 ps     0 failing  slew   1  cap   0
   [INFO FLW-0950] padded   func  fast  setup    323.4 ps  TNS        0.0 ps      0 failing  hold     5.1 ps     0 failing  slew   0  cap   0
   [INFO FLW-0950] padded   shift slow  setup    968.3 ps  TNS        0.0 ps      0 failing  hold    18.7 ps     0 failing  slew   1  cap   0
   [INFO FLW-0950] padded   shift fast  setup   1073.0 ps  TNS        0.0 ps      0 failing  hold     5.1 ps     0 failing  slew   0  cap   0
   [INFO FLW-0957] Hold buffers: 59 added, 2162 in all, 1.51% of the standard-cell area
   [INFO FLW-0954] Cells: 90812 before, 90933 after, 448 new, moved, reshaped or reconnected
   [INFO FLW-0955] Nets on changed cells: 3890; signal nets without wires: 361 of 84020

Fifty-nine delay buffers in three rounds took hold at FF from +0.8 ps in
``func`` and -11.8 ps in ``shift`` (the nine ring output ports) to +5.1 ps
in both, and cost no setup. The legalization and the incremental global
route left 361 signal nets without wires for the third session. The
figures above are the stage's estimates on extracted parasitics for the
unchanged nets and placement estimates for the changed ones, before their
routing.

Third session: the detailed route
---------------------------------

The third session first routed only the 361 open nets, with every other
wire kept. The router's first pass did not keep them: it rerouted every net
that had a guide over the old wires, and was stopped at 60% of that pass.

.. code-block:: text

   Base flow, first pass:      Completing 60% with 11651 violations.    elapsed time = 00:17:49, memory = 28620.96 (MB).
   ECO, open nets only:        Completing 60% with 2187598 violations.  elapsed time = 00:20:11, memory = 36799.60 (MB).

The trial on the platform's example design had passed because its full
reroute is short and clean, so it did not show that the old wires were not
kept. The session now takes every signal wire off (83,659 nets) and routes
the whole block from the guides of the incremental global route
(``68e1a5c``), as the base flow's route does. Its first start was killed by
the kernel for memory in its third pass, when a CI dry run was started
beside it. The second start routed with 0 violations in 1 h 48 min (33.1 GB
peak, a CI dry run beside it for its first 35 minutes), and the stock fill,
final report and GDS followed.

Sign-off of the final block
---------------------------

``signoff run signoff/cashmere_bwa.toml --record`` on the final block:

.. code-block:: text

   FAIL  slack        35 of 39 items passed
         fail setup/func/SS: -0.024354 ns, u_picker.rd_slot[55]$_DFF_P_/QN to u_picker.grant_half$_DFF_P_/D; 1 of 22987 endpoints miss
         fail pending/hold/func/FF, pending/hold/shift/FF, pending/output_hold/shift/FF: nothing fails under the pending row
   OPEN  electrical   11 of 13 items passed (slew/func/SS, slew/shift/SS: 36 pins over, worst 0.4079 ns)
   SIGNOFF FAIL cashmere_bwa (not signed off): 26 passed; failed: slack; open: electrical

Own checks of the final block: clock check FAIL (insertion at SS 351.5 ps,
macro offsets -65.2 to -77.9 ps at SS and -5.8 to -7.4 ps at FF, skew 48.9
and 58.8 ps pass), cell shares PASS (hold buffers 1.51%, SLVT 12.98%),
shift cuts PASS; the views read back with READ-BACK PASS. The macro offsets
moved by about 40 ps in opposite directions at the two corners between the
base route and the ECO's full reroute of the same tree; that is not yet
explained, and the schedule change of ``469bf8b`` rests on the offsets
before the reroute. The three stale pending rows are removed.


Open
====

* The ECO stage's partial detailed route on this block (started), and the
  stock fill, final report and GDS after it.
* The sign-off command on the ECO'd block, the hand-off views and the own
  checks of its final netlist; run R12 stays the latest signed-off figures.
* The endpoint left by the setup swaps (-18.7 ps by the stage's timing) is
  not yet classified by ``scripts/setup_classes.tcl``, which reads the
  sign-off command's SS parasitics.
* Insertion at SS (352.1 ps against 350) and the macro offsets of the
  clock schedule (own clock check, above).
* Eight swap passes took about 23 minutes, of which the last seven gained
  9 ps on one endpoint.


Correction (run R16)
====================

The macro offsets above are each the pin furthest from the schedule in
force when the check ran, not the range of all 21 clock pins. The check on
the base route read the first schedule (SS -70 ps) and the check on the
final block read the second (SS -30 ps), so each named the other end of
the same spread. Run with one schedule, both routed blocks give the same
offsets within 0.3 ps at SS and 7.1 ps at FF (bank 11). The 21 pins spread
from -77.9 to -32.9 ps at SS and from -56.7 to -5.8 ps at FF, counting
early and late arrivals (record R16 and the clock schedule document,
section 2). The reroute did not move the macros, and the statement above
that it did is withdrawn.
