Release 1.3: the metal-only round
=================================

REVISION (*lumihist interface*, Register port) is the first change taken through the metal-only path. The sources get
``eco/revision.patch`` after ``eco/mask.patch`` in a copy under ``build/lumihist_metal/src/``, and
``eco/metal_round.tcl`` builds the change from spare cells of the spare database (``build/lumihist_spare/``) into
``build/lumihist_metal/``, the 100 MHz database of release 1.3.

The change in the layout
------------------------

REVISION reads a constant, so in the layout it is one term in the next state of bits 0, 1 and 8 of the read register
(``core_rdata``): the bit is set when a read of 0x0006 is served. The term needs the 16 address registers, the write
flag, the acknowledge level and the synchronized request level. NOR gates take the 16 signals that must be 0, a NAND3
the three that must be 1, NAND and NOR gates join the terms, and one spare MUX2 a bit passes the term (which is 1 when
it selects) in place of the old next state. The round finds every register by name, takes each gate from the free spare
of its master nearest to its inputs, and stops if a cell was added, removed, moved or resized, or if an antenna
violation is left. The fill is not touched. No hold fix was needed, and no spare flop was used, so the scan chains are
those of the spare database.

Seven attempts
--------------

Attempts 1 to 6 ran on earlier builds of the spare database, whose spare gates stand where they stand in the final
one (only spare flops moved between them), and attempt 7 on the final one.

============  ==========================================================  =============================================
attempt       what changed                                                result
============  ==========================================================  =============================================
1             gates nearest the read register; after detailed routing,    13 spares from 5 clusters, 47 nets; 7 antenna
              ``repair_antennas -jumper_only``                            violations (``req_addr[0]``, ``[7]``, ``[8]``,
                                                                          ``[10]``, ``req_write``, two more); the repair
                                                                          inserted no jumper (GRT-0121)
2             gates nearest their inputs; jumpers at global route         3 jumpers on 3 nets; detailed route stopped:
                                                                          ``[ERROR DRT-1231] Pin spare_southwest05_nor3/Y
                                                                          does not have access point``
3             as 2, two-input gates where a cluster's one three-input     first pass 7,485 violations, converged; 5
              gate lies far, and a pin-access check of the chosen spares  antenna violations, four on nets the round did
              ahead of routing                                            not touch (ratios 201 to 239)
4             as 3, without jumpers or the pin-access check               1 violation: ``net12618``, a buffer net on its
                                                                          way to an output port, Metal3 ratio 408
5             a register's own net first, no net towards a port           2 violations on nets between clusters
                                                                          (``revision_term_2``, ``_9``), Metal4 ratios
                                                                          315 and 311
6             as 5, signal routing limited to Metal2 to Metal4            ``[ERROR DRT-0415] Net bx_rst_n already has
                                                                          routes``
7             as 5, Metal5's global-route capacity at 5% for the round    0 antenna violations, 0 routing violations
============  ==========================================================  =============================================

The cause in attempts 1, 4 and 5 is the same. A long new net that climbs to Metal5 and comes down again leaves a Metal4
piece on the small input of a spare gate (0.24 um2 of gate) that is joined to its driver only once Metal5 is made, so
the ratio counts that whole piece. A diode would mend it but is a new cell in the base layers. Attempt 7 keeps the 49
changed nets off Metal5 and mends it by the layers of the route alone. Attempts 2 and 3 were dropped: after the jumpers the detailed
router found no access to a spare gate's output, and with a pin-access pass run ahead of it the router moved far more
than the changed nets and broke the ratio on four nets that the round had not touched. Attempt 6 stopped on the old
Metal5 routes of a net that the round did not change.

Result
------

From the development build at 680c395 (``make metal``)::

    revision: 15 spare cells used for bits 0 1 8
    round metal: 49 nets to route again
    [INFO ANT-0002] Found 0 net violations.

Sign-off of the clean run at b563e4e (``release_1_3.rst``), ``--release``::

   SIGNOFF PASS lumihist_metal_eco: 31 passed; not applicable: rebuilt, levels, faults

=========================================  ===============  ===============
at 10 ns, func                             spare database   metal database
=========================================  ===============  ===============
setup, slow / fast (ns)                    +0.587 / -       +0.581 / +2.797
hold, slow / fast (ns)                     - / +0.040       +0.219 / +0.042
TNS                                        0                0
cells added, removed, resized, moved       561, 0, 0, 0     0, 0, 0, 0
nets routed again (sign-off's count)       314              53
=========================================  ===============  ===============

The new paths, read in the flow on the clean build's metal database with its parasitics, one corner a session, end at
the three read-register bits. The worst core_clk setup through the new muxes is +4.61 ns at the slow corner, and the
worst path under the 8 ns maximum delay from the sc_clk request registers is +1.37 ns slow (+5.56 ns fast). Hold
through them is +0.38 ns at the fast corner and +1.05 ns at the slow one, so no hold fix and no spare buffer was
needed.

Not checked: a metal change that needs a spare flop (none did), and the router's behaviour with a larger change kept
off Metal5.

Release 1.4 rebuild
-------------------

The clean run of release 1.4 rebuilt the base with its hold buffers named in another order, so the round worked on
a spare database with the same base layers but other routes (``release_1_4.rst``). There the round as written above
left one antenna violation (``ack_level``, Metal4 ratio 201.59 on ``spare_southwest05_nor2b/A``), and sign-off later
found the select net rising in 2.527 ns against the slew limit of 2.507 ns. The round now drives the select with a
spare buffer, and mends a breaking net in up to three passes, each routing it again with no Metal5 capacity and
cutting it with a spare buffer towards the breaking gate. On the rebuilt layout one pass with
``spare_southwest00_buf`` mended ``revision_term_2`` (Metal4 ratio 315 before), and REVISION takes 17 spares.
