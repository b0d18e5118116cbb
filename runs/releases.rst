Releases 1.0 to 1.4
===================

This record holds the release notes of releases 1.0 to 1.4 as they stood in the README at commit f993b66, followed by
the README's table of targets against release 1.3's results and its full list of open items and limits of the checks,
also as they stood there. The README now gives the targets against release 1.4's results and a short form of the list.

.. figure:: layout.png
   :alt: Routed layout of releases 1.3 and 1.4, spare clusters marked in orange

   Routed layout of releases 1.3 and 1.4, spare clusters marked in orange

Release 1.4
-----------

Release 1.4 is made from commit 1805fae. It adds the 110 MHz database (``build/lumihist_110``, ``make grade``,
``signoff/lumihist_110.toml``), signed off with core_clk at 9.091 ns, with the function of release 1.3 (REVISION reads
0x00000103). Timed at 9.091 ns as it stood, the metal database passed sign-off's timing (+0.173 ns of setup on release
1.3's layout, ``runs/grade_110.rst``), so no round was needed: the grade is the metal database with its own constraints,
views and sign-off, and it touches no cell and no wire. The clean ``make signoff`` of the six databases (one fresh
clone, made in five steps after fixes to the metal round, ``runs/release_1_4.rst``) gave **SIGNOFF PASS for all six
databases**, the three shipped ones with the release bars, and every own check passed on each database. Its sign-off of
the 104 MHz database was killed by the kernel for want of memory, with two other sign-off runs and CI beside it, and
passed when run again alone on the same build. Sign-off of the 110 MHz configuration on release 1.3's own layout also
passed with the release bars (31 checks). All three abstracts have the pins, SIZE and OVERLAP outline of release 1.3's.

.. list-table::
   :header-rows: 1

   * - Shipped databases, release 1.4
     - 100 MHz
     - 104 MHz
     - 110 MHz
   * - Setup, func, slow / fast (ns)
     - +0.585 / +2.799 at 10.0
     - +0.412 / +2.626 at 9.615
     - +0.178 / +2.392 at 9.091
   * - Hold, func, slow / fast (ns)
     - +0.219 / +0.042
     - +0.219 / +0.042
     - +0.219 / +0.042
   * - TNS, setup and hold (ns)
     - 0
     - 0
     - 0
   * - Cells by round: added, removed, resized, moved
     - functional 39, 21, 0, 0; spare 561, 0, 0, 0; metal 0, 0, 0, 0
     - as at 100 MHz, then timing 0, 0, 0, 0
     - as at 100 MHz, then grade 0, 0, 0, 0
   * - Cells of every round from the base (at most 1,290)
     - 621
     - 621
     - 621
   * - Nets routed again by the last round (sign-off's count)
     - metal 54
     - 54, then 0
     - 54, then 0
   * - Spare cells: used, free, complete clusters
     - 17, 412 of 429, 29 of 33
     - the same
     - the same
   * - Spare reach over complete clusters of free spares (recorded)
     - 666.8 um; 250 um on the spare database (245.1 um)
     - the same
     - the same
   * - Placed standard cells
     - 32,837
     - 32,837
     - 32,837
   * - Power on the workload, of which leakage and clock (mW)
     - 32.90, 0.0134, 6.52
     - 33.21, 0.0134, 6.76
     - 34.09, 0.0134, 7.13
   * - Static IR drop (worst rail)
     - 0.026% (0.31 mV)
     - 0.027% (0.33 mV)
     - 0.028% (0.34 mV)
   * - Layers that differ from the spare database's GDS
     - Metal1 to Metal5, Via1 to Via4
     - the same GDS
     - the same GDS
   * - Sign-off
     - SIGNOFF PASS, release bars
     - SIGNOFF PASS, release bars (run again alone)
     - SIGNOFF PASS, release bars

What is closed and what is open in release 1.4:

- Closed: the 110 MHz grade passes sign-off at 9.091 ns with the release bars on release 1.3's layout and on this
  release's rebuild, as a metal revision of the spare database (no cell changed, only Metal1 to Metal5 and Via1 to Via4
  differ), with the clock report, scan, four-state, cell-count, TopMetal2, layer and spare-reach checks passing on it in
  ``make signoff``. The reach is now measured over free spares only (``runs/grade_110.rst``).
- Open: ``make signoff`` at this commit does not repeat release 1.3's routes. The route stage's hold repair named its
  buffers in another order, so the rebuild is a new layout of the same netlist on the same base layers (the spare GDS
  files of both clean runs differ only in Metal1 to Metal5 and Via1 to Via4). On it the metal round met two antenna
  breaks and a slew break that release 1.3's layout did not show, which the round now mends with spare buffers (17
  spares used, 15 in release 1.3). The clean run was therefore made in five steps in one clone
  (``runs/release_1_4.rst``).
