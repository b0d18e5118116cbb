Clean make signoff of the base database
=======================================

``make signoff`` was run once, uninterrupted, at commit 1751ace in a fresh clone with an empty build folder and an empty
HOME, with ``THREADS=8`` (the make default) and sign-off at the same eight cores. At that commit the target rebuilt the
base database from synthesis to GDS, ran ``signoff run signoff/lumihist.toml -j 8``, then the clock report on the final
layout, the scan shift simulation of all ten chains, the four-state simulation and the placed cell count. It took 68
minutes and exited 0. The ECO, the views and the operating-range tests joined the target after this run.

Stage times, in seconds, with three other runs sharing the machine during routing and sign-off:

========  =========  ===  =====  ====  ===  =====  ======  ===  ==============
synth     floorplan  pdn  place  scan  cts  route  finish  gds  final timing
========  =========  ===  =====  ====  ===  =====  ======  ===  ==============
18        1          1    44     7     68   1573   13      6    25
========  =========  ===  =====  ====  ===  =====  ======  ===  ==============

The verdicts::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lumihist: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   report_clocks: all passed
   PASS scan-shift final.v: 3337 scan flops on 10 chains
   XPROP PASS
   PASS xprop synth.v
   SKIP xprop RTL, which Icarus cannot elaborate: rtl/register_file.sv:254
   PASS placed-cells 33012 standard cells in final.odb, +10.0% from the estimate of 30000 (limit 25%)

The lock check was not applicable, because the clone had no locked limits beside it to compare with. The record check
held every main figure within 2% of ``runs/signoff.csv``, which the sign-off of the layout of 8672ec6 wrote.

Against the layout of 8672ec6
-----------------------------

The synthesized netlist is byte for byte the same, and so are the 188,258 components of the final DEF with their
masters, places and orientations. Global routing and its repair gave the same log. The routing differs from track
assignment on: 3,207 of the 33,401 nets have other wires, because the detailed router's track assignment at eight
threads did not repeat (19,355 against 19,377 vertical wires at its end). The figures moved by less than the record's
2%:

=================================  ==================  ==================
figure                             layout of 8672ec6   this run
=================================  ==================  ==================
setup slack, func, slow            +0.348376 ns        +0.348372 ns
hold slack, worst corner           +0.023591 ns        +0.023847 ns
clock skew, core_clk               1.1651 ns           1.1666 ns
port skew                          0.4401 ns           0.4383 ns
signal wire length                 1,829,993 um        1,830,007 um
vias                               218,571             218,546
power on the workload              33.289 mW           33.288 mW
static IR drop (100 um feed)       0.064%              0.064%
DRC, router violations             0, 0                0, 0
placed cells, cell area            33,012, 0.510 mm2   33,012, 0.510 mm2
=================================  ==================  ==================

So ``make`` rebuilds the same cells in the same places, and the detailed routes only up to the router's own variation.
The ECO rounds pick their cells by slack, not by name, so they apply to either routing.
