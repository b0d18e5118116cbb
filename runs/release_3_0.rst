Release 3.0: function repairs and both outlines laid out anew
=============================================================

Release 2.1's function (the frozen RTL with ``eco/mask.patch`` and ``eco/revision.patch``) lost or mislabelled result
streams in three cases and had reset-domain crossings that could corrupt state when a reset met a clock edge, and
nothing timed ``scan_en``. Release 3.0 mends the function in ``eco/repair.patch``, tests it in
``eco/repair_tests.patch`` and ``tests/reset_skew*``, bounds ``scan_en`` and ``scan_mode`` in the shift mode, and lays
the L and the compact rectangle out anew from the copy with every patch, on their released outlines.

The faults and their mends
--------------------------

Each fault is a row of the design review (F33 to F38), with its failing case in full.

- **Stream started at a last-orbit start (F33).** The stream reader sees a last-orbit start one cycle after the
  sequencer's pop, when the header snapshot already holds the new section, and its start term did not exclude that
  cycle. A section waiting for room then streamed under the next section's header during that section's last orbit.
  The start now excludes the cycle.
- **Dropped section without a flag (F34).** ``set_overrun`` needed a stream in progress, so a finished section whose
  stream had not started was cleared at the next last-orbit start with no flag. That case now sets STREAM_OVERRUN,
  and the interface says that such a section is dropped whole.
- **bx reset in the first cycles of a section (F35).** The link reset put the sequencer into its sweep at once, and
  the sweep cleared the bank updaters' valid chain and took the SRAM port while the last crossings of the section
  before were in flight, so that section never finished and never streamed. The sequencer now drains four cycles
  before every sweep.
- **Reset-domain crossings (F36, F37).** The link reset asserted at once in both domains through two trees with no
  bound on their skew, and registers on the core reset alone sampled logic it cleared: the FIFO storage, the pop that
  enables CROSSINGS, the load-issue term of the commit flags. On the sc side, ``served`` used the core's reset state,
  which asserts at once, as data in several flops. Each side of the link now takes the reset through a two-flop
  synchronizer and clears its state at a clock edge, the core first, the FIFO storage has no reset, the core's copy of
  the write pointer has a third stage, and the core runs again only once it has seen the bx side released. On the sc
  side ``reg_ack`` alone samples the core's reset state, and the level clear and the read data follow from it.
- **scan_en untimed (F38).** Both modes held ``scan_en`` and ``scan_mode`` by case analysis. The shift mode now leaves
  them free with the 8.0 ns bound of the reset pins.

A reading of the first form of the change with directed simulations (design review, rows F39 to F43) found that the bx
side still cleared at once, so with skew inside its reset tree a slot could overwrite an unread FIFO entry, which the
core, now stopping a few cycles after the pin, popped. It also found that the core's synchronizer ignored
``scan_mode``, and that REVISION still read 0x00000103 although the function had changed. The patch mends all three,
and REVISION reads 0x00000300.

The first try at the shift-mode constraints gave ``scan_en`` a 40% input delay against each of the three clocks, with
false paths for the pairs of one clock's delay with another clock's registers. Sign-off's early run on the placed base
failed::

    FAIL  constrained  18 of 19 items passed
        fail crossings/shift: core_clk to bx_clk, sc_clk to bx_clk: no bound on the paths to applied_toggle$_DFFE_PN0P_/SCE, ...
    FAIL  exceptions   2 of 3 items passed
        fail paths: 3 of 17 exceptions match no path in any mode: set_false_path at constraints/lumihist_shift.sdc:50, ...

A false path does not bound a crossing, and the scan enable reaches the registers of all three clocks. With the 8.0 ns
bound from the pin instead, the same run passed constrained 19 of 19, exceptions 3 of 3 and sdc 24 of 24.

Tests
-----