- Open: by the kit's newer standard-cell Liberty (revision 0.1.4), which the flow reads, the grade's first afterglow
  cycle misses 9.091 ns by 0.013 ns at the slow corner. Sign-off reads the platform's revision 0.1.3.
- Closed: with ``--release`` sign-off leaves the kit's extra DRC rules out on a block of over 10,000 cells. In the clean
  run the functional round's and the spare database's runs passed them on the base layers that the shipped databases
  share; a ``--only drc`` run of the 110 MHz configuration without ``--release`` on the shipped GDS (the three shipped
  GDS files are the same bytes) ran the main and the extra rules and passed (3 of 3 items, 2,192 s).

Releases 1.3 (commit b563e4e), 1.2 (commit e029b87), 1.1 (commit 014294a) and 1.0 (commit 4b02d78) are rebuilt by ``make
signoff`` at their commits. At this commit ``make gds`` still rebuilds the frozen base of release 1.1, ``make mask`` the
functional round of release 1.2, ``make spare`` the spare database, ``make metal`` the 100 MHz database, ``make eco``
the 104 MHz database and ``make grade`` the 110 MHz one.

Release 1.3
-----------

Release 1.3 is made from commit b563e4e. Its base layers carry 33 clusters of spare cells (429 spares and their 132 tie
cells), placed where the logic is, and REVISION (0x0006, reads 0x00000103) was built from 15 of those spares by a
metal-only round that changed wires and vias and no cell (``runs/spare_eco.rst``, ``runs/metal_eco.rst``). Both shipped
databases share the spare database's base layers, so a metal revision changes only the Metal1 to Metal5 and Via1 to Via4
masks, and it serves both. One clean ``make signoff`` (in a fresh clone with an empty HOME, which had built the base and
the functional round from the same files first) gave **SIGNOFF PASS for all five databases**, the shipped two with the
release bars, every own check passing on each. Both shipped abstracts have the same pins, SIZE and OVERLAP outline as
release 1.2's (``runs/release_1_3.rst``).

