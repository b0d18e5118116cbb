First routed layout and full sign-off
=====================================

The first full pass took the placed design through scan stitching, the clock trees, routing, finishing and the GDS, and
then ran ``signoff run -j 8 signoff/lumihist.toml`` on it in full (both modes, three corners, every group). The flow was
that of commit 3095867 with the RTL of commit 41d17f3, which predates the transport stage and timing-driven placement.
The sign-off took 26.5 minutes.

Layout figures
--------------

===============================  ================================================
placed cells (sign-off count)    32,906 (30,170 placed, 32,210 after the tree), and 153,490 fill cells
global route                     no overflow, 13.8% of the resources used
detailed route                   0 violations
antennas                         0 after three rounds of repair (34 diodes)
Metal5 over the SRAMs            0 to 30 nets per SRAM, of 801 tracks
core_clk tree, slow corner       2.48 ns mean insertion, 0.90 ns skew; SRAM clocks 0.36 to 0.62 ns ahead
power and IR drop                33.5 mW on the workload; 0.03% static drop at the assumed TopMetal2 feed points
===============================  ================================================

Verdict
-------

::

   FAIL  electrical   11 of 19 items passed
     fail slew/func/slow_1p08V_125C: 12 pins over; worst wire1914/A 3.637 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 26 pins over; worst u_rmem_00.u_macro/A_DOUT[26] 88.95 fF (at most 64)
   FAIL  slack        38 of 39 items passed
     fail setup/func/slow_1p08V_125C: -0.99152 ns (at least 0), res_ready to res_data[6]$_DFFE_PN0P_/D;
          1 of 7226 endpoints miss, by 0.9915 ns in all
   FAIL  clocks       21 of 22 items passed
     fail port_skew/func/slow_1p08V_125C/core_clk: 0.5457 ns (at most 0.5), res_data[47]$_DFFE_PN0P_/CLK at 2.969,
          mean 2.424; 2 of 88 port registers over
   ERROR record       runs/signoff.csv has no row for lumihist
   SIGNOFF FAIL lumihist (not signed off): 26 passed; failed: slack, clocks, electrical, record

Everything else passed, DRC and LVS included (the SRAMs are black boxes to both), as did equivalence, the RTL
comparison, crossings, gate-level simulation, coverage (99.8% of lines, 99.7% of branches), mutants, power and IR drop.
Hold was met at every corner (+0.055 ns worst, fast corner). Setup in shift mode had 1.16 ns to spare.

Diagnosis
---------

The setup miss is the ``res_ready`` path that the placement record describes: with placement that was not timing
driven, the output FIFO's queue drifted toward the stream reader, and an ``a221oi_1`` drove about 0.12 pF of routed wire
to ``res_data[6]``. The same loose placement put the capture registers of the result SRAMs far from their pins, so
A_DOUT of R_00 carried up to 89 fF against the SRAM's limit of 64 fF; the routed loads came out up to 1.4 times the
global route's estimate, which the 20% margins of the repair did not cover. The port skew comes from two ``res_data``
registers on a late leaf of the tree, 0.55 ns after the mean.

Fixes in the next run
---------------------

The transport stage in the bank updaters and timing-driven placement (commit 41e5bdf), and slew and capacitance margins
of 40% and 45% in the repair at placement and global route (commit 8672ec6). The port skew has no fix yet: moving the
late result registers one level up the tree made the tree's skew worse and was undone.
