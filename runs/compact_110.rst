Compact derivative at 110 MHz: reading and timing round 1
=========================================================

These runs made ``build/lumihist_compact_110`` from the compact's finished database (``build/lumihist_compact``,
release 2.0's bytes) on the development build with the scripts of commit 2c260cc. One round closed 9.091 ns by both Liberty revisions
with three resized cells. The figures of the shipped database are those of release 2.1's clean run (run record
*Release 2.1: the compact part at 110 MHz*).

Reading at 9.091 ns
-------------------

``make compact-110-reading`` timed the finished compact database at 9.091 ns in both modes at both corners, one
session each, with the platform's Liberty 0.1.3 (which sign-off reads) and the kit's 0.1.4 (which the flow reads), and
grouped every endpoint under 0.3 ns by path::

   signoff Liberty
     func   slow     -0.016   -0.016   +0.202   +0.000
     func   fast     +2.464   +0.000   +0.074   +0.000
     shift  slow     +2.374   +0.000   +0.202   +0.000
     shift  fast     +5.948   +0.000   +0.074   +0.000
     func slow setup: 7 endpoints under the bar
       afterglow   6  worst -0.016  start 2.818  cell 7.636  wire 0.096  mu_slot[7]$_DFF_PN0_/Q -> u_afterglow_0.carry_row_q[13]$_DFF_PN0_/D
       res_ready   1  worst +0.248  start 7.346  cell 2.727  wire 0.097  res_ready -> res_data[42]$_DFFE_PN0P_/D
   kit Liberty
     func   slow     -0.263   -0.486   +0.160   +0.000
     func   fast     +2.402   +0.000   +0.048   +0.000
     func slow setup: 31 endpoints under the bar
       afterglow  22  worst -0.263  start 2.846  cell 7.827  wire 0.107  mu_slot[7]$_DFF_PN0_/Q -> u_afterglow_0.carry_row_q[13]$_DFF_PN0_/D
       other       2  worst +0.131  start 3.052  cell 7.385  wire 0.053  u_log_1.step_3[1]$_DFF_PN0_/Q -> u_log_1.log2_4[15]$_DFF_PN0_/D
       res_ready   7  worst +0.159  start 7.368  cell 2.772  wire 0.100  res_ready -> res_data[42]$_DFFE_PN0P_/D

The plan expected about -0.26 ns by the kit's Liberty on the first afterglow cycle of ``u_afterglow_0`` and a positive
``res_ready``, and the reading agrees: -0.263 ns, with ``res_ready`` at +0.159 ns (kit) and +0.248 ns (platform). By
the platform's Liberty the miss is -0.016 ns where the plan expected about -0.03 ns. Sign-off at 9.091 ns on the same
database (``--only slack,power,ir``, own output folder) read -0.0158 ns on the same endpoint, one of 7,296 endpoints.
The first cycle is a one-cycle path from the log converter's ``mu_slot`` register, so the recursion loop
(``sum_row_q`` back into cycle one) is not on it. Hold is met with room at both corners.

The worst path spent 7.83 ns in cells. Two gates of it are weak drivers on long column wires::

   Fanout   Cap    Slew   Delay    Time
        1  0.129  0.814   0.700   4.134 ^ _24468_/X (sg13g2_and2_1)
        4  0.080  0.750   0.657   6.721 v _24556_/Y (sg13g2_nand2_1)

The ``res_ready`` path has one of the same kind, ``_32402_`` (``a21oi_1``, 0.080 pF, 0.844 ns, output slew 1.04 ns).

Round 1
-------

``flow/compact/speed_round.tcl`` opens the finished database with its extracted parasitics at both corners and the
functional SDC at 9.091 ns, with the kit's Liberty. It keeps registers, clock gates, every cell with a pin on a clock
net and the spares as they are (5,109 cells, ``set_dont_touch``), so that the tree, its slews and the SRAM taps do not
move and the spares stay free. It then repairs setup to a margin of 0.08 ns without removing any buffer, and hold to
0.04 ns, and closes with the rounds' common steps (``eco/close.tcl``): start cells that kept their master locked while
the rest is legalized, only the changed nets routed again, antenna repair, fill::

   [INFO RSZ-0094] Found 9 endpoints with setup violations.
   [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0033] No hold violations found.
   round 1 after legalization: added 0, resized 3, moved 3, removed 0
   round 1: 10 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The three cells are exactly the weak drivers that the reading shows: ``_24468_`` to ``and2_2`` (moved 22.7 um by
legalization), ``_24556_`` to ``nand2_2`` (3.4 um) and ``_32402_`` to ``a21oi_2`` (7.7 um). The round took 264 s, with
no slew, capacitance or fanout violator before or after it.

