Release 1.2: the functional ECO round
=====================================

Release 1.2 moves the point where a committed mask takes effect to a section start (*lumihist interface*,
Mask load). The change touches four RTL modules (``register_file``, ``sequencer``, ``input_stage`` and the top's
wiring) and lives in ``eco/mask.patch``, which make applies to a copy of the sources under
``build/lumihist_mask/src/``. The routed base database of release 1.1 stays as it is, and the round below turns it
into the 100 MHz database of release 1.2 (``build/lumihist_mask/``).

How the patch is found
----------------------

No tool computes a functional patch, so we wrote our own in ``eco/mask_patch.py``. The patched copy is synthesized
with the frozen script (``eco/mask_synth.tcl`` runs ``flow/synth.tcl`` with only its build folder moved). Register
names match between the two netlists, with one exception: the flop of ``commit_in_flight`` is named after the top-level
net ``config_event`` that it now drives alone, which the script is told.

Attempt 1 compared the cones of every register input, clock-gate enable, SRAM input and output port by their
structure. ABC maps the flat design anew after any change, so 1,636 of 6,936 such inputs differed in structure,
among them the 195 flops of the output queue and the afterglow adders, which the patch does not reach. Copying those
cones would have rewired a quarter of the registers, so the attempt was not taken to the layout.

Attempt 2 compares function instead. The routed base netlist and the patched netlist are simulated over the same
random values of every register output, SRAM output and input port. Uniform patterns alone miss wide decodes (a 12-bit
counter at zero, ``req_addr`` at 5), so the pattern set also holds biased patterns and patterns in which every bus
holds a number below 40. With 14,336 patterns, 201 inputs compute another function. They are the 64 flops of the
input stage's mask, the FIFO storage and write pointer, the sequencer's state and counters and the register file's
mask load. Copying the cone of each of them down to nets whose function the layout already has gave 394 new cells
with 2,048 patterns and 429 with 4,096, over the round's goal of 322, because the change at ``apply`` reaches all 64
mask flops and 160 FIFO bits through their own muxes.

Attempt 3, which the round uses, looks for the few layout nets that carry the changed functions. For a candidate net
of the layout, driven with the value of a net of the patched netlist, the simulation is carried forward, and the pair
that mends the most wrong inputs without breaking a right one is taken. Ten such nets mend all 201 inputs: the
input stage's ``~apply`` (95 inputs), the sequencer's section start (56 and 39, in two of its decodes), the register
file's load issue, the commit flags and ``config_changed_next``. Their new drivers are built from the patched
netlist, down to nets that the layout already has. Nets behind a net that is driven anew are not reused, since that
would close a loop, and a layout net of the same name and function comes before any other. Two reset pins
(``commit_queued`` and ``commit_in_flight`` move to the core reset) are rewired, and ``applied_seen``, which release
1.2 no longer reads, is removed and its place in scan chain 1 closed.

The patched layout netlist is then simulated once more over three fresh sets of patterns, and the script fails if any
input differs from the patched netlist. That check failed twice while the script was written. With 2,048 patterns the
load issue was built from a net that matched on those patterns only (three inputs differed on fresh ones), and with
8,192 ``u_registers.commit``, a 16-bit address decode that random patterns almost never set, was taken from an
unrelated net. The same-name rule and the bus patterns followed. Sign-off's ``equiv`` proves the result.

The round
---------

``eco/mask_round.tcl`` reads the base database with its parasitics, applies the patch, and places each new cell at the
mean of the cells that it connects. An existing net that a new cell reads is taken at the buffer of its tree nearest to
that cell, so the rewired reset pins hang on a reset buffer beside them and not on the root. Dead gates are swept from
the old drivers backward. Then ``repair_design``, setup and hold repair at the timing rounds' margins (0.08 and 0.04
ns), and ``eco/close.tcl`` as in the timing rounds: legalization with every unchanged base cell locked, global routing
of the changed nets, fill, detailed routing and antenna rounds. It runs at 4 threads.

