=============
Design review
=============

The plan was reviewed before any design work from the requirements and
the plan alone, by working concrete cases through it (R rows). A second set
of cases came from reading the plan against the requirements (C rows).
After the trial layout changed the floorplan and the specification settled
the alignment and reset rules, the changed documents were reviewed again in
the same way, from the documents alone (A and D rows). When the read
controller gained the wait rule after a loss, the changed specification and
RTL were reviewed by working the alignment cases through both by hand, and
the cycle counts were confirmed in short simulations of the alignment block
alone (E rows). For release 1.1 the two surviving mutants, the missing metal
fill and the antenna margin of the port nets were taken up (F rows). For
release 1.2 the lane's clock gating changed to save power at idle, and the
changed specification and plan were reviewed before the RTL, from the
requirements and those documents alone, by working the cases of the lane
pipeline cycle by cycle (G rows). Two other changes were reviewed the same
way and built, but are not in the RTL (record "Power recovery"): the gain
registered in L2 (H rows), and the same gating with the stage gates left on
the tile's tree (J rows). For release 1.4 the plan moved the hit decision
to the links' arrival, to cut idle power measured on simulated activity
(P rows, from the plan's own review), and the changed specification and
plan were reviewed again before the RTL, from the requirements and those
documents alone, by working the write, reset, loss and scan cases cycle by
cycle (K rows). That pass worked, without a finding, lowering and raising
at leads of 0, 6, 254, 255 and 256, a gain-only write, a resync and
``rst_tp_n`` around a write, lost, disabled and unstarted links, the
holding register, the common start, thresholds 0, 254 and 255 and codes 0
and 255, the latency and the half gating. Rows K13 to K15 were found
after that review, by the directed bench, the layout and the sign-off's
mutants. For release 1.5 the plan gained a memory BIST and the capture
mode; its own review gave rows B1 to B4, and the changed specification,
interface and plan were reviewed before the RTL, from the requirements and
those documents alone, by working the cases of a run, its start and its
refusals, the resets and scan cycle by cycle (M rows). For release 1.6
the plan gained spare cells and a metal-only ECO stage; its own review gave
rows S1 to S5, and the plan's section was reviewed before any layout, from
the requirements and the physical plan alone, by working six fixes through
the group mix and where the groups stand (T rows). The table keeps
every finding, what was done about it, and the test or run that covers
it.
Bench runs are named by their plusargs (the design description lists them); records
under ``runs/`` by their title.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Data registers gated by the previous stage's hit never clock L7 at
       depth 0 of an empty frame, so F+1 (one depth-1 hit of 120) reported
       420 after F (depth-0 hit of 300). A hit bit held by its own gate
       sticks at 1.
     - high
     - Ungated valid, depth and hit tags; ungated frame-hit flag per lane
       that restarts at depth 0; accumulators load on the first hit; sums
       read zero while the flag is clear.
     - bench ``test=directed`` (hit frame then empty frame, non-hit depth 0
       then hit depth 1, depth-0 hit steered late, idle after hits)
   * - R2
     - A reset of one domain alone put the toggle handshake out of step, so
       a write was replayed or lost.
     - high
     - Four-phase handshake. The pclk side acts on a synchronized copy of
       the clk_tp reset and answers PSLVERR while it lasts. After presetn
       it waits for the acknowledge to fall before a new request.
     - bench ``test=resets`` (each reset alone and both, in each pclk
       cycle of a transfer, access in the first cycle after each reset)
   * - R3
     - After the latest link stopped 30 frames behind, reads went on at
       the write rate and never caught up (latency 197 cycles).
     - high
     - The read controller finishes the frame in progress, drops the frames
       that all remaining links have completed, counts them in
       ``DROPPED`` and restarts at the latest remaining link's frame.
     - bench ``test=links`` (latest link lost 30 frames behind)
   * - R4
     - Marker counting since reset did not align links, and one spurious
       or missing marker shifted a link for good.
     - high
     - Common start after a quiet gap of 8 cycles, streams invalid until
       every enabled link started, marker checked on every fourth word,
       a bad marker marks the link lost.
     - bench ``test=links`` (reset in mid-traffic with skew, spurious
       marker, missing marker)
   * - R5
     - Reading one cycle after the latest write absorbed only 254 cycles of
       skew, and at 255 a write and a read met on one address.
     - medium
     - Two-word holding register per link, address ``{depth, frame}``,
       loss only above 256 cycles.
     - bench ``test=skew`` (0, 254, 255, 256 exact, 257 lost)
   * - R6
     - Outlines sized from synthesis area at 70% would end at 88 to 92%
       after scan, tree and repair.
     - high
     - Outline from the final-area rule, utilizations as floors.
     - trial synthesis record and placed utilization in ``runs/``
   * - R7
     - A 46 um pair channel was about 75% full of tracks before local
       wiring.
     - high
     - Pair channels of about 70 um; one pair globally routed with its real
       logic at trial placement. The outline later moved to 55 um channels
       (row A1), which route with no gcell over raw capacity.
     - records "SRAM pair global route" and "Top: outline with 55 um SRAM
       pair channels"
   * - R8
     - The idle budget left out registers that run every frame and the
       clock pins of config gates, giving 22 to 36% idle.
     - high
     - Two-level config gating, capture and compression only for towers
       with hits, constant selects from a depth register that moves only on
       hits, idle share estimated from the synthesized netlist.
     - trial synthesis record; power on three workloads (open until the
       routed netlist exists)
   * - R9
     - Only 83.7% of flops were behind gates on the plan's numbers.
     - medium
     - Front-end registers gated by valid, finishing by the hit flags.
     - gated-flop share from the synthesized netlist in ``runs/``
   * - R10
     - The slew index ran off the table for large charges, and a clamped
       hit had no leading one.
     - medium
     - ``i = p - 5``, zero charge or ``i < 0`` gives ``T[0]``, ``i >= 7``
       gives ``T[7]``, no interpolation at either end.
     - bench ``test=directed`` (charge 0, every leading-one position,
       largest gain, TDC codes 62 and 63)
   * - R11
     - The ``cells`` value in the limits is twice the planned count.
     - low
     - No change: the ceiling is deliberate. The planned counts stand in
       the specification and the cell report holds the design to them.
     - cell report of every synthesis
   * - C1
     - A link that drops valid for one whole frame keeps its marker rhythm,
       so its later frames were read with the wrong frame of the others.
     - high
     - A started link must be valid in every cycle; any gap marks it lost.
     - bench ``test=links`` (valid gap of four cycles)
   * - C2
     - The other domain's reset, asserted asynchronously, could change
       PREADY and PSLVERR between pclk edges, or clear the address while
       clk_tp samples it.
     - high
     - No reset crosses asynchronously. The pclk side sees the clk_tp reset
       only through a synchronizer, presetn never reaches clk_tp logic, and
       the held address and data are not reset by presetn.
     - bench ``test=resets``; crossing check of the sign-off
   * - C3
     - After a drop the streams skipped frames without a frame number, so
       a receiver labelled every later frame wrongly.
     - medium
     - Stream words carry the low 8 bits of the frame number and a gap
       bit on the first frame after a drop.
     - bench ``test=links`` (frame numbers across a drop)
   * - C4
     - A link that led by 256 cycles holds two words for good; if the late
       link is then lost, the new latest link's word 3 leaves in cycle 25.
     - medium
     - Fixed. A port-B drain of the held words was built first and dropped,
       because its port-B wires crowded the pair channels at the 1.5:1
       outline. After a loss the read controller now waits while the latest
       remaining link is part way into a frame and drops it, so reading
       resumes in step (specification, Loss of the latest link; physical
       plan, Latency after a loss). Word 3 leaves in cycle 23 at a lead of
       256 and 22 at 255.
     - bench ``test=lead`` (leads of 256 and 255, late link lost by a
       valid gap, every later frame checked against 24 cycles)
   * - A1
     - The trial layout changed the floorplan: spine 100 um (50 overflowed
       by 2,079 gcell edges), pair channels 55 um, tiles 1,408.8 x 491.4 um
       with 11.34 um channels, aspect 1.39.
     - medium
     - Superseded: the outline was reshaped to 1.5:1 within the frozen area
       (tiles 1,465.92 x 472.5 um, pair channels 45.4 um, a 110 um link
       strip), which holds both utilization floors (record "Top: outline
       at 1.5:1").
     - records "Top: outline with 55 um SRAM pair channels" and "Top: clock
       tree, repair, routing and GDS merge"
   * - D1
     - A link lost in mid-frame has some depths read before the loss, so
       the frame of the loss could not read as zero as written.
     - medium
     - Already so in the design: finishing zeroes the sums of a tower whose
       link is lost at depth 3. The specification now says so.
     - bench ``test=loss`` (gap in mid-frame)
   * - D2
     - After a lag loss before the start, the leading link needs the slots
       of dropped frames; "written only after it has been read" forbade it.
     - medium
     - Already so in the design: a dropped slot may be written in the cycle
       it is dropped. Specification corrected.
     - bench ``test=skew`` (257 cycles)
   * - D3
     - With no enabled link left, "every enabled link started" is vacuously
       true and the drop rule has no latest link.
     - medium
     - The read controller stops, ``RUNNING`` is 0, streams stay invalid.
       Specification now states it.
     - bench ``test=loss`` (last enabled link lost; resync with no link
       enabled)
   * - D4
     - ``rst_tp_n`` cleared the held read data while pclk could still be
       sampling it, so a read could end without error and return 0.
     - medium
     - The held read data register has no reset.
     - bench ``test=resets`` (``rst_tp_n`` in each pclk cycle of a read)
   * - D5
     - The latency exception of C4 was stated for leads of 255 and 256, but
       255 gives cycle 24, within the bound.
     - low
     - Specification narrowed to the 256 case, and then superseded by the
       fix of C4: 255 now gives 22 cycles.
     - bench ``test=lead`` (255 gives 22 cycles)
   * - D6
     - A resync during traffic cuts the frame on the ports short, against
       "four consecutive valid words".
     - low
     - Documented: the frame on the ports at a resync may be cut short.
     - \-
   * - D7
     - One ``CONTROL`` write with a new enable and ``RESYNC`` had no stated
       outcome.
     - low
     - The resync uses the value written with it (as built).
     - bench ``test=registers`` (enable and resync in one write)
   * - D8
     - Tile growth was 9% against the plan's 15 to 20% rule; the gain
       example was off by one; the SRAM's fast view is at -55 C; the reset
       crossing and its reset value were not stated.
     - low
     - Plan and specification corrected; no design change.
     - \-
   * - E1
     - After a lag loss at the start, the new latest link can be one or two
       words into frame 0 (it started 255 or 254 cycles after the earliest
       link). The controller then waits two or one cycles, and in each of
       them every link whose 256 slots are all unread puts its word into the
       holding register. A lead of 255 then holds two words and 254 holds
       one, against "up to 254 needs no holding, 255 holds one" and "holds
       words only when it led by 255 or 256". Never more than two words are
       held, so the worst latency stays at 23 cycles.
     - medium
     - Specification now names the case in Skew and the holding register
       and in Latency, with the limit of two words. No RTL change.
     - bench ``test=skew`` (257 cycles with the new latest link started
       254 and 255 cycles after the earliest: frame 0 dropped after one or
       two waits, frame 1 first out; then that link lost: 22 and 23 cycles
       with the other links started with the earliest, 21 and 22 with
       some of them one cycle later; drops and holding also predicted at
       the random 257 case)
   * - E2
     - The bench still predicts drops by the old rule, without waits. On
       the current RTL, ``test=loss`` ends in BENCH FAIL with 10 errors,
       one frame too many dropped at leads of 1, 2, 4, 5 and 7 cycles.
       ``test=lead`` passes only because its range of 84 to 85 drops takes
       the 85 of the new rule.
     - medium
     - Fixed in the bench: the drop count takes the three choices of Loss
       of the latest link, and the expected first frame and its word-0
       cycle include the waits. ``test=loss`` passes.
     - bench ``test=loss`` (latest remaining link 0 to 7 cycles ahead),
       bench ``test=lead``
   * - E3
     - The integration notes (Latency table and open items) and rows C4 and
       D5 still give 25 cycles for a link that led by 256 and 24 for 255.
       With the wait rule, bench ``test=lead`` gives 23 and 22.
     - medium
     - Row C4 points at the wait rule as its fix, D5 gives 22 cycles, and
       the integration notes follow.
     - bench ``test=lead`` (256 and 255 cycles)
   * - E4
     - When the last enabled link is lost inside a frame, the controller
       stops at once. The frame in progress is neither finished nor sent,
       and it is not counted in ``DROPPED``, although the text says that
       the frame in progress is finished and that a lost link reads as zero
       in the frame of its loss. Frames read completely before the loss are
       still sent.
     - low
     - Specification now states that the frame in progress is neither
       finished nor sent when the last enabled link is lost.
     - bench ``test=loss`` (last enabled link lost at depth 2: the frame
       in progress is not sent, the frame before it is)
   * - E5
     - Cycle 0 is the latest link's marker, but the frame in progress at a
       loss has no single latest link. Timed from the new latest link's
       marker, its word 3 leaves in cycle 21 plus that link's lead, up to
       cycle 277. Timed from the lost link's marker, it leaves in cycle 21.
     - low
     - Latency now times the frame in progress at a loss from the marker of
       the link that was the latest when the frame started.
     - bench ``test=loss``, ``test=lead`` and ``test=skew`` (at every
       predicted loss, the frame in progress timed from the marker of the
       link that was the latest when it started, here the lost link)
   * - E6
     - The latest remaining link is lost during a wait. The text says that
       this link finishes the frame, which it no longer does. The design
       makes the choice again in every cycle of a wait, so the next latest
       link (at least three words in by then) has the frame dropped at
       once.
     - low
     - Loss of the latest link now states that the choice is made again in
       every cycle of a wait, with the outcome.
     - bench ``test=loss`` (latest remaining link lost in the second of
       two wait cycles, the next latest link one cycle ahead of it: one
       wait, then the drop)
   * - E7
     - A resync while frames are being dropped clears ``DROPPED`` and the
       pending ``gap``, so the first frame after the restart is frame 0
       without ``gap``. The interface description states the clearing of
       ``DROPPED``, but the specification does not say what happens to a
       pending gap.
     - low
     - Common start now states that a resync clears ``DROPPED`` and a
       pending gap.
     - bench ``test=loss`` (resync while frames are dropped)
   * - E8
     - The wait rule ("it wrote depth 0 in an earlier cycle") also covered
       a latest link that writes depth 3 in this cycle, which the drop rule
       drops, and no order between the two rules was given.
     - low
     - Specification wording corrected: the link waits while it writes
       depth 1 or 2.
     - bench ``test=loss`` (latest remaining link 3 cycles ahead: one drop,
       no wait)
   * - E9
     - The example "has written depths 0 and 1 of frame 40 when frame 39
       has been read ... waits two cycles" gives two waits only if the
       write in the deciding cycle counts. By the rules' own wording, a
       link that wrote both depths in earlier cycles gives one wait.
     - low
     - Specification wording corrected: the example names the cycle in
       which the link writes depth 1.
     - bench ``test=loss`` (latest remaining link 1 and 2 cycles ahead:
       two waits and one wait)
   * - E10
     - "Never more than one word ahead of the read position" left the read
       position undefined. Under the wait rule, one word ahead reads as a
       wait.
     - low
     - Specification wording corrected: without a loss, the latest link
       writes depth 0 of every frame in the cycle in which the controller
       starts it.
     - bench ``test=skew`` (0 to 256 cycles, no wait and no drop)
   * - E11
     - The Latency table of the specification did not parse, because one
       cycle entry stood in the column margin, and the title overline was
       one character short.
     - low
     - Specification corrected.
     - \-
   * - E12
     - Found while the bench cases were written. The specification does not
       state in which cycle the first choice after a lag loss at the start
       is made. The bench takes the cycle in which the earliest link's word
       256 would be written, the only one consistent with Skew and the
       holding register; for a new latest link 254 or 255 cycles behind, a
       cycle later gives the same outcome, for other positions it does not.
     - low
     - Specification wording added (Loss of the latest link): after a lag
       loss at the start the first choice is made in the cycle after the
       earliest link's word 256 is on the west ports, the cycle that the
       bench takes. The bench still predicts the cases of E1 only; the
       random 257-cycle case keeps the bound of 23 cycles without an exact
       prediction.
     - bench ``test=skew`` (254 and 255 cycles, lag loss at the start)
   * - E13
     - Found while the bench cases were written. For a latest link that
       stops at depth 0, the specification does not say in which cycle the
       loss reaches the read controller at the frame boundary, so the exact
       number of drops is not fixed by the text.
     - low
     - Specification wording added: a link is marked lost two cycles after
       the breaking word is on the west ports (Rules for a started link),
       takes no part in the choice from the cycle after it, and the choice
       for a frame is made in the cycle in which depth 3 of the frame before
       is in the read address register (Loss of the latest link). The bench
       still checks only the lower bounds of the drops for such stops, and
       the latency bound of every later frame.
     - bench ``test=loss`` (random stops of the latest link)
   * - E14
     - The first wording of E6 ("the next link is at least three words into
       the frame, so the frame is dropped at once") does not hold when the
       next link started in the same cycle as the waiting one, or when the
       waiting link is lost in its first wait cycle with the next link one
       cycle ahead: those give another wait.
     - low
     - Specification corrected: the next link decides by the same three
       rules. Only the case that drops at once is run.
     - bench ``test=loss`` (latest remaining link lost in its second wait
       cycle); the two cases that wait again are not run
   * - F1
     - A mutant survived every draw: a window write (``cfg_addr[7]`` = 1)
       whose ignored lane field is 2 also writes lane 2's constants. The top
       never sends such an address, the interface did not say what a window
       access does with its lane field, and the tile had no bench of its own.
     - medium
     - The interface now specifies the tile's ports in full (every field
       value of a configuration access, strobes together, read timing,
       reset, sums against the reference model), and the tile has its own
       testbench, written from that text, which the tile's sign-off runs.
       The mutant is caught (sign-off mutants, tile: 30 of 30 and 20 of 20).
     - tile bench ``test=decode``, ``test=reset`` and six more runs
       (every address with both selects, all constants read back)
   * - F2
     - A mutant survived every draw: a tile read strobe also sent on tile
       writes. At the APB port it only adds a wait state to tile writes,
       and the interface allowed four to about fifteen.
     - medium
     - The interface now gives the wait states of each kind of access as
       exact figures (4, and 5 for tile reads), with the rule for short idle
       gaps and around both resets, and the bench checks every access
       against its kind's figure. The mutant is caught (sign-off mutants,
       top: 30 of 30 and 20 of 20). For an access after ``presetn`` rises
       while ``rst_tp_n`` is still low the text now gives the figure and the
       window in which it is served (row M7); the bench counts those two
       accesses without a check, and no access of its runs falls on the
       phase-dependent fourth edge after ``rst_tp_n`` rises.
     - bench ``test=registers`` (every kind after two idle cycles, one and
       none) and every access of the other runs
   * - F3
     - The layouts carried no metal fill, and the kit's density rules were
       not run. A routed tile has 11% of Metal2, 24% of Metal3 and no top
       metal against the kit's global minimum of 35% (25% on the top
       metals), and the sign-off judges each level's GDS on its own.
     - high
     - Fill at both levels as a flow stage, in the database (physical plan,
       Metal fill and density). The tile keeps Metal3 bands for fill, fills
       Metal5 in bands that its abstract blocks, and leaves lanes in its
       top-metal fill where the top's straps cross, at a strap pitch that
       repeats on every tile. Fill cost timing, recovered by a tile ECO
       stage and a setup margin in the top's ECO.
     - sign-off ``drc`` with the density rules at both levels; record
       "Release 1.1"
   * - F4
     - The worst antenna ratio on the die, 199.9 against 200, sat on the
       link input nets, which the chip's routing lengthens.
     - medium
     - A diode beside every gate of a net that reaches an input port; the
       stricter antenna check holds such nets to 150 and its verdict was
       seen failing on the release 1.0 layout. Both LEF views are checked
       for the antenna figures of every pin. On the first cut of release
       1.1 two link input gates still read 168.5 and 198.6: the ECO's hold
       repair had made them delay cells and legalized them 240 um from
       their diodes. Those gates are now held while the repairs after
       global route run, and no gate on a port net is over 150.
     - ``make strict-antenna``, ``make handoff-antenna``; record
       "Release 1.1"
   * - F5
     - Found in the release 1.1 sign-off run. With the filled tile and top,
       the top's latest registers (the link logic's ``read_word``) launch
       0.461 ns after the tile registers that capture their data, against
       the 0.3 ns that the clock spread check allows across the tiles'
       edges (release 1.0: 0.193 ns).
     - medium
     - The routed wires delay the top's clock branches more than their
       estimate at the tree stage, and the tiles' clock pins not. The top's
       ECO stage now buffers each tile's clock pin on the extracted wires
       until the tile's registers sit midway between the latest top register
       launching into it and the earliest capturing from it, with an
       allowance for the fill. Largest pair 0.243 ns (slow) and 0.227 ns
       (fast).
     - ``make clock-spread``; record "Release 1.1", second cut
   * - G1
     - The first plan put L0's gate and the first hit tag behind the new
       lane gate too. The enable from the sample pins (input delay 2.5 ns,
       3.97 ns left of the period) then reaches a gate two levels ahead of
       the registers, and the estimate left about 1 ns of margin instead of
       2.3 ns.
     - medium
     - L0's gate and t0 stay on the tile's clock with the hit from the pins
       as enable, one gate level as before. The lane gate's enable is any of
       t0 to t6, all registers, so it has nearly a full period.
     - tile sign-off timing at the slow corner; record "Release 1.2"
   * - G2
     - The plan named the entering hit only as the code above the depth's
       threshold. A valid-low cycle with a code above threshold would then
       open the gates, load L0, set t0 and reach the sums, while the
       interface ignores valid-low words.
     - medium
     - Specification now says a hit enters when ``in_valid`` is high and
       the code is above the threshold of ``in_depth``. The RTL had that
       term.
     - ``make tile-hits`` (valid-low words above threshold); fault
       ``lane_hit_without_valid`` must fail it
   * - G3
     - The plan left L0's enable open. Taking t0 for it would load L0 a
       cycle late, so L1 would take an older sample.
     - low
     - Specification and plan state that L0's gate takes the valid hit at
       the pins and the gate of Lk takes t(k-1).
     - ``make tile-hits`` (isolated hits in each depth slot); fault
       ``lane_first_tag_gated`` must fail it
   * - G4
     - "Load on the frame's first hit" can be read as "load while the flag is
       clear". A depth-0 hit after a frame with hits would then add to the
       old sums.
     - low
     - Specification states that L7 loads on a hit of a depth-0 word or on
       any hit while the flag is clear, and puts 0 into each sum that the
       hit does not feed. The RTL is unchanged there. Note also that the
       lane gate's enable holds every tag, so a set tag is always clocked
       out (the hazard of R1).
     - ``make tile-hits`` (depth-3 hit then depth-0 hit, hits 7 to 9 cycles
       apart); fault ``lane_gate_without_last_tag`` must fail it
   * - G5
     - Found when the top was built on the gated tiles. The stage registers
       sit two gates deep, and the tile's tree (buffers up to 500 um apart)
       grew from 1.58-1.67 to 1.95-2.05 ns of insertion delay. The top's
       tree, balanced to it, clocked every top register 0.5 ns later, and
       the top missed setup into the SRAMs and the reset recovery into the
       link strip (-0.3 to -1.4 ns after the ECO).
     - high
     - The tile's tree places its buffers up to 800 um apart, which brings
       the insertion delay back to 1.62-1.73 ns, and the top's flow is that
       of release 1.1. Giving the tiles their own clock branches from the
       port, and moving the reset release registers earlier, were tried
       first (record "Power recovery").
     - top sign-off, ``make flat-timing``, ``make clock-spread``; record
       "Release 1.2"
   * - H1
     - Gain registered in L2, not adopted. The text did not fix in which
       cycle the gain is read and a write forwarded. One reading (read in
       the sample's L1 cycle, forward in the next) misses a write in the L1
       cycle, the other a write in the L2 cycle; either turns the gain write
       offset of -2 into -1.
     - high
     - The variant's text was corrected: the register loads at the end of
       cycle m + 2 from the constants of that cycle, and a write of that
       word in cycle m + 2 is forwarded. Its RTL did this already.
     - tile bench ``live_writes`` runs and the locked top bench on the
       variant (record "Power recovery")
   * - H2
     - Gain registered in L2, not adopted. The text did not say which writes
       are forwarded. A write to another depth, to a window or to another
       tile would load a wrong gain.
     - medium
     - The variant's text names the write: ``cfg_write`` and ``cfg_select``
       high, ``cfg_addr[7]`` low, the lane, the depth held in L1 and word 1.
     - as H1
   * - J1
     - Stage gates on the tile's tree, not adopted. The plan said the hit
       at the pins is the enable of L0's gate and of t0, but t0 has no gate.
       Built as worded, t0 would stick at 1 after a hit.
     - low
     - Wording: the hit at the pins is the enable of L0's gate and the input
       of t0. The plan of the adopted gating says the same now.
     - ``make tile-hits`` (fault ``lane_first_tag_gated``)
   * - J2
     - Stage gates on the tile's tree, not adopted. The lane pipeline text
       did not say which registers the reset clears, so tags left without
       reset could carry a hit across ``rst_tp_n``.
     - low
     - None needed: the specification (Resets) returns every ``clk_tp``
       register to its reset value, and the RTL resets every tag.
     - ``make tile-hits`` (reset in flight)
   * - P1
     - Deciding hits after the read data register removes only the tile
       inputs, L0 and the hit tags (0.90 + 3.37 + 1.08 mW at idle in
       release 1.3), less the new compares, which switch with the raw word.
       Idle stays near 27.7 mW, 18.3% of 151.3 mW, against 24.2 mW for 16%.
     - critical
     - The hit is decided at arrival, before the input register and the
       SRAM (specification, Hit; plan, Zero suppression at arrival).
     - ``make power-estimate POWER_STAGE=groute`` and ``make
       power-corners`` (both ratios at three corners); record "Release 1.4"
   * - P2
     - At arrival a lowered threshold cannot reach words that already wait
       in a leading link's SRAM. Link 0 leads by 256 cycles, channel 0 goes
       from 40 to 10 while code-20 samples are in flight, and the lanes miss
       energy that the model counts for about 65 frames, past the third
       output frame after ``PREADY``. Holding ``PREADY`` instead would break
       the fixed wait states.
     - critical
     - New rule for a write that lowers a threshold: exact from the third
       output frame after ``PREADY`` or from the first frame whose words
       all arrived after ``PREADY``, whichever is later (specification,
       Writes while traffic runs). The top bench's write window follows it
       for such writes only.
     - bench ``test=lanes``; ``make suppress`` (leads of 0, 6, 254, 255
       and 256, lowered and raised); ``make window-fault``
   * - P3
     - Gating the read data register while it holds zeros needs a nonzero
       decode of the SRAM output, which has 0.54 ns of slack into that
       register behind a gate clocked about 0.7 ns ahead. The enable would
       miss by about 0.5 ns at the slow corner.
     - high
     - The read data register stays gated by valid alone.
     - top sign-off timing at the slow corner; record "Release 1.4"
   * - P4
     - The plan put the link input register seven cycles before L0. It is
       four edges before L0 at every depth, so the top's compare runs L + 4
       cycles before the lane's for a link leading by L cycles.
     - low
     - Corrected in the plan and in the interface description's offset
       table (the top's copy at the west ports, offset 0 against +1 at
       the tile pins four or more cycles later).
     - ``make suppress`` (write cases at every lead)
   * - K1
     - A later write to a channel does not end an earlier lowering write's
       span. Link 0 leads by 200, channel 0 holds code 30 at threshold 40,
       a write lowers it to 10 and a second one 24 cycles later raises it
       to 25 or rewrites the gain. Words zeroed against 40 reach the lane
       after the second write, so tower 0 lacks channel 0's energy for
       about 44 frames that the raising rule calls exact.
     - medium
     - Specification, Writes while traffic runs: a later write of any
       word does not end the span, and a tower is exact only from the
       latest bound of all writes to its channel. The top bench opens a
       new write window only after the last one closed.
     - ``make suppress`` (lower then raise, lower then gain only)
   * - K2
     - A lowering write that ``presetn`` withdraws after ``clk_tp`` took it
       is performed but never completes, so the rule has no ``PREADY`` to
       count from.
     - medium
     - The bound counts from the ``pclk`` edge at which ``presetn``
       rises. The directed bench then found that frames leaving before that
       edge already carry the new value, since ``clk_tp`` performs the write
       earlier, so the span opens with the access's setup phase
       (specification, Writes while traffic runs).
     - ``make suppress`` (``write_presetn``, ``write_presetn_aligned``)
   * - K3
     - The plan gave no split of the 25.3 mW that the change attacks and
       no expected idle ratio, and left out that the new compares switch
       with the noise at idle.
     - medium
     - Plan, Zero suppression at arrival: split from the release 1.3
       breakdown and an estimate of about 19 mW, 13%.
     - ``make power-estimate POWER_STAGE=groute``, ``make power-routed``,
       ``make power-corners``; record "Release 1.4"
   * - K4
     - The plan gave held-word latency only for leads of 255 and 256. A
       lag loss at the start also leaves one or two held words at leads of
       254 and 255, so word 3 leaves in cycle 22 or 23 after a later loss.
     - low
     - Plan wording follows the specification (Skew and the holding
       register).
     - bench ``test=lead`` (leads 255 and 256); ``make suppress``
       (``lag_loss_lead``, leads 254 and 255)
   * - K5
     - The lowering span started at the write's completion. In one frame
       phase in four the output frame already on the ports then uses the
       new gain on depth 3 and was called exact with the old constants.
     - low
     - The span starts at the output frame on the ports when the write
       completes.
     - ``make suppress`` (write at each frame phase)
   * - K6
     - Rewriting every ``GAIN`` word after a scan shift makes the two copies
       agree but leaves the control state shifted, and the copy cannot be
       read to check it.
     - low
     - Specification, Scan and test: ``rst_tp_n`` is required after any
       cycle with ``scan_en`` high.
     - ``make suppress`` (``reset_tp``: ``scan_en``, then ``rst_tp_n``, on
       the RTL); no netlist simulation of a shift followed by traffic
   * - K7
     - The interface description said that a frame whose depth-0 word is
       on the tile pins in cycle n + 1 or later uses only new values, which
       is false at the top for a lowered threshold at a lead.
     - low
     - The sentence is limited to the tile's own constants, with the top's
       extra condition after it.
     - ``make suppress`` (lowered threshold at leads)
   * - K8
     - The example said every frame whose link-0 word arrived before
       ``PREADY`` was judged against 40, which is wrong for the ten cycles
       from the write to ``PREADY``.
     - low
     - Wording: can have been judged.
     - none, wording only
   * - K9
     - The plan said the depth count selects four thresholds for a word;
       one applies to each of its two samples.
     - low
     - Wording.
     - none, wording only
   * - K10
     - The timing budget assumed the input registers in the strip, while
       the placer puts most of them up to 0.8 mm east, which costs the D
       path and the gated clock 0.3 to 0.5 ns.
     - low
     - The budget is restated with that distance (about 1 ns left on the
       enables); the copies and gates are held in the strip.
     - top timing at global route and sign-off (link ports to the input
       registers and the half gates); record "Release 1.4"
   * - K11
     - The plan's 45,000 um2 for the change was below the copies' flops
       alone.
     - low
     - Recounted from synthesis: 62,661 um2, 66.5% of the core outside
       the tiles at final area.
     - ``make synth``, ``make check-floorplan``
   * - K12
     - "Enabled links" in the bound could be read as the register's value.
       A link whose enable was cleared without a resync still runs and
       leads.
     - low
     - The bound counts the links enabled at the last common start that
       are not lost.
     - ``make suppress`` (``write_enable_cleared``)
   * - K13
     - Found by the directed bench after the review. The second holding
       register half's gate opened whenever it held a nonzero sample. A
       resync during a lead of 256 with hits left a hit there, and at a
       following lead of 255, which never loads that register, both half
       gates stayed open at idle for good.
     - low
     - The half clears a stale sample while the register is not full, and
       its gate opens for a nonzero sample held there.
     - ``make suppress`` (``gates_idle_after_hits``)
   * - K14
     - Found at global route. Zeroing in front of the input register put
       the compare, the zeroing and a wire of up to 1 mm on the port path,
       which missed setup by 0.44 ns with the hold delay that the ports
       need; with the registers held in the link strip instead, their
       outputs crowded the pair channels.
     - medium
     - The input register loads only hits and its registered hit masks the
       word behind it (specification, Hit; plan, Zero suppression at
       arrival).
     - top timing at global route and sign-off; ``make suppress``
   * - K15
     - Found by the sign-off's mutants on the changed RTL. Three mutants of
       the link input survived the top bench, which sees only the streams:
       a hit stuck at 1, a holding gate open with nothing held, and a held
       half that keeps a nonzero sample. The lanes' own compare hides the
       first, and the others change only the clock or a held non-hit.
     - low
     - Each is a planted fault of the directed bench, which checks the SRAM
       write data and the gates; the bench gained a rule that a link
       holding no word keeps its holding gates closed, and a case in which
       every link leads at 255 and 256 with held hits followed by
       non-hits.
     - ``make suppress-faults`` (``mutant_hit_stuck``,
       ``mutant_second_gate_empty``, ``mutant_first_half_held``)
   * - B1
     - The compare reads the read data register, which is gated by the
       read controller's valid and masks disabled links' words. With every
       link disabled no valid rises, the register keeps 0, the solid
       background's first reads of 0 pass, and the first read of 1
       compares 0xFFFFFFFF with 0 and sets all twelve fail flags: every
       good part would fail, and so would the self-check.
     - critical
     - A BIST read opens the read data register's gate in the next cycle,
       and the collar compares the register ahead of the disabled-link
       mask; the tiles keep their valid and the masked word from the read
       controller (specification, Memory test; plan, Memory test and
       capture mode). These are the only changes on the trigger path.
     - top bench ``test=bist`` (a run on good memories passes in every
       SRAM; traffic after a run and a resync is exact against the model);
       setup and hold of the changed gate enable at sign-off
   * - B2
     - A start checked against ``CONTROL.LINK_ENABLE`` would accept a run
       while twelve links still run, because an enable write takes effect
       only at the next resync. The BIST would take the SRAMs while the
       links write and read them, and frames carrying test patterns would
       leave with ``stream_valid`` high.
     - high
     - A start is accepted only when the set of links taken at the last
       common start is empty, after a resync with ``LINK_ENABLE`` at 0;
       otherwise ``PSLVERR`` (specification, Memory test, Rules).
     - top bench ``test=bist`` (a start with links running, and after
       ``LINK_ENABLE`` was written 0 without a resync, is refused and the
       traffic stays exact; a start after the resync is accepted)
   * - B3
     - Testing through the macro's BIST pins would leave about 600
       functional SRAM input pins, their hold cells and the macro's
       functional input leg untested, since scan disables the SRAMs and
       nothing captures those pins. A hold cell stuck at 1 on a data pin
       would pass and corrupt one bit of every sample of one channel.
     - high
     - The test accesses use the functional pins through a select ahead of
       the hold cells; the macro's BIST pins stay tied off, which also
       keeps its internal clock multiplexer still.
     - directed bench ``make bist`` (an address bit and a data bit of one
       SRAM's functional pins stuck, each detected in that SRAM alone);
       setup at the slow corner on the selected paths at sign-off
   * - B4
     - The sign-off bench cannot reach inside the design and the SRAM
       models are fault free, so a bench could only make all flags pass or
       all fail. A compare bit stuck at 0, a fail flag that loses its hold
       term and a background select stuck at solid would give the same
       status in both cases.
     - medium
     - The self-check inverts the expected word of one SRAM or all, at one
       address or all, in one element or all, in one background or both; the
       status keeps the first fail's SRAM, address, element, background and
       failing bits, and gives the word read.
     - top bench ``test=bist`` (self-check of one SRAM at one address sets
       that flag alone and it holds to the end; the record field by field
       in both backgrounds); ``make bist-faults``; sign-off mutants at
       ``--release``
   * - M1
     - The first-fail record is taken in the cycle after the fail bits, and
       a collar decides whether it takes the record from the fail bits of
       every lower-numbered collar, up to about 1.6 mm away, then sends its
       masked bits up to 1 mm to the controller: about 3 mm of wire in one
       cycle, against the plan's broadcast figure of 1 mm.
     - high
     - First kept as a one-cycle path (a further stage would move the
       record past the read data register's word and past ``DONE``); it
       missed setup by 0.62 ns at the trial global route. The priority
       among collars was then dropped: each failing collar sends its
       failing bits, the controller keeps the OR of the first failing
       read's bits and names the lowest-numbered SRAM, and computes the word
       read when it is read (specification, Memory test, Fail flags and
       first-fail record).
     - top timing at global route and sign-off (record "Release 1.5");
       directed bench cases ``two_srams_same_read`` and
       ``two_srams_later_read``
   * - M2
     - The specification claimed inversion and idempotent coupling between
       two bits of one word. After element 0 every write complements the
       whole word, so no write changes an aggressor while the victim keeps
       its value.
     - medium
     - Claim narrowed: state coupling inside a word between bits of
       different parity; inversion and idempotent coupling inside a word
       only where element 0 of the checkerboard raises the aggressor
       (specification, Memory test, Faults detected).
     - directed bench coupling cases (different and equal parity)
   * - M3
     - An enable stuck active and a read address that reaches no cell were
       claimed as detected; the collar observes no read in a cycle without
       one, and a held output can match in the solid background.
     - medium
     - Claims narrowed to an enable stuck inactive and to write addresses
       that reach no cell.
     - directed bench pin cases
   * - M4
     - The self-check always recorded element 1, so two bits of the element
       field could never be set, and with all SRAMs selected a broken
       priority among collars is hidden.
     - medium
     - ``CHECK_ELEMENT`` added (1 to 5, or 0 for all). The specification
       states that the choice among several failing collars is seen only
       with a real fault in one SRAM and the self-check in another, and
       that with neither background bit no read is inverted.
     - top bench ``test=bist`` (record field by field, element and
       background); directed bench case with a fault and the self-check in
       two SRAMs
   * - M5
     - ``BIST_FAIL_WORD`` was described as computed without the recorded
       SRAM, which is wrong when a real fail in one SRAM and a self-check
       fail in another meet in one read.
     - medium
     - The interface names the recorded SRAM among the inputs; the
       controller uses it.
     - directed bench case of row M1
   * - M6
     - The interface refused a start while a taken link "remains", which in
       the specification's terms means not lost; the specification refuses
       it until a resync with ``LINK_ENABLE`` at 0.
     - medium
     - Both say: while any link was taken at the last common start, lost or
       not.
     - top bench ``test=bist`` (refused starts)
   * - M7
     - The first access after ``presetn`` while ``rst_tp_n`` is still low,
       or rises a few cycles later, has no figure, and the specification's
       window of three cycles and the interface's five edges differ.
     - medium
     - Both now give the RTL's behaviour: the slave first samples the
       ``clk_tp`` reset at the fourth ``pclk`` edge after ``presetn`` rises.
       An access begun at edge k (1 to 5) is refused after 5 - k wait
       states, or served with the figure of an access after ``presetn``
       when the ``clk_tp`` reset synchronizer releases before that edge
       (always within two ``pclk`` cycles of ``presetn``, never from ten
       ``clk_tp`` cycles). The window was found by a simulation of the RTL
       that sweeps the release in 1 ns steps at six ``clk_tp`` phases,
       which is not part of the project's tests.
     - top bench ``test=resets`` (as in release 1.4); not swept over the
       release offsets
   * - M8
     - After scan only ``rst_tp_n`` was required, but the ``pclk`` chain
       shifts the APB slave and the handshake; and ``scan_mode`` alone
       during a run leaves a status that can look valid.
     - medium
     - Both resets are required after any cycle with ``scan_en`` or
       ``scan_mode`` high, and a run during which either is high has no
       result (specification, Scan and test; Memory test, Rules).
     - scan shift simulation (``make scan-shift``); the rule itself is a
       protocol and is not simulated
   * - M9
     - The plan's broadcast did not carry the self-check's SRAM and bit
       selections to the collars.
     - low
     - The controller decodes the settings into twelve SRAM selects,
       static during a run and timed as one-cycle paths from its registers
       (plan). A per-bit selection (a 32-bit mask to every collar) was
       built first and dropped at layout: the record's failing bits come
       from the collars' compares, so one self-check with the whole word
       inverted shows every compare bit, and the mask's 64 wires along the
       column and 768 gates crowded the spine.
     - top timing at sign-off
   * - M10
     - The outcome of a start or a resync that reaches ``clk_tp`` as the
       run ends was not given.
     - low
     - The ``clk_tp`` side decides from ``BUSY`` in the cycle in which it
       takes the access (specification, Memory test, Rules; interface,
       Where requests meet).
     - ``make bist``, cases ``start_at_run_end`` and ``resync_at_run_end``:
       the request swept across the fall of ``BUSY`` in whole ``clk_tp``
       cycles (refused up to 2.5 cycles before, served from 1.5 cycles
       before, as the handshake gives); planted fault
       ``bist_start_lost_at_end``
   * - M11
     - At the ports the start edge cannot be seen, and "the status shows
       which" for a withdrawn start holds only during the run.
     - low
     - The specification gives the port-level bound (``DONE`` within 5,636
       cycles of ``PREADY``, never before 5,636 cycles after the setup
       phase).
     - top bench ``test=bist`` (``FIGURE bist_cycles``)
   * - M12
     - The run tests the select's test input and output only; its
       functional input is tested by the function, and the position of the
       ``scan_mode`` hold was not stated.
     - low
     - Stated: the enables are held low behind the select, and the
       functional input is covered by traffic only.
     - RTL (``tpg_sram_2p``); directed bench
   * - M13
     - The external select duplicates the macro's own BIST multiplexer
       without a written reason.
     - low
     - The reason is B3: the macro's multiplexer sits behind its pins, so
       testing through it leaves the functional pins and their hold cells
       untested (plan).
     - none beyond B3's
   * - M14
     - The plan's utilization arithmetic (73%) did not hold, it cited
       figures of a record that did not exist yet, and the gate enable path
       had no figure.
     - low
     - The plan gives the measured cells, area and utilization after the
       layout, and the slack of the new paths, from the record "Release
       1.5".
     - top layout and sign-off
   * - M15
     - The new buses along the SRAM column had no place in the floorplan.
     - low
     - The collars sit in the spine and the pair channels beside their
       SRAMs and the controller in the west strip; the buses run in the
       spine, which is widened for them (plan, record "Release 1.5").
     - top global route
   * - M16
     - Found by the sign-off's mutants on the memory test RTL (the team
       build's run). Two new mutants survived the top bench: bit 6 of link
       9's failing bits stuck at 1 on its way into the record, which the
       bench's whole-word self-check cannot show, and the collar select of
       link 1 without its reset. The three survivors of release 1.4 (rows
       K15) survived again.
     - low
     - The first is a planted fault of the directed bench, which catches
       it with every single-bit fault. The second changes nothing that a
       port or an SRAM sees: the register reloads at the first collar
       clock after reset, and until then the test's enables are low. The
       four-state check passed with it as well, so no test of the project
       reaches it; it stays a listed survivor. The bars are met (27 of 30
       and 18 of 20).
     - ``make bist-faults`` (``bist_mutant_record_bit``); sign-off mutants
   * - S1
     - A spare flop with its clock and reset tied needs both connected by
       an ECO. Every leaf is built to the kit's fanout limit of eight, so
       the used flop is the ninth sink and fails fanout; a spare buffer as
       an extra stage shifts the other sinks against +0.036 ns of flat
       hold. The nearest leaf in a lane is usually gated by a hit, and near
       the APB slave the nearest reset net can be the other domain's.
     - high
     - Spare flops join the clock root net of their region's domain, that
       domain's reset net and the scan enable when they are placed, before
       the trees are built; an ECO connects only D and Q. Groups by the APB
       slave take ``pclk`` (plan, Spare cells and metal-only ECOs).
     - ECO trial at each level (a spare flop's D to a functional net), its
       sign-off: fanout, slew, setup and hold; ``make spare-check`` lists
       each spare flop's clock, reset and chain
   * - S2
     - An incremental route moves neighbours and clock trunks whatever
       their wire type. A top trial in the spine can move the tiles'
       balanced clock pins and use up the thin flat margin, and rerouted
       neighbours can raise antenna ratios on a die whose worst net is near
       its limit; the sign-off's extraction leaves fill out and does not
       see antennas into the tiles.
     - high
     - The patch nets are routed in a scratch session from the DEF with
       every other net held as special wiring, and spliced back; the stage
       fails unless a wire comparison shows that only the patch nets
       changed; fill is removed only near new wires; every ECO runs flat
       timing with fill, clock spread, the stricter antenna check and the
       TopMetal2 spacing check.
     - ECO trial at each level: wire comparison, seen to fail once on a
       moved neighbour (``make eco-compare-fault``); flat timing with fill,
       clock spread, strict antenna and spacing against the release
       figures
   * - S3
     - Spare scan flops outside the chains fail the floorplan check (every
       cell with a scan data pin on a chain), and a flop used by an ECO
       would be functional but on no chain, unknown in capture.
     - medium
     - Spare flops are stitched into the chains with the rest; the
       floorplan check, the scan shift simulation and the chain
       description take them as chain members.
     - floorplan check and scan shift simulation on every chain with the
       new lengths; the chain description lists the spare flops
   * - S4
     - A tile ECO writes its views to its own folder while the top reads
       the tile from the main build, so both levels pass while the top's
       GDS holds the unpatched tile four times and the top is never timed
       with the patched views. A ``[frozen]`` table that keeps only base
       layers lets the tile's pins and Metal5 fill move under the top's
       routing.
     - high
     - A tile ECO reaches the block only through a top stage that reads
       the patched tile's LEF, GDS, Liberty and parasitics and merges the
       top again, with its own ``[frozen]`` table; a tile ECO also keeps
       pins, pin order, outline and the layers above Metal4 with their
       fill.
     - tile trial signed off at both levels; the top's merged GDS checked
       to hold the patched tile
   * - S5
     - The group count was low: the mix is 16 cells whose tied inputs need
       four tie cells, about 20 cells and 245 um2 a group, so about 158
       groups are about 3,200 cells and 0.04 mm2. Inserting at global
       placement reruns the tree, repair and routing, so the margins of
       release 1.5 are earned again.
     - medium
     - Counts corrected (plan). Insertion stays at global placement,
       because only there can the spare flops join the clock tree and the
       chains (S1, S3); the change is judged at global route against
       release 1.5 rebuilt and closed by the same stages. Adding the spares
       in filler space on the routed database, which would keep every
       functional wire, was weighed and set aside for that reason.
     - layout table of the record "Release 1.6": timing in every mode,
       flat timing with fill and clock spread; utilization of each level
   * - T1
     - Case d, an inverted bit in the APB slave. None of the ECO stage's
       steps compares function, and the plan did not say which RTL an
       ECO's sign-off compares with, so a real fix would fail equivalence
       against the frozen RTL while the trial, which keeps the function,
       could never show it.
     - high
     - A functional ECO carries its RTL change, and a test change where the
       bench must change, as patches in ``eco/`` that make applies to a
       copy; the ECO's sign-off configuration then names the copy as its
       design, and the ECO also runs the scan shift simulation and the
       four-state check. The trials keep the function and are compared
       with the frozen RTL (plan, integration notes).
     - the trials' sign-off (equivalence with the frozen RTL). An ECO with
       an RTL patch was not tried (record "Release 1.6", Not checked)
   * - T2
     - The middle of a pair channel is about 351 um from the link strip and
       the spine, and the die-wide grid put the nearest anchor 411 to 451 um
       from the worst channel cell. The spare check only reported distances.
     - medium
     - A channel cell still farther than 380 um from every group gets a
       group in its channel, at the channel's middle; the spare check fails
       above 150 um, and above 400 um for a channel cell. A hold fix at an
       SRAM input in the middle of a channel is not a metal-only fix
       (integration notes).
     - ``make spare-check`` (worst distance in both classes, fails over the
       limits)
   * - T3
     - Every spare flop takes the clock on an ungated leaf, about 3.8 uW
       each at 150 MHz at the typical corner; with the recounted groups
       that is 0.8 to 1.0 mW against the release's bound of 0.5 mW, and the
       gating share left them out.
     - medium
     - Confirmed by measurement: on the routed layouts with simulated
       activity the block draws 2.06 mW more at idle and 3.02 mW more at
       full load than release 1.5 (typical), 0.73 mW in the spare flops and
       1.87 mW in their ungated leaves at idle; the power ratios stay under
       the specification's limits at every corner (slow idle 16.0%, within
       0.05 points). The gating share gives the functional flops (98.0%)
       and all flops (97.1%). The clock gate per region was not made in
       this release, which keeps S1's ungated leaf; the miss of the
       release's 0.5 mW bound is listed (``signoff/pending``,
       power-spare-clocks).
     - ``make power-routed``, ``make power-corners`` against release 1.5;
       ``make gating-share``
   * - T4
     - Case a, a new gated register of two bits in one lane. A group has one
       flop and no clock gate, so each bit takes its own group, with the
       group's mux feeding Q back for the enable, and the second group can
       be about 280 um from the lane logic. The register is clocked every
       cycle.
     - medium
     - No change: a register of n bits takes n groups, the enable is the
       mux's select, and a lane fix in all six lanes of a tile is beyond
       the spares (integration notes).
     - none; the case is worked in the integration notes
   * - T5
     - Case c. A hold shortfall at a link port comes from the link's
       input budget and hits all 34 ports of the link, while only about a
       dozen delay elements lie within reach of one link's ports. The
       delay cell gives 0.30 to 0.36 ns at the fast corner, not 0.5 ns, and
       costs 0.71 to 0.74 ns of setup at the slow corner.
     - medium
     - Figures corrected in the plan. A fix on one port is possible behind
       its held input buffer; a whole link is not a metal-only fix, so the
       base layout keeps its 0.1 ns of hold margin at the link ports.
     - top sign-off hold at the link ports (record "Release 1.6")
   * - T6
     - The ECO starts from a rebuild of the release and its ``[frozen]``
       table compares with the same rebuild, so a rebuild that moved one
       cell would still pass against masks it does not match. The top's
       table kept neither its pins nor its outline.
     - medium
     - The release's filled DEF and GDS of each level are recorded by
       digest in ``eco/release.sha256``; the ECO stage fails unless its
       start matches. The top's ``[frozen]`` table also keeps pins, pin
       order, outline and the TopMetal layers of its power grid.
     - ``make eco-start-fault`` (a changed start DEF is refused); the
       trials' sign-off with ``frozen``
   * - T7
     - The plan's 27 groups a tile and 50 at the top were the areas divided
       by one diamond; the strips are narrower than two radii, and the
       rules for lattice points over macros were missing.
     - low
     - Counts taken from the layout (32 a tile, 90 at the top). Lattice
       points are clamped into the strips and the spine only, so none
       stands over a tile or an SRAM.
     - ``make spare-check`` counts
   * - T8
     - With anchor rows 130 um apart, two of the tile's seven lane regions
       hold no group, so a fix that looks for ``spare_lane2`` cells finds
       none.
     - low
     - Region names only say where a group stands; fixes pick groups by
       distance (integration notes).
     - ``make spare-check`` lists the groups per region
   * - T9
     - The plan gave the east strip as 470 um after the spine was widened;
       it is 431 um.
     - low
     - Corrected in the plan.
     - floorplan check
   * - T10
     - Case e. The ECO stage's antenna step named no limit, so a patch net
       between 150 and the kit's 200 would pass the stage and fail only in
       the stricter check.
     - low
     - The stage fails a patch net whose cumulative ratio is over 150, the
       stricter check's bound, and the stricter check runs on every ECO.
     - ECO trials (patch net ratios in the stage log); ``make
       strict-antenna`` on each trial