.. list-table::
   :header-rows: 1

   * - flow timing at 9.091 ns
     - compact base
     - round 1
   * - setup, func slow / fast, by the platform's Liberty 0.1.3
     - -0.016 / +2.464 ns, TNS -0.016
     - +0.323 / +2.463 ns, TNS 0
   * - setup, func slow / fast, by the kit's Liberty 0.1.4
     - -0.263 / +2.402 ns, TNS -0.486
     - +0.131 / +2.401 ns, TNS 0
   * - setup, shift slow, platform / kit
     - +2.374 / +2.286 ns
     - +2.397 / +2.309 ns
   * - hold, slow / fast, platform
     - +0.202 / +0.074 ns
     - +0.216 / +0.073 ns
   * - hold, slow / fast, kit
     - +0.160 / +0.048 ns
     - +0.166 / +0.048 ns
   * - first afterglow cycle, kit / platform
     - -0.263 / -0.016 ns
     - +0.357 / +0.620 ns (``carry_row_q[13]``); worst of the group +0.336 / +0.576 ns
   * - ``res_ready``, kit / platform
     - +0.159 / +0.248 ns
     - +0.222 / over +0.3 ns

The worst path by the kit's Liberty is now in the log converter ``u_log_1`` (+0.131 ns), which the round did not
touch. ``make compact-110-timing`` requires both sets to be met in both modes at both corners, and passed.

Kept limits, from the own checks on the round's database (``make check-clocks-compact-110`` and the rest):

=============================================  ==============================  ==============================
figure                                         compact base                    round 1
=============================================  ==============================  ==============================
core_clk register spread, slow corner          0.442 ns                        0.443 ns
worst clock-tree pin slew, slow / typ / fast   0.593 / 0.527 / 0.488 ns        0.593 / 0.527 / 0.488 ns
SRAM clock pins ahead of the mean, slow        0.678 to 0.791 ns               0.678 to 0.791 ns
hold cells (at most 753)                       536                             536
spare reach over free spares (at most 250 um)  242.3 um                        242.3 um
cells touched from the base (at most 1,310)    0                               6 (3 resized, 3 moved)
=============================================  ==============================  ==============================

The SRAM window binds at the slow corner. At the typical and fast corners the taps read 0.378 to 0.505 ns and 0.207
to 0.335 ns ahead, on both databases, since the tree did not change.

Sign-off of round 1
-------------------

The round's database was signed off with the grade's configuration pointed at the round's folder, with ``--record``
(so without the release bars), and then with the kit's extra DRC rules on its GDS in a run of its own::

   signoff run signoff/lumihist_compact_110.toml -D round=build/lumihist_compact_110/round1 --record \
       --out build/signoff/lumihist_compact_110_round1 -j 3
   PASS  frozen       5 of 5 items passed, 109 s
   PASS  slack        39 of 39 items passed, 1255 s
   PASS  drc          3 of 3 items passed, 1903 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS lumihist_compact_110: 30 passed; not applicable: rebuilt, levels, faults, record

   signoff run signoff/lumihist_compact_110.toml --only drc --out build/signoff/lumihist_compact_110_drc -j 3
   PASS  drc          3 of 3 items passed, 1051 s

Sign-off read +0.323 / +2.463 ns of setup in func at the slow and fast corners and +2.397 ns in shift, +0.216 /
+0.073 ns of hold, 34.51 mW on the workload at 9.091 ns (clock 7.58 mW), 0.032% of IR drop (0.38 mV), 0.192 ns
between the port registers and the mean clock arrival, and ``cells_touched`` 6 (3 resized, 3 moved, none added or
removed) against the goal of 1,310. Equivalence with the compact's synthesized netlist passed, and [frozen] found
logic, ports, pins, pin order and outline as in the compact base. Its ``nets_rerouted`` reads 16 where the round counted
10 nets to route again. The six others were not traced. The run took
2,282 s and peaked at 7.87 GiB, and wrote the record rows of lumihist_compact_110 in ``runs/signoff.csv``.

The mutant run drew the same set as the compact's 104 MHz run: 29 of 30 caught overall and 16 of 20 in control logic,
with 11, 96, 100, 103 and 110 surviving and 90 set aside by sign-off's rule (run record *Mutants run*).

For the before column, sign-off at 9.091 ns on the compact base (``-D round=build/lumihist_compact --only
slack,power,ir``, own output folder) failed slack by 0.0158 ns on one endpoint and read 34.51 mW (clock 7.58 mW) and
0.032% of IR drop. The three larger cells add no measurable power.
