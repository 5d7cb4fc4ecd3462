Top outline against the area goal
=================================

The locked limits hold the top's die to 6,100,000 um2. Their derivation
counts the hard blocks (4.32 mm2), the top's 381,228 um2 of synthesized
cells at 54% of their rows (0.71 mm2), a placement-free bus band of about
170 um along the 5.5 mm strip (0.94 mm2) and the core margins. At the width
that the blocks and channels set, that is 5,535 x 1,100 um. The routed
layout of run record *Top routing* is 5,535.18 x 1,330.08 um (7,362,190
um2). These runs look for an outline nearer the goal. Every one starts from
the frozen netlist and the routed partition's views, and is judged at
placement and global route before any detailed route.

Wiring demand
-------------

We counted the nets of the routed layout's global route that span 200 um
or more, at vertical cuts of the strip, split by where their pins lie.
Nets with every pin in the north band are the bus and its neighbours, those
with every pin in the south band are the merge's, and the rest cross the
block band in the channels.

==========  ===========  ===========  ==============
cut (um)    north band   south band   through blocks
==========  ===========  ===========  ==============
900         242          106          134
1,800       578          152          139
2,400       627          188          268
2,770       529          139          210
3,400       566          176          270
4,300       378          163          125
==========  ===========  ===========  ==============

Over 600 long nets cross the north band near the middle. Without rows the
band offers met1, met3 and met5, about 3.2 usable tracks per micron after
the router's reserve, so the bus part of the band cannot fall much below
150 um. The merge's nets need little across the strip, but its cells do
not fit a narrow band.

The cells themselves set the other bound. Placed with scan flops, taps and
port buffers, the top's cells take 525,505 um2, 38% more than at synthesis,
and the merge alone takes 279,025 um2 (5,816 flops). Rows at 54% of the
synthesized area would be 70% full before repair.

Outlines tried
--------------

Each outline keeps the block columns and channels, so only the bands and
zones change.

=====  ==============================  ============  ====================================================
run    outline (um)                    area (um2)    bands and fences
=====  ==============================  ============  ====================================================
o1     5,480.90 x 1,112.48             6,097,350     south 40, station rows 25, north 175, west zone 60,
                                                     east zone 40; merge unfenced, queues fenced, density
                                                     0.70
o1b    5,480.90 x 1,112.48             6,097,350     o1 with the queues unfenced too
o2     5,500.68 x 1,229.44             6,762,756     south 115, station rows 65, north 215, west zone 60
o3     5,535.18 x 1,278.40             7,076,173     south 150, station rows 80, north 230
=====  ==============================  ============  ====================================================

=====  ==================  ===================  ====================  ==============================
run    placement           global route         slow setup / hold     after repair on global routes
                                                before repair (ns)    (slow setup / hold, fast hold)
=====  ==================  ===================  ====================  ==============================
b7     legal               16,882 tracks        -2.201 / -0.378       +0.363 / +0.165 / +0.005
o1     19,004 sites short  not reached          not reached           not reached
o1b    18,050 sites short  not reached          not reached           not reached
o2     legal               45,472               -6.620 / -0.881       -0.726 / -0.145 / -0.160
o3     legal               18,343               -2.202 / -1.805       -1.427 / +0.167 / -0.018
=====  ==================  ===================  ====================  ==============================

At the goal (o1) the rows hold 745,963 um2, so the synthesized cells fill
51% of them. The placed cells do not fit: the detailed placer found
19,004 sites too few once fences, halos and blockages were taken out, and
18,050 with the queues free. The outline cannot take the top's cells, let
alone its wires. o2 placed, but the merge in a 115 um band and the stations
in 65 um of rows doubled the overflow and left 0.73 ns of setup after
repair. o3 came close to the routed layout's overflow at global route.

The o3 outline was then carried to detailed routing with the tile clock
tree of run record *Top clock tree*, which held its hold and setup at
global route (+0.520 and +0.042 ns at the slow corner, +0.023 ns of hold at
the fast one). It failed there: 13,026 markers after four rounds, and the
router stopped. The markers lay in the 150 um south band at the merge
slices' centres, where the clock branches of the slices' history gates meet
the merge's own wires, and 5,785 of them involved clock nets. With the
quarter-tap tree, o3 missed setup by 1.43 ns after repair on global routes,
and it was not detail-routed. A fourth outline was not tried.

Result
------

The outline stays at 5,535.18 x 1,330.08 um, and ``tlk_top:goals:die_area_um2``
stays in ``signoff/pending`` with that figure. Three outlines nearer the goal
were tried with well-founded bands. The goal's own outline does not legalise
the placed cells, 6.76 mm2 gives twice the overflow and misses setup, and
7.08 mm2 failed detailed routing with the tile tree and missed setup with
the quarter-tap tree. What limits the top is the merge, over half
of its placed cell area in a band along the south edge, and the bus band,
which must stay free of rows for met1.
