Compact derivative: clock tree, routing and closure
====================================================

These runs took ``lumihist_compact`` from the placed database with its spares (run record *Compact derivative:
floorplan and placement on the rectangle*) to the finished layout, closed in the flow at 9.615 ns. Four layouts were
made. The first used the L's clock tree settings unchanged, the second added the leaf balancing stage, the third
brought the SRAM clock pins back into their window, and the fourth kept the spare buffers and took fewer hold cells.
The figures of the fourth are those of the clean run of release 2.0 (run record *Release 2.0*).

First layout: the L's tree on the rectangle
-------------------------------------------

``make compact-gds`` at commit fb5d8d8 routed without overflow and with no DRC or antenna violation, and the flow's
timing at 9.615 ns met in both modes at both corners. The project's clock report failed at the slow corner::

   core_clk       2939    1.669    1.836    2.409   0.740
   FAIL core_clk registers spread by 0.740 ns, over 0.50 ns
   FAIL clkbuf_leaf_13_u_log_1.gated_clk/A slew 0.604 ns over the limit

Every late register sat below the clock gate of ``u_log_1``. The log converters' pipelines run from the counter
channel, where they read the counts, down the column to the afterglow units, so the 268 flops of ``u_log_1`` span
x 355 to 1250 um and y 385 to 1345 um. The tree builder placed all four levels of that gate's tree on the gate's row at
y 522 um, and its third-level buffer drove leaf buffers up to 800 um away through one wire (0.353 pF). The tree stage's
estimate read 0.448 ns of slew at the far leaf buffer, just under the 0.45 ns at which the stage splits a branch, and
extraction read 0.604 ns. Below every other subtree root the registers lay within 0.06 ns of each other (tree stage
estimate), and below ``u_log_1``'s gate within 0.53 ns.

Sign-off of this layout (``--release``, both configurations) failed only on electrical and record (no rows yet): the
gate's enable net, a NAND4 610 um from the gate, had 2.548 ns of slew against the 2.507 ns limit. Both the kit's and the
platform's Liberty give that limit, and the flow's repair on estimated wires had not seen it. The extra-rule DRC run
on this layout's GDS passed (3 of 3, 1,921 s).

Second layout: branch splitting and leaf balancing
--------------------------------------------------

Lowering the slew at which the tree stage splits a branch to 0.25 ns fixed the slew, but on its own it widened the
spread at the tree stage from 0.538 to 0.603 ns, since the split branches gained a buffer's delay. A trial with the
builder's buffer distance at 100 um in place of 200 um gave 0.521 ns and 0.29 ns more insertion delay, and was dropped.

``flow/compact/balance.tcl`` now runs after the tree. Going down each early register's chain of tree cells from the
top, it pads the first cell whose registers are all early by at least a stage and whose latest register can take the
stages, so that delay is shared where it can be. At the tree stage's estimate::

   before: core_clk registers from 1.959 to 2.562 ns, spread 0.603 ns
   round 1: 13 tree cells padded, registers from 2.191 to 2.538 ns, spread 0.347 ns
   24 padding buffers on the register tree

Padding every early leaf one by one instead needed 887 buffers for 0.360 ns. Routed and extracted, the second layout
had a spread of 0.439 ns at the slow corner and a worst tree-pin slew of 0.513 ns, but the report failed on the SRAM
taps: padding the early subtrees had moved the register mean 0.44 ns later, so the SRAM clock pins came 0.88 to
0.91 ns ahead of it, outside the 0.3 to 0.8 ns window.

Third layout: SRAM taps
-----------------------

The balancing stage now ends as the tree stage does, with one stage at a time in front of each SRAM clock pin until it
lies within half a stage of 0.70 ns ahead of the register mean. Sixteen buffers, two a macro, brought them to 0.67 to
0.70 ns at the estimate.

The own checks of the first layout also failed on two counts that the third still had:

::

   FIGURE hold_cells 950
   FAIL hold-cells 950 of at most 753 in final.odb
   FIGURE spare_clusters complete 0 incomplete 32

The tree stage removes every buffer that drives nothing, since the builder leaves idle buffers on the port's net, and
a spare buffer's output is open, so all 32 spare buffers went with them. The hold cells came from the repair on the
global routes, which kept the L's 0.12 ns margin: 299 cells at the tree stage against the L's 261, and about 650 on the
global routes against about 390, because the column packs the registers closer than the L's south-west region and
more short paths miss hold. On the second layout the count was 828.

