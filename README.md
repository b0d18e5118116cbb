# lumihist

lumihist is the bunch-by-bunch zero-counting luminosity histogrammer of one 64-pad quadrant, in IHP SG13G2. For every
crossing slot of the orbit and each of four 16-pad groups it counts the orbits with no hit. At the end of each
luminosity section it converts the counts to mean interactions per crossing (mu = -ln(empty/orbits)), subtracts the
afterglow of preceding slots and streams the results over a 64-bit valid/ready link. It is one flat block of about
33,000 standard cells and eight 1024x64 single-port SRAMs, laid out on two outlines.

| outline | die | databases |
|---|---|---|
| L (`lumihist`) | 2611.68 x 2177.28 um box less a north-east notch of 870.72 x 869.40 um for the link serializer: 4.929 mm2 of die, 4.827 mm2 of core, 52.0% at floorplan | 100, 104 and 110 MHz |
| compact rectangle (`lumihist_compact`) | 2076.48 x 1769.04 um: 3.673 mm2 of die, 3.591 mm2 of core, 70.1% at floorplan | 100, 104 and 110 MHz |

Release 3.0 carries the function of release 1.3 with the repairs of `eco/repair.patch`: no stream starts under the
header of a section whose last orbit has begun, a section dropped before its stream started sets STREAM_OVERRUN, the
core drains its pipeline before every sweep, both sides of the link take a reset through synchronizers and clear at
their clock edges, and `reg_ack` alone samples the core's reset state. REVISION reads 0x00000300. Release 3.1 is the
same function on new layouts of both outlines, with an antenna diode beside every SRAM input that logic drives (624
cells), so REVISION still reads 0x00000300. Both outlines are laid out from the frozen RTL with every patch in `eco/`,
on their released outlines and pins. The L's 100 MHz
database is its spare database (`build/lumihist_spare`, `signoff/lumihist_spare_eco.toml`), and one timing round on it
makes the database that ships at 104 MHz (`build/lumihist_eco`, `signoff/lumihist_eco.toml`) and 110 MHz
(`build/lumihist_110`, `signoff/lumihist_110.toml`). The compact layout ships
at 100 MHz (`build/lumihist_compact`), 104 MHz (`build/lumihist_compact_104`) and 110 MHz (`build/lumihist_compact_110`, after a timing round that adds one hold buffer),
each with views and a sign-off configuration of its own. The compact part is 25.5% smaller than the L.

