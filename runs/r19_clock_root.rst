.. ===========================================================================
.. r19_clock_root.rst : clock root size in the ECO stage
.. ===========================================================================

=================================
R19 Clock root size in the ECO
=================================

``core_clk`` insertion at SS was 351.6 ps on the final block of run R18,
1.6 ps over its limit, after three trees had missed it (record R18). This
record covers the fourth attempt: the root buffer of the trunk is sized
again in the ECO stage. Run R19 is the release candidate, ``make signoff``
goal by goal from a clean checkout, which carries the change into its ECO
stage. Its ECO stage had not ended when this record was written, so no
routed figure of the change is given here.

Cause
=====

The tree step places the root (``clock_trunk_root``) as a ``BUFx24``
before its repair hangs two buffers on the root's long net. On the routed
block the root drives five short edges: the two repair buffers, the south
trunk node and two clock gates. Its input pin is the load of the clock
multiplexer (``AO22x2``), which took 35.2 ps of the 351.6 ps to the latest
sink in the clock check's stage walk of run R18:

.. code-block:: text

   Cell                          Master                   In      Out  Wire in
   u_core_clk_mux.u_mux          AO22x2_ASAP7_75t_SL     12.5     47.7        -
   clock_trunk_root              BUFx24_ASAP7_75t_SL     52.1     86.9      4.4
   wire27021                     BUFx16f_ASAP7_75t_SL    92.4    116.8      5.5

Every ``core_clk`` sink lies behind the root, so a faster root moves the
whole tree and no skew.

What-if on run R18's block
==========================

A scratch session on run R18's final block (SS Liberty, the block's
``6_final.spef``, ``func`` constraints in their sign-off form) resized the
root and read the latest rising arrival over the register clock pins of
``core_clk``, clock gates left out as the own clock check leaves them:

.. table:: Root size on run R18's final block, SS

   ==============  ===============  ==============  ===========  =========  ==========
   Root            Latest sink      Mean sink       Slew at its  Setup WNS  Hold WNS
                   (ps)             (ps)            loads (ps)   (ps)       (ps)
   ==============  ===============  ==============  ===========  =========  ==========
   ``BUFx24``      351.6            324.3           --           +5.09      +18.20
   ``BUFx16f``     347.5            320.2           48.1         +5.09      --
   ``BUFx12f``     346.4            319.2           51.3         +5.09      +19.35
   ``BUFx10``      352.0            324.8           55.7         +5.09      +19.33
   ==============  ===============  ==============  ===========  =========  ==========

A ``BUFx12f`` takes 5.2 ps off every sink. A larger buffer in place of the
repair buffer ``wire27021`` made the latest sink later (354.5 ps), and a
smaller one gained 0.4 ps. These figures keep the routed parasitics of the
old cell's nets, and the FF corner was not read.

Where the resize is made
========================

The first trial (commit ``0e38883``) listed the resize for the patch
session, which routes the nets of the cells it changes alone. On run R18's
routed ECO block, with the slew buffer of that run, its detailed route of
the four nets was at 8 violations after its first pass and 14 during the
first optimization pass, about 43 minutes in, at about 32 GB. The first
start was stopped by the out-of-memory killer, because a CI run shared the
machine, and the second was stopped by hand, since the detailed route of
run R19 was about to start and the two would not fit in memory together. A
reroute of the trunk nets by the patch session, the next step that record
R18 named, would meet the same router, so it was not tried.

The resize was moved into the ECO stage's repair session (commit
``82a1c42``), after every repair command of that session, where each
candidate is timed on the block's extraction and the root keeps the best
one whose slew at each load stays within the 60 ps clock slew limit. Its
new outline makes it a reshaped cell, so the incremental global route
gives its two nets new guides and the stage's full detailed route routes
them with the rest. A trial of the repair session on run R15's setup
block (stopped at the start of its route session) gave:

