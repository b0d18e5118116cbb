Repeatability of the L's route stage, and the scan stage's object order
=========================================================================

The clean runs of releases 1.3 and 1.4 rebuilt the L base from the same commit's scripts and got other detailed routes,
and the hold stage then placed one hold cell more (676 against 675). Before the compact derivative was routed, we ran
the L's route stage several times from one clock-tree database and looked for the first command whose output differs.

Route stage from one clock-tree database
----------------------------------------

``scripts/stage_trace.tcl`` runs a stage script unchanged and, after each command that changes the database, writes a
digest of the DEF and of the global route guides (which the DEF leaves out). It ran ``flow/route.tcl`` three times on
the clock-tree database of release 1.4's clean run, with THREADS=8, in three folders of equal path length:

.. list-table::
   :header-rows: 1

   * - run
     - conditions
     - wall time
     - peak memory
   * - A
     - started alone, with a four-thread placement beside its repairs, and B and C beside its last detailed route
     - 18:44
     - 5.9 GB
   * - B
     - the same shell environment, beside A, C and the compact flow
     - 22:28
     - 6.0 GB
   * - C
     - a clean environment (``env -i``, empty HOME), beside the rest
     - 22:45
     - 5.9 GB

All 18 digests of B and C equal A's, from the first global route to the last antenna round's detailed route::

   001 global_route -congestion_report_file   insts  31777 nets  32184 def 3ab10c167d828c95 guides daf1f1a9119821af
   005 repair_timing -hold -hold_margin       insts  32190 nets  32597 def df45682a33c74fe2 guides 88ec12c58b3df7b7
   012 detailed_route -output_drc ...         insts 188328 nets  32597 def ed05c439d7d92911 guides 96e40e77401f58ff
   018 detailed_route -output_drc ...         insts 188326 nets  32597 def 65c9ff03ff377f82 guides d1be7bb24d7c621c

The three routed databases are byte for byte release 1.4's ``routed.odb``, so the route stage repeats from one
clock-tree database, alone, under load and in another environment. No command of ``flow/route.tcl`` is the cause.

Where releases 1.3 and 1.4 part
-------------------------------

The route logs of the two clean runs are equal line for line through global routing, the repairs, antenna repair and
fill, and first differ in the detailed router's track assignment::

   1.3  [INFO DRT-0186] Done with 18800 vertical wires in 8 frboxes and 17313 horizontal wires in 7 frboxes.
   1.4  [INFO DRT-0186] Done with 18760 vertical wires in 8 frboxes and 17308 horizontal wires in 7 frboxes.

Their inputs were not the same database, though. The synthesized netlist, the floorplan, the grid and the placed
database of both runs are equal bytes, but the scanned database differs, and every later one with it. Written out as
DEF and Verilog, the two scanned databases are equal. They differ only in the order of their objects: ten input port
buffers (``input11901`` to ``input11910``) and their nets sit in other slots of the database's tables. The router and
the clock tree builder take nets and instances in table order, so the same netlist and placement were routed
differently.

Cause
-----

The scan stage disconnects ``scan_out`` from the tie cells that held it low in the RTL and frees them, in the order
``foreach net [lsort -unique $tie_nets]``. The list holds the nets' SWIG handles, whose text is the object's memory
address (``_5612a4c8e3f0_p_odb__dbNet``), so the cells and nets are freed in heap order. The database reuses freed
slots for the next objects, which are the input buffers that ``buffer_ports`` adds a few lines later. Their slots
therefore follow the heap layout, which moves with anything that changes the allocations before that point: the
environment, the length of the folder's path and the thread count.

Five runs of the unchanged ``flow/scan.tcl`` on release 1.4's placed database, and the two clean runs, gave four
different databases:

==================================================  =================
run                                                 scanned.odb
==================================================  =================
release 1.3's clean run                             746cee1073cf64f7
release 1.4's clean run                             42458702a0d6ea07
this shell, THREADS=8, three runs                   5c97a4f8779d0338
a clean environment, THREADS=8                      746cee1073cf64f7
a folder with a longer path, THREADS=8              746cee1073cf64f7
this shell, THREADS=4                               3e8e823827aae8f9
==================================================  =================

With the nets freed in name order (``lsort -unique -command`` comparing ``getName``), three runs in a clean
environment at four threads, in this shell at eight and in another folder at eight gave one database,
``66bd78851663a568``.

What follows
------------

The scan stage now frees the tie nets in an order given by ``scan_tie_order`` (``flow/settings.tcl``), as positions in
name order. The slots in release 1.4's scanned database give the order that its clean run took: ``input11901`` to
``input11910`` sit in the slots of the tie cells of ``scan_out[7]``, ``[5]``, ``[3]``, ``[9]``, ``[1]``, ``[0]``,
``[6]``, ``[4]``, ``[2]`` and ``[8]``, and the database hands out the last freed slot first, so the cells were freed
in the order 8, 2, 4, 6, 0, 1, 9, 3, 5, 7. With that order the scan stage gave release 1.4's scanned database byte for
byte (``42458702a0d6ea07``) in this shell at eight threads and in a clean environment at four. The L keeps
``flow/route.tcl`` and ``flow/hold.tcl`` byte for byte.

The compact derivative frees the nets in name order (``scan_tie_order`` empty in its settings). Two builds of it at
commit fb5d8d8, one in the development folder from this shell and one in another folder from a clean environment
(``env -i``, empty HOME), both at THREADS=8, gave the same bytes for every database from synthesis to the finished one,
so their DEF files after placement, after the tree and after routing are equal. The two GDS files have the same size and
differ in 1,230 of 37.8 million bytes, none of them geometry: ``scripts/gds_layers.py`` finds no layer and no instance
that differs.
