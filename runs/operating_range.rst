Log converter and sections in the operating range
=================================================

In operation a section lasts 2^N orbits with N from 12 to 15, so empty counts run up to 32768. The twelve bench runs use
sections of at most 256 orbits, which leaves the log converter unchecked against the model at N = 12 to 15 and never
produces a count of 8192 or more. Two tests now cover that range. They were run at commits 1751ace and 5c7ee9c, which
differ only in ECO files and in the split of the sign-off configuration, not in RTL, bench or model, with the new files
in the working tree (``tests/log_converter_tb.sv``, ``tests/tests.mk``, ``tests/cell_models.sv``,
``model/gen_log_range.py``, ``tests/cases/log_range_vectors.hex`` and the ``long_section`` test in
``tb/lumihist_tb.sv``).

Log converter alone
-------------------

``tests/log_converter_tb.sv`` drives ``rtl/log_converter.sv``, with its table and clock gate, with every count from 0 to
2^N for N = 12, 13, 14 and 15. It adds 2^N + 1 and 65535, which the specification clamps to mu = 0. Each count passes
once as group a and once as group b, with gaps of one to seven cycles between crossings, and the last crossings of each
N arrive after ``last_orbit`` has fallen, as slot 3563 does in the top. Every result, with its slot and group, is
compared with the reference model's value. ``model/gen_log_range.py`` writes those values, and its output is committed
as ``tests/cases/log_range_vectors.hex`` for sign-off, which cannot run the model.

``make log-converter-test`` writes the vectors again from the model into the build folder, checks that the committed
copy is the same, then builds and runs the bench::

   N 12: 8200 results for counts 0 to 4096, 2^N + 1 and 65535
   N 13: 16392 results for counts 0 to 8192, 2^N + 1 and 65535
   N 14: 32776 results for counts 0 to 16384, 2^N + 1 and 65535
   N 15: 65544 results for counts 0 to 32768, 2^N + 1 and 65535
   122912 results agree with build/tests/log_converter/log_range_vectors.hex
   BENCH PASS

The target takes 7 s with the Verilator build, and the run itself takes 0.1 s. ``make log-converter-selftest`` runs
the same bench on two bad inputs, and both fail as they must:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Verdict
   * - vectors with the lowest bit of N = 14, count 12345 inverted (``gen_log_range.py --flip 14,12345``)
     - BENCH FAIL, 2 of 122912 results differ (the count as group a and as group b)
   * - converter copy that clears bit 13 of the group b count (survivor 5 in the module)
     - BENCH FAIL, 24579 of 122912 results differ, first at N = 13, count 8192: expected 0x0000, got 0xFFFF

One full section through the top
--------------------------------

The bench's ``long_section`` test (``make long-section``, which runs ``+test=long_section +seed=13``) runs one section
of N = 13 through ``lumihist``. That is 8192 orbits at a bx_clk period of 21 ns, near the sequencer's limit. The
empty probability of each slot and group is drawn in per mille. 5% of the slots and groups are hit in every orbit,
which gives the saturated code. 10% are never hit and count 8192, 10% are rarely empty, and the rest spread over the
range. The weights of the afterglow coefficients stay below 512/65536, so that the tail of a saturated slot hides
little. Every word of the stream is checked against the bench's reference in ``tb/lumihist_reference.sv``. Before the
run, that reference is compared with the model's vectors for every count at N = 13. The run reported::

   reference function agrees with 8194 range vectors at N = 13
   section 0 counts: 715 at 0, 6561 from 1 to 4095, 5549 from 4096 to 8191, 1431 at 8192
   section 0 counts at 8192: 369 in group 1, 100 in odd slots of group 0 in half 0
   BENCH PASS

It simulates 613 ms in 168 s of one thread (Verilator ``-O3``, C++ ``-O2``), and the whole target takes 3 min 55 s with
the build on two jobs.
The test is selected by a plusarg that ``design.json`` does not list, so sign-off's bench, gate simulation and mutants
do not run it.

The twelve sign-off runs are unchanged. ``signoff run signoff/lumihist.toml --only bench -j 2 --out build/checks/range/bench``
passed 17 of 17 items in 53 s, and each run's log equals that of the last full sign-off apart from the wall-clock lines.
The new test draws its random numbers only when it is selected.

Mutants
-------

Survivors 5 and 23 of the first draw (``runs/mutants.rst``) were applied by hand to copies of the RTL, and each new
test was run on them. In the draw of the last full sign-off and of the run below, survivor 23 is numbered 25.
``make long-section-selftest`` applies both to the top.

.. list-table::
   :header-rows: 1
   :widths: 10 40 25 25

   * - Survivor
     - Mutant
     - Log converter bench
     - Long section
   * - 5
     - ``u_log_0.in_count_b[13]`` stuck at 0
     - caught (module copy)
     - caught in 157 s: word 21, slot 20, group 1, count 8192, expected 0x0000, got 0xFFFF
   * - 23 (25)
     - ``u_update_00.updated_word[45]`` stuck at 0
     - not in this bench
     - caught in 151 s: word 7, slot 7, group 0, count 8192, expected 0x0000, got 0xFFFF
   * - 20
     - clamp of the log distance at zero removed
     - caught (module copy): 16 results differ, the counts 2^N + 1 and 65535
     - not reachable, because no count exceeds 2^N

The converter bench was then tried as a sign-off extra bench, in a copy of the configuration with this block added::

   [[extra_bench]]
   top = "log_converter_tb"
   files = ["tests/log_converter_tb.sv"]
   plusargs = ["+seed=1"]

``signoff run build/checks/range/lumihist_extra.toml --only mutants -j 2 --out build/checks/range/mutants`` took 578 s and passed with
26 of 30 over all modules and 15 of 20 in control logic. That is the result of the last full sign-off, with the same nine
survivors (5, 11, 20, 25, 90, 95, 99, 102 and 109). The extra bench catches none of them, because sign-off puts each
mutant into its flattened copy of ``lumihist``. The bench instantiates the unchanged ``log_converter`` from ``rtl/``,
so its run under mutant 5 passes. Line and branch coverage with the extra bench stay at 99.8% and 99.7%
(``--only coverage``, 106 s), with the table's default case as the one point not reached. Survivors 5 and 25 can only
be reached in sign-off by a section of 2^13 orbits, which takes about 170 s against the bench's budget of 40 s for all
runs.

What is not covered
-------------------

No section of N = 14 or 15 went through the top, so counts above 8192 were checked in the converter alone. The long
section ran with one seed. ``.ci/run`` runs ``make log-converter-test log-converter-selftest`` (about 20 s), and
``make signoff`` runs ``make long-section`` among its own checks. Survivors 11, 90, 95, 99, 102 and 109 keep the
reasons given in ``runs/mutants.rst``, and 20 stays unreachable at the block's ports.