Fourth layout: spare buffers and hold margin
--------------------------------------------

The runner keeps ``spare_*`` instances out of the tree stage's sweep of idle buffers, and the route stage repairs hold
on the global routes with a margin of 0.05 ns in place of 0.12 ns. The hold stage checks hold again on the extracted
routes with its own 0.03 ns margin and repairs what is left there.

The fourth layout (clean clone at commit 51b0b98, stopped after its hold stage) kept its 32 spare buffers, but its
hold cells came to 903 and the route stage's repair on the global routes took 19 minutes. Of the cells, 139 ended in
an SRAM data input and 226 stood in chains of delay cells, most of them in front of the SRAM data inputs: the
balancing stage had brought the SRAM clock pins to 0.70 ns ahead of the register mean, 0.2 ns later than on the second
layout, and the SRAM data inputs need up to 1.05 ns of hold at the slow corner. The flow's setup on the extracted
routes was 0.089 ns short by the kit's Liberty after that hold repair.

Fifth layout: SRAM taps near the top of their window
----------------------------------------------------

The taps now aim at 0.76 ns ahead (``sram_clock_early``), near the top of the 0.3 to 0.8 ns window, in the tree stage
and in the balancing stage, and the closing round repairs with the kit's Liberty, which the flow is held to. ``make
compact-gds`` at commit edd9cfd, THREADS=8, from an empty build folder:

.. list-table::
   :header-rows: 1

   * - quantity
     - first layout (fb5d8d8)
     - fifth layout (edd9cfd)
     - L base (release 1.4)
   * - core_clk register spread, slow corner, extracted
     - 0.740 ns (fail)
     - 0.442 ns
     - 0.431 ns
   * - worst clock-tree pin slew, slow corner
     - 0.604 ns (fail)
     - 0.593 ns
     - 0.227 ns
   * - SRAM clock pins ahead of the register mean, slow corner
     - 0.39 to 0.70 ns
     - 0.68 to 0.79 ns
     - 0.56 to 0.60 ns
   * - core_clk insertion delay (register mean), slow / fast
     - 1.836 ns / -
     - 2.286 / 1.012 ns
     - 2.000 / 0.897 ns
   * - hold cells (limit 753)
     - 950 (fail)
     - 536
     - 676
   * - complete spare clusters
     - 0 of 32 (fail)
     - 32 of 32, worst reach 242.3 um
     - 33 on the spare database
   * - global route overflow after the tree
     - 0
     - 0
     - 0
   * - routed wire length, vias
     - -
     - 1,743,020 um, 214,624
     - 1,784,222 um, 214,403
   * - DRC and antenna violations after routing
     - 0, 0
     - 0, 0
     - 0, 0
   * - placed standard cells
     - 33,065
     - 32,760
     - 32,837 (with the ECO rounds' cells)

The tree stage of the fifth layout inserted 195 hold cells, the repair on the global routes 127 more (289 endpoints
short before it, against 759 on the fourth), the hold stage 3 and the closing round 2, with one buffer for two nets
over the slew limit on the extracted routes::

   added 3
   resized 0
   moved 0
   removed 0
   rerouted_nets 6

Flow timing of the finished layout at 9.615 ns (``make compact-timing``, one session a mode and corner, parasitics
read before the SDC):

=====================  ==================  ==================  ==================  ==================
Liberty                setup, slow         setup, fast         hold, slow          hold, fast
=====================  ==================  ==================  ==================  ==================
kit (0.1.4, the flow)  +0.261 ns           +2.637 ns           +0.160 ns           +0.048 ns
platform (0.1.3)       +0.483 ns           +2.699 ns           +0.202 ns           +0.074 ns
=====================  ==================  ==================  ==================  ==================

TNS is 0 in both modes at both corners by both, and shift mode has +2.286 ns of setup by the kit's. The worst setup
path is the first afterglow cycle of ``u_afterglow_0``. The own checks on the finished layout all passed: the clock
report in both modes at three corners for both folders, the scan shift through all ten chains, the four-state
simulation, the cell count (32,760, +9.2% from the estimate), TopMetal2 (no shape), hold cells (536) and spare reach
(30,457 logic cells within 250 um, worst 242.3 um).

Stage times of that build, in seconds, beside a CI run: synthesis 36, floorplan 1, grid 2, placement 102, scan 14,
spares 12, tree 279, balancing 45, routing 1,102, hold 205, closing round 371, finishing 16, GDS 7 (36 minutes).
