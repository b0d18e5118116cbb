Release 1.4: the 110 MHz grade, clean make signoff of six databases
====================================================================

Release 1.4 is made from commit 1805fae. It adds the 110 MHz database (``build/lumihist_110``), signed off with
core_clk at 9.091 ns, beside the 100 MHz and 104 MHz databases, with the function of release 1.3. The reading at
9.091 ns (``grade_110.rst``) found nothing short by the Liberty that sign-off reads, so the grade is the metal database
signed off at its own period, and the three shipped databases are one layout.

The clean run
-------------

A fresh clone with an empty build folder and an empty HOME, ``THREADS=8`` and ``SIGNOFF_JOBS=3``, ran ``make signoff``
in five steps, each after a fix that the step before had shown:

1. At commit 2c39675: base, functional round, spare round, then the metal round stopped on one antenna violation
   (``ack_level``, cumulative ratio 201.59 against 200 on a spare gate's input). ``.ci/run`` ran beside it.
2. At commit 6e66952 (a second routing pass without Metal5 for a net that breaks the ratio): the metal round, the
   104 MHz check and the grade check passed, and make stopped on the grade's design file (a line continuation inside
   a quoted jq program).
3. At commit 3c48ce3: the six sign-off runs started. The 104 MHz and 110 MHz runs failed electrical on the REVISION
   select net (slew 2.527 ns against 2.507 ns at seven pins, from ``spare_southwest05_nor3``), and so would the metal
   run, which was stopped with the others once the cause was clear.
4. At commit 7cc1d99 (a spare buffer drives the select): the metal round stopped on one antenna violation
   (``revision_term_2``, Metal4 ratio 315 over about 400 um between clusters), which the pass without Metal5 did not
   mend.
5. At commit 1805fae (each antenna pass also cuts the net with a spare buffer): ``make signoff`` ran the metal round and
   everything after it (metal round 664 s, 104 MHz check 19 and 17 s, grade check 133 s), and the six sign-off runs
   beside the own checks. The sign-off run of the 104 MHz database was killed by the kernel for want of memory
   (``Out of memory: Killed process 3450 (python3)``, anon-rss 4.9 GB) 38 minutes in, while a sign-off run of the grade
   on the development build and ``.ci/run`` were going beside the six. It was run again alone on the same build, with
   ``--release``, once the others had ended.

The base, the functional round and the spare round were built once, in step 1, and make did not run them again,
since nothing that they read changed. The rebuilt base holds 32,258 cells and 676 hold cells (release 1.3: 32,257 and
675), because the route stage's repair added one hold buffer that release 1.3's functional round had added instead
(39 cells there now, 40 in release 1.3). From the functional round on, the cell counts equal release 1.3's.

Why the rebuild differs from release 1.3
----------------------------------------

The base of step 1 is not release 1.3's byte for byte. Its placed and tree databases are (their DEFs are equal), but
the route stage's hold repair on global routes named its buffers in another order (``hold13002`` where release 1.3
has ``hold13003``, at the same places, with the same counts in the log), and the detailed router then took other
tracks. The functional round on that base added 39 cells instead of 40. Everything after the route stage is
therefore a new layout of the same netlist, and the metal round met two antenna cases and a slew case that release
1.3's layout did not show. We did not find which part of the repair orders its buffers by run, and ``.ci/run`` was
running on the same machine during the route stage.

The base layers did not move. ``scripts/gds_layers.py`` on the spare GDS of release 1.3's clean run against this
run's found only metal and via layers different::

   FIGURE layers_differing 9
   PASS gds-layers only metal and via layers differ: Metal1.drawing 8/0, Metal2.drawing 10/0, Via1.drawing 19/0,
   Via2.drawing 29/0, Metal3.drawing 30/0, Via3.drawing 49/0, Metal4.drawing 50/0, Via4.drawing 66/0, Metal5.drawing 67/0

so the three databases of release 1.4 are metal revisions of release 1.3's spare database as well as of their own.

The metal round of release 1.4
------------------------------

On this layout REVISION takes 17 spares: the 15 of release 1.3's decode, ``spare_southwest05_buf`` driving the select
on its six mux pins, and ``spare_southwest00_buf`` cutting ``revision_term_2`` on its way to
``spare_southwest05_nand3``. The round added, removed, resized and moved no cell, and routed 51 nets again by its own
count.

============  ====================================  ===============================================
step          metal round                           result
============  ====================================  ===============================================
1             release 1.3's round                   ``ack_level`` ratio 201.59 (Metal4 piece on
                                                    ``spare_southwest05_nor2b/A``), round stopped
2             one more pass with no Metal5          0 antenna violations; sign-off later failed the
              capacity for a breaking net           slew of the select (2.527 ns at seven pins)
4             spare buffer on the select            ``revision_term_2`` ratio 315 on Metal4, two
                                                    passes without Metal5 left it
5             each pass also cuts the net with a    one pass with ``spare_southwest00_buf``:
              spare buffer                          0 antenna violations
