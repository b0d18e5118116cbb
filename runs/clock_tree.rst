Spread of the core_clk tree in the signed-off layout
====================================================

The core_clk tree of the signed-off base database (layout built at commit 8672ec6, signed off at 76a89fa) reaches its
2,910 flops between 1.82 and 3.04 ns at the slow corner. Only the SRAM clock pins were meant to be early (0.3 to 0.8 ns,
specification, Timing budget at 104 MHz), and they are: 0.35 to 0.73 ns ahead of the mean. This record explains where the
rest of the spread comes from and whether it costs setup or hold. The short answer is that the spread comes from the way
the tree is built, but it costs neither setup nor hold at sign-off. It stands.

The figures come from ``scripts/clock_spread.tcl`` on ``build/lumihist/final.odb`` with the sign-off's per-corner SPEF
and the sign-off's Liberty (see below), run on the working tree at commit 1751ace, one corner a session::

   env CORNER=slow CORE_PERIOD=10.0  openroad -no_init -exit scripts/clock_spread.tcl
   env CORNER=slow CORE_PERIOD=9.615 openroad -no_init -exit scripts/clock_spread.tcl
   env CORNER=typ  CORE_PERIOD=10.0  openroad -no_init -exit scripts/clock_spread.tcl
   env CORNER=fast CORE_PERIOD=10.0  openroad -no_init -exit scripts/clock_spread.tcl

With these inputs the script gives the sign-off's slacks exactly: setup +0.348 ns at the slow corner, hold +0.073 ns
(slow) and +0.024 ns (fast). The flow's clock report (``make check-clocks-final``) reads the kit's Liberty and the flow's
own SPEF, which is why its core_clk figures are a little lower (mean 2.292 ns, skew 1.159 ns at the slow corner). The
2.48 ns of mean insertion quoted for this tree belongs to the first sign-off pass (``signoff_first.rst``). The
sign-off itself gives 2.246 ns and 1.165 ns, halfway between early and late.

How the tree is built
---------------------

``flow/cts.tcl`` lets the tree builder (TritonCTS) make one tree per clock gate and one tree, ``core_clk_regs``, for the
1,219 flops on the free clock. The 14 clock gates hang on a separate three-level top tree, and the builder balances the
two with 26 delay buffers (``delaybuf_*``) on the gate side. After the builder the script adds, in this order, split
buffers on gate nets over the fanout limit, the eight SRAM tap buffers (``sg13g2_buf_16``, placed halfway between an SRAM
clock pin and a tree net), 30 sink buffers and 18 branch buffers. Each of these additions comes after the builder's
balancing and is not balanced again.

Where the spread comes from
---------------------------

The script groups the flops by each candidate cause and reports how much of the arrival variance each grouping explains.
At the slow corner the result is:

