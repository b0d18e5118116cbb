lumihist specification
======================

lumihist is the bunch-by-bunch zero-counting luminosity histogrammer of one 64-pad quadrant. Each of the luminometer's
four back-end chips carries one. It is a flat block in IHP SG13G2 with eight single-port SRAMs of 1024 x 64 bits
(RM_IHPSG13_1P_1024x64_c2_bm_bist, 784.48 x 336.46 um each). It is laid out on an L-shaped outline, and for the chip
variant whose link serializer lies outside the block on a plain rectangle (see Compact derivative).

The LHC orbit has 3564 crossing slots, numbered 0 to 3563 by the bunch crossing number (BCN). For every slot and for each
of four groups of 16 pads, the block counts the orbits in which the group saw no hit. A luminosity section lasts 2^N
orbits, with N from 1 to 15 (12 to 15 in operation, which is 0.36 s to 2.9 s). In the last orbit of a section the counts
are read and cleared, converted to the mean number of interactions mu = -ln(empty / 2^N), corrected for afterglow and
written to four result SRAMs. During the next section the results stream out over a 64-bit valid/ready result link.

What the ports and registers show is specified in *lumihist interface*. The views, budgets and supply that the chip
needs are in *lumihist integration notes*.

Data flow
---------

A crossing enters on the west edge with its 64-bit hit map, its BCN and the orbit marker. The input stage masks the pads,
reduces each group to an empty flag and writes one entry per slot into an eight-entry asynchronous FIFO. On the core side
the sequencer pops the entries, counts orbits and sections, and hands each crossing to the bank updaters, which increment
the empty counts in the four counter SRAMs.

The four groups form two group pairs, pair p holding groups 2p and 2p+1. Each pair is one lane from the counters to the
results: two bank updaters (one per half of the slot range), one log converter, one afterglow unit and one result writer.
In a last orbit the updaters hand the final counts to the log converter, whose mu values pass through the afterglow unit
into the result writer. The stream reader then reads the four result SRAMs in stream order and feeds a small output FIFO
at the pins.

===================  ========  =====  ==============================================================
unit                 clock     count  role
===================  ========  =====  ==============================================================
input stage          bx_clk    1      mask, empty flags, slot counter locked to the orbit marker
input FIFO           bx, core  1      eight entries of 20 bits, bx_clk to core_clk
sequencer            core_clk  1      pops entries, sweeps, counts orbits and sections
bank updater         core_clk  4      read-modify-write of one counter SRAM with a one-cycle forward
log converter        core_clk  2      empty count to mu, one count per cycle
afterglow unit       core_clk  2      tail subtraction, two groups interleaved
result writer        core_clk  2      packs four values into a word of a result SRAM
stream reader        core_clk  1      header and words of a finished section, overrun check
output FIFO          core_clk  1      four words, drives the ``res_*`` pins from flops
register interface   sc_clk    1      sc side of the register port
register file        core_clk  1      registers, mask load, coefficient snapshot
===================  ========  =====  ==============================================================

Clocks
------

=========  ==============================================================  ======================================
clock      frequency                                                       drives
=========  ==============================================================  ======================================
core_clk   100 MHz base (10 ns), 104 MHz (9.615 ns) or 110 MHz (9.091 ns)  core logic and all eight SRAMs
bx_clk     40.079 MHz (24.95 ns)                                           input stage, one crossing slot a cycle
sc_clk     20 MHz (50 ns)                                                  register interface
=========  ==============================================================  ======================================

The three clocks are mutually asynchronous. In scan shift every clock runs at 25 MHz (40 ns).

The core takes at most one crossing every second cycle, which is 50 MHz at 100 MHz, 52 MHz at 104 MHz and 55 MHz at
110 MHz. Crossings arrive at 40.079 MHz, so the core has 2.495 cycles per crossing at 100 MHz (2.59 at 104 MHz, 2.74 at
110 MHz) and the input FIFO never fills in operation. A bx_clk period shorter than two core cycles keeps it full (above
50 MHz at the 100 MHz base), and the core then pops exactly one entry every two cycles.

Clock tree
----------

core_clk enters on the south edge, 209 um from the west corner, and clocks 2,910 flops, the 14 clock gates and the eight
SRAMs. Its tree is built in three layers, so that the whole of it can be balanced once every buffer is in place.

- The 1,219 flops on the free clock are grouped by place into 12 regions of 35 to 145 flops, each behind a buffer of its
  own. The tree builder (TritonCTS) then gives each region and each clock gate a compact tree, within the kit's fanout
  limit of 8. Built as one tree over the whole L, the free flops spread over 0.6 ns.
- Above the region buffers and the gates runs our own top tree. It starts at a root buffer next to the port and reaches
  every subtree root by a shortest path (a rectilinear Steiner arborescence), with an ``sg13g2_buf_16`` at each branch
  point and repeaters at most 800 um apart. A second root buffer next to the port feeds the SRAM clock pins over a tree
  of their own, so the SRAM clock loads no net of the register tree.
- When the tree is complete (fanout splits, buffers on slow sinks and long branches included), each subtree root gets
  delay stages until its mean flop arrival is within half a stage of the latest subtree's. Roots on one net that all need
  delay share a chain. The SRAM pins then get stages until they land 0.7 ns ahead of the register mean as the tree
  stage estimates it, which is about 0.6 ns once routed.

=============================================  =================  ==========================================
quantity (slow corner, extracted)              target             release 1.1
=============================================  =================  ==========================================
core_clk register spread (SRAM pins apart)     at most 0.50 ns    0.41 ns
core_clk mean insertion                        at most 2.36 ns    2.04 ns
SRAM clock pins ahead of the register mean     0.3 to 0.8 ns      0.56 to 0.60 ns
clock-path slew at every tree pin              at most 0.6 ns     0.23 ns
fanout of a clock net                          at most 8          8
=============================================  =================  ==========================================

The SRAM clock lands early because the read path binds and the SRAM inputs need long hold times (see Timing budget at
104 MHz). The rest of that hold, and every other hold check, is met by delay cells
that the flow inserts three times: at the tree stage with 0.05 ns of margin, on the global routes with 0.12 ns, and on
the extracted routes with 0.03 ns. The global routes misjudge the clock wires by different amounts on different
branches, so only the last repair sees the skew that sign-off sees.

Every spare flop hangs on an ungated leaf net of its region's tree that has a load in hand, so the tree's buffers stay
as they were (see Spare cells).

bx_clk and sc_clk each get one tree from the builder. Their flops sit near their pins, and their spreads are small
(0.17 and 0.25 ns at the slow corner).

Resets
------

``core_rst_n``, ``bx_rst_n`` and ``sc_rst_n`` are active low. Each goes through a ``reset_sync`` of two flops in its own
domain, so a reset asserts asynchronously and releases on the second edge of its clock. The input stage, the input FIFO
and the mask-load handshake between the bx and core domains share the link reset, which is asserted while either pin
reset is. Each side takes it through a two-flop synchronizer and clears its part of the link at a clock edge, so that
no register ever samples link state half cleared. The core takes ``bx_rst_n`` itself and clears the sequencer's state,
the FIFO's read pointer and the mask-load request two or three core cycles after the pin falls, and from then on pops
nothing. The bx side takes the AND of the two raw resets and clears the input stage's lock, mask and loss state and
the FIFO's write pointer two or three bx cycles after the pin falls, after the core has stopped. The pin registers and
the slot counter are on ``bx_rst_n``'s ``reset_sync``, so hits are dropped from the fall of the pin. The core runs
again two or three core cycles after the bx side is released, which it sees through one more synchronizer, so both
pointers are at zero when either side moves. A core reset clears the core's side at once with the rest of the core.
The bx side's synchronizer has no reset, because a reset that asserts at once would change its output between two bx
edges. Scan mode holds both synchronizers' inputs released.

We keep every register that outlives a link reset from sampling logic that the reset clears asynchronously. The FIFO
storage has no reset, because the pointers qualify it. The core's copy of the FIFO write pointer passes a third flop, so
a pointer cleared by the bx side, or an entry written after the pin fell, reaches the read side no earlier than the
core's own synchronizer shows the reset. On the sc side only the ``reg_ack`` flop samples the core's reset state, which asserts
at once. The request level is cleared on the edge after ``reg_ack`` rises, and the read data is taken on every edge on
which the acknowledge waits and shown only with ``reg_ack``, so all three follow one decision. The core's read register
has no reset, so an answer stays whole until the sc side has taken it.

.. list-table::
   :header-rows: 1
   :widths: 12 35 53

   * - reset
     - clears
     - afterwards
   * - ``core_rst_n``
     - the whole core domain (register file back to its defaults, sequencer, updaters, pipelines, stream reader,
       output FIFO) and everything on the link reset
     - The current section and any stream in progress are lost. The core sweeps the counters, requests a mask load
       with the default mask, or with one committed before the link reset ends, and starts a new section (number 0)
       at the first slot-0 entry after the sweep with no load pending (see Sequencer). The sc side is not reset.
   * - ``bx_rst_n``
     - everything on the link reset
     - The core abandons the current section (it is neither converted nor streamed), sweeps, reloads the committed
       mask and starts a new section once the input stage has applied it. The register file keeps N, the mask, the
       coefficients and the two commit bits of the mask load. A stream in progress continues.
   * - ``sc_rst_n``
     - the sc side of the register interface
     - Core registers keep their values. A write already handed to the core takes effect whole or not at all, because
       its address and data stay in sc flops without reset.

