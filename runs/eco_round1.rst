ECO round 1: the 104 MHz database
=================================

The 104 MHz database is one timing ECO round on the routed base database (``eco/round1.tcl``, run by ``make eco``). The
round reads the base's ``final.odb`` and its extracted parasitics, scaled per corner as sign-off scales them, and times
the functional mode at a core period of 9.615 ns with the slow and fast corners loaded together.

Before the round
----------------

At 9.615 ns the base missed setup on ten endpoints by up to 0.306 ns (TNS -1.684 ns), with hold at +0.003 ns. Two
groups of paths were short. The forward path of ``u_update_10`` ran from ``u_update_00.write_last`` through three delay
cells (``hold13242``, ``hold13426``, ``hold13427``, 0.64 to 0.86 ns each at the slow corner) and an ``inv_1`` with a
1.06 ns edge into ``wr_q[45]`` to ``wr_q[47]``. The ``res_ready`` paths into ``res_data`` each passed one more delay
cell (``hold12254``, ``hold12327`` and others, about 0.76 ns). Every one of these delay cells was inserted by the hold
repair of the route stage, and now held by 0.55 to 1.04 ns at the fast corner::

   hold13242      sg13g2_dlygate4sd3_1   setup  -0.306 hold   0.619
   hold13426      sg13g2_dlygate4sd3_1   setup  -0.306 hold   1.042
   hold13427      sg13g2_dlygate4sd3_1   setup  -0.306 hold   0.811
   hold12327      sg13g2_dlygate4sd3_1   setup  -0.223 hold   0.616
   hold12288      sg13g2_dlygate4sd3_1   setup  -0.212 hold   0.609

These figures come from the flow's own timing, which reads the kit's standard-cell Liberty. Sign-off reads the
platform's copy of the library, an older revision, and on the same layout gives 0.24 to 0.27 ns more setup slack on
these paths (its base reading at 9.615 ns was -0.037 ns). The round therefore closes against the more pessimistic of
the two.

The round
---------

Every delay cell with less than 0.08 ns of setup slack and more than 0.25 ns of hold slack at its output, and no scan
input among its loads, was given the shortest delay cell of the kit (``sg13g2_dlygate4sd1_1``). Thirteen cells
qualified, and all kept at least 0.254 ns of hold, so none went back. That alone took the estimated WNS from -0.306 to
+0.121 ns. ``repair_timing -setup`` with a 0.08 ns margin then found nothing to do, and ``repair_timing -hold`` with a
0.04 ns margin added hold buffers in front of SRAM data inputs. Cells of the base that kept their master stayed locked
during legalization. The 64 nets whose terminals changed, or that touch a resized cell, were routed again, after which
no antenna rule was broken. The round took 5 minutes at four threads, and ``make eco`` rebuilt an identical DEF.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at 9.615 ns
     - Round 1, flow timing
     - Round 1, sign-off
   * - Setup WNS, func, slow
     - -0.306 ns
     - +0.138 ns
     - +0.245 ns
   * - Setup TNS, func, slow
     - -1.684 ns
     - 0.000 ns
     - 0.000 ns
   * - Hold WNS, func, slow
     - -
     - +0.123 ns
     - +0.113 ns
   * - Hold WNS, func, fast
     - +0.003 ns
     - +0.041 ns
     - +0.024 ns
   * - Hold WNS, shift, fast
     - -
     - +0.063 ns
     - +0.024 ns
   * - Cells added, resized, moved (running total)
     - -
     - 19, 13, 0 (32)
     - 19, 13, 0
   * - Share of the base's 33,012 cells
     - -
     - 0.10%
     - -

The paths that the plan expected to bind at 104 MHz read as follows after the round (flow timing, slow corner, on the
database of the clean ``make signoff`` at 4b02d78). The ``res_ready`` paths into ``res_data`` are the worst at +0.14
ns, the forward path into ``u_update_10.wr_q`` follows at +0.15 ns, and the SRAM address inputs at +0.19 ns. The
worst SRAM read path (``A_DOUT`` of a result SRAM into ``u_stream.read_data``) holds by +0.48 ns, the ``res_*`` outputs
by +2.39 ns, and the afterglow units by +0.66 ns. The three afterglow endpoints behind the slot-0 decode, which missed
9.615 ns by 0.096 ns at placement, already met it in the routed base, so the round did not touch them.

Sign-off of round 1 (``signoff run signoff/lumihist_eco.toml -j 4 --out build/signoff/eco_round1`` at commit
b5c60b5) passed 28 checks, among them equiv, rtl, frozen (logic, ports, pins, pin order, outline and clock tree
unchanged), slack, clocks, electrical, routing, antenna, drc and lvs. It failed on power and ir, because the workload
ran core_clk at the design file's 10 ns, and on record, because ``runs/signoff.csv`` had no row for the ECO yet::

   FAIL  power        4 of 5 items passed
           fail period/core_clk: the workload test=workload,seed=1 runs core_clk at 10 ns, and the mode func signs it off at 9.615 ns
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for lumihist_eco: run once with --record, and commit it

The project's own count of the cells touched (``make eco-cells``) compares the two DEFs and gave 19 added, 13 resized,
0 moved and 0 removed, 32 against a cap of 1,320. ``make eco-cells-selftest`` gave 1,400 two-drive buffers of the base a
four-drive master in a copy of its DEF, and the count failed as it must::

   FAIL eco-cells 1400 cells added, resized or moved, over 1320 (4% of 33012)

The configuration now gives the workload ``+period_ns=9.615``, which ``--only power,ir`` then passed, and the ECO's
figures were recorded. Port skew stayed at 0.440 ns and the core_clk tree is the base's own, so no second round was
needed. The clean ``make signoff`` of both databases repeats this round on its own rebuilt base (table of runs).
