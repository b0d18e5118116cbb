core_clk tree: release 1.0 and its rework for release 1.1
=========================================================

Release 1.0 clocked its 2,910 core_clk flops between 1.82 and 3.04 ns at the slow corner. Only the SRAM clock pins were
meant to be early. The spread cost no setup or hold at sign-off, but it cost 1,507 hold cells, 22 minutes of repair on the
global routes (hold at -0.552 ns on 754 endpoints there) and a clock that could not be judged as finished. Release 1.1
builds the tree again from the structure up. This record gives the causes found in the 1.0 tree, each attempt at a new
one with what it changed and gave, and the figures of the tree that ships.

Unless a line says otherwise, figures of a finished layout come from ``scripts/clock_spread.tcl`` and
``scripts/report_clocks.tcl`` at the slow corner, with the sign-off's Liberty (the platform's ``sg13g2_stdcell`` 0.1.3)
and SPEF scaled as sign-off scales it. Figures of the tree stage and of global route come from the flow itself: the kit's
Liberty 0.1.4 and placement or global-route parasitics.

The 1.0 tree
------------

``flow/cts.tcl`` of 1.0 let the tree builder (TritonCTS) make one tree per clock gate and one H-tree, ``core_clk_regs``,
over the 1,219 flops on the free clock, and balanced them with 26 of the builder's delay buffers. After the builder it
added fanout splits, eight SRAM tap buffers, 30 sink buffers and 18 branch buffers, none of them balanced again. Grouping
the flops by cause showed where the spread came from (subtree 74% of the variance, distance from the pin 15%):

1. The H-tree of the free flops spanned the whole L. Its level-5 buffers sat where the geometry put them, not where the
   flops were, so leaves in the east ran 0.6 ns behind leaves in the centre. The builder alone on ``scanned.odb`` gave
   the free flops 0.60 ns of spread and all flops 0.79 ns.
2. The builder's balancing of the gated trees was coarse: no delay buffer on the ``u_stream`` gate and seven on the
   coefficient gates.
3. Three SRAM taps loaded upper nets of the free tree (``clknet_1_1_1`` and ``clknet_2_3_0``), and a branch buffer sat
   above the free root. Both came after the balancing.

The 1,507 hold cells went to SRAM data and address inputs (about 740, whose hold at the slow corner is up to 1.2 ns) and
to flop-to-flop paths (about 730, mostly scan and short paths across branches). The route stage placed 834 of them, on
the global routes, with a margin of 0.15 ns.

Attempts
--------

Each attempt started from the same ``scanned.odb`` (the placed netlist of 1.0, rebuilt bit for bit). Tree-stage figures
are before the stage's own timing repair.

.. list-table::
   :header-rows: 1
   :widths: 4 34 32 30

   * - #
     - change
     - figures
     - what it showed
   * - 1
     - builder alone, 200 and 400 um between buffers
     - register spread 0.79 and 0.71 ns, free flops 0.60 ns
     - the free H-tree is the largest cause, and settings move it little
   * - 2
     - free flops in 8 regions by k-means, each behind a buffer, builder above them
     - spread 0.51 ns, region trees 0.02 to 0.08 ns inside, mean 2.69 ns
     - regions give compact trees, but the builder's top reached them at 1.6 to 2.3 ns through chains of delay buffers
   * - 3
     - 12 regions, an own top tree by halving the roots across their longer side, then delay at each subtree root
     - spread 0.40 ns, mean 3.43 ns
     - balanced, but the halving zig-zagged (12 stages to ``u_stream``)
   * - 4
     - top tree as a rectilinear Steiner arborescence from the port, ``sg13g2_buf_16`` every 800 um, branch points
       within 700 um of the last buffer without one; SRAMs on a second root buffer; idle port buffers removed
     - spread 0.38 ns, mean 2.40 ns, 134 delay stages; hold cells at the tree stage 487, after repair on the global
       routes 942 (hold at global route +0.009 ns before that repair, setup -0.547 ns)
     - every root is reached by a shortest path; the delay stages are the price of a corner port
   * - 5
     - roots on one net that all need delay share one chain behind an ``sg13g2_buf_8``
     - 84 to 100 delay stages instead of 134 to 168, 25 to 28 of them shared
     - sharing needs the group's driver measured before the chain is sized: the first try, sized on the estimate,
       overshot by up to 0.7 ns
   * - 6
     - hold margins 0.05 ns at the tree stage and 0.10 ns on the global routes, instead of 0.08 and 0.15 ns
     - 478 hold cells after repair on the global routes
     - most cells of attempts 4 and 5 came from margins, not from skew
   * - 7
     - routed: margins 0.05 and 0.12 ns, SRAMs aimed 0.70 ns early
     - spread 0.64 ns, mean 2.15 ns, 593 hold cells, setup +0.50 ns, hold -0.059 ns on 8 SRAM data inputs and one
       scan input, five SRAM pins 0.82 to 0.85 ns early (own clock report failed)
     - the placement estimate read the long top wires 20% slow: far, wire-heavy subtrees came out early and heavily
       delayed ones late. The global routes misjudged the two sides of the SRAM hold paths by different amounts
       (+0.125 ns at global route, -0.078 ns extracted)
   * - 8
     - clock wire RC at the tree stage from the routed top tree's layer mix (1.06 ohm/um, 0.151 fF/um, against the
       platform's 2.49 ohm/um); a new stage repairs hold on the extracted routes (``flow/hold.tcl``, margin 0.03 ns)
     - spread 0.41 ns, mean 2.05 ns, 719 hold cells (80 of them on the extracted routes), setup +0.548 ns at 10 ns and
       +0.376 ns at 9.615 ns, hold +0.042 ns; SRAM pins 0.31 to 0.60 ns early
     - every target met, but the east counter SRAMs only 0.01 ns inside their window: their delay stages, sized in one
       step on an estimate, overshot
   * - 9
     - SRAM stages added one at a time and measured, ``sg13g2_buf_8``
     - spread 0.41 ns, mean 2.04 ns, SRAM pins 0.56 to 0.60 ns early, 675 hold cells (56 on the extracted routes),
       setup +0.606 ns at 10 ns and +0.433 ns at 9.615 ns, hold +0.040 ns
     - ships as release 1.1