============  ====================================  ===============================================

The grade at 9.091 ns
---------------------

``make grade`` on this run's metal database::

   signoff Liberty (decides)
     func   slow     +0.178   +0.000   +0.219   +0.000
     func   fast     +2.392   +0.000   +0.042   +0.000
     shift  slow     +1.480   +0.000   +0.219   +0.000
     shift  fast     +5.639   +0.000   +0.042   +0.000
   kit Liberty (record)
     func   slow     -0.013   -0.013   +0.171   +0.000
     func   fast     +2.331   +0.000   +0.013   +0.000
   PASS grade-check nothing short at 9.091 ns by the deciding Liberty

The binding paths are those of the reading on release 1.3's layout: ``res_ready`` to ``res_data[59]`` (+0.178 ns) and
the first afterglow cycle, ``mu_slot[10]`` to ``u_afterglow_0.sum_row_q[12]`` (+0.275 ns, and -0.013 ns by the kit's
Liberty).

Sign-off and own checks
-----------------------

::

   SIGNOFF PASS lumihist: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lumihist_metal_eco: 31 passed; not applicable: rebuilt, levels, faults      (--release)
   SIGNOFF PASS lumihist_110: 31 passed; not applicable: rebuilt, levels, faults            (--release)
   SIGNOFF PASS lumihist_mask_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lumihist_spare_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lumihist_eco: 31 passed; not applicable: rebuilt, levels, faults            (--release, run again alone)

each with ``PASS record 17 of 17 items``. ``make signoff`` took 102 minutes in step 5 and exited 2, because the
killed run of the 104 MHz database counted as failed. Its run again alone (``signoff run signoff/lumihist_eco.toml
--release`` on the same build) took 53 minutes. The functional round's and the spare database's runs, without
``--release``, ran the kit's extra DRC rules and passed them (``PASS drc 3 of 3``, 5,250 s and 5,145 s).

Every own check passed on the six databases (``own_checks.log``, no ``FAILED`` line, the self-tests each failing on
their bad input as they must): the clock report (``report_clocks: all passed`` 36 times, the grade's six at 9.091 ns),
the scan shift simulation of all ten chains on every netlist (33 spare flops off the chains on the spare, metal,
104 MHz and 110 MHz netlists), the four-state simulation, the placed cell counts (32,258, 32,276 and 32,837 four
times), the hold-cell count of the base (676 of at most 753), the TopMetal2 spacing on every GDS, the functional
round's cells (39 added, 21 removed), the cells of every round from the base (621 of at most 1,290 on both the
104 MHz and the 110 MHz database), the spare reach on the spare database (33 complete clusters, worst 245.1 um) and its
self-tests (southwest06 dropped, and its inverter used, each leaving the same 1,828 cells beyond reach), the recorded
reach on the metal database and the grade (29 complete clusters, 412 of 429 spares free, worst 666.8 um), the layer
comparisons of the three shipped GDS files with the spare database's (only Metal1 to Metal5 and Via1 to Via4 differ)
and their self-test, the operating-range tests and the views with their comparison. The grade's abstract matched the
100 MHz database's, and all three against release 1.3's own abstracts (``compare_views lef``, release 1.3's clean
build against this one) gave::

   PASS lef: identical pins (names, directions, uses, layers, shapes), SIZE and OVERLAP outline

Three shipped databases
-----------------------

.. list-table::
   :header-rows: 1

   * - Release 1.4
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
   * - Cells and nets by round
     - functional 39 added, 21 removed; spare 561 added; metal 0 cells, 54 nets
     - as at 100 MHz; timing 0 cells, 0 nets
     - as at 100 MHz; grade 0 cells, 0 nets
   * - Spare cells used, free
     - 17, 412 of 429
     - the same
     - the same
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

Sign-off of the grade on release 1.3's own layout (the development build, whose metal DEF equals release 1.3's clean
run) also passed with the release bars: ``SIGNOFF PASS lumihist_110: 31 passed``, setup +0.173 / +2.390 ns, hold
+0.219 / +0.042 ns, 34.09 mW (clock 7.13 mW), IR drop 0.028%.

Not checked
-----------

- The kit's extra DRC rules, which ``--release`` leaves out on a block of over 10,000 cells, were not run in the
  shipped databases' own runs. The spare database's run, without ``--release``, ran them on the base layers that the
  three share, and a ``--only drc`` run of the 110 MHz configuration without ``--release`` on this build's shipped GDS
  (the three shipped GDS files are the same bytes) then ran the main and the extra rules and passed (``PASS drc 3 of 3
  items passed, 2192 s``).
- The rebuild does not repeat release 1.3's routes (see above), so make at this commit does not give release 1.3's
  metal layers back. Release 1.3's databases remain those of its own clean run.
- By the kit's newer Liberty (revision 0.1.4) the grade's first afterglow cycle misses 9.091 ns by 0.013 ns at the slow
  corner on this layout (0.028 ns on release 1.3's). Sign-off reads revision 0.1.3.
