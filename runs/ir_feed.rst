Static IR drop at coarser chip feeds, and metal density
=======================================================

The sign-off run feeds the block's grid at every crossing of its TopMetal1 straps with an assumed chip grid of
horizontal TopMetal2 straps 100 um apart, and reads 0.06%. That says little about what the block needs from the chip, so
we fed the same routed database at coarser chip pitches with sign-off's own power and ir checks, and set the block's
share of the 3% from the results. We also ran the kit's density deck once on the block's GDS, for information.

All runs read the signed-off base layout (``build/lumihist/final.odb`` and ``final.gds``, layout built at 8672ec6 and
signed off at 76a89fa). They were made in the working tree at commit 1751ace, with ``scripts/power_sources.tcl`` and
``scripts/power.mk`` not yet committed.

Feed points
-----------

``scripts/power_sources.tcl`` reads the routed database and puts a feed point wherever a chip TopMetal2 strap crosses a
TopMetal1 strap of the same net. Each net's chip straps are ``PITCH`` apart, VDD from ``OFFSET`` (a quarter pitch unless
set) and VSS half a pitch on, the arrangement that ``flow/pdn.tcl`` assumes. At ``PITCH=100`` it writes
``signoff/lumihist.power.toml`` again point for point (982 VDD and 956 VSS points). It stops with an error and writes
nothing when no chip strap crosses a strap of a net (``PITCH=5000 OFFSET=3000``), when the pitch is not above zero, and
when the database is missing.

Each run was made from the project's root with ``scripts/power.mk``, for example::

   make -f scripts/power.mk power-drop PITCH=400 SIGNOFF_JOBS=1

which writes the feed points and a copy of ``signoff/lumihist.toml`` that includes them in place of
``signoff/lumihist.power.toml`` (the locked limits file stays included), and then runs::

   env PITCH=400 ODB=build/lumihist/final.odb OUT=build/power/lumihist_pitch400.power.toml \
       openroad -no_init -exit scripts/power_sources.tcl
   signoff run build/power/lumihist_pitch400.toml --only power,ir -j 1 --out build/power/pitch400

The other runs were ``PITCH=200``, ``PITCH=400 OFFSET=300``, ``PITCH=800 OFFSET=200`` and ``PITCH=800 OFFSET=600``, each
with its own configuration and output folder (``build/power/pitch200``, ``build/power/pitch400_offset300`` and so on). The
400 um run with VDD from 300 um ran with ``-j 2`` and the others with ``-j 1``, to stay within two threads while the
density run was going. Each took about 5 minutes and ended ``SIGNOFF PARTIAL`` with both checks passed, for example::

   PASS  power        5 of 5 items passed, 170 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 311 s
           note: static, with ideal supplies: VDD at the 276 points of power.sources; VSS at the 226 points of power.sources

Results
-------

Every run gave 33.29 mW on the workload (``test=workload,seed=1``, mode ``func``, corner ``typ_1p20V_25C``), which is
27.7 mA on each net. The 100 um row is the ``--only power,ir`` run with the committed feed points that
``signoff_pass.rst`` reports. The largest feed current is the current into the grid at the busiest feed point, summed
from ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``.

.. list-table::
   :header-rows: 1

   * - Chip TopMetal2 pitch (um)
     - VDD straps from (um)
     - Feed points VDD, VSS
     - VDD drop
     - VSS drop
     - ir_drop_pct, ir_drop_mv
     - Largest feed current (mA)
   * - 100
     - 25
     - 982, 956
     - 0.057% (0.686 mV)
     - 0.064% (0.768 mV)
     - 0.064, 0.768
     - 0.14
   * - 200
     - 50
     - 500, 487
     - 0.058% (0.697 mV)
     - 0.065% (0.784 mV)
     - 0.065, 0.784
     - 0.20
   * - 400
     - 100
     - 276, 226
     - 0.057% (0.678 mV)
     - 0.070% (0.845 mV)
     - 0.070, 0.845
     - 0.32
   * - 400
     - 300
     - 224, 278
     - 0.063% (0.752 mV)
     - 0.063% (0.761 mV)
     - 0.063, 0.761
     - 0.34
   * - 800
     - 200
     - 138, 87
     - 0.078% (0.936 mV)
     - 0.074% (0.891 mV)
     - 0.078, 0.936
     - 0.76
   * - 800
     - 600
     - 86, 139
     - 0.069% (0.826 mV)
     - 0.086% (1.030 mV)
     - 0.086, 1.030
     - 0.97

The worst cells barely move between runs. They are ``clock_branch_buffer_1312203`` at (401.7, 1299.9) on VDD and
``hold13235`` at (393.3, 1296.3) on VSS, in the rows just south of ``u_cmem_10``, whose lower edge is at y = 1311.7 um.
Nearly all of their drop is in the Metal1 rails and the via stacks between the rails and the TopMetal1 straps, and those
do not change with the chip's pitch. Going from 100 um to 800 um adds at most 0.26 mV. Only the 800 um runs move the
worst VDD point elsewhere (to the SRAM ``u_cmem_00`` at (482.4, 2016.7) in one of them). Where the chip's straps lie
matters about as much as their pitch. At 400 um the two positions differ by 0.07 to 0.08 mV.

Requirement
-----------

