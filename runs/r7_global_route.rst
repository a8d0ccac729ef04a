.. ===========================================================================
.. r7_global_route.rst : global routing overflow over the bank row
.. ===========================================================================

=====================================
R7 Global routing over the bank row
=====================================

Global routing of the R6 database (M2 to M7, the platform's layer
adjustments of 25 to 33%) did not remove its overflow. The first attempt was
stopped after six of thirty extra passes at about 1.5 minutes each, as the
exploratory route of the R3 placement had been after eighteen. The
congestion report written after five passes was read by net and place:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:_019162_ net:u_buffer.u_bank4.rdata[114] net:u_buffer.u_bank5.rdata[108]
           net:u_buffer.u_bank7.rdata[30] net:net32445 ...
     comment: capacity:5 usage:9 overflow:4
     bbox = (247.3800, 18.2400) - (247.9500, 18.8100)

   10,000 violations listed, all horizontal, total overflow 28,032
   by height:  0-20 um 2,822   20-40 um 2,863   40-60 um 2,851   60-80 um 1,464
   by x:       150 to 450 um, around the centre gap
   sources:    bank read data 33,091, buffer nets 46,813, other 5,566

Every violation lies in the bank row (the banks are 84 um high), and the
sources are the banks' 256-bit read data and the buffers on it. Over a bank
only the upper layers carry horizontal wires, and the placer has put the half
select and the bank select near the middle of the strip, so whole 256-bit
read words cross the backs of the banks toward the centre. The plan keeps
the half select at each bank, in its channel, and chains the bank select
toward the centre, so that at most one 128-bit word crosses each bank back;
the placement does not do that yet.

For the first full pass, global routing keeps its overflow after ten extra
passes (``-allow_congestion``) and detailed routing stops after ten passes,
so that the flow reaches a GDS and the sign-off command can list every miss.
Both settings are in ``flow/config.mk`` with this reason. The first such run
spent another round of ten passes for each clock net whose non-default rule
it dropped, so ``flow/scripts/route_setup.tcl`` takes those rules off the
27 clock nets before global routing. That run ended as follows:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1503084        492490           32.77%             3 /  0 / 570
   M3             1931248        703735           36.44%             0 /  3 / 187
   M4             1491029        568442           38.12%             4 /  1 / 5155
   M5             1804853        546232           30.26%             0 /  5 / 196
   M6             1489780        661790           44.42%             4 /  1 / 8495
   M7             1592832        174509           10.96%             0 /  2 / 134
   Total          9812826       3147198           32.07%            11 / 12 / 14737
   [INFO GRT-0018] Total wirelength: 2048008 um
   [WARNING GRT-0115] Global routing finished with congestion.
   [INFO GRT-0303] Global routing runtime = 00:12:53

The block uses a third of its routing resources, and the overflow of 14,737
sits on the horizontal layers M4 and M6 over the bank row. Detailed routing
of this database was started and had not finished when the run ended, so no
routed database, GDS or sign-off run came of it.

Next: regions that keep each pair's half select and its part of the bank
select in its channel, or a register after the half select at each bank, and
then global routing judged again without ``-allow_congestion``.
