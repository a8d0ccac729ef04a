.. ===========================================================================
.. r6_clock_tree.rst : clock tree trials and the macro clock tree
.. ===========================================================================

================================
R6 Clock tree and macro clocks
================================

The tree was first built with the flow's stock settings on the R3 placement,
which gave 466 to 738 ps of ``core_clk`` insertion at SS and 272 ps of skew.
The expanded clock path showed where the time went:

.. code-block:: text

   core_clk (in)                             41.5     41.5
   u_core_clk_mux.u_mux/Y (AO22x1, RVT)     114.3    155.7   slew 178 ps
   delaybuf_24_core_clk ... delaybuf_27     105.0    289.6   four delay buffers
   clkbuf_regs_0_core_clk ... 7 levels      250.0    537.9
   clkbuf_leaf_327_clk_core_regs/Y          102.6    640.5
   u_picker.rd_slot[90]/CLK                          642.4

Three causes were read from it. The clock multiplexer was an x1 RVT gate
that the tree builder had also moved to the middle of its sinks, far from the
pin. The tree builder delayed the whole register tree by four buffers to
balance it against a separate tree that it built for the 17 macros. And the
platform's clock wire estimate (51 ohm/um) is far above M5's 19.

The fixes, each in ``flow/scripts/clock_tree.tcl`` or the RTL: the
multiplexer is an AO22x2 LVT gate, placed beside its pin and held FIRM; clock
wires are estimated as M5; the tree uses ``BUFx12f`` LVT; the macro clock
pins are taken off the net before the tree, so the register tree is not
delayed for them. After the tree, ``flow/scripts/clock_offset.tcl`` gives the
macros a small placed tree of their own from the multiplexer output and sets
their arrival with delay cells.

Three forms of the macro tree were tried on the R5 placement before the one
that is kept. Hanging each macro on a tap of the register tree, with its
driver at the macro, loaded the taps with long wires and moved the flops'
mean arrival from 528 to 628 ps. With the driver at the tap, the long
unbuffered driver wires left the macros 100 to 230 ps late, and choosing the
tap again from the error did not converge in six passes. The flow's clock
net repair turned one net to all macros into a chain, with the far macros
330 ps late. The placed tree that is kept (root, half, quarter and one
buffer at each macro) gave the figures below with the AO22x2 multiplexer,
after the tree and before hold repair (SS, placement parasitics).

.. code-block:: text

   [INFO FLW-0916] core_clk flop mean arrival 403.2 ps
   [INFO FLW-0917] macro_clocks u_buffer.u_bank6.u_ram/clk -15.8 ps, scheduled -70
   [INFO FLW-0917] macro_clocks u_buffer.u_bank10.u_ram/clk -49.4 ps, scheduled -70
   [INFO FLW-0917] macro_clocks u_count_loop.g_file[0]...wclk -27.8 ps, scheduled -70
   [INFO RSZ-0046] Found 2493 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3443 hold buffers.

Every macro is early, but by 16 to 49 ps and not by the scheduled 70 +/- 20
ps, because the macro tree is only about 20 to 55 ps faster than the
register tree. The schedule is missed, and the hold repair that followed
inserted 3,443 buffers, most of them on scan-in paths, which the flow times
at ``core_clk`` because ``scan_en`` is left free there.

Setup repair after the tree was tried and dropped: on the propagated tree
each step took about 30 s, and after 100 steps the worst slack had moved
from -47.5 ps to -80 ps. Setup is repaired after global routing instead, on
the worst twentieth of the failing endpoints. The first full run of this
stage also stopped at its last check, because the two multiplexers held
FIRM were not on the site grid. They are now legalized before they are held.

The own checks were run on this database and on its netlist (written
without the physical-only cells):

.. code-block:: text

   make clock-check (placement parasitics, platform clock wire estimate)
   core_clk insertion         SS 404.4 early  485.2 late   FF 282.2  332.3   limit 350  FAIL at SS
   core_clk skew, no offset   SS  78.2        96.1         FF  80.7   98.1   limit 80   FAIL
   core_clk macro_clocks      furthest pin +33.8 / +28.9 ps at SS, +36.6 / +38.1 at FF,
                              against -90..-50                              FAIL
   make cell-shares
   hold buffers, area         3392, 247.3 um2     2.34%    limit 10%   PASS
   SLVT cells, count          8304               10.00%    limit 25%   PASS
   utilization with macros                       52.04%                report
   make scan-shift
   scan-shift PASS: 8 chains, 9410 flops, 1833 test_clk cycles, 5254 bits compared, 0 mismatches
   make four-state
   four-state PASS: 3 resets, 967 core edges and 144 ring edges without an unknown control output

The clock check estimates the placed clock wires with the platform's value
and the flow with M5, which is why the check finds the macros later than the
flow's own offset step does. Routed and extracted figures will settle it.

Open: register-tree insertion (about 400 ps mean at SS, against 350 ps) and
skew (about 130 ps, against 80 ps), and the macro offsets. The plan's own
trunk of LVT buffers on M6 and M7 is not built.