We give the block 0.5% of the 3% (6 mV at 1.2 V) for its own grid, from the crossings down to the cells, and leave 2.5%
(30 mV) to the chip's grid from its pads to the crossings. The block's share holds for chip TopMetal2 straps of each net
at most 400 um apart, at any position. The worst measured figure there is 0.070% (0.845 mV), a factor of seven below the
share. That margin covers the 104 MHz database (about 4% more power), activity above the workload and the glitch power
that the estimate leaves out. The 800 um runs (at most 0.086%) show that the share is not close to its edge at the
required pitch. Sign-off should feed the block at the required pitch, which
``make -f scripts/power.mk signoff-power-sources`` writes to ``signoff/lumihist.power.toml`` (276 VDD and 226 VSS
points, the same points as the 400 um run with VDD from 100 um).

Current density
---------------

Sign-off does not judge current density, so we compared the currents of the coarsest runs with the technology LEF's
``DCCURRENTDENSITY AVERAGE`` values, for information. The busiest feed point carries 0.97 mA (VDD at x = 481.68 um,
800 um pitch), and the busiest TopMetal1 segment 0.65 mA. TopMetal1 allows 15 mA per um of width, 60 mA on a 4 um strap.
For TopVia2, which the chip places at the crossings, the LEF gives 10. Read as mA per um2 of cut, the LEF's unit for cut
layers, one 0.9 um cut takes 8.1 mA, and the 2 x 2 array that fits a 4 um crossing takes 32 mA. Current density at the
feed vias is not a concern at any pitch we ran.

The smallest margin is inside the block and does not depend on the feed. A stack from a Metal1 rail to a TopMetal1 strap
has 10 Via1 cuts of 0.19 um and carries at most 0.069 mA in every run, about half of the 0.144 mA that 0.4 mA per um2
allows. Read as mA per cut, the margin is far larger. The LEF values are at the kit's rating temperature, and we did not
check them at the slow corner.

Metal density
-------------

The routing stage places filler cells but no metal or active fill, and the block draws nothing on TopMetal2. The kit's
density deck was run once on the GDS with one thread::

   klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc \
       -rd input=build/lumihist/final.gds -rd topcell=lumihist -rd run_mode=deep -rd threads=1 \
       -rd report=$PWD/build/power/density/lumihist_density.lyrdb \
       -rd log=$PWD/build/power/density/lumihist_density.log

It took 18 minutes. A first attempt with a relative report path lost its marker file, because the deck resolves that
path against the layout's folder, and exited 0 all the same. The GDS has no boundary layer, so the deck took the
layout's extent of 2611.68 x 2177.28 um (5.686 mm2, the empty notch included) as the chip area, and its windows are
800 um squares at a 400 um step, 30 in all.

.. list-table::
   :header-rows: 1

   * - Layer
     - Global density
     - Global rules
     - 800 um windows (rule, limit)
   * - Activ
     - 26.27%
     - AFil.g min 35% fail, AFil.g1 max 55% pass
     - AFil.g2 min 25%: 8 windows fail (0.00% to 21.39%). AFil.g3 max 65%: pass
   * - GatPoly
     - 21.28%
     - GFil.g min 15% pass
     -
   * - Metal1
     - 21.84%
     - M1.j min 35% fail, M1.k max 60% pass
     - M1Fil.h min 25%: 15 windows fail (0.00% to 22.95%). M1Fil.k max 75%: pass
   * - Metal2
     - 16.41%
     - M2.j min 35% fail, M2.k max 60% pass
     - M2Fil.h: 19 windows fail (0.00% to 24.03%). M2Fil.k: pass
   * - Metal3
     - 18.43%
     - M3.j fail, M3.k pass
     - M3Fil.h: 17 windows fail (0.00% to 21.05%). M3Fil.k: pass
   * - Metal4
     - 19.15%
     - M4.j fail, M4.k pass
     - M4Fil.h: 17 windows fail (0.00% to 22.87%). M4Fil.k: pass
   * - Metal5
     - 5.54%
     - M5.j fail, M5.k pass
     - M5Fil.h: all 30 windows fail (0.00% to 13.26%). M5Fil.k: pass
   * - TopMetal1
     - 13.65%
     - TM1.c min 25% fail, TM1.d max 70% pass
     -
   * - TopMetal2
     - 0.00%
     - TM2.c min 25% fail, TM2.d max 70% pass
     -
   * - LBE
     - 0.00%
     - LBE.i max 20% pass
     -

The slit rules (Slt.i on every metal) found nothing. Over the L alone (4.929 mm2) the same shapes give densities 1.15
times as high, which still fail (Activ 30.3%, Metal1 25.2%, Metal5 6.4%, TopMetal1 15.7%). Every maximum passes. The
windows that fail are not only those over the notch. On Metal1, for example, the window at the south-west corner has
16.6%. The chip must therefore fill Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 over the block's area with the
kit's fill, and pass the density deck on the whole chip.

What this does not show
-----------------------

The drop is static, at the typical corner and on the workload's activity, with ideal supplies at the feed points.
Dynamic drop, the chip's own grid and its TopVia2 arrays were not analysed. The 200 um pitch was run at one strap
position, and 400 um and 800 um at two. The 104 MHz database was not run. The feed points at 400 um were not copied into
``signoff/lumihist.power.toml``, and the full sign-off was not run with them. The density deck ran on the block alone,
which says what the chip must fill and not whether the chip's fill will pass.
