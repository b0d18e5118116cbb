lumihist interface
==================

lumihist takes one crossing slot per bx_clk cycle from the front-end aggregator, with no backpressure, and counts the
empty orbits of every slot and 16-pad group. At the end of each luminosity section it streams one header word and 3564
result words over a 64-bit valid/ready link on core_clk. A four-phase register port on sc_clk sets the section length,
the pad mask and the afterglow coefficients, and reports the status. How the results are computed is defined in
*lumihist specification*.

Ports
-----

The RTL module header lists the ports in the order of this table. ``scan_mode`` and ``scan_en`` are 0 in functional
operation.

==============  ===  =====  =========  ===========  ==========================================================
port            dir  width  clock      edge         function
==============  ===  =====  =========  ===========  ==========================================================
``hit_map``     in   64     bx_clk     west         pad hits of the slot, bit i is pad i
``hit_bcn``     in   12     bx_clk     west         BCN of the slot, 0 to 3563
``hit_orbit``   in   1      bx_clk     west         orbit marker, 1 on the first crossing of an orbit (BCN 0)
``hit_valid``   in   1      bx_clk     west         the slot's data came
``bx_clk``      in   1                 west         crossing clock, 40.079 MHz
``bx_rst_n``    in   1                 west         reset of the input stage, active low
``res_data``    out  64     core_clk   notch floor  stream word
``res_valid``   out  1      core_clk   notch floor  ``res_data`` and ``res_last`` are valid
``res_last``    out  1      core_clk   notch floor  last word of a stream
``res_ready``   in   1      core_clk   notch floor  the sink takes the word
``reg_req``     in   1      sc_clk     south        request
``reg_write``   in   1      sc_clk     south        1 for a write, 0 for a read
``reg_addr``    in   16     sc_clk     south        register address, in 32-bit words
``reg_wdata``   in   32     sc_clk     south        write data
``reg_ack``     out  1      sc_clk     south        acknowledge
``reg_rdata``   out  32     sc_clk     south        read data
``core_clk``    in   1                 south        core clock, 100 MHz (104 MHz after the ECO)
``core_rst_n``  in   1                 south        core reset, active low
``sc_clk``      in   1                 south        register port clock, 20 MHz
``sc_rst_n``    in   1                 south        register port reset, active low
``scan_en``     in   1                 south        scan shift enable
``scan_mode``   in   1                 south        scan test mode
``scan_in``     in   10     per chain  south        scan chain inputs, bit i for chain i
``scan_out``    out  10     per chain  south        scan chain outputs, bit i for chain i
==============  ===  =====  =========  ===========  ==========================================================

Every input is sampled and every output launched on the rising edge of its clock.

Hit stream
----------

Every bx_clk cycle is one crossing slot, and the block takes every cycle. ``hit_valid`` = 1 says that the slot's data
came, and ``hit_map``, ``hit_bcn`` and ``hit_orbit`` are looked at only then. ``hit_orbit`` = 1 marks the first crossing
of an orbit, whose BCN is 0. An orbit marker is a cycle with ``hit_valid`` = 1 and ``hit_orbit`` = 1.

The input stage counts slots itself. Its counter ``expected`` runs from 0 to 3563 and advances every cycle, valid or not.
After a reset it is unlocked and passes nothing on. It locks at the first orbit marker at which a mask load is applied
(see Mask load), and that crossing becomes slot 0. From then on every slot reaches the core once per orbit, whether it is
counted or not. A slot is counted when::

    counted = hit_valid & (hit_bcn == expected) & (hit_orbit == (expected == 0))

