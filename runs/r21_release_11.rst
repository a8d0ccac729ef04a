.. ===========================================================================
.. r21_release_11.rst : release 1.1 laid out again from synthesis
.. ===========================================================================

=========================================
R21 Release 1.1 from synthesis
=========================================

Release 1.1 changes three functions of release 1.0: the event counters
hold at 0xFFFF, the count-loop residue saturates instead of wrapping, and
the header of a disabled service passes the adjustment unit while a ring
write of 0 to ENABLE clears the service's pending flag (specification,
section 12). The counter change alone had been made as an ECO on release
1.0's routed block (run R20), whose detailed route did not converge. The
two later changes touch the line receiver, the count loop, the adjustment
unit and the register block, so all three went into ``rtl/`` and run R21
lays the block out again from synthesis with the flow of release 1.0. The
ECO scripts of run R20 stay under ``eco/`` and run at commit ``884f18a``.

Faults mended
=============

**Residue wrap.** The count loop kept v = r + (f - 11) and the residue in
8 bits, so a residue driven below -128 by a fill of 0 at each header wrapped
to a positive value and flipped y. With NOMINAL 0x800000, blocks of count
11 and no fill at any header, ACTIVE read 0x80B000 after header 41 instead
of 0x7F5000. v is now formed in 10 bits and the stored residue saturates at
-128 and 127.

**Resize lock of a disabled service.** A header dropped by rule 2 (service
disabled) never reached the adjustment unit, so a request in it was never
answered and a mark in it left the pending flag set. No register write
cleared the flag, so every later request of the service was answered busy
until a core reset. The header now passes the adjustment unit flagged as
disabled (request answered rejected, mark counted as stray, no count-loop
write), and a ring write of 0 to ENABLE clears the pending flag through the
adjustment unit's register port.

Function checks
===============

.. table:: Function checks of release 1.1 (``signoff run --only
   lock,design,bench,mutants,coverage,faults`` on commit ``fa49ea8``)

   ==================================  ==========================================
   Check                               Result
   ==================================  ==========================================
   bench                               12 runs, 17 of 17 items passed (40 s of
                                       simulation in all)
   coverage                            99.1% lines, 97.4% branches by the own
                                       bench
   mutants                             29 of 30 and 20 of 20 caught; survivor
                                       ``bwa_picker.sv:240`` as in release 1.0
   faults                              3 of 3 caught: counter wrap, residue
                                       wrap, resize lock
   resize models (``make model``)      6 runs passed, 22 mutation runs failed
                                       on their named check
   odd ``SERVICES`` (193)              bench-odd PASS, 44 runs
   ==================================  ==========================================

The new directed tests fail on the release 1.0 RTL with, for example,
``ACTIVE of service 60 reads 0080b000 after header 41 with no fill,
expected 007f5000`` (``residue_bound``) and ``request b0 of service 51 was
not answered`` (``resize_disabled``).

Layout
======

Run R21 ran the goals of ``make signoff`` from an empty build folder on the
machine's 15 cores, with the flow sources of release 1.0 but for one fix
of the ECO stage's swap session (below).

.. table:: Goals of run R21

   ==========================  ============  ===================================================
   Goal                        Time          Result
   ==========================  ============  ===================================================
   ``make synth``              5 min 37 s    75,926 cells after synthesis
   ``make place``              19 min 38 s   setup at SS +1.5 ps (placed estimate)
   ``make cts``                11 min 5 s    2,052 hold buffers, 69 more in the shift mode
   ``make grt``                71 min 9 s    overflow 0, usage 17.67%; repair to +0.3 ps,
                                             561 hold buffers
   ``make route``              43 min 55 s   0 violations, peak 36.6 GB, 12 threads
   ``make eco-routed``         65 min 8 s    80 setup swaps, 184 hold pads; ECO route 0
                                             violations, 41 min 44 s, peak 35.4 GB
   ``make eco``                47 min 29 s   swap session (24 slew, 3 hold swaps), patch route of
                                             two slew buffers (0 violations), fill, final report,
                                             GDS; two earlier starts stopped in the swap session
   ``make final views``        22 min 32 s   READ-BACK PASS, beside the sign-off run
   ==========================  ============  ===================================================

