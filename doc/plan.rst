Bidarka-TLK implementation plan
===============================

Bidarka-TLK is the segment linker of a drift-chamber 2D track trigger. It sits
in a strip of the trigger ASIC between the segment finders, which abut its
north edge, and the track-decision block to the south. Every 104 MHz clock it
takes up to 20 segments, links each seed of the middle superlayer with the
nearest-in-time segments of the four outer superlayers, fits a track time and
sends up to four tracks south. It is built in sky130 with the sky130_fd_sc_hd
cells, as four copies of one hardened partition (``tlk_linker``, one per phi
quadrant) and a top level (``tlk_top``) that holds eight 512x32 table SRAMs,
the seed queues, the candidate crossbar, the configuration decoder, the track
merge, memory BIST and the scan and clock structure.

The behaviour at every port is specified in *Bidarka-TLK interface
specification*. This plan covers how the design is split, sized, clocked,
placed and powered, and derives the main figures.

Data flow
---------

Segments enter at the north pins and are registered there. The input stage
detects configuration cycles, splits seeds from candidates and computes each
candidate's quadrant mask. Candidates are broadcast along the north band to
the four crossbar stations, one above each partition, which select their
quadrant's candidates, convert them to local indices and drive the
partition's ``cand_`` ports. Seeds go to their quadrant's queue. The queue
head is the address register of port 1 of both of the quadrant's SRAMs, which
sit beside the partition. The read data are captured beside the SRAMs and
enter the partition with the seed. The partition's tracks go south to the
merge, which converts them to global sectors, removes duplicates and drives
``trk_data``.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The seed latency without contention is 20 cycles, which is the limit.

=================================================  =======  ================
step                                               edges    level
=================================================  =======  ================
input register at the north pins                   1        top
classification and broadcast                       1        top
seed-queue head (port-1 address register)          1        top
SRAM read, captured beside the SRAM                2        top
partition input register                           1        partition
window read, residuals, nearest, fit, cut, refit   12       partition
merge key compare                                  1        top
merge decision and output register                 1        top
=================================================  =======  ================

The merge takes the cycle that used to be spare. Slice ``q`` of the merge sits
under partition ``q``, and quadrant 0 checks its tracks against quadrant 3,
whose partition lies at the other end of the 5.5 mm strip. Done in one cycle,
that path ran from the partition's pins through the key compare, the history
valid bits and the decision into the output register, and missed by 1.96 ns on
global-route wires (run record *Top congestion at global route*). The first
stage therefore registers the key compares and the second applies the history
valid bits and registers the decision, so that a cycle carries at most one
wire along the strip.

Each slice is a module of its own (``tlk_merge_slice``), because the layout
can fence logic only by module instance. A slice holds its quadrant's key
history and makes every compare that reads it: both neighbours' keys against
the history, and the right neighbour's key against the quadrant's own key of
the same cycle. The neighbours' keys and valid bits come in during the first
stage, and in the second one hit bit goes back to each neighbour, so the
history's 1,296 stored bits per quadrant (27 keys of 48 bits) stay in their
slice. Every slice also counts its own history slot, so that no pointer runs
along the strip. Synthesis keeps the slice's borders (``keep_hierarchy``).
Optimised across them, the hit logic moved into the reader's slice, and the
flags, the same-cycle flag and the history valid bits crossed to it in place
of the hit bit. With 16 cycles of history the kept borders cost 250 of the
top's 24,284 cells.

Candidates take three edges to reach the partition and a fourth to be
written into the hit store. The window read is two edges after the seed's
partition input register and forwards a write of the same edge, so a
candidate of the seed's cycle or of the three cycles after it is seen when the
queue is empty.

Sizes
-----

The size parameter ``SECTORS`` (sectors per superlayer) may lie between 64
and 160; it is set to come nearest the estimates of 21,000 cells per partition
and 22,000 of the top's own. The first synthesis of the full RTL gave:

==========  ===================  ==============
SECTORS     partition cells      top cells
==========  ===================  ==============
64          26,069               not run
96          29,242               not run
128         31,499               24,719
160         34,147               not run
==========  ===================  ==============

The partition is larger than estimated at every size, so ``SECTORS`` = 64,
the bottom of the range, comes nearest. It gives 16 sectors per quadrant and
32 hit-store entries per outer superlayer (the quadrant plus 8 sectors of
overlap each side). The table address is {bin, left-right, quadrant sector}:
4 bits of sector leave 4 bits, 16 bins, for the drift-time bin. The counts
above come from quick synthesis runs of each unit's RTL without scan; the
flow's own counts are recorded with its runs.