The three stream and sweep faults have phases of their own in three bench runs, so the bench keeps twelve runs. On
release 2.1's function they fail, and on the repaired copy all twelve runs pass (``make repair-tests-selftest`` builds
the patched bench on release 2.1's copy and requires these three lines)::

    BENCH FAIL backpressure: section 5: a stream starts before the section has ended (header 0x0000000100000005)
    BENCH FAIL sections: 3 us into the last orbit of section 5, with section 4 finished and not streamed: STATUS reads 0x28 without STREAM_OVERRUN
    BENCH FAIL resets: section 11: no stream header within 5 us of the end of the section

The bx-reset phase of the resets run depends on the clock phase on release 2.1's function: it catches the fault at
10 ns with every seed tried, but not with seed 11 at 9.091 ns. Its moved-marker step passes on release 2.1, because
that relock comes after slot 3563 is written back. The twelve runs took about 35.6 s together under load, against
32.6 s before the new phases.

``tests/reset_skew*`` synthesizes a copy to a gate netlist with each ``reset_sync`` kept, delays the core's reset tree
300 ps behind the bx tree, gives the commit-in-flight flop's next state 100 ps more than commit-queued's, spreads 0 to
200 ps over every other flop, and sweeps ``bx_rst_n`` in 10 ps steps across the core edges at which the sequencer pops.
A second case delays ``reg_ack``'s next state by 100 ps and sweeps ``core_rst_n`` across the sc edge that acknowledges
a read, followed at once by a write of CONTROL.N = 5.

.. list-table::
   :header-rows: 1

   * - check
     - release 2.1's function
     - repaired copy
   * - BCN_ERROR set by a bx reset
     - 27 of 51
     - 0 of 51
   * - CONFIG_CHANGED lost by a bx reset
     - 10 of 51
     - 0 of 51
   * - CROSSINGS read as a mix of two counts
     - 5 of 51
     - 0 of 51
   * - write of N = 5 lost after a read caught by a core reset
     - 9 of 25
     - 0 of 25

With every delay at zero, release 2.1's function passes both cases, so the failures come from the modelled delays.
The simulation lumps each reset tree into one delay, with no skew inside a tree, no wire delays and no metastability,
so it does not show the case of row F39.

Mutants on the repaired copy (the bench run of ``signoff/lumihist.toml`` with coverage and mutants, before the tests
patch and the bx-side change) passed both bars. The survivors were 11, 90, 96, 100 and 103, as in release 2.1, and two
new ones: 104, the enable of ``drain_count`` stuck at 1, and 108, ``load_toggle`` without its reset, which the
synchronous clear of the link covers whenever the core reset is asserted.

Layouts
-------

