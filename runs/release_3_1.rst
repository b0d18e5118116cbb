Release 3.1: antenna diodes beside the SRAM inputs
==================================================

Release 3.0's GDS of the L broke the kit's antenna rule on two address inputs of ``u_cmem_01``, read with a stricter
copy of the kit's antenna deck in which a diode or a driver protects a gate only from the layer that joins it:

.. list-table::
   :header-rows: 1

   * - pin (net)
     - cumulative ratio after Metal2
     - limit
   * - ``u_cmem_01.u_macro/A_ADDR[7]`` (``net7260``)
     - 228
     - 200
   * - ``u_cmem_01.u_macro/A_ADDR[6]`` (``net7258``)
     - 220
     - 200

The same two nets broke it in the GDS of the base, of the 100 MHz database and of the 110 MHz database. The router's
check_antennas passed on all of them, and so did sign-off's antenna check.

Cause
-----

The SRAM's LEF gives each input its gate area (0.20085 um2) and the macro's own metal to it (for ``A_ADDR[7]`` 12.42 um2
of Metal2, a ratio of 62.7), but OpenROAD's check counts the gate area alone, so the macro's share of the ratio, up to
about 40% of the limit, is not seen. The address routes came down to the pins on Metal2 over a long run and met their
drivers only on Metal3, so while Metal2 is etched the gate carries the macro's wiring and that whole run. The kit's own
deck passes such a gate, because it counts a diffusion anywhere on the finished net.

Fix
---

