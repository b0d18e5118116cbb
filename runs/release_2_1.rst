Release 2.1: the compact part at 110 MHz
========================================

Release 2.1 is made from commit 7fc486a. It adds ``build/lumihist_compact_110``, the compact part at 110 MHz, made by
one timing round on the finished compact layout (run record *Compact derivative at 110 MHz: reading and timing round
1*). The round resized three cells, and the flow then met 9.091 ns in both modes at both corners by both Liberty
revisions. The clean ``make signoff`` at that commit built all nine databases and signed off all nine configurations,
the six shipped ones with the release bars, with both extra-rule DRC runs, and every own check passed, the base-layer
digest included.

The clean run
-------------

A fresh clone of commit 7fc486a with an empty build folder ran ``make signoff THREADS=8 SIGNOFF_JOBS=3
SIGNOFF_PARALLEL=4`` under ``env -i`` with an empty HOME. A second make in the same clone, started a minute earlier,
built the derivative (``make compact-gds compact-104 compact-110 build/lumihist_compact/layout.png
build/lumihist_compact_110/layout.png THREADS=8``), so that the two flows ran side by side and ``make signoff`` found
the compact targets made. The whole run took 7,863 s (2 h 11 min): 41 minutes to build the nine databases and their
checks' inputs, then 90 minutes of sign-off, four runs at a time with the own checks beside them. Both makes exited 0.

.. list-table::
   :header-rows: 1

   * - configuration
     - options
     - verdict
     - peak memory
     - wall time
   * - lumihist_spare_eco
     - (none)
     - SIGNOFF PASS, 31 passed
     - 10.86 GiB
     - 2,436 s
   * - lumihist_mask_eco
     - (none)
     - SIGNOFF PASS, 31 passed
     - 10.46 GiB
     - 2,547 s
   * - lumihist
     - (none)
     - SIGNOFF PASS, 30 passed
     - 9.37 GiB
     - 2,063 s
   * - lumihist_metal_eco
     - ``--release``
     - SIGNOFF PASS, 31 passed
     - 8.34 GiB
     - 1,800 s
   * - lumihist_eco
     - ``--release``
     - SIGNOFF PASS, 31 passed
     - 7.83 GiB
     - 1,867 s
   * - lumihist_110
     - ``--release``
     - SIGNOFF PASS, 31 passed
     - 7.78 GiB
     - 1,891 s
   * - lumihist_compact
     - ``--release``
     - SIGNOFF PASS, 30 passed
     - 5.80 GiB
     - 1,667 s
   * - lumihist_compact_110
     - ``--release``
     - SIGNOFF PASS, 31 passed
     - 6.57 GiB
     - 1,791 s
   * - lumihist_compact_104
     - ``--release``
     - SIGNOFF PASS, 30 passed
     - 6.28 GiB
     - 1,722 s
   * - lumihist_compact, drc alone
     - ``--only drc --out build/signoff/lumihist_compact_drc``
     - PASS drc 3 of 3, 1,019 s (SIGNOFF PARTIAL, as for any ``--only`` run)
     - 5.97 GiB
     - 1,022 s
   * - lumihist_compact_110, drc alone
     - ``--only drc --out build/signoff/lumihist_compact_110_drc``
     - PASS drc 3 of 3, 1,014 s (SIGNOFF PARTIAL)
     - 6.19 GiB
     - 1,015 s

The verdict lines of the six shipped configurations::

   SIGNOFF PASS lumihist_metal_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lumihist_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lumihist_110: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lumihist_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lumihist_compact_104: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lumihist_compact_110: 31 passed; not applicable: rebuilt, levels, faults

The 110 MHz configuration has one check more than the other two compact ones, its [frozen] table, and its goals
passed with ``cells_touched`` 6 against 1,310 and a core period of 9.091 ns. Its record check compared the run's
figures with the rows that the development build's ``--record`` run wrote, and passed.

The highest peak was 10.86 GiB, over release 2.0's 10.30 GiB. The peaks of the four runs that start together add to
39.0 GiB, and 42.8 GiB with the own checks' largest step (the base-layer digest, 3.75 GiB in release 2.0's run), of
the machine's 47. No run was killed. The memory used on the machine, sampled every 10 s from 43 minutes into the
sign-off to its end, peaked at 24,507 MiB. The Makefile's memory note gives these figures.

The own checks (73 make targets, 264 PASS lines, no ``FAILED`` line; each self-test's FAIL lines are the ones it must
give) finished 52 minutes into the sign-off. The eleven new ones are those of the 110 MHz database. The clock
report passed at three corners in two modes, and the abstract was compared with both other compact abstracts::

   PASS eco-cells 6 of at most 1310 cells added, removed, resized or moved (0.02% of 32760)
   eco_cells on a database with a moved SRAM failed as it must:
   FAIL eco-cells macro u_cmem_00.u_macro changed
   report_clocks: all passed
   PASS scan-shift final.v: 3336 scan flops on 10 chains
   PASS xprop final.v
   PASS placed-cells 32760 standard cells in final.odb, +9.2% from the estimate of 30000 (limit 25%)
   PASS tm2-spacing 0 TopMetal2 shapes in final.gds, none breaks TM2.bR
   PASS hold-cells 536 of at most 753 in final.odb
   PASS spare-reach every one of 30457 logic cells within 250 um of a complete cluster
   PASS lef: identical pins (names, directions, uses, layers, shapes), SIZE and OVERLAP outline
   create_clock -name core_clk -period 9.0910 [get_ports {core_clk}]

