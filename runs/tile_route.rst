Tile clock tree and route
=========================

The tile now goes from the synthesized netlist to a routed, filled layout
with ``make tile-final``: the stages of the placement record, then the clock
tree with setup and hold repair, global route with antenna repair, detailed
route on eight threads, fill, the final DEF and GDS, the LEF abstract and one
Liberty view a corner. The netlist had 20,521 cells and 4,468 registers. The
whole chain takes about a minute, of which the clock tree stage with its
repair is 20 s and detailed routing 3 s.

Outline
-------

The first outline allowed 18% for the tree and repair at 70%, and the
trial tree on it ended at 64%. The tree adds about 4% (964 buffers), repair
sized about as many cells down as up, and the diodes add little, so the
allowance is now 9% at 71%. The height stays at 128 rows beside the SRAM
column, and the width follows.

============================================  =================  =================
item                                          first outline      present
============================================  =================  =================
synthesis area plus scan swap                 441,224 um2        441,224 um2
allowance for tree, repair and diodes         18%                9%
utilization the outline is sized for          70%                71%
core, 128 rows of                             3,203 sites        2,917 sites
core                                          1,537.4 x 483.8    1,400.2 x 483.8
die                                           1,546.1 x 491.4    1,408.8 x 491.4
placement density                             0.65               0.70
============================================  =================  =================

The cells fill 63.5% of the new core at global placement, so the old
density of 0.65 left the placer almost no room. Over three placement seeds,
0.70 gave no overflow at global route and 0.75 overflowed one seed by three
tracks, so 0.70 was kept.

Clock tree
----------

The tree starts at ``clk_tp`` in the middle of the west edge, with leaf
clusters of eight sinks (the kit's fanout limit), buffers at most 500 um
apart and skew bounded at 0.15 ns. The buffer distance was chosen on the
placed tile:

=================  ======  ===============  ======  ==============
buffer distance    levels  latency, ns      skew    buffers
=================  ======  ===============  ======  ==============
160 um             19      1.83 to 1.95     124 ps  1,200
250 um             12      2.08 to 2.18     102 ps  1,014
300 um             12      2.01 to 2.12     115 ps  950
400 um             9       1.60 to 1.72     110 ps  943
500 um             10      1.58 to 1.68     94 ps   964
=================  ======  ===============  ======  ==============

The largest slew at a register clock pin was 107 ps at the slow corner on
placement estimates, and 115 ps on the extracted layout (at a lane clock
gate). After the tree the constraints are read again, so that the port
delays count from the mean register arrival, and setup and hold are repaired
in both modes at the slow and fast corners.

Results
-------

Default placement seed. WNS and hold are the flow's own figures over both
modes and corners, on estimated wires up to global route and on extracted
wires (nominal rules) at the end.

==========================  ============  ============  ============  ============
figure                      placed        clock tree    global route  routed
==========================  ============  ============  ============  ============
cell area                   461,280 um2   479,791 um2   480,602 um2   480,602 um2
utilization                 68.1%         70.8%         70.9%         70.9%
setup WNS, TNS              +0.66, 0      +0.38, 0      +0.45, 0      +0.51, 0
hold WNS, TNS               ideal clock   +0.04, 0      +0.04, 0      +0.04, 0
overflow                                                0
router violations                                                     0
antenna violations                                      0             0
==========================  ============  ============  ============  ============

Right after the tree, setup read -1.44 ns, and 78 ends were under the
0.2 ns margin. Repair resized 3,068
cells (1,820 up, 1,248 down) and added 12 hold buffers. Global route has
149 diodes at the input ports. The top routes against an abstract without
antenna areas, so these protect the port buffers from the top's wires.
Antenna repair found nothing to add. The tightest global-route area is
113% of what detailed routing can fill, with 4.7% of the die above 100%.
In this placement it lies over the window-steering logic of the lanes, in
front of ``l6_prompt`` and ``l6_deep``, not over the read-back mux, and
nothing overflows. Seeds 2 and 3 also routed with no
overflow and no router violations, at 70.3% and 70.9%.

Sign-off timing
---------------

``signoff run signoff/tpg_tile.toml --only slack,electrical,clocks`` on the
routed DEF took 2 minutes. The first run used a setup margin of 0 after the
tree and only the functional constraints in the flow::

  PASS  slack        42 of 42 items passed
  figures: setup_slack_ns=0.03307 hold_slack_ns=0.005189

The worst setup path ran from ``cfg_addr[2]`` through the word-select decode
into the enable of a configuration word gate in lane 5. A ``nand2_2`` there
drives 180 fF with a 0.88 ns slew, and sign-off's slow extraction read
0.2 ns less slack than the flow's estimate. The worst hold path was
``scan_in[2]`` to its first scan flop in shift mode. The functional
constraints have no hold check on the chain inputs, so the flow never saw
it. The fix was a 0.2 ns setup margin for repair after the tree, and shift
mode timed beside the functional one in every stage from the tree on. The
second run::

  PASS  electrical   19 of 19 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       10 of 10 items passed
  figures: period_ns=6.666 setup_slack_ns=0.40316 hold_slack_ns=0.051381

==================================  ===========  ===========
figure                              first run    second run
==================================  ===========  ===========
setup, func, slow                   +0.033 ns    +0.403 ns
hold, func, fast                    +0.049 ns    +0.051 ns
hold, shift, fast                   +0.005 ns    +0.051 ns
clock latency, slow                 1.63 ns      1.63 ns
clock skew                          125 ps       119 ps
port skew                           63 ps        62 ps
clock-pin slew, typical             68 ps        69 ps
cell area                           479,337 um2  480,602 um2
==================================  ===========  ===========

``--only placement,routing,antenna`` on the same DEF passed as well, with
0 router violations, 195,300 vias and a utilization of 70.94%.

Views and GDS
-------------

The LEF abstract blocks Metal1 to Metal4 over the die, and leaves Metal5
open between the grid's straps, which are the supply pins. Each Liberty view
is written in its own session with one corner and the functional
constraints without the port drivers, on the extracted wires. The GDS is
streamed by KLayout from the final DEF with the kit's cell layouts. The DEF
reader already puts every port shape on its drawing layer (Metal3 30/0)
beside the pin purpose (30/2), so the copy step in the stream script found
nothing to add.

Not checked
-----------

DRC and LVS of the GDS, the stricter antenna deck, static IR drop and power
on the routed layout, and equivalence of the routed netlist were not run.
Extraction in the flow uses the nominal rules only, and the slow-corner
clock slew is the flow's figure, since sign-off reports it at typical.