``flow/sram_diodes.tcl`` puts an ``sg13g2_antennanp`` beside every SRAM input that a logic cell drives, 78 a macro and
624 in all, before the first global route. Each takes the site in the first row outside the halo that puts its input
under the pin, so that a straight Metal2 wire joins the two, and the routing stage holds it there (FIRM) while the cells
on that site move aside (at most 24.4 um on the L's tree database). The tied inputs keep their own tie cell beside the
pin. Each diode is tagged with its pin, and when the routing repair, the hold repair or a round buffers the pin, the
diode is moved to the pin's new net.

A first form placed a new diode for every pin whose net had none within 30 um. On the L the hold repair buffered 13
data inputs of ``u_rmem_10`` (``A_DIN[50]`` to ``[63]``), whose pin row was full, so their new diodes landed 30 to 47 um
away, and the spare round and the timing round each added 13 more for the same pins. With the tag, those rounds add
none (``0 diodes placed beside SRAM inputs, 0 moved to the pin's new net`` in both logs). On the compact the diodes
moved with their pins 6 times in the routing repair, 8 in the leaf balancing, 5 in the hold repair and 2 in the
closing round.

The compact's routing stage stopped at its first parasitics estimate after the diodes went in::

    [ERROR EST-0104] inconsistent parasitics state

since it estimates the placement's parasitics before reading the SDC. ``flow/compact/stage.tcl`` now estimates them
again after the diodes.

``make check-antenna`` runs the stricter deck (``scripts/antenna_strict.py``, about 8 minutes and 1.9 GB a GDS) on the
five distinct GDS files that the configurations read. Its self-test builds a gate of 1 um2 under a Metal2 plate of
300 um2 and must fail it without a diode and with a diode that only Metal3 joins, and pass it with the diode joined on
Metal2. The kit's own deck passes the second case.

First sign-off
--------------

The first sign-off of the new layouts (``make signoff`` at commit 3be34d9, in the development tree) gave:

- ``make check-antenna``: no marker on any of the five GDS files, and the self-test failed and passed as it must.
- every own check passed, with 33,129 placed cells on the base (624 of them the new diodes) and 571 hold cells.
- the L's two and the compact's extra-rule DRC runs passed.
- every configuration failed ``record``, since the counts moved: ``excepted_endpoints`` 14,908 against 14,894 on the
  base and 14,958 against 14,944 on the other L databases, and 14,952 against 14,938 on the compact, because of the
  diodes; ``cells_touched`` 8 against 9 in the L's timing round, and 1 against 0 in the compact's 110 MHz round, which
  now adds one hold buffer.
- the four L configurations failed ``electrical``::

      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst res_data[34]$_DFFE_PN0P_/Q 301.7 fF (at most 300)

  That output register drives, beside a scan input and a gate, a ``buf_8`` 478 um away, and the repair on the global
  routes, with its 45% margin, had read the net under the limit. A first mend ran ``repair_design`` in the hold stage
  on the extracted routes: it reported one net repaired and changed nothing, because it times with its own estimate
  (``EST-0027 no estimated parasitics``) and not the SPEF, and on the compact it added two buffers. The hold stage now
  reads the capacitance violations from the extracted routes and gives each such driver a ``buf_4`` beside it for its
  farthest load (commit 243fc03). On the L that is ``cap_buffer_0`` in front of ``wire11933``, and on the compact
  nothing, so the compact's databases did not change.

Record runs
-----------

On the databases that make built at commit 243fc03, ``signoff run --record`` of each of the seven configurations
(four at a time, three jobs each, without the release bars) wrote the rows of ``runs/signoff.csv`` (commit a255b77),
and every one gave SIGNOFF PASS: lumihist 29 passed, lumihist_spare_eco, lumihist_eco and lumihist_110 30 each,
lumihist_compact and lumihist_compact_104 29 each, lumihist_compact_110 30. The L's two extra-rule DRC runs passed
(3 of 3 items each, 1,577 s and 1,882 s). ``make own-checks`` beside them passed every check but the base-layer digest,
which was still release 3.0's; the digest was then written from the spare GDS of that build (commit e4e8588), and
``make check-base-layers`` and its self-test passed.

Layouts
-------

Figures of the databases that make built at commit 243fc03, from the own checks and sign-off's reports.

.. list-table::
   :header-rows: 1

   * - figure
     - L base
     - L 100 MHz (spare)
     - L 104 and 110 MHz (timing round)
     - compact 100 and 104 MHz
     - compact 110 MHz
   * - placed standard cells
     - 33,130
     - 33,657
     - 33,658
     - 33,712
     - 33,713
   * - antenna diodes beside SRAM inputs, all within 30 um of their pins
     - 624 (and 13 of ``repair_antennas``)
     - the same
     - the same
     - 624 (and 21 of ``repair_antennas``)
     - the same
   * - hold cells (at most 753)
     - 571
     - 571
     - 572
     - 515
     - 516
   * - core_clk register spread at the slow corner, own clock report (at most 0.50 ns)
     - 0.327 ns
     - 0.328 ns
     - 0.328 ns
     - 0.437 ns
     - 0.437 ns
   * - SRAM clock pins ahead of the register mean, slow corner
     - 0.550 to 0.700 ns
     - 0.550 to 0.701 ns
     - 0.550 to 0.701 ns
     - 0.602 to 0.707 ns
     - 0.602 to 0.707 ns
   * - worst clock-tree pin slew, slow corner (at most 0.6 ns)
     - 0.244 ns
     - 0.245 ns
     - 0.245 ns
     - 0.366 ns
     - 0.366 ns
   * - spare reach, worst logic cell (at most 250 um)
     - -
     - 237.2 um, 31 complete clusters
     - the same spares, all free
     - 239.5 um, 32 complete clusters
     - the same spares, all free
   * - stricter antenna deck
     - no marker
     - no marker
     - no marker
     - no marker
     - no marker

Timing rounds
-------------

Each round's figures at sign-off (WNS and hold at the slow and fast corners, the worse of the two modes; TNS is the
sum of negative setup slack). Every round was proved equivalent to the synthesized netlist by sign-off's ``equiv``
check: 99 of 99 outputs, 3,377 of 3,377 registers' next states, clocks and resets, and 2,288 of 2,288 macro inputs,
with ``scan_en`` at 0.

.. list-table::
   :header-rows: 1

   * - round
     - period
     - WNS slow / fast
     - TNS
     - hold slow / fast
     - instances touched
     - equivalence
   * - L spare round on the routed base
     - 10.0 ns
     - +0.392 / +2.682 ns
     - 0.000
     - +0.259 / +0.062 ns
     - 527 added (31 clusters: 403 spare cells, 124 tie cells), 294 nets routed again
     - proved
   * - L timing round on the spare database
     - 9.615 ns and 9.091 ns
     - +0.611 / +2.618 ns and +0.377 / +2.383 ns
     - 0.000
     - +0.259 / +0.075 ns
     - 8: 1 hold buffer added, 6 resized, 1 moved; 535 of 1,325 with the spare round
     - proved
   * - compact's round at 9.091 ns
     - 9.091 ns
     - +0.531 / +2.533 ns
     - 0.000
     - +0.212 / +0.066 ns
     - 1 hold buffer added (``hold12152``), 1 of 1,348
     - proved

Read at 9.091 ns before its round, one session a corner with ``eco/grade_read.tcl`` outside make, the L's spare
database missed on ``res_ready`` into the output FIFO by 0.015 ns with sign-off's Liberty (TNS -0.029 ns) and by
0.104 ns with the kit's (TNS -0.591 ns), and the kit's Liberty gave ``u_rmem_00``'s ``A_DIN[51]`` 0.034 ns of hold at
the fast corner, under the rounds' margin of 0.04 ns. The same reading at 10.0 ns gave +0.392 / +0.062 ns (setup at
the slow corner, hold at the fast) with sign-off's Liberty and +0.303 / +0.034 ns with the kit's. The round resized
``_24389_``, ``_31305_``, ``place7312``, ``place7544``, ``wire11204`` and ``wire11205``, moved ``wire11204``, added
``hold13075`` for that SRAM input, and routed 18 nets again (sign-off counts 19 nets changed); by the kit's Liberty its database reads +0.253 ns of
setup and +0.043 ns of hold at 9.091 ns (``make grade``). The compact read +0.209 / +0.040 ns by the kit's Liberty at
9.091 ns; the round found no setup path under its margin and added one hold buffer before the scan input of
``mu_value[19]``, after which the kit's Liberty gives +0.041 ns.

