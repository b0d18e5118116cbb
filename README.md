# lumihist

lumihist is the bunch-by-bunch zero-counting luminosity histogrammer of one 64-pad quadrant, in IHP SG13G2. For every
crossing slot of the orbit and each of four 16-pad groups it counts the orbits with no hit. At the end of each
luminosity section it converts the counts to mean interactions per crossing (mu = -ln(empty/orbits)), subtracts the
afterglow of preceding slots and streams the results over a 64-bit valid/ready link. It is one flat block of about
32,800 standard cells and eight 1024x64 single-port SRAMs, laid out on two outlines.

| outline | die | databases |
|---|---|---|
| L (`lumihist`) | 2611.68 x 2177.28 um box less a north-east notch of 870.72 x 869.40 um for the link serializer: 4.929 mm2 of die, 4.827 mm2 of core, 52% at floorplan | 100, 104 and 110 MHz (release 1.4) |
| compact rectangle (`lumihist_compact`) | 2076.48 x 1769.04 um: 3.673 mm2 of die, 3.591 mm2 of core, 70.0% at floorplan | 100 and 104 MHz (release 2.0), 110 MHz (release 2.1) |

The L's three databases are one layout signed off at three core clock periods, built by ECO rounds on the routed base
of release 1.1, with the spare cells and the REVISION register of release 1.3 (it reads 0x00000103). The compact
derivative has the same function (the frozen RTL with `eco/mask.patch` and `eco/revision.patch`) laid out again on a
rectangle for the chip variant whose serializer lies outside the block, with its spares designed in. Its one layout
ships at 100 MHz (`build/lumihist_compact`, `signoff/lumihist_compact.toml`) and 104 MHz (`build/lumihist_compact_104`,
`signoff/lumihist_compact_104.toml`, views written at 9.615 ns). A timing round on that layout, three cells resized,
makes the compact 110 MHz database (`build/lumihist_compact_110`, `signoff/lumihist_compact_110.toml`), which has base
masks of its own. The compact part is 25.5% smaller than the L.

