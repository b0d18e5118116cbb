Release 1.1: the core_clk tree rebuilt, clean make signoff of both databases
============================================================================

Release 1.1 is made from commit 014294a. It keeps release 1.0's RTL, placed netlist, pins and outline, and rebuilds
the core_clk tree (``clock_tree.rst``). ``make signoff`` ran once at that commit, uninterrupted, in a fresh clone with an
empty build folder and an empty HOME, with ``THREADS=8`` and ``SIGNOFF_JOBS=6``. It rebuilt the base database from
synthesis to GDS, ran ECO round 1 on it for the 104 MHz database, signed off both databases side by side, and ran the
project's own checks on each together with the views. It took 50 minutes and exited 0.

Stage times in seconds:

=====  =========  ===  =====  ====  ===  =====  ====  ======  ===  ===========  =======
synth  floorplan  pdn  place  scan  cts  route  hold  finish  gds  ECO round 1  ECO GDS
=====  =========  ===  =====  ====  ===  =====  ====  ======  ===  ===========  =======
22     1          1    61     11    165  634    160   12      5    256          7
=====  =========  ===  =====  ====  ===  =====  ====  ======  ===  ===========  =======

Against release 1.0, the tree stage takes 77 seconds more (its balancing measures each step), and the route stage
1,264 seconds less, because the repair on the global routes found 360 endpoints under its margin instead of 754 and took
2.2 minutes instead of 21.9. The new hold stage on the extracted routes added 56 cells.

The two sign-off runs ended::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lumihist: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lumihist_eco: 31 passed; not applicable: rebuilt, levels, faults

and every own check passed on both databases: the clock report with clock-path slew at every corner and
mode (``report_clocks: all passed`` six times each), the scan shift simulation of all ten chains, the four-state
simulation (on the synthesized and the final netlist, and on the RTL as Yosys elaborates it), the placed cell count
(32,257 and 32,267), the hold-cell count of the base (675 of at most 753) and its self-test, the TopMetal2 spacing on
both GDS files (no TopMetal2 shape) and its self-test, the ECO's cell total (10 of at most 1,290), the log converter over
the operating range, the N = 13 section through the top (189 s), and the views with their comparison (identical pins,
SIZE and OVERLAP outline between the two databases, every Liberty arc within tolerance at every corner).

The rebuilt layouts are those of the development build of the same flow (commit d02caa6, whose sign-off wrote the
figures of ``runs/signoff.csv``): the final DEFs of both databases are byte for byte the same. This time the detailed
router repeated its track assignment at eight threads.

Release bars
------------

Then ``signoff run signoff/lumihist.toml --release -j 6`` and ``signoff run signoff/lumihist_eco.toml --release -j 6``
ran side by side on the same build, in 16 minutes, and ended::

   SIGNOFF PASS lumihist: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lumihist_eco: 31 passed; not applicable: rebuilt, levels, faults

