Design review
=============

The plan was reviewed before any design work by engineers who had no part in it and worked only from the requirements and
the plan. A second reading of the plan and the requirements followed, again without running anything. Each row below is a
fault that was shown with a concrete case, the fix that went into the specification, and the test or run that covers it.
Rows R1 to R12 come from the first review and rows S1 to S4 from the second. Rows T1 to T3 come from a reading of the
signed-off base database's records before hand-off. Rows F13 to F16 come from the review of the release 1.2 change, in
which the requirements, the plan and the release 1.1 documents and RTL were read and cases were worked through the
change. That review left one path unread, the slack of ``last_orbit_start`` into the enable of the transfer register's
clock gate, which gains one gate. On the layout of release 1.2 it has 4.244 ns of setup slack at the slow corner and
0.543 ns of hold slack at the fast one (run record *Release 1.2: the functional ECO round*). Rows F17 to F20 come from
the review of the release 1.3 change, rows F21 to F24 from the review of the release 1.4 change and rows F25 to F29 from
the review of the release 2.0 change and rows F30 to F32 from the review of the release 2.1 change, and each
review has a section of its own below. Rows F33 to F38 are faults of release 2.1's function, which release 3.0
mends, and rows F39 to F43 come from the review of the release 3.0 change. Row F44 comes from a reading of release
3.0's GDS with a stricter copy of the kit's antenna deck.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A stage between ``wr_q`` and the SRAM data input moves a write onto the edge where the next crossing must read, so
       one access of a back-to-back pair is lost, and a second stage lets a crossing read a word before the write two
       slots ahead of it.
     - Medium
     - A transport stage may only go between the issue register and the SRAM address. The read-to-write distance stays
       three edges.
     - ``formal/bank_updater.sby`` tasks transport0 and transport1 (the noforward task must fail), and the bench run
       ``test=forward``.
   * - R2
     - A clock gate enabled by "last orbit" closes while slots 3560 to 3563 are still in the log and afterglow pipelines,
       so word 757 of both R_p1 SRAMs is never written and the stream never starts.
     - High
     - Each gate stays open while any stage of its pipeline holds a valid value. The stream starts only after word 757 of
       both R_p1 SRAMs is written.
     - The bench runs ``test=sections`` and ``test=long``, which check every slot and group of every section, slots 3560 to
       3563 included, and that every section streams.
   * - R3
     - With a one-orbit section the next last orbit starts writing results about 14 cycles after the previous stream ends,
       so every stream overruns.
     - Medium
     - N accepts 1 to 15 and a write of 0 is refused. At N = 1 the link needs ``res_ready`` high at least 40% of the time.
     - The bench run ``test=config`` writes N = 0, and ``test=backpressure`` streams N = 1 sections with ``res_ready`` at 45%,
       the nearest duty with margin over the 41% that a stream needs in practice.
   * - R4
     - A crossing lost in a last orbit leaves its slot unread and uncleared, so its count carries into the next section,
       where the empty count exceeds 2^N and mu wraps.
     - High
     - The input stage keeps its own slot counter locked to the orbit marker and writes one entry per slot, so every slot
       reaches the core once per orbit. A missing or mismatching crossing is not counted and flags the section. A relock
       or a FIFO reset restarts the core with a sweep.
     - The bench run ``test=errors``, which drops crossings, sends a wrong BCN and moves or drops the marker, in a last orbit
       and elsewhere, and checks the following sections.
   * - R5
     - A bx reset alone returns the input stage's mask copy to its reset value while the register still reads the
       programmed mask, so masked pads count again without a flag.
     - High
     - After a bx or core reset the core raises a mask load from its register, and the input stage writes no entry until
       that load is applied. The transfer register is held while a load is pending.
     - The bench run ``test=mask_resets``, with a bx reset alone and a core reset alone.
   * - R6
     - The core resets after ``reg_ack`` rose for a read of A, serves A again, and the master takes that late acknowledge
       as the answer to its next read.
     - Medium
     - ``reg_ack`` is state of the sc side that rises once per request and falls only after ``reg_req`` falls. An access
       caught by a core reset is served once after the reset ends.
     - The bench run ``test=register_reset``, with a core reset stepped over every half cycle of four kinds of access and a
       slow master.
   * - R7
     - The marker of a new section pops before slot 3563 of the old one is converted, so a change of N or of the
       coefficients at the boundary converts the last slots with the new values.
     - Medium
     - N and the coefficients that convert a section are captured when its last orbit starts and travel with its values.
     - The bench run ``test=config``, which writes N and the coefficients during a last orbit.
   * - R8
     - At the full 40.079 MHz rate the FIFO never backlogs, so the workload measures 2.495 core cycles per crossing and
       can't show the rate of one crossing per two cycles.
     - High
     - Two figures: crossings lost in the workload at the full rate, and cycles per crossing in a separate run with bx_clk
       above 50 MHz and the FIFO backlogged.
     - The bench runs ``test=workload`` (``FIGURE crossings_lost``) and ``test=backlog`` (``FIGURE cycles_per_crossing``).
   * - R9
     - 55% of the 9.615 ns period is 5.288 ns, below the 5.3 ns stated for ``res_ready`` at 104 MHz.
     - Medium
     - The budget is 55.2% of the core period (5.31 ns at 104 MHz, 5.52 ns at 100 MHz).
     - The sdc check of ``signoff run --early`` on the placed database, in CI.
   * - R10
     - Nothing held the ECO to 104 MHz or to its cap of 4% of the instances, and a base repaired with no margin would
       spend the cap on small slack.
     - Medium
     - The ECO configuration carries the period of at most 9.615 ns and the cap as its goals. The RTL's logic depth is
       judged at 9.615 ns from the first placement.
     - Placement timing reports at 10.0 ns and 9.615 ns (``make timing``), and the ECO configuration's goals at every round
       once the ECO exists.
   * - R11
     - The size estimate counted half of the multipliers of the tail terms.
     - Medium
     - The estimate is corrected, and TAIL_TERMS is set from the first synthesis to the value nearest 30,000 placed cells.
     - The sizing run, ``runs/sizing.rst``.
   * - R12
     - 64 of the 68 ``VDD!`` pins of a macro lie in the 38.8 um band at its pin edge, so a coarse Metal5 pitch reaches the
       periphery supply only at a few stripes.
     - Medium
     - One Metal5 ``VDD!`` and one ``VSS!`` strap inside each macro's band, on the channel side, plus the coarse pitch over
       the array. The floorplan check counts the vias on every macro supply pin.
     - The power-grid stage and the floorplan check (``make check-floorplan``, seen to fail on a grid without the band straps
       by ``make check-floorplan-selftest``), and the sign-off's ir check (0.03% static drop in the first full run).
   * - S1
     - The mask takes two 32-bit writes. The low half starts a load of the old high half and the new low half, the high
       half arrives while that load is pending, and the input stage keeps the half-applied mask while the register reads
       the new one.
     - High
     - A low-half write is only staged, and the high-half write commits both halves. A commit during a pending load is
       acknowledged at once, and its load follows when the input stage returns that the first one was applied (a toggle
       from bx to core).
     - The bench runs ``test=config`` (staged low half, commit on the high half, a commit during a pending load) and
       ``test=mask_resets``.
   * - S2
     - An overrun can't mark the last word sent with ``res_last`` once that word has gone, and changing a stalled word
       breaks valid/ready.
     - Medium
     - Words in the output FIFO are always sent unchanged. The reader holds back the newest word it has read until its
       successor is read or an overrun is declared, and then pushes it with the right ``res_last``.
     - The bench run ``test=backpressure`` with a forced overrun.
   * - S3
     - An sc reset during a write frees ``reg_addr`` and ``reg_wdata`` while the request is still in the core's
       synchronizer, so the core can capture a changing payload.
     - Medium
     - Address, direction and data sit in sc flops without reset, loaded only at the launch of a request. A write caught
       by an sc reset takes effect whole or not at all.
     - The bench run ``test=resets``, with each reset stepped over the cycles of register transfers and mask loads.
   * - S4
     - A FIFO overflow in a last orbit loses a slot's entry, so its count is neither converted nor cleared and the next
       section can exceed 2^N.
     - High
     - The input stage marks the next entry it writes after a loss, and the sequencer then sweeps the counters and starts
       a new section at the next orbit marker.
     - The bench run ``test=backlog``, which overflows the FIFO and then checks the following section.
   * - T1
     - The bench runs sections of at most 256 orbits, so the log converter is never compared with the model at N = 12 to
       15, and no count of 8192 or more is ever seen. A stuck bit 13 of a count (mutants 5 and 23 of the draw) passes
       every bench run.
     - Medium
     - Tests were added, and the design is unchanged. The log converter runs alone over every count from 0 to 2^N for N =
       12 to 15, and one N = 13 section runs through the whole block against the reference. The sign-off bench also
       loads counter words of 8192 to 65535 through a backdoor of its SRAM model in an N = 2 section of the saturation
       run, so the draw itself now catches both mutants.
     - ``make log-converter-test`` in CI, ``make long-section`` in ``make signoff``, both seen to fail on survivors 5 and
       23 (run record *Log converter and sections in the operating range*), and the bench run ``test=saturation``,
       with which the draw catches 29 of 30 (run record *Mutants with loaded counter words*).
   * - T2
     - The IR-drop run fed the block at every crossing of its straps with a chip grid 100 um apart, which reads 0.06% and
       shows nothing of what the block needs from the chip.
     - Medium
     - The 3% is shared: the block keeps 0.5% and the chip 2.5%. The chip must run TopMetal2 straps of each net at most
       400 um apart, and sign-off feeds the block at that pitch. The block's share is a goal of both configurations.
     - ``signoff/lumihist.power.toml`` at 400 um, the ``ir`` check and the ``ir_drop_pct`` goal, and the runs at 100 to
       800 um (run record *Static IR drop at coarser chip feeds, and metal density*).
   * - T3
     - In release 1.0 the core_clk tree reached its registers over 1.2 ns at the slow corner, where only the SRAM clocks
       were meant to be early, and the spread could hide a setup or hold loss at 104 MHz.
     - Low
     - The tree was rebuilt in release 1.1, with regional register trees under a shortest-path top tree of our own, the
       SRAMs on a branch of their own and every subtree balanced at its root. The register spread at the slow corner
       fell from 1.223 to 0.410 ns (0.248 ns typical, 0.177 ns fast) at a mean insertion of 2.040 ns, the hold cells
       from 1,507 to 675 and the clock power from 7.21 to 6.50 mW.
     - ``scripts/clock_spread.tcl`` on the final layout at every corner (run records *core_clk tree: release 1.0 and
       its rework for release 1.1* and *Release 1.1: the core_clk tree rebuilt, clean make signoff of both
       databases*), and the slack and clocks checks of both sign-off runs.
   * - F13
     - After a core or bx reset a mask is committed while the reset load is pending. The reset load is applied at the
       locking marker, and in the cycle in which the core pops that slot-0 entry and starts section 0, the commit's
       load is issued too. It is applied one orbit later, so section 0 is counted with the default mask in its first
       orbit and with the new one after it. This is the normal bring-up sequence.
     - High
     - After a sweep a section starts only on a slot-0 entry popped while MASK_PENDING is 0, which also covers a load
       that is queued and not yet issued. Testing the toggle pair alone is not enough.
     - Patched bench, run ``test=mask_resets``: after a core reset and after a bx reset alone, a commit placed from
       1,000 ns before to 400 ns after the first marker, in steps of 5 to 10 ns around the first slot-0 pop, which must
       see the start both held and not held, with the one-mask-per-section assertion in every run.
   * - F14
     - A commit in orbit 100 of section k flags k, which is counted with the old mask only. If the applied toggle is
       seen one cycle before the first pop of k+1, the load's flag lands in k's header too and k+1 is not flagged. A bx
       reset between a commit and its load clears the commit's bit, and the first section with the new mask is never
       flagged.
     - Medium
     - The commit no longer flags a section. A load that carries a commit sets a sticky commit-in-flight bit when it is
       issued, and the next section start moves it into the section flag and STATUS.CONFIG_CHANGED. The commit-queued
       and commit-in-flight bits sit on the core reset.
     - Patched bench, run ``test=config``: header flags of six sections and STATUS around a commit early in a
       section, just before and after the last orbit's slot 0, in its last slots and while a load is pending, at N = 1
       and 2; run ``test=resets``: a bx reset between a commit and its load.
   * - F15
     - After a sweep with a load pending, the slot-0 entry of orbit X is held back from starting the section, but the
       wait state still counts it. Slot 0 is then counted in orbit X, perhaps with the old mask, and again in the 2^N
       orbits of the section that starts at X+1, so its empty count is one too high.
     - Medium
     - The wait state counts a slot-0 entry only when it starts the section, under the same hold.
     - Patched bench, run ``test=mask_resets``: slot 0 is empty only in the marker's orbit of the F13 sweep, so a held
       slot-0 entry that is counted shows in the first section's count.
   * - F16
     - A load issued at the last-orbit start of section k is pending when a moved marker arrives at ``expected`` =
       2000. With the apply point at slot 0 but the applied toggle still updated at every marker, the input stage
       returns the toggle without taking the mask. MASK_PENDING falls, and every later section is counted with the old
       mask while MASK_LO and MASK_HI read the new one.
     - Medium
     - The input stage moves its applied toggle only where it takes the mask, at its own slot 0 once locked and at the
       locking marker before that.
     - Patched bench, run ``test=errors``: a marker moved while a load is pending, checking STATUS, MASK_LO, MASK_HI and
       the counts of the next section after the relock.

