Compact derivative: clock tree, routing and closure
====================================================

These runs took ``lumihist_compact`` from the placed database with its spares (run record *Compact derivative:
floorplan and placement on the rectangle*) to the finished layout, closed in the flow at 9.615 ns. Three layouts were
made. The first used the L's clock tree settings unchanged, the second added the leaf balancing stage, and the third
brought the SRAM clock pins back into their window. The figures of the third are those of the clean run of release
2.0 (run record *Release 2.0*), whose compact databases are equal byte for byte to the development build's below.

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
