Release 2.0: the compact derivative beside the L
=================================================

Release 2.0 is made from commit 67080c7. It adds ``lumihist_compact``, release 1.3's function on a rectangle at 70%,
shipped at 100 MHz (``build/lumihist_compact``) and 104 MHz (``build/lumihist_compact_104``) beside the L's three
databases. The clean ``make signoff`` at that commit built all eight databases and signed off all eight
configurations, the five shipped ones with the release bars, and every own check passed, the base-layer digest
included. The L and the derivative are compared in the table at the end.

The clean run
-------------

A fresh clone of commit 67080c7 with an empty build folder ran ``make signoff THREADS=8 SIGNOFF_JOBS=3
SIGNOFF_PARALLEL=4`` under ``env -i`` with an empty HOME. A second make in the same clone, started a minute earlier,
built the derivative (``make compact-gds compact-104 build/lumihist_compact/layout.png THREADS=8``), so that the two
flows ran side by side and ``make signoff`` found the compact targets made. The whole run took 11,151 s (3 h 6 min):
66 minutes to build the eight databases and their checks' inputs, then 120 minutes of sign-off, four runs at a time
with the own checks beside them. It exited 0.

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
     - 9.98 GiB
     - 4,300 s
   * - lumihist_mask_eco
     - (none)
     - SIGNOFF PASS, 31 passed
     - 9.76 GiB
     - 4,145 s
   * - lumihist_compact, drc alone
     - ``--only drc --out build/signoff/lumihist_compact_drc``
     - PASS drc 3 of 3, 1,540 s (SIGNOFF PARTIAL, as for any ``--only`` run)
     - 5.93 GiB
     - 1,543 s
   * - lumihist
     - (none)
     - SIGNOFF PASS, 30 passed
     - 10.30 GiB
     - 3,221 s
   * - lumihist_metal_eco
     - ``--release``
     - SIGNOFF PASS, 31 passed
     - 8.28 GiB
     - 3,153 s
   * - lumihist_eco
     - ``--release``
     - SIGNOFF PASS, 31 passed
     - 8.61 GiB
     - 2,864 s
   * - lumihist_110
     - ``--release``
     - SIGNOFF PASS, 31 passed
     - 8.16 GiB
     - 2,710 s
   * - lumihist_compact
     - ``--release``
     - SIGNOFF PASS, 30 passed
     - 5.69 GiB
     - 2,531 s
   * - lumihist_compact_104
     - ``--release``
     - SIGNOFF PASS, 30 passed
     - 6.44 GiB
     - 2,482 s

The verdict lines of the five shipped configurations::

   SIGNOFF PASS lumihist_metal_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lumihist_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lumihist_110: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lumihist_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lumihist_compact_104: 30 passed; not applicable: frozen, rebuilt, levels, faults

The highest peak was 10.30 GiB. The four highest peaks and the own checks' largest step (the base-layer digest,
3.75 GiB) add to 42.1 GiB of the machine's 47, and no run was killed. The own checks (62 make targets, 229 PASS lines, no ``FAILED`` line; each self-test's FAIL lines are the
ones it must give) finished after 78 minutes of sign-off. Among them::

   PASS base-layers all 14 base layers of build/lumihist_spare/final.gds as in tests/cases/base_layers_release_1_4.txt
   FIGURE run_time 386.8 s
   PASS hold-cells 536 of at most 753 in final.odb
   PASS spare-reach every one of 30457 logic cells within 250 um of a complete cluster

The rebuilt databases were compared with earlier builds byte for byte. The final ODB and DEF of the L's base,
functional round, spare, metal, 104 MHz and 110 MHz databases equal release 1.4's. The compact's synthesized netlist,
spare, tree, balanced, routed, hold and final databases, final DEF and final netlist equal those of the development
build at commit edd9cfd, on which the figures of the run records *Compact derivative: clock tree, routing and
closure* were taken. The sign-off figures of the five shipped configurations that the README quotes (setup and hold
per mode and corner, power and its clock part, IR drop, port-register skew, coverage and mutant scores) were read from
the run's reports and are the same as those of release 1.4's run for the L and of the development build's runs for
the derivative.

One mutant result differs. In the lumihist_compact_104 run sign-off set mutant 90 aside by its rule and drew
mutant 110 in its place, and 110 survived::

   survivor 110 (control): .../rtl/bank_updater.sv:174: u_update_01.update_valid stuck at 1 as the condition of
        'if (update_valid) begin', in the logic of u_update_01.wr_q

