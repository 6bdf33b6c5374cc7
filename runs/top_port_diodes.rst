Top: port diodes beside their gates
===================================

Every gate on a net from an input port of ``tpg_top`` gets an antenna
diode at global route, because the chip's own wiring adds metal to those
nets. ``make strict-antenna`` holds such gates to a ratio of 150, and
release 1.2 failed it at one gate: ``input6920`` on ``link_data[124]`` read
167.3 from Metal3 up.

Cause
-----

The global-route stage dropped each port diode on its gate's origin and
left the legalizer to find it a place. The port buffers stand at the east
edge of the link strip and in the mouths of the SRAM pair channels (x = 100
to 140 um after placement), among the links' input registers and their
hold cells, so many diodes went several rows away. On release 1.2's
global-route database, 124 of the 492 port gates had no diode within 4 um
(cell origins), the farthest 51 um. The strict deck counts a diode only
once the metal of each step reaches it, so a far diode protects the gate
from the higher metals alone. A second effect showed up once the diodes
stood beside their gates: the layout tool's repair and legalization move
kept input buffers towards their ports. In the first trial of this fix,
``repair_design`` at global route moved one gate 11.5 um off its diode, and
the stage's own check read 21.1 um at its end (``input7099``) and failed.

Fix
---

``flow/top/port_loads.tcl`` pads every port gate by a diode's width (three
sites) before each legalization: in placement once the input buffers exist,
after the clock tree (the clock ports' gates join then), in the shift-mode
hold stage and at global route. The sites are on the gate's right, or on
its left where its row ends within a diode's width (one clock root buffer).
At global route the tile diodes are legalized first, around those sites.
Then each port diode goes into its gate's free sites, in the gate's row and
orientation, with no legalization, and the padding is dropped. The gates
and their diodes are locked from there to the end of the global-route and
ECO stages. ``check_port_diodes`` fails the stage if any gate stands more
than ``antenna(port_diode_distance)`` (1.0 um, outline to outline) from a
diode on its net, and prints the largest distance. It runs after insertion,
at the end of global route and at the end of the ECO::

    Port loads padded: 491 on the right, 1 on the left, 3 sites
    Diodes at the input ports: 492
    Port diodes: 492 gates, largest distance to a diode 0.00 um (input6839)

The padding takes about 2,700 um2, four fifths of it beside the link inputs.
The link strip itself is almost empty (cells on 1.1% of its area on release
1.2's placement), and the crowding is in the channel mouths east of it.
There the congestion report's edges over capacity fell rather than rose
(x under 200 um, first global route: 440 edges and 1,169 tracks on release
1.2, 356 and 825 now), so the strip's width and its held cells were left as
they are.

Results
-------

Release 1.2 figures are from the release record "Release 1.2" and from its
layout logs. The new figures are from one build of commit 36d4c96 in this
worktree (``make top-groute`` from the floorplan, 61 s, then ``make
top-final THREADS=4``, 5 min 39 s), then ``make strict-antenna`` (17 min
32 s, one core), ``make flat-timing THREADS=4`` (22 s) and ``signoff run
signoff/tpg_top.toml --only slack,electrical -j 4`` (99 s). Since the strict
check lists only ratios over 150, the port nets were surveyed with
``ANTENNA_SURVEY=100`` (18 min) and ``ANTENNA_SURVEY=50`` (21 min), and the
survey markers read against a port-net limit of the survey's own value
(``scripts/antenna_markers.py --port-limit``): none over 100, and one marker
over 50, inside the delay cell that ``link_data[245]`` drives. Slacks are in
ns, setup at the slow corner and hold at the fast one.

=============================================  ======================  =======================
figure                                         release 1.2             port diodes
=============================================  ======================  =======================
strict antenna, port nets (limit 150)          FAIL, 167.3 at          PASS, no port-net
                                               ``input6920``           marker over 150
worst port-net ratio (surveys at 100, 50)      167.3                   59.4, ``input7054`` on
                                                                       ``link_data[245]``
strict antenna, worst ratio on the die         199.5                   199.9 (Metal4, at
                                                                       855, 1781 um)
port gates with their diode abutting           \-                      492 of 492
global route, edges / tracks over capacity     2,072 / 3,616           1,808 / 2,698
after repair at global route                   3,187 / 6,426           2,724 / 4,380
tightest gcells at global route                115%                    114%
end of global route, setup / hold (flow)       +0.06 / +0.08           +0.18 / +0.08
after fill, setup / hold (flow)                +0.08 / +0.10           +0.14 / +0.09
flat timing, func setup / hold                 +0.081 / +0.093         +0.124 / +0.090
clock spread, slow / fast                      0.186 / 0.146           0.189 / 0.107
sign-off slack, setup / hold                   +0.272 / +0.147         +0.275 / +0.117
sign-off electrical                            pass                    pass, 19 of 19
router violations, route and ECO               0                       0
=============================================  ======================  =======================

The strict check passes and no setup path is negative anywhere. Sign-off
hold is 0.03 ns lower. Its worst path is a scan path inside link 6
(``input_data[6]`` into ``read_word[2]``, +0.117 ns), where the two clock
gates' branches differ by 0.19 ns, and it touches no port gate.

Not checked
-----------

* The full sign-off (DRC, LVS, antenna, the other items) and CI were not
  run on this layout, nor the hand-off views of the top, which were not
  built again.
* The die's worst ratio, 199.9, is under the kit's 200 and the 220 that the
  check allows off the port nets, on a net that reaches no port.
* A single build was judged. Placement is repeatable here (two runs gave
  the same DEF), but no other seed or setting was tried, so part of the
  gain in overflow and setup may be the changed placement rather than the
  padding.
