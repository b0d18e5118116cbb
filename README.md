# lumihist

lumihist is the bunch-by-bunch zero-counting luminosity histogrammer of one 64-pad quadrant, in IHP SG13G2. For every
crossing slot of the orbit and each of four 16-pad groups it counts the orbits with no hit, and at the end of each
luminosity section it converts the counts to mean interactions per crossing (mu = -ln(empty/orbits)), subtracts the
afterglow of preceding slots and streams the results over a 64-bit valid/ready link. It is one flat block of about 32,000
standard cells and eight 1024x64 single-port SRAMs on an L-shaped outline. Two databases ship: the base at 100 MHz, and
a 104 MHz database made from it by one timing ECO round.

![Routed layout of the 104 MHz database](runs/layout.png)

## Release 1.1

Release 1.1 is made from commit 014294a. It keeps the RTL, the placed netlist, pins and outline of release 1.0 and rebuilds
the core_clk tree: regional register trees under our own shortest-path top tree, the SRAMs on a branch of their own, and
every subtree balanced at its root once the tree is complete (*lumihist specification*, Clock tree). One `make signoff`
from a clean checkout gave **SIGNOFF PASS for both databases**, every own check passing on each, and `signoff run
--release` passed on both configurations (`runs/release_1_1.rst`). Its abstracts have the same pins, SIZE and OVERLAP
outline as release 1.0's.

| Clock tree and hold, base database | release 1.0 | release 1.1 |
|---|---|---|
| core_clk register spread, slow corner (target at most 0.50 ns) | 1.223 ns | 0.410 ns |
| core_clk mean insertion, slow corner (target at most 2.36 ns) | 2.358 ns | 2.040 ns |
| Hold cells in the final database (target at most 753) | 1,507 | 675 |
| Clock power on the workload (target below 7.21 mW) | 7.21 mW | 6.50 mW |
| Hold at global route, before its repair | -0.552 ns | -0.089 ns |
| Route stage | 31.6 min | 10.6 min, and 2.7 min of hold repair on the extracted routes |

## Release 1.0

Release 1.0 is made from commit 4b02d78, and `make signoff` at that commit rebuilds it (`runs/release_1_0.rst`). Its
clean run gave SIGNOFF PASS for both databases, and `signoff run --release` passed on both.

## Targets and results

Sign-off is the `signoff` command. Every figure below comes from the clean `make signoff` of release 1.1 at commit
014294a (`runs/release_1_1.rst`) unless the run column names another. The table of runs is `runs/index.rst`, which keeps
the rows of release 1.0.

