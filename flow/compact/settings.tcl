# Settings of lumihist_compact, read after the L's flow/settings.tcl

# Common
# COMPACT_BUILD and TARGET_UTILIZATION move the folder and the target for
# the floorplan check's own test
set build_dir [expr {[info exists ::env(COMPACT_BUILD)] ? $::env(COMPACT_BUILD) : "build/lumihist_compact"}]
set report_dir $build_dir/reports

# Floorplan. A rectangle at 70% whose height is the macro stack's, with the
# logic in a column along the west edge.
set target_utilization [expr {[info exists ::env(TARGET_UTILIZATION)] ? $::env(TARGET_UTILIZATION) : 0.70}]
# The rectangle of release 2.0 stays, so it is sized from that release's
# netlist
set outline_cell_area 395737
set sandwich_gap [expr {2.0 * $macro_halo}]

# Spare clusters planned at the floorplan, so that its utilization counts
# them. Their sites are chosen after placement.
set spare_clusters 32
set spare_cluster_file eco/spare_cluster.txt
set spare_reach 235.0
set spare_max_fanout 8

# Scan. The tie nets of scan_out are freed in name order.
set scan_tie_order {}

# Pins. The hits are centred on the counter channel, which the input stage
# and the sequencer feed, and the result link spans the result channel.
set west_pin_span 400.0
set south_pin_inset 20.0

# Clock tree. The column routes long tree branches about a third slower
# than the estimate (0.448 ns estimated and 0.604 ns extracted at a leaf
# buffer of u_log_1), so branches are split from a lower slew than on the L.
set clock_branch_slew 0.25
# Leaf balancing after the tree: every register within this window below
# the latest, at the slow corner on the estimate, which leaves the rest of
# the 0.50 ns spread to extraction
set clock_leaf_window 0.30
set clock_leaf_rounds 4
# The SRAM data inputs need up to 1.05 ns of hold at the slow corner, and
# with the L's 0.70 ns the delay chains in front of them alone took about
# 150 hold cells. The taps aim near the top of the 0.3 to 0.8 ns window,
# which extraction moved 0.03 to 0.10 ns lower on the last layout.
set sram_clock_early 0.76

# Routing. The column packs the registers closer than the L does, so
# more short paths miss hold on the global routes, and the L's margin of
# 0.12 ns there gave 950 hold cells against the limit of 753. The repair on
# the global routes takes a smaller margin, and the hold stage checks again
# on the extracted routes.
set route_hold_margin 0.05

# Closing round on the routed database: slew and capacitance repaired
# on the extracted routes with this margin in percent
set eco_slew_margin 10
