Release 1.4: the 110 MHz grade
==============================

Release 1.4 adds a third shipped database, signed off with core_clk at 9.091 ns (110 MHz), with the function of
release 1.3. We first timed the 104 MHz database of release 1.3 at the new period as it stands, because that reading
decides whether the grade needs a round at all. The 104 MHz database is the metal database unchanged (the same DEF and
GDS), so the reading was made on ``build/lumihist_metal`` of the development build, whose DEF equals that of release
1.3's clean run. The clean run of release 1.4 rebuilt the layout with other routes, and its own reading at 9.091 ns is
in ``release_1_4.rst``.

Reading at 9.091 ns
-------------------

Sign-off's own timing of the metal database at 9.091 ns passes in both modes at every corner (``signoff run
signoff/lumihist_110.toml -D grade=build/lumihist_metal --only slack,electrical,clocks,sdc,constrained``, all five
checks passed, on the development build at the state of commit b563e4e):

.. code-block:: text

    pass setup/func/slow_1p08V_125C: 0.17343 ns (at least 0), res_ready to res_data[59]$_DFFE_PN0P_/D
    pass setup/func/fast_1p32V_m40C: 2.3902 ns (at least 0), res_ready to res_data[59]$_DFFE_PN0P_/D
    pass setup/shift/slow_1p08V_125C: 1.4651 ns (at least 0), req_addr[15]$_DFFE_PP_/Q to core_rdata[1]$_DFFE_PN0P_/D
    pass hold/func/slow_1p08V_125C: 0.2191 ns (at least 0), scan_in[5] to u_afterglow_1.sum_row_q[11]$_DFF_PN0_/SCD
    pass hold/func/fast_1p32V_m40C: 0.04173 ns (at least 0), scan_in[5] to u_afterglow_1.sum_row_q[11]$_DFF_PN0_/SCD
    pass port_skew/func/slow_1p08V_125C/core_clk: 0.0973 ns (at most 0.5), res_data[15]$_DFFE_PN0P_/CLK at 2.047, mean 1.95
    pass slew/func/typ_1p20V_25C: 67.302 ps (at most 150), reg_rdata[12]$_DFFE_PN0P_/CLK; 0 of 3369 pins over

The flow's own timing (``eco/grade_read.tcl``, one corner and mode a session, our SPEF with the wire capacitance scaled
by 1.12 at slow and 0.88 at fast) disagreed: the slow corner read -0.028 ns on three afterglow endpoints. To find
which input makes the difference, we timed the slow corner four ways.

