.. ===========================================================================
.. r18_register_swaps.rst : cone swaps with registers, on R15's routed block
.. ===========================================================================

=================================================
R18 Cone swaps with registers and the slew buffer
=================================================

This run repeats run R17 (``runs/r17_cone_patch.rst``) with the ECO stage
of commit ``ba0fc3e``, whose cone passes may give SLVT to the registers
that launch the failing paths and to the endpoint's own register, where
each has at least 10 ps of hold slack at its inputs and outputs at every
corner. It starts from the same routed block of run R15's ECO route, in a
results folder of its own; nothing before the ECO route was run again.

Swap session
============

From the swap session's log (OpenRCX extraction of the routed block, flow
constraints, ps):

.. code-block:: text

   [INFO FLW-0950] routed   func  slow  setup    -24.4 ps  TNS      -24.4 ps      1 failing  hold    18.2 ps     0 failing  slew  36  cap   0
   [INFO FLW-0950] routed   func  fast  setup    321.6 ps  TNS        0.0 ps      0 failing  hold     3.8 ps     0 failing  slew   0  cap   0
   [INFO FLW-0984] Cone pass 0: 1 endpoints within 5 ps, 13617 cells in their fan-in, 601 to SLVT, worst 5.1 ps
   [INFO FLW-0984] Cone pass 1: 0 endpoints within 5 ps, 0 cells in their fan-in, 0 to SLVT, worst 5.1 ps
   [INFO FLW-0950] cone     func  slow  setup      5.1 ps  TNS        0.0 ps      0 failing  hold    18.2 ps     0 failing  slew   1  cap   0
   [INFO FLW-0950] cone     func  fast  setup    321.6 ps  TNS        0.0 ps      0 failing  hold     3.8 ps     0 failing  slew   0  cap   0
   [INFO FLW-0977] Setup pass 0: 0 paths within 5 ps, 0 cells to SLVT, worst 5.1 ps
   [INFO FLW-0978] Hold round 0: 0 endpoints within 3.0 ps of hold, 0 cells to a slower flavour
   [INFO FLW-0979] Swaps: 18 slew, 601 setup, 0 hold; slew buffers: 1

Of the 601 setup swaps, 152 are registers, all LVT scan flops of the picker
taken to SLVT: 73 of ``credit_stored``, 27 of ``credit_taken``, 17 of
``g_write``, 16 of ``rd_slot``, 8 of ``rd_bank``, 5 of ``full_slot0``, 2 of
``reading``, one each of ``wr_slot`` and ``incoming``, and the endpoint
``grant_half`` itself. The worst hold slack in the session stayed at +3.8 ps at FF,
where it was before any swap. No endpoint was left within the setup margin,
so no setup buffer was listed, and the patch session had the one slew
buffer of run R17.

Patch and apply
===============

The buffer row is the one of run R17 (compared line by line), and the
routed block the same file, so the patch session's block of run R17 (its
trial, ``5_0_eco_patched.odb``, identical by checksum to the file copied
in) was taken in place of a second 41-minute route; the patch code of
``ba0fc3e`` is that of the trial. The chained patch session of this run
was stopped for it. The apply session made the 619 listed swaps, and the
routed block passed to the stock fill, final report and GDS by a copy
(``cfaf9e7``).

Sign-off
========