.. code-block:: text

   [INFO FLW-0976] Clock root as BUFx16f_ASAP7_75t_SL: latest core_clk sink 462.8 ps, slew at its loads 47.9 ps
   [INFO FLW-0976] Clock root as BUFx12f_ASAP7_75t_SL: latest core_clk sink 461.8 ps, slew at its loads 51.1 ps
   [INFO FLW-0976] Clock root as BUFx10_ASAP7_75t_SL: latest core_clk sink 467.3 ps, slew at its loads 55.5 ps
   [INFO FLW-0977] Clock root clock_trunk_root: BUFx12f_ASAP7_75t_SL, latest core_clk sink 461.8 ps (466.9 ps as BUFx24_ASAP7_75t_SL)
   [INFO FLW-0950] padded   func  fast  setup    323.4 ps  TNS        0.0 ps      0 failing  hold     5.1 ps     0 failing  slew   0  cap   0
   [INFO FLW-0950] root     func  slow  setup    -17.5 ps  TNS      -17.5 ps      1 failing  hold    18.7 ps     0 failing  slew   1  cap   0
   [INFO FLW-0950] root     func  fast  setup    324.3 ps  TNS        0.0 ps      0 failing  hold     5.3 ps     0 failing  slew   0  cap   0

The session's arrivals are the latest over its four scenes in the flow
constraints, so they are not the clock check's insertion; their
difference, 5.1 ps, agrees with the what-if. Setup at SS moved by 0.1 ps
and hold at FF by +0.2 ps. The root stayed in place (``FIRM``), the
placement check passed, and both root nets left the session with new
guides and no wire. The log lines were reworded in commit ``1e9f561``.

Run R19 from an empty build folder
==================================

The build folder of the earlier start of run R19 was lost with its
machine before its detailed route ended. Run R19 was started again from an
empty build folder, in a clean clone of commit ``be30f0d``, goal by goal
(``make synth``, ``place``, ``cts``, ``grt``, ``route``), and its checkout
was brought to commit ``d91ea61`` before the ECO stage (``make
eco-routed``, ``make eco``, ``make final``, ``make views``). The flow
sources changed between the two only in the ECO stage's make steps
(``fdc41e1``: three steps, each ending in a database) and in the thread
count of detailed routing (``58399a4``: twelve pinned threads, for the
base route and for the ECO route and patch sessions), and the hand-off
views in ``ad53319`` (sessions side by side). Times on the machine's 15
cores, with a CI run beside the first twenty minutes:

.. table:: Goals of run R19

   ==========================  ============  ===================================================
   Goal                        Time          Result
   ==========================  ============  ===================================================
   ``make synth``              4 min 49 s
   ``make place``              17 min 17 s   global placement 443 s
   ``make cts``                12 min 35 s   tree 531 s, then shift-mode hold
   ``make grt``                31 min 40 s   overflow 0, usage 17.79%; repair 1,583 s
   ``make route``              47 min 9 s    detailed route 45 min 42 s on 12 threads, 0 violations, peak 36.0 GB
   ``make eco-routed``         73 min 27 s   repair sessions 33 min; ECO route 42 min 47 s, 0 violations, peak 34.4 GB
   ``make eco``                32 min 48 s   swap, patch (10 min 9 s, 0 violations), apply, fill, final report, GDS
   ``make final``              20 s          layout picture
   ``make views``              13 min 24 s   READ-BACK PASS
   ==========================  ============  ===================================================

From ``make synth`` to the GDS the run took 3 h 40 min, against about
seven and a half hours for the same goals in earlier sessions, on eight
threads and with other runs beside them.

The ECO stage's report lines (``func``, its flow constraints; the
extraction of the routed block, then of the ECO route):

