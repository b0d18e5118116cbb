# lumihist

lumihist is the bunch-by-bunch zero-counting luminosity histogrammer of one 64-pad quadrant, in IHP SG13G2. For every
crossing slot of the orbit and each of four 16-pad groups it counts the orbits with no hit, and at the end of each
luminosity section it converts the counts to mean interactions per crossing (mu = -ln(empty/orbits)), subtracts the
afterglow of preceding slots and streams the results over a 64-bit valid/ready link. It is one flat block of about 33,000
standard cells and eight 1024x64 single-port SRAMs on an L-shaped outline, with a base database at 100 MHz and a 104 MHz
database to be made from it by timing ECO.

![Routed layout](runs/layout.png)

## Targets and results

Sign-off is the `signoff` command. The base database at 100 MHz is **signed off**: the full run at commit 76a89fa gave SIGNOFF
PASS, and the project's own checks passed on the same build. The 104 MHz database, to be made from it by timing ECO,
does not exist yet. The figures name their run; the
run records are under `runs/`, with the table of runs in `runs/index.rst`.

| Target (specification) | Measured | Run |
|---|---|---|
| core_clk 10.0 ns, setup at the slow corner (5% OCV, 0.3 ns uncertainty) | +0.348 ns (func), +2.168 ns (shift), 0 endpoints missing | sign-off at 76a89fa (`runs/signoff_pass.rst`) |
| core_clk hold, 50 ps uncertainty, slow and fast corners | +0.024 ns worst (fast corner) | sign-off at 76a89fa (`runs/signoff_pass.rst`) |
| core_clk 9.615 ns (104 MHz, by ECO) | ECO not started; logic depth at placement: WNS -0.096 ns, TNS -0.19 ns | placement at 41e5bdf (`runs/placement_transport.rst`) |
| bx_clk 24.95 ns and sc_clk 50 ns, both modes; shift at 40 ns | met in both modes at every corner | sign-off at 76a89fa (`runs/signoff_pass.rst`) |
| Crossings lost at 40.079 MHz (at most 0) | 0 | bench `test=workload`, CI at a912831 |
| Core cycles per crossing, FIFO backlogged (at most 2.0) | 2.000 | bench `test=backlog`, CI at a912831 |
| Utilization 52% at floorplan, on the L | 52.0% at floorplan, 53.3% placed | `make check-floorplan`, CI at a912831 |
| About 30,000 placed standard cells | 33,012 cells in the final layout (29,943 at placement) | sign-off at 76a89fa (`runs/signoff_pass.rst`) |
| Static IR drop within 3% per rail | 0.06% (0.77 mV), at an assumed 100 um chip TopMetal2 pitch | sign-off at 76a89fa (`runs/signoff_pass.rst`) |
| Registers at ports within 500 ps of the mean clock arrival | 0.440 ns | sign-off at 76a89fa (`runs/signoff_pass.rst`) |
| Slew, capacitance and fanout limits | met, no pin over | sign-off at 76a89fa (`runs/signoff_pass.rst`) |
| DRC and LVS with the kit's decks | DRC 0, LVS clean (the SRAMs as black boxes; density not checked) | sign-off at 76a89fa (`runs/signoff_pass.rst`) |
| Coverage of 90% of lines and branches | 99.8% of lines, 99.7% of branches | sign-off at 76a89fa (`runs/signoff_pass.rst`) |
| Mutants: 26 of 30, 14 of 20 in control logic | 26 of 30, 15 of 20 (9 survivors, each explained in `runs/mutants.rst`) | sign-off at 76a89fa |
| Full sign-off | SIGNOFF PASS (29 checks passed, 5 not applicable) | sign-off at 76a89fa (`runs/signoff_pass.rst`) |

The L outline on the frozen netlist is 2611.68 x 2177.28 um with the north-east notch of 870.72 x 869.40 um (x above
1740.96 um, y above 1307.88 um), which gives 4.929 mm2 of die and 4.827 mm2 of core.

The RTL is frozen at commit 41e5bdf. A later RTL change needs a reason from a report, a review finding or a failing test.

## Open items and limits of the checks

- The 104 MHz database has not been made. At placement the frozen RTL missed 9.615 ns by 0.096 ns on three endpoints, all
  behind one weak gate of the afterglow unit's slot-0 decode, which sizing can cure.
- The four-state simulation runs on the synthesized netlist only: Icarus 13 cannot elaborate `rtl/register_file.sv`, and
  the check prints that the RTL run was not made.
- Counts of 8192 and more (sections of 2^13 orbits and longer) are not exercised by the bench, which would need minutes
  of simulation per section; `runs/mutants.rst` lists the surviving mutants and why.
- The IR drop figure assumes the chip feeds the block at every crossing of a 100 um TopMetal2 grid with its TopMetal1
  straps. The block draws nothing on TopMetal2, so the TopMetal2 spacing rule of the kit has nothing to judge here.
- The SRAMs are black boxes to DRC and LVS, and DRC density was not checked.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (top `lumihist`) |
| `tb/` | self-checking top-level testbench and its reference functions |
| `model/` | bit-exact reference model in Python, its self-test, and the generators of `rtl/log2_table.sv` and `tests/cases/` |
| `formal/` | bounded proof of the bank updater against a counting model (SBY) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks beside sign-off |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes and design review (reStructuredText) |
| `runs/` | table of runs, run records, layout picture and report excerpts |

## Tools

The flow needs the machine's installed EDA tools: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, SBY
with Z3, KLayout, the IHP SG13G2 kit under `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. Only a
run that ends in `SIGNOFF PASS` is signed off.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: lock, design and bench checks, the flow through global placement, the early sign-off on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, power grid and placement, with timing at 10.0 and 9.615 ns |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make formal` | the bank updater proof |
| `make model-test` | the reference model's self-test |
| `make gds` | the flow through clock trees, routing and finishing to `build/lumihist/final.gds` |
| `make signoff` | rebuilds to GDS, runs the full sign-off, then the clock report on the final layout and the project's own checks (scan shift simulation, four-state simulation, placed cell count) |

Build products go to `build/`, which may be a link to a cache folder.