A counted slot adds one to the empty count of every group in which no unmasked pad was hit. A slot that is not counted
adds nothing, but it is still cleared and converted in a last orbit. A marker that arrives where ``expected`` is not 0
is a moved marker. The counter relocks (this crossing becomes slot 0, with ``expected`` = 0 for the counted rule) and
the core restarts.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - slot (locked)
     - counted
     - effect
   * - valid, BCN equal to ``expected``, marker exactly at ``expected`` = 0
     - yes
     - normal counting
   * - ``hit_valid`` = 0 (a missing crossing)
     - no
     - BCN_ERROR
   * - valid, BCN other than ``expected``
     - no
     - BCN_ERROR
   * - valid at ``expected`` = 0 without the marker
     - no
     - BCN_ERROR, the counter runs on
   * - marker at ``expected`` other than 0
     - yes if the BCN is 0
     - relock and restart

BCN_ERROR here means that the flag of the section being counted and STATUS.BCN_ERROR are set, and only while a section
is counted. A restart abandons the section being counted, which is then neither converted nor streamed. The core clears
all counts (a sweep of about 10 us) and starts a new section at the first slot 0 after the sweep at which no mask load
is pending (see Mask load). A restart while the core sweeps does not lengthen the sweep, unless it comes in the sweep's
last cycle, which starts a new one. SECTION still advances, so the streamed section numbers show a gap. The entry that
restarts the core, a moved marker or the entry that carries a loss, sets no BCN_ERROR, and a relock sets no STATUS bit
of its own.

The FIFO between the input stage and the core holds eight entries, and the core takes one every two core cycles at most.
At 40.079 MHz against a core clock of 100 MHz or more it never fills, and no valid slot after the lock is lost. If
bx_clk runs faster than half the core clock, the FIFO fills and drops slots. The next slot that gets through carries the
loss, and the core sets STATUS.FIFO_OVERFLOW and restarts as for a moved marker. While the FIFO stays full, losses keep
restarting the core, so no section completes, but CROSSINGS still advances by one every two core cycles.

Result stream
-------------

Link protocol
~~~~~~~~~~~~~

A word transfers on a rising core_clk edge at which ``res_valid`` and ``res_ready`` are both 1. While ``res_valid`` = 1
and ``res_ready`` = 0, ``res_data`` and ``res_last`` hold their values. ``res_valid`` never falls without a transfer,
except at a core reset. ``res_valid`` does not wait for ``res_ready``, and the sink may raise ``res_ready`` before a word
is offered. ``res_valid`` can be 0 between words of a stream. All three outputs come straight from flops, and
``res_ready`` reaches only flops next to the pins.

Word order
~~~~~~~~~~

A stream has 3565 words. Word 0 is the header and words 1 to 3564 carry the results. ``res_last`` is 1 on word 3564 and
0 on every other word.

=========  ==================================================
bits       header field
=========  ==================================================
[31:0]     section number (the value SECTION had while the section was counted)
[35:32]    N of the section
[36]       BCN_ERROR flag of the section
[37]       CONFIG_CHANGED flag of the section
[63:38]    zero
=========  ==================================================

BCN_ERROR covers every slot of the section, its last orbit included. CONFIG_CHANGED marks the first section counted
with a newly committed mask (see Mask load).

Data word j covers slots 2q and 2q+1 of group pair p, with q = (j - 1) / 2 (rounded down) and p = (j - 1) mod 2.

=========  ==================================================
bits       data field
=========  ==================================================
[15:0]     slot 2q, group 2p
[31:16]    slot 2q, group 2p+1
[47:32]    slot 2q+1, group 2p
[63:48]    slot 2q+1, group 2p+1
=========  ==================================================

=========  ==================================================
word       contents
=========  ==================================================
0          header
1          slots 0 and 1 of groups 0 and 1
2          slots 0 and 1 of groups 2 and 3
3          slots 2 and 3 of groups 0 and 1
2048       slots 2046 and 2047 of groups 2 and 3
2049       slots 2048 and 2049 of groups 0 and 1
3564       slots 3562 and 3563 of groups 2 and 3, last
=========  ==================================================