Both outlines are laid out anew from the copy with every patch (24,592 cells at synthesis, 400,012 um2 of standard
cells against 396,292 um2 at the L's RTL freeze). The first runs sized each outline from the new netlist and came out
larger: the L's box was 2613.60 x 2177.28 um, over the specification's die area of 5,686,400 um2, and the rectangle
2079.84 um wide instead of 2076.48 um. The floorplans now size each outline from the cell area of the netlist on which
it was fixed (``outline_cell_area``), and both outlines, pin places and macro places are the released ones again: the
L at 52.0% and the rectangle at 70.1% at floorplan.

.. list-table::
   :header-rows: 1

   * - stage
     - L
     - compact
   * - placed cells
     - 32,504 (base), 33,048 with the spares
     - 33,040 with the spares
   * - flow timing at the tree, kit Liberty, slow corner
     - +0.143 ns at 10 ns (``res_ready`` to ``res_data[51]``)
     - -
   * - global route, setup at 10 ns / 9.615 ns after repair
     - +0.328 ns at 10 ns
     - -
   * - hold on the extracted routes, fast corner
     - -0.047 ns before, +0.034 ns after 2 hold buffers
     - -
   * - stage time, all stages
     - 3,655 s (route 1,997 s)
     - 2,389 s

The L's spare round placed 32 clusters (416 spare cells and 128 tie cells, 544 cells). Read at 9.091 ns, the spare
database missed on ``res_ready`` (-0.054 ns by sign-off's Liberty, -0.144 ns by the kit's), and the kit's Liberty read
one SRAM data input 0.007 ns short of hold at the fast corner, so ``eco/round1.tcl``, which only checks, stopped the
104 MHz database::

    Error: round1.tcl, 34 paths short of sign-off's bars at the fast corner (build/lumihist_eco/round1/paths_fast.txt)

The ``res_ready`` path ran from the pin through three long-wire buffers and a ``nor2_1`` whose output slew was 0.76 ns.
The compact's timing round (``eco/speed_round.tcl``) now serves the L as well. On the spare database it resized six
cells of that path (``_24389_``, ``_31305_``, ``place7312``, ``place7544``, ``wire11204``, ``wire11205``), moved one and
added two hold buffers, and routed 23 nets again: 9 of the 756 cells left of the 4% cap after the spare round. The
round's database ships at 104 and 110 MHz and has base layers of its own.

.. list-table::
   :header-rows: 1

   * - flow timing at 9.091 ns
     - setup slow / fast
     - hold slow / fast
   * - spare database, sign-off's Liberty
     - -0.054 / +2.255 ns
     - +0.257 / +0.019 ns
   * - spare database, kit's Liberty
     - -0.144 / +2.201 ns
     - +0.212 / -0.007 ns
   * - timing round, sign-off's Liberty
     - +0.495 / +2.439 ns
     - +0.264 / +0.066 ns
   * - timing round, kit's Liberty
     - +0.313 / +2.390 ns
     - +0.217 / +0.037 ns

The compact layout meets 9.091 ns as it stands (+0.440 / +2.543 ns setup and +0.227 / +0.066 ns hold by sign-off's
Liberty, +0.200 / +2.482 and +0.199 / +0.041 by the kit's). Its round found nothing under its margins, and its DEF and
netlist equal the compact's byte for byte, so all three compact folders are one layout.

Sign-off
--------

The rows of ``runs/signoff.csv`` come from ``--record`` runs of the timing, power, placement, routing, size and bench
checks on the development build (commit ee47264). ``make signoff`` then ran at commit 2cf026d in the development tree,
with ``THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_PARALLEL=4``. Its databases were those that make had built from the same inputs
in that tree, with the compact's 110 MHz round run again because its script had moved. No fresh clone was built.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - peak
     - wall
   * - lumihist_spare_eco, --release
     - SIGNOFF PASS, 31 passed
     - 9.33 GiB
     - 2,490 s
   * - lumihist_compact, --release
     - SIGNOFF PASS, 30 passed
     - 5.65 GiB
     - 2,421 s
   * - lumihist
     - SIGNOFF PASS, 30 passed
     - 9.52 GiB
     - 3,531 s
   * - lumihist_compact_110, --release
     - SIGNOFF PASS, 31 passed
     - 6.81 GiB
     - 2,484 s
   * - lumihist_eco, --release
     - SIGNOFF PASS, 31 passed
     - 7.64 GiB
     - 2,966 s
   * - lumihist_compact_104, --release
     - SIGNOFF PASS, 30 passed
     - 6.37 GiB
     - 2,739 s
   * - lumihist_110, --release
     - SIGNOFF PASS, 31 passed
     - 7.33 GiB
     - 2,976 s
   * - lumihist_spare_eco ``--only drc`` (extra rules)
     - PASS drc 3 of 3, 2,805 s
     - 8.20 GiB
     - 2,808 s
   * - lumihist_eco ``--only drc`` (extra rules)
     - PASS drc 3 of 3, 2,857 s
     - 8.16 GiB
     - 2,861 s
   * - lumihist_compact ``--only drc`` (extra rules)
     - PASS drc 3 of 3, 1,794 s
     - 6.19 GiB
     - 1,796 s

The own checks passed on the L: the reset-skew simulation and both self-tests, the clock reports of every L database
(register spread 0.343 ns, worst tree pin 0.220 ns at the slow corner), the scan shift through all ten chains, the
four-state simulations, 589 hold cells, TopMetal2 spacing, spare reach (worst 239.9 um, the farthest spare flop 468.3 um
from its cluster's gates), the base-layer digest, the rounds' cells (553 of 1,300) and the views, whose abstracts have
identical pins, SIZE and outline and whose Liberty matched each database's timing. Five own checks failed, all on the
compact layout, which all three compact folders share:

- ``check-clocks-compact``, ``-104`` and ``-110``. One leaf net of ``u_log_1``'s gated clock
  (``clknet_3_5_0_u_log_1.gated_clk``) runs from its buffer at (933.6, 521.6) um to three branch and two sink buffers
  at 430 to 830 um in x and 930 to 1,346 um in y. At the slow corner they see 0.678 to 0.695 ns of clock-path slew
  (0.614 to 0.632 ns at the typical corner), over our 0.6 ns limit, and the core_clk registers spread by 0.624 ns, over
  0.50 ns. Sign-off's clock checks pass. The tree stage must split that net near its driver.
- ``compact-views`` and ``compact-110-views``. At the slow corner the Liberty gives the clock-to-output of
  ``reg_rdata[20]``, ``res_data[59]`` and ``res_data[60]`` 10.13 to 11.11 ps earlier than the static timing, over our
  10 ps tolerance. ``reg_rdata`` now leaves through a mux of two registers.

These stand in ``signoff/pending``, so make signoff fails and the compact part is not signed off by the project's own
definition, although the sign-off command passes it with the release bars.

CI passed on a clean clone of commit 2cf026d with an empty HOME in 1,117 s after copying the sources, beside the
sign-off run.

Compact clock tree and port drivers, rebuilt
--------------------------------------------

The build folder was lost with its machine, and make rebuilt every database from the committed files in an empty
``build/`` at ``THREADS=8``. The L came out as before: ``make check-base-layers`` passed, all 14 base layers of the
rebuilt spare GDS equal to release 3.0's digest. The compact layout was built twice, with the changes below.

Commit 8b67a32 added two steps to the compact flow. The balance stage splits long tree nets: a tree net with a load
over 0.30 ns of estimated slew gets its far loads grouped, and each group a ``buf_8`` repeater halfway to it. The
closing round upsizes each ``buf_2`` that drives an output port through more than 2.5 fF of wire to ``buf_4``. On the
tree database the first step added four repeaters, two on ``clknet_3_5_0_u_log_1.gated_clk`` and two on the nets
behind them, and the closing round upsized eight port drivers. The own clock report of that layout at the slow corner:

- clock-path slew 0.501 ns at worst (``clock_sink_buffer_2411424/A``, on ``clknet_3_6_0_u_log_1.gated_clk``), under 0.6 ns,
- core_clk registers spread by 0.706 ns, over 0.50 ns,
- three SRAM clock pins 0.803 to 0.809 ns ahead of the register mean, over 0.8 ns,

and its 110 MHz round stopped at -0.045 ns of setup by the kit's Liberty (``u_log_1.step_3[2]`` to
``u_log_1.log2_4[12]``, launched behind the same net), which the round could not buffer.

``clknet_3_6_0_u_log_1.gated_clk`` drives seven branch buffers about 600 um from its driver. The flow's clock wire values
(upper-layer resistance) estimated it under the 0.30 ns at which the stage splits, extraction put it at 0.50 ns, and
the platform's clock wire values at 0.49 ns. Commit 90e21ac judges the tree nets with the platform's values, and adds
to the closing round a pad in front of each SRAM clock pin more than 0.78 ns ahead of the register mean on the
extracted routes. On the rebuilt tree database the balance stage split six nets with seven repeaters (spread 0.516 ns
before padding and 0.350 ns after 6 pads at the flow's estimate), and the closing round upsized 8 port drivers, padded
4 SRAM clock pins and added 73 cells in all.

.. list-table::
   :header-rows: 1

   * - compact layout, slow corner
     - release 3.0 (2cf026d)
     - 8b67a32
     - 90e21ac
   * - worst clock-path slew at a tree pin (limit 0.6 ns)
     - 0.695 ns
     - 0.501 ns
     - 0.397 ns
   * - core_clk register spread (limit 0.50 ns)
     - 0.624 ns
     - 0.706 ns
     - 0.709 ns
   * - SRAM clock pins ahead of the register mean (0.3 to 0.8 ns)
     - within
     - 0.670 to 0.809 ns
     - 0.598 to 0.716 ns
   * - largest clock-to-output difference of the views (tolerance 10 ps)
     - 11.11 ps
     - not run
     - 7.65 ps (``res_data[61]``)
   * - hold cells (at most 753)
     - 513
     - not counted
     - 663
   * - placed standard cells
     - 33,040
     - not counted
     - 33,160

At 90e21ac the flow timing at 9.615 ns is +0.772 / +2.774 ns of setup and +0.221 / +0.053 ns of hold by sign-off's
Liberty (slow / fast), +0.569 / +2.714 and +0.181 / +0.028 ns by the kit's. The 110 MHz round added two cells, and the
round's database has +0.376 / +2.539 ns of setup and +0.239 / +0.060 ns of hold by sign-off's Liberty, +0.040 / +2.479
and +0.199 / +0.041 ns by the kit's.

The spread still fails. The 64 latest registers are all below ``u_log_1``'s clock gate (leaves 12, 14 to 17, 19, 21 to
23 and 28 of its tree), at 2.45 to 2.62 ns, while every other core_clk register arrives by 2.40 ns and the earliest at
1.907 ns. The path to ``u_log_1.base_3[14]`` passes seven tree cells below the gate, and on two of its nets (those of
``clock_top_buffer_1`` and ``clkbuf_3_5_0_u_log_1.gated_clk``) extraction gives 0.22 and 0.33 pF where the flow's
estimate gives 0.13 and 0.19 pF. The flow's estimate on the
finished database puts that register at 2.42 ns, extraction at 2.59 ns. The padding, which reads the estimate, sees
these leaves as no later than the rest. A remedy must build that subtree shallower or balance on extracted routes, and
was not tried.

The three compact configurations were signed off at 90e21ac without the release bars, each in its own output folder
(``-j 4``, ``-j 4`` and ``-j 3``, beside the own checks):

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup slow / fast, shift slow
     - hold slow / fast
     - power, of which the clock
   * - lumihist_compact
     - SIGNOFF FAIL, 29 passed; record failed on ``excepted_endpoints`` (14,938, recorded 14,940)
     - +0.945 / +2.946, +0.834 ns
     - +0.221 / +0.053 ns
     - 33.17 mW, 6.83 mW
   * - lumihist_compact_104
     - SIGNOFF FAIL, 29 passed; record failed on ``excepted_endpoints``
     - +0.772 / +2.774, +0.834 ns
     - +0.221 / +0.053 ns
     - 33.51 mW, 7.09 mW
   * - lumihist_compact_110
     - SIGNOFF FAIL, 30 passed; record failed on ``excepted_endpoints`` and ``cells_touched`` (2, recorded 0)
     - +0.376 / +2.539, +0.834 ns
     - +0.239 / +0.060 ns
     - 34.41 mW, 7.47 mW

Every other check passed, DRC with the main rules and LVS among them. The record rows were those of release 3.0's
layout, and ``--record`` runs of the design, size, exceptions, constrained, sdc, slack, power, placement, routing,
frozen and goals checks wrote the three configurations' rows again (their goals check fails there because those runs
measure no IR drop or bench figures). The full runs were not made again after that, the release bars were not
applied, and the compact's extra-rule DRC run was not made on this layout. The own checks on it: clock reports fail on
the spread in all three folders; views (largest clock-to-output difference 7.65 ps), scan shift, four-state
simulations, hold cells (663, and 665 at 110 MHz), cell counts, TopMetal2 spacing, spare reach (worst 245.9 um),
the 110 MHz round's cells (2 of 1,326) and flow timing pass.

CI passed on a clean clone of commit 90e21ac with an empty HOME in 808 s after copying the sources.

Compact clock leaves balanced on the extracted routes
-----------------------------------------------------

The spread of 0.709 ns at 90e21ac came from routing, which the balance stage cannot see: on the finished database the
flow's estimate put ``u_log_1.base_3[14]`` at 2.42 ns and extraction at 2.59 ns, while the short leaves of regions 6, 10
and 11 extracted up to 0.10 ns earlier than estimated. Commit 82f2df2 adds a stage between routing and the hold repair,
``flow/compact/leaves.tcl``, that balances the leaves once more on the extracted routes (slow corner, wire capacitance
scaled by 1.12 as sign-off scales it) and routes only the nets that it cut. The hold stage extracts again and starts
from its database. The padding procedures are the balance stage's, now in ``flow/compact/clock_pads.tcl``, and the
balance stage gave the same report as at 90e21ac.

The stage on the routed database of 82f2df2 (``build/lumihist_compact/reports/leaves.txt``):

- the pad stage read from the balance stage's seven ``buf_2`` pads on these routes, 0.142 ns (0.123 to 0.164 ns), and
  the SRAM pad stage from its six ``buf_8`` pads, 0.098 ns;
- core_clk registers from 1.973 to 2.741 ns before, spread 0.768 ns, mean 2.155 ns;
- 36 pads in front of 18 tree cells (one to three each), with the window of 0.36 ns: predicted 2.343 to 2.741 ns,
  spread 0.398 ns, mean 2.439 ns;
- 22 pads in front of the eight SRAM clock pins (one to four each) towards 0.76 ns ahead of the predicted mean;
- 58 cells added and 80 nets routed again, 0 DRC violations and 0 antenna violations.

The pads gave less than predicted: the closing round's view of the finished database reads the registers from 2.269
to 2.731 ns, mean 2.361 ns, so the mean moved 0.21 ns and not 0.28 ns. A pad also sharpens the slew into the tree
cell that it drives, which makes that cell faster, and the stage delay read from single pads does not count that.
The SRAM clock pins therefore came out 0.57 to 0.70 ns ahead of the mean and not near 0.76 ns, inside the window.
The hold stage added 106 cells for hold (146 endpoints missed hold by up to 0.267 ns at its start) and the closing
round 11 cells, 8 of them port drivers; it padded no SRAM pin.

.. list-table::
   :header-rows: 1

   * - compact layout, own clock report at the slow corner
     - 90e21ac
     - 82f2df2
   * - core_clk registers (limit: spread 0.50 ns)
     - 1.907 to 2.617 ns, spread 0.709 ns
     - 2.209 to 2.610 ns, spread 0.401 ns
   * - core_clk register mean
     - 2.092 ns
     - 2.299 ns
   * - SRAM clock pins ahead of the register mean (0.3 to 0.8 ns)
     - 0.598 to 0.716 ns
     - 0.566 to 0.699 ns
   * - worst clock-path slew at a tree pin, every corner and mode (limit 0.6 ns)
     - 0.397 ns
     - 0.401 ns (``clock_split_repeater_211672/A``)
   * - result-port registers off the mean clock arrival (limit 0.5 ns)
     - 0.164 ns
     - 0.101 ns
   * - hold cells (at most 753)
     - 663
     - 676
   * - placed standard cells
     - 33,160
     - 33,227
   * - largest clock-to-output difference of the views (tolerance 10 ps)
     - 7.65 ps
     - 8.07 ps (``res_data[61]``)

Flow timing of the finished database at 9.615 ns (``make compact-timing``): +0.758 / +2.764 ns of setup and +0.217 /
+0.065 ns of hold by sign-off's Liberty (slow / fast), +0.654 / +2.703 and +0.188 / +0.041 ns by the kit's. At
9.091 ns (``make compact-110``) it reads +0.512 / +2.529 ns of setup by sign-off's Liberty and +0.184 / +2.468 ns by
the kit's (worst path ``u_log_1.step_3[2]`` to ``u_log_1.log2_4[12]``), so the 110 MHz round changed no cell and routed
no net. ``scripts/gds_layers.py`` finds no layer of the 110 MHz GDS that differs from the compact's, so all three
compact folders are one layout again, and the compact's extra-rule DRC run covers all three. The other own checks pass
on the three folders: scan shift through all ten chains, the four-state simulations, hold cells, cell counts,
TopMetal2 spacing, spare reach (worst 245.9 um), the 110 MHz round's cells (0 of at most 1,329) with its self-test,
and the views at 10.0, 9.615 and 9.091 ns.

The record rows of the three compact configurations were written again from this layout by ``--record`` runs of the
design, size, exceptions, constrained, sdc, slack, power, placement, routing, frozen and goals checks (commit
baf79ba), and then each configuration was signed off with the release bars in its own output folder, ``-j 3`` each,
side by side, beside the compact's extra-rule DRC run (``--only drc``, ``-j 3``). These were single runs in the
development tree at commit baf79ba, whose databases make had built at 82f2df2; ``make signoff`` was not run and no
fresh clone was built. The L was not signed off again: nothing that it is built from changed after 2cf026d.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup slow / fast, shift slow
     - hold slow / fast
     - power, of which the clock
     - IR drop
     - peak memory, wall time
   * - lumihist_compact, --release
     - SIGNOFF PASS, 30 passed
     - +0.930 / +2.937, +0.834 ns at 10.0 ns
     - +0.217 / +0.065 ns
     - 33.40 mW, 7.06 mW
     - 0.032% (0.38 mV)
     - 6.19 GiB, 2,683 s
   * - lumihist_compact_104, --release
     - SIGNOFF PASS, 30 passed
     - +0.758 / +2.764, +0.834 ns at 9.615 ns
     - +0.217 / +0.065 ns
     - 33.75 mW, 7.33 mW
     - 0.033% (0.40 mV)
     - 6.04 GiB, 2,689 s
   * - lumihist_compact_110, --release
     - SIGNOFF PASS, 31 passed
     - +0.512 / +2.529, +0.834 ns at 9.091 ns
     - +0.217 / +0.065 ns
     - 34.66 mW, 7.72 mW
     - 0.035% (0.42 mV)
     - 8.47 GiB, 2,611 s
   * - lumihist_compact ``--only drc`` (extra rules)
     - PASS drc 3 of 3, 1,398 s
     - -
     - -
     - -
     - -
     - not measured, about 1,400 s

In all three runs the port skew is 0.101 ns, coverage 99.8% of lines and 99.7% of branches, and mutants 29 of 30 and
14 of 20 in control logic. With these, every own check and every sign-off run of the compact part passes, and
``signoff/pending`` has no row left, so it is removed.

The L signed off again on its rebuilt databases
-----------------------------------------------

The L's databases in the development tree are those that make rebuilt from the committed files on this machine at
90e21ac (base layers equal to release 3.0's digest); nothing they are built from changed after 2cf026d. At commit
abcad03 the L's four configurations were signed off on them, ``-j 3`` each, side by side, beside ``make own-checks``
(which ran every own check of the L, the compact and the views, and passed). The three shipped configurations gave
the figures of release 3.0's ``make signoff`` to the last digit shown in the README. The L's two extra-rule DRC runs
were not made again.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup slow / fast, shift slow
     - hold slow / fast
     - peak memory, wall time
   * - lumihist
     - SIGNOFF PASS, 30 passed
     - +0.358 / +2.666, +1.175 ns at 10.0 ns
     - +0.252 / +0.017 ns
     - 9.45 GiB, 3,656 s
   * - lumihist_spare_eco, --release
     - SIGNOFF PASS, 31 passed
     - +0.353 / +2.663, +0.899 ns at 10.0 ns
     - +0.257 / +0.019 ns
     - 8.05 GiB, 2,708 s
   * - lumihist_eco, --release
     - SIGNOFF PASS, 31 passed
     - +0.729 / +2.674, +0.828 ns at 9.615 ns
     - +0.264 / +0.066 ns
     - 7.88 GiB, 2,552 s
   * - lumihist_110, --release
     - SIGNOFF PASS, 31 passed
     - +0.495 / +2.439, +0.828 ns at 9.091 ns
     - +0.264 / +0.066 ns
     - 8.91 GiB, 2,640 s

CI passed on a clean clone of commit abcad03 with an empty HOME in 804 s after copying the sources (13 min 24 s in
all).
