=============
Design review
=============

The plan was reviewed before any design work from the requirements and
the plan alone, by working concrete cases through it (R rows). A second set
of cases came from reading the plan against the requirements (C rows).
After the trial layout changed the floorplan and the specification settled
the alignment and reset rules, the changed documents were reviewed again in
the same way, from the documents alone (A and D rows). The table keeps
every finding, what was done about it, and the test or run that covers it.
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
