# Inputs
set design tpg_tile
set netlist $::env(TILE_NETLIST)
set sdc $::env(TILE_SDC)
set build $::env(TILE_BUILD)
set reports $build/reports

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set tech_lef $kit/lef/sg13g2_tech.lef
set cell_lef $kit/lef/sg13g2_stdcell.lef
set liberty(slow) $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set liberty(typ) $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set liberty(fast) $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Wire values of the kit, read where they lie (OpenROAD flow platform and PDK)
set wire_rc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Runs must repeat, so the thread count is pinned
set_thread_count 4

# Floorplan
# The outline comes from the final area: synthesis area, 15 um2 a flop for the
# scan swap and 9% for the clock tree, repair and diodes, all at 71% of the
# core. The netlist of 20,521 cells measures 374,204 um2 with 4,468 flops,
# which gives (374,204 + 67,020) x 1.09 = 480,934 um2 and a core of
# 677,372 um2. The first outline allowed 18% at 70% and ended at 64% after
# the tree, since the tree added about 4% and timing repair sized as many
# cells down as up; with this one the routed tile is at 70 to 72%.
# Four tiles stack beside the SRAM column. The outline of about 1.5:1 at the
# frozen die area leaves a core 509 rows tall, and four tiles with three
# channels of three rows fit it at 125 rows of die each, so the core is held
# at 123 rows (464.94 um core, 472.5 um die) and the width follows the area.
# The margin is one row and nine sites, so that die, rows and tracks share one
# origin.
set floorplan(utilization) 0.71
set floorplan(scan_area_per_flop) 15.0
set floorplan(growth) 0.09
set floorplan(rows) 123
set floorplan(site) CoreSite
set floorplan(margin_rows) 1
set floorplan(margin_sites) 9

# Fill room
# Metal3 carries most horizontal wiring, and between its wires too little room
# is left for fill to reach the kit's global density of 35% (31% at best on
# the release layout). Bands kept from the router hold fill alone, and the
# final stage opens them again. Each takes 5.5 um in 37.8 um, about 15% of the
# Metal3 tracks, and stops short of the pin edges. Centre of the first band,
# pitch and height in um from the core's corner, then the end margin.
set fill_room(metal3_bands) {18.9 37.8 5.5}
set fill_room(edge) 15.0

# Tracks on the cells' grid on every signal layer
set tracks(layers) {Metal1 Metal2 Metal3 Metal4 Metal5}
set tracks(x_pitch) 0.48
set tracks(y_pitch) 0.42

# Signals stay below the grid on Metal5, and Metal1 serves only pin access
set routing(signal_layers) Metal2-Metal4

# Pins
# Each edge is cut into six lane slots, lane 0 at the north, with a middle
# slot between lanes 2 and 3 for the signals that every lane shares.
set pins(layer) Metal3
set pins(middle_height) 120.0
set pins(lanes) 6
set pins(lane_width) 16
set pins(control_span) 12.0

# Power grid
# Each Metal4 strap takes vertical tracks, and its via stacks take Metal2 and
# Metal3 at every rail, so the straps are narrow and 140 sites apart. At 210
# sites the static drop estimated at placement was 1.0%, two thirds of the
# tile's 1.5% share; at 140 sites it is 0.6%.
set grid(rail_width) 0.44
set grid(metal4_width) 1.8
set grid(metal4_pitch) 67.2
set grid(metal4_offset) 20.0
set grid(metal5_width) 2.2
set grid(metal5_pitch) 75.6
set grid(metal5_offset) 18.9

# Scan
set scan(enable_port) scan_en
set scan(in_port) scan_in
set scan(out_port) scan_out
set scan(chains) {clk_tp clk_tp clk_tp clk_tp}
set scan(avoid_last) {}
set scan(twins) {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan(chain_file) $reports/scan_chains.txt

# Abstract
set abstract(blocked_layers) {Metal1 Metal2 Metal3 Metal4}

# Global placement
# Horizontal signals have Metal3 alone, so the cells are spread a little beyond
# the 68% that placement fills. On the present outline 0.70 routed three seeds
# without overflow, and 0.75 overflowed one of them.
set place(density) 0.70

# Spare cells
# Anchors on a diamond grid of 130 um leave 20 um of the 150 um reach to a
# full group for the group's own spread after legalization.
set spare(pitch) 130.0
set spare(far) 130.0
set spare(halo) 0.0
set spare(far_boxes) {}
set spare(clocks) {}
set spare(reset) {}

# Repair
# Setup is repaired at the slow corner and hold at the fast one, in one session.
# After the tree, setup is repaired to 0.2 ns, since sign-off's extraction at
# the slow corner read 0.2 ns less slack than the flow's estimate.
set repair(corners) {slow fast}
set repair(setup_margin) 0.0
set repair(tree_setup_margin) 0.2
# On the global routes setup is repaired to 0.35 ns: the timing views, on the
# extraction times 1.12 with fill, read the configuration read paths 0.4 ns
# below the flow's nominal estimate.
set repair(groute_setup_margin) 0.35
set repair(hold_margin) 0.04

# Clock tree
# Leaves take eight sinks at most, the kit's fanout limit. With buffers 300 um
# apart or closer the tree grew by two to nine levels and up to 0.5 ns of
# latency, with no less skew. The lane gates put the stage registers two gates
# deep, and at 500 um the insertion delay grew from 1.58-1.67 to 1.95-2.05 ns,
# which the top's tree is balanced to; at 800 um (about half the tile's width)
# it is 1.62-1.73 ns again.
set cts(cluster_size) 8
set cts(buffer_distance) 800
# The tree builder's own skew bound comes from the tool settings, if it has one
set cts(tool_args) [expr {[info exists ::env(PNR_CTS_ARGS)] ? $::env(PNR_CTS_ARGS) : ""}]

# Global route
# Metal2 is the crowded pin layer, so it gets the largest cut to spare the
# detailed router. Metal3 stays at 0.15 since there is no Metal5 to share.
set groute(adjustments) {Metal2 0.65 Metal3 0.15 Metal4 0.15}

# Antennas
# The margin leaves room for the wires that detailed routing adds.
set antenna(diode) sg13g2_antennanp
set antenna(ratio_margin) 10

# Detailed route
set route(threads) 8
set route(layers) {Metal2 Metal4}

# ECO on the routed tile
# One round of slew, setup and hold repair on the sign-off's view of the wires
# (late paths on 1.12 times the nominal extraction, early ones on 0.88). The
# fill that follows costs the worst paths about 0.1 ns, and the timing views
# read the configuration read paths with it, so setup keeps 0.35 ns in hand
# (0.2 left the views at +0.08 ns, 0.35 at +0.23 ns).
set eco(rc_max) 1.12
set eco(rc_min) 0.88
set eco(slew_margin) 10
set eco(cap_margin) 10
set eco(setup_margin) 0.35
set eco(hold_margin) 0.03

# Fill
# Plain fill only, since the kit's decap cells can break M1.b.
set fill(cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Tool hooks
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
} else {
    proc hook_extraction_rules {file} {}
    proc hook_repair_design_args {} { return {} }
}