Review of the release 1.3 change
--------------------------------

The release 1.3 change puts spare cells into the base layers and builds the REVISION register from them in a
metal-only round. For its review the requirements, the plan, the project's documents, sign-off configurations, ECO
scripts and own checks, and the sign-off command's rules for the frozen keeps and for equivalence were read.

The same reading found sound the REVISION decode from the request address into the read data, which crosses from sc_clk
under the existing maximum delay and is qualified by the serve enable. It also found sound the equivalence of a layout
built from spare cells with the resynthesized patched copy (the constant spare registers have no partner and do not
fail), the tied spare pins under the constrained-endpoint and crossing checks, the cell budget, the fanout of the tie
cells and the slew of a spare gate over the 250 um reach. It did not read the routing congestion near the clusters, the
run time of ``make signoff`` with five databases, the bench and the model, or the router's antenna layer changes on
IHP.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F17
     - The timing rounds to 104 MHz run after the metal round and repair hold to a 0.04 ns margin, while the fast-corner
       hold after release 1.2 is +0.043 ns in the flow. A metal change that costs a neighbouring path 3 ps makes the
       round add a delay cell. The 104 MHz configuration keeps no base_layers and the layer comparison only lists what
       differs, so nothing fails, and the 104 MHz database silently needs base masks of its own.
     - High
     - Both shipped databases share the spare database's base layers. The 104 MHz round may use spare cells and wires
       only, and ``signoff/lumihist_eco.toml`` keeps base_layers against the spare database with cells added, removed,
       resized and moved at 0. A cell that 104 MHz needs goes in before the spare round.
     - Sign-off of lumihist_eco with base_layers kept, and the layer comparison of both shipped GDS files against the
       spare database's (``make check-layers-metal``, ``make check-layers-eco``).
   * - F18
     - The scan check treats every ``sg13g2_sdf*`` cell as a scan flop and fails on one that is on no chain. About 30
       unchained spare flops would fail it on the spare, metal and 104 MHz netlists, and with it ``make signoff``.
     - Medium
     - Spare flops stay off the chains with scan enable tied low. The check accepts an unchained scan flop only when it
       is named ``spare_*`` and its scan enable is tied low. A metal round that uses one stitches it into a chain.
     - check-scan on the three new databases, and its self-test failing on an unchained scan flop that is not a spare
       (``make check-scan-spare-selftest``, and on a small generated netlist in CI).
   * - F19
     - A new flop is a new register to keep = logic and a new sink to keep = clock_tree, so the spare round fails
       frozen. A flop clocked from a tie cannot be used later either, because moving its clock pin onto the tree breaks
       the metal round's clock-tree keep, and a full leaf net would go to 9 loads.
     - Medium
     - Each spare flop's clock hangs on an ungated leaf of its region's tree at a net with a load in hand, its D and
       scan pins are tied low, and its reset is on its domain's reset net at a net with a load in hand. The spare
       round's configuration lists ``spare_*`` under except with that reason.
     - Sign-off of lumihist_spare_eco (frozen and electrical), and the slew and fanout of the clock report on the spare
       database (``make check-clocks-spare``).
   * - F20
     - REVISION was meant to tell release 1.2 parts from release 1.1 parts, but both read 0 at 0x0006.
     - Low
     - REVISION identifies release 1.3 and later metal revisions. The documents say that 0 means release 1.1 or 1.2,
       and how the firmware tells the two apart by their behaviour.
     - The REVISION row of *lumihist interface*, Registers, and the patched bench's reads of REVISION after each reset.

