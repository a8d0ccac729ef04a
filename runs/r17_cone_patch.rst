.. ===========================================================================
.. r17_cone_patch.rst : cone swaps and a routed slew buffer on R15's block
.. ===========================================================================

======================================================
R17 Cone swaps and a routed slew buffer after the ECO
======================================================

This run takes the block of run R15's ECO route (``5_0_eco_routed.odb``,
the same file that run R16 started from) through the ECO stage's swap
session with cone passes, a new patch session that buffers the one slew net
and routes that buffer's two nets alone, and the apply session; then the
stock fill, final report and GDS, and the sign-off command. Nothing before
the ECO route was run again. It ran in a results folder of its own.

Setup: cone passes
==================

Run R16's path passes gave each pass the one worst path of each failing
endpoint. On the grant loop, whose fan-in holds many paths of nearly equal
delay, they gained about 1 ps a pass at the end and stopped 11.3 ps short
after 16 passes. The cone passes (commit ``30e9032``) take every LVT or RVT
logic cell in the fan-in of an endpoint within the 5 ps setup margin at SS
whose own worst slack is within the margin too, and swap them all at once.
The swaps of this run come from the swap session of commit ``b04241f``
(OpenRCX extraction of the routed block, flow constraints, SS):

.. code-block:: text

   [INFO FLW-0950] routed   func  slow  setup    -24.4 ps  TNS      -24.4 ps      1 failing  hold    18.2 ps     0 failing  slew  36  cap   0
   [INFO FLW-0984] Cone pass 0: 1 endpoints within 5 ps, 9332 cells in their fan-in, 449 to SLVT, worst -4.7 ps
   [INFO FLW-0984] Cone pass 1: 1 endpoints within 5 ps, 9332 cells in their fan-in, 4 to SLVT, worst -4.7 ps
   [INFO FLW-0984] Cone pass 2: 1 endpoints within 5 ps, 9332 cells in their fan-in, 0 to SLVT, worst -4.7 ps
   [INFO FLW-0977] Setup pass 0: 1 paths within 5 ps, 0 cells to SLVT, worst -4.7 ps
   [INFO FLW-0978] Hold round 0: 0 endpoints within 3.0 ps of hold, 0 cells to a slower flavour
   [INFO FLW-0979] Swaps: 18 slew, 453 setup, 0 hold; slew buffers: 1

Two earlier starts gave no list: the first stopped with ``STA-0341``
(incomplete command), because ``eco.tcl`` was edited while it ran and a
session reads its script as it goes; the second, of ``30e9032``, was
stopped after its first cone pass (449 cells, -4.7 ps, as above) to take
the registers in. The session of ``b04241f`` was meant to give the launching and
capturing registers SLVT as well where they have 10 ps of hold room. It
picked none: the set that keeps clock cells out held every cell with a pin
on a clock net, registers included. A scratch session on the swapped block
showed the worst path's launching register, ``u_picker.g_write[10].bank[3]``
(LVT), with 16.1 ps of hold slack at its output, 23.0 ps at its scan input
and 128.8 ps at its data input, so it qualifies. Commit ``ba0fc3e`` keeps
out only the cells that drive a clock net; run R18 takes it.

The worst path after the cone passes (scratch session, SS, ps): all its
logic is SLVT, the launching clock is 50 ps later than the capturing one,
and the last stages carry long wires.

.. code-block:: text

      Cap      Slew     Delay      Time   Description
    36.0542   54.2030   30.1705 1108.8369 v place19115/Y (BUFx6f_ASAP7_75t_SL)
             108.7965   32.9418 1141.7787 v _110765_/B (OA21x2_ASAP7_75t_SL)
    32.1522  143.5709   60.7243 1202.5031 v _110765_/Y (OA21x2_ASAP7_75t_SL)
             201.5441   53.4738 1255.9768 v _110900_/C (OR5x2_ASAP7_75t_SL)
    10.9011   71.8863  104.8068 1360.7836 v _110900_/Y (OR5x2_ASAP7_75t_SL)
              74.8337    8.2057 1368.9893 v _110902_/D (OR5x1_ASAP7_75t_SL)
     0.6362   21.4792   47.6069 1416.5962 v _110902_/Y (OR5x1_ASAP7_75t_SL)
              21.4792    0.0421 1416.6383 v u_picker.grant_half$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                       326.9424           launching clock network delay
                       276.9094           capturing clock network delay

