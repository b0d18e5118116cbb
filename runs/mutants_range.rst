Mutants with loaded counter words
=================================

A counter word of lumihist holds four 16-bit empty counts, and in operation a count reaches 8192 only after 2^13 empty
orbits, in a section of N = 13 or more. The twelve sign-off runs use sections of at most 256 orbits, so survivors 5 and
25 of the draw (23 in the first one), which clear bit 13 of a count, passed every run (run records *Mutants run* and
*Log converter and sections in the operating range*). One section of 2^13 orbits takes about 170 s through the top, and
the budget is 40 s for all runs together.

Loading counter words
---------------------

Instead of counting the high counts up, we now load them into the counter SRAMs through a backdoor of the SRAM model.
The ``[[macro]]`` entry of RM_IHPSG13_1P_1024x64_c2_bm_bist in ``signoff/lumihist.common.toml`` names
``tb/sram_1024x64_model.sv`` as its model. That model instantiates the kit's core ``SRAM_1P_behavioral_bm_bist``
exactly as the kit's FUNCTIONAL view does, so every pin behaves as in the kit's model, and adds a write into the core's
memory array. The bench feeds it through variables in the package ``lumihist_reference``, which sign-off compiles ahead
of the models. The model finds its bank by its instance name (``u_cmem_<pair><half>``), which the RTL, the netlists and
the flattened mutant copy all keep, and the result SRAMs never load. The words are written on the clock edge after the
request.

The saturation run (``+test=saturation +seed=10``) has a new last phase, at the N = 2 that its sections already use. In
the second orbit of a section, with the hit driver at slot 1950, the bench loads ten words into each counter bank and
sets its own counts to match. Half 0 takes words of slots 0 to 1889, at least 60 slots behind the driver. Half 1 takes
any word, because no crossing reaches it before slot 2048. The first and the last word of each range are always loaded,
so slot 3563 is among the slots. The 160 counts are 0x2000, 0x4000, 0x8000, 0xFFFE, 0xFFFF and random values from
8192 up, and every field of every bank gets each kind. The slots of this phase are hit in every orbit or in none, and at
most three orbits follow the load, so a final count is the loaded one plus 0 to 3, saturating at 0xFFFF.

Every final count then exceeds 2^N = 4, which the specification (Log converter) clamps to mu = 0. The bench's reference
predicts every stream word as before, including the clamped zeros and the afterglow behind them. A count of 0x2000,
0x4000 or 0x8000 that loses its top bit on the way ends below 2^N and gives a nonzero mu or 0xFFFF. The run reports::

   section 2: 160 loaded counts, 117 from 8192 to 65534 and 43 at 65535
   streams 3 (truncated 0), sections started 4, abandoned 0, tail terms 1
   BENCH PASS

The phase fails if a bank has not taken the load within three core cycles, or if fewer than 160 counts of 8192 and more
reach the converter. Built with the kit's own SRAM model, as ``tests/tests.mk`` builds the bench, the saturation run
fails as it must::

   BENCH FAIL saturation: bench: counter bank 0 took no backdoor load (the SRAM model of tb/sram_1024x64_model.sv is not in use)

Survivors
---------

Survivors 5 and 25 were first applied by hand to copies of the RTL, with the edits that ``tests/tests.mk`` makes, and
the bench check was run on each copy. Only the saturation run failed, on the same line as in the draw below.

.. list-table::
   :header-rows: 1
   :widths: 10 30 15 45

   * - Mutant
     - Change
     - Before
     - After
   * - 5
     - ``u_log_0.in_count_b[13]`` stuck at 0 (``rtl/log_converter.sv``)
     - survived
     - caught: section 2 word 411 slot 410 group 1: expected 0x0000, got 0x0b17 (count 8194, mu 0x0000)
   * - 25
     - ``u_update_00.updated_word[45]`` stuck at 0 (``rtl/bank_updater.sv``)
     - survived
     - caught: section 2 word 1051 slot 1051 group 0: expected 0x0000, got 0x0ae5 (count 8194, mu 0x0000)
   * - 20
     - ``~difference[20]`` stuck at 1, the clamp of the log distance at zero removed (``rtl/log_converter.sv``)
     - survived
     - caught: section 2 word 2 slot 0 group 2: expected 0x0000, got 0x3774 (count 8192, mu 0x0000)

Survivor 20 falls too, because a loaded count is the first count above 2^N that the bench produces.

Draw
----

The draw is the one of release 1.1, with the same numbers and verdicts apart from mutants 5, 20 and 25::

   signoff run signoff/lumihist.toml --only design,bench,coverage,mutants -j 5 --out build/signoff/range_mutants

   PASS  bench        17 of 17 items passed, 72 s
   PASS  coverage     3 of 3 items passed, 82 s
   PASS  mutants      2 of 2 items passed, 299 s
   all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

The command took 5 min 0 s. Release 1.1 had 26 of 30 and 15 of 20. The survivors are now 11 in the draw over all modules
and 90, 95, 99, 102 and 109 in control logic, with the reasons given in *Mutants run* (where 99, 102 and 109 are
numbered 98, 101 and 108). Line and branch coverage stay at
99.8% and 99.7%, with the table's default case as the one point not reached.

Run times
---------

The wall times below are the median of three runs of each bench program, one at a time, before and after the change.
Only the saturation run simulates longer (943 us instead of 587 us). The other runs differ only by the load of the
shared machine, which moved the long run between 6.0 and 11.0 s in the sign-off runs of the same code.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Run
     - Before (s)
     - After (s)
   * - test=workload,seed=1
     - 0.52
     - 0.26
   * - test=backlog,bx_ps=17000,seed=2
     - 0.22
     - 0.28
   * - test=sections,seed=3
     - 0.47
     - 0.48
   * - test=forward,seed=4
     - 0.37
     - 0.38
   * - test=errors,seed=5
     - 0.57
     - 0.58
   * - test=mask_resets,seed=6
     - 0.47
     - 0.46
   * - test=register_reset,seed=7
     - 0.21
     - 0.32
   * - test=config,seed=8
     - 0.49
     - 0.48
   * - test=backpressure,seed=9
     - 0.60
     - 0.64
   * - test=saturation,seed=10
     - 0.33
     - 0.52
   * - test=resets,seed=11
     - 0.44
     - 0.63
   * - test=long,seed=12
     - 7.99
     - 7.11
   * - all runs
     - 12.7
     - 12.1

What was not run
----------------

The gate-level check of sign-off was not run, because this worktree's build folder holds no netlists. As a spot check, the
bench was built on the flattened final netlist of the release 1.1 sign-off, which has the same RTL, with the new model.
All twelve runs passed from the all-ones start, and the saturation run also passed from three random starts.

The loaded counts exceed 2^N, so the top bench checks the clamp and the path of the high count bits, not the logarithm of
a count of 8192 and more. That stays with the log converter's own bench and the ``long_section`` run. The backdoor does
not check for a port access to a word that it loads in the same cycle. The bench keeps the two apart by its schedule.