Each field is the corrected value of its slot and group in unsigned Q4.12 (LSB 1/4096), with 0xFFFF for a slot that
was never empty in the section. For example, a field of 0x0B17 is mu = 0.693, and a slot that was empty in exactly
2^N orbits gives 0 before the afterglow correction.

Stream timing
~~~~~~~~~~~~~

The stream of section k starts once slot 3563 of its last orbit has been converted and written, a few tens of core cycles
into the first orbit of section k+1. It must end before the last orbit of section k+1 starts. With ``res_ready`` held at
1 a stream takes about 3565 core cycles (36 us at 100 MHz), so at N = 12 to 15 the window of 4095 or more orbits is
ample.

At N = 1 the window is a single orbit, 88.9 us or about 8,890 core cycles at 100 MHz, for 3565 words. ``res_ready`` must
therefore be 1 in at least 40% of the cycles (3565 / 8,890 = 40.1%). The stream starts about 50 cycles into the
orbit, so 41% is the practical minimum at 100 MHz. At 104 MHz the orbit has about 9,250 cycles, which needs 38.5%, and
at 110 MHz it has about 9,780 cycles, which needs 37%. N = 0 would leave no window at all and is refused.

Stream overrun
~~~~~~~~~~~~~~

If the stream of section k has not ended when the last orbit of section k+1 starts, it is cut at that moment. The words
already in the output FIFO are sent unchanged, and then the word that the reader was holding back is sent with
``res_last`` = 1 as the final word. No further word of section k is sent, and STATUS.STREAM_OVERRUN is set. The sink
therefore receives words 0 to m of the stream in order, for some m below 3564, with ``res_last`` on word m, and every
word it receives is correct for its position. The stream counts as ended once the reader has read word 3564, even if
that word is still waiting in the output FIFO. A stream that has not started by then is dropped whole, and
STREAM_OVERRUN is set.

The stream of section k+1 follows after its own last orbit, with a header of its own.

Register port
-------------

Handshake
~~~~~~~~~

An access is a four-phase handshake on sc_clk:

1. The master raises ``reg_req`` with ``reg_addr``, ``reg_write`` and ``reg_wdata``, and holds all of them while
   ``reg_req`` is 1.
2. The block raises ``reg_ack``. For a read, ``reg_rdata`` carries the data from that edge. For a write it is 0.
3. The master drops ``reg_req``.
4. The block drops ``reg_ack`` on the first sc_clk edge at which ``reg_req`` is 0.

The master may raise a new request only after ``reg_ack`` has fallen. ``reg_ack`` rises exactly once per request and
falls only after ``reg_req`` has fallen. ``reg_rdata`` holds from the rise of ``reg_ack`` until the next acknowledge or an
sc reset, which clears it to 0.

Inside, the request crosses to core_clk and the acknowledge back through two-flop synchronizers. While the core is out of
reset, ``reg_ack`` rises within ten sc_clk cycles of ``reg_req``, also for a request raised at once after the previous
``reg_ack`` fell. The exact count depends on the phase of the clocks, so a master must wait for ``reg_ack`` and never
count cycles. The port's input and output budgets are given in *lumihist integration notes*.

Registers
~~~~~~~~~

The registers sit in the core domain. ``reg_addr`` counts 32-bit words. Addresses not listed read zero, ignore writes
and are acknowledged like any other. Writes to read-only registers and bits are ignored.

=================  ==============  ======  ============  ==================================================
address            name            access  reset         contents
=================  ==============  ======  ============  ==================================================
0x0000             CONTROL         RW      0x0000000C    [3:0] N, the section length exponent
0x0001             STATUS          R, W1C  0x00000000    sticky flags and state, see below
0x0002             SECTION         R       0x00000000    number of the section being counted
0x0003             CROSSINGS       R       0x00000000    entries taken from the input FIFO, modulo 2^32
0x0004             MASK_LO         RW      0x00000000    pads 31 to 0, 1 masks the pad
0x0005             MASK_HI         RW      0x00000000    pads 63 to 32, 1 masks the pad
0x0006             REVISION        R       0x00000300    [15:8] major, [7:0] minor release number
0x0010 + 4g + k    COEF_g_k        RW      0x00000000    [15:0] d (decay), [31:16] w (weight) of group g,
                                                         term k