The score stays 16 of 20 control mutants. With the mutant, the field-update register loads a word in every cycle, not
only with an update. The bench does not tell the two apart, and whether they can differ at all (a forward that reads
``wr_q`` one idle cycle after its write) was not decided. The testbench is locked, so no test was added, and the
survivor is listed with the others.

An earlier clean run
--------------------

A clean clone at commit 51b0b98 had rebuilt the L's databases equal to release 1.4's, once the scan stage freed its
tie nets in release 1.4's order (run record *Repeatability of the L's route stage, and the scan stage's object
order*), and its spare GDS passed the base-layer digest in 456 s. It was stopped at the spare database, because the
derivative's hold cells were then over the limit, and the derivative was closed after it.

The compact derivative on the development build
-----------------------------------------------

The derivative's five layouts are in the run records *Compact derivative: floorplan and placement on the rectangle*
and *Compact derivative: clock tree, routing and closure*. The fifth, built by ``make compact-gds compact-104`` at commit
edd9cfd (THREADS=8, empty HOME, empty build folder), was signed off in a checkout of that commit beside the machine's
locked limits, with five runs side by side at three jobs each: a ``--record`` run of each configuration, which wrote
the rows of ``runs/signoff.csv``, then the ``--release`` run of each, and the drc check alone without ``--release``,
which includes the kit's extra rules on a block of this size (F29)::

   PASS  drc          3 of 3 items passed, 1636 s

Its own checks (``make check-clocks-compact check-clocks-compact-104 check-scan-compact check-xprop-compact
check-cells-compact check-tm2-compact check-hold-cells-compact check-spare-reach-compact compact-timing compact-views``)
all passed on that build. The two abstracts have identical pins, SIZE and OVERLAP outline, and the functional SDC
views carry core_clk at 10.0 ns and 9.615 ns (F27).

CI's placement step was seen to fail once (F28): on a copy of the placed database with the supply pins of
``spare_west00_nand2a`` disconnected, ``signoff run signoff/lumihist_compact.toml --only placement,macros,grid`` gave::

   FAIL  grid         6 of 7 items passed, 19 s
        fail pins: 2 supply pins are on no net of their kind (global_connect ties cells that were added late):
        spare_west00_nand2a/VDD, spare_west00_nand2a/VSS

and on the placed database itself ``PASS grid 7 of 7``.

Sign-off of the development build
---------------------------------

With the rows in place, a second ``--release`` run of each configuration on the same build passed::

   SIGNOFF PASS lumihist_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lumihist_compact_104: 30 passed; not applicable: frozen, rebuilt, levels, faults


The first two ``--release`` runs, started beside the ``--record`` runs, finished first and found no rows in
``runs/signoff.csv``::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lumihist_compact: run once with --record, and commit it
   SIGNOFF FAIL lumihist_compact (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every other check passed in both, with these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - lumihist_compact (10 ns)
     - lumihist_compact_104 (9.615 ns)
   * - setup, func, slow / fast; shift, slow (ns)
     - +0.655 / +2.872; +2.374
     - +0.483 / +2.699; +2.374
   * - hold, slow / fast (ns)
     - +0.202 / +0.074
     - +0.202 / +0.074
   * - power on the workload, leakage, clock (mW)
     - 33.27, 0.0134, 6.94
     - 33.61, 0.0134, 7.20
   * - static IR drop
     - 0.029% (0.35 mV)
     - 0.031% (0.37 mV)
   * - registers at ports, off the mean clock arrival
     - 0.192 ns
     - 0.192 ns
   * - crossings lost, cycles per crossing
     - 0, 2.0
     - 0, 2.0 at 9.615 ns
   * - lines, branches, mutants, control mutants
     - 99.8%, 99.7%, 29 of 30, 16 of 20
     - the same
   * - placed cells, wire length, vias
     - 32,760, 1,743,002 um, 214,641
     - the same layout

The peak memory of the process tree of each run and its wall time, five runs side by side at three jobs each
(``scripts/tree_memory.py``):

.. list-table::
   :header-rows: 1

   * - run
     - peak memory
     - wall time
   * - lumihist_compact, ``--release``
     - 7.36 GiB
     - 3,027 s
   * - lumihist_compact_104, ``--release``
     - 6.74 GiB
     - 2,818 s
   * - lumihist_compact, ``--only drc`` (extra rules)
     - 6.16 GiB
     - 1,638 s
   * - lumihist_compact, ``--record``
     - 8.88 GiB
     - 3,441 s
   * - lumihist_compact_104, ``--record``
     - 7.83 GiB
     - 3,629 s

The two ``--record`` runs each ended in ``SIGNOFF PASS`` with 29 checks passed (the record itself not applicable,
since they wrote it), and their rows are committed. On the first layout, three runs side by side at three jobs gave
5.91, 7.11 and 6.23 GiB. The highest peak, 8.88 GiB, came with seven runs on the machine. At up to 9 GiB a run,
``make signoff`` runs four at a time (``SIGNOFF_PARALLEL``), about 40 GiB with the own checks' largest step (the
base-layer digest, 3.75 GiB), on a machine of 47 GiB.