With all clocks running, ``core_rst_n`` and ``bx_rst_n`` must be held low for at least 100 ns and ``sc_rst_n`` for at
least 200 ns. A reset clears state that two-flop synchronizers in another domain are sampling (the FIFO pointers, the
mask-load toggles and the register handshake levels), and the link reset is itself taken through synchronizers. The
reset must last until both sides of the link have seen it and those synchronizers have seen the cleared value, so that
nothing from before the reset is taken after its release. 100 ns is four bx_clk cycles and ten core_clk cycles, and
200 ns is four sc_clk cycles. The bx side's synchronizer, whose flops have no reset, also needs two bx_clk edges with the
reset asserted after power-up before the link state is defined.

In scan mode (``scan_mode`` = 1) every ``reset_sync`` output is held released, so that scan controls every flop. The
reset pins then have no effect inside the block.

Units and pipeline
------------------

Input stage
~~~~~~~~~~~

The hit inputs are registered at the pins with no logic in front. The input stage keeps its own copy of the 64-bit mask
(bit i = 1 masks pad i, which is ``hit_map[i]``). The empty flag of group g is set when no unmasked pad of the group was
hit::

    empty[g] = ~|(hit_map[16g+15:16g] & ~mask[16g+15:16g])

A slot counter ``expected`` runs from 0 to 3563, advancing every bx_clk cycle whether or not the slot was valid. The
stage locks to the orbit marker, relocks to a moved marker and decides for every slot whether it is counted, by the
rules of *lumihist interface*, Hit stream. Once locked it writes one FIFO entry per slot, counted or not, so that every
slot reaches the core once per orbit.

A mask load arrives as a toggle through a two-flop synchronizer, with the mask held in the core's transfer register.
Once locked, the stage takes a pending load at its own slot 0 (``expected`` = 0), valid or not, so a missing marker
cannot push a load into a section. Before the lock it takes the load at the first marker and locks on that crossing.
The crossing at which the mask is taken is already masked with it. The applied toggle is returned only where the mask
is taken, never at a moved marker, because a marker that returned the toggle without the mask would let MASK_PENDING
fall while the old mask stayed in use.

=======  ======  ==========================================================================
bits     name    meaning
=======  ======  ==========================================================================
[19]     lost    at least one entry was dropped on a full FIFO since the last one written
[18]     relock  this crossing is a moved marker, and the counter restarted at 0
[17:6]   slot    slot number, 0 to 3563
[5]      start   orbit start (slot = 0)
[4]      count   the slot is counted
[3:0]    empty   empty flags of groups 3 to 0
=======  ======  ==========================================================================

Input FIFO
~~~~~~~~~~

The FIFO holds eight entries in flops of the bx domain. Its 4-bit pointers are Gray-coded and cross through two-flop
synchronizers in each direction, with a third flop on the core side (see Resets). The core reads the head entry combinationally, qualified by the synchronized write
pointer. A write into a full FIFO drops the entry and sets ``lost`` in the next entry written. At the full crossing rate
the FIFO holds only the few entries covered by the pointer synchronizers.

Sequencer
~~~~~~~~~

A phase flop toggles every core cycle, and the sequencer pops an entry only on phase 0, so at most one entry every two
cycles. Every popped entry increments the CROSSINGS counter (modulo 2^32), whatever the sequencer is doing. While the
core's side of the link is in reset nothing is popped.

After a core reset, after the link reset ends, and on a popped entry with ``lost`` = 1 or ``relock`` = 1 while it counts
or waits, the sequencer restarts. It first drains for four cycles, so that the crossings already handed to the bank
updaters (up to five cycles from pop to write) reach their counter words and, in a last orbit, their converters. It
then sweeps zero into all 1024 words of the four counter SRAMs, one word a cycle in all four at once (1024 cycles,
10.2 us at 100 MHz), dropping the entries it pops meanwhile (about 410 of them at the full rate). It then waits for a
slot-0 entry popped while MASK_PENDING is 0, which starts a new section. A lost or relocked entry popped during a drain
or a sweep changes nothing, except in the sweep's last cycle, where it starts a new sweep. A slot-0 entry popped while a load is queued
or pending is held back. It is neither counted nor flagged, and the sequencer waits for the next one, an orbit later.
A restart in the middle of a section abandons that section. It is neither converted nor streamed, and its section
number is skipped in the stream. A restart in the first cycles of a section leaves the section before it whole, because
the drain lets its last crossings finish, so that section is streamed.

The input stage writes the slot-0 entry at which it applies a load on the same bx_clk edge at which it moves its
applied toggle. The toggle crosses through a two-flop synchronizer and the FIFO's write pointer through three flops, so
the core pops that entry at least a cycle after MASK_PENDING falls, or in the same cycle if the two resolve a cycle
apart. After a restart the section therefore starts at the slot-0 entry at which the last load is applied, unless
another load has been queued by then or the entry fell in the sweep. A slot-0 entry is held back only while a load is
queued or pending. It is neither counted nor flagged, and only the wait state holds entries back. The slot-0 entry after
a last orbit always starts the next section, whatever MASK_PENDING reads.

A section takes N from CONTROL at its start (N_section). The orbit counter starts at 0 and increments at each later slot-0
entry. The orbit with number 2^N_section - 1 is the last orbit, and the slot-0 entry after it starts the next section.
SECTION counts section starts since the core reset, restarts included, and the first section is number 0.

When the slot-0 entry of the last orbit is popped, the sequencer takes a snapshot for the conversion of this section:
N_section, every coefficient, the section number and the section flags. The snapshot travels with the section's values
through the pipeline, so the last slots of a section and the first of the next are never converted with mixed settings.
A write after the snapshot applies to the next section (N at its start, the coefficients at its last orbit). The same
pop issues a queued mask load (see Mask load).

The section flags are sticky for the section. BCN_ERROR is set when an entry with ``count`` = 0 is popped during the
section, and the snapshot's copy keeps collecting it through the last orbit, so the header carries the BCN_ERROR of
every entry of the section. CONFIG_CHANGED is decided at the section start from the register file's commit-in-flight
bit (see Mask load) and does not change during the section. Each flag also sets its sticky STATUS bit. The snapshot's
copy of the flags holds from the next section's start.

Register file
~~~~~~~~~~~~~

The register file serves a request in the first core cycle in which its request level has crossed the synchronizer
and is not yet acknowledged. A read loads the addressed value into the read register, a write loads 0, and the
acknowledge level follows the request level one cycle later. The registers are listed in *lumihist interface*,
Registers.

REVISION (0x0006) holds no state. In the RTL it is one more case of the read multiplexer, with the constant
0x00000300 (see Metal-only revisions).

Mask load
~~~~~~~~~

The register file keeps the committed mask and hands it to the input stage through a 64-bit transfer register and a
pair of toggles, a load toggle to the bx domain and an applied toggle back. A load is pending while the two differ, and
the transfer register is written only when a load is issued, so it holds while the input stage may sample it. A
commit, a core reset or the end of the link reset queues a load. A queued load is issued when none is pending and
either no section is counted or the sequencer pops the slot-0 entry of a last orbit. MASK_PENDING is 1 while a load is
queued or pending. The rules as the ports see them, with examples, are in *lumihist interface*, Mask load.

Issued at the last orbit's start, a load has about 3,560 slots to reach the input stage before the next section's first
slot, for every N. The load before it was applied at the section's first slot, so none is pending when the last orbit
starts.

CONFIG_CHANGED comes from two bits. Commit-queued is set by a commit and cleared when a load is issued.
Commit-in-flight is set when a load is issued while commit-queued is set, and the next section start copies it into
the section flag and STATUS.CONFIG_CHANGED and clears it. The toggles, the queued load and the transfer register sit on
the link reset, but the two commit bits sit on the core reset. A bx reset between a commit and its section start then
keeps the flag, and the reload after a reset, which carries no commit, flags nothing.

Bank updater
~~~~~~~~~~~~

Each counter SRAM has its own updater. The updater of C_ph takes the crossings whose slot lies in half h and updates the
fields of groups 2p and 2p+1. Every crossing therefore touches exactly C_0h and C_1h, with one read and one write in
each. Reads and writes fall on edges of opposite parity counted from the pop, so the single port never sees both on one
edge. The table gives the schedule without the transport stage described below; with it every action after E0 moves one
edge later.

=====  =======================================================================================================
edge   action
=====  =======================================================================================================
E0     The crossing is popped into the issue register, and its word address is compared with that of the
       previous crossing.
E1     SRAM read, with the address from the issue register.
E2     A_DOUT is captured in ``rd_q``, with no logic in front.
E3     ``wr_q`` takes the word with this slot's two fields updated. The base word is ``rd_q``, or ``wr_q`` when the
       previous crossing was popped two cycles earlier and hit the same word (the forward).
