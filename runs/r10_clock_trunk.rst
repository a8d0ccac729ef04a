.. ===========================================================================
.. r10_clock_trunk.rst : routed block with the placed clock trunk
.. ===========================================================================

========================================
R10 Routed block with the placed trunk
========================================

Run R9 missed setup at SS by 231.4 ps, and its worst path had 110 ps of clock
skew against it. The stock tree spread the ``core_clk`` arrivals by 127 ps.
Record R8 showed that the placed trunk of ``flow/scripts/clock_trunk.tcl``
narrowed that spread to 28 ps on the same placement. This run takes the
placed database of R8 and R9 through the flow of commit ``6d91d00``, which
builds the trunk, and then through detailed routing, fill, the GDS and the
full sign-off run. The clock tree and global routing ran on four threads,
and detailed routing on eight.

Clock tree and routing
======================

The tree step took 5 minutes instead of 25, because hold repair found 1,988
failing endpoints instead of 2,778 and inserted 2,736 buffers instead of
4,991:

.. code-block:: text

   [INFO FLW-0925] Clock trunk: 43 buffers, 34 taps
   [INFO FLW-0926] Clock trunk balance pass 0: 27 delay cells
   [INFO FLW-0926] Clock trunk balance pass 4: 0 delay cells
   [INFO FLW-0916] core_clk flop mean arrival 370.6 ps
   [INFO RSZ-0032] Inserted 2736 hold buffers.

Global routing ended without overflow (usage 16.8%, 1,102,138 um). Detailed
routing was clean after eight passes in 55 minutes, at a peak of 33 GB. The
layout after routing and fill is ``runs/routed_layout.png``.

.. table:: Stock tree (R9) against the trunk (R10)

   ==========================================  ==================  ==================
   Figure                                      R9, stock tree      R10, trunk
   ==========================================  ==================  ==================
   Hold buffers after the tree                 4,991 (3.51%)       2,736 (1.97%)
   Own clock check, global route, SS:          526 ps, 132 ps      402 ps, 43 ps
   insertion late, skew
   Setup at SS, global-route parasitics        -247.3 ps           -86.8 ps
   Setup at SS, extracted, func                -231.4 ps           -104.3 ps
   Setup TNS at SS, extracted, func            -393.2 ns           -68.0 ns
   Hold at SS and FF, extracted, func          -19.3, -22.1 ps     -3.4, -7.6 ps
   Hold at SS and FF, extracted, shift         -109.1, -109.2 ps   -67.7, -71.2 ps
   ==========================================  ==================  ==================

The extracted figures of this table come from a timing session of the
project's own, one corner a session, on the final database and its
parasitics (``func`` and ``shift`` constraints in their sign-off form). The
sign-off command's figures follow.

Sign-off
========

``signoff run signoff/cashmere_bwa.toml --record`` gave 24 checks passed.
Slack, electrical and ir are open (each failing item has its row in
``signoff/pending``), and clocks failed on its ring-clock slew at TT and on a
pending row that no longer had a miss under it (the line-port skew of R9),
which has since been removed. A later run of the clocks check alone
(``--only clocks``) with the row removed gave OPEN. The full run took about
19 minutes.

.. code-block:: text

   OPEN  slack        30 of 36 items passed
         fail setup/func/SS: -0.10435 ns, u_sweep.credit_service[4] to u_picker.credit_stored[0][520]; 2313 of 22601 endpoints miss, by 68.17 ns in all
         fail hold/func/FF: -0.005589 ns, u_buffer.write3_data[130] to u_buffer.u_bank3.u_ram/wd_in[130]; 5 of 22586 endpoints miss
         fail hold/shift/FF: -0.080589 ns, scan_in[7] to u_ring_node.ring_out[7]/SI; 22 of 22593 endpoints miss
   FAIL  clocks       11 of 14 items passed
         fail slew/func/TT: 133.26 ps (at most 60), u_ring_node.ring_out[6]/CLK; 41 of 9426 pins over
         port_skew/func/SS/core_clk: 0.019316 ns (at most 0.0588), passes
   OPEN  electrical   6 of 13 items passed
         fail slew/func/SS: 41 pins over; worst _117577_/A1 0.8329 ns (at most 0.32)
   OPEN  ir           0 of 2 items passed
         fail drop/VSS: 5.4108 % (at most 3), 34.1 mV at u_count_loop.g_file[0].u_regfile.u_regfile
   SIGNOFF FAIL cashmere_bwa (not signed off): 24 passed; failed: clocks; open: ir, slack, electrical

.. table:: Slack by mode and corner (run R10)

   =====  ======  =====================  =====================
   Mode   Corner  Setup WNS, failing     Hold WNS, failing
   =====  ======  =====================  =====================
   func   SS      -104.3 ps, 2,313       -3.4 ps, 1
   func   TT      +194.1 ps              +0.4 ps
   func   FF      +308.8 ps              -5.6 ps, 5
   shift  SS      +855.3 ps              -75.3 ps, 10
   shift  TT      +940.2 ps              -80.6 ps, 9
   shift  FF      +979.0 ps              -80.6 ps, 22
   =====  ======  =====================  =====================

Routing, DRC (0 violations on the 192 of 960 windows that the deck samples),
LVS, gate-level simulation, equivalence and power (100.9 mW at SS, 85.3 mW of
it in the macros, an estimate) pass as in R9. The line-port skew now passes
at every corner (19.3 ps at SS against 58.8 ps).

The worst setup path at SS starts in the sweep and ends in the picker's
stored credit, so it now comes from the logic and the distance between the
two units rather than from the tree. The worst hold paths are a scan-in link
at SS, a bank's write data at FF (the macros' hold is a typical-only view),
and ``scan_in[7]`` in ``shift``.

Still open from this run: setup at SS (no repair after global routing and
no ECO stage yet), the hold misses above, the ``test_mode`` net's slew, the
unbuffered scan ports, the ring tree's clock slew at TT, the IR drop at the
north band, the insertion target and the macro schedule. The hand-off views
and the own checks were run on this database.

.. table:: Own checks (run R10)

   ============================  ===========================================================  ======
   Check                         Figure                                                       Result
   ============================  ===========================================================  ======
   scan shift, every chain       8 chains, 9,410 flops, 0 mismatches                          pass
   four-state after each reset   3 resets, 0 unknown control outputs                          pass
   clock check, SS               insertion 380 ps late, skew 41 ps, macro offset -16 to -26   fail
   clock check, FF               insertion 247 ps late, skew 47 ps, macro offset +1 to -2     fail
   cell shares                   hold buffers 1.97% of cell area, SLVT 13.37%                 pass
   shift-mode hold cuts          four cut groups proved                                       pass
   ============================  ===========================================================  ======
