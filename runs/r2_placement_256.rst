.. ===========================================================================
.. r2_placement_256.rst : first placed timing, SERVICES 256
.. ===========================================================================

=================================
R2 First placement, SERVICES 256
=================================

The flow placed the 90,322-cell netlist of R1 on the planned floorplan with
scan flip-flops swapped in and eight chains stitched, through detailed
placement. Setup was timed at the slow corner with 5% derates, 10% on the
macros, 35 ps uncertainty and ideal clocks.

.. code-block:: text

   Placed setup timing, mode func, corner slow
   core_clk   WNS  -524.11 ps  TNS  -855584.7 ps  6000 failing endpoints
   ring_clk   WNS  5155.62 ps  TNS        0.0 ps  0 failing endpoints

The worst path runs from the line receiver's write-bank register into the
picker's grant register. The write bank fans out to the bank-skip compare of
every service, and placement built a five-level buffer tree for it:

.. code-block:: text

   u_line_rx.write_bank[2]/QN (SDFHx1)            69.3    69.3
   place42005/Y (BUFx6f)                          34.8   104.0
   place42004/Y (BUFx6f)                          47.1   151.2
   place41988/Y (BUFx5)                           74.5   225.7
   place41985/Y (BUFx3)                          121.0   346.7
   place41984/Y (BUFx2)                          107.2   454.0
   ... eligibility, group and ring reductions ...
   u_picker.grant_service[3]/D (SDFHx1)                 1641.0
   slack (VIOLATED)                                      -524.1

About 380 ps of the path is that fanout tree, which the unit synthesis of the
picker had not seen, and the rest is the two-level round robin spread over a
placed picker of 75,000 cells.

The fix that follows is in the RTL, not in the flow. The bank of the next
write is known one edge before the W1 register, so the picker can load its
own copy of the bank, decoded one-hot, in one register per group of 16
services. Each copy then drives 16 compares, and the buffer tree goes. The
sweep's credit decode has the same shape and takes the same fix. The change
touches the port list between the line receiver and the picker, so it needs
the bench and a new placement.

.. table:: Before and after

   ====================  ===============  ================
   Item                  R2 (256)         next placement
   ====================  ===============  ================
   core_clk WNS (SS)     -524.1 ps        see R3
   failing endpoints     6,000            see R3
   ====================  ===============  ================