==================================  ================================  ==============  ================
standard-cell Liberty               parasitics                        setup, slow     afterglow path
==================================  ================================  ==============  ================
kit, revision 0.1.4 (the flow's)    ours, scaled                      -0.028 ns       -0.028 ns
kit, revision 0.1.4                 sign-off's own extraction         -0.028 ns       -0.028 ns
platform, revision 0.1.3            ours, scaled                      +0.173 ns       +0.260 ns
platform, revision 0.1.3            sign-off's own extraction         +0.173 ns       +0.260 ns
==================================  ================================  ==============  ================

The parasitics agree to the picosecond. The whole difference is the Liberty revision: sign-off reads the flow
platform's copy of the standard cells (revision 0.1.3), and the flow has read the kit's (revision 0.1.4) since
release 1.0. On the afterglow path the newer cells are 0.235 ns (3%) slower. The same offset was already in the
104 MHz figures of release 1.3 (+0.158 ns in the flow against +0.408 ns in sign-off).

Endpoints by path, func mode at the slow corner, every endpoint under +1.2 ns (each group's worst path, its data start
and the cell and wire delay of its data path after the start):

=================  ===========  ==========  ==================================================================  ==========================
path               sign-off     kit 0.1.4   worst path (sign-off's Liberty: start, cells, wires)                cause
=================  ===========  ==========  ==================================================================  ==========================
res_ready          +0.173 (71)  +0.081      res_ready to res_data[59]: 7.065, 2.898, 0.127 ns                   input budget of 55.2%
afterglow          +0.260 (73)  -0.028      mu_slot[10] to u_afterglow_0.sum_row_q[12]: 2.495, 7.528, 0.067 ns  logic depth of cycle one
SRAM read          +0.607       +0.572      u_rmem_10 A_DOUT[12] to u_stream.read_data[140]: 9.202, 0.506, 0.027  SRAM clock to output
forward into wr_q  +0.692       +0.411      u_update_00.write_last to u_update_10.wr_q[63]: 2.567, 6.943, 0.116  saturating increment
other              +1.080       +0.674      write pointer synchronizer to crossings[31]: 2.568, 6.744, 0.032    crossing count
=================  ===========  ==========  ==================================================================  ==========================

The counter SRAMs' read into ``rd_q`` has +1.086 ns in sign-off, the SRAM address and data inputs +4.10 ns and the
``res_*`` outputs +1.965 ns. No crossing path comes near its 8 ns bound, and shift mode has +1.465 ns. At the fast
corner setup has +2.390 ns, and the worst hold endpoints are scan inputs (+0.042 ns in sign-off, +0.012 ns with the
kit's Liberty), SRAM inputs (+0.070 ns) and hit inputs (+0.103 ns). Every path is wire-light: the worst ones spend
under 2% of their data delay in wires, so a shorter route or a better layer, the only wire-side repairs that a metal
revision has, would gain a few picoseconds at most.

Decision
--------

Sign-off passes at 9.091 ns as the layout stands, so the grade is the metal database signed off at 9.091 ns, and no
round was run. ``make grade`` keeps the reading as a stage: it times the metal database in both modes at both corners
with both Liberty sets, groups the endpoints under +0.3 ns (``eco/group_paths.py``) and fails where anything is short
by the Liberty that sign-off reads, which would be the point for a round on spare cells and wires. Nothing was short,
so the stage copies the metal database's views to ``build/lumihist_110``. The three shipped databases are therefore one
layout, and only their constraints, views and sign-off differ.

.. code-block:: text

    signoff Liberty (decides)
      mode   corner    setup      TNS     hold      TNS
      func   slow     +0.173   +0.000   +0.219   +0.000
      func   fast     +2.390   +0.000   +0.042   +0.000
      shift  slow     +1.465   +0.000   +0.219   +0.000
      shift  fast     +5.635   +0.000   +0.042   +0.000
    kit Liberty (record)
      func   slow     -0.028   -0.028   +0.174   +0.000
      func   fast     +2.330   +0.000   +0.012   +0.000
      shift  slow     +1.372   +0.000   +0.174   +0.000
      shift  fast     +5.563   +0.000   +0.012   +0.000
    PASS grade-check nothing short at 9.091 ns by the deciding Liberty

With no round, the grade touches no cell (the total of every round from the base stays at 622 of 1,290) and no wire.
REVISION keeps reading 0x00000103.

Bench at the grade's period
---------------------------

Sign-off's bench applies the design file's period to every run, and ``[[extra_bench]]`` counts only for coverage and
mutants and not at a release, so it cannot carry the throughput figures. The grade therefore has a design file of its
own (``build/lumihist_110/design.json``, made from the metal copy's), in which core_clk is 9.091 ns. With it the twelve
runs passed at 9.092 ns (the bench rounds the period to a picosecond step), with no crossing lost in the workload and
2.0 core cycles per crossing in the backlog run (bx_clk at 17 ns, still faster than two core cycles of 18.18 ns).

.. code-block:: text

    PASS  bench        17 of 17 items passed, 360 s
            pass clock/core_clk: period_ns is 9.091; the runs applied 9.092 ns
    figures: bench_crossings_lost=0 ... bench_cycles_per_crossing=2

Spare cells after use
---------------------

The reach script now counts a spare as free only while its inputs are on tie cells (a flop's clock and reset aside), its
output is open and its master and place are those of the spare database, and a cluster as complete only when all 13
members are free. On the spare database nothing changes (33 complete clusters, worst reach 245.1 um, 4.2 s). On the
metal database, and so on the grade, REVISION has used 15 spares of four clusters:

============  ============  =======================================
cluster       free spares   used
============  ============  =======================================
southwest00   8 of 13       nand2a, nor2a, nor2b, nor3, mux2
southwest01   11 of 13      nor3, mux2
southwest04   10 of 13      nor2b, nand3, nor3
southwest05   8 of 13       nand2b, nor2b, nand3, nor3, mux2
other 29      13 of 13 each
total         414 of 429
============  ============  =======================================

Over the 29 complete clusters the worst reach is 666.8 um (``max_length11900`` to southwest02), and 3,452 of the 30,533
logic cells lie beyond 250 um of every complete cluster, all of them in the south-west region around the four used
clusters (x 209 to 718 um, y 11 to 673 um). On the metal database and the grade this is a recorded figure, not a limit. The four used clusters still hold
37 free spares (33 gates and their four flops), so a small fix there can still be built, but not from one complete
cluster. The self-test takes the
inverter of southwest06, the cluster that alone covers the most cells, off its tie net and hangs its output on a logic
net, and the check then fails with southwest06 incomplete and exactly its 1,828 cells beyond reach.

What was not done or not checked
--------------------------------

- No metal-only round was tried, because sign-off passed without one. By the kit's newer Liberty the afterglow first
  cycle misses 9.091 ns by 0.028 ns at the slow corner. Taking the slacks as linear in the period, the layout would reach
  about 9.12 ns (109.7 MHz) by that Liberty and about 8.83 ns (113 MHz, afterglow) or 8.71 ns (res_ready) by sign-off's.
  These are estimates and no run was made at those periods.
- The flow's older timing scripts (``eco/report.tcl``, ``eco/round1.tcl``, ``eco/open.tcl``, ``flow/hold.tcl``) read the
  SDC before the parasitics, so the mean clock arrival from which the SDC counts the port budgets is taken without
  wires, 0.16 ns later than with them. Their port paths therefore read about 0.16 ns pessimistic for setup on
  ``res_ready`` and 0.03 ns optimistic for hold on the scan inputs at the fast corner. Sign-off and ``eco/grade_read.tcl``
  read the parasitics first. The released stages were left as they are, since their databases pass sign-off.
- The reach script does not look at a spare flop's clock and reset nets, so a spare flop moved to another leaf would
  still count as free.