.. list-table::
   :header-rows: 1

   * - Shipped databases
     - 100 MHz, release 1.2
     - 100 MHz, release 1.3
     - 104 MHz, release 1.2
     - 104 MHz, release 1.3
   * - Setup, func, slow / fast (ns)
     - +0.606 / +2.805
     - +0.581 / +2.797
     - +0.433 / +2.632
     - +0.408 / +2.625
   * - Hold, func, slow / fast (ns)
     - +0.213 / +0.040
     - +0.219 / +0.042
     - +0.213 / +0.040
     - +0.219 / +0.042
   * - TNS, setup and hold (ns)
     - 0
     - 0
     - 0
     - 0
   * - Cells by round: added, removed, resized, moved
     - functional: 40, 21, 0, 0
     - functional as in 1.2; spare: 561, 0, 0, 0; metal: 0, 0, 0, 0
     - functional as at 100 MHz, then timing: 0, 0, 0, 0
     - as at 100 MHz, then timing: 0, 0, 0, 0
   * - Spare cells, of them used
     - none
     - 429 in 33 clusters and 132 tie cells; 15 used, so 414 free and 29 complete clusters by release 1.4's rule (worst
       reach 666.8 um over those)
     - none
     - the same 429; 15 used, 414 free
   * - Nets routed again by round (sign-off's count)
     - functional 125
     - functional 125; spare 314; metal 53
     - 125, then 0
     - as at 100 MHz, then 0
   * - Placed standard cells
     - 32,276
     - 32,837
     - 32,276
     - 32,837
   * - Power on the workload, of which leakage and clock (mW)
     - 32.75, 0.0133, 6.50
     - 32.90, 0.0134, 6.52
     - 33.06, 0.0133, 6.74
     - 33.21, 0.0134, 6.76
   * - Static IR drop (worst rail)
     - 0.026% (0.31 mV)
     - 0.026% (0.31 mV)
     - 0.027% (0.32 mV)
     - 0.027% (0.33 mV)
   * - Layers that differ from the spare database's GDS
     - \-
     - Metal1 to Metal5, Via1 to Via4
     - \-
     - Metal1 to Metal5, Via1 to Via4
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, release bars
     - SIGNOFF PASS
     - SIGNOFF PASS, release bars

Releases 1.2 (commit e029b87), 1.1 (commit 014294a) and 1.0 (commit 4b02d78) are rebuilt by ``make signoff`` at their
commits. At this commit ``make gds`` still rebuilds the frozen base of release 1.1 under ``build/lumihist/``, which
``signoff/lumihist.toml`` signs off, and ``make mask`` the functional round of release 1.2 under
``build/lumihist_mask/``, from which the spare round starts.

Release 1.2
-----------

Release 1.2 is made from commit e029b87. A mask committed while a section is counted now takes effect at the first slot
of a later section, so every section is counted with one mask, and CONFIG_CHANGED marks the first section counted with
the new mask (*lumihist interface*, Mask load). The RTL of release 1.1 stays frozen: the change is ``eco/mask.patch``,
which make applies to a copy of the sources, and a functional ECO round on the routed base database copies the changed
logic into it (``runs/mask_eco.rst``). One ``make signoff`` from a clean checkout (84 minutes) gave **SIGNOFF PASS for
all three databases**, the frozen base and both shipped ones, every own check passing on each, and ``signoff run
--release`` then passed on both shipped configurations in 23 minutes. Both shipped abstracts have the same pins, SIZE
and OVERLAP outline as release 1.1's (``runs/release_1_2.rst``).

.. list-table::
   :header-rows: 1

   * - Shipped databases
     - 100 MHz, release 1.1
     - 100 MHz, release 1.2
     - 104 MHz, release 1.1
     - 104 MHz, release 1.2
   * - Setup, func, slow / fast (ns)
     - +0.606 / +2.805
     - +0.606 / +2.805
     - +0.433 / +2.632
     - +0.433 / +2.633
   * - Hold, func, slow / fast (ns)
     - +0.213 / +0.040
     - +0.213 / +0.040
     - +0.213 / +0.040
     - +0.213 / +0.040
   * - Cells touched by round: added, removed, resized, moved
     - base
     - functional: 40, 21, 0, 0
     - timing: 10, 0, 0, 0
     - functional as at 100 MHz, then timing: 0, 0, 0, 0
   * - Nets routed again, by round (sign-off's count)
     - \-
     - 125
     - 23
     - 125, then 0
   * - Placed standard cells
     - 32,257
     - 32,276
     - 32,267
     - 32,276
   * - Power on the workload, of which the clock (mW)
     - 32.51, 6.50
     - 32.75, 6.50
     - 33.07, 6.74
     - 33.06, 6.74
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS

Release 1.1
-----------

Release 1.1 is made from commit 014294a. It keeps the RTL, the placed netlist, pins and outline of release 1.0 and
rebuilds the core_clk tree: regional register trees under our own shortest-path top tree, the SRAMs on a branch of their
own, and every subtree balanced at its root once the tree is complete (*lumihist specification*, Clock tree). One ``make
signoff`` from a clean checkout gave **SIGNOFF PASS for both databases**, every own check passing on each, and ``signoff
run --release`` passed on both configurations (``runs/release_1_1.rst``). Its abstracts have the same pins, SIZE and
OVERLAP outline as release 1.0's.

.. list-table::
   :header-rows: 1

   * - Clock tree and hold, base database
     - release 1.0
     - release 1.1
   * - core_clk register spread, slow corner (target at most 0.50 ns)
     - 1.223 ns
     - 0.410 ns
   * - core_clk mean insertion, slow corner (target at most 2.36 ns)
     - 2.358 ns
     - 2.040 ns
   * - Hold cells in the final database (target at most 753)
     - 1,507
     - 675
   * - Clock power on the workload (target below 7.21 mW)
     - 7.21 mW
     - 6.50 mW
   * - Hold at global route, before its repair
     - -0.552 ns
     - -0.089 ns
   * - Route stage
     - 31.6 min
     - 10.6 min, and 2.7 min of hold repair on the extracted routes

Release 1.0
-----------

Release 1.0 is made from commit 4b02d78, and ``make signoff`` at that commit rebuilds it (``runs/release_1_0.rst``). Its
clean run gave SIGNOFF PASS for both databases, and ``signoff run --release`` passed on both.

Targets and results
-------------------

Sign-off is the ``signoff`` command. Every figure below comes from the clean ``make signoff`` of release 1.3 at commit
b563e4e (``runs/release_1_3.rst``) unless the run column names another. The figures of release 1.4's three databases,
the 110 MHz one included, are in its table above (``runs/release_1_4.rst``). The frozen base of release 1.1 and the
functional round of release 1.2, which are built and signed off in the same run, keep the figures of
``runs/release_1_1.rst`` and ``runs/release_1_2.rst``. The table of runs is ``runs/index.rst``, which keeps the rows of
the earlier releases.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - 100 MHz database
     - 104 MHz database
     - Run
   * - core_clk period, setup at the slow corner (5% OCV, 0.3 ns uncertainty)
     - 10.0 ns: +0.581 ns (func), +1.465 ns (shift)
     - 9.615 ns: +0.408 ns (func), +1.465 ns (shift)
     - release 1.3
   * - Hold, 50 ps uncertainty, slow and fast corners
     - +0.219 ns (slow), +0.042 ns (fast)
     - +0.219 ns (slow), +0.042 ns (fast)
     - release 1.3
   * - bx_clk 24.95 ns and sc_clk 50 ns; shift at 40 ns
     - met in both modes at every corner
     - met in both modes at every corner
     - release 1.3
   * - Every section counted with one mask (release 1.2)
     - the patched bench's one-mask assertion holds in all twelve runs, and fails on the release 1.1 RTL
     - the same netlist function (equiv)
     - release 1.2, ``runs/mask_eco.rst``; the bench of release 1.3 keeps it
   * - REVISION reads 0x00000103 (release 1.3)
     - the bench's REVISION tests pass on the RTL and the netlist, and fail on the release 1.2 RTL
     - the same netlist function (equiv), bench on its netlist
     - release 1.3
   * - Spare round: cells added at most 645 (2%), none removed, resized or moved
     - 561 (429 spares, 132 tie cells), 0, 0, 0; every logic cell within 250 um of a complete cluster (worst 245.1 um)
     - the same base layers
     - release 1.3, ``make check-spare-reach``
   * - Metal-only round: no cell added, removed, resized or moved; only Metal1 to Metal5 and Via1 to Via4 change
     - 0, 0, 0, 0; 53 nets routed again; 9 layers differ, all metal and via
     - the timing round changed nothing: the same GDS
     - release 1.3, ``make check-layers-metal``, ``make check-layers-eco``
   * - ECO: at most 4% of the base's instances touched, every round from the base
     - 622 (1.93%)
     - 622 (1.93%)
     - release 1.3, ``make eco-cells``
   * - ECO: function, macros, pins, outline and grid frozen
     - equiv with the resynthesized copy with both patches, rtl with its RTL, frozen (base layers, ports, pins, pin
       order, outline, clock tree, placement) against the spare database
     - the same
     - release 1.3
   * - Crossings lost at 40.079 MHz (at most 0)
     - 0
     - 0
     - release 1.3, bench ``test=workload``
   * - Core cycles per crossing, FIFO backlogged (at most 2.0)
     - 2.000
     - 2.000
     - release 1.3, bench ``test=backlog``
   * - Utilization 52% at floorplan, on the L
     - 52.0% at floorplan
     - same placement
     - ``make check-floorplan`` in CI
   * - About 30,000 placed standard cells
     - 32,837
     - 32,837
     - release 1.3
   * - Outline goal, die at most 5,686,400 um2
     - 5,686,359 um2 (2611.68 x 2177.28 um box)
     - the same
     - release 1.3
   * - Static IR drop within 3% per rail (the block's share 0.5%)
     - 0.026% (0.31 mV) at a 400 um chip TopMetal2 pitch
     - 0.027% (0.33 mV)
     - release 1.3
   * - Registers at ports within 500 ps of the mean clock arrival
     - 0.197 ns
     - 0.197 ns
     - release 1.3
   * - Clock-path slew at every tree pin, corner and mode (0.6 ns limit)
     - all within
     - all within
     - release 1.3, own clock report
   * - TopMetal2 spacing TM2.bR, measured by our own check
     - no TopMetal2 shape
     - no TopMetal2 shape
     - release 1.3, ``make check-tm2-metal``, ``make check-tm2-eco``
   * - Slew, capacitance and fanout limits
     - met
     - met
     - release 1.3
   * - DRC and LVS with the kit's decks
     - DRC 0 with the main rules in the release run and with the extra rules in a run of its own, LVS clean (SRAMs as
       black boxes)
     - the same GDS
     - release 1.3
   * - Coverage of 90% of lines and branches
     - 99.8% of lines, 99.7% of branches (RTL with both patches)
     - the same RTL
     - release 1.3
   * - Mutants: 26 of 30, 14 of 20 in control logic
     - 29 of 30, 16 of 20 (RTL and bench with both patches)
     - the same RTL
     - release 1.3
   * - Power on the workload
     - 32.9 mW, of which the clock 6.52 mW
     - 33.2 mW, clock 6.76 mW
     - release 1.3
   * - Full sign-off
     - SIGNOFF PASS, with the release bars
     - SIGNOFF PASS, with the release bars
     - release 1.3

The L outline is 2611.68 x 2177.28 um with the north-east notch of 870.72 x 869.40 um (x above 1740.96 um, y above
1307.88 um), 4.929 mm2 of die and 4.827 mm2 of core. The RTL is frozen at commit 41e5bdf, and releases 1.2 and 1.3
change it only through ``eco/mask.patch`` and ``eco/revision.patch``.

Open items and limits of the checks
-----------------------------------

- Release 1.3's clean run was made in steps in one fresh clone: the base and the functional round at 83a564e, then
  ``make signoff`` at b563e4e, which ran the spare round and everything after it (``runs/release_1_3.rst``). The
  sign-off record rows of the two new configurations were recorded on the development build, whose spare and metal DEFs
  equal the clean run's, and pulled into the clone (commit d54b807) while its sign-off runs were going, before their
  record checks.
- With ``--release``, sign-off leaves the kit's extra DRC rules out on a block of over 10,000 cells, so the shipped
  databases' own runs checked the main rules only. A separate ``signoff run signoff/lumihist_metal_eco.toml --only drc``
  on the clean build's shipped GDS (both shipped GDS files are the same bytes) ran the extra rules too and passed (3 of
  3 items, 2,021 s), as did the spare database's own run.
- Seventeen spare flops sit beside their clock leaf rather than among their cluster's gates, up to 519 um from them,
  because the nearest leaf with a load in hand lay too far for a sharp clock edge (``runs/spare_eco.rst``). The reach
  check therefore locates a cluster by its gates, and reports the farthest flop apart.
- The metal round keeps its changed nets off Metal5 to hold the antenna ratio, since neither the global router's jumpers
  nor a lower top layer served on the routed database (``runs/metal_eco.rst``). A larger change may not route below
  Metal5.
- The 104 MHz round only times the metal database at 9.615 ns (+0.158 ns setup and +0.045 ns hold in the flow) and would
  stop with the short paths if there were any. It has no way yet to mend a path with spare cells.
- The four-state simulation of the RTL runs on the RTL as Yosys elaborates it (processes turned into flops and muxes),
  because Icarus 13 cannot read ``rtl/register_file.sv`` itself. It passes, and fails as it must on a copy of the RTL
  without the reset value of ``res_valid`` (``make check-xprop check-xprop-selftest``).
- The sign-off bench reaches counts of 8192 and more only through a backdoor of its SRAM model, in an N = 2 section,
  where every loaded count exceeds 2^N and is clamped to mu = 0. The draw now catches survivors 5 and 23 (29 of 30,
  ``runs/mutants_range.rst``), but the logarithm of such counts is checked only by the log converter's own bench (in CI)
  and one N = 13 section through the top (in ``make signoff``). The backdoor model finds the counter banks by instance
  name, so a renamed bank fails the bench rather than passing it.
- The functional round's patch is found by simulating both netlists over random values (``runs/mask_eco.rst``). Twice,
  while the script was written, a net matched only on the patterns and failed on fresh ones. The script now checks its
  result on three fresh pattern sets, and sign-off's equiv check proves it.
- The patched bench covers the commit that meets the first slot-0 pop after a reset by a sweep of the commit time, not
  by an offset that the ports can show. It does not model a commit that meets a last orbit's start or the end of a link
  reset, and it runs no N = 15 section to its last orbit (the load's issue rule is checked three orbits into one).
- The mutant survivors of the patched draw are 11, 90, 96, 100 and 103, the same mutants that ``runs/mutants.rst``
  explains under earlier numbers (11, 90, 95, 98 and 101).
- The SRAMs are black boxes to DRC and LVS. The density rules fail on the block alone, so the chip must fill over it
  (``doc/integration.rst``, Metal fill and density). The IR drop is static, at the typical corner, on one workload.
- The kit's TM2.bR rule, as KLayout runs its deck, did not flag two 6 um TopMetal2 lines 4 um apart, so the project
  measures the rule with its own script. The block draws no TopMetal2 (``doc/integration.rst``, Supply).
- The clock tree stage estimates its wires with an RC taken from one routed layout of the new tree
  (``runs/clock_tree.rst``, attempt 8). It is not derived again for each build, and the routed subtree means still lie
  0.27 ns apart.
- The detailed router's track assignment does not always repeat at eight threads: one clean rebuild of release 1.0
  routed 3,207 nets differently from the others (``runs/clean_signoff_1751ace.rst``). The clean run of release 1.1 gave
  the same final DEF as the development build of its flow.
- The flow and the ECO time with the kit's standard-cell Liberty, which reads 0.1 to 0.27 ns slower on the critical
  paths than the platform's copy that sign-off reads, so the flow's own slack figures are pessimistic
  (``runs/eco_round1.rst``).
