lumihist integration notes
==========================

lumihist is delivered as a hard block for the luminometer's back-end chip, one block per 64-pad quadrant. It is an
L-shaped layout in IHP SG13G2 that contains its eight SRAMs, routes its signals on Metal1 to Metal5 and brings its
supply up to TopMetal1. TopMetal2 is left to the chip. The north-east corner of the bounding box is not part of the block
and is meant for the link serializer next to the optical driver pads.

Release 3.1 ships three databases of the L, one for each core_clk frequency. The 100 MHz database (``lumihist_spare``)
is for boards that run core_clk at 100 MHz, the 104 MHz database (``lumihist_eco``) is for the readout board's second
revision, which may move its oscillator to 104 MHz, and the 110 MHz database (``lumihist_110``) is for boards that run
it at 110 MHz. All three carry the function of release 1.3 with the repairs of release 3.0 (*lumihist interface*, Stream
overrun and Requests that meet). A committed mask takes effect at a section start, and every section is counted with one
mask (*lumihist interface*, Mask load). The read-only REVISION register at 0x0006 reads 0x00000300. The ports,
throughput and resets are those of release 1.1, and every shipped database keeps the pins and outline of release 1.1,
so the chip can take any of them without a change to its floorplan.

The 100 MHz database is the spare database, whose base layers carry clusters of spare cells, and the 104 and 110 MHz
databases are one timing round on it, with a few cells of a larger drive (see The L's databases). A later fix can then
be made as a metal revision, which changes only the Metal1 to Metal5 and Via1 to Via4 masks (see Spare cells and metal
revisions). Release 3.0 laid the L out anew, so its masks are new and share nothing with release 1.4's. Release 3.1
adds an antenna diode beside every SRAM input that logic drives, so its base masks differ from release 3.0's on
every layer that the cells draw (Activ, GatPoly, Cont, pSD, NWell, TEXT and Recog.diode).

The derivative ``lumihist_compact`` is for the chip variant that places the link serializer outside the block. It has
the same function on a plain rectangle, one layout shipped at 100, 104 and 110 MHz, the last after a timing round that
adds one hold buffer (see The compact derivative). Where these notes speak of the three
shipped databases they mean the L's.

The ports and the register map are specified in *lumihist interface*, and the design itself in *lumihist
specification*.

Views
-----

Each shipped database comes with the same set of views, and make writes the same set for the base.

==========  ==================================================================================================
view        contents
==========  ==================================================================================================
GDS         the full layout, SRAMs included
LEF         the abstract, with the L outline as an OVERLAP polygon, the pins and the obstructions
Liberty     one file per corner, slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, each written in a session
            with only its own corner loaded
netlist     gate-level Verilog with the scan chains stitched, the SRAMs and clock gates as instances
SPEF        parasitics of the routed layout, one file per corner, with the wire capacitance of the kit's nominal
            extraction scaled by 1.12 at slow and 0.88 at fast, as sign-off times those corners
SDC         one file per mode, ``func`` and ``shift``
==========  ==================================================================================================

Building and checking the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` builds the views of the base and the three shipped databases and compares them, and ``make signoff``
runs it among its own checks, beside the six sign-off runs.

The views of each database are written by make from its finished layout (``final.odb``, ``final.v`` and
``final.gds``), each into the database's own ``views`` folder. A view is written again only when the content of its
inputs changes, and its log and run time are kept under ``views/logs``.

=====================================  ========================  ========  ===============================  ==============
command                                database                  core_clk  views written to                 in release 3.1
=====================================  ========================  ========  ===============================  ==============
``make -f flow/views.mk views``        ``build/lumihist``        10.0 ns   ``build/lumihist/views/``        not shipped
``make -f flow/views.mk views-spare``  ``build/lumihist_spare``  10.0 ns   ``build/lumihist_spare/views/``  shipped
``make -f flow/views.mk views-eco``    ``build/lumihist_eco``    9.615 ns  ``build/lumihist_eco/views/``    shipped
``make -f flow/views.mk views-110``    ``build/lumihist_110``    9.091 ns  ``build/lumihist_110/views/``    shipped
=====================================  ========================  ========  ===============================  ==============

The views to hand off are those of the spare (100 MHz), 104 MHz and 110 MHz databases.

The corner is slow, typ or fast in the names below, and the mode func or shift.

============================  ===========================================================================================
file                          contents
============================  ===========================================================================================
``lumihist.gds``              copy of the database's GDS
``lumihist.v``                copy of the database's gate-level netlist
``lumihist.lef``              abstract from ``write_abstract_lef``, with the L outline added on OVERLAP
``lumihist_CORNER.lib``       timing model at slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C, from
                              ``write_timing_model`` in a session with only that corner's Liberty and SPEF loaded
``lumihist_CORNER.spef``      parasitics from ``extract_parasitics`` with the kit's ``rcx_patterns.rules``, capacitance
                              scaled for the corner
``lumihist_MODE.sdc``         the mode's constraints as ``write_sdc`` gives them after reading
                              ``constraints/lumihist_MODE.sdc``, at the database's own core_clk period
``lumihist_MODE_model.sdc``   the same without ``set_driving_cell`` and without the port budgets. The Liberty is
                              written from ``lumihist_func_model.sdc``.
============================  ===========================================================================================

The LEF gives the bounding box as its SIZE and the L as a polygon on the OVERLAP layer of the kit's technology LEF.
OpenROAD writes a rectilinear die as its box, with obstructions that cover the notch on every layer. A post-step in
``flow/views_abstract.tcl`` adds the OVERLAP polygon, taken from the database's die polygon, and clips every obstruction
to the L, so the notch is free on every layer and TopMetal2 carries no shape of the block. It stops if a pin lies
outside the outline.

The Liberty arcs start from an ideal edge at the block's pins and carry no OCV derate. ``write_timing_model`` would
otherwise count the ``sg13g2_buf_4`` that the SDC sets on every input, the clock ports included, into each arc. The chip
adds its own drivers, clock tree and derates. Each clock port also has ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, the earliest and latest arrival of that clock at the block's registers.

The clock arcs follow the layout's tree. Releases 3.0 and 3.1 each build the L's tree anew, so a chip balanced against
the views of an earlier release must take the new ones. The run record *Release 3.1: antenna diodes beside the SRAM
inputs* gives the port registers' place against the mean clock arrival, which the port budgets count from.

The kit's extraction rules hold a single nominal corner (model 0). As sign-off does, the slow SPEF carries that
extraction's capacitance times 1.12 and the fast one times 0.88, through its capacitance unit, and the resistance is
the same in all three.

What was compared
^^^^^^^^^^^^^^^^^

``make -f flow/views.mk compare-views`` holds the abstracts of the 100 MHz and 104 MHz databases against the base's, the
abstract of the 110 MHz database against the 100 MHz database's, and the Liberty of each of the four
databases against its own static timing. The abstracts must have the same SIZE, the same OVERLAP polygon, and the same
pins with the same direction, use, layers and shapes. Obstructions follow each layout and are not compared. For the
Liberty, OpenSTA times the same database at the same corner with the view's own SPEF, its ``lumihist_func_model.sdc``,
no derates and zero input delays, as ``write_timing_model`` does. Every setup and hold arc of the inputs is compared
with the worst margin of its paths (data arrival less the register's clock arrival plus its check), and every
clock-to-output arc, read at the SDC's 20 fF port load, with the latest arrival at the output. The limits are 1 ps on
checks and 10 ps on clock-to-output, because the model's tables take the port load as the whole load of the driver and
leave out the block's wire to the pin.

The floorplan of release 3.0 places the 258 pins by the same script on the same outline as before, a SIZE of
2611.68 x 2177.28 um with the six-point OVERLAP polygon (the notch at x > 1740.96 um and y > 1307.88 um). Release 3.1 keeps that
floorplan. Its abstracts were compared with one another, and not with those of releases 1.4 and 3.0, whose build
folders were not kept. The comparison is in the run record *Release 3.1: antenna diodes beside the SRAM inputs*.

``make -f flow/views.mk compare-views-selftest`` shows that the comparison fails on a bad view. With ``res_valid`` moved
by 0.48 um in a copy of the abstract, it reported that pin's shapes and exited non-zero. With the slow Liberty offered as
the fast one, every arc differed (up to 1.32 ns on checks and 2.36 ns on clock-to-output) and it exited non-zero.

Not compared: the clock tree path arcs, the shift mode (no Liberty is written for it), and the GDS, netlist and SPEF,
which are plain copies or the extraction that the Liberty comparison reads. A new ECO round gives a new database, whose
views ``compare-views`` writes and compares again.

Outline and pins
----------------

The bounding box is W x H with the notch at its north-east corner, W/3 wide and 0.4 H tall. On the frozen netlist the
die is 2611.68 x 2177.28 um, with the notch at x > 1740.96 um and y > 1307.88 um (870.72 x 869.40 um). The LEF of any
shipped database is the reference. The block places and routes nothing in the notch, on any layer.

=============  ============  ===========  ===============  ====================================================
edge           length (um)   pins         layers           ports
=============  ============  ===========  ===============  ====================================================
west           2177.28       80           Metal3, Metal5   ``hit_*``, ``bx_clk``, ``bx_rst_n``
notch floor    870.72        67           Metal2, Metal4   ``res_*``
south          2611.68       109          Metal2, Metal4   ``reg_*``, ``core_clk``, ``core_rst_n``, ``sc_clk``,
                                                           ``sc_rst_n``, ``scan_*``
=============  ============  ===========  ===============  ====================================================

The notch floor is the edge at y = 1307.88 um under the notch, which faces the link serializer. Its pins face north.

Supply
------

The block has one supply net VDD (1.2 V nominal, 1.08 V to 1.32 V over the corners) and one ground net VSS. Their pins
are the block's vertical TopMetal1 straps, and the LEF gives their positions and widths. The SRAM arrays and
peripheries both run on VDD. The chip joins the straps from its own horizontal TopMetal2 grid, and the block has no
TopMetal2 shapes.

The chip must run horizontal TopMetal2 straps of VDD and of VSS over the block, each net's straps at most 400 um apart,
and join every TopMetal1 strap of the block at each crossing with a TopVia2 array. The straps may lie at any height, and
the straps of the two nets need not alternate. The chip's straps over the block must also meet the kit's TM2.bR spacing
(5 um between TopMetal2 lines where one is wider than 5 um and they run side by side for over 50 um).

``make check-tm2`` measures TM2.bR on the base's GDS with our own script (``scripts/tm2_spacing.py``), and
``check-tm2-mask``, ``check-tm2-spare``, ``check-tm2-metal``, ``check-tm2-eco`` and ``check-tm2-110`` on the GDS of the
other five databases. The block draws nothing on TopMetal2, and the ECO rounds leave the grid as it is, so nothing there
can break it. In the clean run of release 1.2 all three GDS files had no TopMetal2 shape. The same script can serve the
chip's own grid. Note that the kit's deck, as KLayout 0.30.8 runs it, found no violation between two 6 um lines 4 um
apart over 60 um, and found the one between a 6 um and a 2 um line. Its check of a wide line against a wide neighbour is
shielded by the line's own copy in the layer, so the deck alone does not catch two wide straps too close.

The specification's limit is 3% static IR drop per rail, from the pads to the cells, and the drops of the chip grid and
of the block grid add. The block keeps 0.5% (6 mV) for its own grid below the crossings. The chip must hold the static
drop of its own grid, from its pads to the crossings over the block, within the other 2.5% (30 mV at 1.2 V). At a 400 um
pitch the block's own drop was 0.070% (0.85 mV) on the workload's 33.3 mW in release 1.0, and 0.086% (1.03 mV) at 800 um
(the run record *Static IR drop at coarser chip feeds, and metal density*, commit 1751ace). Release 1.1 dropped 0.026%
(0.31 mV) at 400 um. The 1.0 figure was set next to a clock branch buffer and hold cells at (393, 1296) um, which the
new tree does not have there, and the 1.1 worst drop lies at the root buffer of clock region 2's tree at (502, 87) um.
Release 1.2 drops 0.026% (0.31 mV) in its 100 MHz database and 0.027% (0.32 mV) in its 104 MHz one (clean run at commit
e029b87). The drops of release 1.3 are in the run record *Release 1.3: spare cells and a metal-only REVISION, clean make
signoff of five databases*, and that of the 110 MHz database in the run record *Release 1.4: the 110 MHz grade, clean
make signoff of six databases*.

In release 1.0 the block drew 27.7 mA on each net at the typical corner on that workload. A crossing then carried at
most 0.34 mA at a 400 um pitch and 0.97 mA at 800 um, far below the current that a single TopVia2 cut is rated for, so
current density sets no lower limit on the vias at a crossing.

Metal fill and density
----------------------

The block has filler cells in its rows but no active or metal fill, and it draws nothing on TopMetal2. The kit's
density rules therefore fail on the block alone, and the chip must fill the block's area with the kit's fill on Activ,
Metal1 to Metal5, TopMetal1 and TopMetal2, and pass the density deck on the whole chip. The maximum densities and the
GatPoly minimum already pass.

The kit's density deck on the block's GDS of release 1.0 (over its bounding box of 5.686 mm2, the empty notch
included) gave:

=========  =======  =========================  ============================================
layer      density  global rule                800 x 800 um windows below 25% (of 30)
=========  =======  =========================  ============================================
Activ      26.3%    AFil.g, min 35%, fails     8 (AFil.g2), from 0% to 21.4%
GatPoly    21.3%    GFil.g, min 15%, passes
Metal1     21.8%    M1.j, min 35%, fails       15 (M1Fil.h), from 0% to 23.0%
Metal2     16.4%    M2.j, min 35%, fails       19 (M2Fil.h), from 0% to 24.0%
Metal3     18.4%    M3.j, min 35%, fails       17 (M3Fil.h), from 0% to 21.1%
Metal4     19.2%    M4.j, min 35%, fails       17 (M4Fil.h), from 0% to 22.9%
Metal5     5.5%     M5.j, min 35%, fails       30 (M5Fil.h), from 0% to 13.3%
TopMetal1  13.7%    TM1.c, min 25%, fails
TopMetal2  0%       TM2.c, min 25%, fails
=========  =======  =========================  ============================================

Over the L alone (4.929 mm2) the same shapes give densities 1.15 times as high, still below their minimums (Activ
30.3%, Metal1 25.2%, Metal5 6.4%, TopMetal1 15.7%). The windows that fail lie
inside the L as well as over the notch (run record *Static IR drop at coarser chip feeds, and metal density*, commit
1751ace).

Clocks and resets
-----------------

========  ==================================  ==================================================================
clock     frequency                           note
========  ==================================  ==================================================================
core_clk  100, 104 or 110 MHz, by database    setup uncertainty 0.3 ns in the block's timing
bx_clk    40.079 MHz                          the clock the aggregator launches the hits on, uncertainty 0.75 ns
sc_clk    20 MHz                              the clock of the register master, uncertainty 1.5 ns
========  ==================================  ==================================================================

The three clocks may come from unrelated sources, and the block needs no phase relation between them. The block was
timed with a hold uncertainty of 0.05 ns on every clock, and the chip's jitter and skew to the clock pins must stay within
these uncertainties. In scan shift all three clocks run at 25 MHz.

``core_rst_n``, ``bx_rst_n`` and ``sc_rst_n`` are active low and asynchronous. They may assert and release at any time,
because each is synchronized inside the block. With all clocks running, ``core_rst_n`` and ``bx_rst_n`` must stay low
for at least 100 ns and ``sc_rst_n`` for at least 200 ns. At power-up the chip can assert all three together and hold
them for 200 ns with the clocks running. What each reset does alone is given in *lumihist specification*, Resets.

Port budgets
------------

A port budget is the part of the clock period that belongs to the outside. For an input it is the delay from the clock
edge to the data at the pin. For an output it is the time the outside needs from the pin to its own register. Budgets
count from the mean clock arrival at the block's port registers, and every minimum is 0.

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 16 12 12 12

   * - ports
     - clock
     - dir
     - budget
     - at 100 MHz
     - at 104 MHz
     - at 110 MHz
   * - ``hit_map``, ``hit_bcn``, ``hit_orbit``, ``hit_valid``
     - bx_clk
     - in
     - 10.0 ns
     - 10.0 ns
     - 10.0 ns
     - 10.0 ns
   * - ``res_ready``
     - core_clk
     - in
     - 55.2% of the period
     - 5.52 ns
     - 5.31 ns
     - 5.018 ns
   * - ``res_data``, ``res_valid``, ``res_last``
     - core_clk
     - out
     - 50% of the period
     - 5.00 ns
     - 4.81 ns
     - 4.545 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - sc_clk
     - in
     - 22 ns
     - 22 ns
     - 22 ns
     - 22 ns
   * - ``reg_ack``, ``reg_rdata``
     - sc_clk
     - out
     - 22 ns
     - 22 ns
     - 22 ns
     - 22 ns
   * - ``scan_in``, ``scan_out``, and every port in shift
     - own clock
     - in, out
     - 40% of the period
     - 16 ns in shift
     - 16 ns in shift
     - 16 ns in shift
   * - ``scan_en``, in shift
     - every clock
     - in
     - 8 ns inside the block
     - 8 ns
     - 8 ns
     - 8 ns

Every port is timed with an ``sg13g2_buf_4`` driving it and 20 fF of load. The resets and ``scan_mode`` are
asynchronous or static and have no budget. Inside the block their paths are bounded to 8 ns, with no hold check. The
functional mode holds ``scan_en`` and ``scan_mode`` at 0. The shift mode leaves both free and bounds each to 8 ns from
the pin, ``scan_en`` to the scan enable of every flop in all three clock domains and to the SRAM enables, and
``scan_mode`` to the reset synchronizers' outputs and the clock gates' test enables. For ``scan_en`` that bound is
tighter than its 40% budget, which would leave the block 24 ns of the 40 ns shift period, and it holds against every
clock at once. Neither pin has a hold check, so the tester must change them only while the clocks are at rest, as usual
for a shift enable. The hand-off SDC carries both modes.

The hit inputs and the ``res_*`` outputs are registered right at the pins, so the block's share of those periods goes to
the wire between pin and flop. ``res_ready`` goes only to flops next to its pin, because its budget leaves less than
half the period inside.

Scan
----

The block has full scan with ten chains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 are clocked
by core_clk, chain 8 by bx_clk and chain 9 by sc_clk, and none of them mixes clocks. A chain holds at most about 500
flops, so at 25 MHz a load takes 20 us. The three shipped databases have one netlist and one set of chains, those of
the spare round's chain report. The spare flops (``spare_*``) are scan flops on no chain, with scan enable and D tied low, so pattern generation must treat them as flops outside the chains
that capture 0. A metal revision that puts a spare flop to use stitches it into a chain and writes the chain report
again.

In test the chip holds ``scan_mode`` at 1, which releases every internal reset and opens every clock gate, and uses
``scan_en`` to select shift (1) or capture (0). Only shift is a timed test mode, and with ``scan_en`` free it also
times the capture paths at the shift rate, at which capture runs. While
``scan_en`` is 1 the SRAMs are not accessed. Their BIST ports are tied off inside the block, so the chip has no direct
test access to the SRAMs. In functional operation ``scan_mode`` and ``scan_en`` must be 0.

The L's databases
-----------------

``make gds`` lays out the L's base from the copy of the frozen RTL with every patch in ``eco/``, and ``make spare``
adds the spare clusters to the routed base and changes nothing else. That spare database ships at 100 MHz. ``make eco``
makes the 104 MHz database by one timing round on it at 9.091 ns, which resizes, buffers and moves a few cells
(*lumihist specification*, Databases and rounds), and ``make grade`` takes the same database for 110 MHz. The 104 and
110 MHz databases therefore share cells, wires and GDS, and the 100 MHz one differs from them in the round's cells and
their nets. The three have identical pins and outline. Their SDC, Liberty and design files differ in the core_clk
period and the budgets that follow it, as the port budget table shows, and bx_clk, sc_clk, the 8 ns bound on the
crossings, the slew, capacitance and fanout limits, the IR drop share and the DRC and LVS decks are the same.
``compare-views`` holds the three abstracts to one another and each Liberty file to its database's timing.

Release 3.0 lays the L out anew, with the function repairs, on the outline, pins, pin order, layers and macro places
of release 1.4. A chip laid out for release 1.4 takes the databases of release 3.0 by swapping the netlist, Liberty,
SPEF and GDS and running its timing again. Every mask is new. The scan chains are stitched anew, and the round writes
their order to ``build/lumihist_spare/round/scan_chains.txt``, so scan patterns must be generated again from the
netlist of release 3.0. Release 3.1 lays both outlines out again with a diode beside every SRAM input that logic
drives, on the same outlines, pins and macro places, so a chip takes its databases in the same way, with every base
mask new and scan patterns generated again from its netlist.

Make builds the four databases from the same checkout: ``make gds`` the base under ``build/lumihist/``, ``make spare``
the 100 MHz database under ``build/lumihist_spare/``, ``make eco`` the 104 MHz database under ``build/lumihist_eco/``
and ``make grade`` the 110 MHz database under ``build/lumihist_110/``. ``make signoff`` builds all four and signs each
off in its own configuration (lumihist, lumihist_spare_eco, lumihist_eco and lumihist_110), the three shipped ones with
the release bars (``--release``). The functional round of release 1.2 and the metal round of release 1.3 worked on
release 1.1's base. Their scripts stay in ``eco/`` and run at commit 7fc486a, which rebuilds release 2.1.

Spare cells and metal revisions
-------------------------------

The spare round adds spare cells to the base layers, in clusters near the logic of every region (*lumihist
specification*, Spare cells). A cluster holds 12 gates and one spare scan flop, with four tie cells that hold every
spare input low. The gate outputs are open, and each spare flop hangs on a leaf net of its region's clock tree and on
its domain's reset, off the scan chains. The spares change no function. They are in the netlist and the GDS of all
three shipped databases, named ``spare_*``, and the chip must keep them as they are, because a later metal revision is
wired from them. The spare flops are scan flops on no chain, with scan enable and D tied low, so pattern generation
must treat them as flops outside the chains that capture 0.

A spare is free only while its inputs are on tie cells (the clock and reset of a flop aside), its output is open, and
its master and place are those of the spare database. The reach of the spare cells is measured over complete clusters
of free spares. On the spare database every logic cell lies within 250 um of one (``make check-spare-reach``), and
all spares are free in all three shipped databases.

A metal revision of lumihist changes only Metal1 to Metal5 and Via1 to Via4. Every other layer is a base layer: the
wells, active, poly, implants and contacts, and TopMetal1 and TopMetal2 with their vias, which carry the grid. The
100 MHz database has the spare database's base layers, and the 104 and 110 MHz databases share the timing round's,
which differ from them in the round's few cells. A metal revision of the L is therefore drawn twice, once on each set,
and a chip moves between 100 MHz and the faster databases with new base masks. A fix that needs a new cell is not a
metal revision and needs new base masks. Every metal revision that changes
the function raises the minor number of REVISION together with its own fix. The function repairs of release 3.0 raise
the major number, so REVISION reads 0x00000300 in every database of releases 3.0 and 3.1 and 0x00000103 in releases 1.3 to 2.1.

The configurations of the 104 MHz database and the 110 MHz grade keep logic, ports, pins, pin order and outline
against the spare database, and hold the timing round's cells to 756, the rest of the 4% cap after the spare round.
``make check-layers-110`` compares the 110 MHz GDS with the 104 MHz one layer by layer. ``make check-base-layers``
compares the rebuilt spare GDS with the committed digest of release 3.1's base layers, and both sets of base layers get
a sign-off DRC run with the kit's extra rules.

The compact derivative
----------------------

``lumihist_compact`` is the same function as the L's databases, from the same copy of the RTL with every patch,
laid out on a rectangle for the chip variant that keeps the link serializer outside the block. The ports, registers,
clocks, resets and throughput are those of the L, and REVISION reads 0x00000300. Its design is described in *lumihist
specification*, Compact derivative.

Databases
~~~~~~~~~

One layout, closed in the flow at 9.615 ns, is shipped at 100, 104 and 110 MHz (after a timing round at 9.091 ns that
adds one hold buffer), each with its own constraints and views:

================================  ======================================  ========  ========
folder                            sign-off configuration                  core_clk  board
================================  ======================================  ========  ========
``build/lumihist_compact``        ``signoff/lumihist_compact.toml``       10 ns     100 MHz
``build/lumihist_compact_104``    ``signoff/lumihist_compact_104.toml``   9.615 ns  104 MHz
``build/lumihist_compact_110``    ``signoff/lumihist_compact_110.toml``   9.091 ns  110 MHz
================================  ======================================  ========  ========

The 100 and 104 MHz folders have the same GDS, netlist and SPEF. The 104 and 110 MHz folders have their own design files and their own
views, written at 9.615 ns and 9.091 ns, so their SDC carries the budgets of their periods. A board at 104 or 110 MHz
must take the views of its folder. The same layout handed over with the 10 ns constraints would give the chip about
0.2 ns more of the ``res_ready`` and ``res_*`` budgets than the block was signed off for at 104 MHz (5.52 ns against
5.31 ns in, and 5.00 ns against 4.81 ns out).

Each folder gets the views listed under Views, written from its own finished layout. The die is the rectangle, so the
LEF's SIZE (2076.48 x 1769.04 um) and its OVERLAP polygon of four vertices give the same outline. ``make
compact-views`` and ``make compact-110-views`` hold the three abstracts to identical pins, SIZE and OVERLAP outline and
each folder's Liberty to its own static timing, and their results are in the run record *Release 3.1: antenna
diodes beside the SRAM inputs*.

The 110 MHz folder's timing round adds one hold buffer (``hold12152``, a ``dlygate4sd3_1`` before the scan input of
``mu_value[19]``) and routes its two nets, so its netlist and layout are the compact layout's with that cell, and its
base layers differ from the compact's in that cell alone. Its SDC, Liberty and design file are its own, at 9.091 ns.

The derivative's base layers are its own. It shares no mask with the L, and a metal revision of the L does not apply to
it. Its spare clusters (32 clusters of 13 cells, named ``spare_*`` as on the L) are in the netlist and GDS of all three
folders. A metal revision made on the compact's base layers serves the 100 and 104 MHz folders, and the 110 MHz
folder needs it drawn again on its own base layers.

Rectangle and pins
~~~~~~~~~~~~~~~~~~

The die is a rectangle of 2076.48 x 1769.04 um (3,673,376 um2), and the abstract's SIZE is 2076.48 x 1769.04. The chip
cannot swap the derivative for the L, or the L for it, without changing its floorplan, because the outline and the pin
places differ. The LEF of either compact folder is the reference.

=====  ============  ====  ==============  ===================================================================
edge   length (um)   pins  layers          ports
=====  ============  ====  ==============  ===================================================================
west   1769.04       80    Metal3, Metal5  ``hit_*``, ``bx_clk``, ``bx_rst_n``
south  2076.48       109   Metal2, Metal4  ``reg_*``, ``core_clk``, ``core_rst_n``, ``sc_clk``, ``sc_rst_n``,
                                           ``scan_*``
east   1769.04       67    Metal3, Metal5  ``res_*``
=====  ============  ====  ==============  ===================================================================

The names, directions and order of the ports along each edge are the L's. The west pins span 400 um level with the
counter SRAMs' channel, the south pins lie under the logic column at the west end of that edge, and the east pins lie
across the result SRAMs' channel. The north edge has no pins. The supply pins are TopMetal1 straps, and the block draws
nothing on TopMetal2. The chip's TopMetal2 straps over the derivative must meet the rules under Supply, and the fill
rules under Metal fill and density apply to it as well.

Budgets at the three periods
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are those of the L, counted in the same way (see Port budgets). At the derivative's three periods they are:

.. list-table::
   :header-rows: 1
   :widths: 30 11 7 20 10 11 11

   * - ports
     - clock
     - dir
     - budget
     - at 10 ns
     - at 9.615 ns
     - at 9.091 ns
   * - ``hit_map``, ``hit_bcn``, ``hit_orbit``, ``hit_valid``
     - bx_clk
     - in
     - 10.0 ns
     - 10.0 ns
     - 10.0 ns
     - 10.0 ns
   * - ``res_ready``
     - core_clk
     - in
     - 55.2% of the period
     - 5.52 ns
     - 5.31 ns
     - 5.02 ns
   * - ``res_data``, ``res_valid``, ``res_last``
     - core_clk
     - out
     - 50% of the period
     - 5.00 ns
     - 4.81 ns
     - 4.55 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - sc_clk
     - in
     - 22 ns
     - 22 ns
     - 22 ns
     - 22 ns
   * - ``reg_ack``, ``reg_rdata``
     - sc_clk
     - out
     - 22 ns
     - 22 ns
     - 22 ns
     - 22 ns
   * - ``scan_in``, ``scan_out``, and every port in shift
     - own clock
     - in, out
     - 40% of the period
     - 16 ns in shift
     - 16 ns in shift
     - 16 ns in shift
   * - ``scan_en``, in shift
     - every clock
     - in
     - 8 ns inside the block
     - 8 ns
     - 8 ns
     - 8 ns

Clock tree and scan
~~~~~~~~~~~~~~~~~~~

The derivative has a tree of its own, built on its placement, so its clock arcs are not those of the L, and the chip
must be balanced against the derivative's own views. The chains are stitched on its own placement too. In the first
run chains 0 to 7 held 363 or 364 flops each, chain 8 held 338 and chain 9 held 89, so scan patterns must be generated
from the derivative's own netlist. Its 32 spare flops are scan flops on no chain, with scan enable and D tied low, as on
the L.

Choosing a database
-------------------

Take the database that matches the board's core_clk: the 100 MHz database at 100 MHz, the 104 MHz database at
104 MHz and the 110 MHz database at 110 MHz. The 104 and 110 MHz databases have the same layout, and a faster database
also works at a slower clock, but each is signed off at its own period only. Their SDC and Liberty differ in that
period and in the port budgets that follow it, so a faster database on a slower clock holds the chip to its shorter
budgets for ``res_ready`` and the ``res_*`` outputs. Since the abstracts have identical pins, SIZE and OVERLAP outline,
the choice can be made late, by swapping the views. The chip's timing must then be run again with the chosen views. A
board family that mixes 100 MHz parts with faster ones needs both base-mask sets of the L.

The base database is not a choice. It has no spare cells.

A chip of the variant that keeps the link serializer outside the block takes the derivative: the 100 MHz folder at
100 MHz, the 104 MHz folder at 104 MHz and the 110 MHz folder at 110 MHz. The abstracts of the three have identical
pins and SIZE, so here too the choice can be made late by swapping the views, and the chip's timing must be run again
with them. The 100 and 104 MHz folders are one layout with one mask set, and the 110 MHz folder's base masks differ
from it in the round's one hold buffer.

What was not checked
--------------------

- The SRAMs are black boxes to DRC and LVS. Their timing is the kit's Liberty, and their function is the kit's model.
- The record rows of every configuration were written by ``--record`` runs of the timing, power, placement, routing,
  size and bench checks on the development build of release 3.1 (commit 243fc03), whose inputs ``make signoff`` at
  commit a255b77 repeats.
- The compact folders' SRAM clock window (0.3 to 0.8 ns ahead of the register mean) is held at the slow corner only.
- The L's 100 MHz database is signed off with the standard-cell Liberty that sign-off reads, the platform's copy
  (revision 0.1.3), with +0.062 ns of hold at the fast corner. By the kit's newer Liberty (revision 0.1.4), which the
  flow reads, it has +0.034 ns (``u_rmem_00``, ``A_DIN[51]``) and +0.303 ns of setup at 10 ns. That reading was made
  with ``eco/grade_read.tcl`` outside make, and no make target repeats it.
- Density was checked only for information, on the block alone, and fails as the fill section says.
- The static IR drop is an estimate at the typical corner on one workload, without glitch power, fed at ideal points of
  an assumed chip grid. Dynamic drop was not analysed.
- The Liberty views were compared with the block's own timing at their ports. Their clock tree path arcs, the shift
  mode, and the SPEF and GDS as such were not compared.
- The four-state simulation of the RTL runs on its elaboration by Yosys, because Icarus cannot read the RTL itself.
- A metal revision mends antennas by layer changes in the route. How the router makes those changes on this kit was not
  reviewed, and routing congestion near the spare clusters was not looked at.
- Sign-off's antenna check and the router's read an SRAM input by its LEF gate area alone, without the macro's own
  wiring to it. The antenna rule is therefore held by our own run of the kit's deck, made stricter so that a diode or
  a driver protects a gate only from the layer that joins it (``make check-antenna``). It found no marker on the five
  GDS files of release 3.1. It reads the SRAMs' layout as the kit draws it, and the kit's deck itself was not
  compared with the rules document.