E4     SRAM write of ``wr_q``.
=====  =======================================================================================================

Take slots 10 and 11, which share word 5. Slot 10 is popped at E0, reads at E1 and writes at E4. Slot 11 is popped at
E2 and reads at E3, before that write, so at its own E3 (edge E5) it takes slot 10's word from ``wr_q``. A crossing
popped four or more cycles after the previous one reads after that write and needs no forward. Only the immediately
preceding crossing can be in flight to the same word, so one forward path is enough.

The read-to-write distance must stay exactly three edges. With one more stage between ``wr_q`` and the SRAM, the write
of slot 10 would fall on E5, where the crossing popped at E4 reads. With two, slot 11 popped at E4 after a one-slot gap
would read at E5, before slot 10's write at E6, and overwrite its increment. A transport stage therefore goes between the issue register and the SRAM address, which moves the read and the write
together. The floorplan needs one: the FIFO head sits by the west pins and the updaters lie along the counter SRAMs' pin
edges, up to 1.6 mm away. Every updater has it (``TRANSPORT = 1``), so reads fall on even and writes on odd edges counted
from the pop, and a crossing is written five edges after its pop, within the six that counting allows.

A field is incremented when the crossing is counted and the group's empty flag is set. The increment saturates at 0xFFFF,
which lies above the longest section (2^15 orbits). In the last orbit the two fields of the slot are written as zero, and
the updated values (the stored count plus this orbit's increment) go to the log converter at E3 as the final counts. The
sweep writes zero words.

Log converter
~~~~~~~~~~~~~

Each pair has one log converter, fed by the final counts of its two updaters (only one half is active at a time). It
takes group a of a crossing and then group b on the next cycle, one count a cycle, fully pipelined. With e the empty count
and N the N_section of the snapshot, the result is defined bit-exactly as::

    LOG2_TABLE[j] = floor(log2(1 + j/64) * 65536 + 0.5)   for j = 0 .. 64   (LOG2_TABLE[64] = 65536)
    LN2_Q16       = 45426                                 (ln 2 * 65536, rounded)

    if e == 0:
        mu = 0xFFFF                                       (saturated, no crossing was empty)
    else:
        p    = floor(log2(e))                             (position of the leading one, 0 .. 15)
        m    = (e << (15 - p)) & 0x7FFF                   (mantissa, 15 fraction bits)
        i    = m >> 9
        r    = m & 0x1FF
        frac = LOG2_TABLE[i] + (((LOG2_TABLE[i+1] - LOG2_TABLE[i]) * r) >> 9)
        l2   = (p << 16) + frac                           (log2 e)
        d    = max((N << 16) - l2, 0)
        mu   = min((d * LN2_Q16 + (1 << 19)) >> 20, 0xFFFE)

===============  ==========  ==============================================
quantity         bits        format
===============  ==========  ==============================================
e                16          unsigned integer, 0 to 2^N
LOG2_TABLE[j]    17          unsigned Q1.16, 0 to 65536
m, i, r          15, 6, 9    mantissa, table index, remainder
frac             16          unsigned Q0.16
l2, d            20          unsigned Q4.16
d * LN2_Q16      36          unsigned Q4.32
mu               16          unsigned Q4.12 (LSB 1/4096), 0xFFFF saturated
===============  ==========  ==============================================

e = 2^N gives exactly 0. The largest finite value is 42,587 (0xA65B) at N = 15 and e = 1, so the clamp at 0xFFFE only
keeps a finite result apart from the saturated code. e cannot exceed 2^N in operation, because every slot reaches the
core once per orbit. If it did, d would clamp to 0 and mu would be 0.

=======  ==  ===============  ==============  =====================================
e        N   mu               mu / 4096       -ln(e / 2^N) * 4096
=======  ==  ===============  ==============  =====================================
4096     12  0                0               0
2048     12  2839 (0x0B17)    0.693           2839.13
1000     12  5775 (0x168F)    1.410           5775.40
1        15  42587 (0xA65B)   10.397          42586.96
0        12  0xFFFF           saturated
=======  ==  ===============  ==============  =====================================

The error bound is 1 LSB (1/4096) against the exact value rounded to Q4.12, and 0.654 LSB against the unrounded value.
The reference model's self-test measures it over every count from 1 to 2^N for each N from 1 to 15: the bound is 0 for
N of 7 and less, and 1 LSB from N = 8 on.

Afterglow unit
~~~~~~~~~~~~~~

Each pair has one afterglow unit, which subtracts a sum-of-exponentials tail from mu. Each group has TAIL_TERMS = K
terms (a parameter from 1 to 3, planned 2). Term k has a state T_k on the scale of mu, a decay per slot d_k and a weight
w_k. The coefficients come from the register file through the last-orbit snapshot. For the slots of a last orbit, in slot
order 0 to 3563, each group is processed as::

    at slot 0:  T_k = 0 for every k      (the recursion restarts at the orbit boundary, after the abort gap)

    S = sum over k of T_k
    if mu == 0xFFFF:
        c  = 0xFFFF
        cf = 0xFFFF                      (a saturated value stays saturated and feeds the tail as 65535)
    else:
        c  = max(mu - S, 0)
        cf = c
    output c
    T_k = min((d_k * T_k + w_k * cf + 0x8000) >> 16, 0xFFFF)   for every k, from the old T_k

====================  =====  ====================================================
quantity              bits   format
====================  =====  ====================================================
mu, c, cf, T_k        16     unsigned Q4.12 (c is at most 0xFFFE unless saturated)
d_k, w_k              16     unsigned Q0.16, per group and term
S                     18     unsigned Q6.12
d_k T_k, w_k cf       32     unsigned Q4.28
sum with 0x8000       33     rounded to nearest, then shifted by 16 and clamped
====================  =====  ====================================================

For example, with one term of d = 0x8000 (0.5) and w = 0x4000 (0.25) and mu = 4096 in slots 0 to 3, the outputs are
4096, 3072, 2816 and 2752, and T goes 1024, 1280, 1344, 1360. A saturated slot 0 followed by mu = 4096 gives 0xFFFF, then
0, 0 and 0, while T decays from 16384 through 8192 and 4096.

The loop closes in two core cycles. The first computes the sum, the subtraction, the clamp and the partial products, and
the second the final additions, the rounding and the saturation into T_k. Each unit alternates its two groups cycle by
cycle, so it delivers one value a cycle, which matches the log converter. The recursion cannot be pipelined further,
because each slot needs the corrected value of the slot before.

Result writers and stream reader
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each result writer collects the four corrected values of a word (slots 2w and 2w+1, groups a and b) in the field order of
the memory map, and writes R_ph word w when the fourth value (slot 2w+1, group b) arrives. Slot 3563 is odd, so word 757
of half 1 is complete when that slot arrives.

The stream of a section starts when word 757 of both R_01 and R_11 has been written, which is when slot 3563 of both
pairs is done. The stream reader owns the ports of the four result SRAMs. Writer requests win, and they never meet stream
reads, because the stream of a section must end before the next last orbit starts writing. The reader captures the
snapshot's section number, N and flags for the header, and then reads one word a cycle in stream order while the output
FIFO has room, counting the reads in flight against it. A_DOUT is captured in a register with no logic in front.

The reader always keeps back the newest word it has read until its successor is read, so it knows which word is the last
it sends. At the start of each last orbit it checks whether the previous stream has ended. If it has not, the held word
goes out marked as the last and the stream stops (*lumihist interface*, Result stream). A finished section whose stream
has not started by then, because the reader still waits for room for the last word of the stream before, is dropped
whole, and STREAM_OVERRUN is set for it as well. The reader sees the start of a last orbit one cycle after the pop, when
the snapshot already holds the new section, so no stream starts in that cycle. A section whose last orbit was cut by a
restart is not streamed.

The output FIFO holds four words, enough for one read a cycle with the credit count. ``res_data``, ``res_valid`` and
``res_last`` come straight from its flops, and ``res_ready`` feeds only local logic, because it arrives late in the cycle.

Memory map
----------

Slot s of group pair p lives in the counter SRAM C_ph and the result SRAM R_ph of half h = s / 2048, at word
w = (s mod 2048) / 2. Half 0 uses words 0 to 1023 and half 1 words 0 to 757.

=======  ==========  =====  ========  ==========  =========
SRAM     instance    pair   groups    slots       words
=======  ==========  =====  ========  ==========  =========
C_00     u_cmem_00   0      0, 1      0..2047     0..1023
C_01     u_cmem_01   0      0, 1      2048..3563  0..757
C_10     u_cmem_10   1      2, 3      0..2047     0..1023
C_11     u_cmem_11   1      2, 3      2048..3563  0..757
R_00     u_rmem_00   0      0, 1      0..2047     0..1023
R_01     u_rmem_01   0      0, 1      2048..3563  0..757
R_10     u_rmem_10   1      2, 3      0..2047     0..1023
R_11     u_rmem_11   1      2, 3      2048..3563  0..757
=======  ==========  =====  ========  ==========  =========

=========  ==============================
bits       field
=========  ==============================
[15:0]     slot 2w, group 2p (group a)
[31:16]    slot 2w, group 2p+1 (group b)
[47:32]    slot 2w+1, group a
[63:48]    slot 2w+1, group b
=========  ==============================

Counter words hold 16-bit empty counts and result words hold 16-bit corrected values in Q4.12. For example, slot 2050 of
group 3 is in pair 1, half 1, word 1, bits [31:16], so its count is in C_11 and its result in R_11. Every SRAM sits behind
the ``sram_1024x64`` wrapper, which ties the BIST port inactive, the bit mask to all ones and A_DLY to 1, and holds A_MEN
low while ``scan_en`` = 1.

Clock domain crossings
----------------------

=========================================  ============  =============================================
signal                                     direction     scheme
=========================================  ============  =============================================
FIFO write pointer, 4-bit Gray             bx to core    two-flop synchronizer and a third flop
FIFO read pointer, 4-bit Gray              core to bx    two-flop synchronizer
FIFO storage, 8 x 20 bits                  bx to core    qualified by the synchronized write pointer
mask load request toggle                   core to bx    two-flop synchronizer
mask transfer register, 64 bits            core to bx    qualified by the toggle, held while pending
mask applied toggle                        bx to core    two-flop synchronizer
register request level                     sc to core    two-flop synchronizer
register address, write flag, write data   sc to core    qualified by the request, held by the handshake
register acknowledge level                 core to sc    two-flop synchronizer
register read data, 32 bits                core to sc    qualified by the acknowledge, held
core reset seen by the sc side             core to sc    ``reset_sync``, sampled by ``reg_ack`` alone
link reset, ``bx_rst_n`` on the core side  pin to core   two-flop synchronizer, clears at a clock edge
link reset on the bx side                  pins to bx    two-flop synchronizer without reset, clears at a clock edge
bx side of the link released               bx to core    two-flop synchronizer
pin resets                                 each domain   ``reset_sync``
=========================================  ============  =============================================

Every crossing and every asynchronous input is bounded by a maximum delay of 8.0 ns, with the clock latency ignored and
no hold check. The bound is shorter than one period of the fastest clock (9.091 ns in the 110 MHz database), so
qualified data has settled at the far side before its qualifier leaves the two-flop synchronizer.

Clock gating and scan
---------------------

Clock gates are ``sg13g2_slgcp_1`` cells behind the ``clock_gate`` wrapper, with the test enable tied to ``scan_mode``.
The flops that always run (status, handshake, counters) stay on the ungated clock.

=====================================  ======================================================================
gated group                            enable
=====================================  ======================================================================
log converters and afterglow units     a last orbit, or a valid value at the input or in any stage
stream reader                          a stream running or being closed, or a writer request pending
mask registers, staged and committed   their write
coefficient registers                  their write
snapshot registers                     the snapshot strobe
=====================================  ======================================================================

A pipeline's gate stays open while any of its stages holds a valid value. Slot 3563 of a last orbit reaches the log
converter after the slot-0 entry of the next section has been popped, so a gate driven by the last orbit alone would
freeze slots 3560 to 3563 in the pipe. In operation the log and afterglow logic runs in one orbit out of 4096 or more.

The design has full scan with ten chains: eight balanced chains on core_clk, one on bx_clk and one on sc_clk. Chain i
runs from ``scan_in[i]`` to ``scan_out[i]``, and the chains are stitched in the flow (``scan_out`` is tied low in the
RTL). A chain holds at most about 500 flops, so a pattern shifts in 20 us at 25 MHz. No chain ends on the first stage of
a synchronizer, and the spare flops are on no chain (see Spare cells). ``scan_mode`` releases the internal resets and
opens the clock gates, and ``scan_en`` selects shift. The SRAMs are not accessed while ``scan_en`` is high.

Timing budget at 104 MHz
------------------------

The core clock is judged at 9.615 ns at the slow corner (1.08 V, 125 C) with a 5% derate. The setup uncertainty of 0.3 ns
leaves 9.32 ns for a register-to-register path.

.. list-table::
   :header-rows: 1
   :widths: 50 32 18

   * - path
     - estimate
     - margin
   * - SRAM clock to ``rd_q``
     - 7.41 ns x 1.05 + 0.3 ns of setup and wire = 8.1 ns
     - 1.2 ns
   * - forward (``rd_q`` or ``wr_q``, mux, 16-bit saturating increment, clear)
     - about 3 ns
     - about 6 ns
   * - afterglow, first cycle (subtract the tail sum, partial products, compression)
     - about 6 ns
     - about 3 ns
   * - afterglow, second cycle (final adder, add d_k T_k)
     - about 5 ns
     - about 4 ns
   * - ``res_ready`` to the output FIFO
     - 5.31 ns input budget + about 1 ns of logic
     - about 3 ns

The SRAM read path binds. We clock the SRAM pins early, 0.3 to 0.8 ns ahead of the flops, which adds
that much to the read path's margin. It costs the SRAM input setup the same amount, which it can spare (about 5 ns), and
it helps the SRAM input hold, which at the slow corner needs up to 1.05 ns on data and 0.85 ns on the address. The rest
of that hold is met by buffers on the SRAM inputs. Synthesis must keep the 16-bit adders and the multipliers fast. The
``res_ready`` input arrives at 55.2% of the period (5.31 ns at 104 MHz), so it reaches only registers next to the pin.

At the 100 MHz base every one of these paths gains 0.385 ns.

The 110 MHz grade runs core_clk at 9.091 ns, so every path loses 0.524 ns against 104 MHz and 8.79 ns is left for a
register-to-register path. The uncertainties, the derate and the shares of the period stay as they are, and
``res_ready`` arrives at 5.018 ns. On the L the binding path at 9.091 ns is ``res_ready`` into the output FIFO, which
the spare database misses by 0.015 ns by sign-off's Liberty (0.104 ns by the kit's), with three long-wire buffers and a
weak ``nor2_1`` on it. The timing round resizes those cells (see Timing round to 104 and 110 MHz), and sign-off times its
database at 9.091 ns with +0.377 ns of setup at the slow corner and +2.383 ns at the fast one, +0.259 ns and +0.075 ns
of hold, and no negative slack. The compact layout meets 9.091 ns as it stands, with a path of ``u_log_1``'s log
converter as its worst, and its round adds one hold buffer (see The 110 MHz grade of the derivative).