Time tags
~~~~~~~~~

A seed waits at most ``QDEPTH`` = 8 cycles in its queue and sees candidates up
to 3 cycles newer than itself, and a candidate can link when it is at most
``LINK_EARLY`` = 16 cycles older. The oldest entry that can link is therefore
8 + 3 + 16 = 27 cycles old at the window read, and a tag of 6 bits gives
2^5 = 32 > 27, so no linkable entry is ever cleared by the expiry rule and
ages modulo 64 are exact.

Merge history
~~~~~~~~~~~~~

Two copies of one track come from seeds that link the same candidates. A seed
links candidates from 16 cycles older to 3 cycles newer than itself, so the two
seeds arrive up to ``LINK_EARLY + LINK_LATE`` = 19 cycles apart, and their
queue waits differ by up to ``QDEPTH`` = 8 cycles. The copies therefore leave
their partitions up to 27 cycles apart, and the history covers ``HIST`` = 27
cycles. For example, seeds of cycles ``a`` and ``a + 19`` that both link a
candidate of cycle ``a + 3``, the second behind a full queue, give their
tracks in cycles ``a + 20`` and ``a + 47``. Two candidates that meet in a key
comparison can be at most 27 + 8 + 16 + 3 = 54 cycles apart in arrival,
below the tag period of 64, so equal tags mean the same segment.

Clocking
--------

``clk`` enters at the middle of the west edge. A spine carries it to the middle
of the strip, and a balanced tree spreads it east and west, so the four
quadrants see the same insertion delay. SRAM and partition clock pins hang on
the register tree, with the partitions' own insertion delay allowed for. The
spine and the H are the clock script's own nets, held from repair, so every
input on them has an antenna diode beside it. The builder's buffers join
the fence of their registers, as the merge slices and queues have one. The
trees under the quarter taps are built to a slew of 0.25 ns at the register
pins at ss, 0.2 ns behind clock gates, which stands for about 150 ps at the
typical corner. That doubles the clock cells against a tree built to
0.5 ns, and leaves 327 of 10,449 pins over 150 ps (run record *Top
closure*). A tree designed for the strip's two bands gave sharper clock
edges still but did not route (run record *Top clock tree*).

==========  ===========  ===========================================  ====================
mode        clock        case analysis                                timed
==========  ===========  ===========================================  ====================
func        9.615 ns     scan_en 0, test_mode 0, bist_en 0            functional paths
shift       40 ns        test_mode 1, bist_en 0, scan_en live         shift and capture
bist        9.615 ns     scan_en 0, test_mode 0, bist_en 1            collars and BIST
==========  ===========  ===========================================  ====================

Clock gates are ``sky130_fd_sc_hd__sdlclkp_4`` cells behind the wrapper
``tlk_clock_gate``, with ``scan_en`` on their test pin. They gate the data
registers of hit-store entries and pipeline stages, each enabled by the valid
bit of the stage that feeds it, and the configuration and history registers.
Valid bits are never gated. Every enable is ORed with the internal reset and,
in the hit store, with the tag clear, so that reset and expiry reach every
register behind a gate.

Reset
-----

``rst_n`` is registered at the west edge and passed through a registered tree
of depth 4 to every register of both levels: stages 1 and 2 are at the top,
and each partition adds stages 3 and 4 behind its pin. All registers therefore
enter and leave reset in the same cycle. The minimum reset length of 6 cycles
covers the tree (4), the clock-gate latch that must open on the reset (1) and
the clearing edge (1).

Memories
--------

Each quadrant has a window table and an offset table, both
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros behind the wrapper ``tlk_sram``.
Port 1 serves seeds: the queue head drives the address, the macro latches it on
the rising edge and delivers data after the falling edge, and a register
beside the macro captures it. The read therefore has half a cycle, so the
capture register sits within about 50 um of the ``dout1`` pins and no BIST
logic lies between them. Port 0 serves configuration writes and BIST. A
configuration write reaches a write register beside the macro one cycle after
decoding; when it meets a seed read at the same address in the same cycle, the
seed takes the write register's data.

The macro has only a typical Liberty view, so every SRAM timing figure is an
estimate with a 10% derate. The functional SRAM paths (read address, read data
and configuration writes) must keep 0.5 ns of setup slack with the collars in
place.

