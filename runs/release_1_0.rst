Release 1.0: clean make signoff of both databases
=================================================

Release 1.0 is made from commit 4b02d78. ``make signoff`` ran once at that commit, uninterrupted, in a fresh clone with
an empty build folder and an empty HOME, with ``THREADS=8`` and ``SIGNOFF_JOBS=6``. It rebuilt the base database from
synthesis to GDS, ran ECO round 1 on it for the 104 MHz database, signed off both databases side by side with their own
configurations, and ran the project's own checks on each together with the views. It took 73 minutes and exited 0.

Stage times in seconds:

=====  =========  ===  =====  ====  ===  =====  ======  ===  ===========  =======
synth  floorplan  pdn  place  scan  cts  route  finish  gds  ECO round 1  ECO GDS
=====  =========  ===  =====  ====  ===  =====  ======  ===  ===========  =======
23     1          2    65     9     88   1898    14     8    302          9
=====  =========  ===  =====  ====  ===  =====  ======  ===  ===========  =======

The two sign-off runs ended::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lumihist: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lumihist_eco: 31 passed; not applicable: rebuilt, levels, faults

and every own check passed on both databases: the clock report with clock-path slew at every corner and mode
(``report_clocks: all passed`` six times each), the scan shift simulation of all ten chains, the four-state simulation
(on the synthesized netlist for the base and on the final netlist for the ECO), the placed cell count (33,012 and
33,031), the ECO's cell total (32 of at most 1,320), the log converter over the operating range, the N = 13 section
through the top, and the views with their comparison (identical pins, SIZE and OVERLAP outline, every Liberty arc within
tolerance at every corner).

The rebuilt base is the layout of 8672ec6 exactly: its final DEF equals the one of that build apart from the date
line. The ECO round gave the same 19 added and 13 resized cells, and its DEF equals the one of
``runs/eco_round1.rst``. The first clean run at 1751ace had routed 3,207 nets differently (``clean_signoff_1751ace.rst``),
so the detailed router's track assignment does not repeat every time at eight threads, while placement and everything
before it do.

Release bars
------------

Then ``signoff run signoff/lumihist.toml --release -j 6`` and ``signoff run signoff/lumihist_eco.toml --release -j 6``
ran side by side on the same build, in 16 minutes, and ended::

   SIGNOFF PASS lumihist: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lumihist_eco: 31 passed; not applicable: rebuilt, levels, faults

At a release of over 10,000 cells the drc check leaves out the kit's extra rules, which the two ``make signoff`` runs
above did run and pass (``note: the kit's extra rules were not run: this is a release of over 10,000 cells``).

The frozen table of the ECO configuration gained ``placement`` after the release (commit 0e58b4c). A second
``signoff run signoff/lumihist_eco.toml --release -j 6`` at that commit, on the same build, passed again with the
frozen check at 7 of 7 items::

   SIGNOFF PASS lumihist_eco: 31 passed; not applicable: rebuilt, levels, faults

For information, the kit's antenna deck (``antenna.drc``) ran on the 104 MHz GDS in 11 minutes and found no marker.

Against the record
------------------

The record check of both runs held every main figure within 2% of ``runs/signoff.csv`` (17 of 17 items each). The
base's rows were written by the sign-off of the layout of 8672ec6, and the ECO's by the recording run of ECO round 1
(``--only`` the checks that give the main figures, with the configuration that commit 4b02d78 holds). Since both layouts were rebuilt exactly,
every figure is equal to its recorded value:

===========================  ==================  ==================
figure                       base, record = run  104 MHz, record = run
===========================  ==================  ==================
setup_slack_ns               0.348376            0.244511
hold_slack_ns                0.023591            0.023591
period_ns                    10                  9.615
cell_area_um2                510,082             510,369
wire_length_um               1,829,993           1,830,245
power_mw                     33.289              33.871
timed_endpoints              17,498              17,498
exceptions, excepted         14, 1,980           14, 1,980
synth_cells                  24,565              24,565
===========================  ==================  ==================

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (10 ns)
     - 104 MHz (9.615 ns)
   * - Setup WNS, func, slow / typ / fast
     - +0.348 / +1.886 / +2.706 ns
     - +0.245 / +1.893 / +2.631 ns
   * - Hold WNS, func, slow / typ / fast
     - +0.073 / +0.043 / +0.024 ns
     - +0.113 / +0.052 / +0.024 ns
   * - Setup and hold WNS, shift, slow
     - +2.168, +0.113 ns
     - +2.168, +0.113 ns
   * - Port skew, core_clk skew, mean insertion
     - 0.440, 1.165, 2.246 ns
     - 0.440, 1.165, 2.246 ns
   * - Placed cells, cell area
     - 33,012, 0.5101 mm2
     - 33,031, 0.5104 mm2
   * - Cells added, resized, moved against the base
     - -
     - 19, 13, 0
   * - Power on the workload, static IR drop (400 um feed)
     - 33.29 mW, 0.070% (0.85 mV)
     - 33.87 mW, 0.073% (0.88 mV)
   * - Signal wire length, vias
     - 1,829,993 um, 218,571
     - 1,830,245 um, 218,658
   * - DRC, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Coverage, lines and branches
     - 99.8%, 99.7%
     - 99.8%, 99.7%
   * - Mutants caught, all and control
     - 26 of 30, 15 of 20
     - 26 of 30, 15 of 20

Worst hold at the fast corner is the ``scan_in[2]`` port path in both databases and both modes.

Clean run at 42e3c85
--------------------

A second clean ``make signoff`` ran at commit 42e3c85, which adds the four-state simulation of the RTL as Yosys
elaborates it and the frozen placement of the ECO. It took 80 minutes, rebuilt both databases with DEFs equal to
those above, and gave SIGNOFF PASS for both (30 and 31 checks passed). It exited 2, because the four-state check
failed on the base and the ECO alike::

   FAIL xprop RTL [Errno 2] No such file or directory: 'build/checks/xprop/rtl/iverilog.log'

The new RTL path wrote its first log into a folder that only earlier runs had made. Commit e6c147c creates the folder.
On the same build at that commit, ``make check-xprop`` and ``make check-xprop-eco`` then passed from an empty
``build/checks/xprop``, each on its netlist and on the elaborated RTL. No further clean ``make signoff`` was run after
that fix.