Review of the release 1.4 change
--------------------------------

The release 1.4 change adds the 110 MHz grade, a third shipped database made from the metal database with spare cells
and wires only. One reviewer read the requirements, the whole plan, the project's documents, constraints, sign-off
configurations, ECO scripts and own checks, and recomputed the budgets at 9.091 ns.

The review corrected the plan in one point. Sign-off's bench takes its period from the design file, so the grade's
design file gives core_clk 9.091 ns, and the bench runs, the gate simulations, the workload, the backlog run and the
power workload are all made at the grade's period.

The same reading found sound the ``res_ready`` budget, which keeps about +0.17 ns at 9.091 ns in sign-off, the
``res_*`` outputs and the SRAM read path. The 8 ns bound on the crossings stays below the new period, and the reset
minimums are given in ns, so they hold at any core_clk. The backlog run, with bx_clk at 17 ns, is still backlogged
against two core cycles of 18.18 ns. It also found sound the power of about 35 mW and its IR drop, the frozen logic keep
with resizes and buffers, and the shift mode. It did not read the RTL, the flow scripts outside ``eco/``, the hold in
shift mode after a resize, the flow's hold optimism against the repair margin of 0.04 ns, or the time that the grade
adds to ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F21
     - The first plan counted the grade's 4% cap from the metal database's 32,837 cells (1,313). A grade that spent it
       would bring all rounds from the base to 1,935 cells (6.0%), while its own count and its goals passed.
     - Medium
     - The grade's rounds count with every other round from the base and may touch at most the 668 cells left.
       ``make signoff`` holds the total to 1,290, and the configuration's goals match.
     - ``make eco-cells-110`` in ``make signoff`` (622 of 1,290 on the grade), and ``make eco-cells-selftest``, which
       fails on a copy with 1,400 resized cells.
   * - F22
     - Resizing one buffer from ``sg13g2_buf_2`` to ``sg13g2_buf_4`` changes Activ, GatPoly, Cont, pSD and NWell. A
       grade made with cell changes would quietly start a second set of base layers, a later metal fix on the spare
       database could not go onto it, and with ``--release`` no run would check its new cells against the kit's extra
       DRC rules.
     - Medium
     - The grade is first sought as a metal revision of the spare database. Only after three well-founded metal-only
       misses may its rounds change cells. The grade then has base masks of its own, its configuration drops the
       base_layers keep and gives that reason, its DRC runs with the extra rules, and the documents limit the shared
       base layers to the databases that keep them.
     - Sign-off of lumihist_110 with base_layers kept, and ``make check-layers-110``.
   * - F23
     - The reach script counted a cluster as complete when every member master was present. On the metal database it
       reported 33 complete clusters, although gates of southwest00 and southwest05 are wired into REVISION. A resized
       spare failed the whole check, and a moved one kept counting.
     - Medium
     - A spare is free only while its inputs are on tie cells (a flop's clock and reset aside), its output is open, and
       its master and place are those of the spare database. The reach is measured over free spares. It is a limit on
       the spare database and a recorded figure, with the free spares of each cluster, on the metal database and the
       grade.
     - The reach script on the spare, metal and grade databases (``make check-spare-reach``, ``make
       check-spare-reach-metal``, ``make check-spare-reach-110``), and its self-test, in which a used spare no longer
       counts.
   * - F24
     - The planned grade configuration kept ports, pins, pin order, outline and logic but not the clock tree, and the
       clock report ran only if useful skew was used. The leaves are tight. In the spare round's first attempt a spare
       flop's clock pin reached 150.5 ps against 150 ps.
     - Medium
     - The grade keeps clock_tree against its start. A round that moves a clock pin or changes the tree lists those
       nets under except with the reason, and the clock report runs on the grade in ``make signoff`` every time.
     - Sign-off of lumihist_110 (frozen and clocks), and ``make check-clocks-110``.

Review of the release 2.0 change
--------------------------------

The release 2.0 change adds ``lumihist_compact``, the function of release 1.3 laid out again on a plain rectangle at
70% starting utilization and shipped at 10 ns and 9.615 ns from one layout. The rows below come from a reading of the
derivative's plan against the frozen RTL, the L's flow and sign-off, and the derivative's own scripts and first reports,
made before its layout was finished. The derivative's tree, routes and sign-off had not been run and were not part of
it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F25
     - The derivative needs its route and hold stages to read the parasitics before the SDC. Made in the shared
       ``flow/route.tcl``, the change also runs on every rebuild of the L and can move its hold cells, and with them
       the base layers that the L's three shipped databases share. The layer comparisons hold each shipped GDS to the
       spare database of the same build, which moves with it, so no check fails.
     - High
     - Every change that the derivative needs is made in its own runner, and the L's route and hold scripts stay byte
       for byte. The one shared change, a fixed order for the scan stage's freed tie nets, gives the L release 1.4's
       order, so that its rebuilt scanned, tree and routed databases are release 1.4's. ``make signoff`` compares the
       rebuilt spare GDS with a committed digest of the released base layers, layer by layer.
     - The digest check in ``make signoff`` (``make check-base-layers``): all 14 base layers of the spare GDS as in the
       digest in release 2.0's clean run at commit 67080c7, and its self-test failing on a GDS with one standard cell moved (Activ, GatPoly, Cont,
       pSD, NWell). Two builds of the derivative in two folders gave the same databases from synthesis to the
       finished one.
   * - F26
     - The plan takes two tail terms, while the frozen RTL has one. Two terms would give a core of 3.75 mm2 and a die of
       about 3.83 mm2, over the goal, and about 41,000 placed cells, over the limit of 37,500. They would also make the
       term-1 coefficient registers at 0x0011, 0x0015, 0x0019 and 0x001D live, where release 1.3 reads zero.
     - Medium
     - TAIL_TERMS keeps its frozen value of 1, and no parameter is passed to synthesis.
     - The synthesis (24,448 cells, no parameter passed), the cell count check (32,760 placed cells) and the
       die-area goal (3,673,376 um2).
   * - F27
     - The 104 MHz derivative would ship constraints written at 10 ns, with 5.52 ns for ``res_ready`` in and 5.00 ns
       for the ``res_*`` outputs, where sign-off at 9.615 ns holds the block to 5.31 and 4.81 ns.
     - Medium
     - A second folder, ``build/lumihist_compact_104``, with its own design file and its own views at 9.615 ns.
     - The views comparison of the two compact folders (identical pins, SIZE and OVERLAP outline), and the core_clk
       period in their SDC views (10.0 ns and 9.615 ns).
   * - F28
     - CI checks neither the derivative's supplies nor its macro legality. Its early run leaves out placement, macros
       and grid, and the derivative is the first flow that adds cells after synthesis (the spares and their tie cells),
       so a spare with no supply connection would pass CI.
     - Medium
     - CI runs ``signoff run signoff/lumihist_compact.toml --only placement,macros,grid`` on the placed database.
     - That CI step. On a copy of the placed database with ``spare_west00_nand2a`` cut from VDD and VSS it failed
       (``FAIL grid``, two supply pins on no net of their kind), and it passes on the placed database.
   * - F29
     - With ``--release`` the drc check leaves out the kit's extra rules on a block of over 10,000 cells. The L had
       runs without ``--release`` on its base layers, but the derivative has none, so its base layers would never meet
       the extra rules.
     - Medium
     - ``make signoff`` also runs ``--only drc`` without ``--release`` on the derivative's GDS, in an output folder of
       its own (about 90 minutes).
     - That run: ``PASS drc 3 of 3 items passed, 1540 s`` on the finished compact GDS in release 2.0's clean run at
       commit 67080c7 (1,636 s on the development build at commit edd9cfd).