Compact against the L
---------------------

The L's figures are those of its 104 MHz database of release 1.4, whose layout the rebuild repeats. Slack is at
9.615 ns, read by ``eco/grade_read.tcl`` on both finished databases with the parasitics before the SDC, one session a
mode and corner.

.. list-table::
   :header-rows: 1

   * - quantity
     - lumihist_compact_104
     - L, 104 MHz (lumihist_eco)
   * - die
     - 2076.48 x 1769.04 um, 3,673,376 um2
     - 2611.68 x 2177.28 um box less the notch, 4,929,355 um2 (box 5,686,359)
   * - core
     - 3,591,075 um2
     - 4,826,685 um2
   * - utilization at floorplan, placed
     - 70.0%, 71.9%
     - 52.0%, 53.3%
   * - routed wire length, vias
     - 1,743,002 um, 214,641
     - 1,784,222 um, 214,403
   * - global route overflow after the tree
     - 0
     - 0
   * - setup, func, slow / fast, by the platform's Liberty 0.1.3 (sign-off)
     - +0.483 / +2.699 ns
     - +0.412 / +2.626 ns
   * - setup by the kit's Liberty 0.1.4 (the flow)
     - +0.261 / +2.637 ns
     - +0.317 / +2.566 ns
   * - hold, slow / fast, by 0.1.3; by 0.1.4
     - +0.202 / +0.074; +0.160 / +0.048 ns
     - +0.219 / +0.042; +0.171 / +0.013 ns
   * - TNS, setup and hold, both Liberty revisions, both modes and corners
     - 0
     - 0
   * - power on the workload, leakage, clock
     - 33.61, 0.0134, 7.20 mW
     - 33.21, 0.0134, 6.76 mW
   * - static IR drop, worst rail
     - 0.031% (0.37 mV)
     - 0.027% (0.33 mV)
   * - hold cells
     - 536
     - 676
   * - core_clk register spread, insertion delay (slow corner)
     - 0.442 ns, 2.286 ns
     - 0.431 ns, 2.000 ns
   * - route stage time (THREADS=8)
     - 1,102 s
     - 871 s
   * - placed standard cells
     - 32,760
     - 32,837
   * - spare cells
     - 416 in 32 clusters with 128 tie cells, all free, worst reach 242.3 um
     - 429 in 33 clusters, 412 free (17 used by REVISION), worst reach 666.8 um on free ones

The derivative takes 25.5% less die for 0.4 mW more power (about 0.3 ns more clock insertion, and the padding and SRAM
tap buffers of the balancing stage), and has 0.07 ns more setup slack by sign-off's Liberty, 0.06 ns less by the kit's.

Open
----

- The compact rows of ``runs/signoff.csv`` come from the ``--record`` runs on the development build at edd9cfd, whose
  databases the clean run repeats byte for byte.
- Mutant 110 (``wr_q`` of ``u_update_01`` loaded without an update) survived in the lumihist_compact_104 run, beside
  the survivors 11, 96, 100 and 103 of every shipped run and 90 of the other four. No test was added, since the
  testbench is locked.
- The compact derivative has no metal revision yet, and its spares are all free.
- The L's open items of release 1.4 stand (*Releases 1.0 to 1.4*, Open items and limits of the checks): the 110 MHz
  grade misses 9.091 ns by 0.013 ns by the kit's Liberty 0.1.4, seventeen spare flops sit up to 519 um from their
  gates, the SRAMs are black boxes to DRC and LVS, and the IR drop is static on one workload.