.. list-table::
   :header-rows: 1

   * - Grouping
     - Variance explained
     - Earliest decile
     - Latest decile
   * - Subtree (the builder's tree the flop sits in)
     - 74%
     - 93% in ``u_stream.gated_clk``
     - 100% in ``core_clk_regs``
   * - RTL unit
     - 64%
     - 73% ``u_stream``
     - bank updaters, ``u_output``, top-level flops
   * - Tree levels from the port
     - 64%
     - 92% at 10 levels
     - 67% at 13, 33% at 14 levels
   * - Below an SRAM tap
     - 47%
     - none
     - 85%
   * - Gated or free
     - 42%
     - all gated
     - all free
   * - Distance from the clock pin (250 um bins)
     - 15%
     - spread over 1,250 to 3,000 um
     - spread over 1,500 to 3,000 um

The typical and fast corners give the same order (subtree 74% and 76%, distance 15% and 14%). The distance from the
clock pin explains little, because the free tree has its root at the centre of its flops (1290, 873 um) and not at the
pin. Nor is the depth set by the fanout limit of 8 the cause. Every free flop has the same 13 or 14 stages and still
the free flops alone span 0.92 ns. The depth raises the mean insertion but does not spread it.

The stage delays, summed by kind along each flop's path, show what separates the two deciles (slow corner, ns):

.. list-table::
   :header-rows: 1

   * - Stage kind
     - Earliest decile
     - All
     - Latest decile
   * - Root buffer and port
     - 0.372
     - 0.372
     - 0.372
   * - Builder's tree buffers
     - 1.221
     - 1.370
     - 1.790
   * - Builder's delay buffers
     - 0.177
     - 0.250
     - 0
   * - Clock gate
     - 0.235
     - 0.118
     - 0
   * - Branch buffers (flow)
     - 0
     - 0.092
     - 0.296
   * - Stages that drive an SRAM tap
     - 0
     - 0.136
     - 0.340
   * - Total insertion
     - 2.007
     - 2.358
     - 2.805

Three things spread the tree.

1. The builder's latency balancing is coarse. It gave the ``u_stream`` gate no delay buffer and the coefficient gates
   seven, and the gated trees end up between 2.01 ns (``u_stream``) and 2.55 ns (coefficient registers). A scratch run
   of the builder alone on ``scanned.odb`` (placement parasitics, slow corner) already had 0.79 ns of skew, with the
   gated trees spread over 0.25 ns and the free tree 0.31 ns later on average than the earliest gated tree
   (``u_stream``).
2. The SRAM taps load the upper levels of the free tree. ``u_cmem_00`` hangs on ``clknet_1_1_1_core_clk_regs`` (617
   flops below it) and ``u_rmem_10`` and ``u_rmem_11`` on ``clknet_2_3_0_core_clk_regs`` (291 flops). The tapped stages
   take 0.21 and 0.24 ns against 0.13 to 0.16 ns for their untapped twins, and the stage after each is slower too. At
   level 3 the east half of the free tree is 0.21 to 0.34 ns behind the west half. The other five taps sit on the delay
   nets above the gates. With the taps taken off the tree (scratch run, placement parasitics) the skew fell from 1.19
   to 1.08 ns and the 90th percentile from 3.00 to 2.81 ns.
3. The branch-buffer step put ``clock_branch_buffer_012172`` between the root and the free tree's root buffer, on the
   1,200 um net across the die, after the balancing. It adds 0.19 ns to all 1,219 free flops and to none of the gated
   ones. Further branch buffers on long leaf nets in the north-west arm of the L leave a few leaves up to 0.45 ns behind
   their neighbours. For example, ``u_update_00.wr_q[30]`` sits 700 um north of its level-5 buffer and arrives at 2.85 ns.

Gated against free is therefore a symptom rather than the cause. The free tree is late because of the taps and the
branch buffers on it, and ``u_stream`` and the log converters are early because the builder gave them too few delay
buffers. On bx_clk and sc_clk the spread is small and comes from one cause each. Two bx_clk flops sit one level up,
and the ten sc_clk flops behind sink buffers, about 1,000 um out, are 0.2 ns late.

Insertion and skew by clock and corner
--------------------------------------

These are late (derated) arrivals at the flop clock pins with the sign-off SPEF, read the same way as the flow's clock
report. SRAM clock pins are not counted.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Flops
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Skew (ns)
     - Earliest group
     - Latest group
   * - core_clk
     - slow
     - 2910
     - 1.817
     - 2.358
     - 3.040
     - 1.223
     - ``u_stream`` gated tree, mean 2.014
     - free tree, mean 2.550
   * - core_clk
     - typ
     - 2910
     - 1.135
     - 1.465
     - 1.875
     - 0.740
     - ``u_stream`` gated tree, mean 1.257
     - free tree, mean 1.586
   * - core_clk
     - fast
     - 2910
     - 0.747
     - 0.963
     - 1.217
     - 0.470
     - ``u_stream`` gated tree, mean 0.824
     - free tree, mean 1.046
   * - bx_clk
     - slow
     - 338
     - 0.588
     - 0.747
     - 0.764
     - 0.177
     - ``u_input_stage``, and two flops one level up at 0.59
     - ``u_fifo`` write side
   * - bx_clk
     - typ
     - 338
     - 0.366
     - 0.464
     - 0.474
     - 0.108
     - ``u_input_stage``
     - ``u_fifo``
   * - bx_clk
     - fast
     - 338
     - 0.231
     - 0.295
     - 0.301
     - 0.070
     - ``u_input_stage``
     - ``u_fifo``
   * - sc_clk
     - slow
     - 89
     - 0.677
     - 0.711
     - 0.913
     - 0.236
     - flops at the sc pins
     - ten flops behind sink buffers, 0.900
   * - sc_clk
     - typ
     - 89
     - 0.421
     - 0.441
     - 0.564
     - 0.143
     - flops at the sc pins
     - the same ten, 0.557
   * - sc_clk
     - fast
     - 89
     - 0.274
     - 0.287
     - 0.365
     - 0.090
     - flops at the sc pins
     - the same ten

Setup and hold
--------------

In the lists below, launch and capture are the clock latencies that each check uses, late for launch and early for
capture in setup, and the other way round in hold. CRPR is the pessimism that the STA gives back on the common part of
the two clock paths. Skew is capture less launch with that credit applied. It adds to setup slack and subtracts from hold
slack. A port is launched at the register that its budget names (``u_update_01.update_address[3]``, the one nearest the
mean) and gets no CRPR credit.

Worst setup paths at the slow corner, 10.0 ns (ns):

.. list-table::
   :header-rows: 1

   * - Slack
     - Launch
     - Capture
     - CRPR
     - Skew
     - Path
   * - 0.348
     - 2.357
     - 2.199
     - 0.205
     - +0.047
     - ``u_update_00.write_last`` to ``u_update_10.wr_q[46]``
   * - 0.400
     - 2.358
     - 2.395
     - 0
     - +0.037
     - ``res_ready`` to ``res_data[43]``
   * - 0.410
     - 2.358
     - 2.395
     - 0
     - +0.037
     - ``res_ready`` to ``res_data[60]``
   * - 0.449
     - 2.357
     - 2.199
     - 0.205
     - +0.047
     - ``u_update_00.write_last`` to ``u_update_10.wr_q[45]``
   * - 0.454
     - 2.358
     - 2.473
     - 0
     - +0.115
     - ``res_ready`` to ``res_data[45]``
   * - 0.472
     - 2.358
     - 2.473
     - 0
     - +0.115
     - ``res_ready`` to ``res_data[53]``
   * - 0.502
     - 2.358
     - 2.474
     - 0
     - +0.116
     - ``res_ready`` to ``res_data[46]``
   * - 0.520
     - 2.358
     - 2.475
     - 0
     - +0.117
     - ``res_ready`` to ``res_data[49]``
   * - 0.535
     - 2.358
     - 2.395
     - 0
     - +0.037
     - ``res_ready`` to ``res_data[62]``
   * - 0.550
     - 2.357
     - 2.234
     - 0.129
     - +0.006
     - ``u_update_00.write_last`` to ``u_update_10.wr_q[47]``

At 9.615 ns every path loses 0.385 ns and the latencies stay the same. The worst is
``u_update_00.write_last`` to ``u_update_10.wr_q[46]`` at -0.037 ns (still +0.047 ns of skew in its favour), and
``sweep`` to ``u_cmem_00.u_macro/A_ADDR[6]`` enters the list at +0.245 ns with -0.724 ns of skew. That one is the
intended early SRAM clock, which the specification charges to the SRAM input setup. In every list the skew on the
worst paths is neutral or helps. The 104 MHz miss is in the logic of the bank updater's forward, not in the tree.

Worst hold paths at the fast corner (ns):

.. list-table::
   :header-rows: 1

   * - Slack
     - Launch
     - Capture
     - CRPR
     - Skew
     - Path
   * - 0.024
     - 0.871
     - 1.013
     - 0
     - +0.142
     - ``scan_in[2]`` to ``u_afterglow_0.sum_current[12]`` (SCD)
   * - 0.026
     - 0.945
     - 0.766
     - 0.014
     - -0.192
     - ``u_update_10.wr_q[10]`` to ``u_cmem_10`` ``A_DIN[10]``
   * - 0.029
     - 0.945
     - 0.766
     - 0.014
     - -0.193
     - ``u_update_10.wr_q[11]`` to ``A_DIN[11]``
   * - 0.029
     - 0.939
     - 0.766
     - 0.014
     - -0.187
     - ``u_update_10.wr_q[25]`` to ``A_DIN[25]``
   * - 0.032
     - 0.966
     - 0.766
     - 0.014
     - -0.213
     - ``u_update_10.wr_q[31]`` to ``A_DIN[31]``
   * - 0.033
     - 0.945
     - 0.766
     - 0.014
     - -0.193
     - ``u_update_10.wr_q[9]`` to ``A_DIN[9]``
   * - 0.034
     - 0.965
     - 0.766
     - 0.014
     - -0.213
     - ``u_update_10.wr_q[30]`` to ``A_DIN[30]``
   * - 0.035
     - 0.965
     - 0.766
     - 0.014
     - -0.213
     - ``u_update_10.wr_q[29]`` to ``A_DIN[29]``
   * - 0.038
     - 0.945
     - 0.766
     - 0.014
     - -0.192
     - ``u_update_10.wr_q[8]`` to ``A_DIN[8]``
   * - 0.038
     - 0.940
     - 0.766
     - 0.014
     - -0.188
     - ``u_update_10.wr_q[23]`` to ``A_DIN[23]``

Nine of the ten are SRAM data inputs, where the early SRAM clock is on the side of hold. They sit at 0.02 to 0.04 ns
because the hold repair stops near its margin. The worst, +0.024 ns, is a scan-in port. Of its 0.142 ns of skew, about
0.09 ns is the 5% derate on two clock paths that share nothing for the STA, and only 0.05 ns comes from the
``u_afterglow_0`` tree sitting above the mean. The slow-corner list shows the one place where the spread works against
hold: scan shift between neighbours in different branches, for example ``u_update_00.wr_q[29]`` to ``wr_q[30]`` with
+0.398 ns of skew. Hold buffers have closed it (+0.128 ns).

Conclusion
----------

The spread stands. It comes from the tree build, mainly from the SRAM taps on the upper levels of the free tree, the
branch buffer above its root and the builder's coarse delay-buffer balancing of the gated trees. Neither the L outline
nor the fanout limit causes it. It does not set the sign-off slack. The worst setup paths at 10.0 and 9.615 ns have
+0.006 to +0.117 ns of skew in their favour, and the worst hold paths are SRAM inputs, with skew in their favour, or a
scan port that loses 0.05 ns to the spread and was repaired.

Balancing would mean delaying the early trees, since only they can move. About 0.5 ns would have to be added in front of
the ``u_stream`` and log converter gates, which is three or four more ``sg13g2_buf_8`` stages each. Removing the tap and
branch-buffer offsets would need a second pass of delay buffers after those steps in ``flow/cts.tcl``. The mean
insertion would rise toward the late group (about 2.55 ns at the slow corner) and add clock power to the 7.2 mW
that the tree already takes, for no slack on the paths that bind. If the 104 MHz ECO later finds a path made critical by
skew, the cheaper change is in the SRAM tap step: rank the candidate nets by the load they can take as well as by the
arrival, so that the taps go on leaf-level or delay nets and not on ``clknet_1_1_1`` and ``clknet_2_3_0`` of the free
tree.

What this does not show
-----------------------

The builder-only and taps-off figures come from scratch runs with placement parasitics, not from a rebuilt and
extracted layout, so they show direction and size, not final values. No tree was rebuilt. The sign-off reads the
platform's cell Liberty (``sg13g2_stdcell`` revision 0.1.3), while ``read_views`` in ``flow/settings.tcl`` gives the flow
the kit's revision 0.1.4. On the same layout the flow's final timing report shows +0.106 ns of setup where the sign-off
shows +0.348 ns. The script reads the sign-off's Liberty so that its paths match the sign-off. The reason for the two
revisions was not looked into. The shift mode was not analysed.
