.. ===========================================================================
.. r16_swap_trim.rst : swap session on R15's routed block, schedule groups
.. ===========================================================================

==========================================================
R16 Threshold-voltage trim after the ECO route, and groups
==========================================================

This run takes the block of run R15's ECO route (``5_1_grt.odb`` of that
stage, saved before its stock fill) through the new fourth session of the
ECO stage (``flow/scripts/eco_swap.tcl``, commit ``c434f8a``, with the
swaps made on the routed block as of ``4e89e9c``), then the stock
fill, final report and GDS, the hand-off views and the sign-off command.
Nothing before the ECO route was run again. It ran in a results folder of
its own, where the swap session read a copy of R15's routed block under the
name that the committed flow gives it.

Macro offsets and the clock schedule
====================================

Record R15 read the macro offsets as a shift between the base route and the
ECO route. The clock check now lists every pin (``278decc``). Run against
one schedule, the base route and the final block of run R15 agree within
0.3 ps at SS and 7.1 ps at FF, so the reroute did not move the macros.
Counting early and late arrivals, the 21 macro clock pins spread from
-77.9 to -32.9 ps at SS and from -56.7 to -5.8 ps at FF. The spread at FF
(51 ps) is wider than one tolerance band (40 ps), so no single offset can
hold at both corners.

.. code-block:: text

   macro_center   u_buffer.u_bank5.u_ram/clk     SS  -65.2  -77.9   FF  -47.9  -56.7   (early, late)
   macro_east     u_buffer.u_bank11.u_ram/clk    SS  -32.9  -41.3   FF   -5.8   -7.4