The BIST controller at the west drives all eight collars in parallel through
three registered stages, and the fail flags return through three stages. The
configuration decoder samples ``bist_en`` with the segments, so a table write
follows the mode of its own configuration cycle, also where ``bist_en``
changes during a reset. Each table access delays ``bist_en`` by three
registers, to the cycle in which a table write reaches port 0, and its
collars give both ports to the controller's command while that copy is 1 and
to the functional requests otherwise. The selects are therefore static in
func and bist, and the write enable drives only the chip selects. The run
is a March C- on port 0 with a solid and a checkerboard background and a
read march on port 1 with port 0 writing the backgrounds. A run overwrites
the tables, so a reset and a reload follow it.

Floorplan
---------

The strip is about five times as long as it is tall. From west to east:

    | west | S0 | P0 | P1 | S1 | S2 | P2 | P3 | S3 | east |

Each Sq is the stack of quadrant q's two SRAMs and each Pq a partition. The
quadrants are placed in mirrored pairs, so that every partition sits beside its
own SRAM stack and the partitions of a pair are one channel apart.

Outline
~~~~~~~

The plan started from a partition of 480 um. The first synthesis gave
288,706 um2 of cells per partition at 64 sectors, and 58% of the rows for
those cells needs 0.50 mm2. With the height held to the SRAM stack, the
partition becomes 581.44 x 878.56 um (run record *Floorplan and placement
runs*). The bands and channels are set by wiring, not by cells. The first
routes of the whole top overflowed in the north band over S1 and S2, where
the bus, the input stage, two stations and two queues meet, and at the
channels' mouths in the south band under the merge, whose history grew to
27 cycles (run record *Top routing*). At 150 um the detailed route still
stopped at 51 markers in the middle of merge slice 2, and 190 um took it to
17. Block edges snap to the 6.9 um routing grid, which makes the channels 43
to 48.3 um.

==========================  =======================================  ==========
item                        derivation                               um
==========================  =======================================  ==========
west zone                   clock entry, scan and BIST pins, BIST    100
                            controller, S0's port-0 logic
SRAM stacks                 4 x 683.1                                2,732.4
partitions                  4 x 581.44                               2,325.8
channels                    7 x 43 to 48.3, on the routing grid      about 320
east zone                   S3's port-0 logic                        60
width                       with core margins                        5,535.2
south band                  merge, output and capture registers      190
SRAM stack                  2 x 416.5 + 38.9                         872
north band                  input stage, stations, segment bus       240
height                      with core margins                        1,330.1
==========================  =======================================  ==========

The die is therefore about 7.4 mm2, above the statement's estimate of
4.5 mm2 because the macro is 0.285 mm2 rather than 0.25, the partition is
larger than estimated, and the segment bus and the merge need their bands.
Every channel between hard blocks is at most 50 um wide.

SRAM orientation
~~~~~~~~~~~~~~~~

In R0 the macro has its port-1 read data and most port-1 address pins on its
north edge, ``csb1`` on its east edge, and port 0 on its south and west edges.
In each stack the window table sits below in MX and the offset table above in
R0, so port 0 of both faces the 40 um channel between them. The two tables
share their write data, and with port 0 facing outward those nets ran
straight across the stack; facing the channel, they stay in it, which cut
the first global route's overflow from 34,426 to 25,618 tracks. The read data
then face the north and south bands, where the capture registers sit in
strips under ``dout1``. S0 and S2 keep this orientation; S1 and S3 are
mirrored about the vertical axis (R180 and MY), so the east-edge pins of every
stack face its own partition.

Segment bus
~~~~~~~~~~~