Size
----

======================================  ===========  ============
unit                                    flops        cells
======================================  ===========  ============
input stage and FIFO                    250          1,200
sequencer                               150          1,000
bank updaters, four                     650          3,600
log converters, two                     500          3,600
afterglow units, two, two terms         800          12,800
result writers, stream reader, output   500          2,500
register interface and file             550          2,500
total logic                             about 3,400  about 27,200
======================================  ===========  ============

The kit has no adder cells, so a 16 x 16 multiplier takes about 1,200 cells. Each term needs two multipliers per unit
(w_k cf and d_k T_k), which is four in the two units, so each tail term adds or removes about 5,400 cells. The clock
tree, the hold buffers (several hundred on the SRAM inputs) and timing repair add 15 to 20%. That gives about 32,000
placed cells with two terms and 26,000 with one, in about 0.47 mm2 with two terms (the 3,400 scan flops take about
0.22 mm2 of it at 64 um2 each). At the first synthesis the placed count is estimated from the synthesized one, and
TAIL_TERMS is set to the value from 1 to 3 that comes nearest 30,000.

These figures are estimates. The first synthesis measured 10,000 mapped cells a term instead of 5,400, so
``TAIL_TERMS`` is 1: 24,694 mapped cells and 0.39 mm2 at synthesis, against 34,932 with two terms (the sizing run
record). The placed design has about 30,000 standard cells.

Floorplan
---------

This section describes the L. The rectangle is derived under Compact derivative.

Outline
~~~~~~~

The die is an L, a W x H box without its north-east corner, which is W/3 wide and 0.4 H tall and belongs to the link
serializer at the optical driver pads. Utilization, counted as (standard-cell area + macro area) / L core area, is 52% at
floorplan with the scan flops included. The outline is derived from the estimates:

* macros: 8 x 784.48 um x 336.46 um = 2.11 mm2
* standard cells: about 0.47 mm2
* L core area: (2.11 + 0.47) mm2 / 0.52 = 4.96 mm2, about 5.0 mm2
* box: the L is 1 - (1/3)(0.4) = 0.867 of the box, so the box is 4.96 / 0.867 = 5.7 mm2, about 5.8 mm2

The macro groups set the aspect ratio. The counter sandwich needs 2 x 336.46 + 180 = 853 um of height in the upper leg,
which is 0.4 H tall, so H must be at least 2130 um, and we take 2200 um to leave margins. The box area then gives
W = 5.8 mm2 / 2.2 mm = 2640 um, and the leg's 2W/3 = 1760 um holds the 2 x 784.48 + 40 = 1609 um of the counter sandwich
with 90 um at the west edge for the input stage. This first sketch puts the notch at x > 1760 um and y > 1320 um
(880 x 880 um). It gives a box of 5.81 mm2, an L of 5.03 mm2 and 51% utilization at the estimates. Every figure here is
an estimate until the first placement, and the outline is fixed then.

