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

Open
====

* The routed figure: the own clock check and the sign-off command on the
  final block of run R19.
* The patch session's route of a few changed nets converged for the one
  slew buffer of run R17 (2 nets, 0 violations, 41 minutes) but not here
  (4 nets with both clock nets of the root), which leaves the trunk
  reroute on M6 and M7 without a working route step.
