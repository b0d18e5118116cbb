# lumihist

lumihist is the bunch-by-bunch zero-counting luminosity histogrammer of one 64-pad quadrant, in IHP SG13G2. For every
crossing slot of the orbit and each of four 16-pad groups it counts the orbits with no hit. At the end of each
luminosity section it converts the counts to mean interactions per crossing (mu = -ln(empty/orbits)), subtracts the
afterglow of preceding slots and streams the results over a 64-bit valid/ready link. It is one flat block of about
32,000 standard cells and eight 1024x64 single-port SRAMs, laid out on two outlines.

| outline | die | databases |
|---|---|---|
| L (`lumihist`) | 2611.68 x 2177.28 um box (5,686,359 um2) less a north-east notch of 870.72 x 869.40 um (x above 1740.96 um, y above 1307.88 um), so 4.929 mm2 of die and 4.827 mm2 of core, 52% utilization at floorplan | release 1.4 at 100, 104 and 110 MHz, shipped |
| compact rectangle (`lumihist_compact`) | at most 3,700,000 um2, core inset by about 10 um on every side, 70% utilization at floorplan | release 2.0 at 100 and 104 MHz, being built |

The three databases of release 1.4 are one layout signed off at three core clock periods. All three are built by ECO
rounds on the routed base of release 1.1, carry the spare cells and the REVISION register (it reads 0x00000103), and
keep the base layers of release 1.3. The RTL is frozen at commit 41e5bdf, and releases 1.2 and 1.3 change it only
through `eco/mask.patch` and `eco/revision.patch`.

Release 2.0 adds `lumihist_compact`, with the function of release 1.3 (the RTL with both patches). Its netlist, spare
cells included, is about 2.52 mm2 of cells and macros, placed on a plain rectangle of about 3.60 mm2 of core. It shares
the L's timing, port, power and throughput limits and adds the die limit (`signoff/lumihist_compact.limits.toml`),
against the L's 4.93 mm2 of die and 5.69 mm2 bounding box. It will ship at 100 MHz (`build/lumihist_compact`,
`signoff/lumihist_compact.toml`) and at 104 MHz (`build/lumihist_compact_104`, `signoff/lumihist_compact_104.toml`).
Neither database has been built yet. The L's three shipped databases stay as they are.

![The L of release 1.4 and the compact rectangle of release 2.0 at one scale, drawn by scripts/draw_layout_pair.py](runs/layout_pair.png)

## Targets and results

The L figures come from the clean `make signoff` of release 1.4 at commit 1805fae (`runs/release_1_4.rst`), which signed
off the three shipped databases with the release bars. Sign-off is the `signoff` command, and only a run that ends in
`SIGNOFF PASS` is signed off. The notes and tables of releases 1.0 to 1.4, with the earlier targets table of release
1.3, are in `runs/releases.rst`, and every run is listed in `runs/index.rst`.