The outline is fixed on the netlist of the RTL freeze, which is commit 41e5bdf. Its standard cells take 0.396 mm2 at
synthesis (396,292 um2, which ``outline_cell_area`` in the flow's settings keeps for every later netlist), so the L core
is (2.112 + 0.396) mm2 / 0.52 = 4.827 mm2. The flow keeps the aspect ratio of 1.2 and a 10 um
margin between die and core, which gives a die of 2611.68 x 2177.28 um with a notch of 870.72 x 869.40 um (x above
1740.96 um, y above 1307.88 um), 4.929 mm2 of L-shaped die and a box of 5.686 mm2. The upper leg is 869.40 um tall
and holds the 853 um of the counter sandwich. From the freeze on, an RTL change needs a reason from a report, a review
finding or a failing test.

Nothing is placed or routed in the notch. The layout's outline, rows and abstract follow the L, and the abstract carries
an OVERLAP polygon. If the tools cannot carry a rectilinear die, the box is the die and the notch is a full placement and
routing blockage, which the floorplan check proves empty.

Macros
~~~~~~

The macros block Metal1 to Metal4, and Metal5 runs horizontally, so a macro can only be crossed east to west on Metal5.
All their pins are on one long edge. They are placed in two sandwiches, each two macros wide and two high, with the pin
edges facing a horizontal channel of about 180 um that holds the logic at the pins. The top row is in R0 and the bottom
row in MX.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - sandwich
     - place (about)
     - channel holds
   * - counters, C_00 and C_01 on top, C_10 and C_11 below
     - north-west in the upper leg, x 90 to 1700 um, y 1330 to 2190 um
     - the four bank updaters
   * - results, R_00 and R_01 on top, R_10 and R_11 below
     - south-east under the notch floor, x 1000 to 2590 um, y 390 to 1250 um
     - the two result writers and the stream reader

Pair 0 is the top row and pair 1 the bottom row, so both updaters of a crossing (C_0h and C_1h) face the same channel.
The data flows west to east and then north. Hits enter on the west edge beside the input stage, and the sequencer feeds
the counter channel from its west end. The counts leave the channel through a 40 um spine between C_10 and C_11 into the
open south-west region, where the log converters, the afterglow units and the register file sit. The corrected values
enter the result channel from its west end, and the stream leaves through an east corridor to the output stage under the
notch floor, which drives the ``res_*`` pins. North-south traffic never crosses a macro, only the corridors and the
spine.

Each SRAM pin row has about 340 pins over 784 um, so each updater and writer is laid along its macro's pin edge, and
``rd_q`` sits within tens of microns of A_DOUT.

Every SRAM input that a logic cell drives, 78 a macro (address, data, the three enables and the clock), has an antenna
diode (``sg13g2_antennanp``, named ``sram_diode_<n>``) in the first row outside the halo, at the site that puts the
diode's input under the pin, so that a straight Metal2 wire joins the two. Where two pins want one site, the second
diode goes one row further out. The macro's own Metal1 and Metal2 to an input gate take up to about 40% of the antenna
ratio in the GDS, and check_antennas reads only the gate area of the LEF. A route that reaches the pin on Metal2 and
joins its driver only on Metal3 could then break the rule unseen, because the gate is charged by every Metal2 shape
joined to it before Metal3 is made. The inputs tied to a constant have a tie cell each beside the pin, whose output
protects the gate in the same way, and the A_DOUT outputs are driven from the macro's own diffusion on Metal2.

The routing stage places the diodes before the first global route and moves the cells on those sites aside. Each diode
is tagged with its pin, and where a later repair or round puts a buffer in front of the pin, the diode keeps its site
and is moved to the pin's new net (``flow/sram_diodes.tcl``).

Pins
~~~~

============  ==============================================================  ==================
edge          ports                                                           layers
============  ==============================================================  ==================
west          ``hit_*``, ``bx_clk``, ``bx_rst_n``                             Metal3, Metal5
notch floor   ``res_data``, ``res_valid``, ``res_last``, ``res_ready``        Metal2, Metal4
south         ``reg_*``, ``core_clk``, ``core_rst_n``, ``sc_clk``,            Metal2, Metal4
              ``sc_rst_n``, ``scan_*``
============  ==============================================================  ==================

Signal pins use the horizontal layers on the west edge and the vertical layers on the others. The supply pins are on
TopMetal1.

Power grid
----------

The grid has Metal1 follow-pins along the rows, horizontal Metal5 straps and vertical TopMetal1 straps. The TopMetal1
straps are the block's supply pins, which the chip joins from its TopMetal2 grid. Signals stay on Metal1 to Metal5.

Metal5 straps over each macro join its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins, which go to VDD, VDD and VSS.
64 of the 68 ``VDD!`` ports of a macro lie only in the 38.8 um band along its pin edge, which is at the top of an MX
macro and at the bottom of an R0 one. A coarse pitch would reach that band only at a few straps, so each macro gets one
Metal5 ``VDD!`` strap and one ``VSS!`` strap inside the band, on the channel side. Over the array the pitch for
``VDDARRAY!`` and ``VSS!`` stays coarse, so that Metal5 keeps tracks for the crossings. The floorplan check counts the
vias on every macro supply port.

Static IR drop must stay within 3% of the supply on each rail, from the chip's pads to every cell. The drops of the chip
grid and of the block grid add, so the 3% is shared. The block keeps 0.5% (6 mV) for its own grid, from the crossings
with the chip's TopMetal2 straps down to the cells, and the chip keeps 2.5% (30 mV) for its grid from the pads to those
crossings. The block's share holds when the chip runs horizontal TopMetal2 straps of each net at most 400 um apart over
the block, at any height, and joins every TopMetal1 strap of the block at every crossing. Sign-off feeds the grid at
the crossings of such a grid, with the VDD straps from y = 100 um and the VSS straps half a pitch on
(``signoff/lumihist.power.toml``, which ``scripts/power_sources.tcl`` writes from the routed database).

We set the share from the measured drop. On the workload's 33.3 mW at the typical corner, the block's worst static drop
is 0.064% (0.77 mV) with chip straps 100 um apart, 0.070% (0.85 mV) at 400 um over two positions of the straps, and
0.086% (1.03 mV) at 800 um (run record *Static IR drop at coarser chip feeds, and metal density*).
The worst cells sit in the rows just south of an SRAM, and nearly all of their drop is in the Metal1 rails and the via
stacks up to the straps, so the chip's pitch moves it little. The share is seven times the figure at 400 um, which
leaves room for the 104 MHz and 110 MHz databases, activity above the workload and the glitch power that the estimate
leaves out.
The share is held as a goal of every sign-off configuration (``ir_drop_pct`` at most 0.5).

Databases and rounds
--------------------

The RTL freezes at 100 MHz, and the base database is built and repaired at the 10 ns clock with a small setup margin for
the flow's correlation with sign-off. Its logic depth is already judged at 9.615 ns from the first placement, so that
104 MHz needs no change of logic.

The frozen RTL stays as it is. Every change of function is a patch in ``eco/``, which make applies to a copy of the
sources, and the copy is synthesized with the frozen script. The copy carries ``eco/mask.patch`` (one mask per section),
``eco/revision.patch`` (REVISION), ``eco/repair.patch`` (stream reader, drain before a sweep and the reset-domain
crossings) and ``eco/repair_tests.patch`` (the testbench's tests of those repairs). Both outlines are laid out from this
copy. Each floorplan sizes its outline from the standard-cell area of the netlist on which the outline was first fixed
(the L's RTL freeze and the compact part of release 2.0), so the outlines, pins and macro places stay as released.

On the L, later changes go in by rounds on routed databases. A round starts from the routed database before it and has
its own sign-off configuration, and make rebuilds the whole chain from the base.

.. list-table::
   :header-rows: 1
   :widths: 20 34 28 8 10

   * - database
     - made by
     - sign-off configuration
     - core_clk
     - ships
   * - ``build/lumihist``
     - the patched copy and the flow
     - ``signoff/lumihist.toml``
     - 10 ns
     - no, start of the chain
   * - ``build/lumihist_spare``
     - spare round, spare cells added and the function unchanged
     - ``signoff/lumihist_spare_eco.toml``
     - 10 ns
     - yes, 100 MHz
   * - ``build/lumihist_eco``
     - timing round at 9.091 ns on the spare database, cells resized, buffered or moved
     - ``signoff/lumihist_eco.toml``
     - 9.615 ns
     - yes, 104 MHz
   * - ``build/lumihist_110``
     - the same database as ``build/lumihist_eco`` (``make grade``)
     - ``signoff/lumihist_110.toml``
     - 9.091 ns
     - yes, 110 MHz

The 100 MHz database has the base layers of the spare database, and the 104 and 110 MHz databases share the base
layers of the timing round, so a later metal revision of the L is drawn twice, once on each set. The base layers are
all layers other than Metal1 to Metal5 and Via1 to Via4: the wells, active, poly, implants and contacts, and TopMetal1
and TopMetal2 with their vias, which carry the grid.

``make eco-cells`` counts the cells that all rounds from the base have added, removed, resized or moved, spare cells
included, and holds the total to 4% of the base's instances (1,325 of 33,130 in release 3.1). The spare round takes 527
of them. The timing round's configurations hold it to 756 as a goal, the remainder in release 3.0 (1,300 of 32,504,
less 544 spare cells), which is the tighter figure. ``make eco-cells-110`` holds the
grade's own total to the same cap.

Timing round to 104 and 110 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare database meets 10 ns, and read at 9.091 ns it misses on ``res_ready`` into the output FIFO, by 0.015 ns by
the Liberty that sign-off reads and 0.104 ns by the kit's, and the kit's Liberty gives one SRAM data input
(``u_rmem_00``, ``A_DIN[51]``) 0.034 ns of hold at the fast corner, under the rounds' margin. One timing round on the
routed spare database (``eco/speed_round.tcl``, the round of the compact's 110 MHz grade) mends both for the two faster
boards: it resizes six cells of the ``res_ready`` path, moves one and adds one hold buffer. It keeps registers, clock gates, every cell
on a clock net and the spare cells as they are, repairs setup by the kit's Liberty to a margin of 0.08 ns and then hold
to 0.04 ns, removes no buffer, legalizes the changed cells around the locked rest and routes only their nets again. Its
database must meet 9.091 ns in both modes at both corners by both Liberty revisions, so it also meets 9.615 ns, and it
ships at both periods with the constraints, views and sign-off of each.

Both configurations (``signoff/lumihist_eco.toml`` and ``signoff/lumihist_110.toml``) prove equivalence with the
base's netlist, keep logic, ports, pins, pin order and outline against the spare database, and hold the round's cells
to 756. All three databases therefore ship with identical pins and outline.

Make writes the 110 MHz design file (``build/lumihist_110/design.json``) from the patched copy's with core_clk at
9.091 ns. Every bench run, the gate simulations, the workload (no crossing lost), the backlog run and the power workload
therefore run at the grade's period. The backlog run keeps bx_clk at 17 ns, which is still shorter than two core cycles
(18.18 ns), so the FIFO stays backlogged and the core takes 2.0 cycles per crossing. The period must come from the
design file, because sign-off counts its extra bench runs only for coverage and mutants, and not at a release.

Spare cells
-----------

The L's base layers carry clusters of spare cells, from which a later fix can be wired on the metal layers alone (see
Metal-only revisions).

Cluster
~~~~~~~

A cluster has the 13 cells of ``eco/spare_cluster.txt``. Each is named spare_<cluster>_<member>, where the cluster is a
region word and two digits. For example, ``spare_counter03_nand2a`` is the first NAND2 of cluster 03 in the counter
region. A few clusters together can build a 16-bit address decode, a read-mux bit or a counter bit (flop, XOR2 and
NAND2), and the flops of two clusters a two-flop synchronizer. The flop is the design's own scan flop with reset.

========================  ====================  ============
member                    cell                  tied inputs
========================  ====================  ============
``inv``                   ``sg13g2_inv_2``      1
``buf``                   ``sg13g2_buf_2``      1
``nand2a``, ``nand2b``    ``sg13g2_nand2_1``    4
``nor2a``, ``nor2b``      ``sg13g2_nor2_1``     4
``nand3``                 ``sg13g2_nand3_1``    3
``nor3``                  ``sg13g2_nor3_1``     3
``aoi21``                 ``sg13g2_a21oi_1``    3
``oai21``                 ``sg13g2_o21ai_1``    3
``mux2``                  ``sg13g2_mux2_1``     3
``xor2``                  ``sg13g2_xor2_1``     2
``flop``                  ``sg13g2_sdfrbpq_1``  3 (D, SCE, SCD)
total                                           30
========================  ====================  ============

Every spare input is held low by tie cells (``sg13g2_tielo``) of its own cluster, named spare_<cluster>_tielo0 to
tielo3. A tie cell drives at most 8 loads, the kit's fanout limit, so the 30 tied inputs need four of them. The gate
outputs stay open. A cluster with its tie cells is 17 cells.

The flop is different, because a metal round cannot give it a clock without adding a sink to the tree. Its clock
pin hangs on an ungated leaf net of its region's clock tree, and the tree of the nearest register decides which:
core_clk in most regions, bx_clk at the input stage and sc_clk at the register port. Its reset pin is on its domain's
reset net. Both nets are taken where they have a load in hand of the fanout limit of 8, so that no leaf goes to 9
loads, and the reset net is one of the domain's reset trees, never the raw reset port on its way to the synchronizers.
Leaves with room are scarce where most registers sit behind clock gates (the log converters and afterglow units), and
a long wire from a far leaf slows the flop's clock edge past the clock slew limit. A flop whose nearest leaf with room
has no sink within 40 um of the flop's place in the cluster is therefore placed beside that sink instead, up to about
500 um from its cluster's gates. A metal round wires it from there. With D tied low the flop holds 0.

Spare flops are on no scan chain. The project's scan check accepts an unchained scan flop only when it is named
spare_* and its scan enable is tied low. A metal round that puts a spare flop to use stitches it into a chain and
writes the chain report again.

Placement
~~~~~~~~~

The clusters are placed where the logic is, following the data flow, and not in the empty corners. On the spare database
every logic cell must lie within 250 um (Manhattan) of a complete cluster of free spares, measured to the cluster's
location, which is the mean of its gates' positions. The flop counts for completeness, and its own distance from the
gates is reported apart.

``eco/spare_sites.py`` picks the sites on the routed base database. It takes sites greedily among
the logic cells' own positions until every logic cell lies within 235 um of one. It then drops every cluster whose
cells all lie within reach of others, and moves each of the rest towards the cells that the others cover least. The
15 um between 235 um and the 250 um requirement leaves room for legalization, which moves the members a little off
their site. Each site takes its region from the 40 registers nearest to it.

=========  ==========================================================================================
region     logic near it
=========  ==========================================================================================
input      input stage and the write side of the input FIFO, by the west edge
counter    bank updaters, along the counter channel at the macro pin edges
result     result writers and stream reader, along the result channel
output     output stage under the notch floor
southwest  sequencer, log converters, afterglow units and register file, in the open south-west region
=========  ==========================================================================================

The clusters of each region are counted in the run record *Release 1.3: the spare round*.

A spare counts as free only while its inputs are on tie cells (the flop's clock and reset aside), its output is open,
and its master and place are those of the spare database. ``scripts/spare_reach.py`` measures the reach over complete
clusters of free spares only. On the spare database the 250 um reach is a limit (``make check-spare-reach``). A metal
revision uses spares up, so on a revised database the reach and the free spares of each cluster are recorded figures
instead (``make check-spare-reach-110`` records them on the 110 MHz grade). ``make check-spare-reach-selftest`` shows
the check failing with one cluster taken out, and with one gate of that cluster wired to logic, so that a used spare is
never counted as free.

Spare round
~~~~~~~~~~~

The spare round works on the routed base database. Every existing cell stays locked in place. The
clusters are placed around their sites and legalized, the tie nets and the changed clock and reset leaves are routed,
the fill is placed again and the GDS is written.

Its configuration (``signoff/lumihist_spare_eco.toml``) proves equivalence with the base's netlist, because the
function is unchanged. It keeps logic, ports, pins, pin order, outline, clock tree and placement against the base
database, with spare_* excepted, since every spare flop is a new register to the logic keep and a new sink to the
clock-tree keep. It holds the cells added to 2% of the base's instances, which is room for 37 clusters, and allows none
removed, resized or moved.

Metal-only revisions
--------------------

A metal revision changes only Metal1 to Metal5 and Via1 to Via4, so only those nine masks are made again and the base
layers of the spare database stay as they are. Every metal revision that changes the function raises the minor number
of REVISION together with its own fix (*lumihist interface*, Registers). A metal revision that changes only timing
keeps the number, because REVISION names the function revision.

The change is kept as a patch in ``eco/``, which make applies to a copy of the sources after the patches before it,
and the copy is resynthesized with the frozen script. The metal round works on the routed spare database and builds the
new logic from spare cells of the nearest clusters. It changes only wires and vias on Metal1 to Metal5 and the
connections of cells. No cell is added, removed, moved or resized, and the fillers and decaps stay as they were. A hold
fix takes a spare buffer. An antenna is mended by a jumper to a higher layer, which is a layer change in the route,
never by a diode or a new cell, because either would change the base layers.

The round's configuration proves equivalence with the resynthesized copy with every patch applied. It keeps
base_layers, ports, pins, pin order, outline, clock tree and placement against the spare database, and holds cells
added, removed, resized and moved to 0. ``scripts/gds_layers.py`` compares the round's GDS with the spare database's
layer by layer and fails if any layer other than Metal1 to Metal5 and Via1 to Via4 differs (``make
check-layers-eco`` and ``make check-layers-110`` for the 104 MHz and 110 MHz databases). ``make check-layers-selftest``
shows it failing on a copy with one standard cell moved.

Release 1.3 took REVISION through this path on release 1.1's layout (``eco/metal_round.tcl``, run at commit 7fc486a). In
the layouts of releases 3.0 and 3.1 REVISION is ordinary logic of the register file, synthesized from the patched copy. The
function repairs of release 3.0 came with new layouts rather than a metal revision and raise the major number, so
REVISION reads 0x00000300.

Compact derivative
------------------

The luminometer's other back-end chip variant places the link serializer outside the block, so it has no use for the
L's notch. It takes the block as a plain rectangle and pays for it by area. ``lumihist_compact`` is a second layout of
the same function on a rectangle at 70% starting utilization, and it shares no mask with the L.

The netlist is the L's: the copy of the frozen RTL with every patch in ``eco/``, synthesized by the frozen script
(``eco/mask_synth.tcl`` runs ``flow/synth.tcl`` unchanged). TAIL_TERMS keeps its frozen value of 1 in
``rtl/lumihist.sv``, and no parameter is passed.

One layout is closed in the flow at 9.615 ns and shipped twice:

================================  ======================================  ========  ========
database                          sign-off configuration                  core_clk  board
================================  ======================================  ========  ========
``build/lumihist_compact``        ``signoff/lumihist_compact.toml``       10 ns     100 MHz
``build/lumihist_compact_104``    ``signoff/lumihist_compact_104.toml``   9.615 ns  104 MHz
``build/lumihist_compact_110``    ``signoff/lumihist_compact_110.toml``   9.091 ns  110 MHz
================================  ======================================  ========  ========

The 104 MHz folder has its own design file and its own views, both at 9.615 ns, so its bench runs and its constraints
are made at the period at which it is signed off. The 110 MHz database comes from a timing round on the finished
layout, which on the present layout added two hold buffers (see The 110 MHz grade of the derivative). The three
configurations share the L's timing, port, power and throughput limits and add a die area of at most 3,700,000 um2
(``signoff/lumihist_compact.limits.toml``).

Rectangle
~~~~~~~~~

The macro stack sets the height, and the area at 70% sets the width. The areas are those of the netlist of release 2.0,
on which the rectangle was fixed, with the spare clusters counted at the floorplan although their sites are only chosen
after placement:

* standard cells: 395,737 um2 (400,012 um2 in the netlist with every patch, which fills the rectangle to 70.1%)
* spare cells: 32 clusters with their tie cells, 6,619 um2
* macros: 8 x 784.48 um x 336.46 um = 2,111,569 um2
* core area needed: 2,513,925 um2 / 0.70 = 3,591,321 um2

The core is as tall as the stack (1723.72 um) with a 10 um halo above and below it, rounded up to whole rows of
3.78 um, which gives 1746.36 um (462 rows). Its width is the needed area over that height, rounded down to whole sites
of 0.48 um, which gives 2056.32 um. The core is then 3,591,075 um2 and the utilization at floorplan is 70.0%. The die
adds 10.08 um (21 sites) east and west and 11.34 um (3 rows) south and north, which is the L's 10 um margin in whole
sites and rows.

=========================  ===========================  ===========================================
quantity                   compact                      L
=========================  ===========================  ===========================================
die                        2076.48 x 1769.04 um         2611.68 x 2177.28 um box less the notch
die area                   3,673,376 um2                4.929 mm2, in a box of 5,686,359 um2
core                       2056.32 x 1746.36 um         L-shaped
core area                  3,591,075 um2                4.827 mm2
utilization at floorplan   70.0%                        52%
=========================  ===========================  ===========================================

The die area goal is at most 3,700,000 um2. Placed with its spare clusters, the first run reaches 71.9%. The floorplan
stops if the logic column would come out narrower than a fifth of the core, which would call for a lower utilization.

Macro stack
~~~~~~~~~~~

The two sandwiches are the L's as they are (see Floorplan, Macros). Each is two macros wide and two high, with the pin
edges facing a channel of 177.6 um (the L's 180 um rounded down to rows), the top row in R0, the bottom row in MX and a
40 um spine between the two columns. The sandwiches are stacked against the core's east edge less a 10 um halo, counters
on top and results below. The counters' bottom row and the results' top row face each other with their pinless edges,
22.6 um apart, which is two halos rounded to rows. The stack is 1608.64 x 1723.72 um, and it leaves a logic column of
427.28 um along the west edge, between the core's edge and the halo of the stack.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - sandwich
     - place
     - channel holds
   * - counters, C_00 and C_01 on top, C_10 and C_11 below
     - upper half of the stack, against the east edge
     - the four bank updaters
   * - results, R_00 and R_01 on top, R_10 and R_11 below
     - lower half of the stack, against the east edge
     - the two result writers and the stream reader, and the output stage at its east end

Hits enter on the west edge beside the input stage, and the sequencer feeds the counter channel from its west end. The
counts leave the counter channel at its west end into the column, where the log converters, the afterglow units and
the register file sit. The corrected values enter the result channel from its west end, and the stream runs east
along the result channel to the output stage at its east end, whose pins are on the east edge. Nothing passes between
the two channels except through the column, so no north-south wire has to cross a macro.

Pin edges
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 7 35 16 34

   * - edge
     - pins
     - ports
     - layers
     - place
   * - west
     - 80
     - ``hit_*``, ``bx_clk``, ``bx_rst_n``
     - Metal3, Metal5
     - over 400 um, centred on the counter channel
   * - south
     - 109
     - ``reg_*``, ``core_clk``, ``core_rst_n``, ``sc_clk``, ``sc_rst_n``, ``scan_*``
     - Metal2, Metal4
     - under the logic column, 20 um in from its ends
   * - east
     - 67
     - ``res_*``
     - Metal3, Metal5
     - across the result channel, between the macro halos

The two layers of an edge alternate from pin to pin. The names, directions and order of the ports along each edge are
the L's. The ``res_*`` pins move from the L's notch floor to the east edge and take the horizontal layers there. The
south pins stay under the column, because the result macros block Metal1 to Metal4 along the rest of that edge. The
supply pins are on TopMetal1, and the block draws nothing on TopMetal2.

Power grid, clock tree and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The L's stage scripts for the grid, the clock tree and scan (``flow/pdn.tcl``, ``flow/cts.tcl`` and ``flow/scan.tcl``)
run unchanged on the rectangle through the derivative's runner, ``flow/compact/stage.tcl``. It reads the compact
settings after the L's and makes the few changes that the derivative needs to the text of a script as it reads it
(see Repeatability and Timing below).

The grid is therefore the one under Power grid, with the band straps on every macro. As on the L, no row is made under
a macro or its halo, every halo is a placement blockage, and a row piece too short to hold a TopMetal1 strap of each
net is left out. The static IR drop must stay within the block's 0.5% share with the chip's straps 400 um apart.

The tree is built as under Clock tree. Its register regions come from k-means on the rectangle's placement (12
regions), with the spare flops among the free flops, because the spares are in place before the tree is built. Two
settings differ from the L's, and one stage is added after the tree.

The log converters' pipelines run from the counter channel, where they read the counts, down the column to the
afterglow units, so the flops below ``u_log_1``'s clock gate span about a millimetre. The builder put every level of
that gate's tree on the gate's row and drove leaves 800 um away through one wire, whose slew the placement estimate put
at 0.448 ns and extraction at 0.604 ns, over the 0.6 ns limit. The tree stage therefore splits a branch from 0.25 ns of
slew, against the L's 0.45 ns.

The same subtree spread its registers by 0.53 ns, while every other subtree stayed within 0.06 ns. The leaf balancing
stage (``flow/compact/balance.tcl``) runs after the tree. It goes down the chain of tree cells above each register that
lies more than 0.30 ns below the latest one, and puts buffers (one stage is about 0.12 ns at the slow corner) in front
of the first cell whose registers are all early by at least a stage and whose latest register can take them. Delay is
therefore shared high in the tree where it can be. It then puts buffers in front of the SRAM clock pins until each
lies within half a stage of 0.76 ns ahead of the register mean, as the tree stage does with the same target. The SRAM
data inputs need up to 1.05 ns of hold at the slow corner, and with the L's 0.70 ns the layout took 903 hold cells
against the limit of 753, with 536 at 0.76 ns, so the derivative aims near the top of the 0.3 to 0.8 ns window. Routing starts from the balanced database.

Before it pads, the balance stage splits long tree nets. A tree net with a load over 0.30 ns of estimated slew has
its loads more than 150 um from the driver grouped (a load joins a group within 400 um of one of its members), and
each group gets a ``sg13g2_buf_8`` repeater halfway between the driver and the group's centre, in two rounds. These
nets are judged with the platform's clock wire values, since the flow's upper-layer values read a net of seven branch
buffers 600 um from their driver under 0.30 ns where extraction gave 0.50 ns. The padding then reads the flow's values
again.

The estimate still misses what routing does to the longest branches. Routed partly on Metal2 and Metal3, the branches
of ``u_log_1``'s subtree extract up to 0.26 ns later than estimated, and the short leaves of three west regions up to
0.10 ns earlier, so that a tree balanced to 0.35 ns on the estimate spreads its registers by about 0.7 ns once
routed. A second balancing stage (``flow/compact/leaves.tcl``) therefore runs on the routed database, between routing
and the hold repair. It reads the extracted parasitics at the slow corner as sign-off scales them, takes the stage
delay of a pad from the balance stage's pads on those routes, and pads in one round, as above, every subtree whose
registers all lie more than half a stage below a window of 0.36 ns under the latest register. It then pads each SRAM
clock pin with ``sg13g2_buf_8`` stages to within half a stage of 0.76 ns ahead of the new register mean, and routes
only the nets that it cut, with the closing steps of an ECO round. The hold stage extracts again and starts from that
database. The closing round reads the SRAM clock taps on the extracted routes once more and puts a ``sg13g2_buf_8`` pad
in front of each SRAM clock pin more than 0.78 ns ahead of the register mean, before its hold repair.

=============================================================  ==================
quantity                                                       target
=============================================================  ==================
core_clk register spread at the slow corner (SRAM pins apart)  at most 0.50 ns
SRAM clock pins ahead of the register mean (slow corner)       0.3 to 0.8 ns
clock-path slew at every tree pin, at every corner and mode    at most 0.6 ns
hold cells in the final database                               at most 753
static IR drop of the block's own grid                         at most 0.5%
=============================================================  ==================

The figures of the finished layout are in the run record *Compact derivative: clock tree, routing and closure*.

Scan stitches ten chains as under Clock gating and scan. The eight core_clk chains are balanced by location, and in the
first run they hold 364, 364, 364, 363, 364, 363, 364 and 363 flops (chains 0 to 7). Chain 8 holds 338 flops on
bx_clk and chain 9 holds 89 on sc_clk. The 32 spare flops are on no chain, with scan enable tied low.

Spares
~~~~~~

The L receives its spares in a round on its routed base database. The derivative is laid out with them from the
start. ``flow/compact/spares.tcl`` adds them after scan stitching and before the clock tree, so that the spare flops
stay off the chains and the tree gives each of them a leaf.

``eco/spare_sites.py`` picks the sites on the placed logic with a 235 um reach, as on the L, and then tops them up to
the 32 clusters planned at the floorplan, each further site at the logic cell farthest from every cluster so far. It
fails if the cover needs more than 32. Every cluster has the L's 13 cells (see Spare cells, Cluster) and its tie cells,
eight inputs a tie, so the 32 clusters hold 416 spare cells and 128 tie cells. The cells are placed around their site
and legalized.

Each spare flop is clocked from the core_clk port, or from bx_clk where the nearest register is on bx_clk (at the input
stage), and the tree then builds its leaf. Its reset is a reset net of its domain with a load in hand, never the raw
reset port.

A site takes its region from the 40 registers nearest to it. In the first run the regions had these clusters:

=========  ==============================================================================  ========
region     logic near it                                                                   clusters
=========  ==============================================================================  ========
input      input stage and the write side of the input FIFO, by the west edge              4
counter    bank updaters, along the counter channel                                        8
result     result writers and stream reader, along the result channel                      1
output     output stage, at the east end of the result channel                             3
west       sequencer, log converters, afterglow units and register file, in the column     16
=========  ==============================================================================  ========

Every logic cell must lie within 250 um (Manhattan) of a complete cluster of free spares, as on the L's spare
database.

Timing
~~~~~~

The layout is closed in the flow at 9.615 ns with the kit's standard-cell Liberty (revision 0.1.4), while sign-off
reads the platform's copy (revision 0.1.3). The SDC places the port budgets at the mean clock arrival at the port
registers, as timed when it is read, so every stage that times the port budgets reads the parasitics, or their
estimate, before the SDC. The runner makes that change to the L's route and hold stages. At the first placement,
before the tree, the flow had +0.641 ns of setup at 9.615 ns (placement estimate, slow corner, kit's Liberty). The
paths and their shares of the period are those under Timing budget at 104 MHz.

The flow repairs slew and capacitance on estimated wires, so a last miss can show only on the extracted routes. A
closing round on the routed database (``flow/compact/eco.tcl``) extracts the routes and repairs slew, capacitance, setup
and hold there at both corners, with every other cell in place, before the finishing stage. It routes again only the
nets it touched, with the closing steps of the L's ECO rounds (``eco/close.tcl``). On the first layout it buffered one
clock-gate enable whose slew was 2.548 ns against the 2.507 ns limit. It also upsizes each ``sg13g2_buf_2`` that
drives an output port through more than 2.5 fF of wire to ``sg13g2_buf_4``, since the hand-off Liberty leaves that
wire out of the clock-to-output arcs (about 2.8 ps per fF behind a ``buf_2`` at the slow corner).

The 110 MHz grade of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Boards with the 110 MHz oscillator need a compact part too. It is made under the late-change rules: timing rounds on
the routed database, with the netlist's function, the macros, the pins, the outline and the grid frozen. Each round may
resize, buffer, add or move standard cells and nothing else. It routes again only the nets whose pins changed or moved,
and must come out DRC and antenna clean. The rounds start from the finished compact database
(``build/lumihist_compact/final.odb``) and write ``build/lumihist_compact_110``.

``make compact-110`` first reads the finished database at 9.091 ns in both modes at both corners with both
standard-cell Liberty revisions, as ``make grade`` reads the L's (``eco/grade_read.tcl``, ``eco/group_paths.py``). The
present compact layout reads +0.531 ns of setup at the slow corner and +0.065 ns of hold at the fast one by the
platform's Liberty 0.1.3, and +0.209 ns and +0.040 ns by the kit's 0.1.4. By the kit's Liberty the worst setup path
runs from ``u_log_1.remainder_3[8]`` to ``u_log_1.log2_4[12]``, and by the platform's from ``res_ready`` into the
output FIFO.

Round 1 (``eco/speed_round.tcl``) repairs setup by the kit's Liberty to a margin of 0.08 ns, and then hold with the
rounds' margin of 0.04 ns. Registers, clock gates, every cell on a clock net and the spares are kept as they are, so
the tree's slews, the register spread and the SRAM taps stay as the compact base measured them, and the spares stay
free. Existing buffers are not removed. On the present layout it finds no setup path under its margin and one hold
path, into the scan input of ``mu_value[19]``, just under the margin, and adds one hold buffer (``hold12152``) and
routes its two nets. The 110 MHz database is therefore the compact layout with one cell more, and so has base layers
of its own, with a design file, constraints, views and sign-off of its own at 9.091 ns.

``signoff/lumihist_compact_110.toml`` holds the part to the L's and the compact's limits with the compact's power
feed, a design file of its own at 9.091 ns (so every bench run and the throughput figures are made at that period), a
power workload at ``+period_ns=9.091``, and a goal of a core period of at most 9.091 ns. Its [frozen] table keeps
logic, ports, pins, pin order and outline against the compact base, which leaves placement and the clock tree free for
the rounds, and a goal holds the sum of cells added, removed, resized and moved to 1,310, 4% of the compact's placed
cells in release 2.1 and tighter than 4% of release 3.1's 33,712. A round's database is signed off with the same file, its folder given as ``-D round=FOLDER``. ``make
compact-110-cells`` counts the same cells against the compact's DEF and fails on a moved or changed macro. The part's
views are written at 9.091 ns. The figures of the part are in the run record *Release 3.1: antenna diodes beside the SRAM
inputs*.

Repeatability
~~~~~~~~~~~~~

Two builds of the derivative from one commit must give equal DEF files after placement, after the clock tree and after
routing.

The L did not hold to this before release 2.0. Release 1.3's and 1.4's clean runs had equal placed databases but
different scanned ones. The scan stage freed the ``scan_out`` tie cells in the order of ``lsort -unique`` over their
nets' handles, and the text of a handle holds a memory address. The database reuses the freed slots for the next cells
it makes (the input port buffers), so the object order followed the heap layout, and with it the order in which the
clock tree and the router take nets. The heap layout changes with the environment, the folder path and the thread
count. Five runs of that scan stage on release 1.4's placed database gave four different databases, each with the same
DEF and a different object order. The route stage itself repeats: three runs from release 1.4's clock-tree database,
alone, under load and in a clean environment, gave release 1.4's routed database byte for byte.

The scan stage now frees those nets in an order given by ``scan_tie_order``. The L keeps the order that release 1.4's
clean run happened to take, read from that run's scanned database, and the derivative frees them in name order. A script of the derivative that creates or frees database objects must also
do so in an order fixed by names, never by handles.

A change to a shared stage can move the hold cells and routes of a rebuilt L, and with the hold cells its base
layers. A comparison of two GDS files of the same build would move with them and pass, so ``make signoff`` also
compares the rebuilt spare GDS with a committed digest of the released base layers of release 3.1, layer by layer
(``make check-base-layers``).

On the derivative, two builds from one commit in two folders and two environments are compared DEF by DEF after
placement, after the tree and after routing (run record *Repeatability of the L's route stage, and the scan stage's
object order*, and run record *Compact derivative: clock tree, routing and closure*).
