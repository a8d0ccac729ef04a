===========================
Cashmere-BWA clock schedule
===========================

1. Clock structure
==================

``core_clk`` enters at the middle of the north edge and passes the clock
multiplexer (``u_core_clk_mux``), which stands just inside the pin. Two trees
leave the multiplexer output.

* The register tree hangs from a placed trunk of SLVT buffers along the north
  band with a tap at the head of each bank channel (specification, section
  9). Under each tap the flow's tree builder places ``BUFx12f`` buffers, with
  clock wires estimated as M5. It reaches every ``core_clk`` flip-flop and the
  three clock gates.
* Each macro has one ``BUFx12f`` beside its clock pins, placed by the flow's
  own clock offset step. The macro buffers near one trunk node hang from a
  feed buffer of their own (``clock_macro_feed_*``, ``BUFx24``) beside that
  node, driven from the node's input, so that the node drives its taps
  alone. The branch skips the tap, the tap's balance cells and the tap's own
  tree, so every macro is early by construction. Delay cells ahead of the
  macro buffer then bring each macro near the build value of its group.
* The balance and offset delay cells are SLVT ``BUFx2``, as the tree buffers
  are SLVT, so that a delay step scales with the tree between corners.

``ring_clk`` and ``test_clk`` get ordinary trees from the tree builder. After
the tree, every clock net with a sink slower than 60 ps at SS gets one buffer
for each cluster of its sinks, which keeps the clock pins under sign-off's
60 ps at TT.

2. Scheduled offsets
====================

An offset is the clock arrival at a pin minus the mean arrival at the
``core_clk`` flip-flops without an offset, at one corner, taken for the
early and the late arrivals alike. The schedule groups the macros by the
trunk nodes that feed them (the west node, the two centre nodes and the
east node), because the offset of a branch follows the place of its node
along the trunk. The same values are held in the flow as
``flow/clock_schedule.tcl``.

.. table:: Scheduled offsets

   ==============  ====================================  ======  ======  =========
   Group           Macros (clock pins)                   SS      FF      Tolerance
   ==============  ====================================  ======  ======  =========
   macro_west      banks 0 to 3, both count-loop         -59 ps  -25 ps  20 ps
                   register files
   macro_center    banks 4 to 7                          -65 ps  -48 ps  20 ps
   macro_east      banks 8 to 11, the adjustment RAM,    -49 ps  -19 ps  20 ps
                   both sweep register files
   ==============  ====================================  ======  ======  =========

Every macro is early by construction, since its branch skips the tap, the
tap's balance cells and the tap's tree. The branches of the west and east
groups carry long wires from their feed buffers (the east group's last
trunk segment alone takes 48 ps at both corners), and a wire's delay does
not scale between corners as a cell's does. Their offsets therefore shrink
from SS to FF far more than those of the centre group, whose branches are
short and carry three offset delay cells each. One offset for all 17 macros
cannot hold at both corners: on the final block of run R15 the macro
offsets spread from -77.9 to -32.9 ps at SS and from -56.7 to -5.8 ps at
FF, a spread of 51 ps at FF against the 40 ps that one tolerance band
allows. The tree step still aims every branch at one build value of
-70 ps against its placement estimate at SS.

The schedule is set at the offsets that this construction gives, because
the macro paths hold at them with margin. The worst paths of each group on
the final block of run R15 (own clock check, OpenRCX parasitics, ``func``)
are given below. The register file reads of the west and east groups and
the adjustment RAM's address bind setup at SS, and the bank write data bind
hold at FF. A later macro clock at FF would need hold delay on the bank
write data, and an earlier one at SS would take the same amount from the
addresses into the register files.

.. table:: Worst macro paths by group, final block of run R15 (slack)

   ==============  ==========================  ==========  ==========
   Group           Path                        SS          FF
   ==============  ==========================  ==========  ==========
   macro_west      register to macro, setup    +55.6 ps    +471.1 ps
   macro_west      register to macro, hold     +88.6 ps    +16.3 ps
   macro_west      macro to register, setup    +355.7 ps   +578.6 ps
   macro_west      macro to register, hold     +164.4 ps   +166.2 ps
   macro_center    register to macro, setup    +574.7 ps   +813.9 ps
   macro_center    register to macro, hold     +71.4 ps    +5.9 ps
   macro_center    macro to register, setup    +368.0 ps   +608.9 ps
   macro_center    macro to register, hold     +224.0 ps   +197.4 ps
   macro_east      register to macro, setup    +56.3 ps    +501.9 ps
   macro_east      register to macro, hold     +88.9 ps    +9.5 ps
   macro_east      macro to register, setup    +301.9 ps   +557.3 ps
   macro_east      macro to register, hold     +104.5 ps   +126.0 ps
   ==============  ==========================  ==========  ==========

The macro timing views are typical-only, so the macro path slacks at SS
and FF are estimates. No port register has an offset, and no offset
exceeds 150 ps.

Earlier schedules had one group. The first (SS -70 ps, FF -20 ps) and the
second (SS -30 ps, FF -50 ps) were each missed at both corners by the macros
furthest from their values (runs R10, R12 and R15), and the record of run
R15 read those furthest pins as a shift of all macros between the base
route and the ECO route. The clock check on both routed blocks shows no
such shift: the furthest pin moved by 0.3 ps at SS and by 7.1 ps at FF
(bank 11, whose branch wire the ECO route laid again).

3. Targets and checks
=====================

The targets below are checked by the project's clock script at SS and FF on
the final layout.

.. table:: Clock targets

   ======================================================  ==========
   Item                                                    Limit
   ======================================================  ==========
   ``core_clk`` insertion delay, port to any flip-flop     350 ps
   Skew among flip-flops without an offset                 80 ps
   Each scheduled offset, achieved                         within 20 ps
   ======================================================  ==========
