Placement with the transport stage and timing-driven placement
===============================================================

After the afterglow change (commit 32c9d0e) the next placements at 9.615 ns still missed, on other paths. Two runs were
read before the fix, and the fixed run is the one that counts (commit 41e5bdf, ``make place`` at eight threads).

Before
------

The placement at commit 41d17f3 missed by 0.783 ns at 9.615 ns and by 0.453 ns at 10.0 ns::

   -0.783 Startpoint: u_fifo.read_binary[1]   Endpoint: u_update_00.access_forward
   -0.626 Startpoint: res_ready (input port)  Endpoint: res_data[6]
   -0.441 Startpoint: mu_slot[19]             Endpoint: u_afterglow_1.sum_row_q[19]

The first path runs from the FIFO head, which sits by the west pins, through the sequencer's decode into the address
compare of an updater on the far side of the counter channel, about 1.5 mm of wire in one cycle. The second starts at
``res_ready`` 5.31 ns into the cycle and ends in a 1.3 ns gate: the placer had pulled the output FIFO's queue toward the
stream reader, so the multiplexer in front of ``res_data`` drove 400 um of wire from an ``a221oi_1``::

     1    0.080    1.613    1.316    9.010 ^ _32078_/Y (sg13g2_a221oi_1)
     1    0.012    0.093    0.485    9.495 ^ wire2095/X (sg13g2_buf_8)

Fixes
-----

Each bank updater now has its transport stage (``TRANSPORT = 1``), which the specification provides for exactly this
case. It goes between the issue register and the SRAM address, so the read-to-write distance stays three edges, and a
crossing is counted five edges after its pop, within the six allowed. The bank updater proof covers this setting (task
``transport1``), and all twelve bench runs pass. Global placement is now timing driven.

After
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (41d17f3)
     - After (41e5bdf)
   * - WNS at 10.0 ns
     - -0.453 ns
     - +0.289 ns
   * - WNS at 9.615 ns
     - -0.783 ns
     - -0.096 ns
   * - TNS at 9.615 ns
     - -7.59 ns
     - -0.19 ns
   * - Placed cells
     - 29,357 (first placement)
     - 29,943
   * - Utilization on the L
     - 52.0% at floorplan
     - 52.0% at floorplan, 53.2% placed

The die is 2611.68 x 2177.28 um with the notch above y = 1307.88 um and east of x = 1740.96 um. The three endpoints that
still miss at 9.615 ns start at the slot-0 decode of the afterglow unit, where a ``nor4_1`` takes 1.0 ns to drive seven
loads; sizing in the ECO covers it. The floorplan check passed on this database. Hold and the fast corner are judged
after the clock tree, not here.
