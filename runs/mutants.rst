Mutants run
===========

``signoff run signoff/lumihist.toml --only mutants -j 4`` at commit ebaf3de passed both bars: 26 of 30 mutants caught
over all modules (bar 26) and 16 of 20 in control logic (bar 14). A repeat at the same commit drew the same mutants and
gave the same result. 21 further mutants were set aside by the tool's rule (idle SRAM pins, unused reads, scan mode) and
redrawn. The margin on the first bar is zero, so a change that loses one catch fails it.

Each survivor was applied by hand to a copy of the RTL and run through all twelve bench runs, and every run passed. None
can be caught at the ports within the bench's time budget, for the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Survivor
     - Mutant
     - Why no run at the ports shows it
   * - 5
     - ``u_log_0.in_count_b[13]`` stuck at 0 (``rtl/log_converter.sv``)
     - Bit 13 of a count is only set after 8192 empty orbits in one section (N of 13 or more). A scratch run of one such
       section caught it in 245 s of simulation, far beyond the budget of the bench.
   * - 23
     - ``u_update_00.updated_word[45]`` stuck at 0 (``rtl/bank_updater.sv``)
     - The same: bit 13 of a count needs 8192 orbits. The scratch N = 13 run caught it too.
   * - 20
     - the clamp of the log distance at zero removed (``rtl/log_converter.sv``)
     - The clamp only acts when a count exceeds 2^N, which the counters can't reach: a section has 2^N orbits, the last
       orbit clears the fields and a restart sweeps them.
   * - 11
     - ``u_output.queued`` without reset (``rtl/output_fifo.sv``)
     - During a core reset no word is pushed and ``res_valid`` is held low, so the queue of at most three words drains one
       a cycle, and a reset of the minimum length lasts at least ten core cycles.
   * - 90
     - the log converter's clock-gate enable stuck at 1 (``rtl/log_converter.sv``)
     - It only keeps the gate open. The extra edges move data whose valid bit is low, so it costs power and nothing else.
   * - 98
     - the enable of R_10 stuck at 1 (``rtl/stream_reader.sv``)
     - It adds reads of R_10 while nothing writes it. The reader captures each word before an extra read takes effect, so
       the streamed data is the same.
   * - 101
     - ``u_input_stage.orbit_q`` without reset (``rtl/input_stage.sv``)
     - ``orbit_q`` is only used together with ``valid_q``, which is reset, and it reloads from the pin in the first cycle
       after the release.
   * - 108
     - ``u_update_01`` loads ``wr_q`` in every cycle (``rtl/bank_updater.sv``)
     - The extra load falls in the idle cycle between two updates and recomputes the same word. It could only differ after
       three crossings in a row on one word, and a word holds two slots.

The bench therefore leaves counts of 8192 and more untested at the block level, within its time budget. The bank updater proof starts from
arbitrary SRAM contents, so it covers the updater at every count up to saturation. The log converter was simulated alone
over every count for N = 12 to 15 while it was written, but that simulation is not a committed test; the committed
log vectors of the reference model hold a few hundred counts for each N.

The full sign-off at commit 76a89fa, after the transport stage went into the bank updaters, drew again and passed with
26 of 30 over all modules and 15 of 20 in control logic. Its survivors are the eight above and one more:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Survivor
     - Mutant
     - Why no run at the ports shows it
   * - 95
     - the enable of ``u_update_00.access_odd`` inverted (``rtl/bank_updater.sv``, transport stage)
     - The issue register holds its fields between crossings, and ``access_odd`` is only read one edge after the
       transport stage takes it. With the enable inverted, it loads in the cycle after the issue instead, which is the
       same value, because pops are at least two cycles apart.

Two tests outside the draw now reach the range that survivors 5 and 23 need (run record *Log converter and sections in
the operating range*). The log converter's own bench, in CI, runs every count up to 2^N for N = 12 to 15 and fails on a
converter with bit 13 of a count stuck. The ``long_section`` run of the top bench, in ``make signoff``, runs one
section of 8192 orbits and fails on both survivors, applied by hand to copies of the RTL. Neither counts in the draw,
which mutates its own flattened copy of the design and runs only the bench runs of the design file, so a new draw
(``signoff run`` with the converter bench as an extra bench) still gave 26 of 30 and 15 of 20 with the same nine
survivors.

Later draws
-----------

The saturation run now loads counter words of 8192 to 65535 through a backdoor of the bench's SRAM model (run record
*Mutants with loaded counter words*). The draw of the base then caught survivors 5, 20 and 25, for 29 of 30 over all
modules and 15 of 20 in control logic, and left 11, 90, 95, 99, 102 and 109 (98, 101 and 108 in the table above). The draw of release 1.2 mutates the patched copy (``lumihist_mask_eco``, commit
e029b87) and gave 29 of 30 and 16 of 20. Its survivors 11, 90, 96, 100 and 103 are the survivors 11, 90, 95, 98 and 101 of the
tables above, renumbered because the patch moved the draw, and keep the reasons given there.

In release 2.0's compact 104 MHz run and in all six shipped runs of release 2.1's clean run (commit 7fc486a), sign-off
set mutant 90 aside by its rule and drew 110, which survived. Mutant 110 makes ``update_valid`` of ``u_update_01``
true as the condition of the ``wr_q`` load (``rtl/bank_updater.sv`` line 174, which neither patch changes). That is
the mutation of survivor 108 of the base draw in the first table, so its reason stands for 110. It was not applied by
hand to the patched copy. The score of these runs stays 29 of 30 and 16 of 20, with 11, 96, 100, 103 and 110
surviving.

Release 3.0
-----------

The draw of release 3.0 mutates the copy with every patch, the repairs included (``signoff/lumihist.toml`` in the
sign-off run of commit 2cf026d's tree). It gave 29 of 30 over all modules (2 more proved equivalent) and 14 of 20 in
control logic, which is the bar with no margin. Survivors 11, 90, 97, 101 and 104 are the earlier survivors 11, 90, 96,
100 and 103, renumbered because the repairs moved the draw, and keep their reasons. Two are new:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Survivor
     - Mutant
     - Why no run at the ports shows it
   * - 105
     - ``drain_count`` counts in every state, not only in the drain (``sequencer.sv`` line 127)
     - The count is cleared with the link and wraps to zero at the end of each drain, so the drain after a link reset
       keeps its four cycles. A restart from a counted section then drains for one to four cycles, and only a crossing
       still in flight at the sweep's start is lost, which needs the restart within three cycles of the pop of slot 3563
       of a last orbit. The only entry there is the slot-0 entry after it, which restarts only if it carries a FIFO loss,
       and the bench cannot aim a loss at one slot.
   * - 109
     - ``load_toggle`` without its reset (``register_file.sv`` line 153)
     - The synchronous clear of the link holds ``load_toggle`` at 0 whenever the core reset is asserted, because the core
       reset also clears the link synchronizer, so the toggle differs only until the first core edge of a reset. The bx
       side, which samples it, is in reset then too.

Neither was applied by hand to the copy, and neither has a test. The testbench is locked, and the repairs' tests patch
holds only the tests of the faults it mends.