=================  ==============  ======  ============  ==================================================

CONTROL.N sets sections of 2^N orbits. A write with [3:0] = 0 is refused and the register keeps its value. The other
bits are ignored and read 0. N can be 1 to 15, and 12 to 15 is the operating range (0.36 s to 2.9 s).

STATUS holds four sticky flags, which a write of 1 clears, and two read-only state bits. Bits [31:6] read 0.

=====  ==============  ======  =======================================================================
bit    name            access  set when
=====  ==============  ======  =======================================================================
0      FIFO_OVERFLOW   W1C     a slot was dropped on a full input FIFO
1      BCN_ERROR       W1C     a slot that was not counted was taken while a section was counted
2      STREAM_OVERRUN  W1C     a stream was cut or dropped because it had not ended in time
3      CONFIG_CHANGED  W1C     a section started that is the first counted with a newly committed mask
4      MASK_PENDING    R       a mask load is queued, or issued and not yet applied by the input stage
5      COUNTING        R       a section is being counted (not sweeping and not waiting for a section start)
=====  ==============  ======  =======================================================================

SECTION is 0 for the first section after a core reset and advances at every section start, restarts included. Between
a restart and the next section start it keeps the number of the abandoned section. CROSSINGS counts every entry the core
takes from the input FIFO, also while it sweeps or waits. Once the input stage is locked it advances by 3564 per orbit.

REVISION is a constant that names the function revision of the layout, with the major number in bits [15:8] and the
minor number in bits [7:0]. The other bits read 0. Release 3.0, whose function has the repairs described under Stream
overrun and Requests that meet, reads 0x00000300 in every database. Releases 1.3 to 2.1 read 0x00000103. A write to
REVISION is ignored and acknowledged like a write to any read-only address. A later metal revision that changes the
function raises the minor number together with its own fix, so the firmware can tell every such revision from release
1.3 on by this one read. A revision that changes only timing keeps the number.

Releases 1.1 and 1.2 have no REVISION and read 0 at 0x0006, as at any unlisted address. A value of 0 therefore means
release 1.1 or 1.2, and the firmware tells the two apart by their mask timing. At N = 12 it commits a mask in the first
orbit of a section and reads STATUS.MASK_PENDING about 1 ms later. Release 1.1 applies the mask at the next orbit
marker and reads 0. Release 1.2 issues the load only when the section's last orbit starts, so it reads 1 (see Mask
load).

MASK_LO and MASK_HI read back the committed mask. A write to MASK_LO only stages the low half. A write to MASK_HI commits
{this value, staged low half} as the new 64-bit mask. The staged half keeps its value (0 after a core reset), so a later
MASK_HI write alone commits the same low half again.

COEF_g_k exists for k below TAIL_TERMS, the number of tail terms (planned 2). With two terms the coefficient registers
are at 0x0010, 0x0011, 0x0014, 0x0015, 0x0018, 0x0019, 0x001C and 0x001D. With one term only k = 0 exists, and a third
term adds 0x0012, 0x0016, 0x001A and 0x001E. d and w are unsigned Q0.16 (0x8000 is 0.5). With all coefficients at zero
the afterglow correction leaves mu unchanged.

Mask load
~~~~~~~~~

The core keeps the committed mask, and the input stage uses a copy of its own. A load copies the committed mask to the
input stage. A mask commit, a core reset and the end of a link reset (either pin reset) each queue a load. Loads are
timed so that every section is counted with one mask.

