.. ===========================================================================
.. r5_spread_repair.rst : spread placement with setup repair
.. ===========================================================================

=======================================
R5 Spread placement with setup repair
=======================================

Three changes followed R4. The outline was derived from the frozen netlist
(core 594.00 x 148.50 um, specification section 7). ``PLACE_DENSITY`` went
from 0.55 to 0.40, so that the logic covers about half the free area instead
of the middle of the north band. A setup repair step runs after detailed
placement (``flow/scripts/place_repair.tcl``), with ideal clocks, because the
paths of R4 were sizing and not depth. The pins were also moved half a pin
inside the die, since global routing had reported every pin outside it.

.. code-block:: text

   repair_timing -setup -setup_margin 0 -repair_tns 100
        0* | ... | -202.924 | -59217.4 | ... | 2626 | u_picker.rd_bank[868]/D
     final | ... |    2.110 |      0.0 | ... |    0 | u_picker.rd_bank[894]/D
   [INFO RSZ-0059] Removed 5 buffers.
   [INFO RSZ-0040] Inserted 7 buffers.
   [INFO RSZ-0051] Resized 223 instances: 51 up, 0 up match, 0 down, 172 VT
   Took 301 seconds: source flow/scripts/place_repair.tcl

   Placed setup timing, mode func, corner slow
   core_clk   WNS     1.63 ps  TNS        0.0 ps  0 failing endpoints
   ring_clk   WNS  5256.35 ps  TNS        0.0 ps  0 failing endpoints
   Placed setup timing, mode shift, corner slow
   test_clk   WNS  5170.60 ps  TNS        0.0 ps  0 failing endpoints

   ok    utilization     51.8% (cells 10374 um2, macros 35342 um2)
   ok    slvt_share      10.3% SLVT of 78467 cells (LVT 22472, RVT 47910)
   ok    scan_chains     lengths 1320 1320 1320 1320 1320 1320 1321 169

Placed slow-corner timing with scan flip-flops, clock gates, derates and
uncertainty now meets the period with ideal clocks, which is inside the
milestone's aim of -59 ps. The repair took five minutes and resized 223
cells, 172 of them to a faster Vt, so the SLVT share stays at 10.3%.

.. table:: Before and after

   ====================  ================  ================
   Item                  R4                R5
   ====================  ================  ================
   PLACE_DENSITY         0.55              0.40
   core                  585.36 x 146.34   594.00 x 148.50
   cells, synthesized    71,953            71,953
   cells, placed                           78,467
   utilization                             51.8%
   core_clk WNS (SS)     -203.1 ps         +1.6 ps
   core_clk TNS (SS)     -61.3 ns          0
   failing endpoints     1,607             0
   ====================  ================  ================

Not checked in this run: clock tree, routing and anything after them.
