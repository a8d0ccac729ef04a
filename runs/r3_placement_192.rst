.. ===========================================================================
.. r3_placement_192.rst : placed timing with SERVICES 192
.. ===========================================================================

=================================
R3 Placement, SERVICES 192
=================================

After R2 the picker was restructured (the bank of each service's next beat is
stored as bank and half, so the skip is a direct compare, and the round-robin
pointer is kept as a last group plus one flag per member), and ``SERVICES``
was set to 192 (R1). The flow ran through detailed placement on a clean clone
of commit ``b1a8501``, as CI runs it, and the placed timing script then timed
both modes at the slow corner with ideal clocks.

.. code-block:: text

   Placed setup timing, mode func, corner slow
   core_clk   WNS   -91.44 ps  TNS   -22112.4 ps  1101 failing endpoints
   ring_clk   WNS  5227.28 ps  TNS        0.0 ps  0 failing endpoints
   Placed setup timing, mode shift, corner slow
   test_clk   WNS  5211.59 ps  TNS        0.0 ps  0 failing endpoints

   ok    utilization     52.8% (cells 9928 um2, macros 35342 um2)
   ok    slvt_share      12.6% SLVT of 73645 cells (LVT 18282, RVT 46068)
   ok    scan_chains     lengths 1312 1312 1312 1313 1312 1312 1313 169

The worst path still starts at the line receiver's W1 write request, now at
``write_valid``, and ends in the picker's round-robin state. The fanout tree
of the write request into the per-service skip takes about 300 ps:

.. code-block:: text

   u_line_rx.write_valid/QN (SDFHx1)              104.1   104.1
   _070093_/Y (INVx13)                             34.9   139.0
   place23113/Y (BUFx3)                            97.0   236.1
   place23109/Y (BUFx10)                           47.9   283.9
   place23108/Y (BUFx2)                           114.4   398.4
   ... eligibility, group and ring reductions ...
   u_picker.g_group[5].upper_member[4]/D                 1203.5
   slack (VIOLATED)                                       -91.4

The target of this stage is a placed slack no worse than about -59 ps (5% of
the period), so it is missed by about 32 ps. The cause is the same as in R2,
and so is the fix that comes next: per-group registered copies of the write
bank and valid, loaded one edge earlier from the line receiver, so that no
placed buffer tree sits in the grant loop. The shift mode and the ring clock
have large margins.

.. table:: Before and after

   ====================  ===============  ===============
   Item                  R2 (256)         R3 (192)
   ====================  ===============  ===============
   cells, synthesized    90,322           71,123
   cells, placed                          73,645
   utilization                            52.8%
   core_clk WNS (SS)     -524.1 ps        -91.4 ps
   core_clk TNS (SS)     -855.6 ns        -22.1 ns
   failing endpoints     6,000            1,101
   SLVT share                             12.6%
   ====================  ===============  ===============

Not run at this stage: clock tree, routing, hold, DRC and any corner other
than SS.
