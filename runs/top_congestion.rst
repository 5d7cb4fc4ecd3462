Top congestion at global route
==============================

The placed top of the floorplan record overflowed its first global route by
26,298 tracks. This record finds where and why, takes the overflow down to
184 tracks with five changes to the top's layout flow, and builds a first
clock tree after the spine of the clock plan (Bidarka-TLK architecture,
Clock, scan and clock gating). Every figure comes from the same netlists
(24,287 cells at synthesis) and the same partition abstract (581.44 x
878.56 um), with the router at 6 threads. Overflow is that of
``flow/lib/congestion.tcl`` on the placed stage, with the clock nets left
out. Timing is func mode at the slow corner, once with wires estimated from
the placement and once with the global route's wires, both with ideal clocks
unless the clock tree is named.

Cause
-----

Over a block only met5 is free for the top. The partition's abstract
obstructs met1 to met4 over its whole outline, and the SRAM obstructs met1,
met2, nearly all of met3 and met4. met5 runs horizontally, so no block has a
vertical track above it, and every wire that changes height inside the block
span has to find a channel. The router did not: of the 18,226 tracks of
overflow that its report lists edge by edge, 74% are vertical and lie over a
block.

====================  ==========  ==========
where                 vertical    horizontal
====================  ==========  ==========
over the SRAMs        11,884      1,416
over the partitions   1,640       36
channels              1,947       1,078
south band            27          103
north band            0           95
====================  ==========  ==========

The worst edges were in quadrant 1. The one over the top corner of S1's
upper SRAM at (2763, 1004) carried 24 wires for 14 tracks, and the stack
channel of S1 from x = 2150 to 2365 um had 4 to 5 wires over its capacity
on every horizontal edge. The nets there belonged to the seed queue and the
table access of quadrant 1 and to the repair buffers between them.

Tracing every net with vertical routing over a block (776 nets, 143 mm)
back through its buffers gave three causes.

* **Scan chains.** The shared chain order cuts the flops into nine strips
  along x and walks each half strip in columns 2.72 um wide, up and down. At
  the top a column that holds flops in the south band, in a stack channel
  and in the north band is walked straight across both SRAMs. Nets with an
  SCD load made up 48% of the vertical length over the blocks.
