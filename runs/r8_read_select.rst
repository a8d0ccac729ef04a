.. ===========================================================================
.. r8_read_select.rst : read select in the shape of the bank row
.. ===========================================================================

==========================================
R8 Read select in the shape of the bank row
==========================================

Record R7 left 14,737 global-route overflow over the bank row, from whole
256-bit read words crossing the backs of the banks. The netlist showed why
the placer could not keep the select near the banks: the RTL wrote the read
word as one OR of 24 AND terms per bit, and synthesis mapped it into AO and
OR trees whose gates mix terms of banks at both ends of the row. No placement
of such a gate is short for all of its inputs.

The buffer now builds the select in the shape of the row (commit
``8178de2``). Each pair of banks reduces its two words to one 128-bit word
with the pair's half and bank selects, and the six pair words are joined by
two OR chains from the ends of the row toward the centre gap. Each pair word
and chain link is a kept net, so synthesis keeps it as a boundary. Function
is unchanged, and all twelve bench runs pass. In the synthesized netlist each
link is one gate per bit:

.. code-block:: text

   OR2x2_ASAP7_75t_SL _073383_ (
     .A(\u_buffer.g_pair[1].data[5] ),
     .B(\u_buffer.g_pair[0].data[5] ),
     .Y(\u_buffer.west_chain[5] )

The same floorplan, placement density and scripts then gave the following
(placement and tree on the tree of ``a8b9248``, global routing with the
settings of ``12552cd``):

.. table:: Before and after

   ==================================  ==============  ==============
   Figure                              R6 and R7       R8
   ==================================  ==============  ==============
   Synthesized cells                   71,953          72,512
   Setup at SS before placement        -202.9 ps       -43.4 ps
   repair, ideal clocks (flow)
   Setup at SS after placement         +1.6 ps         +0.2 ps
   repair, ideal clocks
   Hold buffers after the tree         3,392           4,991
   Global-route overflow               14,737          0
   Global-route usage                  32.1%           17.0%
   Global-route wire length            2,048,008 um    1,113,762 um
   Global-route time                   12 min 53 s     1 min 35 s
   ==================================  ==============  ==============

Global routing now ends after eight extra passes without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1503147        392090           26.08%             0 /  0 /  0
   M4             1491029        342936           23.00%             0 /  0 /  0
   M6             1489780        367281           24.65%             0 /  0 /  0
   Total          9812889       1663341           16.95%             0 /  0 /  0

The clock tree of this run is worse than that of R6. The own clock check on
the global-routed database reads core_clk insertion 526 ps late at SS and
347 ps at FF, and skew 132 ps at SS and 128 ps at FF among flops without an
offset. Setup at SS with global-route parasitics is -247.3 ps on 3,406
endpoints. The flow's repair after global routing took it to -65 ps in 70
steps of about 40 s each and was then stopped. That repair is now skipped
(``SKIP_INCREMENTAL_REPAIR``), so that the first full pass reaches a routed
database, and the setup misses stay open until the clock tree is rebuilt.

Tree builds from the placed database, measured with the M5 wire estimate
before hold repair, show that smaller clusters and balanced levels narrow the
register tree:

.. table:: Tree builder settings, placed database of R8

   ==============================================  ===========  ===========  ===========
   Settings added to the stock ones                Arrival      1st to 99th  Worst setup
                                                   spread (ps)  pct. (ps)    (ps)
   ==============================================  ===========  ===========  ===========
   none (as in the flow)                           129.8        80.1         -86.4
   clusters of 10, 25 um, balanced levels          102.5        59.6         -70.1
   as above, buffers every 60 um                   116.7        69.2         -61.5
   as above, buffers every 40 um                   110.3        67.1         -75.7
   as above with BUFx8 and BUFx4f leaves           113.1        64.7         -74.2
   clusters of 16, 20 um, buffers every 60 um      140.1        80.3         -56.9
   ==============================================  ===========  ===========  ===========

The spread is set by a few early branches, mostly the gated write-data
registers of the buffer, and by the bank channels, which the tree reaches
last. No setting of the stock builder meets the 80 ps skew target.

A placed trunk (``flow/scripts/clock_trunk.tcl``, specification section 9)
was then built on the same placed database through the flow's own tree step,
with the tree builder under each of its 34 taps and delay cells in front of
the early taps after the tree. Figures are at SS over the 9,248 register
clock pins of ``core_clk``, before hold repair:

.. table:: Stock tree against the trunk, placed database of R8

   =============================  ============  ============  ============  ============
   Figure                         Stock,        Trunk,        Stock,        Trunk,
                                  placement     placement     global route  global route
   =============================  ============  ============  ============  ============
   Arrival min / max (ps)         374.8 / 504.6 351.2 / 379.2 380.5 / 517.5 348.5 / 393.0
   Mean arrival (ps)              416.6         362.8         430.3         371.0
   Spread (ps)                    129.8         28.0          137.0         44.5
   1st to 99th percentile (ps)    80.1          23.5          92.6          37.9
   Worst setup / hold (ps)        -86.4 / -95.7 -51.0 / -62.6 -135.1 /      -87.9 / -43.2
                                                              -110.4
   Clock buffers                  1,051         683           1,051         683
   =============================  ============  ============  ============  ============

The trunk meets the skew target with margin and takes about 55 ps off the
insertion, which is still 29 ps over the 350 ps target at placement and 43 ps
over at global route. About 240 ps of it lies ahead of the taps (multiplexer,
root and the long root wire), and six other arrangements of nodes and taps
were 10 to 30 ps worse. With the faster register tree the macro tree lands
only 13 to 47 ps ahead of the registers, against the scheduled 70 ps, and the
delay cells of the clock offset step can only make a macro later. The
global-route figure of the trunk comes from a version of the script that
differed only in form from the committed one. The flow now builds the trunk,
and no routed pass with it has run yet.