While a section is counted, a queued load is issued only when the core pops the slot-0 entry of the section's last
orbit. It then reaches the input stage more than 3,500 slots ahead of the next section, whose first slot is the first
one counted with the new mask. A commit served before that pop therefore applies from the first slot of the next
section. A commit served in the cycle of the pop or later waits for the next section's last orbit and applies from the
first slot of the section after. While no section is counted (the core sweeps, or waits for a section start after a
reset or restart), a queued load is issued at once.

Once locked, the input stage takes a load at its own slot 0 (``expected`` = 0), whether or not that crossing is valid
or carries the marker, and that crossing already uses the new mask. A moved marker takes no mask, so a load that is
pending at a moved marker is taken at the slot 0 one orbit after it. Before the lock the stage takes the load at the
first marker it sees and locks there, so after a reset no slot is counted with a stale mask.

MASK_PENDING is 1 from the request until the core sees the load applied. While it is 1 the core starts no section after
a sweep, and it pops the slot-0 entries that come meanwhile without counting them. When a load is queued or in flight
after a reset or restart, the next section starts at the slot 0 at which the last load is applied, or at the first
slot 0 after the sweep if that load was applied during it, and at worst one orbit later (*lumihist specification*,
Sequencer). The boundary between two counted sections is never held back, and MASK_PENDING can be 1 there after a commit
late in a last orbit.

A commit while a load is queued or pending is acknowledged at once and reads back at once. If several commits meet one
pending load, or fall in one section, the next load takes the latest committed mask, and the ones in between never
reach the input stage.

A load that carries a commit flags the first section counted with the new mask. That section's header has
CONFIG_CHANGED set, and STATUS.CONFIG_CHANGED is set when the section starts. The reload after a reset carries no
commit and flags nothing. A commit that is still waiting for its load or its section at a bx reset or a restart keeps
its flag, and the first section counted after the restart is flagged. A core reset returns the mask to its default and
drops the flag with it.

Take N = 12, so that a section has 4096 orbits and orbit 4095 is its last. A commit served in orbit 100 of section k is
loaded when the core pops the slot-0 entry of orbit 4095, and the mask applies from slot 0 of section k+1. Section k is
counted with the old mask throughout, MASK_PENDING reads 1 for the rest of it, and the header of k+1 has CONFIG_CHANGED.
A commit served in orbit 4095 of section k after that pop is loaded at the last orbit of k+1, so k+1 is still counted
with the old mask, and k+2 is the first section with the new one and the one flagged. After a core reset, a commit
served before the link reset ends goes with the reset load, and section 0 starts at the locking marker with the new mask
and CONFIG_CHANGED set. A commit served after that but before the input stage locks is loaded as soon as the reset load
has been applied at the locking marker, and the core does not start on the slot-0 entry of that marker, so section 0
starts one orbit later with the new mask and CONFIG_CHANGED set.

The frozen netlist of release 1.1 behaves differently. There a mask committed while a section is counted reaches the
input stage at the next orbit marker, so the section is counted with two masks (unless the commit fell in its last
orbit), and only CONFIG_CHANGED says so. It then marks the section in which the commit was made. Releases 1.0 to 3.0
are rebuilt by make at their own commits. Release 1.3 keeps the mask timing of release 1.2.

