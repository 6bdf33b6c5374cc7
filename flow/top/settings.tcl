# Inputs
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set design tpg_top
set netlist [setting TOP_NETLIST build/synth/tpg_top/tpg_top.v]
set sdc [setting TOP_SDC {constraints/tpg_top_drivers.sdc constraints/tpg_top_func.sdc}]
set shift_sdc {constraints/tpg_top_drivers.sdc constraints/tpg_top_shift.sdc}
set build [setting TOP_BUILD build/top]
set reports $build/reports

# Technology and cell views of the flow platform, which sign-off reads as well. The kit's own technology
# LEF names its TopMetal via rules otherwise, and a DEF made with it does not load there.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_lef $kit/sg13g2_sram/lef/$sram_cell.lef
set sram_lib $kit/sg13g2_sram/lib/${sram_cell}_slow_1p08V_125C.lib
set tile_cell tpg_tile
set tile_lef [setting TOP_TILE_LEF build/tile/tpg_tile.lef]
set tile_lib [setting TOP_TILE_LIB build/tile/tpg_tile_slow.lib]

# Views by corner, from the clock tree on
set liberty(slow) [list $cell_lib $sram_lib $tile_lib]
set liberty(fast) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/${sram_cell}_fast_1p32V_m55C.lib [string map {_slow.lib _fast.lib} $tile_lib]]
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Wire values of the kit, read where they lie
set wire_rc $platform/setRC.tcl

set_thread_count 4

set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Floorplan: outline
# The top's own cells plus the SRAMs, at their final area (synthesis area, 15 um2 a flop for the scan swap,
# 17.5% for the clock tree and repair), fill 63% of the core outside the tiles. That estimate came out exact
# after the tree, so the outline is sized one point above the 62% floor. The SRAM column and the tile stack
# set the height and this area the width, held under 7 mm2 of die. The die area is held at most at the
# 5,704,827 um2 frozen at RTL freeze, and the outline is reshaped to about 1.5:1 within it: 510 rows of core
# and 6,041 sites (die 2,919.84 x 1,950.48 um, 5,695,073 um2). An empty value derives the width again.
set floorplan(utilization) 0.63
set floorplan(scan_area_per_flop) 15.0
set floorplan(growth) 0.175
set floorplan(max_die_area) 7.0e6
set floorplan(sites) [setting TOP_CORE_SITES 6041]
set floorplan(site) CoreSite
set floorplan(margin_rows) 3
set floorplan(margin_sites) 21

# Floorplan: SRAM column
# Six facing pairs down the west edge. In each pair the upper SRAM is R0 and the lower one MX, so both pin
# rows face one shared channel. Neighbouring pairs stand back to back across a narrow gap, the smallest above
# min_gap that makes the pair pitch a whole number of rows, so that every channel meets the rows and rails alike.
# The SRAMs' NWell reaches their edge, so the gap keeps the kit's 1.8 um between NWells of different nets.
# Pair pitch 85 rows: the channel takes what the gap leaves (45.4 um); at 43.5 um the pair channels did not
# route once the port-B drain was tried, and with the kept RTL the setup slack went to -1.3 ns at global route.
set sram(pairs) 6
set sram(channel) [setting TOP_PAIR_CHANNEL 45.4]
set sram(min_gap) [setting TOP_PAIR_GAP 1.9]

# Floorplan: link strip
# The link pins are spread along the west edge, and a strip between them and the SRAM column gives their
# wires room to turn into the pair channels. The clock gates of the links' input, threshold and write
# registers and of the read controller are held in the strip; at global route that cut the gcell edges over
# capacity from 5,032 to 1,747 and raised the slack from +0.01 to +0.31 ns (record "Top: outline at 1.5:1").
# The links' threshold copies, arrival depth counts and registered hits are held there too, and the compares
# that feed them join them (link_strip.tcl). Placed freely, the copies spread over the whole die and their
# 64 outputs a link crossed the pair channels back to the compares (record "Release 1.4"). The input and
# holding registers stay east, beside the SRAM inputs that they feed, and the holding registers' gates with
# them; gates and buffers beside the strip that serve only it join it (strip_followers.tcl).
set floorplan(west_strip) [setting TOP_WEST_STRIP 110.0]
set floorplan(strip_cells) [setting TOP_STRIP_CELLS {u_align.g_link?*.u_link.g_input?*.u_input_gate.*
    u_align.g_link?*.u_link.g_channel?*.u_threshold_gate.* u_align.g_link?*.u_link.u_threshold_gate.*
    u_align.g_link?*.u_link.u_write_count_gate.* u_align.u_read_ctrl.u_*_gate.*
    u_align.g_link?*.u_link.threshold?* u_align.g_link?*.u_link.arrival_depth?* u_align.g_link?*.u_link.input_hit?*}]