| Target (specification) | Base, 100 MHz | 104 MHz, by ECO | Run |
|---|---|---|---|
| core_clk period, setup at the slow corner (5% OCV, 0.3 ns uncertainty) | 10.0 ns: +0.606 ns (func), +2.207 ns (shift) | 9.615 ns: +0.433 ns (func), +2.207 ns (shift) | release 1.1 |
| Hold, 50 ps uncertainty, slow and fast corners | +0.040 ns worst (fast) | +0.040 ns worst (fast) | release 1.1 |
| bx_clk 24.95 ns and sc_clk 50 ns; shift at 40 ns | met in both modes at every corner | met in both modes at every corner | release 1.1 |
| ECO: at most 4% of the base's instances added, resized or moved | - | 10 (10 added, 0 resized, 0 moved) of 32,257, 0.03% | release 1.1 |
| ECO: function, macros, pins, outline and grid frozen | - | equiv, rtl and frozen checks pass (logic, ports, pins, pin order, outline, clock tree, placement) | release 1.1 |
| Crossings lost at 40.079 MHz (at most 0) | 0 | 0 | release 1.1, bench `test=workload` |
| Core cycles per crossing, FIFO backlogged (at most 2.0) | 2.000 | 2.000 | release 1.1, bench `test=backlog` |
| Utilization 52% at floorplan, on the L | 52.0% at floorplan | same placement | `make check-floorplan` in CI |
| About 30,000 placed standard cells | 32,257 | 32,267 | release 1.1 |
| Outline goal, die at most 5,686,400 um2 | 5,686,359 um2 (2611.68 x 2177.28 um box) | the same | release 1.1 |
| Static IR drop within 3% per rail (the block's share 0.5%) | 0.026% (0.31 mV) at a 400 um chip TopMetal2 pitch | 0.027% (0.32 mV) | release 1.1 |
| Registers at ports within 500 ps of the mean clock arrival | 0.198 ns | 0.198 ns | release 1.1 |
| Clock-path slew at every tree pin, corner and mode (0.6 ns limit) | all within | all within | release 1.1, own clock report |
| TopMetal2 spacing TM2.bR, measured by our own check | no TopMetal2 shape | no TopMetal2 shape | release 1.1, `make check-tm2` |
| Slew, capacitance and fanout limits | met | met | release 1.1 |
| DRC and LVS with the kit's decks | DRC 0, LVS clean (SRAMs as black boxes) | DRC 0, LVS clean | release 1.1 |
| Coverage of 90% of lines and branches | 99.8% of lines, 99.7% of branches | the same RTL | release 1.1 |
| Mutants: 26 of 30, 14 of 20 in control logic | 26 of 30, 15 of 20 (survivors in `runs/mutants.rst`) | the same RTL | release 1.1 |
| Power on the workload | 32.5 mW, of which the clock 6.50 mW | 33.1 mW, clock 6.74 mW | release 1.1 |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS | release 1.1 |

The L outline is 2611.68 x 2177.28 um with the north-east notch of 870.72 x 869.40 um (x above 1740.96 um, y above
1307.88 um), 4.929 mm2 of die and 4.827 mm2 of core. The RTL is frozen at commit 41e5bdf.

## Open items and limits of the checks

- The four-state simulation of the RTL runs on the RTL as Yosys elaborates it (processes turned into flops and muxes),
  because Icarus 13 cannot read `rtl/register_file.sv` itself. It passes, and fails as it must on a copy of the RTL
  without the reset value of `res_valid` (`make check-xprop check-xprop-selftest`).
- Counts of 8192 and more are tested outside the sign-off bench: the log converter alone over every count for N = 12 to
  15 (in CI), and one N = 13 section through the top (in `make signoff`). The mutant draw of sign-off still counts
  survivors 5 and 23 (`runs/operating_range.rst`).
- The SRAMs are black boxes to DRC and LVS. The density rules fail on the block alone, so the chip must fill over it
  (`doc/integration.rst`, Metal fill and density). The IR drop is static, at the typical corner, on one workload.
- The kit's TM2.bR rule, as KLayout runs its deck, did not flag two 6 um TopMetal2 lines 4 um apart, so the project
  measures the rule with its own script. The block draws no TopMetal2 (`doc/integration.rst`, Supply).
- The clock tree stage estimates its wires with an RC taken from one routed layout of the new tree (`runs/clock_tree.rst`,
  attempt 8). It is not derived again for each build, and the routed subtree means still lie 0.27 ns apart.
- The detailed router's track assignment does not always repeat at eight threads: one clean rebuild of release 1.0
  routed 3,207 nets differently from the others (`runs/clean_signoff_1751ace.rst`). The clean run of release 1.1 gave
  the same final DEF as the development build of its flow.
- The flow and the ECO time with the kit's standard-cell Liberty, which reads 0.1 to 0.27 ns slower on the critical paths
  than the platform's copy that sign-off reads, so the flow's own slack figures are pessimistic (`runs/eco_round1.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (top `lumihist`) |
| `tb/` | self-checking top-level testbench and its reference functions |
| `model/` | bit-exact reference model in Python, its self-test, and the generators of `rtl/log2_table.sv` and `tests/cases/` |
| `formal/` | bounded proof of the bank updater against a counting model (SBY) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `eco/` | the timing ECO rounds on the routed base database, and their make fragment |
| `tests/` | the operating-range tests, the check self-tests, and the committed test vectors in `tests/cases/` |
| `scripts/` | the project's own checks beside sign-off |
| `signoff/` | sign-off configurations of both databases and the specification's limits |
| `doc/` | specification, interface, integration notes and design review (reStructuredText) |
| `runs/` | table of runs, run records, layout picture and report excerpts |

## Tools

The flow needs the machine's installed EDA tools: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, SBY
with Z3, KLayout, the IHP SG13G2 kit under `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. Only a
run that ends in `SIGNOFF PASS` is signed off.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: the model self-test, the log converter test, lock, design, bench, coverage and mutant checks, the proof, the flow through global placement and the clock tree, the early sign-off on the placed database, the floorplan check, and the TopMetal2 spacing check's self-test |
| `make place` | synthesis, floorplan, power grid and placement, with timing at 10.0 and 9.615 ns |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make formal` | the bank updater proof |
| `make model-test` | the reference model's self-test |
| `make gds` | the flow through clock trees, routing, hold repair on the extracted routes and finishing to `build/lumihist/final.gds` |
| `make eco` | the 104 MHz database by the ECO rounds on the base, into `build/lumihist_eco/` |
| `make views` | the hand-off views of both databases (GDS, LEF, Liberty and SPEF per corner, SDC per mode, netlist) and their comparison |
| `make log-converter-test`, `make long-section` | the log converter over the operating range, and one N = 13 section through the top |
| `make signoff` | rebuilds both databases to GDS, signs them off side by side, and runs the own checks on each: clock report, scan shift and four-state simulations, cell counts, the hold-cell count of the base, the TopMetal2 spacing (TM2.bR) on both GDS files, the ECO's cell total, the operating-range tests and the views |

Build products go to `build/`, which may be a link to a cache folder.
