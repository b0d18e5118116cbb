Release 1.2: the mask at section starts, clean make signoff of three databases
==============================================================================

Release 1.2 is made from commit e029b87. Its function change, a mask that takes effect only at a section start, is a
patch (``eco/mask.patch``) that make applies to a copy of the sources, and a functional ECO round on the routed base
database of release 1.1 (``mask_eco.rst``). The 104 MHz database is made from the 100 MHz one by the timing round. The
base itself, rebuilt from the frozen RTL, no longer ships.

``make signoff`` ran once at that commit, uninterrupted, in a fresh clone with an empty build folder and an empty HOME,
with ``THREADS=8`` and ``SIGNOFF_JOBS=4``. It rebuilt the base from synthesis to GDS, built and synthesized the patched
copy, ran the functional round on the base and timing round 1 on its result, signed off the three databases side by
side, and ran the project's own checks on each together with the views. It took 84 minutes and exited 0.

Stage times in seconds:

.. list-table::
   :header-rows: 1

   * - synth
     - place
     - scan
     - cts
     - route
     - hold
     - finish, GDS
     - patched synthesis
     - patch script
     - functional round
     - timing round 1
     - ECO GDS, two
   * - 28
     - 71
     - 11
     - 179
     - 633
     - 154
     - 12, 6
     - 27
     - 224
     - 280
     - 215
     - 6, 6

The layouts are those of the development build. The final DEFs of the base, the functional round and the timing round
equal the development build's byte for byte, and so does the patch script, so the figures of ``mask_eco.rst`` and of
``runs/signoff.csv`` are those of this run as well.

The three sign-off runs ended::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lumihist: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lumihist_mask_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lumihist_eco: 31 passed; not applicable: rebuilt, levels, faults

and every own check passed on the three databases: the clock report with clock-path slew at every corner and mode
(``report_clocks: all passed`` six times each), the scan shift simulation of all ten chains (3,337 flops on the base,
3,336 on both release 1.2 databases, along the functional round's chain report), the four-state simulation (the base on
its RTL, both release 1.2 databases on the patched RTL), the placed cell counts (32,257, 32,276 and 32,276), the hold-cell
count of the base (675 of at most 753) and its self-test, the TopMetal2 spacing on the three GDS files (no TopMetal2
shape) and its self-test, the functional round's cell counts (40 added, 21 removed, 0 resized, 0 moved, each at most
322) and their self-test, the cell total of every round from the base (61 of at most 1,290), the log converter over the
operating range, the N = 13 section through the top, and the views with their comparison.

Abstracts
---------

``make views`` compared each release 1.2 abstract with the base's of the same run::

   compare_views lef: build/lumihist/views/lumihist.lef against build/lumihist_eco/views/lumihist.lef
   PASS lef: identical pins (names, directions, uses, layers, shapes), SIZE and OVERLAP outline
   compare_views lef: build/lumihist/views/lumihist.lef against build/lumihist_mask/views/lumihist.lef
   PASS lef: identical pins (names, directions, uses, layers, shapes), SIZE and OVERLAP outline

The same comparison against the abstracts of release 1.1's own clean run (both of its databases) passed for both
release 1.2 abstracts too. Only the obstructions differ (11,348 rectangles against 11,352), since the functional round
changed cells. Each database's Liberty agreed with its own static timing within tolerance at every corner.

The timing round
----------------

Timing round 1 (``eco/round1.tcl``, unchanged) now starts from the functional round's database. Its worst paths at
9.615 ns run from ``res_ready`` into ``res_data``, at +0.19 ns in the flow's own timing with the kit's Liberty, the same
paths as in release 1.1, and no path is short of the round's setup margin of 0.08 ns. The hold paths that release 1.1's
round mended were already mended by the functional round, so the round changed no cell and routed no net again. Sign-off
of the 104 MHz database found the same setup as release 1.1's, +0.433 ns at the slow corner.

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures come from its clean run (``release_1_1.rst``), release 1.2's from this one.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - 100 MHz 1.1
     - 100 MHz 1.2
     - 104 MHz 1.1
     - 104 MHz 1.2
   * - setup, func, slow / fast (ns)
     - +0.606 / +2.805
     - +0.606 / +2.805
     - +0.433 / +2.632
     - +0.433 / +2.633
   * - hold, func, slow / fast (ns)
     - +0.213 / +0.040
     - +0.213 / +0.040
     - +0.213 / +0.040
     - +0.213 / +0.040
   * - TNS, setup and hold, every mode and corner (ns)
     - 0
     - 0
     - 0
     - 0
   * - cells touched by round: added, removed, resized, moved
     - the base
     - functional round: 40, 21, 0, 0
     - timing round: 10, 0, 0, 0
     - functional round as at 100 MHz, then timing round: 0, 0, 0, 0
   * - nets routed again by round (sign-off's count)
     - -
     - 125
     - 23
     - 125, then 0
   * - placed standard cells
     - 32,257
     - 32,276
     - 32,267
     - 32,276
   * - power on the workload, of which the clock (mW)
     - 32.51, 6.50
     - 32.75, 6.50
     - 33.07, 6.74
     - 33.06, 6.74
   * - static IR drop (%)
     - 0.026
     - 0.026
     - 0.027
     - 0.027
   * - mutants, all and control
     - 26 of 30, 15 of 20
     - 29 of 30, 16 of 20
     - the same RTL
     - the same RTL

Release bars
------------

Then ``signoff run signoff/lumihist_mask_eco.toml --release -j 7`` and ``signoff run signoff/lumihist_eco.toml --release
-j 7`` ran side by side on the same build, with an empty HOME, in 23 minutes, and ended::

   SIGNOFF PASS lumihist_mask_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lumihist_eco: 31 passed; not applicable: rebuilt, levels, faults

As in the earlier releases, the release's drc check leaves out the kit's extra rules at over 10,000 cells (its note:
"the kit's extra rules were not run: this is a release of over 10,000 cells"), which the ``make signoff`` runs above
did run and pass.

What was not checked
--------------------

The release 1.1 base is rebuilt and signed off here, but it no longer ships, so ``--release`` was not run on it. The
patched bench's own weaknesses are listed in the README. The functional round's patch rests on sign-off's equivalence
proof and on random simulation, not on a second, independent proof.