``signoff run signoff/cashmere_bwa.toml --record`` on the final block, with
the setup and slew rows taken out of ``signoff/pending`` (commit
``16d07c2``; the slew row had failed as stale in run R17), and the views
building beside it:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 98 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  structure    7 of 7 items passed, 125 s
   PASS  placement    4 of 4 items passed, 146 s
   PASS  grid         7 of 7 items passed, 275 s
   PASS  equiv        6 of 6 items passed, 336 s
   PASS  crossings    6 of 6 items passed, 349 s
   PASS  bench        17 of 17 items passed, 366 s
   PASS  coverage     3 of 3 items passed, 614 s
   PASS  gatesim      24 of 24 items passed, 1103 s
   PASS  macros       15 of 15 items passed, 1371 s
   PASS  lvs          7 of 7 items passed, 1386 s
   PASS  parasitics   3 of 3 items passed, 1467 s
   PASS  electrical   13 of 13 items passed, 1467 s
   PASS  slack        36 of 36 items passed, 1473 s
   PASS  corners      11 of 11 items passed, 1476 s
   PASS  power        4 of 4 items passed, 1507 s
   PASS  drc          3 of 3 items passed, 2313 s
   PASS  mutants      2 of 2 items passed, 2345 s
   PASS  ir           2 of 2 items passed, 2388 s
   PASS  rtl          6 of 6 items passed, 2750 s
   PASS  routing      5 of 5 items passed, 3091 s
   PASS  clocks       13 of 13 items passed, 5611 s
   PASS  exceptions   3 of 3 items passed, 5611 s
   PASS  constrained  19 of 19 items passed, 5611 s
   PASS  sdc          24 of 24 items passed, 5611 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_line_gbps=108.84 synth_cells=74951 die_area_um2=91435 core_area_um2=88209 cell_area_um2=10439 wire_length_um=1.0039e+06 power_mw=101.93 period_ns=1.176 setup_slack_ns=0.005094 hold_slack_ns=0.004847 timed_endpoints=46311 exceptions=22 excepted_endpoints=312 max_delays_ns=11.176
   SIGNOFF PASS cashmere_bwa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed. The figures it wrote are in ``runs/signoff.csv``.
Setup, ``func``: +5.1 ps at SS, +203.6 ps at TT, +312.4 ps at FF; ``shift``:
+969.5, +1033.9 and +1071.3 ps. Hold in both modes: +18.2 ps at SS, +11.4 ps
at TT, +4.8 ps at FF (runs R16 and R17: +13.6 and +4.9 ps at TT and FF; the swaps of
this run took 2.2 ps at TT). Worst signal slew 0.3125 ns at SS, 0 pins
over; clock slew 48.4 ps at TT; IR drop 1.83% on VDD and 2.00% on VSS at SS
(estimate); DRC and routing clean, LVS clean by metal traced to the cell
pins. The worst paths are in ``runs/r18_worst_paths.rst``.

Own checks and views
====================

Own checks of the final block: scan shift PASS (8 chains, 9,603 flops, 0
mismatches), four-state PASS (3 resets), cell shares PASS (80,586 cells,
hold buffers 1.51% of cell area, SLVT 13.75% of cells), shift cuts PASS
(four cut groups), clock check FAIL on insertion at SS alone:

.. code-block:: text

   core_clk insertion                   9462     302.1     351.6       350.0  FAIL   (SS)
   core_clk skew, no offset             9441      44.0      48.9        80.0  PASS   (SS)
   core_clk insertion                   9462     211.5     244.7       350.0  PASS   (FF)
   core_clk skew, no offset             9441      51.9      58.8        80.0  PASS   (FF)

Every macro group met its offset at SS and FF, as in run R16 (east group
late at FF -31.7 ps, was -31.6 ps). Insertion rose by 0.1 ps from run R17:
the SLVT scan flop's clock pin is 0.476 fF against 0.462 fF in LVT (SS
Liberty), on 152 registers.

``make views`` built the hand-off views from this block (GDS 135.5 MB,
LEF 61.6 kB, Liberty 146 to 274 kB for each mode and corner, netlist
10.0 MB, SPEF 152.5 MB) and read them back: READ-BACK PASS in both modes at
SS, TT and FF, the largest judged difference 2.54 ps (a clock-to-output of
``rovh_*`` at SS), as in run R15.

Open
====

* ``core_clk`` insertion at SS, 351.6 ps against 350 ps (own clock check),
  with its cause in ``signoff/pending``.
* These figures come from hand-started sessions of the committed ECO stage
  on run R15's routed block, with run R17's patched block taken in; the
  chained stage and a clean ``make signoff`` have not yet given them.