As in release 1.0, the release's drc check leaves out the kit's extra rules at over 10,000 cells, which the two
``make signoff`` runs above did run and pass. Read on the release run's own parasitics, ``scripts/clock_spread.tcl``
gave the core_clk figures of the table below exactly.

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures come from its clean ``make signoff`` at commit 4b02d78 (``release_1_0.rst``, ``clock_tree.rst``),
release 1.1's from this run. Register spread and mean insertion are read by ``scripts/clock_spread.tcl`` with the
sign-off's Liberty and SPEF, SRAM pins apart. The ECO keeps the base's tree (the frozen check's ``clock_tree`` item), so
its clock figures equal the base's.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - figure
     - base 1.0
     - base 1.1
     - 104 MHz 1.0
     - 104 MHz 1.1
   * - core_clk register spread, slow / typ / fast (ns)
     - 1.223 / 0.740 / 0.470
     - 0.410 / 0.248 / 0.177
     - the base's
     - the base's
   * - core_clk mean insertion, slow / typ / fast (ns)
     - 2.358 / 1.465 / 0.963
     - 2.040 / 1.284 / 0.856
     - the base's
     - the base's
   * - SRAM clock pins ahead of the register mean, slow (ns, own clock report)
     - 0.35 to 0.73
     - 0.56 to 0.60
     - the base's
     - the base's
   * - hold cells (``make check-hold-cells``)
     - 1,507
     - 675
     - 1,526
     - 685
   * - hold at global route before its repair (ns), endpoints under the repair's margin
     - -0.552, 754 under 0.15 ns
     - -0.089, 360 under 0.12 ns
     - -
     - -
   * - clock power on the workload (mW)
     - 7.21
     - 6.50
     - 7.48
     - 6.74
   * - total power on the workload (mW)
     - 33.29
     - 32.51
     - 33.87
     - 33.07
   * - placed standard cells
     - 33,012
     - 32,257
     - 33,031
     - 32,267
   * - route stage (s), of which repair on the global routes
     - 1,898, 21.9 min
     - 634, 2.2 min
     - -
     - -
   * - hold repair on the extracted routes (s)
     - -
     - 160 (56 cells)
     - -
     - -
   * - setup at sign-off, slow corner (ns)
     - +0.348 at 10.0
     - +0.606 at 10.0
     - +0.245 at 9.615
     - +0.433 at 9.615
   * - hold at sign-off, worst corner (ns)
     - +0.024
     - +0.040
     - +0.024
     - +0.040
   * - registers at ports from the mean clock arrival (ns)
     - 0.440
     - 0.198
     - 0.440
     - 0.198
   * - sign-off's clock skew figure (ns)
     - 1.165
     - 0.391
     - 1.165
     - 0.391
   * - ECO instances touched (added, resized, moved)
     - -
     - -
     - 32 (19, 13, 0)
     - 10 (10, 0, 0)

ECO round 1 on the new base
---------------------------

Before the round, the worst paths of the new base at 9.615 ns were read with the flow's timing (the kit's Liberty and
the base's SPEF scaled per corner): setup +0.190 ns on the ``res_data`` output registers, no TNS, and hold +0.031 ns,
short of the round's 0.04 ns margin on 10 scan inputs (``u_core_reset.stage1`` the worst).
Release 1.0's round had shortened 13 delay cells on setup-critical paths and found no setup left to repair. On the new
base no path is setup critical at 9.615 ns, so the round shortened no delay cell and sized nothing, and only its hold
repair acted. It was proved equivalent by sign-off's equiv check and signed off with the rest.

=======  =====================  ========  ================================  ======================================
round    WNS at 9.615 ns (ns)   TNS (ns)  hold, slow / fast (ns)            instances touched
=======  =====================  ========  ================================  ======================================
before   +0.190                 0         +0.031 worst                      -
1        +0.190                 0         +0.202 / +0.043                   10 added, 0 resized, 0 moved (0.03%)
=======  =====================  ========  ================================  ======================================

These are the flow's figures (the kit's Liberty). Sign-off gives +0.433 ns of setup at 9.615 ns and +0.040 ns of hold.
The round took 256 seconds at four threads and gave the same DEF as the development build of the same flow.

Pins and outline against release 1.0
------------------------------------

``python3 scripts/compare_views.py lef`` compared release 1.1's abstracts with release 1.0's (the views of its clean run
at 4b02d78), for both databases::

   258 and 258 pins, 360 and 360 pin shapes; obstructions not compared (10972 and 10735 shapes)
   PASS lef: identical pins (names, directions, uses, layers, shapes), SIZE and OVERLAP outline
   258 and 258 pins, 360 and 360 pin shapes; obstructions not compared (10980 and 10730 shapes)
   PASS lef: identical pins (names, directions, uses, layers, shapes), SIZE and OVERLAP outline

Both have the SIZE 2611.68 x 2177.28 um and the same six-point OVERLAP polygon, with the notch at x > 1740.96 um and
y > 1307.88 um. The obstructions follow the new cells and are not compared.

What was not checked
--------------------

- The clock tree's figures come from the flow's own estimate at the tree stage and from ``scripts/clock_spread.tcl``
  on the finished layout. Sign-off's clock check holds slew and port skew, not the register spread.
- The clock wire RC of the tree stage was taken from one routed layout (``clock_tree.rst``, attempt 8) and is not
  derived again for each build.
- The release 1.0 abstracts that the pins were compared with come from release 1.0's clean build folder, not from a
  rebuild of commit 4b02d78 in this session.
- The SRAMs stay black boxes to DRC and LVS, and the block still needs the chip's metal fill.
