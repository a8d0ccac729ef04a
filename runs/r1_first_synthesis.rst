.. ===========================================================================
.. r1_first_synthesis.rst : cell count of the first full synthesis
.. ===========================================================================

===============================
R1 First full synthesis
===============================

The first synthesis of the complete RTL ran with ``SERVICES`` at 256 on the
working tree of commit ``43a914f``, through the flow's Yosys step at the
1.176 ns clock with LVT, RVT and SLVT cells. The report gave the lines below.

.. code-block:: text

   90322 4.58E+04 cells
   Chip area for module '\cashmere_bwa': 45767.664120

The macros take 35,342 um2 of that area, so the standard cells take about
10,430 um2, against the 7,500 um2 of the plan. A synthesis of the picker
alone gave 74,771 cells and 8,753 um2, with 8,736 state flip-flops, so the
picker is most of the block. The other units together are about 15,500
cells.

``SERVICES`` scales the picker's per-service state and little else. The
lowest accepted value, 192, comes nearest to the planned 52,000 cells, so it
was set in commit ``89f6e24``. The next synthesis, on the working tree of
commit ``c51311a`` at 192, gave the lines below.

.. code-block:: text

   71123 4.34E+04 cells
   Chip area for module '\cashmere_bwa': 43430.971260

The design therefore stays about 37% above the planned cell count even at the
lowest accepted service count, and placement adds buffers to that. The size
check of the sign-off limits (1.5 times 104,000 synthesized cells) is not at
risk. No function was cut or padded to move the count.

.. table:: Cell counts

   ==========  ========  =============  ==============================
   SERVICES    Cells     Std-cell area  Run
   ==========  ========  =============  ==============================
   256         90,322    10,426 um2     synthesis, tree of ``43a914f``
   192         71,123    8,089 um2      synthesis, tree of ``c51311a``
   ==========  ========  =============  ==============================