.. code-block:: text

   [INFO FLW-0950] before   func  slow  setup    -52.1 ps  TNS     -810.8 ps     90 failing  hold    18.5 ps     0 failing  slew  31  cap   0
   [INFO FLW-0950] before   func  fast  setup    322.9 ps  TNS        0.0 ps      0 failing  hold     0.8 ps     0 failing  slew   1  cap   0
   [INFO FLW-0961] Setup step: 322 cells swapped, 0 given their old footprint back
   [INFO FLW-0957] Hold buffers: 59 added, 2162 in all, 1.51% of the standard-cell area
   [INFO FLW-0977] Clock root clock_trunk_root: BUFx12f_ASAP7_75t_SL, latest core_clk sink arrival 461.8 ps (466.9 ps as BUFx24_ASAP7_75t_SL)
   [INFO FLW-0950] root     func  slow  setup    -17.5 ps  TNS      -17.5 ps      1 failing  hold    18.7 ps     0 failing  slew   1  cap   0
   [INFO FLW-0950] root     func  fast  setup    324.3 ps  TNS        0.0 ps      0 failing  hold     5.3 ps     0 failing  slew   0  cap   0
   [INFO FLW-0950] routed   func  slow  setup    -22.6 ps  TNS      -22.6 ps      1 failing  hold    18.7 ps     0 failing  slew  36  cap   0
   [INFO FLW-0950] routed   func  fast  setup    322.1 ps  TNS        0.0 ps      0 failing  hold     4.2 ps     0 failing  slew   0  cap   0
   [INFO FLW-0984] Cone pass 0: 1 endpoints within 5 ps, 13617 cells in their fan-in, 515 to SLVT, worst 6.0 ps
   [INFO FLW-0979] Swaps: 18 slew, 515 setup, 0 hold; slew buffers: 1
   [INFO FLW-0990] Swaps applied to the routed block: 533

The repair session's lines equal those of the trial on run R15's setup
block above, so the base flow gave the same block as in run R15 up to its
detailed route. The ECO route on twelve threads gave -22.6 ps at SS where
run R15's on eight gave -24.4 ps, and the cone pass took the worst path to
+6.0 ps in the flow's view.

Own checks on run R19's final block
-----------------------------------

Run in the release checkout after ``make views`` (``make clock-check``,
``make cell-shares``, ``make scan-shift``, ``make four-state``, ``make
shift-cuts``), all PASS:

.. code-block:: text

   Clock check, mode func, corner ss
   core_clk insertion                   9462     297.1     345.7       350.0  PASS
   core_clk skew, no offset             9441      43.8      48.9        80.0  PASS
   core_clk macro_west offset              8     -42.8     -73.6    -79..-39  PASS
   core_clk macro_center offset            4     -53.4     -77.5    -85..-45  PASS
   core_clk macro_east offset              9     -33.3     -65.8    -69..-29  PASS
   Clock check, mode func, corner ff
   core_clk insertion                   9462     206.9     239.1       350.0  PASS
   core_clk skew, no offset             9441      51.3      58.1        80.0  PASS
   core_clk macro_west offset              8     -13.1     -36.9     -45..-5  PASS
   core_clk macro_center offset            4     -39.1     -56.5    -68..-28  PASS
   core_clk macro_east offset              9      -5.9     -31.8      -39..1  PASS
   hold buffers, area                2162, 157.6 um2     1.51%       10%  PASS
   SLVT cells, count                           10993    13.64%       25%  PASS
   scan-shift PASS: 8 chains, 9603 flops, 1860 test_clk cycles, 5277 bits compared, 0 mismatches
   four-state PASS: 3 resets, 967 core edges and 144 ring edges without an unknown control output
   SHIFT CUTS PASS

``core_clk`` insertion at SS is 345.7 ps, 4.3 ps within its limit and
5.9 ps below run R18's 351.6 ps; the what-if on run R18's block had given
346.4 ps. The fourth attempt meets the limit, and the insertion row is
taken out of ``signoff/pending``.

Release run
===========