The ECO stage's report lines (flow constraints, the stage's own
extraction):

.. code-block:: text

   [INFO FLW-0950] before   func  slow  setup    -32.6 ps  TNS     -146.3 ps     17 failing  hold    24.0 ps     0 failing  slew  37  cap   0
   [INFO FLW-0950] before   func  fast  setup    355.4 ps  TNS        0.0 ps      0 failing  hold   -19.7 ps    22 failing  slew   2  cap   0
   [INFO FLW-0961] Setup step: 80 cells swapped, 0 given their old footprint back
   [INFO FLW-0957] Hold buffers: 184 added, 2866 in all, 1.99% of the standard-cell area
   [INFO FLW-0977] Clock root clock_trunk_root: BUFx24_ASAP7_75t_SL, latest core_clk sink arrival 482.3 ps (482.3 ps as BUFx24_ASAP7_75t_SL)
   [INFO FLW-0950] routed   func  slow  setup      5.6 ps  TNS        0.0 ps      0 failing  hold    22.9 ps     0 failing  slew  42  cap   0
   [INFO FLW-0950] routed   func  fast  setup    357.6 ps  TNS        0.0 ps      0 failing  hold    -0.8 ps     1 failing  slew   1  cap   0
   [INFO FLW-0978] Hold round 0: 5 endpoints within 3.0 ps of hold, 3 cells to a slower flavour
   [INFO FLW-0950] hold     func  fast  setup    357.6 ps  TNS        0.0 ps      0 failing  hold     1.7 ps     0 failing  slew   1  cap   0
   [INFO FLW-0979] Swaps: 24 slew, 0 setup, 3 hold; slew buffers: 2

The clock root was not resized: each smaller root gave a slew of 88 to
98 ps at its loads, over the 60 ps that the step allows, where run R19's
gave 48 to 56 ps. The tree of run R21 is therefore later than run R19's
(below).

The swap session stopped twice in OpenSTA (``Properties::getProperty`` on a
path end, an assertion in its edge table) when its hold step read the first
path of the min search, because the routed block had one endpoint at
-0.8 ps of hold at FF; in run R19 that step had found no endpoint. The hold
step now finds its endpoints by the hold slack of their pins and walks back
from each to the nearest logic cell with a slower flavour and setup room
(``flow/scripts/eco_swap.tcl``). The stage's repair and route steps were
kept (``make -o`` on their databases), since the fix touches only the swap
session; ``make eco`` from a clean build folder reruns them with the same
scripts.

Sign-off
========

``signoff run signoff/cashmere_bwa.toml --record`` on the final block
passed lock, size, structure, placement, design, grid, crossings, equiv,
bench, coverage, lvs, power, parasitics, slack, corners, macros, gatesim,
drc, ir, mutants, rtl, routing, constrained, exceptions, sdc and goals
(levels not applicable), and failed electrical and clocks. Its faults and
record checks had not ended when this record was written, so
``runs/signoff.csv`` still holds run R19's figures. The worst slacks of its
timing reports are +5.6 ps of setup in ``func`` at SS (+261.0 at TT,
+348.6 at FF) and +3.0 ps of hold at FF in both modes (+22.9 ps at SS in
``func``). Static IR drop at SS is 1.80% on VDD and 2.27% on VSS (estimate).

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 918 s
           fail slew/func/SS: 3 pins over; worst u_buffer.write3_data[123]$_DFF_P_/SI 0.3704 ns (at most 0.32), _115415_/A 0.3577 ns (at most 0.32)
           fail slew/shift/SS: 3 pins over; worst u_buffer.write3_data[123]$_DFF_P_/SI 0.3704 ns (at most 0.32), _115415_/A 0.3577 ns (at most 0.32)

   FAIL  clocks       11 of 13 items passed, 3108 s
           fail slew/func/TT: 132.04 ps (at most 60), u_cdc_bridge.ring_held_wdata[14]$_DFFE_PP_/CLK; 56 of 9632 pins over
           fail slew/shift/TT: 132.04 ps (at most 60), u_cdc_bridge.ring_held_wdata[14]$_DFFE_PP_/CLK; 56 of 9632 pins over