Release sign-off
----------------

``make signoff`` at commit 6acf6be (``THREADS=8``, four runs at a time with three jobs each), in the development tree
on the databases that make had built at commit 243fc03; no stage's inputs changed between the two commits, and make
wrote only the GDS files and pictures again from the same DEF files. No fresh clone was built.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - peak
     - wall
   * - lumihist_spare_eco, --release
     - SIGNOFF PASS, 31 passed
     - 9.34 GiB
     - 1,987 s
   * - lumihist_compact, --release
     - SIGNOFF PASS, 30 passed
     - 7.03 GiB
     - 2,001 s
   * - lumihist
     - SIGNOFF PASS, 30 passed
     - 12.72 GiB
     - 3,025 s
   * - lumihist_compact_110, --release
     - SIGNOFF PASS, 31 passed
     - 8.61 GiB
     - 1,930 s
   * - lumihist_eco, --release
     - SIGNOFF PASS, 31 passed
     - 10.75 GiB
     - 1,970 s
   * - lumihist_compact_104, --release
     - SIGNOFF PASS, 30 passed
     - 8.51 GiB
     - 1,915 s
   * - lumihist_110, --release
     - SIGNOFF PASS, 31 passed
     - 9.01 GiB
     - 1,949 s
   * - lumihist_spare_eco, --only drc
     - drc passed, 3 of 3 items, with the kit's extra rules
     - 9.17 GiB
     - 1,970 s
   * - lumihist_eco, --only drc
     - drc passed, 3 of 3 items, with the kit's extra rules
     - 9.29 GiB
     - 1,787 s
   * - lumihist_compact, --only drc
     - drc passed, 3 of 3 items, with the kit's extra rules
     - 6.87 GiB
     - 1,384 s
   * - lumihist_compact_110, --only drc
     - drc passed, 3 of 3 items, with the kit's extra rules
     - 6.95 GiB
     - 1,364 s