# Floorplan: spine and tiles
# Tile t stands beside SRAMs 3t to 3t+2, and the tiles stack from the north edge. The spine between the
# SRAM column and the tiles was 100 um wide, because at 50 um its vertical tracks overflowed at global route
# where read data and link status turn north and south. The memory test's collars and controller need about
# 60,000 um2 beside the SRAMs; with the spine at 100 um they did not fit in the west, the placer pushed them
# and link logic across the tiles to the east strip, and global route failed. At 190 um they stay in the
# spine and the east strip keeps 470 um (record "Release 1.5"). The channels between tiles are three rows, so
# that the stack of four tiles fits the SRAM column's height.
set tiles(count) 4
set tiles(spine) 190.0
set tiles(channel) 11.34

# Floorplan: memory test controller
# The controller's region stands in the east half of the spine at the middle of its height
# (test_controller.tcl), 91 x 400 um for about 700 cells of its registers and their input logic.
set floorplan(test_controller_height) 400.0

# Floorplan: halo around every macro
set floorplan(halo) 4.0

# Tracks on the cells' grid on every signal layer
set tracks(layers) {Metal1 Metal2 Metal3 Metal4 Metal5}
set tracks(x_pitch) 0.48
set tracks(y_pitch) 0.42

# Routing layers
set routing(signal_layers) Metal2-Metal5
set routing(clock_layers) Metal3-Metal5
set routing(supply_layers) {TopMetal1 TopMetal2}

# Pins
# A link's 34 pins share half of its pair channel's mouth, about 26 um, so they take every Metal3 track.
set pins(horizontal_layer) Metal3
set pins(vertical_layer) Metal2
set pins(spacing_tracks) 1
set pins(link_span) [setting TOP_LINK_SPAN 100.0]
set pins(stream_span) 40.0

# Power grid
# TopMetal2 straps stay under 5 um wide, so the kit's wide-line spacing rule never applies to them.
# The tiles fill TopMetal1 and TopMetal2 except in lanes where the top's straps cross them. The tiles share
# one column, and their pitch of 483.84 um is 16 TopMetal2 strap spacings of 30.24 um, so the straps
# cross every tile at the same heights (the fill stage stops on any top metal too close to tile fill).
set grid(rail_width) 0.44
set grid(topmetal1_width) 4.0
set grid(topmetal1_pitch) 60.0
set grid(topmetal1_offset) 20.0
set grid(topmetal2_width) 4.0
set grid(topmetal2_pitch) 60.48
set grid(topmetal2_offset) 20.0
set grid(sram_strap_width) 2.2
set grid(sram_strap_pitch) 20.0
set grid(sram_strap_offset) 4.0