![The L's 100 MHz database and the compact one at one scale, spare clusters in orange (scripts/draw_layout_pair.py)](runs/layout_pair.png)

## Targets and results

Every figure comes from release 2.1's clean `make signoff` at commit 7fc486a (`runs/release_2_1.rst`), which built
all nine databases and signed off all nine configurations, the six shipped ones with the release bars, in 2 h 11 min.
The L's six databases and the compact's two in it are release 2.0's bytes (commit 67080c7, `runs/release_2_0.rst`),
with the same sign-off figures, and the compact 110 MHz database is that of the development build on which its round
was signed off (`runs/compact_110.rst`). Sign-off is the `signoff` command, and only a run that
ends in `SIGNOFF PASS` is signed off. Every run is listed in `runs/index.rst`, and the notes of releases 1.0 to 1.4 are
in `runs/releases.rst`.

| Target (specification) | L, 100 MHz | L, 104 MHz | L, 110 MHz | compact, 100 MHz | compact, 104 MHz | compact, 110 MHz |
|---|---|---|---|---|---|---|
| core_clk setup (5% OCV, 0.3 ns uncertainty), func at slow / fast, shift at slow | +0.585 / +2.799, +1.480 ns at 10.0 ns | +0.412 / +2.626, +1.480 ns at 9.615 ns | +0.178 / +2.392, +1.480 ns at 9.091 ns | +0.655 / +2.872, +2.374 ns at 10.0 ns | +0.483 / +2.699, +2.374 ns at 9.615 ns | +0.323 / +2.463, +2.397 ns at 9.091 ns |
| The same by the kit's Liberty 0.1.4, which the flow reads | - | +0.317 / +2.566 ns | -0.013 ns on three afterglow endpoints | - | +0.261 / +2.637 ns | +0.131 / +2.401 ns |
| Hold, 50 ps uncertainty, slow / fast corner | +0.219 / +0.042 ns | +0.219 / +0.042 ns | +0.219 / +0.042 ns | +0.202 / +0.074 ns | +0.202 / +0.074 ns | +0.216 / +0.073 ns |
| bx_clk 24.95 ns and sc_clk 50 ns, shift at 40 ns | met in both modes at every corner | met | met | met | met | met |
| Function of release 1.3 (one mask per section, REVISION) | the bench passes on the RTL and the netlist, and equiv and rtl prove the netlist against the patched copy | the same | the same | the same, on the compact netlist | the same | the same |
| Crossings lost at 40.079 MHz (at most 0), core cycles per crossing with the FIFO backlogged (at most 2.0) | 0, 2.000 | 0, 2.000 | 0, 2.000 | 0, 2.000 | 0, 2.000 at 9.615 ns | 0, 2.000 at 9.091 ns |
| Cells of every ECO round from the base (at most 1,290, 4%) | 621 | 621 | 621 | a base of its own; its closing round added 3 | the same layout | 6 of 1,310 (3 resized, 3 moved) |
| Spare cells, every logic cell within 250 um of a complete cluster | 561 added by the spare round (at most 645), worst 245.1 um on the spare database | the same base layers | the same base layers | 416 spare and 128 tie cells designed in, 32 complete clusters, worst 242.3 um | the same layout | the same spares, all free, worst 242.3 um |
| Metal round: no cell changed, only Metal1 to Metal5 and Via1 to Via4 | 0 cells, 54 nets routed again, 9 layers differ, all metal and via | the same GDS | the same GDS | none made | none made | none made |
| About 30,000 placed standard cells | 32,837 | 32,837 | 32,837 | 32,760 | 32,760 | 32,760 |
| Die area (L at most 5,686,400 um2, compact at most 3,700,000 um2) | 5,686,359 um2 box | the same | the same | 3,673,376 um2, 70.0% at floorplan | the same | the same |
| Hold cells (at most 753), core_clk register spread at the slow corner (at most 0.50 ns) | 676, 0.431 ns | the same | the same | 536, 0.442 ns | the same | 536, 0.443 ns |
| Static IR drop within 3% per rail (the block's share 0.5%), 400 um chip TopMetal2 pitch | 0.026% (0.31 mV) | 0.027% (0.33 mV) | 0.028% (0.34 mV) | 0.029% (0.35 mV) | 0.031% (0.37 mV) | 0.032% (0.38 mV) |
| Registers at ports within 500 ps of the mean clock arrival | 0.201 ns | 0.201 ns | 0.201 ns | 0.192 ns | 0.192 ns | 0.192 ns |
| Slew, capacitance and fanout limits, and clock-path slew at every tree pin, corner and mode (0.6 ns, own clock report) | met, all within | the same | the same | met, worst tree pin 0.593 ns | the same | met, worst tree pin 0.593 ns |
| DRC and LVS with the kit's decks, TopMetal2 spacing TM2.bR by our own check | DRC 0 with the main rules; the extra rules passed on this layout in release 1.4's `--only drc` run (2,192 s) and on the shared base layers in the base, functional-round and spare runs; LVS clean (SRAMs as black boxes), no TopMetal2 shape | the same GDS | the same GDS | DRC 0 with the main rules, and with the extra rules in a `--only drc` run (1,019 s), LVS clean, no TopMetal2 shape | the same GDS | DRC 0 with the main rules, and with the extra rules in a `--only drc` run (1,014 s), LVS clean, no TopMetal2 shape |
| Coverage of 90% of lines and branches, mutants 26 of 30 and 14 of 20 in control logic | 99.8% of lines, 99.7% of branches, mutants 29 of 30 and 16 of 20 | the same RTL | the same RTL | 99.8%, 99.7%, 29 of 30 and 16 of 20 | the same | the same |
| Power on the workload, of which the clock | 32.90 mW, 6.52 mW | 33.21 mW, 6.76 mW | 34.09 mW, 7.13 mW | 33.27 mW, 6.94 mW | 33.61 mW, 7.20 mW | 34.51 mW, 7.58 mW |
| Full sign-off | SIGNOFF PASS, release bars (31 passed) | SIGNOFF PASS, release bars (31 passed) | SIGNOFF PASS, release bars (31 passed) | SIGNOFF PASS, release bars (30 passed) | SIGNOFF PASS, release bars (30 passed) | SIGNOFF PASS, release bars (31 passed) |

The 52% and 70.0% utilizations are checked by `make check-floorplan` and `make check-floorplan-compact` in CI. The
shift-mode setup, port-register, coverage and mutant figures are those of the same runs' sign-off reports, and the
kit-Liberty rows come from `eco/grade_read.tcl` on the finished databases.

## What is closed and what is open

Closed in release 2.1 (commit 7fc486a):

- The compact part ships at 110 MHz. One timing round on the compact layout resized three cells (three moved, none
  added), and the flow meets 9.091 ns in both modes at both corners by both Liberty revisions (setup +0.131 ns by the
  kit's and +0.323 ns by the platform's, hold +0.048 ns and +0.073 ns, TNS 0), with the compact's tree, hold cells and
  spares unchanged (`runs/compact_110.rst`). It has base masks of its own, and its GDS passed the kit's extra DRC
  rules.
- One clean `make signoff` at commit 7fc486a built the nine databases and signed off the nine configurations, the six
  shipped ones with the release bars, with both extra-rule DRC runs and every own check passing
  (`runs/release_2_1.rst`). No run was killed: the highest peak was 10.86 GiB with four runs side by side.

Closed in release 2.0 (commit 67080c7):

- The compact derivative is laid out on a 70.0% rectangle of 3,673,376 um2 (goal at most 3,700,000 um2), with its
  spares designed in at placement, and closed in the flow at 9.615 ns by both Liberty revisions with no cell over the
  hold-cell limit (536 of 753), a register spread of 0.442 ns (limit 0.50 ns) and every clock-tree pin within 0.6 ns
  (`runs/compact_placement.rst`, `runs/compact_closure.rst`). Its sign-off figures are in the table above.
- The rebuild repeats: the scan stage no longer frees objects in the heap's order, so the clean run rebuilt the L's
  six databases equal byte for byte to release 1.4's and the compact ones to the development build's
  (`runs/route_repeat.rst`). `make signoff` checks the rebuilt spare GDS against a committed digest of the released
  base layers (`make check-base-layers`, PASS in that run).
- CI runs the derivative's flow through placement, its floorplan check and its early and placement sign-off in four
  groups side by side, in 642 s.

Open, in short (`runs/release_2_1.rst`, `runs/release_2_0.rst` and `runs/releases.rst`, Open items and limits of the checks, give each in full):

- Mutants 11, 96, 100, 103 and 110 survive in every shipped run of release 2.1, where sign-off set 90 aside by its rule
  and drew 110 (`wr_q` of `u_update_01` loaded without an update). The testbench is locked, so these stand as listed
  misses.
- By the kit's Liberty 0.1.4 the first afterglow cycle of the L's 110 MHz grade misses 9.091 ns by 0.013 ns. Sign-off
  reads the platform's 0.1.3, faster by 0.1 to 0.27 ns on the critical paths. The compact 110 MHz part meets both.
- Seventeen spare flops of the L sit up to 519 um from their cluster's gates. The metal round keeps changed nets off
  Metal5, and the 104 MHz round cannot yet mend a path with spare cells.
- The four-state simulation runs on the RTL as Yosys elaborates it. Counts of 8192 and more are reached only through
  the SRAM model's backdoor, and no N = 15 section is run to its last orbit.
- The SRAMs are black boxes to DRC and LVS, the density rules fail on the block alone (*lumihist integration notes*,
  Metal fill and density), the IR drop is static on one workload, and TM2.bR is measured by our own script.
- The compact 110 MHz part cannot take a metal revision made on the other compact folders' base layers, and no
  revision of either mask set has been made.
- The clock tree stage estimates wires with an RC from one routed L layout. On the rectangle its long branches read a
  third slower once extracted, which the derivative's settings allow for.

## Rebuilding a release

`make signoff` at this commit builds release 2.1 (commit 7fc486a): release 2.0's eight databases, the L's six, which
are release 1.4's (commit 1805fae), and the compact's two, and the compact 110 MHz database. Release 2.0 (commit
67080c7) is rebuilt by `make signoff` at its commit, with the same bytes. Releases 1.3 (commit b563e4e), 1.2 (commit e029b87), 1.1 (commit 014294a) and 1.0
(commit 4b02d78) are rebuilt by `make signoff` at their commits. `make gds` rebuilds the frozen base of release 1.1
under `build/lumihist/`, `make mask` the functional round of release 1.2, `make spare` the spare database, `make metal`
the 100 MHz database, `make eco` the 104 MHz one and `make grade` the 110 MHz one. `make compact-gds compact-104` builds
the derivative into `build/lumihist_compact/` and `build/lumihist_compact_104/`, and `make compact-110` its 110 MHz
database into `build/lumihist_compact_110/`.

## Tools

The flow needs the machine's installed EDA tools: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, SBY
with Z3, KLayout, the IHP SG13G2 kit under `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command, in four groups side by side: lock, design, bench, coverage and mutants of the base; lock, design and bench of the shipped function (the copy with both patches) and the proof; the L's flow through the clock tree with its early and placement sign-off and floorplan check; the derivative's flow through placement with its floorplan check and self-test, early and placement sign-off, then the model and log converter tests and the self-tests of the TopMetal2, spare reach, layer, scan and base-layer checks on small generated inputs |
| `make place` | synthesis, floorplan, power grid and placement of the L, with timing at 10.0 and 9.615 ns |
| `make check-floorplan`, `make check-floorplan-compact` | hold each placed design to its floorplan and scan targets |
| `make formal` | the bank updater proof |
| `make model-test` | the reference model's self-test |
| `make gds` | the L's flow through clock trees, routing, hold repair on the extracted routes and finishing to `build/lumihist/final.gds` (release 1.1's base) |
| `make mask`, `make spare`, `make metal`, `make eco`, `make grade` | the L's rounds: release 1.2's functional round, the spare round (the base-layer set), the metal-only round (100 MHz), the 104 MHz database and the 110 MHz one |
| `make compact-place`, `make compact-route-trial` | the derivative through placement with its spares, and a global route ahead of the tree to judge the arrangement |
| `make compact-gds`, `make compact-104` | the derivative to GDS at 9.615 ns (tree, leaf balancing, routing, hold, closing round, finishing), and its 104 MHz folder |
| `make compact-timing`, `make compact-views` | the derivative's flow timing at 9.615 ns by both Liberty revisions, and the views of both folders with their comparison |
| `make compact-110`, `make compact-110-views` | the reading of the compact layout at 9.091 ns, the timing round on it with its timing by both Liberty revisions, and the 110 MHz views compared with the other two compact folders' |
| `make check-base-layers` | the rebuilt spare GDS against the committed digest of the released base layers |
| `make views` | the hand-off views of the L's base and three shipped databases (GDS, LEF, Liberty and SPEF per corner, SDC per mode, netlist) and their comparison |
| `make log-converter-test`, `make long-section` | the log converter over the operating range, and one N = 13 section through the top |
| `make signoff` | rebuilds the nine databases to GDS, signs them off four at a time with three jobs each (the six shipped ones with the release bars, and the two compact GDS with base layers of their own once more with the kit's extra DRC rules), records each run's peak memory, and runs the own checks on each: clock report, scan shift and four-state simulations, cell counts, hold cells, TopMetal2 spacing, spare reach, layer comparisons and the base-layer digest, the rounds' cell totals, the operating-range tests and the views |

CI aims at 20 minutes. `.ci/run` passed on a clean clone with an empty HOME at commit 2a0f1c0 in 367 s after copying
the sources. Its groups took 278 s (bench, coverage and mutants), 258 s (shipped function 175 s, proof 83 s), 367 s
(the L's flow 335 s, early sign-off 17 s, placement sign-off 12 s, floorplan check 3 s) and 165 s (the derivative's
flow and checks 102 s, early sign-off 15 s, placement sign-off 11 s, the rest 37 s).

Build products go to `build/`, which may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (top `lumihist`) |
| `tb/` | self-checking top-level testbench and its reference functions |
| `model/` | bit-exact reference model in Python, its self-test, and the generators of `rtl/log2_table.sv` and `tests/cases/` |
| `formal/` | bounded proof of the bank updater against a counting model (SBY) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with the derivative's settings, floorplan, spares, balancing, closing round and 110 MHz round in `flow/compact/` |
| `eco/` | the patches of releases 1.2 and 1.3, the functional round, the spare round and its sites, the metal-only round, the 104 MHz round, the 110 MHz grade's timing reading, and their make fragment |
| `tests/` | the operating-range tests, the check self-tests, and the committed test vectors in `tests/cases/` |
| `scripts/` | the project's own checks beside sign-off, and the layout pictures |
| `signoff/` | sign-off configurations of the nine databases, the specification's limits and the compact derivative's own, and the power feed points of both outlines |
| `doc/` | specification, interface, integration notes and design review (reStructuredText) |
| `runs/` | table of runs, run records, release notes, layout pictures and report excerpts |
