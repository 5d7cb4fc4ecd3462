Bidarka-TLK design review
=========================

The plan was reviewed before design work by reviewers who had no part in it.
Each worked concrete cases through the plan and reported only faults that a
failing case shows. A second review of the plan added cases S1 to S4. The
two-cycle merge of 20 cycles of latency and its slices under the partitions
changed the architecture, and a third review of that change added T1 to T4.
A review of the routed design added C1 to C9, and one of the RTL, constraints
and checks of layout L13 added D1 to D4. The table
keeps each finding with its fix and the bench run or flow run that covers it;
bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Seeds in sectors 31 (quadrant 0) and 32 (quadrant 1) of one track, with
       an earlier seed queued in quadrant 0: its copy leaves one cycle later
       and both copies go out. At the phi wrap the rules "q-1" and "keep the
       lower" disagreed.
     - high
     - The merge keeps the neighbours' keys for ``HIST`` cycles (27, see
       T1) and the earlier copy survives; in one cycle quadrant q survives
       against (q+1) mod 4, so quadrant 3 survives against quadrant 0.
     - ``boundary``
   * - R2
     - Global sector 33 is local 41 in quadrant 0 and local 9 in quadrant 1, so
       keys in local indices never matched and output seed sectors were
       ambiguous.
     - high
     - Partitions stay identical and local; the merge converts keys and seed
       sectors to global.
     - ``boundary``, every run's seed-sector check
   * - R3
     - A lone hit at cycle 1000 with an 8-bit tag reads as age 0 at cycle 1256
       and is linked.
     - high
     - At each flip of the tag's top bit the entries whose tag top bit equals
       the new value are cleared; 2^5 exceeds the longest link age of 27.
     - ``expiry``
   * - R4
     - A stage gated by its own valid never captures the seed behind a bubble,
       and gated valid flops repeat a track every cycle.
     - high
     - Data registers are gated by the feeding stage's valid; valid bits are
       never gated.
     - ``bubbles``, gate-level runs, mutants
   * - R5
     - A valid hit-store entry behind a closed gate keeps its valid bit through
       reset and is linked after it.
     - high
     - Every gate enable is ORed with the internal reset and the tag clear; the
       minimum reset length is 6 cycles.
     - ``reset``, gate-level runs from random starts
   * - R6
     - At 160 sectors with 8 bins, local sector 39 needs address 639, which
       truncates to sector 7's word; a sector count not divisible by 4 leaves
       sectors without a quadrant.
     - high
     - SECTORS is a multiple of 4 by assertion; the bin takes 8 - clog2(SECTORS/4)
       bits; configuration addresses past the quadrant are ignored.
     - elaboration assertion, ``config``
   * - R7
     - After BIST the word 0xFFFFFFFF gives window start 255 in a 48-entry
       store, which reads X in RTL and an aliased entry in the netlist; the
       same happens at power-up.
     - high
     - Entries past the store read as empty; a per-quadrant enable, reset to 0
       and forced to 0 in BIST and scan, blocks seeds until the tables are
       loaded.
     - ``window``, ``config``, ``bist``
   * - R8
     - 400 bus bits cross every vertical cut; a 70 um band gives 102 met3
       tracks, and met5 over the blocks 256, with nothing left for other long
       nets or power.
     - high
     - North band of about 150 um with a placement blockage over its bus part;
       sparse met5 straps over the blocks; the band is resized from the first
       global route.
     - top placement and global route (runs/)
   * - R9
     - 100 + 4 x 683.1 + 4 x 480 + 7 x 40 = 5,032 um against an outline of
       5,020 um, no core margin, and S3's port-0 pins faced the die edge.
     - medium
     - Outline derived from the blocks, about 5,100 by 1,110 um, with a 60 um
       east zone and margins.
     - floorplan check in CI
   * - R10
     - A 0 ns minimum input delay on the segments needs about one delay cell
       per bit for hold.
     - medium
     - Minimum input delay 0.15 ns, the fastest clock-to-output of the kit's
       flops with the early derate and no wire (D3), in the limits and the
       integration notes.
     - hold-buffer share, early and full sign-off hold
   * - S1
     - With keys of sectors only, a track of a seed in sector 32 in cycle 8 is
       dropped against a track of a seed in sector 31 in cycle 0 that links the
       same outer sectors with other segments.
     - high
     - Keys carry each linked candidate's tag as well as its sector; both must
       match. Every partition stamps a candidate with the same tag, and tags
       repeat only after 64 cycles.
     - ``boundary``
   * - S2
     - A seed that waited in its queue aged its candidates against the read
       cycle, so a later hit with a smaller residual won over its own.
     - high
     - Seeds carry their arrival count through the queue; ages and residuals
       count from the seed's own tag, with residual
       r = (d_c + offset - d_s) + 32 (t_c - t_s).
     - ``bubbles``
   * - S3
     - Seeds with empty windows gave tracks with empty keys, which all matched,
       and four unrelated tracks of one cycle removed each other in a ring.
     - high
     - A seed whose final mask is empty gives no track, so no key is empty.
     - ``bubbles``
   * - S4
     - Configuration sent right after the reset pin rises was dropped silently
       while the tree held the logic in reset.
     - medium
     - The first accepted cycle is fixed at 4 cycles after ``rst_n`` rises;
       earlier segments and configuration are ignored.
     - ``reset``
   * - T1
     - Seed A in quadrant 0 (sector 15) and seed B 19 cycles later in
       quadrant 1 (sector 16) link the same superlayer 1 candidate with
       residual 0 and give equal keys. With 16 cycles of history both
       tracks were sent, 19 cycles apart. The plan had counted 8 cycles of
       arrival spread, where seeds that share a candidate can arrive
       LINK_EARLY + LINK_LATE = 19 cycles apart and their queue waits add 8.
     - medium
     - ``HIST`` = QDEPTH + LINK_EARLY + LINK_LATE = 27. The tag bound grows
       to 27 + 8 + 16 + 3 = 54 cycles, still under 64.
     - ``boundary`` (the worked case, and copies exactly ``HIST`` apart)
   * - T2
     - Counted in time between pins, a seed that arrives 3.8 ns into cycle a
       and whose track settles 5.3 ns into cycle a + 20 takes 193.8 ns, more
       than 20 periods.
     - medium
     - None in the design. The specification counts latency in cycles, from
       the cycle in which the seed is on ``seg_data`` to the cycle in which
       its track is on ``trk_data``, as the port budgets already split the
       periods at both ends with the neighbouring blocks.
     - ``workload`` (``bench_seed_latency_cycles`` = 20)
   * - T3
     - Fenced to a partition's width, a slice of 38,500 um2 in a 120 um band
       fills 55% before scan; with the longer history more.
     - low
     - Each slice's region runs from the middle of one channel to the middle
       of the next, about 1,400 um wide, and the band is 190 um.
     - top placement and global route (run record *Top routing*)
   * - T4
     - The plan's table of sizes had no top count at 64 sectors while its
       text quoted one.
     - low
     - The plan quotes the measured counts of the run that made them.
     - doc/plan.rst
   * - C1
     - The top is 5,535 x 1,330 um (7.36 mm2, 4.2:1) and its rows hold 20.4%
       at synthesis, against a die-area goal of 6,100,000 um2 at 54%.
     - medium
     - Three outlines nearer the goal were tried. At the goal the placed
       cells do not legalise (19,004 sites short), 6.76 mm2 doubled the
       global route's overflow and missed setup by 0.73 ns, and 7.08 mm2
       failed detailed routing. The outline stays, and the goal stays open
       in ``signoff/pending``.
     - run record *Top outline against the area goal*
   * - C2
     - Clock-pin slew is 453 ps at typical against 150 ps, 5,495 of 10,449
       register clock pins over, from a tree built to 0.5 ns at slow.
     - medium
     - A tree with a trunk along each band and a tap per 345 um tile, gate
       copies per tile and a 0.18 ns sink slew took the misses to 1,070 but
       did not route (4,374 markers at the S2-P2 channel mouth). The
       quarter-tap tree built to a sink slew of 0.25 ns at slow (0.2 ns
       behind clock gates), with the blocks kept off the weak delay cells,
       routes and leaves 327 pins over at 245 ps. Each leaf buffer now
       starts from the middle of its registers, where the builder had left
       fenced leaves at the fences' edges, and the ECO stage grows the
       buffers of slow pins a step: layout T leaves 25 pins over at
       153.75 ps. Layout Y, T's tree with the SDC read on each stage's
       wires, leaves 17 at 151.56 ps, on leaves that also drive an SRAM
       clock pin. Driving those SRAM pins from buffers of their own met the
       slew, but the routes tried (W, X, Y2) then missed port skew. The ECO
       stage now does this only for leaves whose register pins come out
       slow, on the routed database: layout Y5 (Y's route) moves six
       leaves' SRAM pins, and its slowest register clock pin is 139.25 ps,
       with port skew 0.486 ns in func and 0.994 ns in shift. Closed.
     - run records *Top clock tree*, *Top closure*
   * - C3
     - 832 slew and 121 capacitance misses at ss, the partitions'
       ``scan_out`` and ``cand_data`` nets at 4.47 ns.
     - medium
     - Repair of the limits on the global route (at any margin), a repeater
       plan at 1,000 um and repair on the routed database all flooded the
       bands or left thousands of router markers, and the router's own
       routed repair loop added misses. The partition's output buffers are
       now held at ``buf_12``, which took its pins off the list. Open on
       layout Y at 1,664 and 202 (T 1,333 and 204). Y2, with the SRAM
       clock pins off the leaves, had 663 and 95 but missed setup. The nets
       over the limit run 46% of their wire on met1; the router's per-net
       layer range kept long nets off it, but the detailed route then found
       met5 full (284,000 to 390,000 markers from the global route, 45,000
       from the ECO stage, and the router gave up). Open on layout Y5 at
       1,629 and 193. On the global routes 452 of the 515 nets over stand at
       0.7 times their limit or more, and the groute stage repaired none. A
       repair there (``flow/tlk_top/limits.tcl``: drivers sized, then
       repeaters) took the misses to 214 and 353 (trials S2b, S3c), but the
       routes that followed moved the port registers' clock arrivals by 0.1
       to 0.4 ns and failed port skew and clock-pin slew, so the flow keeps
       it off. Open on layout Y11 at the same figures as Y5. The ECO stage
       now grows the drivers where the free row space beside them allows,
       in batches taken back unless the route closes, which leaves the
       tree's routes as they are. Open on layout L13 at 1,300 and 161; of
       the drivers over or near their limits, 703 stand in packed rows and
       146 cannot grow, and moving cells or adding repeaters on the routed
       database (trials L5 to L15) left markers or cost setup.
     - sign-off ``electrical``, run record *Top closure*
   * - C4
     - One shift end misses hold by 7.8 ps, and hold buffers are 2.79% of the
       top's cell area.
     - medium
     - The ECO stage pads the ends that miss on the routed database, and the
       tree's buffers now stand in their registers' fences (C5). Hold is met
       in every mode. The tighter tree of C2 took the hold-buffer share to
       3.28%, most of it at the merge's inputs from the partitions, whose
       clock pins stand 0.74 ns ahead of the top's registers. The leaf
       move added about 600 hold cells and the held port buffers took about
       600 off (S0, after routing); layout T has 3.98%. The SDC, read
       before a stage's wires were estimated, had taken a reference
       register 0.17 ns before the mean at ff, which padded the segment
       inputs twice over; each stage now reads it on its own wires, and the
       ECO stage guards hold by corner where sign-off reads worse. Layout
       Y: hold +0.053 ns, share 3.95% (Y2 2.89%, not kept). The groute
       stage adds 2,644 of the 2,690 cells named for hold, on the trees'
       arrivals at the global route: scan paths into quadrant 3's station
       parameter registers, whose clock there comes 2.1 ns after the
       launching register's, the history shift between keys whose gated
       trees arrive up to 0.6 ns apart, and the segment inputs. Bounds on
       the builder's skew moved the count by -2% to +10%. Layout Y5: hold
       +0.046 ns, share 3.95%. The groute stage's repair also pads ends
       that already meet: on missed ends only it met every end with 694
       buffers in place of 2,550, and the share fell to 2.16% (Y6) and
       2.12% (Y7), but those routes missed port skew by 30 ps, with the
       input stage's registers 0.53 ns after the mean. Open.
     - sign-off ``slack``, ``make check-hold-share``
   * - C5
     - VDD drops 2.11% because the south VDD edge strap is left out, and the
       layouts that drew it broke hold by about 1 ns in merge slice 2.
     - medium
     - The hold breaks came from the tree builder's buffers, which join no
       fence and were legalised 300 to 700 um from the merge's registers;
       they now join their loads' fence. The grid now draws all four edge
       straps (met5 straps at 55 um), and IR passes. Setup is met by
       sizing in the ECO stage, which times on the kit's own extraction.
     - run records *Top clock tree*, *Top closure*, sign-off ``ir``
   * - C6
     - The SRAM reads as differing from its own GDS.
     - high
     - The kit's SRAM LEF has no FOREIGN line, so streaming took its LEF
       abstract into the top's GDS. Every macro is now streamed from its GDS,
       and lvs passes.
     - sign-off ``lvs`` and ``drc``
   * - C7
     - 24 antenna violations, most on the clock trunk held ``dont_touch``,
       and the SRAM's inputs carry no gate area in its LEF.
     - medium
     - A diode beside every input on the trunk; sign-off reads the SRAM's
       run-time LEF with gate areas. Six data nets remained on layout J; the
       route of the tighter tree (C2) leaves 49, and diodes on the routed
       database left router markers. The ECO stage now tries metal bridges
       and then diodes with every cell locked; layout T's route, with the
       leaf buffers at their registers, leaves 8 nets at sign-off, all on
       met5. A diode adds no gate area, so no number of them reaches those
       ratios; cell pins over the ratio now go behind a ``buf_16`` in the
       ECO stage. Layout Y leaves 2 nets, both partition inputs, where the
       rows along the partitions' north edge are full. The buffer rounds now
       repeat while they add buffers, since each round's full route passes
       rewire neighbours; layout Y5 leaves 1 net, a partition input with
       about 560 um of met5 where its pin takes about 215 um. The ECO stage
       now puts a partition pin over the ratio behind a ``buf_16`` in the
       nearest free row spot within 150 um, locked there. Layout N4 passed
       sign-off ``antenna``, but its GDS had one partition input over the
       rule on met3 once the partition's own metal is counted. The flow's
       run-time copy of the partition's abstract now counts that metal from
       the layer on which the partition's gates join, and the gates and
       diodes on every layer as sign-off does; the ECO stage takes partition
       pins on every layer and ends with the router's own antenna cure, and
       ``make check-antennas`` holds each final layout to that copy. Layout
       N7 passes both. Closed.
     - sign-off ``antenna``, ``make check-antennas``, run record *Top
       closure*, section *Partition pins' antennas: layouts N5 to N7*
   * - C8
     - Every repair on the routed top set the router off to thousands of
       markers, so the flow had no working ECO stage.
     - medium
     - ``flow/tlk_top/eco.tcl`` locks the routed cells, pads the hold ends
       that miss, reroutes only the touched nets, and stops on any marker
       left. It now times on the kit's extraction decks, which read within
       0.09 ns of sign-off where the flow's deck read 0.46 ns optimistic,
       and repairs setup by sizing alone: 34 cells and 0 markers took
       sign-off's setup from -0.420 to -0.042 ns. The three ends left start
       at the sampled copy of ``test_mode``, which func and bist now hold at
       0 as they hold the port. The stage also sizes bist's paths, which the
       flow's mode leaves out (a table write missed by 0.19 ns on layout
       S), runs the antenna rounds between two rounds of repair, buffers
       the antenna pins that are left, and puts a delay cell ahead of each
       hold end under 0.2 ns at slow or 0.06 ns at fast (layout Y). It
       hands slow leaves' SRAM clock pins to buffers of their own and
       repeats the antenna buffer rounds while they add buffers (layout
       Y5). On layout L13 it first grows 256 drivers of nets over their
       limits where they stand, in batches that are trials, each taken
       back unless the route closes.
     - top flow stage ``eco``, run record *Top closure*
   * - C9
     - Top mutants 92, 93 and 107 were called equivalent by reasoning alone.
     - low
     - Each is proved equivalent by a miter of the RTL and its mutated copy,
       and each proof fails on a copy that changes behaviour. The select
       that 107 mutated is gone (D1), so 92 and 93 are left.
     - ``make formal-mutants`` (CI), ``runs/mutants.rst``
   * - D1
     - SECTORS = 64. A window write of start 16 to address 67 of quadrant q
       is sent in cycle ``f - 1``, ``bist_en`` rises in cycle ``f`` of the
       reset and falls again in a second reset. A seed over that address
       then links the candidates of the old start 8. The decoder dropped a
       table write by the ``bist_en`` pin one cycle after its configuration
       cycle, and the collars gave port 0 to the idle controller by the pin
       three cycles after it, so writes of cycles ``x - 3`` to ``f + 1`` were
       lost when ``bist_en`` rose in cycle ``x``, and one sent in BIST mode
       was made when it fell.
     - high
     - The decoder samples ``bist_en`` with the segments, so a table write
       follows the mode of its own configuration cycle. Each table access
       delays ``bist_en`` by three registers, to the cycle in which a write
       reaches port 0, and its collars select both ports by that copy. A
       write sent with ``bist_en`` at 0 in cycle ``f`` or ``f + 1`` takes
       port 0 from an abandoned run's last commands. The write enable drives
       only the chip selects, so the SRAM write path keeps its margin.
     - bench run ``reset,reset_sweep,collisions,reset_mode,abandoned_run``,
       ``make check-flat``
   * - D2
     - At a capture edge every chain's last flop takes its captured bit while
       ``scan_out``, ANDed with ``scan_en``, is held at 0. The first shift
       edge moves that bit out before any strobe that the timing allowed, so
       the capture of the last flop of each of the 39 chains was never read.
     - medium
     - Every ``scan_out`` is ANDed with ``test_mode``, which is static for
       the whole scan test. The two-cycle exception from ``scan_en`` to
       ``scan_out`` and the tester's strobe rule are gone.
     - ``make sim-scan``, which goes from a capture into shift
   * - D3
     - The segments' hold was checked against a launch 0.2 ns after the
       clock, but the finders' fastest flop of the same kit
       (``sky130_fd_sc_hd__dfxtp_1`` at ff) switches 0.157 ns after it with
       the early derate, so hold on all 400 inputs was 26 to 43 ps
       optimistic.
     - medium
     - The limits and every SDC give 0.15 ns, and hold is repaired against
       it (R10).
     - sign-off hold, ``make check-hold-share``
   * - D4
     - The flat timing of both levels timed max paths at the slow corner and
       min paths at the fast one only, so hold at ss across the partition
       pins, where the four partitions' clock pins spread 0.782 ns, was
       checked only through the partition's abstract.
     - medium
     - The flat timing also times min paths at the slow corner, in all three
       modes.
     - ``make check-flat``
