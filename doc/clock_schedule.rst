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
* Each macro has one ``BUFx12f`` beside its clock pins, placed by the flow's
  own clock offset step. The macro buffers near one trunk node hang from a
  feed buffer of their own (``clock_macro_feed_*``, ``BUFx24``) beside that
  node, driven from the node's input, so that the node drives its taps
  alone. The branch skips the tap, the tap's balance cells and the tap's own
  tree, so every macro is early by construction. Delay cells ahead of the
  macro buffer then bring each macro to its SS offset.
* The balance and offset delay cells are SLVT ``BUFx2``, as the tree buffers
  are SLVT, so that a delay step scales with the tree between corners.

``ring_clk`` and ``test_clk`` get ordinary trees from the tree builder. After
the tree, every clock net with a sink slower than 60 ps at SS gets one buffer
for each cluster of its sinks, which keeps the clock pins under sign-off's
60 ps at TT.

2. Scheduled offsets
====================

An offset is the clock arrival at a pin minus the mean arrival at the
``core_clk`` flip-flops without an offset, at one corner. The macro branches
and the register tree scale differently between corners, so the schedule
gives a value for each corner. The schedule has one entry, which is also held in the flow as
``flow/clock_schedule.tcl``.

.. table:: Scheduled offsets

   ============  ===============================  ======  ======  =========
   Group         Pins                             SS      FF      Tolerance
   ============  ===============================  ======  ======  =========
   macro_clocks  clock pins of all 17 macros      -30 ps  -50 ps  20 ps
                 (``clk``, ``wclk``, ``rclk``)
   ============  ===============================  ======  ======  =========

The offsets follow from the macro paths of the final block of run R15
(after its ECO stage), timed with OpenRCX parasitics in ``func`` at the
offsets that its tree achieved, as given in the table below.
The hold of the macro inputs at FF binds. There the worst input (the write
data of bank 6) keeps +5.9 ps, so a later macro clock at FF would need hold
buffers at the bank inputs. At SS the paths into the macros keep +55.6 ps
of setup and the paths out of them +301.9 ps, so an offset beyond -30 ps
gains the bank reads nothing and costs the bank writes that much setup.

.. table:: Worst macro paths of the final block of run R15

   ==========================  ==========  ==========
   Path                        SS          FF
   ==========================  ==========  ==========
   register to macro, setup    +55.6 ps    +471.1 ps
   register to macro, hold     +71.4 ps    +5.9 ps
   macro to register, setup    +301.9 ps   +557.3 ps
   macro to register, hold     +104.5 ps   +126.0 ps
   ==========================  ==========  ==========

The offset is built by the tree step against its placement estimate at SS,
and the routed wires to the macro buffers add 26 to 41 ps to that estimate
(runs R12 and R15). The tree step therefore aims at -70 ps, the build value
of the flow's schedule. The routed offsets were about 20 ps larger at FF
than at SS in runs R12 and R15, although the plan expected the skipped
buffer stages to shrink there. The first
schedule (SS -70 ps, FF -20 ps) took the build value for the SS offset, and
no routed block met it at either corner (runs R10, R12 and R15).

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