* **Queues out of place.** Left free, the queues of quadrants 0 and 3 went to
  the input stage in the middle of the north band (692 cells of quadrant 0's
  over S1, 903 of quadrant 3's over S2). That filled the station rows between
  P1 and P2 to 75% (103,000 um2 of cells, 35,000 of them repair buffers), so
  the queues of quadrants 1 and 2 went into the stack channels of S1 and S2
  (710 and 408 cells) and the channel between them. Their inputs then came
  down over the SRAMs.
* **Partition pin buffers.** The first buffer on each ``trk_`` output stands
  under the pin, in the south band's region, which it is not a member of.
  Legalising moved it out of the band to the nearest channel, up to 400 um
  away (``u_linker0/trk_key_index[11]`` at x = 1036 um to a buffer at 1425 um,
  in the channel between P0 and P1).

We also checked what the floorplan plan counts on (Bidarka-TLK
architecture, Floorplan).

* **met5 and the bus.** The bus stays in the north band and fits there:
  95 tracks of overflow. In the middle of the band, between x = 1800 and
  3100 um, its 87 um carry 240 to 281 nets on met1 and 144 to 160 on met3,
  against 255 and 127 tracks, and only 14 to 26 on met5. After the changes
  below the same cuts carry 109 to 191 on met1 and 125 to 144 on met3. The
  bus cannot move onto met5 over the blocks, since a net reaches met5 there
  only through a channel, which is the scarce resource. met5 over the
  blocks carries 344 nets in the final layout, which hop between channels.
* **Power grid.** The met4 straps run the full height of every channel, 13.8
  um apart: two in a 44 um channel, three in the 41 and 46 um ones, which
  costs about 6 of the 48 met4 tracks of a channel and none of met2. No met4
  strap crosses a block. The met5 straps, 3.2 um wide and 86.7 um apart,
  take about 8% of the met5 tracks.
* **Obstructions.** Neither block obstructs met5.

Changes
-------

Each change was judged at global route over placement seeds 1 to 3. The
rows are cumulative. The overflow spreads widely from seed to seed, so the
median is the figure to compare.

=======================================================  ========================  ==============  ===================
change                                                   overflow, seeds 1/2/3     median          func WNS, GR (ns)
=======================================================  ========================  ==============  ===================
floorplan record (before)                                26,298 / 30,266 / 31,828  30,266          -1.93 / -2.41 / -2.50
top scan order around the blocks                         6,603 / 8,126 / 8,306     8,126           -4.59 / -3.59 / -3.46
station rows 80 um, north band 180 um                    5,332 / 1,091 / 5,619     5,332           -2.40 / -2.40 / -2.85
seed queue regions beside each stack                     1,534 / 772 / 3,418       1,534           -4.43 / -2.26 / -4.93
strip under each partition kept free                     2,988 / 251 / 356         356             -3.35 / -1.81 / -2.18
nets over 200 um held to met3 to met5                    3,132 / 215 / 184         215             -2.82 / -1.68 / -1.96
=======================================================  ========================  ==============  ===================

With wires estimated from the placement, func WNS was +0.40, +0.66 and
+0.71 ns before and +0.23, +0.67 and +0.74 ns after, with no failing
endpoint. Seeds 4 and 5 of the final flow give 801 and 1,332 tracks.

**Scan order** (``flow/tlk_top/scan_order.tcl``). The top's chains follow one
tour through the free space: down the west zone from the chain pins, east
along the south band in columns 20 um wide, up the west half and down the
east half of each channel's lower part on the way, with the flops of each
stack channel taken from the channel at its nearer end, then west along the
north band with the channels' upper halves. The tour is cut into nine chains
of 877 or 878 flops. It replaces the shared ``scan_order`` for the top only.
This alone took the overflow from 26,298 to 6,603.

**Station rows.** With 50 um of rows the middle of the north band could not
hold the input stage, two stations and two queues. 80 um (the north band
from 150 to 180 um) gives the band room and the die 29.92 um of height.
Without it the final flow gives 11,329, 4,820 and 11,137 tracks.

**Queue regions.** Each queue, with the table's read registers, is fenced
over the 340 um of its stack's station rows next to its partition and
150 um down the channel between them. There it sits beside port 1's address
pins of the upper SRAM and above the partition's seed pins. Fencing the
queues in the channel alone made the overflow worse (8,892 against 6,603 on
seed 1, with the new scan order).

**Free strip under the partitions.** The south band's region stops short of
the 24.5 um under each partition, where the ``trk_`` pins' first buffers now
stay. On seed 3 the longest ``trk_`` net to its first load fell from 357 to
187 um.

**Long nets on upper layers** (``flow/tlk_top/long_nets.tcl``). The 7,507
nets that span over 200 um are held to met3 to met5 at the end of placement.
The range is kept in the database for the later stages. It keeps them off
met1 (0.89 ohm per um) and leaves met1 and met2 to the cells. On seed 5 it
took func WNS at global route from -2.58 to -1.44 ns, for 137 tracks more
overflow.

Other ideas made the overflow worse and were dropped. Each was tried on the
flow of its time, on seeds 1 to 3 unless the table says otherwise.

=====================================================================  =========================
variant                                                                overflow
=====================================================================  =========================
stations fenced above their partitions (write registers far)           10,060 to 19,569
same flow without the station fences                                   4,667 to 6,011
config decoder fenced at the middle                                    4,021 to 5,931
write and forward registers fenced beside the partition                1,786 to 2,507
the same in the channel on the far side of the stack                   4,667 to 6,011
the same in the stack channel                                          4,213 to 8,659
capture strips above the offset tables                                 1,802 to 6,108
whole north band fenced for input stage, decoder and stations          13,184 to 22,065
buffers join a group only within 60 um of it (before the free strips)  3,193 to 4,833
the same flow with the vote alone                                      772 to 3,418
a buffer at the end of each stack channel for every net into it        4,303 (seed 3)
station rows of 65 um                                                  2,603 to 6,088
station rows of 100 um, seeds 1 to 5                                   8 to 1,394 (median 604)
placement density 0.5 / 0.7 in place of 0.6                            871 to 4,188 / 3 to 4,119
channels of 43.5 um in place of 40 before the grid phase               1 to 1,497 (median 1,374)
=====================================================================  =========================

The buffers at the stack channels' ends crowd the channel between S1 and S2.
Taller station rows and other densities move single seeds a long way in
either direction, which the medians do not bear out.

Result
------

``make place-top`` places with seed 3 (``TOP_SEED`` in the Makefile), which
gave the least overflow of seeds 1 to 5::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    met1            773727        209213           27.04%             1 /  0 / 15
    met2            630560        118210           18.75%             0 /  1 / 31
    met3            456108        261542           57.34%             1 /  0 / 47
    met4            429598        136779           31.84%             0 /  1 / 86
    met5            250930         62512           24.91%             1 /  0 /  5
    Total          2540923        788256           31.02%             3 /  2 / 184

==============================  ======================  ======================
figure                          before                  after
==============================  ======================  ======================
die                             5,528.28 x 1,169.60 um  5,528.28 x 1,199.52 um
overflow, flow default          26,298                  184
overflow, tracks kept           35,748                  1,711
func WNS / TNS, placement       +0.404 / 0 ns           +0.736 / 0 ns
func hold WNS, placement        +0.470 ns               +0.474 ns
func WNS / TNS, global route    -1.93 / -260 ns         -1.96 / -255 ns
cells / area (no taps)          39,212 / 459,816 um2    37,995 / 443,884 um2
scan chains                     9 of 877 to 878 flops   9 of 877 to 878 flops
floorplan check                 94 of 94                94 of 94
==============================  ======================  ======================

"Tracks kept" is the same route with ``-keep_to_tracks``. By default the
router routes met3 and met4 off their tracks where it runs short, at the
least pitch their rules allow, which detailed routing may not honour.

Of the 184 tracks left, 61 lie in the south band under the east half of S2
(merge nets and their buffers), about 100 in the channels beside S1 and S2 at
mid height (table access and BIST command pipes of quadrants 1 and 2) and
the rest spread. On seeds with more overflow the same places grow, with the
top of the channel between P1 and S1 (the config decoder's table data) and
the lower SRAM of S1 (window capture and forward data). The worst
global-route paths are the merge's: from a partition's ``trk_`` pins through
the history compare into ``u_merge.g_output`` and ``g_history`` (-1.96 ns on
seed 3).

.. image:: top_congestion_before.png

.. image:: top_congestion_after.png

Overflow per gcell before and after (yellow one track, red eight or more),
over the cells dimmed by unit. The cells alone, before and after, coloured by
unit (queues red, table access yellow, stations blue, merge violet, input
stage green, the BIST pipes orange, buffers grey):

.. image:: top_congestion_cells_before.png

.. image:: top_congestion_cells.png

The pictures are drawn by ``flow/lib/layout_map.py`` from the placed DEF, the
macros' LEFs and the congestion report.

Clock tree
----------

``flow/tlk_top/clock.tcl`` builds the structure of the clock plan. A spine of
``clkbuf_16`` runs from the pin at the middle of the west edge along the
middle of the strip, with a buffer in each channel, to the channel between
S1 and S2. From there an H of two levels spreads east and west alike: halves
at a quarter of the die's width and quarters at an eighth, all on met4 and
met5. Each quarter drives the registers in its part of the width through a
tree of the tree builder, with the gated branches built first. Delay buffers
in front of the early quarters then bring the four quarters' mean arrivals
to within 0.15 ns. The SRAMs' and partitions' clock pins are taken off during
the build and hung after it on a tree net near in both place and arrival,
the partitions through a buffer of their own, with 1.7 ns allowed for their
own tree.

==================================  ==================================
figure (flow SDC, estimated wires)  first tree
==================================  ==================================
register arrival, mean              7.45 ns
register arrival, spread            7.15 to 7.87 ns (1% to 99%: 7.16 to 7.75)
SRAM clock pins                     7.36 to 7.83 ns
partition clock pins                5.61 (P3), 6.40 (P2), 6.84 (P1), 6.74 (P0) ns
setup WNS / TNS, flow               -0.87 / -6.2 ns
hold WNS, flow                      +0.07 ns
setup WNS, func                     -0.80 ns (register to register +0.03)
hold WNS, func                      +0.007 ns
func WNS at global route            -3.15 ns, overflow 343 with the tree
==================================  ==================================

The stock tree before had a worst pair of 6.57 against 3.75 ns in its skew
report and -0.56 ns with the flow SDC. Ours balances the registers to 0.72
ns but inserts 7.45 ns on average: 2.7 ns to the end of the spine, 0.9 in
the halves, up to 1.25 ns of balancing buffers (five in front of the west
quarter, none in front of the east one), 0.4 to 0.6 in the quarter buffers
and 2.2 to 3.3 ns in the quarters' trees, whose gated branches are the
slowest. The partitions' pins miss their aim (5.75 ns) by -0.14 to +1.09
ns, because no trunk net reaches them early enough. Their timing view gives
the clock pin 1.04 pF, its whole unbuffered clock net, and no insertion
delay, so the buffer at each pin shows a slew of 1.53 ns, over the pin's
0.75 ns limit. The failing func paths are shift paths from
``scan_in[30..36]`` into ``u_linker3``, which the view keeps in func mode.

What is left
------------

* The overflow is not zero, and it depends on the seed (184 to 3,132 over
  seeds 1 to 5). It has to be judged again whenever the netlist or the
  partition's outline changes.
* func WNS at global route is -1.96 ns before the tree and -3.15 ns after it,
  on the merge's paths between quadrants. Among them is the pair (3, 0),
  from the history of slice 0 to the output of slice 3 across the whole
  strip. Repair on global-route wires in a scratch stage did not
  improve it (-2.94 to -3.35 ns with the flow SDC), so the top is not ready
  for detailed routing.
* The partition's views come from its placed stage. Views from its clock
  stage would give the clock pin its real load and the tree's insertion
  delay, which the top's tree needs to balance the partitions.
* The tree's insertion delay is large for a 9.615 ns clock.
* Not run: detailed routing, hold at the fast corner, the power grid check
  and IR drop.