# Scan
set scan(enable_port) scan_en
set scan(in_port) scan_in
set scan(out_port) scan_out
set scan(chains) {16 clk_tp 17 clk_tp 18 clk_tp 19 clk_tp 20 pclk}
set scan(tile_chains) 4
set scan(twins) {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan(chain_file) $reports/scan_chains.txt

# Spare cells
# Anchors on a diamond grid of 130 um leave 20 um of the 150 um reach to a
# full group for the group's own spread. Cells in the pair channels are
# served from the strip and the spine at the channel's ends, up to 400 um.
# Groups beside the APB slave take their flop from pclk.
set spare(pitch) 130.0
set spare(far) 380.0
set spare(halo) $floorplan(halo)
set spare(clocks) {pclk apb}
set spare(reset) {}

# Global placement
set place(density) 0.62
set place(mouth_width) [setting TOP_MOUTH_WIDTH 60.0]
set place(mouth_margin) [setting TOP_MOUTH_MARGIN 10.0]
set place(mouth_gap) 2.5
set place(mouth_density) [setting TOP_MOUTH_DENSITY 50]

# Global route
# Metal2 carries the cells' pins and gets the largest cut to spare the detailed router.
set groute(adjustments) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Clock tree
# Leaves take eight sinks at most, the kit's fanout limit. The tree is balanced against the tiles' own
# insertion delay, which their timing views give, so the top's registers end about 1.4 ns behind the tiles'
# clock pins at the slow corner.
set cts(cluster_size) 8
# The tree builder's own skew bound comes from the tool settings, if it has one
set cts(tool_args) [expr {[info exists ::env(PNR_CTS_ARGS)] ? $::env(PNR_CTS_ARGS) : ""}]
set cts(clock_ports) {clk_tp pclk}
set cts(port_buffer) sg13g2_buf_8
set cts(weak_buffers) {sg13g2_buf_1 sg13g2_buf_2}
set cts(strong_buffer) sg13g2_buf_8
set cts(max_tree_slew) 0.25
set cts(tile_delay_cell) sg13g2_buf_4
# On the routed top (ECO stage), buffers ahead of that one bring each tile's registers midway between the
# latest top register launching into the tile and the earliest capturing from it (tile_clocks.tcl): at
# most this many, sized to come nearest, until within the tolerance below the aim. The fill after the ECO
# delayed the top's latest launching registers by 0.125 ns, its earliest capturing ones by 0.04 ns and the
# tiles' clock pins by 0.035 ns (release 1.1 layout, flow's extraction before and after fill), so the aim
# lies 0.05 ns later.
set cts(tile_chain_limit) 3
set cts(tile_fill_lag) 0.05
set cts(tile_chain_cells) {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts(tile_chain_tolerance) 0.02

# Each SRAM's clock pins are moved up the tree until they arrive this much ahead of their read data
# registers, which gives the read path and the hold into the SRAM the same amount. A buffer of this cell
# drives them from beside the tree buffer they hang on.
set cts(sram_early) 0.3
set cts(sram_buffer) sg13g2_buf_16

# Reset trees
# Each region's reset gets a buffer for its loads in every square of the smaller side, and those buffers one
# in every square of the larger side.
set reset(bins) {250.0 750.0}
set reset(buffer) sg13g2_buf_8

# Repair
# Setup is repaired at the slow corner and hold at the fast one, in one session. Hold keeps 0.1 ns in hand,
# since a margin of 0.03 ns has been seen to leave nothing at sign-off on this kit.
set repair(corners) {slow fast}
set repair(setup_margin) 0.05
# Wires across the die get repeaters. Without them the repair put its buffer beside the far loads and left
# the driver on the whole wire: a decode gate and the APB slave's address copy drove 2.3 mm to the link
# strip, and broke the flop's capacitance limit or missed setup by 2.18 ns.
set repair(max_wire_length) [setting TOP_MAX_WIRE_LENGTH 1000]
set repair(weak_buffers) {sg13g2_buf_1 sg13g2_buf_2}
set repair(repeater) sg13g2_buf_4
set repair(hold_margin) 0.1

# Hold into the SRAMs came out 0.09 ns worse at sign-off than on the flow's wires, and into the registers
# behind the input ports 0.08 ns worse, so their clock pins carry more hold uncertainty while hold is
# repaired. At the ports 0.05 ns more took about 950 more delay cells, and 0.1 ns more took 4,200. Flat
# timing counts the ports' delays from the mean arrival over the tiles' registers too, which was earlier,
# and read -0.04 ns at the link inputs of release 1.4's filled layout with 0.1 ns, so the ports took
# 0.15 ns. On the memory test's layouts flat timing read +0.66 ns of hold and -0.087 ns of setup at the link
# inputs, where the 0.15 ns had put a delay cell of 0.66 ns, so the ports take 0.05 ns (record "Release
# 1.5").
set repair(sram_hold_uncertainty) 0.15
set repair(port_hold_uncertainty) 0.05

# Antennas
# The margin leaves room for the wires that detailed routing adds.
set antenna(diode) sg13g2_antennanp
set antenna(ratio_margin) 30
# Largest gap between a port gate and its diode, outline to outline, from global route on
set antenna(port_diode_distance) 1.0

# Detailed route
set route(threads) 8
set route(layers) {Metal2 Metal5}

# ECO on the routed top
# One round of slew, setup and hold repair on the sign-off's view of the wires: the extraction times 1.12 at the slow
# corner and 0.88 at the fast one. Detailed routing roughens the slews that global route left just inside their
# limits, so slew and load keep a tenth in hand.
set eco(rc_slow) 1.12
set eco(rc_fast) 0.88
# Setup is repaired here with a margin, because the fill that follows this stage cost the worst path
# 0.06 to 0.09 ns on extracted wires (0.04 to 0.10 ns with the memory test). With the memory test the ECO
# ended near 0 ns at a margin of 0.15 ns, and the kept layout was repaired with 0.3 ns.
set eco(setup_margin) 0.3
set eco(slew_margin) 10
set eco(cap_margin) 10
# The Liberty's slew limit is about 2.5 ns, and a read data register's output into the memory test's compare,
# 700 um away, kept a 2.1 ns slew that cost 1.9 ns in one gate and missed setup after fill. The ECO's repair
# holds every net to 2.0 ns (1.5 ns added so many buffers that other paths got slower); the sign-off keeps the
# Liberty's limit.
set eco(max_slew) 2.0
# A wire of 0.21 pF from an inv_8 into an SRAM data pin kept a 0.67 ns slew against the pin's 0.595 ns, and
# cutting every wire over 400 um took 2,518 buffers and broke global routing, so only an SRAM input over
# its limit gets a buffer half way along its wire.
set eco(sram_buffer) sg13g2_buf_8
set eco(clock_pin_buffer) sg13g2_buf_8
set eco(max_clock_pin_slew) 0.2
set eco(hold_margin) 0.03
# With 0.15 ns at the ports flat timing still read -0.000 ns at one link's inputs, and 0.2 ns in every stage
# took so many delay cells that the ECO's routing broke the link strip (setup -1.94 ns), so release 1.4's ECO
# repaired the ports with 0.2 ns. On the memory test's layouts flat timing read +0.66 ns of hold at the
# ports and -0.087 ns of setup at three link inputs that carried delay cells, so the ECO uses 0.1 ns.
set eco(port_hold_uncertainty) 0.1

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
