======================================================
Top: global route of the SRAM pairs at trial placement
======================================================

The SRAM column was globally routed with its real channel logic before the
outline is frozen. The run routed the whole placed top (the top netlist from
synthesis, the floorplanned tile abstract, scan stitched, placement repair
done), so every pair channel carried its link input, holding and read data
registers and the through traffic of its neighbours. Congestion was read from
the router's report and summed per pair over three areas: the 70 um pair
channel, the SRAMs themselves, and the stretch of spine beside the pair.

Spine of 50 um
==============

The pair channels held, but the spine between the SRAM column and the tiles
overflowed from pair 1 southwards: 1% of the die asked for more than
detailed routing can fill, up to 201% near (648.0, 720.0) um, with 4,799
tracks over 115% and 2,079 gcell edges short of free tracks.

The crowded nets were the read data on their way from the registers under the
DOUT pins to the tiles' sample pins, the link status going to the read
controller, and the scan enable tree, all of which turn north or south in the
spine. Over the SRAMs only Metal3 and Metal5 are free, so there is no other way
for vertical wires. Slack on the global routes fell to -0.48 ns (TNS -9.48 ns).

Fix
===

The spine was widened. The outline is set by the area rule, so a wider spine
moves the tiles east and narrows the east strip (from about 500 to 455 um)
without changing the die. At 80 um the overflow moved within the adjusted
capacity, at 100 um it nearly disappeared, and 100 um was kept.

====  =================  ==================  ============  =============
pair  channel, spine 50  channel, spine 100  spine, 50 um  spine, 100 um
====  =================  ==================  ============  =============
0     2 / 2              0 / 0               22 / 22       0 / 0
1     14 / 17            0 / 0               156 / 322     2 / 2
2     10 / 20            0 / 0               343 / 2,096   4 / 4
3     21 / 34            0 / 0               364 / 3,192   5 / 9
4     100 / 135          0 / 0               392 / 3,647   1 / 1
5     17 / 31            0 / 0               332 / 2,876   0 / 0
====  =================  ==================  ============  =============

Each entry is congested gcells / tracks over capacity.

The tracks are those over the adjusted capacity (Metal2 0.65, Metal3 0.5,
Metal4 and Metal5 0.15). With the 100 um spine the whole top had 151 gcell
edges over the adjusted capacity by 165 tracks, all with free tracks, and
no gcell over its raw capacity. Slack on the global routes is +0.23 ns.
The 80 um spine left 1,672 edges over the adjusted capacity by 3,441 tracks.
The later netlist, routed the same way, gave 398 edges over the adjusted
capacity by 444 tracks, again none over the raw capacity.

Not checked
===========

Detailed routing of the channels was not run, so pin access on the SRAMs'
Metal2 pins is untested. There is no clock tree and no hold buffering yet;
about 130 hold cells are expected in the channels. The tile abstract puts
each lane's sample pins in its own slot on the west edge, so link 3t+2 (and
link 3t for tiles 1 and 3) still climbs up to 400 um of spine; a tile pin
order that follows the pair channels would relieve it further.