The clock slew misses are on ``ring_clk`` leaves. The tree step's repair had
warned that ``clknet_4_2__leaf_clk_ring`` and three other clock nets stayed
over its slew target with one cluster of sinks each, and stopped with nets
still over 60 ps; they were not mended later.

The flow's own view after the swap session still counted five pins over
its slew target at SS, and its slew step had buffered two nets whose
drivers had no faster flavour. The three pins that sign-off reads over the
limit are not mended in this run.

The own checks ran beside the sign-off command on the same block. Scan
shift (8 chains, 9,616 flops, 0 mismatches), four-state (3 resets, 0
unknown), the cell shares (hold buffers 1.98% of the cell area, SLVT cells
12.22%) and the shift cuts pass. The clock check fails at SS:

.. code-block:: text

   Clock check, mode func, corner ss
   core_clk insertion                   9475     324.6     376.4       350.0  FAIL
   core_clk skew, no offset             9454      58.0      63.2        80.0  PASS
   core_clk macro_west offset              8     -66.3     -79.0    -79..-39  FAIL
   core_clk macro_center offset            4     -56.5     -81.3    -85..-45  PASS
   core_clk macro_east offset              9     -40.8     -61.6    -69..-29  PASS
   Clock check, mode func, corner ff
   core_clk insertion                   9475     229.3     263.4       350.0  PASS
   core_clk skew, no offset             9454      60.0      67.2        80.0  PASS

The stage walk to the latest sink (``u_adjust.waiting[91]``, column 3)
shows where the 26.4 ps over the limit come from. The root stays a
``BUFx24`` (above), the wire into the trunk node ``clock_trunk_2_3`` takes
53.4 ps (48.0 ps in run R15), and two ``BUFx2`` delay cells that the tree
builder put ahead of the column's tap take 44.5 ps together:

.. code-block:: text

   Cell                          Master                   In      Out  Wire in
   clock_trunk_root              BUFx24_ASAP7_75t_SL     49.9     83.7      3.6
   wire24838                     BUFx16f_ASAP7_75t_SL    91.3    116.8      7.6
   clock_trunk_2_3               BUFx24_ASAP7_75t_SL    170.2    216.0     53.4
   clock_delay24867              BUFx2_ASAP7_75t_SL     231.3    254.6     15.2
   clock_delay24902              BUFx2_ASAP7_75t_SL     254.7    275.8      0.1
   clock_tap_column3_0           BUFx16f_ASAP7_75t_SL   276.1    294.7      0.2
   clkbuf_leaf_12_clock_tap_...  BUFx12f_ASAP7_75t_SL   345.9    372.9     10.8
   u_adjust.waiting[91]          SDFHx1_ASAP7_75t_L     376.4        -      3.5

Not tried in this run: taking the delay cells out of the column feed, or a
root that may exceed the 60 ps slew target at its loads, each followed by
the ECO stage's timing passes. A tree rebuilt at the placement stage would
repeat every later stage.

The hand-off views read back within 5 ps (largest difference 2.85 ps, the
latest clock-to-output of ``line_ready`` at FF). The earliest
clock-to-output is shown, not judged: the views give it up to 24.1 ps later
than the block's own in ``func`` (``client_*`` at SS) and 31.2 ps in
``shift`` (``scan_out`` at SS).

Release 1.1 is therefore not signed off. Its RTL, tests and function checks
are complete; the open items are the slew of three pins, the clock slew of
56 ``ring_clk`` sinks, the ``core_clk`` insertion at SS and the
``macro_west`` offset at SS.
