.. ===========================================================================
.. r4_write_copies.rst : placement after the write request copies
.. ===========================================================================

================================================
R4 Placement with per-group write request copies
================================================

R3 ended on the line receiver's write request, which fanned out through about
300 ps of placed buffers into every service's bank skip. The line receiver now
also drives the request one edge early (``write_next_valid``,
``write_next_bank``), and each of the picker's 16 groups registers its own
copy, so the skip compares two local registers. Synthesis merges equal
registers, so the copies carry a keep attribute. A first attempt held the
copies as one-hot vectors in an unpacked array, which synthesis turned into
a memory and merged all the same (12 flip-flops more instead of 192, and
76,726 cells, because of a 12-way select per service). The copies are now a
valid bit and a 4-bit bank in separate registers of a generate block, and
the skip is a compare again: 71,953 cells, 9,426 flip-flops. The bench
passed 12 of 12 on the change.

The run went through detailed placement at ``PLACE_DENSITY`` 0.55, as R3.

.. code-block:: text

   Placed setup timing, mode func, corner slow
   core_clk   WNS  -203.07 ps  TNS   -61269.4 ps  1607 failing endpoints

   u_picker.credit_taken[20]/QN (SDFHx1, 21.1 fF)   158.0    158.0   slew 274 ps
   _079649_/Y (INVx1)                               109.1    267.0
   ... eligibility, group and ring reductions ...
   wire27309/Y (BUFx16f, 38 loads)                   36.2    991.7
   load_slew27308/Y (BUFx16f, 43 loads)             115.5   1107.3
   u_picker.g_group[10].upper_member[15]/D                   1320.8
   slack (VIOLATED)                                          -203.1

The write request is gone from the worst paths. What is left are x1 scan
flip-flops and gates that drive placed wires (274 ps of slew on the first
stage) and the grant fanout, which no sizing has touched, because the flow
repairs only slew and capacitance before the tree. The same RTL gave -91.4 ps
in R3, so most of the figure is placement and sizing, not logic depth. The
layout picture of R3 shows the cause of a second problem: the logic is packed
in the middle of the north band, and the exploratory route of R3's placement
did not remove its global-routing overflow in 18 extra iterations. R5 takes
both up.