Any candidate can belong to any quadrant, so the 400-bit bus crosses every
vertical cut of the strip, with about 100 other long nets beside it
(configuration, reset, BIST stations and the partitions' scan chains). The
plan first counted met5 over the blocks as room for about 200 of them
(873 um / 3.4 um gives 256 tracks). The first global routes showed that this
room cannot be reached: met5 runs horizontally and the blocks leave no
vertical track above them, so a net gets onto met5 over a block only through
a channel, which is the scarce resource. The bus therefore runs on met1 and
met3 in the north band. In its middle the band's upper 87 um carry 109 to
191 nets on met1 and 125 to 144 on met3, against 255 and 127 tracks, and the
lower 80 um of rows hold the input stage, decoder and stations. Measured with
the detailed router's real capacity on met1, that band of 180 um overflowed
by 27,500 tracks, and 240 um took it to 2,500 (run record *Top routing*). The
top's cells use the rows of the
stations, the queue and collar channels, the west and east zones and the south
band; the upper part of the north band is a placement blockage kept for the
bus. Segment pins are grouped by superlayer over the middle half of the north
edge, superlayer 2 at the centre, so that no candidate travels more than about
2.5 mm to a station.

Utilization
~~~~~~~~~~~

The RTL was frozen at commit c7ecd43, and the utilization below is that
of its synthesis. Since then it has changed only where review rows D1 and D2
repair it, which leaves the partition's synthesis as it was and gives the top
33,412 cells of 382,024 um2. At the freeze the partition has 288,706 um2 of
cells and the top 381,228 um2 (33,383 cells). The partition's core of 575.92 x 873.12 um holds them at
57.4%, so its outline stays as it is for the target of 58%. For the top, 54%
of its rows would be 705,978 um2, but the rows that its bands and channels
hold are 1,870,755 um2 (20.4% at synthesis, 31.5% placed). The bands are
sized for the wiring, as the table above says, and cutting them back to what
54% gives would bring back the overflow of the first routes. The outline that
joins the limits is therefore 5,535.18 x 1,330.08 um for the top and
581.44 x 878.56 um for the partition. The limits' area goal for the top,
6,100,000 um2, is not met. Three outlines nearer it were tried (run record
*Top outline against the area goal*): at the goal the placed cells did not
legalise, 6.76 mm2 doubled the global route's overflow and missed setup by
0.73 ns, and 7.08 mm2 failed detailed routing. The top grew by 40.8 um in height
after RTL freeze, for the merge band's routing.

Power
-----

The static IR drop limit of 3% per rail is split as 2% at the top and 1% in
the partition, because the drops of the two levels add. At 1.8 V that is
36 mV and 18 mV. Each SRAM is taken at 5 mW. Partitions route and carry their
supply pins on met1 to met4; the top joins them and the SRAMs on met5. The
chip's grid meets the strip along its north and south edges, so the top's
supply sources are placed there and not on every strap. The current of a
partition's middle then has about 430 um to travel north or south. The top's
met4 reaches the partitions only through the channels, so two met5 straps
8 um wide lie just inside each partition's south and north edges, over the
partition's own met4 straps, and carry the current in over the whole width.
The partition's met4 then takes it to the middle (run record *Top routing*).
The regular met5 straps start 55 um above the core's edge, so that no
regular strap overlaps an edge strap. Started at 40 um, one of them
overlapped the south VDD edge strap, the grid generator left that one out,
and VDD dropped 2.10% against the top's 2% (run records *Top clock tree*
and *Top closure*).

Timing budgets
--------------

=========================  ====================  ========================================
interface                  budget                reason
=========================  ====================  ========================================
``seg_data``               3.8 ns max, 0.15 min  the finders abut
``trk_data``               4.3 ns max, 0 min     decision logic sits deeper
scan, BIST, ``rst_n``      half the period       pins on the west edge
=========================  ====================  ========================================

The partition registers every port within about 50 um of its pin, so its own
share of a boundary path is small: about 0.5 ns for an input and 0.9 ns for
an output. The top carries the long wires and the merge, so it gets 70% of
the period at every partition port.

=================================  =====================  ======================
partition ports                    max delay              min delay
=================================  =====================  ======================
``cand_``, ``seed_``, ``cfg_``,    6.73 ns (func),        0.15 ns
``rst_n``, scan inputs             28 ns (shift)
``trk_``, scan outputs             6.73 ns (func),        0 ns
                                   28 ns (shift)
=================================  =====================  ======================

The minimum of 0.15 ns is the fastest top flip-flop's clock-to-output at the
fast corner (0.176 ns) less the early derate, with no credit for wire.

All budgets count from the mean clock arrival at the registers. The finders
are built with the same kit, and its fastest flip-flop
(``sky130_fd_sc_hd__dfxtp_1`` at ff_n40C_1v95) switches Q 0.166 to 0.183 ns
after CLK into 0.5 to 3.8 fF, or 0.157 to 0.174 ns after the early derate of
0.95. The finders abut, so no wire delay is credited, and the minimum input
delay on the segments is 0.15 ns in every mode. Hold buffers must stay under 2%
of each level's cell area in every mode, scan shift included.

Scan
----

Scan uses mux-D flip-flops, swapped in after the floorplan and stitched by
location after a first global placement. Chains hold at most 1,000 flops and
are balanced within 10% in each level. Each partition has its own chains on its
own scan ports; the top pins carry the top's chains and all four partitions'
chains. No chain passes between levels: a partition's chain runs from a top
scan pin straight to the partition's port and back out to its own top pin,
with no top flop on it, so the chains need no lockup latch. Every
``scan_out`` is its chain's output ANDed with ``test_mode`` at the pin, so it
is 0 outside scan test and shows the chain's last flop during it, the capture
included. ``test_mode`` also holds both SRAM ports deselected.
