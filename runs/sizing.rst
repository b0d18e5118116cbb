Sizing run: TAIL_TERMS at the first synthesis
=============================================

The number of afterglow terms moves the size of the block more than anything else, so the first synthesis of the full RTL
was run once for each accepted value. Each run used ``flow/synth.tcl`` of commit 42ce441 with the top's parameter set on
the ``read_slang`` line (``-G TAIL_TERMS=1``, ``2`` and ``3``), mapping for delay at 9.615 ns against the slow library. Counts
include the eight SRAMs and exclude buffers, since the ABC script inserts none.

.. list-table::
   :header-rows: 1

   * - TAIL_TERMS
     - Mapped cells
     - Standard-cell area (mm2)
     - Scan flops
     - Placed estimate
   * - 1
     - 24,694
     - 0.389
     - 3,200
     - 28,400 to 29,600
   * - 2
     - 34,932
     - 0.503
     - 3,696
     - 40,200 to 41,900
   * - 3
     - 44,568
     - 0.610
     - 4,128
     - 51,300 to 53,500

The placed estimate adds 15 to 20% for the clock trees, hold buffers and repair, as the specification's size estimate does.
Each term adds about 10,000 mapped cells, against the 5,400 of the plan's estimate. The two afterglow units account for
7,200 of it (3,600 each when a unit is synthesized alone), the coefficient registers for about 300, and the rest comes
from mapping the whole block for delay. One term gives the count
nearest 30,000 placed cells, so ``TAIL_TERMS`` is set to 1 in ``rtl/lumihist.sv``. The register map keeps its layout, and
the coefficient addresses of terms 1 and 2 read as unmapped.