Review of the release 2.1 change
--------------------------------

The release 2.1 change adds the compact part's 110 MHz database, made by timing rounds on the finished compact layout.
The rows below come from a reading of its plan against the compact's sign-off configurations, the make file's
sign-off target and the L's ECO records. The rounds had not been run and were not part of it. The same reading
recomputed the starting slack (+0.261 - 0.524 = -0.263 ns by the kit's Liberty on the first afterglow cycle), the
``res_ready`` slack at 9.091 ns (+0.248 ns), the port budgets (5.018 ns in, 4.545 ns out), the cap (1,310 cells), the
hold cells (536 of 753), the backlog run (bx_clk at 17 ns against two core cycles of 18.18 ns) and the memory of four
sign-off runs side by side, and found them sound.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F30
     - The plan kept ``macros`` and ``grid`` in [frozen]. The frozen check knows only its own keep kinds and fails on
       any other name, while ``signoff validate`` accepts it, so CI passes and the 110 MHz run fails well into
       ``make signoff``. The plan's only goal was the period, so rounds that touched 1,400 cells (4.3%) would pass,
       and it left out ``logic``, the keep that fits a timing ECO.
     - Medium
     - ``keep = ["logic", "ports", "pins", "pin_order", "outline"]`` against the compact base, a goal of at most 1,310
       on the sum of cells added, removed, resized and moved, and ``make compact-110-cells``, which counts the same
       cells against the compact's DEF and fails on a moved or changed macro.
     - The frozen check (5 of 5) and the goals (7 of 7, ``cells_touched`` 6) in the sign-off of round 1, and
       ``make compact-110-cells`` (6 of at most 1,310), whose self-test fails on a copy of the DEF with one SRAM moved
       by 10 um (``FAIL eco-cells macro u_cmem_00.u_macro changed``). Both again in release 2.1's clean run at commit 7fc486a
       (SIGNOFF PASS with the release bars, 31 passed).
   * - F31
     - The resized, added and moved cells change the active, poly, contact, implant and well layers and the fill, so
       the part has base layers of its own. With ``--release`` the drc check leaves out the kit's extra rules on a
       block of this size, so those layers would never meet them, and the integration notes would still offer the
       part a metal revision made on the compact base's layers.
     - Medium
     - ``make signoff`` also runs ``--only drc`` without ``--release`` on the 110 MHz GDS, in its own output folder,
       and the specification and integration notes say that the part has base masks of its own.
     - That run: ``PASS drc 3 of 3 items passed, 1014 s`` on the 110 MHz GDS in release 2.1's clean run at commit
       7fc486a (1,051 s on the development build), and the specification's and integration notes' sections on the
       part's base masks. On the compact layout with its leaves balanced on the extracted routes the round changes no
       cell, and ``scripts/gds_layers.py`` finds no layer of the 110 MHz GDS that differs from the compact's, so the
       compact's extra-rule run stands for it.
   * - F32
     - The late-change rule has each round proved equivalent and signed off, but the plan's configuration read one
       folder, so with two rounds the first round's database would stand on the flow's timing alone.
     - Low
     - The configuration takes its folder from [vars] (``-D round=FOLDER``), each round's database is signed off
       with it, and each verdict is kept in that round's record. Only the last round's database ships.
     - SIGNOFF PASS of round 1's database with ``-D round=build/lumihist_compact_110/round1``, 30 passed, kept in the
       round's record. One round was enough, so its database is the one that ships.

Faults of release 2.1's function
--------------------------------

The rows below are faults of the function that every database of release 2.1 carried, each shown with a concrete input
on that function. Release 3.0 mends them in ``eco/repair.patch`` and tests them in ``eco/repair_tests.patch`` and the
reset-skew simulation (``tests/reset_skew*``).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F33
     - N = 1, the stream of section k held and cut at the last-orbit start of k+1, and k's last word leaving in the
       cycle in which the sequencer pops the slot-0 entry that starts k+2's last orbit. The reader sees that start one
       cycle late, after the snapshot has moved to k+2, and starts a stream with k+2's header during k+2's last orbit,
       reading the result SRAMs while the writers fill them.
     - High
     - No stream starts in the cycle in which the reader sees a last-orbit start. The finished section k+1 is dropped
       with STREAM_OVERRUN (F34).
     - The backpressure run's phase that returns ``res_ready`` at core edges on both sides of that pop, which on
       release 2.1's function ends in ``BENCH FAIL backpressure: section 5: a stream starts before the section has
       ended`` (``make repair-tests-selftest``) and passes on the repaired copy.
   * - F34
     - N = 1, the stream of section k stalled with its last word waiting for room, until after the last orbit of k+2
       has started. Section k+1 finishes, its stream never starts, and its done bits are cleared at that last-orbit
       start with no flag.
     - Medium
     - A last-orbit start that finds a finished section whose stream has not started sets STREAM_OVERRUN, and the
       section is dropped whole, as the interface now says.
     - The sections run's phase that holds ``res_ready`` low from word 3560, which on release 2.1's function ends in
       ``STATUS reads 0x28 without STREAM_OVERRUN`` and passes on the repaired copy.
   * - F35
     - A bx reset 46 to 56 ns after the bx edge that writes the slot-0 entry after the last orbit of section k. The
       link reset put the sequencer into its sweep at once, which cleared the updaters' valid chain and took the SRAM
       port while the crossings of slots 3562 and 3563 were still on their way to their words, so section k was never
       converted to its end and never streamed.
     - High
     - The sequencer drains four cycles before every sweep, after a restart and after the link reset, so crossings
       already handed over reach their words and converters.
     - The resets run's phase of four bx resets from 46 to 56 ns and one moved marker, which on release 2.1's function
       ends in ``no stream header within 5 us of the end of the section`` and passes on the repaired copy.
   * - F36
     - The link reset asserted at once in both domains through two reset trees with no bound on their skew. With the
       bx tree 0.3 ns ahead, the core popped the cleared FIFO storage as an uncounted slot and set BCN_ERROR, and the
       commit flags and CROSSINGS (enabled by the pop) sampled logic that the reset cleared between a core edge's
       flops.
     - High
     - The core takes ``bx_rst_n`` through a synchronizer and clears its side of the link at a clock edge, the FIFO
       storage has no reset, and the core's write-pointer copy has a third stage, so no register that outlives a link
       reset samples logic that the reset clears asynchronously.
     - ``make reset-skew`` (0 failing trials) and ``make reset-skew-selftest``, which requires release 2.1's failures:
       BCN_ERROR set in 27 of 51 bx resets, CONFIG_CHANGED lost in 10 of 51 and CROSSINGS a mix of two counts in 5
       of 51.
   * - F37
     - A read caught by a core reset just before the sc edge that acknowledges it, with reg_ack's next state 0.1 ns
       later than the request level's. reg_ack rose while the request level stayed high, and after the reset the old
       read was served again and its acknowledge taken as that of the next request, a write that was lost.
     - High
     - reg_ack alone samples the core's reset state. The request level is cleared after reg_ack rises, and the read
       data is taken while the acknowledge waits and shown with reg_ack. The core's read register has no reset.
     - ``make reset-skew`` and its self-test: on release 2.1's function 9 of 25 such resets lose the write of
       CONTROL.N = 5, none on the repaired copy.
   * - F38
     - Both SDC modes held ``scan_en`` and ``scan_mode`` by case analysis, so nothing timed the ``scan_en`` tree to
       about 3,400 scan enables and the SRAM enables, and nothing bounded ``scan_mode``.
     - Low
     - The shift mode leaves both free with the 8.0 ns bound of the reset pins and no hold check. A 40% input delay on
       each clock was tried first and failed sign-off's constrained check on the pairs of one clock with another.
     - The early sign-off of the placed L (constrained 19 of 19, exceptions 3 of 3, sdc 24 of 24) and the timing of
       the shift mode in every sign-off run of release 3.0.

Review of the release 3.0 change
--------------------------------

The release 3.0 change mends the faults above. The rows below come from a reading of its first form against the
requirements, the specification, the interface and the integration notes, with directed simulations of the repaired
copy at 100 MHz. In that first form the bx side of the link still cleared at once through a ``reset_sync``, the core's
synchronizer of ``bx_rst_n`` ignored ``scan_mode``, and REVISION kept 0x00000103. The same reading worked through the
drain against the pipeline (the last crossing writes three cycles after a restart pop, and the sweep starts a cycle
later), a restart between the slot-3563 and slot-0 entries, the core side's assertion and release against the pointer
synchronizers, the minimum reset lengths, ``reg_ack`` around a core reset, the hold of ``reg_rdata``, back-to-back
requests (``reg_ack`` 4 to 6 sc_clk cycles after ``reg_req``), the stream reader's start and drop, the ready duty at
the three periods and the shift mode's bounds on ``scan_en`` and ``scan_mode``, and found them sound.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F39
     - The bx side of the link cleared at once, with 0.3 ns of skew inside its tree. ``bx_rst_n`` falling 0.15 ns
       before a bx edge cleared the write pointer while the input stage was still locked, so the slot written at that
       edge overwrote entry 0, which the core had not yet read. The core, which now stops only two or three cycles
       after the pin, popped it as an uncounted slot-0 entry and set BCN_ERROR.
     - Medium
     - The bx side takes the link reset through a two-flop synchronizer without reset and clears the input stage's
       lock, mask and loss state and the write pointer at a bx edge, after the core has stopped. The core runs again
       only once it has seen the bx side released.
     - The twelve bench runs and the reset-skew simulation on the repaired copy, and the sign-off of release 3.0. The
       reset-skew simulation lumps each reset tree into one delay, so it does not show this case, and no test of the
       first form was kept.
   * - F40
     - A STATUS read served one core cycle after ``bx_rst_n`` fell read COUNTING 1 and MASK_PENDING 0, where the
       interface said that STATUS reads COUNTING 0 and MASK_PENDING 1 while the pin is asserted.
     - Low
     - The interface now says that this holds from the third core_clk edge after the fall.
     - The interface's table of resets at the ports.
   * - F41
     - With ``scan_mode`` = 1 and ``bx_rst_n`` = 0, the core's synchronizer cleared its side of the link while the bx
       side ran on, so the FIFO pointers fell out of step, where the documents say the reset pins have no effect in
       scan mode.
     - Low
     - Both link synchronizers take their inputs ORed with ``scan_mode``.
     - No test holds a reset pin low in scan mode. The case was read from the RTL and simulated once by the review.
   * - F42
     - The repaired function reads REVISION 0x00000103 like release 2.1, yet the firmware can see the difference, for
       example STREAM_OVERRUN on a dropped section, and REVISION names the function revision.
     - Low
     - REVISION reads 0x00000300 in release 3.0, and the testbench's reference and the model expect it.
     - The bench's REVISION checks after each reset and in the register map test.
   * - F43
     - The specification said that the FIFO's write pointer and the applied toggle cross through the same number of
       flops, so a slot-0 entry could be held back an orbit. The pointer now passes three flops and the toggle two.
     - Low
     - The Sequencer paragraph says that the entry comes at least a cycle after MASK_PENDING falls, or in the same
       cycle, and is not held back for that reason.
     - The specification, Sequencer.
   * - F44
     - In release 3.0's GDS of the L, two address inputs of ``u_cmem_01`` (``A_ADDR[7]`` and ``A_ADDR[6]``) had a
       cumulative Metal2 antenna ratio of 228 and 220 against the limit of 200, where check_antennas passed. The
       macro's own wiring to the gate takes up to about 40% of the ratio and is missing from the LEF view, and the
       routes reached the pins on Metal2 and joined their drivers only on Metal3. The kit's deck passes such a gate,
       because it counts a diffusion on the net whatever the layer that joins it.
     - High
     - Every SRAM input that a logic cell drives has a diode beside its pin, which a straight Metal2 wire joins to it,
       and the diode follows the pin to a new net when a repair buffers it (specification, Macros).
     - ``make check-antenna``: the kit's deck made stricter, run on every GDS that a sign-off configuration reads, and
       its self-test on generated gates, in CI.