The 53 ps wire from the OA21x2 into the OR5x2 gives the OR5x2 an input slew
of 202 ps, and with it 105 ps of delay. Commit ``2dc13e8`` lists such a
wire (one load, 20 ps or more at SS, on the worst path of an endpoint still
within the margin) for a buffer halfway, which the patch session inserts
and routes; run R18 takes it.

Slew: a buffer, routed alone
============================

The one slew net of run R16 (``_019388_``, from ``_074550_``, an AO221x1
already in SLVT, to ``place21431/A``) is 90 um long with 23.3 fF of wire.
The swap session lists it as a buffer row, and the patch session
(``flow/scripts/eco.tcl``, commits ``30e9032`` to ``cfaf9e7``):

- starts an incremental global route, inserts a BUFx4 (SLVT) halfway
  between the driver and the load, legalizes it with every other cell
  locked (it moved 27.5 um, to the nearest free sites), and takes the old
  net's wire off;
- ends the incremental global route, which gives guides to every net,
  clears the guides of every net that keeps its wire, so that only the two
  nets of the buffer carry guides (``Nets to route: 2``), and runs the
  detailed router with the stock step's arguments;
- writes the routed block for the apply session, which makes the listed
  swaps.

The detailed router kept every other wire and ended its first pass with no
violation: 2,472 s for the router, 41 minutes for the session, 33.6 GB at
its peak, against 1 h 48 min and 33 GB for the full reroute of run R15.

In this run the patch session ran as a trial beside the swap session, on a
copy of the same routed block with the same buffer row written by hand
(the swap session listed the same row, compared line by line), and its
block was taken for the apply session. Two faults of the chained flow
showed on the way, and are fixed:

- the swap session started its successor by ``[info script]``, which named
  ``eco_swap.tcl`` from inside that file, so the chained patch session
  failed at once (``4a7b04c``);
- the stock detailed-route step of the folder stops on a block without
  guides (``Global routing failed``), and the patch session leaves none; a
  global route after the partial route did not give them back, so the
  routed block now passes to the fill step by a copy (``cfaf9e7``). This
  run's final steps ran that way, on the patched block as that global
  route's session wrote it again; run R18 took the trial's block as the
  patch session wrote it.

Sign-off
========

``signoff run signoff/cashmere_bwa.toml --record`` on the final block, with
the pending rows of run R16 still in place. The run was stopped by the
machine's out-of-memory killer after its ``rtl`` check, while the sign-off
of run R18 and the views ran beside it (it had been started with the
highest out-of-memory score, so that it would give way first); it gave no
verdict and recorded nothing. Its lines up to then:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 81 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  structure    7 of 7 items passed, 106 s
   PASS  placement    4 of 4 items passed, 126 s
   PASS  grid         7 of 7 items passed, 215 s
   PASS  crossings    6 of 6 items passed, 236 s
   PASS  equiv        6 of 6 items passed, 295 s
   PASS  bench        17 of 17 items passed, 322 s
   PASS  coverage     3 of 3 items passed, 373 s
   PASS  lvs          7 of 7 items passed, 1206 s
   PASS  gatesim      24 of 24 items passed, 1327 s
   PASS  macros       15 of 15 items passed, 1752 s
   FAIL  electrical   13 of 14 items passed, 1768 s
           fail pending/slew/*: nothing fails under the pending row cashmere_bwa:electrical:slew/*: remove the row
   PASS  parasitics   3 of 3 items passed, 1773 s
   OPEN  slack        35 of 36 items passed, 1776 s
           fail setup/func/SS: -0.004723 ns (at least 0), u_picker.g_write[10].bank[3]$_DFF_P_/QN to u_picker.grant_half$_DFF_P_/D; 1 of 22987 endpoints miss
   PASS  corners      11 of 11 items passed, 1776 s
   PASS  power        4 of 4 items passed, 1901 s
   PASS  drc          3 of 3 items passed, 2495 s
   PASS  mutants      2 of 2 items passed, 2545 s
   PASS  ir           2 of 2 items passed, 2794 s
   PASS  rtl          6 of 6 items passed, 3117 s

The slew buffer cleared the last slew pin, so the pending row fails as
stale and was removed. Setup at SS missed by 4.7 ps, as the swap session
had estimated, and hold was +18.2 ps at SS, +13.6 ps at TT and +4.9 ps at
FF in both modes (timing reports of the run).

Own checks of the final block: scan shift PASS (8 chains, 9,603 flops),
four-state PASS, cell shares PASS (80,586 cells, hold buffers 1.51%, SLVT
13.56%), shift cuts PASS, clock check FAIL on insertion at SS alone
(351.5 ps, as in run R16).
