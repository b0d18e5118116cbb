lumihist integration notes
==========================

lumihist is delivered as a hard block for the luminometer's back-end chip, one block per 64-pad quadrant. It is an
L-shaped layout in IHP SG13G2 that contains its eight SRAMs, routes its signals on Metal1 to Metal5 and brings its
supply up to TopMetal1. TopMetal2 is left to the chip. The north-east corner of the bounding box is not part of the block
and is meant for the link serializer next to the optical driver pads.

Two databases ship. The base is closed at 100 MHz, and the 104 MHz database is a timing ECO of it for the readout board's
second revision, which may move its oscillator to 104 MHz. Both have the same pins and outline, so the chip can take
either without a change to its floorplan.

The ports and the register map are specified in *lumihist interface*, and the design itself in *lumihist
specification*.

Views
-----

Each database ships the same set of views.

==========  ==================================================================================================
view        contents
==========  ==================================================================================================
GDS         the full layout, SRAMs included
LEF         the abstract, with the L outline as an OVERLAP polygon, the pins and the obstructions
Liberty     one file per corner, slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, each written in a session
            with only its own corner loaded
netlist     gate-level Verilog with the scan chains stitched, the SRAMs and clock gates as instances
SPEF        parasitics of the routed layout, one file per corner (maximum RC at slow, minimum RC at fast)
SDC         one file per mode, ``func`` and ``shift``
==========  ==================================================================================================

Outline and pins
----------------

The bounding box is W x H with the notch at its north-east corner, W/3 wide and 0.4 H tall. On the frozen netlist the
die is 2611.68 x 2177.28 um, with the notch at x > 1740.96 um and y > 1307.88 um (870.72 x 869.40 um). The LEF of the
shipped database is the reference. The block places and routes nothing in the notch, on
any layer.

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

For the block's IR-drop estimate we assume that the chip runs horizontal TopMetal2 straps of VDD and VSS at a 100 um
pitch over the block, and we feed the block grid at every crossing of those straps with the block's TopMetal1 straps.
This is an assumption that the chip must confirm. A coarser chip pitch raises the block's drop, and the estimate must
then be run again. The chip's straps over the block must also meet the kit's TM2.bR spacing (5 um between TopMetal2
lines where one is wider than 5 um and they run side by side for over 50 um).

The specification's limit is 3% static IR drop per rail. The drops of the block grid and of the chip grid above the
crossings add, so in the chip the 3% is shared between the two levels. The chip must keep its own drop to the crossings
within what the block's measured figure leaves. The block's own static drop at these feed points is 0.06% (0.77 mV) on
the workload's 33.3 mW, so nearly all of the 3% is left to the chip.

Clocks and resets
-----------------

========  ==============================  ==================================================================
clock     frequency                       note
========  ==============================  ==================================================================
core_clk  100 MHz (base), 104 MHz (ECO)   setup uncertainty 0.3 ns in the block's timing
bx_clk    40.079 MHz                      the clock the aggregator launches the hits on, uncertainty 0.75 ns
sc_clk    20 MHz                          the clock of the register master, uncertainty 1.5 ns
========  ==============================  ==================================================================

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
   :widths: 34 11 8 17 15 15

   * - ports
     - clock
     - dir
     - budget
     - at 100 MHz
     - at 104 MHz
   * - ``hit_map``, ``hit_bcn``, ``hit_orbit``, ``hit_valid``
     - bx_clk
     - in
     - 10.0 ns
     - 10.0 ns
     - 10.0 ns
   * - ``res_ready``
     - core_clk
     - in
     - 55.2% of the period
     - 5.52 ns
     - 5.31 ns
   * - ``res_data``, ``res_valid``, ``res_last``
     - core_clk
     - out
     - 50% of the period
     - 5.00 ns
     - 4.81 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - sc_clk
     - in
     - 22 ns
     - 22 ns
     - 22 ns
   * - ``reg_ack``, ``reg_rdata``
     - sc_clk
     - out
     - 22 ns
     - 22 ns
     - 22 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``, and every port in shift
     - own clock
     - in, out
     - 40% of the period
     - 16 ns in shift
     - 16 ns in shift

Every port is timed with an ``sg13g2_buf_4`` driving it and 20 fF of load. The resets and ``scan_mode`` are
asynchronous or static and have no budget. Inside the block their paths are bounded to 8 ns.

The hit inputs and the ``res_*`` outputs are registered right at the pins, so the block's share of those periods goes to
the wire between pin and flop. ``res_ready`` goes only to flops next to its pin, because its budget leaves less than
half the period inside.

Scan
----

The block has full scan with ten chains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 are clocked
by core_clk, chain 8 by bx_clk and chain 9 by sc_clk, and none of them mixes clocks. A chain holds at most about 500
flops, so at 25 MHz a load takes 20 us.

In test the chip holds ``scan_mode`` at 1, which releases every internal reset and opens every clock gate, and uses
``scan_en`` to select shift (1) or capture (0). Only shift is a timed mode. Capture runs at the shift rate. While
``scan_en`` is 1 the SRAMs are not accessed. Their BIST ports are tied off inside the block, so the chip has no direct
test access to the SRAMs. In functional operation ``scan_mode`` and ``scan_en`` must be 0.

The 104 MHz database
--------------------

The 104 MHz database is made by timing ECO rounds on the routed 100 MHz database. The rounds only resize, buffer, add
or move standard cells, at most 4% of the base's instances in all, and leave the function, macros, pins, outline and
power grid as they were. Each round is proved equivalent to the base and signed off. The LEF is therefore the same for
both databases, and the chip's floorplan, power connection and pin routing serve either. The netlist, Liberty, SPEF and
GDS are the ECO's own. The SDC differs only in the core_clk period of 9.615 ns, and the budgets given as a share of the
period follow it as the table shows.
