.. ===========================================================================
.. r9_first_signoff.rst : first routed block and full sign-off run
.. ===========================================================================

======================================
R9 First routed block and sign-off run
======================================

The database of R8 was routed and signed off in full, in the ``func`` and
``shift`` modes at SS, TT and FF. The flow is that of commit ``f0ed3ab``: the
stock register tree, global routing without the repair after it, detailed
routing with the default passes, fill, the final report and the GDS.

Detailed routing ended clean after five passes in 56 minutes on eight
threads, at a peak of 33 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27818.    (pass 0)
   [INFO DRT-0199]   Number of violations = 4784.     (pass 1)
   [INFO DRT-0199]   Number of violations = 3104.     (pass 2)
   [INFO DRT-0199]   Number of violations = 91.       (pass 3)
   [INFO DRT-0199]   Number of violations = 4.        (pass 4)
   [INFO DRT-0199]   Number of violations = 0.        (pass 5)

The final report then stopped on its own parasitics file (``STA-1670``,
syntax error). The macro clock tree had named four leaf buffers and their
nets after register-file instances with escaped brackets, which left
backslashes in the names. Those eight names were renamed in the routed
database of this run, and the clock offset step now drops the backslashes.

The layout picture ``runs/routed_layout.png`` (cells blue, fill green, macros
grey, pins red) is that of run R10, which has the same placement.

Sign-off
========

``signoff run signoff/cashmere_bwa.toml --record`` gave 24 checks passed
and four failed: slack, clocks, electrical and ir. Routing, DRC, LVS,
gate-level simulation, equivalence, RTL match, crossings, structure,
placement, macros, grid, constraints, exceptions, power, coverage and mutants
passed. Antenna has nothing to judge on ASAP7. The run took about 24
minutes.

.. code-block:: text

   FAIL  slack        29 of 36 items passed
         fail setup/func/SS: -0.23136 ns, u_picker.credit_taken[5] to u_picker.credit_taken[26]; 3450 of 22601 endpoints miss, by 393.2 ns in all
         fail hold/func/FF: -0.022135 ns, u_picker.count_slot1[390] to u_buffer.write2_bank[1]/SI; 64 of 22586 endpoints miss
         fail hold/shift/TT: -0.10991 ns, scan_in[7] to u_ring_node.ring_out[7]/SI; 20 of 22593 endpoints miss
   FAIL  clocks       8 of 13 items passed
         fail port_skew/func/SS/core_clk: 0.064557 ns (at most 0.0588); 18 of 562 port registers over
         fail slew/func/TT: 153.77 ps (at most 60), u_ring_node.ring_out[6]/CLK; 44 of 9426 pins over
   FAIL  electrical   6 of 13 items passed
         fail slew/func/SS: 59 pins over; worst _113306_/A1 0.9148 ns (at most 0.32)
         fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_in[1] ...
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 5.3738 % (at most 3), 33.9 mV at u_sweep.g_file[0].u_regfile.u_regfile
         fail drop/VSS: 5.4132 % (at most 3), 34.1 mV at u_count_loop.g_file[0].u_regfile.u_regfile
   SIGNOFF FAIL cashmere_bwa (not signed off): 24 passed; failed: ir, slack, clocks, electrical

Timing at sign-off, worst slack and failing endpoints. Paths through the
macros rest on their typical-only views and are estimates.

.. table:: Slack by mode and corner (run R9)

   =====  ======  =====================  =====================
   Mode   Corner  Setup WNS, failing     Hold WNS, failing
   =====  ======  =====================  =====================
   func   SS      -231.4 ps, 3,450       -19.3 ps, 10
   func   TT      +129.6 ps              -21.0 ps, 11
   func   FF      +298.6 ps              -22.1 ps, 64
   shift  SS      +852.5 ps              -109.1 ps, 19
   shift  TT      +938.8 ps              -109.9 ps, 20
   shift  FF      +978.3 ps              -109.2 ps, 140
   =====  ======  =====================  =====================

Worst paths
===========

The worst setup path in ``func`` at SS runs through about twenty gates of
the picker's credit logic (1.26 ns of data path), and its capture clock
arrives 110 ps before its launch clock:

.. code-block:: text

   clkbuf_leaf_403_clk_core_regs/Y (BUFx12f_ASAP7_75t_L)        0.4419
   u_picker.credit_taken[5]$_DFF_P_/CLK                         0.4441
   ...
   u_picker.credit_taken[26]$_DFF_P_/D                          1.7016   data arrival time
   clkbuf_leaf_94_clk_core_regs/Y (BUFx12f_ASAP7_75t_L)         1.5094
   u_picker.credit_taken[26]$_DFF_P_/CLK                        1.5103
                                                                1.4702   data required time
                                                               -0.2314   slack (VIOLATED)

The worst hold path in ``func`` at FF is a scan-in link into a register
behind the write-data clock gate, whose branch arrives 46 ps after the
launching register's:

.. code-block:: text

   u_picker.count_slot1[390]$_DFFE_PP_/CLK                      0.2170
   u_buffer.write2_bank[1]$_DFF_P_/SI                           0.2500   data arrival time
   u_buffer.write2_bank[1]$_DFF_P_/CLK                          0.2635
                                                                0.2721   data required time
                                                               -0.0221   slack (VIOLATED)

The worst path of ``shift`` enters at ``scan_in[7]`` and ends at the first
register of the ring-domain chain, -109 ps at every corner. The scan inputs
are joined to their chains after the flow buffers its ports, so they meet
logic with no buffer, and the flow times scan-in at ``core_clk`` only.

Causes and next steps
=====================

.. table:: Misses and their causes (run R9)

   ==================  =================================================  ===========================================
   Miss                Cause                                              Next step
   ==================  =================================================  ===========================================
   setup at SS         the stock register tree (127 ps of skew by the     the placed trunk (record R8), then the
                       own check) and routed parasitics on the picker's   repair after global routing
                       credit logic
   hold, both modes    hold repaired on placement parasitics only; scan   hold repair after routing, input buffers on
                       ports unbuffered                                   the scan ports
   signal slew         ``test_mode`` is held by case analysis in the      a buffer tree on the ``test_mode`` net
                       flow, so its net of reset-bypass gates is never
                       buffered
   clock slew at TT    44 pins of the ring tree over 60 ps                to be read on the next pass
   port skew           18 line-port registers up to 65 ps from the mean   the trunk's balanced taps
   IR drop             feed points at 25, 75 and 125 um; the register     a feed row nearer the north edge, or
                       files reach 133 um                                 straps over the register files
   ==================  =================================================  ===========================================

Own checks on the final database and netlist (``scripts/signoff_all.sh``):

.. table:: Own checks (run R9)

   ============================  ===========================================================  ======
   Check                         Figure                                                       Result
   ============================  ===========================================================  ======
   scan shift, every chain       8 chains, 9,410 flops, 0 mismatches                          pass
   four-state after each reset   3 resets, 0 unknown control outputs                          pass
   clock check, SS               insertion 497 ps late, skew 127 ps, macro offset -28 to -43   fail
   clock check, FF               insertion 330 ps late, skew 125 ps, macro offset -14 to -22   fail
   cell shares                   hold buffers 3.51% of cell area, SLVT 13.18%                 pass
   shift-mode hold cuts          four cut groups proved                                       pass
   ============================  ===========================================================  ======

The hand-off views were built by ``make views`` from this database (GDS, LEF,
Liberty at SS and FF, netlist, SPEF and SDC). They were not read back into a
top level.
