Base database signed off at 100 MHz
===================================

The second full pass rebuilt the layout from synthesis with the transport stage, timing-driven placement and the wider
repair margins (layout built at commit 8672ec6, RTL of the freeze at 41e5bdf), and ran
``signoff run signoff/lumihist.toml --record -j 12`` on it at commit 76a89fa, which changed no RTL, constraint or flow
script. The run took 24 minutes and ended::

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lumihist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks then passed on the same build: the clock report on the final layout (``make check-clocks-final``,
every tree pin within the 0.6 ns clock-path slew limit at every corner and mode), the scan shift simulation of all ten
chains on the final netlist (``make check-scan``), the four-state simulation of the synthesized netlist
(``make check-xprop``) and the placed cell count (``make check-cells``, 33,012 cells, 10% over the 30,000 estimate).
The four-state simulation of the RTL was not run, because Icarus 13 cannot elaborate ``rtl/register_file.sv``; the check
says so in its output. These commands are the ones that ``make signoff`` runs after the sign-off.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (``signoff_first.rst``)
     - This run
   * - Verdict
     - FAIL: slack, clocks, electrical, record
     - PASS
   * - Setup WNS, func, slow corner
     - -0.992 ns
     - +0.348 ns
   * - Hold WNS, worst corner
     - +0.055 ns (fast)
     - +0.024 ns (fast)
   * - Setup WNS, shift, slow corner
     - +1.155 ns
     - +2.168 ns
   * - Port registers from the mean clock arrival
     - 0.546 ns (limit 0.5)
     - 0.440 ns
   * - Slew and capacitance misses
     - 12 and 26 pins
     - none
   * - Cells (sign-off count)
     - 32,906
     - 33,012
   * - Cell area
     - 0.511 mm2
     - 0.510 mm2
   * - Wire length
     - 1.96 m
     - 1.83 m
   * - Power on the workload, typical corner
     - 33.5 mW
     - 33.3 mW
   * - Static IR drop
     - 0.03%
     - 0.06% (0.77 mV)
   * - DRC and router violations
     - 0 and 0
     - 0 and 0

The stages took 20 s (synthesis), 53 s (placement), 8 s (scan), 82 s (clock trees and repair) and 23 minutes (routing,
with the repair on the global routes and two antenna rounds, which left 23 antenna diodes). Global routing had no
overflow.

The supply feed points in ``signoff/lumihist.power.toml`` had been written for the first placement's outline, 4.8 um
narrower. They were written again from this layout's grid, and ``signoff run --only power,ir`` on the same layout then gave
the same 33.3 mW and 0.06% (0.77 mV) static drop, with 982 VDD and 956 VSS feed points.

What this does not show
-----------------------

The IR drop is fed at every crossing of the block's TopMetal1 straps with an assumed chip TopMetal2 grid of 100 um
pitch; the chip's real grid may feed fewer points. The SRAMs are black boxes to DRC and LVS, and their timing comes from
the kit's Liberty. DRC density was not checked. The core_clk tree has 1.17 ns of skew between all its registers at the
slow corner; only the registers at ports are held to a limit, and hold is met everywhere. The 104 MHz database is not
made yet.