When settings take effect
~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  ============================================================================================
write                      takes effect
=========================  ============================================================================================
CONTROL.N                  at the next section start, for both the length and the conversion of that section
COEF_g_k                   at the next start of a last orbit, for the conversion of that section
MASK_HI (commit)           at the first slot of a section, never inside one (see Mask load)
STATUS (write 1 to clear)  at once
=========================  ============================================================================================

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - N written during a last orbit
     - The section being converted keeps its own N. The new N sets the length and the conversion of the section that
       starts at the end of this orbit.
   * - a coefficient written during a last orbit
     - The section being converted keeps the coefficients it had when its last orbit started. The new value applies to
       the conversion of the next section.
   * - a write of N or a coefficient while the last orbit starts
     - The order is free. Each register is taken whole, with its old or its new value, so a set of coefficient writes
       around that moment may convert one section with some old and some new registers.
   * - N = 0 written
     - The write is refused and acknowledged as usual. CONTROL keeps its value.
   * - a mask written while a load is pending
     - MASK_LO stages as usual. A MASK_HI write commits at once and reads back at once, and its load follows the pending
       one, as Mask load says. MASK_PENDING stays 1 until the last load is applied.
   * - a mask written while counting
     - The section being counted keeps its mask. The new mask applies from the first slot of the next section, or of the
       one after for a commit late in the last orbit, as Mask load says, and that section is flagged.
   * - a mask written while the core sweeps or waits
     - The load is issued at once, and the next section starts only once it is applied. That section is counted with
       the new mask and flagged.
   * - a bx reset between a commit and its first section
     - The reload after the reset carries the committed mask, and the commit keeps its flag, so the first section
       after the restart is counted with the new mask and flagged.
   * - a register access caught by a core reset
     - If ``reg_ack`` had not risen when ``core_rst_n`` was asserted, the access is served after the core reset ends,
       on the reset values. A write then takes effect, and a read returns the value after the reset. ``reg_ack`` follows
       as usual. An access acknowledged before the reset took effect before it, and the reset then clears it. A
       ``reg_ack`` that is already 1 stays 1 until ``reg_req`` falls.
   * - an sc reset during an access
     - ``reg_ack`` falls. A write that had already been handed to the core takes effect whole or not at all. A master that
       starts again after the sc reset gets correct answers to its next requests. A ``reg_req`` held at 1 through the
       reset is served again after the release, so such a write can take effect twice.
   * - a stream that has not ended when the next last orbit starts
     - The stream is cut as Stream overrun says, and STATUS.STREAM_OVERRUN is set.
   * - a restart or a bx reset during a stream
     - The stream continues to its end. Only the section being counted is abandoned.
   * - a bx reset or restart after the slot-3563 entry of a last orbit is taken and before the slot-0 entry after it
     - The section is streamed or abandoned. Which one is free. After that slot-0 entry it is streamed.
   * - a core reset during a stream
     - The stream is lost. ``res_valid`` falls at once and no ``res_last`` is sent. The next stream starts with its own
       header.
   * - a STATUS flag set and cleared in the same cycle
     - Set wins. The flag stays 1.
   * - a read of CROSSINGS or SECTION while it changes
     - The value is that of some core cycle during the access, never a mix of two.

Resets at the ports
-------------------

Each reset must be held for at least its minimum length, which *lumihist specification*, Resets, gives with its reason.
The table says what the ports do while a reset is asserted and how the first access after its release behaves.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - reset
     - while asserted
     - after the release
   * - ``core_rst_n``
     - Hits are dropped. ``res_valid`` is 0. ``reg_ack`` is not raised, and a request waits.
     - The registers hold their reset values. A request that waited, or one raised in the first sc_clk cycle after the
       release, is served on those values. The input stage locks as after a bx reset, with the default mask or one
       committed before the link reset ends. The core sweeps for about 10 us and starts section 0 at the first slot 0
       after the sweep at which no mask load is pending. The first stream follows that section.
   * - ``bx_rst_n``
     - Hits are dropped. The register port and a stream in progress carry on. From the third core_clk edge after the
       fall, STATUS reads COUNTING 0 and MASK_PENDING 1.
     - The input stage is unlocked until the mask load of the committed mask reaches it, and it locks at the first
       marker after that. A marker within 10 bx_clk cycles of the release may come before the load and be ignored, and
       the stage then locks one orbit later. A later marker locks it in any case. The core starts a new section at the
       first slot 0 after its sweep at which no mask load is pending.
   * - ``sc_rst_n``
     - ``reg_ack`` and ``reg_rdata`` are 0 and no request is taken. The core runs on.
     - A ``reg_req`` that is already 1 in the first sc_clk cycle after the release is served.

Scan mode holds every internal reset released, so the reset pins have no effect while ``scan_mode`` = 1.
