Release 2.0: the compact derivative beside the L
=================================================

Release 2.0 adds ``lumihist_compact``, release 1.3's function on a rectangle at 70%, shipped at 100 MHz
(``build/lumihist_compact``) and 104 MHz (``build/lumihist_compact_104``) beside the L's three databases. This record
gives the state at the end of the work on it: what was built and signed off, and on which build, and what is still
open. The L and the derivative are compared in the table at the end.

The L rebuilt
-------------

With the scan stage freeing its tie nets in release 1.4's order (run record *Repeatability of the L's route stage, and
the scan stage's object order*), a clean clone at commit 51b0b98 (``make signoff`` from an empty HOME with THREADS=8)
rebuilt the L's databases equal byte for byte to release 1.4's: the base's scanned, clock-tree, routed, hold and
finished databases and its DEF, the functional round's database and DEF, and the spare database and its DEF. The spare
GDS has the same size but other bytes, since a GDS carries dates, and its base layers passed the digest
(``make check-base-layers``)::

   PASS base-layers all 14 base layers of /var/cache/lumihist/rel20_build/lumihist_spare/final.gds as in
        tests/cases/base_layers_release_1_4.txt
   FIGURE run_time 456.2 s

The run was stopped at the spare database, because its compact databases had fallen behind the derivative's flow
(their hold cells were over the limit), so that clean run did not reach sign-off. Since the L's databases are release
1.4's bytes, release 1.4's sign-off of them stands, and no sign-off of the L was run again.