The west and east branches carry long wires from their feed buffers (48 ps
on the east group's last trunk segment at both corners), and a wire's delay
does not scale between corners. The centre branches are short and carry
three offset delay cells each, so their offsets shrink less from SS to FF.

A trial in this run trimmed the offsets by swapping the clock buffer and
delay cells of each early macro to slower flavours. A step moved SS about
three times as far as FF (banks 4 and 5: +28 ps at SS, +9 ps at FF), so
the centre banks reached the SS bound long before the FF one, and the later
macro clocks took ``func`` hold at FF to -2.8 ps on 105 endpoints (the
bank write data). The trim was dropped. The schedule now has three groups,
one for the macros of each feed node (``278decc``), at the offsets that the
tree gives. Every group passes on the final block of run R15:

.. code-block:: text

   core_clk macro_west offset       8     -43.4     -74.2    -79..-39 (SS)    -13.6  -37.3   -45..-5  (FF)   PASS
   core_clk macro_center offset     4     -53.0     -77.9    -85..-45 (SS)    -39.0  -56.7   -68..-28 (FF)   PASS
   core_clk macro_east offset       9     -32.9     -65.7    -69..-29 (SS)     -5.8  -31.6   -39..+1  (FF)   PASS

The worst macro paths of each group, which give the schedule its reasons,
are in the clock schedule document, section 2.

Slew
====

The 36 slew misses at SS of run R15 are two-pin nets of 72 to 81 um, each
driven by an ``AO221x1`` into an ``OR3x1`` along the south rows. The base
route had these drivers as SLVT. The ECO's ``repair_design``, judging them
by placement estimates, swapped them to RVT (``_075138_``:
``AO221x1_ASAP7_75t_SL`` in the base route, ``AO221x1_ASAP7_75t_R`` after
the repair session), and the extraction of the new routes then put them
over the limit. The swap session takes the driver of every net over its
limit to SLVT:

.. code-block:: text

   [INFO FLW-0976] Slew round 0: 19 drivers of nets over the limit, 18 to SLVT
   [INFO FLW-0983] Slew round 1: driver _074550_ (AO221x1_ASAP7_75t_SL) has no faster flavour

One net is left, whose driver is already SLVT. The sign-off command reads
it at its load (``place21431/A``, 0.325 ns against 0.32 ns). It needs a
buffer or a larger driver, and so a route.

Setup
=====

The last failing endpoint (``u_picker.rd_slot[55]`` to
``u_picker.grant_half``) is a grant-loop path of about 1.1 ns of logic.
Its largest stages are an ``OA21x2`` driving 32 fF (94 ps) and an
``OR5x2`` (158 ps). Swapping its four RVT cells to SLVT gained 1.8 ps, and
a trial that sized them up as well gained the same. The swap passes
then work down the paths that take its place:

.. code-block:: text

   [INFO FLW-0977] Setup pass 0: 1 paths within 5 ps, 4 cells to SLVT, worst -22.6 ps
   [INFO FLW-0977] Setup pass 1: 1 paths within 5 ps, 4 cells to SLVT, worst -22.6 ps
   [INFO FLW-0977] Setup pass 5: 1 paths within 5 ps, 4 cells to SLVT, worst -17.0 ps
   [INFO FLW-0977] Setup pass 10: 1 paths within 5 ps, 5 cells to SLVT, worst -12.9 ps
   [INFO FLW-0977] Setup pass 15: 1 paths within 5 ps, 1 cells to SLVT, worst -11.3 ps

Sixteen passes swapped 67 cells and took the endpoint from -24.4 to
-11.3 ps by the session's own timing (OpenRCX, the same figure as the
sign-off command's -24.4 ps before the session). Each pass took about four
minutes, and from the twelfth on they gained under 1 ps each.

A repair with buffering needs a route of the changed nets. Three attempts
at it in a session of its own on the routed block failed in the tool:

* ``repair_timing -setup`` under ``global_route -start_incremental``
  stopped with ``RSZ-0074`` (a net whose global route no longer met its
  pins, ``_007353_``);
* without the incremental global route, and again with every guide taken
  off, ``repair_timing`` crashed in its first move (signal 11 in
  ``grt::GlobalRouter::addDirtyNet``, called from ``dbInst::swapMaster``
  in ``VTSwapSpeedMove``).

A route of the changed nets alone does work when every other net loses
its guides. In a trial with four cells resized and their 13 nets opened,
the router kept every other wire and finished the first tenth of its first
pass with no violation (2 min 32 s, 25 GB), where the R15 route that kept
all guides had 2.19 million violations at 60%. The trial was stopped there.

Hold
====

No endpoint was within 3 ps of hold in any scene after the setup swaps,
so the hold step swapped nothing. The session's own worst hold is +3.8 ps
in both modes at FF, and +18.2 ps at SS.

.. code-block:: text

   [INFO FLW-0950] hold     func  slow  setup    -11.3 ps  TNS      -11.3 ps      1 failing  hold    18.2 ps     0 failing  slew   1  cap   0
   [INFO FLW-0950] hold     func  fast  setup    321.6 ps  TNS        0.0 ps      0 failing  hold     3.8 ps     0 failing  slew   0  cap   0
   [INFO FLW-0979] Swaps: 18 slew, 67 setup, 0 hold

Blocks written after extraction
===============================

The swap session first wrote its result from the database that it had
extracted. The stock steps and the sign-off command on that block gave:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
         fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS: on M2 at 392.154 101.565 um, ...
   FAIL  drc          2 of 9 items passed
         fail rule/V1.M2.EN.2: 35464 of 'enclosure of V1 by M2 on one side : 5nm' ... stock blocks have none
         fail rule/M3.S.6: 3276 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

The written block held 4,285,866 units of wire against 9,483,237 in the
routed block that the session read, with the same 83,988 routed nets, so
the block written after the extraction had lost wires. Four of the five
missing wires that the report names lie 20 to 64 um from the nearest
swapped cell, so the swaps themselves are not their cause. The swap session now only lists its swaps
(``eco_swaps.txt``), and a fifth session makes them on the routed block as
the route wrote it (``4e89e9c``). Made so, the 85 swaps leave the wire
total at 9,483,237. The sign-off run on the damaged block was stopped, and
its timing figures (setup at SS -11.3 ps, one slew pin of 0.325 ns) are not
used, since they rest on the missing wires.

Sign-off of the final block
===========================

``signoff run signoff/cashmere_bwa.toml --record`` on the final block (the
swaps made on the routed block as the route wrote it), as far as it had
run when this record was written. Its clocks, exceptions, constraint and
SDC checks had not finished, so the run gave no verdict and wrote no
figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 84 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  structure    7 of 7 items passed, 113 s
   PASS  placement    4 of 4 items passed, 166 s
   PASS  crossings    6 of 6 items passed, 218 s
   PASS  equiv        6 of 6 items passed, 336 s
   PASS  grid         7 of 7 items passed, 370 s
   PASS  bench        17 of 17 items passed, 382 s
   PASS  coverage     3 of 3 items passed, 589 s
   PASS  gatesim      24 of 24 items passed, 1419 s
   PASS  lvs          7 of 7 items passed, 1423 s
   OPEN  electrical   11 of 13 items passed, 1716 s
   PASS  parasitics   3 of 3 items passed, 1719 s
   OPEN  slack        35 of 36 items passed, 1727 s
   PASS  macros       15 of 15 items passed, 1729 s
   PASS  corners      11 of 11 items passed, 1731 s
   PASS  power        4 of 4 items passed, 1778 s
   PASS  ir           2 of 2 items passed, 2522 s
   PASS  mutants      2 of 2 items passed, 2537 s
   PASS  drc          3 of 3 items passed, 2538 s
   PASS  rtl          6 of 6 items passed, 3013 s
   PASS  routing      5 of 5 items passed, 6842 s
   OPEN  electrical   slew/func/SS and slew/shift/SS: 1 pin over, place21431/A 0.3248 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.01127 ns, u_picker.rd_slot[150] to u_picker.grant_half; 1 of 22987 endpoints

In a later session the four checks that had not finished ran alone on the
same final block (``signoff run signoff/cashmere_bwa.toml --only
clocks,exceptions,constrained,sdc``, an output folder of its own, 1 h 56
min; a run with ``--only`` gives no verdict and records nothing):

.. code-block:: text

   PASS  clocks       13 of 13 items passed, 6967 s
   PASS  constrained  19 of 19 items passed, 6967 s
   PASS  exceptions   3 of 3 items passed, 6967 s
   PASS  sdc          24 of 24 items passed, 6967 s
   figures: timed_endpoints=46311 exceptions=22 excepted_endpoints=312 max_delays_ns=11.176
   SIGNOFF PARTIAL cashmere_bwa (not signed off): 4 passed

So every check of the final block of run R16 passed but slack and
electrical.

Own checks of the final block: scan shift PASS (8 chains, 9,603 flops),
four-state PASS, cell shares PASS (hold buffers 1.51%, SLVT 13.08%), shift
cuts PASS, clock check FAIL on insertion at SS alone (351.5 ps; skew 48.9
and 58.8 ps, every macro group within its offset at SS and FF). The views
read back with READ-BACK PASS.

Open
====

* Setup at SS on the grant loop, by the sign-off figure above. The next
  step is a repair with buffering and a route of the changed nets, which
  waits for a way round the tool's crash.
* One slew net, whose driver is already SLVT.
* ``core_clk`` insertion at SS: 351.5 ps against 350 ps (the swaps touch no
  clock cell). Its largest shares are the repair buffer on the root net
  and the 48 ps wire from it to the east node, on layers that nothing holds
  to M6 and M7.