The base-layer digest passed again (all 14 layers, 271.4 s). The reading stage prints the base's two misses and
``FAIL grade-check the grade needs a round`` into the compact make's log by design, and passes as long as nothing
else fails. The round's own timing (``make compact-110-timing``) met both sets.

The rebuilt databases were compared with release 2.0's byte for byte. The final ODB, DEF and netlist of the L's six
databases and of the compact's two equal release 2.0's clean run's, and the compact's synthesized netlist and its
spare, tree, balanced, routed and hold databases do as well. The 110 MHz database's final ODB, DEF and netlist equal
those of the development build on which round 1 was signed off, its SPEF differs only in the date line, and its GDS
and the compact's differ from the earlier files in 1,236 and 1,230 bytes, while KLayout's layout comparison finds their
content identical. Every sign-off figure of the eight databases of release 2.0 (timings of the runs aside) is the same
as in release 2.0's run.

Mutants drew the same set in all six shipped runs: 29 of 30 caught overall and 16 of 20 in control logic, with 21
and 90 set aside by sign-off's rule and 11, 96, 100, 103 and 110 surviving. In release 2.0's run 110 was drawn in
the compact 104 MHz run alone, and in this one in all six.

The 110 MHz database against its start
--------------------------------------

The start is the compact's finished database timed at 9.091 ns, and the end is the shipped 110 MHz database. Flow
timing is ``eco/grade_read.tcl`` with each Liberty revision, one session a corner and mode. Sign-off figures are those
of sign-off at 9.091 ns: on the start, a run with ``--only slack,power,ir`` in its own folder on the development build
(its slack check failed by 0.0158 ns, as the reading expects), and on the end, the clean run's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - at 9.091 ns
     - compact base
     - 110 MHz database
   * - setup, func slow / fast, platform's Liberty 0.1.3 (sign-off)
     - -0.016 / +2.464 ns
     - +0.323 / +2.463 ns
   * - setup TNS, func slow, platform / kit
     - -0.016 / -0.486 ns
     - 0 / 0
   * - setup, func slow / fast, kit's Liberty 0.1.4 (flow)
     - -0.263 / +2.402 ns
     - +0.131 / +2.401 ns
   * - setup, shift slow, platform / kit
     - +2.374 / +2.286 ns
     - +2.397 / +2.309 ns
   * - hold, slow / fast, platform's Liberty
     - +0.202 / +0.074 ns
     - +0.216 / +0.073 ns
   * - hold, slow / fast, kit's Liberty
     - +0.160 / +0.048 ns
     - +0.166 / +0.048 ns
   * - cells touched (added, removed, resized, moved), at most 1,310
     - 0
     - 6 (0, 0, 3, 3)
   * - hold cells, at most 753
     - 536
     - 536
   * - core_clk register spread, slow corner, at most 0.50 ns
     - 0.442 ns
     - 0.443 ns
   * - worst clock-tree pin slew, slow corner, at most 0.6 ns
     - 0.593 ns
     - 0.593 ns
   * - SRAM clock pins ahead of the register mean, slow corner (0.3 to 0.8 ns)
     - 0.678 to 0.791 ns
     - 0.678 to 0.791 ns
   * - spare reach over free spares, at most 250 um
     - 242.3 um
     - 242.3 um
   * - power on the workload at 9.091 ns, of which the clock
     - 34.51 mW, 7.58 mW
     - 34.51 mW, 7.58 mW
   * - static IR drop
     - 0.032% (0.38 mV)
     - 0.032% (0.38 mV)
   * - route time
     - 1,092 s for the whole route stage, 366 s for the closing round
     - 264 s for the round, of which 102 s pin access and 89 s detailed routing of the 10 changed nets

The tree and its limits did not move, since the round kept every cell on a clock net. The typical and fast corners read
the same on both databases as well (tree pins 0.527 and 0.488 ns at worst).

Open
----

- By the kit's Liberty 0.1.4 the L's 110 MHz grade still misses 9.091 ns by 0.013 ns on its first afterglow cycle.
  Sign-off reads 0.1.3. The compact part at 110 MHz meets 9.091 ns by both.
- Mutants 11, 96, 100, 103 and 110 survive in every shipped run (run record *Mutants run*). Mutant 110 is the
  mutation of the base draw's survivor 108 on the same line of the bank updater, so its reason stands, but it was not
  applied by hand to the patched copy. The testbench is locked, so no test was added, and they stand as listed
  misses.
- The 110 MHz part has base masks of its own, so a metal revision of the compact must be drawn twice, once on the
  base layers of the 100 and 104 MHz database and once on the 110 MHz database's. Neither has been made.
- ``nets_rerouted`` in sign-off reads 16 where the round counted 10 nets routed again, and the difference was not
  traced.
- The SRAM window of 0.3 to 0.8 ns is held at the slow corner, where it binds. At the fast corner the taps sit 0.207
  to 0.335 ns ahead on all three compact databases.
- Carried over from release 2.0: 17 spare flops of the L sit up to 519 um from their gates, the SRAMs are black boxes
  to DRC and LVS, the IR drop is static on one workload, and the base-layer digest depends on KLayout 0.30's printing.