Every figure of the seven runs equals that of the record runs at 243fc03, and ``record`` passed on each.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup func slow / fast, shift slow
     - hold slow / fast
     - power, of which the clock
     - IR drop
     - port registers off the mean
   * - lumihist (base, 10.0 ns)
     - +0.394 / +2.683, +0.974 ns
     - +0.258 / +0.062 ns
     - 33.29 mW, 7.00 mW
     - 0.030% (0.36 mV)
     - 0.090 ns
   * - lumihist_spare_eco (10.0 ns)
     - +0.392 / +2.682, +0.712 ns
     - +0.259 / +0.062 ns
     - 33.43 mW, 7.03 mW
     - 0.030% (0.36 mV)
     - 0.095 ns
   * - lumihist_eco (9.615 ns)
     - +0.611 / +2.618, +0.631 ns
     - +0.259 / +0.075 ns
     - 33.77 mW, 7.28 mW
     - 0.031% (0.38 mV)
     - 0.095 ns
   * - lumihist_110 (9.091 ns)
     - +0.377 / +2.383, +0.631 ns
     - +0.259 / +0.075 ns
     - 34.67 mW, 7.67 mW
     - 0.033% (0.40 mV)
     - 0.095 ns
   * - lumihist_compact (10.0 ns)
     - +0.938 / +2.941, +0.800 ns
     - +0.212 / +0.065 ns
     - 33.37 mW, 7.03 mW
     - 0.031% (0.37 mV)
     - 0.112 ns
   * - lumihist_compact_104 (9.615 ns)
     - +0.766 / +2.768, +0.800 ns
     - +0.212 / +0.065 ns
     - 33.72 mW, 7.29 mW
     - 0.032% (0.38 mV)
     - 0.112 ns
   * - lumihist_compact_110 (9.091 ns)
     - +0.531 / +2.533, +0.800 ns
     - +0.212 / +0.066 ns
     - 34.62 mW, 7.69 mW
     - 0.034% (0.40 mV)
     - 0.112 ns

Coverage is 99.8% of lines and 99.7% of branches, and the mutants score 29 of 30 and 14 of 20 in control logic, in
every run. No crossing is lost, and the backlogged core takes 2.000 cycles per crossing at each period.

``make own-checks`` in the same run passed on every database: the reset-skew and repair tests with their self-tests,
the clock reports (figures under Layouts), the scan shift and four-state simulations, cell counts, hold cells,
TopMetal2 spacing, spare reach, the 104 and 110 MHz layers against each other, the base-layer digest of release 3.1 and
its self-test, the rounds' cell totals (535 of 1,325 on the L, 1 of 1,348 on the compact), the operating-range tests,
the views (clock-to-output at most 6.72 ps off the static timing, tolerance 10 ps; checks within 0.01 ps) and the
stricter antenna deck on the five GDS files (no marker) with its self-test.

The L base's run peaked at 12.72 GiB of memory, above the 10.86 GiB of release 2.1's clean run that the Makefile's
comment on ``SIGNOFF_PARALLEL`` counts on; the four largest peaks add up to about 41 GiB of the machine's 47, and no
run failed for memory here.

What was not run
----------------

- No fresh clone was built, and ``make signoff`` ran in the development tree. CI runs only its own groups.
- The kit-Liberty readings of the L's 100 MHz database (at 10.0 and 9.091 ns) were made with ``eco/grade_read.tcl``
  outside make, one session a corner and mode (func only), and no make target repeats them.
- Release 3.0's databases were not built on this machine. Its base layers are compared with release 3.1's through the
  two committed digests only, and its abstracts, views and scan chain order were not compared with release 3.1's.
- The SRAMs are black boxes to DRC and LVS. The stricter antenna deck reads their layout as the kit draws it, and the
  kit's deck itself was not compared with the rules document.
- The compact's core_clk register spread (0.437 ns) is wider than release 3.0's (0.401 ns) and its worst tree-pin
  slew (0.366 ns) lower (0.401 ns). Why the spread widened was not looked into; both are within their limits.