![The L's 100 MHz database and the compact one at one scale, spare clusters in orange (scripts/draw_layout_pair.py)](runs/layout_pair.png)

## Targets and results

The figures are those of release 3.1's layouts, which make built from the committed files at commit 243fc03; no
stage's inputs have changed since. `make signoff` at commit 6acf6be signed off the seven configurations, the six
shipped ones with the release bars, made the four extra-rule DRC runs and ran the own checks on every database, in the
development tree and not in a fresh clone (`runs/release_3_1.rst`). Sign-off is the `signoff` command, and only a run
that ends in `SIGNOFF PASS` is signed off. Every run is listed in `runs/index.rst`, and the notes of releases 1.0 to 3.0
are in `runs/releases.rst` and `runs/release_3_0.rst`.

| Target (specification) | L, 100 MHz | L, 104 MHz | L, 110 MHz | compact, 100 MHz | compact, 104 MHz | compact, 110 MHz |
|---|---|---|---|---|---|---|
| core_clk setup (5% OCV, 0.3 ns uncertainty), func at slow / fast, shift at slow | +0.392 / +2.682, +0.712 ns at 10.0 ns | +0.611 / +2.618, +0.631 ns at 9.615 ns | +0.377 / +2.383, +0.631 ns at 9.091 ns | +0.938 / +2.941, +0.800 ns at 10.0 ns | +0.766 / +2.768, +0.800 ns at 9.615 ns | +0.531 / +2.533, +0.800 ns at 9.091 ns |
| The same by the kit's Liberty 0.1.4, which the flow reads (slow setup / fast hold) | +0.303 / +0.034 ns at 10.0 ns, read outside make | +0.253 / +0.043 ns at 9.091 ns | +0.253 / +0.043 ns | +0.662 / +0.040 ns at 9.615 ns | +0.662 / +0.040 ns at 9.615 ns | +0.209 / +0.041 ns |
| Hold, 50 ps uncertainty, slow / fast corner | +0.259 / +0.062 ns | +0.259 / +0.075 ns | +0.259 / +0.075 ns | +0.212 / +0.065 ns | +0.212 / +0.065 ns | +0.212 / +0.066 ns |
| bx_clk 24.95 ns and sc_clk 50 ns, shift at 40 ns | met in both modes at every corner | met | met | met | met | met |
| Function of releases 3.0 and 3.1 (release 1.3's with the repairs, REVISION 0x00000300) | the bench passes on the RTL and both netlists, and equiv and rtl prove the netlist against the patched copy | the same | the same | the same, on the compact netlist | the same | the same |
| scan_en and scan_mode bounded to 8 ns in the shift mode | met | met | met | met | met | met |
| Crossings lost at 40.079 MHz (at most 0), core cycles per crossing with the FIFO backlogged (at most 2.0) | 0, 2.000 | 0, 2.000 at 9.615 ns | 0, 2.000 at 9.091 ns | 0, 2.000 | 0, 2.000 at 9.615 ns | 0, 2.000 at 9.091 ns |
| Cells of every round from the base (at most 4%) | 527 of 1,325 (spare round) | 535 of 1,325 (spare round, and the timing round's 1 added, 6 resized and 1 moved) | the same database | a base of its own | the same layout | 1 of 1,348 (one hold buffer) |
| Spare cells, every logic cell within 250 um of a complete cluster | 527 added by the spare round (at most 650), 31 complete clusters, worst 237.2 um | the same spares, all free | the same | 416 spare and 128 tie cells designed in, 32 complete clusters, worst 239.5 um | the same layout | the same spares, all free, worst 239.5 um |
| About 30,000 placed standard cells | 33,657 | 33,658 | 33,658 | 33,712 | 33,712 | 33,713 |
| Die area (L at most 5,686,400 um2, compact at most 3,700,000 um2) | 5,686,359 um2 box | the same | the same | 3,673,376 um2 | the same | the same |
| Hold cells (at most 753), core_clk register spread at the slow corner (at most 0.50 ns) | 571 on the base, 0.328 ns | 571 and the round's 1, 0.328 ns | the same | 515, 0.437 ns | the same | 516, 0.437 ns |
| Static IR drop within 3% per rail (the block's share 0.5%), 400 um chip TopMetal2 pitch | 0.030% (0.36 mV) | 0.031% (0.38 mV) | 0.033% (0.40 mV) | 0.031% (0.37 mV) | 0.032% (0.38 mV) | 0.034% (0.40 mV) |
| Registers at ports within 500 ps of the mean clock arrival | 0.095 ns | 0.095 ns | 0.095 ns | 0.112 ns | 0.112 ns | 0.112 ns |
| Slew, capacitance and fanout limits, and clock-path slew at every tree pin, corner and mode (0.6 ns, own clock report) | met, worst tree pin 0.245 ns | met, worst tree pin 0.245 ns | met, worst tree pin 0.245 ns | met, worst tree pin 0.366 ns | the same | the same |
| DRC and LVS with the kit's decks, antenna by the kit's deck made stricter, TopMetal2 spacing TM2.bR by our own check | DRC 0 with the main rules, and with the extra rules in a `--only drc` run, LVS clean (SRAMs as black boxes), no antenna marker, no TopMetal2 shape | the same, on base layers of its own with their own extra-rule run | the same GDS | DRC 0 with the main rules, and with the extra rules in a `--only drc` run, LVS clean (SRAMs as black boxes), no antenna marker, no TopMetal2 shape | the same GDS | the same, on base layers of its own (one cell more) with their own extra-rule run |
| Coverage of 90% of lines and branches, mutants 26 of 30 and 14 of 20 in control logic | 99.8% of lines, 99.7% of branches, mutants 29 of 30 and 14 of 20 | the same RTL | the same RTL | the same | the same | the same |
| Power on the workload, of which the clock | 33.43 mW, 7.03 mW | 33.77 mW, 7.28 mW | 34.67 mW, 7.67 mW | 33.37 mW, 7.03 mW | 33.72 mW, 7.29 mW | 34.62 mW, 7.69 mW |
| Full sign-off | SIGNOFF PASS, release bars (31 passed), own checks pass | SIGNOFF PASS, release bars (31 passed), own checks pass | SIGNOFF PASS, release bars (31 passed), own checks pass | SIGNOFF PASS, release bars (30 passed), own checks pass | SIGNOFF PASS, release bars (30 passed), own checks pass | SIGNOFF PASS, release bars (31 passed), own checks pass |

The 52.0% and 70.1% utilizations are checked by `make check-floorplan` and `make check-floorplan-compact` in CI. The
kit-Liberty row comes from `eco/grade_read.tcl`, which make runs on the finished databases of the timing rounds and the
compact. On the L's 100 MHz database it was run outside make, one session a corner, at 10.0 and 9.091 ns
(`runs/release_3_1.rst`).

## What is closed and what is open

Closed in release 3.1:

- The antenna rule on the SRAM inputs (*lumihist design review*, row F44). Release 3.0's L had a cumulative Metal2
  ratio of 228 and 220, against 200, on two address inputs of `u_cmem_01`, which sign-off's and the router's antenna
  checks do not see because the macro's own wiring to the gate is missing from its LEF view. Every SRAM input that
  logic drives now has a diode beside its pin that a straight Metal2 wire joins (`flow/sram_diodes.tcl`), and
  `make check-antenna` runs the kit's deck, made stricter so that a diode or driver protects a gate only from the
  layer that joins it, on every GDS of the configurations: no marker on any of them (`runs/release_3_1.rst`).
- The hold stage gives a driver that extraction reads over its capacitance limit a buffer for its farthest load. On the
  L that is `cap_buffer_0` on `res_data[34]`'s net, and on the compact nothing.
- By the kit's Liberty the L's 100 MHz database now has +0.034 ns of hold at the fast corner, where release 3.0's was
  7 ps short on one SRAM data input. This reading was made outside make (`runs/release_3_1.rst`).

Closed in release 3.0:

- Five faults of release 2.1's function are mended and tested (*lumihist design review*, rows F33 to F37). The three
  stream and sweep faults have phases in the bench's backpressure, sections and resets runs, which fail on release
  2.1's function (`make repair-tests-selftest`) and pass on the repaired one. The reset crossings have a gate-level
  simulation with skewed reset trees and next-state terms (`make reset-skew`): on release 2.1's function 27 of 51 bx
  resets set BCN_ERROR, 10 of 51 lose CONFIG_CHANGED, 5 of 51 leave CROSSINGS a mix of two counts and 9 of 25 core
  resets lose a write, and on the repaired one none does (`make reset-skew-selftest` requires the failures).
- The shift mode times `scan_en` and `scan_mode` with the 8 ns bound of the reset pins (row F38). A 40% input delay
  against each clock failed sign-off's constrained check on the pairs of one clock with another, and the 8 ns bound is
  tighter than that budget.
- A reading of the change found five more faults (rows F39 to F43): the bx side of the link now clears at its clock
  edge too, both link synchronizers are held released in scan mode, REVISION reads 0x00000300, and the documents say
  when STATUS shows a bx reset and how the write pointer and the applied toggle race.
- Both outlines are laid out anew on their released outlines (`runs/release_3_0.rst`). The L at 104 and 110 MHz needs
  one timing round on the spare database (9 cells, `res_ready` and two hold buffers). The compact layout's round at
  9.091 ns changes no cell.
- The compact flow splits long clock-tree nets, judged with the platform's clock wire values, balances the clock
  leaves a second time on the extracted routes between routing and the hold repair, pads SRAM clock pins that lie too
  far ahead on the extracted routes, and upsizes output-port drivers with long wires to their pins. The compact's
  tree-pin slew (0.695 ns in release 3.0's layout), its views (clock-to-output 11.11 ps off the static timing,
  tolerance 10 ps) and its core_clk register spread (0.709 ns at 90e21ac, limit 0.50 ns) now pass our own checks:
  0.401 ns, 8.07 ps and 0.401 ns.
- `make signoff` at commit 2cf026d gave SIGNOFF PASS for all seven configurations, the six shipped ones with the
  release bars, and the three extra-rule DRC runs passed (`runs/release_3_0.rst`). The compact layout was then rebuilt
  at commit 82f2df2, and `signoff run --release` gave SIGNOFF PASS for its three configurations and its extra-rule DRC
  run passed. At commit abcad03 the L's four configurations gave SIGNOFF PASS again (the three shipped ones with the
  release bars) and `make own-checks` passed on every database. These were single runs in the development tree, not
  `make signoff` and not a fresh clone, and the L's two extra-rule DRC runs were not made again on its rebuilt GDS
  files (their base layers equal release 3.0's).

Open, in short (`runs/release_3_1.rst`, `runs/release_3_0.rst` and `runs/releases.rst` give each in full):

- Mutants 29 of 30 and 14 of 20 in control logic, the second at its bar with no margin. 11, 90, 97, 101 and 104 are the
  earlier survivors, and 105 (the drain counter's enable stuck at 1) and 109 (`load_toggle` without its reset) are new
  and have no test (`runs/mutants.rst`).
- The L's 104 and 110 MHz databases have base layers of their own, so a metal revision of the L is drawn twice. The
  compact's 110 MHz database has base layers of its own too, since its round adds one hold buffer, so a metal revision
  of the compact is drawn twice as well. Spare flops of the L sit up to 477 um from their cluster's gates.
- Row F39's case (skew inside one reset tree) and row F41's (a reset pin low in scan mode) have no test. The
  bench's bx-reset phase catches release 2.1's fault at 10 ns, but not with every seed at 9.091 ns.
- The abstracts of release 3.1 were compared with one another, not with those of releases 1.4 and 3.0.
- The SRAMs are black boxes to DRC and LVS, the density rules fail on the block alone (*lumihist integration notes*,
  Metal fill and density), the IR drop is static on one workload, and TM2.bR is measured by our own script.

## Rebuilding a release

`make signoff` at this commit builds release 3.1: the L's base (`make gds`), its 100 MHz spare database (`make spare`),
the timing round that ships at 104 and 110 MHz (`make eco`, `make grade`), and the compact layout at 100, 104 and
110 MHz (`make compact-gds compact-104 compact-110`). The functional round of release 1.2 and the metal round of release
1.3 worked on release 1.1's layout. Their scripts stay in `eco/` outside make signoff and CI, and they run at the
commits of those releases, e029b87 and b563e4e. Release 3.0 is rebuilt by `make signoff` at commit a0b8732, release
2.1 by `make signoff` at commit 7fc486a, release 2.0 at commit 67080c7, and releases 1.3 (commit b563e4e), 1.2 (commit
e029b87), 1.1 (commit 014294a) and 1.0 (commit 4b02d78) at their commits.

## Tools

The flow needs the machine's installed EDA tools: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, SBY
with Z3, KLayout, the IHP SG13G2 kit under `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command, in four groups side by side: lock, design, bench, coverage and mutants of the base; lock, design and bench of the 100 MHz database's configuration, the proof, the reset-skew simulation and the self-tests of it and of the repairs' tests; the L's flow through the clock tree with its early and placement sign-off and floorplan check; the derivative's flow through placement with its floorplan check and self-test, early and placement sign-off, then the model and log converter tests and the self-tests of the TopMetal2, antenna, spare reach, layer, scan and base-layer checks on small generated inputs |
| `make repair-src` | the copy of the sources with every patch in `eco/`, which both outlines synthesize |
| `make place` | synthesis, floorplan, power grid and placement of the L, with timing at 10.0 and 9.615 ns |
| `make check-floorplan`, `make check-floorplan-compact` | hold each placed design to its floorplan and scan targets |
| `make formal` | the bank updater proof |
| `make model-test` | the reference model's self-test |
| `make reset-skew`, `make reset-skew-selftest`, `make repair-tests-selftest` | the reset-skew simulation on the repaired copy, the same on release 2.1's copy (must fail), and the repairs' bench phases on release 2.1's copy (must fail) |
| `make gds` | the L's flow through clock trees, routing, hold repair on the extracted routes and finishing to `build/lumihist/final.gds` |
| `make spare`, `make eco`, `make grade` | the L's rounds: the spare round (the 100 MHz database), the timing round at 9.091 ns (the 104 MHz database) and the 110 MHz grade |
| `make compact-place`, `make compact-route-trial` | the derivative through placement with its spares, and a global route ahead of the tree to judge the arrangement |
| `make compact-gds`, `make compact-104` | the derivative to GDS at 9.615 ns (tree, leaf balancing, routing, hold, closing round, finishing), and its 104 MHz folder |
| `make compact-timing`, `make compact-views` | the derivative's flow timing at 9.615 ns by both Liberty revisions, and the views of both folders with their comparison |
| `make compact-110`, `make compact-110-views` | the reading of the compact layout at 9.091 ns, the timing round on it with its timing by both Liberty revisions, and the 110 MHz views compared with the other two compact folders' |
| `make check-base-layers` | the rebuilt spare GDS against the committed digest of release 3.1's base layers |
| `make check-antenna`, `make check-antenna-selftest` | the kit's antenna deck, made stricter so that a diode or driver protects a gate only from the layer that joins it, on the five distinct GDS files of the configurations, and its self-test on generated gates |
| `make views` | the hand-off views of the L's base and three shipped databases (GDS, LEF, Liberty and SPEF per corner, SDC per mode, netlist) and their comparison |
| `make log-converter-test`, `make long-section` | the log converter over the operating range, and one N = 13 section through the top |
| `make signoff` | rebuilds the seven databases to GDS, signs them off four at a time with three jobs each (the six shipped ones with the release bars, and the four sets of base layers once more with the kit's extra DRC rules), records each run's peak memory, and runs the own checks on each: the reset-skew and repair tests, clock report, scan shift and four-state simulations, cell counts, hold cells, TopMetal2 spacing, spare reach, layer comparison and the base-layer digest, the rounds' cell totals, the operating-range tests, the views and the stricter antenna deck |

CI aims at 20 minutes. `.ci/run` passed on a clean clone of commit bac23e8 with an empty HOME in 667 s after copying
the sources (11 min 7 s in all). Its groups took 667 s (bench, coverage and mutants), 602 s (the 100 MHz database's
bench 198 s, proof 112 s, reset-skew simulation and the repairs' self-tests 292 s), 456 s (the L's flow 413 s, early
sign-off 20 s, placement sign-off 17 s, floorplan check 6 s) and 189 s (the derivative's flow and checks, the antenna
self-test among them). Each of the groups' makes writes a stage stamp file of its own and renames it, so that
parallel makes never share one.

Build products go to `build/`, which may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL as frozen, one module per file (top `lumihist`) |
| `tb/` | self-checking top-level testbench and its reference functions, as locked |
| `model/` | bit-exact reference model in Python, its self-test, and the generators of `rtl/log2_table.sv` and `tests/cases/` |
| `formal/` | bounded proof of the bank updater against a counting model (SBY) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with the derivative's settings, floorplan, spares, balancing and closing round in `flow/compact/` |
| `eco/` | the patches (mask of release 1.2, REVISION of release 1.3, the repairs of release 3.0 and their tests), the spare round and its sites, the timing round of both outlines, the grade's timing reading, the rounds of releases 1.2 and 1.3 on release 1.1's layout, and their make fragment |
| `tests/` | the reset-skew simulation, the operating-range tests, the check self-tests, and the committed test vectors in `tests/cases/` |
| `scripts/` | the project's own checks beside sign-off, and the layout pictures |
| `signoff/` | sign-off configurations of the seven databases, the specification's limits and the compact derivative's own, and the power feed points of both outlines |
| `doc/` | specification, interface, integration notes and design review (reStructuredText) |
| `runs/` | table of runs, run records, release notes, layout pictures and report excerpts |