Attempt 7 was routed because attempts 4 to 6 met the tree-stage and global-route figures, and attempt 8 because
attempt 7 showed where its estimate went wrong. Attempts 1 to 6 were judged at the tree stage and global route only.
Setup at 9.615 ns was read on the routed attempts only.

The 1.1 tree
------------

``flow/cts.tcl`` now builds the tree in three layers, and balances only once every buffer is in place:

- The 1,219 free flops go into 12 regions of 35 to 145 flops, each behind a buffer of its own. The builder gives each
  region and each of the 14 clock gates a compact tree, and bx_clk and sc_clk one tree each.
- Our own top tree runs from a root buffer next to the port to the 12 region buffers and 14 gates along shortest paths.
  A second root buffer at the port feeds the eight SRAM pins, so the SRAM clock loads no net of the register tree.
- Fanout splits and buffers on slow sinks and long branches come next. Then every subtree root gets delay stages until
  its mean flop arrival is within half a stage of the latest subtree's, shared where a net's loads all need delay.
  Last, each SRAM pin gets stages until it is 0.70 ns ahead of the register mean.

The figures below come from the layout that the flow of commit d02caa6 built (attempt 9), read as described at the top.
The clean ``make signoff`` of release 1.1 rebuilt the same flow (``release_1_1.rst``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Flops
     - 1.0 min / mean / max (ns)
     - 1.0 spread (ns)
     - 1.1 min / mean / max (ns)
     - 1.1 spread (ns)
   * - core_clk
     - slow
     - 2910
     - 1.817 / 2.358 / 3.040
     - 1.223
     - 1.801 / 2.040 / 2.211
     - 0.410
   * - core_clk
     - typ
     - 2910
     - 1.135 / 1.465 / 1.875
     - 0.740
     - 1.132 / 1.284 / 1.381
     - 0.248
   * - core_clk
     - fast
     - 2910
     - 0.747 / 0.963 / 1.217
     - 0.470
     - 0.749 / 0.856 / 0.926
     - 0.177
   * - bx_clk
     - slow
     - 338
     - 0.588 / 0.747 / 0.764
     - 0.177
     - 0.581 / 0.736 / 0.751
     - 0.170
   * - sc_clk
     - slow
     - 89
     - 0.677 / 0.711 / 0.913
     - 0.236
     - 0.713 / 0.748 / 0.956
     - 0.243

What is left of the core_clk spread has two parts. The subtree means lie between 1.94 ns (the regions in the counter
channel, the farthest from the port) and 2.21 ns (the register file's staging gate, next to the port): the estimate
with the calibrated wire RC still reads the long top wires a little slow against the delay stages, so the far,
wire-heavy subtrees come out about 0.1 ns early and the heavily delayed ones about 0.15 ns late. Inside the subtrees,
the two log converter gates spread their 298 flops each over 0.27 and 0.37 ns, and ``u_stream`` over 0.26 ns. Those are
the builder's own trees over the widest gated groups.

The worst setup paths at the slow corner now end at the ``res_data`` output registers (+0.606 ns). Of the 675 hold
cells, against 1,507, 389 feed SRAM data and address inputs and 286 feed flops only (D or scan input), and 56 of them
came from the repair on the extracted routes.

What this does not show
-----------------------

Attempts 1 to 6 ran on scratch copies with the flow's estimates, and their figures show direction and size, not final
values. The clock wire RC of attempt 8 comes from one routed layout (attempt 7) and is not derived again for each build.
The shift mode was not analysed beyond the own clock report's slew and skew checks.