``make signoff`` with ``SIGNOFF_RELEASE=1`` ran from a clean clone of
commit ``fc747c7`` on run R19's build folder. Every source matched the
record of the goals above except ``scripts/signoff_all.sh``, which only the
sign-off step reads, so nothing was built again: the views were written and
read back again (READ-BACK PASS), then ``signoff run
signoff/cashmere_bwa.toml --release`` ran, then the own checks. A first
start from commit ``20a4994`` stopped at once, because the command refuses
``--release`` and ``--record`` in one run (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your
own``); commit ``fc747c7`` passes ``--release`` alone. The sign-off
command's lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  placement    4 of 4 items passed, 56 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  crossings    6 of 6 items passed, 72 s
   PASS  grid         7 of 7 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  bench        17 of 17 items passed, 141 s
   PASS  coverage     3 of 3 items passed, 149 s
   PASS  gatesim      24 of 24 items passed, 451 s
   PASS  lvs          7 of 7 items passed, 479 s
   PASS  power        4 of 4 items passed, 584 s
   PASS  parasitics   3 of 3 items passed, 641 s
   PASS  electrical   13 of 13 items passed, 641 s
   PASS  slack        36 of 36 items passed, 644 s
   PASS  corners      11 of 11 items passed, 644 s
   PASS  macros       15 of 15 items passed, 659 s
   PASS  drc          3 of 3 items passed, 928 s
   PASS  mutants      2 of 2 items passed, 939 s
   PASS  ir           2 of 2 items passed, 939 s
   PASS  rtl          6 of 6 items passed, 1175 s
   PASS  routing      5 of 5 items passed, 1245 s
   PASS  clocks       13 of 13 items passed, 2358 s
   PASS  constrained  19 of 19 items passed, 2358 s
   PASS  sdc          24 of 24 items passed, 2358 s
   PASS  exceptions   3 of 3 items passed, 2358 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_line_gbps=108.84 synth_cells=74951 die_area_um2=91435 core_area_um2=88209 cell_area_um2=10439 wire_length_um=1.0039e+06 power_mw=101.91 period_ns=1.176 setup_slack_ns=0.005984 hold_slack_ns=0.003971 timed_endpoints=46311 exceptions=22 excepted_endpoints=312 max_delays_ns=11.176
   SIGNOFF PASS cashmere_bwa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures lie within 2% of those of run R18 in ``runs/signoff.csv`` (a
slack within 2% of the period), which the ``record`` check compares; the
file was not written again. The own checks gave the same results as in
the section above (scan shift, four-state, clock check, cell shares and
shift cuts PASS). The layout picture that ``make final`` drew for run R19
(``flow/scripts/layout_image.py``) is byte for byte the committed
``runs/routed_layout.png``, since the picture shows cells, fill and macros
and not wires. The mutant survivor is the picker's critical class
(``rtl/bwa_picker.sv:240``), which the ports cannot raise (specification,
section 4.2).

Open
====

* The patch session's route of a few changed nets converged for the one
  slew buffer of run R17 (2 nets, 0 violations, 41 minutes) but not here
  (4 nets with both clock nets of the root), which leaves the trunk
  reroute on M6 and M7 without a working route step.

Record run
==========

``runs/signoff.csv`` held run R18's figures until a run of its own with
``--record`` on run R19's final block, from the checkout of commit
``18da14b`` (release 1.0's RTL, flow and sign-off configuration unchanged),
wrote run R19's. The command's last lines:

.. code-block:: text

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_line_gbps=108.84 synth_cells=74951 die_area_um2=91435 core_area_um2=88209 cell_area_um2=10439 wire_length_um=1.0039e+06 power_mw=101.91 period_ns=1.176 setup_slack_ns=0.005984 hold_slack_ns=0.003971 timed_endpoints=46311 exceptions=22 excepted_endpoints=312 max_delays_ns=11.176
   SIGNOFF PASS cashmere_bwa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first start of that run was killed when the machine ran out of memory
while a detailed-route trial and a CI run shared it.

