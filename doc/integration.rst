.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

================================
Cashmere-BWA integration notes
================================

1. Block
========

``cashmere_bwa`` is one flat hard block with one instance on the receive side
of each 100G line port. It abuts the demapper on its north edge and sits
between the demapper and the client side. All ports are described in the
interface document, section 1.

2. Hand-off views
=================

The views below are built by ``make views`` from the routed database of the
block into ``build/handoff``. The timing model is written once per corner,
each in a session of its own, so that the fast view never carries slow
delays. The views of run R9 were built this way. None has yet been read back
into an integrating level, and the block's timing misses (run R9) are in
them.

.. table:: Hand-off views

   ===========================  ===============================================
   View                         Content
   ===========================  ===============================================
   GDS                          the routed block, with fill
   LEF                          abstract with pins on their edges and the
                                supply pins on M9
   Liberty                      timing model at SS and FF (no TT view yet)
   Verilog netlist              the final netlist, scan inserted
   SPEF                         extracted parasitics (ASAP7 has one rule set)
   SDC                          the constraints of the ``func`` and ``shift``
                                modes
   clock schedule               the intended clock offsets (clock schedule
                                document)
   ===========================  ===============================================

The timing models are written from the ``func`` constraints in their
sign-off form (``scan_en`` held at 0) with the routed parasitics and the
propagated tree, and without the input driving cell, so that no arc from the
clock port carries a driver. The top level applies its own drivers. The
models hold the block's own insertion delay, with the source latency set to
zero.

3. Clocks
=========

``core_clk`` must come from the chip PLL, synchronous with both neighbours,
and enters at the middle of the north edge. Its insertion delay inside the
block is at most 350 ps, so that the neighbours can be balanced to it.
``ring_clk`` is asynchronous to ``core_clk``. ``test_clk`` is used for scan
shift only.

4. Resets and modes
===================

``core_rst_n`` and ``ring_rst_n`` are asynchronous active-low inputs, each
synchronized inside the block on assertion and release. Each domain can be
reset alone. ``test_mode`` must be static. It selects ``test_clk`` for both
domains and holds the internal resets inactive. ``scan_en`` selects shift.

5. Power
========

The supply pins are on M9. The static IR drop budget of the block is part of
the chip's total, since the drops of the levels add.