The development build of commit bd0c657 ran ``make mask`` and then ``signoff run signoff/lumihist_mask_eco.toml -j 5
--record``, whose figures are committed as e029b87. The clean run of release 1.2 at e029b87 (``release_1_2.rst``) rebuilt
the same patch script and the same final DEF byte for byte::

   patch: 29 new cells, 10 nets driven anew, 2 register pins rewired, 1 registers removed
   every sink of the patched layout agrees with the patched netlist on fresh patterns
   removed register u_registers.applied_seen$_DFF_PN0_ from the scan chain
   patch: 29 cells added, 21 dead cells swept, 10 nets driven anew, 2 pins rewired
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   round mask after legalization: added 40, resized 0, moved 0, removed 21
   SIGNOFF PASS lumihist_mask_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The patch script took 194 s and the round 310 s. The one fanout buffer is on the new ``~counting`` net, which feeds
nine loads, and the ten hold buffers are the scan-input paths into ``u_log_1`` that release 1.1's timing round had
mended in the same way (+0.031 ns at the fast corner against the margin of 0.04 ns). The first routed attempt of the
round had no fanout repair, and sign-off's ``electrical`` check failed on it with ``mask_eco_cell_6/Y`` at 9 loads and a
base buffer (``place8270/X``) at 10, because a rewired load had been hung on the nearest buffer of a tree regardless of
its fanout. A load now goes only to a buffer net with one load in hand of the limit of 8, and ``repair_design`` buffers
new nets over it.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure (sign-off unless named)
     - base, release 1.1
     - after the functional round
   * - cells added, removed, resized, moved (goal at most 322 each)
     - -
     - 40, 21, 0, 0
   * - nets routed again (sign-off's count; the round's own is 99)
     - -
     - 125
   * - placed standard cells (``make check-cells-mask``)
     - 32,257
     - 32,276
   * - setup, func, slow / typ / fast (ns), TNS
     - +0.606 / +2.018 / +2.805, 0
     - +0.606 / +2.018 / +2.805, 0
   * - hold, func, slow / typ / fast (ns), TNS
     - +0.213 / +0.106 / +0.040, 0
     - +0.213 / +0.106 / +0.040, 0
   * - setup and hold in shift, slow (ns)
     - +2.207, +0.213
     - +2.206, +0.213
   * - flow's own timing after the round, kit Liberty, func slow (ns)
     - +0.363 setup, +0.031 hold before the round
     - +0.363 setup, +0.202 hold, +0.043 hold fast
   * - power on the workload, of which the clock (mW)
     - 32.51, 6.50
     - 32.75, 6.50
   * - static IR drop (%)
     - 0.026
     - 0.026
   * - mutants of the draw, all and control
     - 29 of 30, 15 of 20 (release 1.1 RTL, new bench)
     - 29 of 30, 16 of 20 (patched RTL and bench)

The worst setup path of the base is unchanged (``res_ready`` to ``res_data[59]``), so the round costs no slack there.
Power rises by 0.24 mW, of which 0.18 mW is combinational, while the clock stays at 6.50 mW and the workload lasts the
same 765.6 us. The workload run of the patched bench is not the same stimulus as release 1.1's, and the difference was
not traced further.

New cones
---------

``make mask-paths`` reports the worst paths through the 29 new cells at both corners (``eco/mask_paths.tcl``). At the
slow corner the worst core_clk setup path through them runs from the FIFO head through the section start
(``mask_eco_cell_0`` and ``mask_eco_cell_5``) into ``section_number[13]``, with 3.17 ns of slack, and the worst bx_clk
one ends at the FIFO storage with 18.80 ns. The path that the review left unread, from ``last_orbit_start`` through the
new issue term (``mask_eco_cell_17``) into the enable of the transfer register's clock gate, arrives at 3.475 ns and has
4.244 ns of setup slack at the slow corner, and 0.543 ns of hold slack at the fast corner.

The draw of the patched RTL
---------------------------

The draw of ``lumihist_mask_eco`` mutates the patched copy and runs the patched bench. Of its mutants in the changed
modules, all were caught, among them the load issue's term in ``load_queued`` (92), the section start in ``last_orbit``
(107) and the sweep's restart state (105). The five survivors (11, 90, 96, 100 and 103) are the mutants that
``mutants.rst`` explains under the numbers 11, 90, 95, 98 and 101 of release 1.1's draw, which no run at the ports can
show.

What was not checked
--------------------

The random simulation is no proof, so ``equiv`` and ``rtl`` of the sign-off run stand behind the patch. The round keeps
the scan chain order of the base except for the removed register, and ``make check-scan-mask`` shifts every chain
along the round's own chain report. The first routed attempt with the fanout fault was not signed off further.