| Target (specification) | L, 100 MHz | L, 104 MHz | L, 110 MHz | compact, 100 MHz | compact, 104 MHz |
|---|---|---|---|---|---|
| core_clk setup at the slow corner (5% OCV, 0.3 ns uncertainty), func at slow / fast, shift at slow | +0.585 / +2.799, +1.480 ns at 10.0 ns | +0.412 / +2.626, +1.480 ns at 9.615 ns | +0.178 / +2.392, +1.480 ns at 9.091 ns | not yet built | not yet built |
| Hold, 50 ps uncertainty, slow / fast corner | +0.219 / +0.042 ns | +0.219 / +0.042 ns | +0.219 / +0.042 ns | not yet built | not yet built |
| bx_clk 24.95 ns and sc_clk 50 ns, shift at 40 ns | met in both modes at every corner | met | met | not yet built | not yet built |
| Function of release 1.3 (one mask per section, REVISION) | the bench passes on the RTL and the netlist, and equiv and rtl prove the netlist against the patched copy | the same | the same | not yet built | not yet built |
| Crossings lost at 40.079 MHz (at most 0), core cycles per crossing with the FIFO backlogged (at most 2.0) | 0, 2.000 | 0, 2.000 | 0, 2.000 | not yet built | not yet built |
| ECO cells of every round from the base (at most 1,290, 4%) | 621 | 621 | 621 | not yet built | not yet built |
| Spare round: at most 645 cells added (2%), none removed, resized or moved | 561, 0, 0, 0; every logic cell within 250 um of a complete cluster on the spare database (worst 245.1 um) | the same base layers | the same base layers | not yet built | not yet built |
| Metal round: no cell changed, only Metal1 to Metal5 and Via1 to Via4 | 0 cells, 54 nets routed again, 9 layers differ, all metal and via | the same GDS | the same GDS | not yet built | not yet built |
| About 30,000 placed standard cells | 32,837 | 32,837 | 32,837 | not yet built | not yet built |
| Die area (L at most 5,686,400 um2, compact at most 3,700,000 um2) | 5,686,359 um2 box | the same | the same | not yet built | not yet built |
| Static IR drop within 3% per rail (the block's share 0.5%), 400 um chip TopMetal2 pitch | 0.026% (0.31 mV) | 0.027% (0.33 mV) | 0.028% (0.34 mV) | not yet built | not yet built |
| Registers at ports within 500 ps of the mean clock arrival | 0.201 ns | 0.201 ns | 0.201 ns | not yet built | not yet built |
| Slew, capacitance and fanout limits, and clock-path slew at every tree pin, corner and mode (0.6 ns, own clock report) | met, all within | the same | the same | not yet built | not yet built |
| DRC and LVS with the kit's decks, TopMetal2 spacing TM2.bR by our own check | DRC 0 with the main rules, and with the extra rules in a `--only drc` run (2,192 s), LVS clean (SRAMs as black boxes), no TopMetal2 shape | the same GDS | the same GDS | not yet built | not yet built |
| Coverage of 90% of lines and branches, mutants 26 of 30 and 14 of 20 in control logic | 99.8% of lines, 99.7% of branches, mutants 29 of 30 and 16 of 20 | the same RTL | the same RTL | not yet built | not yet built |
| Power on the workload, of which the clock | 32.90 mW, 6.52 mW | 33.21 mW, 6.76 mW | 34.09 mW, 7.13 mW | not yet built | not yet built |
| Full sign-off | SIGNOFF PASS, release bars | SIGNOFF PASS, release bars (run again alone) | SIGNOFF PASS, release bars | not yet built | not yet built |

The 52% utilization of the L is checked by `make check-floorplan` in CI. The shift-mode setup, port-register, coverage
and mutant figures of the L are those of the same run's sign-off reports.

## What is closed and what is open

Closed in release 1.4:

- The 110 MHz grade passes sign-off at 9.091 ns with the release bars as a metal revision of the spare database, on
  release 1.3's layout and on the rebuild, with every own check passing on it.
- The kit's extra DRC rules, which `--release` leaves out on a block of over 10,000 cells, passed on the shipped GDS
  (3 of 3 items). The three shipped GDS files are the same bytes.

Open, in short (`runs/releases.rst`, Open items and limits of the checks, gives each in full):

- The compact databases have not been built, so none of their targets is checked yet.
- `make signoff` at this commit does not repeat release 1.3's routes, because the hold repair names its buffers in
  another order. The rebuild is a new layout on the same base layers, and its metal round uses 17 spares (15 in 1.3).
  The clean runs of releases 1.3 and 1.4 were made in steps in one fresh clone.
- By the kit's Liberty 0.1.4, which the flow reads, the grade's first afterglow cycle misses 9.091 ns by 0.013 ns.
  Sign-off reads the platform's 0.1.3, faster by 0.1 to 0.27 ns on the critical paths.
- Seventeen spare flops sit up to 519 um from their cluster's gates. The metal round keeps changed nets off Metal5,
  and the 104 MHz round cannot yet mend a path with spare cells.
- The four-state simulation runs on the RTL as Yosys elaborates it. Counts of 8192 and more are reached only through
  the SRAM model's backdoor, no N = 15 section is run to its last orbit, and mutants 11, 90, 96, 100 and 103 survive.
  The functional round's patch is found by random simulation and proved by sign-off's equiv check.
- The SRAMs are black boxes to DRC and LVS, the density rules fail on the block alone (*lumihist integration notes*,
  Metal fill and density), the IR drop is static on one workload, and TM2.bR is measured by our own script.
- The clock tree stage estimates wires with an RC from one routed layout, and the detailed router does not always
  repeat at eight threads.

## Rebuilding a release

Release 1.4 is made from commit 1805fae, and `make signoff` at this commit builds its six databases. Releases 1.3
(commit b563e4e), 1.2 (commit e029b87), 1.1 (commit 014294a) and 1.0 (commit 4b02d78) are rebuilt by `make signoff` at
their commits. At this commit `make gds` still rebuilds the frozen base of release 1.1 under `build/lumihist/`, which
`signoff/lumihist.toml` signs off, and `make mask` the functional round of release 1.2 under `build/lumihist_mask/`,
from which the spare round starts. `make spare` builds the spare database, `make metal` the 100 MHz database, `make eco`
the 104 MHz database and `make grade` the 110 MHz one.

## Tools

The flow needs the machine's installed EDA tools: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, SBY
with Z3, KLayout, the IHP SG13G2 kit under `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: the model self-test, the log converter test, lock, design, bench, coverage and mutant checks of the base, lock, design and bench of the shipped function (the copy with the patches of releases 1.2 and 1.3), the proof, the flow through global placement and the clock tree, the early sign-off on the placed database, the floorplan check, and the self-tests of the TopMetal2 spacing check, the spare reach check, the layer comparison and the scan check's spare rule on small generated inputs. It leaves the layouts of all six databases, their sign-off and the own checks on them to `make signoff` |
| `make place` | synthesis, floorplan, power grid and placement, with timing at 10.0 and 9.615 ns |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make formal` | the bank updater proof |
| `make model-test` | the reference model's self-test |
| `make gds` | the flow through clock trees, routing, hold repair on the extracted routes and finishing to `build/lumihist/final.gds` (release 1.1's base) |
| `make mask` | release 1.2's functional round on the base: the patched copy, its synthesis, the patch and the round, into `build/lumihist_mask/` |
| `make spare` | the spare round on the functional round's database, into `build/lumihist_spare/`, the base-layer set of release 1.3 |
| `make metal` | the metal-only round: REVISION from spare cells on the spare database, into `build/lumihist_metal/` (100 MHz) |
| `make eco` | the 104 MHz database from the metal database, into `build/lumihist_eco/` |
| `make grade` | the 110 MHz database: the metal database timed at 9.091 ns with both Liberty sets and its endpoints grouped by path, into `build/lumihist_110/` |
| `make check-spare-reach`, `make check-spare-reach-metal`, `make check-spare-reach-110`, `make check-layers-metal`, `make check-layers-eco`, `make check-layers-110` | every logic cell within 250 um of a complete cluster of free spares on the spare database, the same reach and the free spares of each cluster as figures on the metal database and the grade, and the layers of each shipped GDS against the spare database's |
| `make views` | the hand-off views of the base and the three shipped databases (GDS, LEF, Liberty and SPEF per corner, SDC per mode, netlist) and their comparison |
| `make log-converter-test`, `make long-section` | the log converter over the operating range, and one N = 13 section through the top |
| `make signoff` | rebuilds the six databases to GDS, signs them off side by side (the three shipped ones with the release bars), and runs the own checks on each: clock report, scan shift and four-state simulations, cell counts, the hold-cell count of the base, the TopMetal2 spacing (TM2.bR) on every GDS file, the spare reach and the layer comparison, the rounds' cell totals, the operating-range tests and the views |

CI aims at 20 minutes. `.ci/run` passed its 12 steps on a clean clone with an empty HOME and THREADS=4 at commit
1805fae, the last change to a script, source or configuration that CI runs, in 2,365 s, while the clean run's six
sign-off runs and a seventh went on beside it. At 25f448e it passed in 1,410 s beside the clean run's routing, and
alone it took 1,248 s at 1517bea.

Build products go to `build/`, which may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (top `lumihist`) |
| `tb/` | self-checking top-level testbench and its reference functions |
| `model/` | bit-exact reference model in Python, its self-test, and the generators of `rtl/log2_table.sv` and `tests/cases/` |
| `formal/` | bounded proof of the bank updater against a counting model (SBY) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `eco/` | the patches of releases 1.2 and 1.3, the functional round, the spare round and its sites, the metal-only round, the 104 MHz round, the 110 MHz grade's timing reading, and their make fragment |
| `tests/` | the operating-range tests, the check self-tests, and the committed test vectors in `tests/cases/` |
| `scripts/` | the project's own checks beside sign-off, and the layout pictures |
| `signoff/` | sign-off configurations of the six databases, the specification's limits and the compact derivative's own |
| `doc/` | specification, interface, integration notes and design review (reStructuredText) |
| `runs/` | table of runs, run records, release notes, layout pictures and report excerpts |
