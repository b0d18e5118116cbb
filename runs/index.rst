Runs
====

One row per run that decided something. Slack is at the slow corner with 5% derates and the specification's uncertainty;
at placement the clocks are ideal. A dash marks a figure that the run's stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - Sizing, TAIL_TERMS 1, 2, 3
     - 42ce441
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 0.389, 0.503, 0.610
     - ``sizing.rst``
   * - First placement
     - 3b89d5b
     - placement
     - -0.004 at 10.0, -0.389 at 9.615
     - -0.004, -14.7
     - -
     - -
     - -
     - 0.428
     - ``placement_trial.rst``
   * - Placement before the transport stage
     - 41d17f3
     - placement
     - -0.453 at 10.0, -0.783 at 9.615
     - -1.37, -7.59
     - -
     - -
     - -
     - -
     - ``placement_transport.rst``
   * - Placement with the transport stage
     - 41e5bdf
     - placement
     - +0.289 at 10.0, -0.096 at 9.615
     - 0.00, -0.19
     - -
     - -
     - -
     - 0.456
     - ``placement_transport.rst``
   * - Mutants
     - ebaf3de
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - ``mutants.rst``
   * - First routed layout, full sign-off
     - 3095867 (RTL 41d17f3)
     - GDS, sign-off FAIL
     - -0.992 at 10.0
     - -0.992
     - +0.055
     - 0
     - 0
     - 0.511
     - ``signoff_first.rst``
   * - Second routed layout, full sign-off
     - 76a89fa (layout 8672ec6)
     - GDS, SIGNOFF PASS
     - +0.348 at 10.0
     - 0.000
     - +0.024
     - 0
     - 0
     - 0.510
     - ``signoff_pass.rst``
   * - Clean ``make signoff`` of the base
     - 1751ace
     - GDS, SIGNOFF PASS, own checks pass
     - +0.348 at 10.0
     - 0.000
     - +0.024
     - 0
     - 0
     - 0.510
     - ``clean_signoff_1751ace.rst``
   * - Spread of the core_clk tree
     - 1751ace (layout 8672ec6)
     - analysis of the signed-off layout
     - -
     - -
     - -
     - -
     - -
     - -
     - ``clock_tree.rst``
   * - Static drop at chip feeds of 100 to 800 um, density deck
     - 1751ace (layout 8672ec6)
     - power and ir checks, density deck
     - -
     - -
     - -
     - -
     - -
     - -
     - ``ir_feed.rst``
   * - Log converter over the operating range, one N = 13 section
     - 1751ace, 5c7ee9c
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - ``operating_range.rst``
   * - ECO round 1 at 9.615 ns, full sign-off
     - b5c60b5 (base layout 8672ec6)
     - GDS, sign-off FAIL on power, ir, record
     - +0.245 at 9.615
     - 0.000
     - +0.024
     - 0
     - 0
     - 0.510
     - ``eco_round1.rst``
   * - Release 1.0: clean ``make signoff`` of both databases, then ``--release`` on both
     - 4b02d78
     - GDS, SIGNOFF PASS for both, own checks pass, release PASS for both
     - +0.348 at 10.0, +0.245 at 9.615
     - 0.000, 0.000
     - +0.024, +0.024
     - 0
     - 0, 0
     - 0.510, 0.510
     - ``release_1_0.rst``
   * - Clean ``make signoff`` at 42e3c85, four-state RTL path added
     - 42e3c85
     - GDS, SIGNOFF PASS for both, check-xprop FAIL (missing folder, fixed in e6c147c)
     - +0.348 at 10.0, +0.245 at 9.615
     - 0.000, 0.000
     - +0.024, +0.024
     - 0
     - 0, 0
     - 0.510, 0.510
     - ``release_1_0.rst``
   * - Clock tree attempts 1 to 6, tree stage and global route (scratch copies of ``flow/cts.tcl``)
     - between 04f9158 and d02caa6
     - clock tree, global route
     - -0.547 at global route before repair (attempt 4)
     - -
     - +0.009 at global route before repair (attempt 4)
     - 0
     - -
     - -
     - ``clock_tree.rst``
   * - Clock tree attempt 7, routed (calibrated clock RC and hold on extracted routes not yet in)
     - working tree before d02caa6
     - GDS, timing read with the sign-off's Liberty
     - +0.504 at 10.0
     - 0.000
     - -0.059 (SRAM data inputs)
     - 0
     - -
     - -
     - ``clock_tree.rst``
   * - Clock tree attempt 8, routed
     - working tree before d02caa6
     - GDS, timing and power read as sign-off reads them
     - +0.548 at 10.0, +0.376 at 9.615
     - 0.000
     - +0.042
     - 0
     - -
     - -
     - ``clock_tree.rst``
   * - Clock tree attempt 9: full sign-off of both databases with ``--record``
     - d02caa6 (layout), 014294a (figures)
     - GDS, SIGNOFF PASS for both, own checks pass
     - +0.606 at 10.0, +0.433 at 9.615
     - 0.000, 0.000
     - +0.040, +0.040
     - 0
     - 0, 0
     - 0.497, 0.497
     - ``clock_tree.rst``
   * - Release 1.1: clean ``make signoff`` of both databases, then ``--release`` on both
     - 014294a
     - GDS, SIGNOFF PASS for both, own checks pass, release PASS for both
     - +0.606 at 10.0, +0.433 at 9.615
     - 0.000, 0.000
     - +0.040, +0.040
     - 0
     - 0, 0
     - 0.497, 0.497
     - ``release_1_1.rst``
   * - Counter words of 8192 and more loaded through the SRAM model's backdoor, saturation run; full sign-off of the
       base with ``--record``
     - eac475f (bench), 9465570 (run)
     - GDS of release 1.1, SIGNOFF PASS, mutants 29 of 30 and 15 of 20
     - +0.606 at 10.0
     - 0.000
     - +0.040
     - 0
     - 0
     - 0.497
     - ``mutants_range.rst``
   * - Release 1.2 functional round, first routed attempt (no fanout repair)
     - 9465570
     - GDS; sign-off without the bench: equiv, frozen (but one stray except name), slack and clocks pass, electrical
       fails on two pins at fanout 9 and 10
     - +0.606 at 10.0
     - 0.000
     - +0.040
     - 0
     - -
     - 0.497
     - ``mask_eco.rst``
   * - Release 1.2 functional round with fanout repair, full sign-off with ``--record``
     - bd0c657 (layout), e029b87 (figures)
     - GDS, SIGNOFF PASS, own checks pass
     - +0.606 at 10.0
     - 0.000
     - +0.040
     - 0
     - 0
     - 0.497
     - ``mask_eco.rst``
   * - Release 1.2 timing round 1 on the functional round's database, full sign-off with ``--record``
     - bd0c657 (layout), e029b87 (figures)
     - GDS, SIGNOFF PASS; the round changed no cell
     - +0.433 at 9.615
     - 0.000
     - +0.040
     - 0
     - 0
     - 0.497
     - ``release_1_2.rst``
   * - Release 1.2: clean ``make signoff`` of the three databases, then ``--release`` on both shipped ones
     - e029b87
     - GDS, SIGNOFF PASS for all three, own checks pass, release PASS for both shipped
     - +0.606 at 10.0 (base and functional round), +0.433 at 9.615
     - 0.000, 0.000, 0.000
     - +0.040, +0.040, +0.040
     - 0
     - 0, 0, 0
     - 0.497, 0.497, 0.497
     - ``release_1_2.rst``
   * - Release 1.3 spare round, first run (spare flop on a raw reset net, far clock leaves)
     - 592a0f2
     - GDS; sign-off fails crossings (a spare flop reset from raw ``sc_rst_n``) and clocks (150.5 ps slew at one spare
       flop, typical corner)
     - +0.345 at 10.0 (flow)
     - 0.000
     - +0.043 (flow)
     - 0
     - -
     - 0.497
     - ``spare_eco.rst``
   * - Release 1.3 spare round, spare flops allowed on clock trunk nets
     - uncommitted, between 592a0f2 and 680c395
     - GDS; stopped on the flow's own timing
     - +0.315 at 10.0 (flow)
     - 0.000
     - -0.073 (flow, fast)
     - 0
     - -
     - 0.497
     - ``spare_eco.rst``
   * - Release 1.3 spare round, spare flops within 200 um of their leaf's box; metal round attempt 7 on it
     - 680c395
     - GDS of both and the 104 MHz copy; sign-off of all three fails clocks only (160.9 ps at one spare flop,
       typical corner)
     - +0.588 and +0.585 at 10.0, +0.413 at 9.615
     - 0.000
     - +0.040, +0.041, +0.041
     - 0
     - 0
     - 0.504
     - ``spare_eco.rst``, ``metal_eco.rst``
   * - Release 1.3 metal round, attempts 1 to 6 (antenna ratio, DRT-1231, DRT-0415)
     - 592a0f2 to 680c395
     - routing; each stopped by its antenna check or the router
     - -
     - -
     - -
     - 0
     - -
     - 0.497
     - ``metal_eco.rst``
   * - Release 1.3: clean ``make signoff`` of the five databases, the shipped ones with ``--release``
     - b563e4e
     - GDS, SIGNOFF PASS for all five (the shipped two with ``--release``), own checks pass
     - +0.581 at 10.0 (metal), +0.408 at 9.615 (104 MHz)
     - 0.000 for all five
     - +0.042, +0.042
     - 0
     - 0 for all five
     - 0.504 (spare, metal, 104 MHz)
     - ``release_1_3.rst``
   * - Release 1.4 reading: release 1.3's metal database timed at 9.091 ns, sign-off and flow timing, then the grade's
       sign-off on it with ``--release``
     - 25f448e to 1805fae, development build
     - sign-off timing of the existing layout; SIGNOFF PASS lumihist_110 with ``--release``
     - +0.173 at 9.091 (sign-off), -0.028 (kit Liberty 0.1.4)
     - 0.000 (sign-off), -0.028 (kit)
     - +0.042 (fast)
     - 0
     - 0
     - 0.504
     - ``grade_110.rst``
   * - Release 1.4: clean ``make signoff`` of six databases in five steps (metal round antenna and slew fixes, a
       quoting fix, one run killed for want of memory)
     - 2c39675 to 1805fae
     - GDS of all six; SIGNOFF PASS for all six (the shipped three with ``--release``, the 104 MHz run again alone after
       it was killed for want of memory); own checks pass
     - +0.585 at 10.0 (metal), +0.412 at 9.615, +0.178 at 9.091 (110 MHz)
     - 0.000
     - +0.042, +0.042, +0.042
     - 0
     - 0
     - 0.504
     - ``release_1_4.rst``
   * - Releases 1.0 to 1.4: release notes, the targets table of release 1.3 and the open items, as they stood in the
       README
     - 4b02d78, 014294a, e029b87, b563e4e, 1805fae (README at f993b66)
     - the release rows above, gathered
     - -
     - -
     - -
     - -
     - -
     - -
     - ``releases.rst``
   * - L route stage three times from release 1.4's clock-tree database, and the scan stage's object order
     - 1805fae scripts, 2b456ba fix
     - routed L base (release 1.4's bytes in all three runs); scanned database with release 1.4's order
     - -
     - -
     - -
     - -
     - -
     - -
     - ``route_repeat.rst``
   * - Compact derivative, first placement on the rectangle (70.0%, die 3,673,376 um2) and global route ahead of the
       tree
     - fb5d8d8
     - global route
     - +0.641 at 9.615 placed, -0.158 on the global routes
     - 0.000, -0.228
     - -
     - 0
     - -
     - 0.402
     - ``compact_placement.rst``
   * - Compact derivative, five layouts to closure: L tree settings, leaf balancing, SRAM taps, spare buffers and hold
       margin, SRAM taps at 0.76 ns
     - fb5d8d8 to edd9cfd
     - finished compact database; own checks pass (536 hold cells, spread 0.442 ns)
     - +0.261 at 9.615 by the kit's Liberty, +0.483 by sign-off's
     - 0.000
     - +0.048 (kit), +0.074 (sign-off)
     - 0
     - 0
     - 0.503
     - ``compact_closure.rst``
   * - Release 2.0 so far: the L rebuilt byte for byte at 51b0b98 (base-layer digest PASS), SIGNOFF PASS of both compact
       configurations with the release bars at edd9cfd (30 passed each)
     - 51b0b98, edd9cfd
     - sign-off of the compact databases; the clean run of eight not made
     - +0.655 at 10.0, +0.483 at 9.615
     - 0.000
     - +0.074
     - 0
     - 0
     - 0.503
     - ``release_2_0.rst``
   * - Release 2.0, clean ``make signoff`` of eight configurations (SIGNOFF PASS for all, the five shipped ones with
       the release bars; every own check passing; 3 h 6 min)
     - 67080c7
     - sign-off of all eight databases
     - +0.585 at 10.0 (L), +0.412 at 9.615 (L), +0.178 at 9.091 (L), +0.655 at 10.0, +0.483 at 9.615 (compact)
     - 0.000
     - +0.040 (L base and functional round), +0.042 (L shipped), +0.074 (compact)
     - 0
     - 0
     - 0.504 (L shipped), 0.503 (compact)
     - ``release_2_0.rst``
   * - Compact at 110 MHz, reading of the finished compact database at 9.091 ns (platform and kit Liberty)
     - 2c260cc
     - reading of the routed database
     - -0.016 (platform), -0.263 (kit)
     - -0.016 (platform), -0.486 (kit)
     - +0.074 (platform), +0.048 (kit)
     - -
     - -
     - 0.503
     - ``compact_110.rst``
   * - Compact at 110 MHz, timing round 1 (3 cells resized, 3 moved), SIGNOFF PASS with ``--record`` (30 passed) and
       the extra DRC rules (3 of 3)
     - 2c260cc
     - sign-off of the round's database
     - +0.323 (sign-off), +0.131 (kit)
     - 0.000
     - +0.073 (sign-off), +0.048 (kit)
     - 0
     - 0
     - 0.503
     - ``compact_110.rst``
   * - Release 2.1, clean ``make signoff`` of nine configurations (SIGNOFF PASS for all, the six shipped ones with the
       release bars; both extra-rule DRC runs and every own check passing; 2 h 11 min)
     - 7fc486a
     - sign-off of all nine databases
     - +0.585 at 10.0 (L), +0.412 at 9.615 (L), +0.178 at 9.091 (L), +0.655 at 10.0, +0.483 at 9.615, +0.323 at 9.091
       (compact)
     - 0.000
     - +0.040 (L base and functional round), +0.042 (L shipped), +0.074 and +0.073 (compact)
     - 0
     - 0
     - 0.504 (L shipped), 0.503 (compact)
     - ``release_2_1.rst``
   * - Release 3.0, first layouts from the copy with every patch, stopped at the floorplan report (L box
       2613.60 x 2177.28 um over the die area goal, rectangle 2079.84 um wide)
     - f7c7009
     - spare round (L), 110 MHz round (compact), then stopped
     - -
     - -
     - -
     - -
     - -
     - 0.400 at synthesis
     - ``release_3_0.rst``
   * - Release 3.0, L and compact laid out on the released outlines, L spare database read at 9.091 ns
     - e0d3952
     - spare round (L), finished layout (compact)
     - -0.054 at 9.091 (L spare, sign-off's Liberty; -0.144 by the kit's), +0.440 at 9.091 (compact)
     - -0.114 (L), 0.000 (compact)
     - +0.019 (L, fast, sign-off's Liberty; -0.007 by the kit's), +0.066 (compact)
     - 0
     - 0
     - 0.399 at synthesis
     - ``release_3_0.rst``
   * - Release 3.0, L timing round at 9.091 ns on the spare database (6 resized, 1 moved, 2 added, 23 nets routed
       again)
     - b3c1c98
     - timing round
     - +0.495 at 9.091 (sign-off's Liberty), +0.313 (kit's)
     - 0.000
     - +0.066 (fast, sign-off's Liberty), +0.037 (kit's)
     - 0
     - 0
     - -
     - ``release_3_0.rst``
   * - Release 3.0, ``make signoff`` of seven configurations in the development tree (SIGNOFF PASS for all, the six
       shipped ones with the release bars; all three extra-rule DRC runs passing; own checks fail on the compact tree's slew and
       spread and its views)
     - 2cf026d
     - sign-off of all seven databases
     - +0.353 at 10.0, +0.729 at 9.615, +0.495 at 9.091 (L), +0.968 at 10.0, +0.796 at 9.615, +0.440 at 9.091
       (compact)
     - 0.000
     - +0.019 (L 100 MHz), +0.066 (L 104 and 110 MHz, compact)
     - 0
     - 0
     - 0.509 (L shipped), 0.508 (compact)
     - ``release_3_0.rst``
   * - Release 3.0, compact rebuilt with long tree nets split (own clock report: slew 0.501 ns, spread 0.706 ns, three
       SRAM taps over 0.8 ns; its 110 MHz round short by the kit's Liberty)
     - 8b67a32
     - finished layout, 110 MHz round
     - -0.045 at 9.091 (compact 110, kit's Liberty)
     - -0.045
     - -
     - -
     - -
     - -
     - ``release_3_0.rst``
   * - Release 3.0, compact rebuilt with tree nets judged by the platform's clock wire values and SRAM taps trimmed on
       the extracted routes; sign-off without the release bars of the three compact configurations (all checks pass
       but record; own clock report fails on the spread, 0.709 ns)
     - 90e21ac
     - sign-off of the three compact databases
     - +0.945 at 10.0, +0.772 at 9.615, +0.376 at 9.091 (compact)
     - 0.000
     - +0.053 (compact 100 and 104 MHz), +0.060 (110 MHz)
     - 0
     - 0
     - 0.510 (compact)
     - ``release_3_0.rst``
   * - Release 3.0, compact leaves balanced again on the extracted routes (own clock report: spread 0.401 ns); sign-off
       with the release bars of the three compact configurations and the compact's extra-rule DRC run, all passed
     - 82f2df2, baf79ba
     - sign-off of the three compact databases
     - +0.930 at 10.0, +0.758 at 9.615, +0.512 at 9.091 (compact)
     - 0.000
     - +0.065 (compact)
     - 0
     - 0
     - 0.511 (compact)
     - ``release_3_0.rst``
   * - Release 3.0, the L's four configurations signed off again on the databases rebuilt at 90e21ac (the three shipped
       ones with the release bars), and ``make own-checks`` on every database; all passed
     - abcad03
     - sign-off of the L's four databases
     - +0.358 (base), +0.353 at 10.0, +0.729 at 9.615, +0.495 at 9.091 (L)
     - 0.000
     - +0.017 (base), +0.019 (L 100 MHz), +0.066 (L 104 and 110 MHz)
     - 0
     - 0
     - 0.509 (L shipped)
     - ``release_3_0.rst``
   * - Release 3.1, SRAM input diodes: first ``make signoff`` of the new layouts (all seven fail ``record`` on moved
       counts, the L's four fail ``electrical`` on ``res_data[34]`` at 301.7 fF of 300; DRC runs, antenna deck and own
       checks pass)
     - 3be34d9
     - sign-off of all seven databases
     - +0.394 (base), +0.386 at 10.0, +0.607 at 9.615, +0.373 at 9.091 (L), +0.938 at 10.0, +0.766 at 9.615, +0.531 at
       9.091 (compact)
     - 0.000
     - +0.062 (L 100 MHz), +0.075 (L 104 and 110 MHz), +0.065 and +0.066 (compact)
     - 0
     - 0
     - 0.512 (L shipped), 0.512 (compact)
     - ``release_3_1.rst``
   * - Release 3.1, capacitance buffer in the hold stage; ``--record`` runs of the seven configurations, all SIGNOFF
       PASS without the release bars, the L's extra-rule DRC runs pass
     - 243fc03, a255b77
     - sign-off of all seven databases
     - +0.394 (base), +0.392 at 10.0, +0.611 at 9.615, +0.377 at 9.091 (L), +0.938 at 10.0, +0.766 at 9.615, +0.531 at
       9.091 (compact)
     - 0.000
     - +0.062 (L 100 MHz), +0.075 (L 104 and 110 MHz), +0.065 and +0.066 (compact)
     - 0
     - 0
     - 0.512 (L shipped), 0.512 (compact)
     - ``release_3_1.rst``
   * - Release 3.1, ``make signoff`` of seven configurations in the development tree: SIGNOFF PASS for all, the six
       shipped ones with the release bars, four extra-rule DRC runs and every own check passing
     - 6acf6be
     - sign-off of all seven databases
     - +0.394 (base), +0.392 at 10.0, +0.611 at 9.615, +0.377 at 9.091 (L), +0.938 at 10.0, +0.766 at 9.615, +0.531 at
       9.091 (compact)
     - 0.000
     - +0.062 (L 100 MHz), +0.075 (L 104 and 110 MHz), +0.065 and +0.066 (compact)
     - 0
     - 0
     - 0.512 (L shipped), 0.512 (compact)
     - ``release_3_1.rst``
