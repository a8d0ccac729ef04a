===========================
Cashmere-BWA clock schedule
===========================

1. Clock structure
==================

``core_clk`` enters at the middle of the north edge and passes the clock
multiplexer (``u_core_clk_mux``), which stands just inside the pin. Two trees
leave the multiplexer output.

* The register tree hangs from a placed trunk of LVT buffers along the north
  band with a tap at the head of each bank channel (specification, section
  9). Under each tap the flow's tree builder places ``BUFx12f`` buffers, with
  clock wires estimated as M5. It reaches every ``core_clk`` flip-flop and the
  three clock gates.
* The macro tree is placed by the flow's own clock offset step. It has a root
  beside the multiplexer, one buffer for each half of the strip, one for each
  quarter and one beside each macro, and reaches the clock pins of all 17
  macros. Delay cells can only make a macro later, so the offset is met only
  where the macro tree is faster than the register tree by more than the
  schedule asks. With the trunk it is not (run R10: -16 to -26 ps at SS).

``ring_clk`` and ``test_clk`` get ordinary trees from the tree builder.

2. Scheduled offsets
====================

An offset is the clock arrival at a pin minus the mean arrival at the
``core_clk`` flip-flops without an offset, at the SS corner. The schedule has
one entry, which is also held in the flow as ``flow/clock_schedule.tcl``.

.. table:: Scheduled offsets

   ============  ===============================  ======  =========
   Group         Pins                             Offset  Tolerance
   ============  ===============================  ======  =========
   macro_clocks  clock pins of all 17 macros      -70 ps  20 ps
                 (``clk``, ``wclk``, ``rclk``)
   ============  ===============================  ======  =========

The macros need 50 ps of hold on every input at every corner. A macro clock
70 ps ahead of the registers that drive its inputs covers that hold at FF
without hold buffers, and it gives the bank access and the bank select that
follows it 70 ps more time. The data paths into the macros lose 70 ps in
turn, which their budgets allow (specification, section 3).

No port register has an offset, and no offset exceeds 150 ps.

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
