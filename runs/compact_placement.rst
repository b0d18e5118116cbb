Compact derivative: floorplan and placement on the rectangle
=============================================================

The first placement of ``lumihist_compact`` put release 1.3's netlist, synthesized again from the copy with both
patches, on a rectangle at 70%. It ran ``make compact-place compact-route-trial THREADS=4`` at commit fb5d8d8 in the
development build. The flow's timing is at 9.615 ns with the kit's Liberty (revision 0.1.4) at the slow corner, with
ideal clocks, 5% derates and 0.3 ns of setup uncertainty.

Floorplan
---------

The core height is set by the macro stack and the width by the area at 70%, with the 32 planned spare clusters counted
in::

   die 2076.48 x 1769.04 um, 3673376 um2
   core 2056.32 x 1746.36 um, 3591075 um2
   logic column 427.28 um wide, macro stack 1608.64 x 1723.72 um
   cell area 395737 um2, spare area 6619 um2 (32 clusters), macro area 2111569 um2
   utilization 70.0%
   pins: 80 west, 109 south, 67 east

The die is 0.7% under the 3,700,000 um2 goal and 25.5% smaller than the L's 4.929 mm2. The floorplan check passed on
the placed database with its spares:

::

   PASS outline                die 2076.48 x 1769.04 um, 3673376 um2, core inset by whole sites and rows
   PASS utilization            70.0% at floorplan with 6619 um2 of spares, 71.9% placed, on a core of 3.591 mm2
   PASS keep-outs              30959 cells inside the core, none within 10.0 um of a macro
   PASS macro-orientation      counters above results, 22.6 um apart; top rows R0, bottom rows MX, channels of
                               177.6 and 177.6 um; logic column 427.7 um
   PASS pin-sides              80 west, 109 south under the logic column, 67 east across the result channel
   PASS chains                 ten chains of 364/364/364/363/364/363/364/363/338/89 flops, 32 spare flops off the chains
   PASS routing-layers         signals on Metal2 to Metal5, pins on Metal2 to Metal5, supply pins on TopMetal1
   PASS macro-supply-vias      1600 supply ports of 8 macros, each with a via to Metal5
   PASS scan-flops             3368 flops, every one a scan flop; ten chains of scan ports

The check's column figure is measured from the macros' boxes to the core edge less one halo, and the floorplan's from
the stack's origin, so they differ by 0.42 um. On a floorplan made at 66% the check failed on the outline and the
utilization, as it must (``make check-floorplan-compact-selftest``).

Spares
------

The greedy cover of the placed logic at a 235 um reach needed 29 sites and 22 after pruning, and the stage topped the
count up to the 32 planned at the floorplan by adding, one at a time, a cluster at the logic cell farthest from every
cluster so far. The regions came out as counter 8, input 4, output 3, result 1 and west 16 (416 spare cells and 128
tie cells).

Timing and congestion
---------------------

After placement the flow's setup slack at 9.615 ns was +0.641 ns on the placement estimate. Global routing of the
placed database ahead of the tree (``flow/compact/route_trial.tcl``) ended with no overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          122045         50363           41.27%             0 /  0 /  0
   Metal3          237735         93854           39.48%             0 /  0 /  0
   Metal4          302764         32618           10.77%             0 /  0 /  0
   Metal5          399965         48389           12.10%             0 /  0 /  0
   Total          1062509        225224           21.20%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2184264 um

On the global routes the worst setup slack was -0.158 ns (TNS -0.228 ns), 1.6% of the period and inside the 5% that
was set for judging the arrangement. The worst path is the first afterglow cycle of ``u_afterglow_0`` (subtract,
partial products), whose one weak gate drives 106 fF of routed wire (0.80 ns). That path is logic depth in the column,
which the repair on the global routes of the route stage takes in hand, and no path crosses a channel end or the
column's edges. The usage per layer is about 1.6 times the L's (Metal2 41% against 26%), since about the same wire
finds 55% of the L's Metal2 tracks (122,045 against 220,735), and no edge overflows, so the column and both channel ends carry the traffic and the arrangement
of the plan was kept.

.. figure:: compact_placed.png

   The placed database (``scripts/draw_layout.py`` on ``spares.def``): the logic column on the west, the counter
   channel above and the result channel below, spare clusters in orange, pins in red.
