Top clock tree
==============

The top's tree (``flow/tlk_top/clock.tcl``) is a spine of ``clkbuf_16``
cells from the west pin along the middle of the strip to the channel
between S1 and S2, an H of two levels to four quarter taps at the middle
of the strip, and one tree from the builder under each tap, built to
0.5 ns at the slow corner after the trees behind the clock gates. Sign-off
reads its clock-pin slew at the typical corner against 150 ps, and 5,495
of the 10,449 register clock pins were over, up to 453 ps. These runs tried
a tree designed for the strip's bands, and then gave the trunk diodes.

Where the slew comes from
-------------------------

The top's registers lie in three places: 6,300 in the south band (the
merge), 3,300 in the north band (input stage, stations, queues) and 1,300
in the channels. A quarter tap sits at the middle of the strip, so each
quarter's tree has to reach both bands through the channels, up to 600 um
away. The gates' own nets were worse. Synthesis gives one gate to each
enable, and placement follows the data: the registers behind one station
candidate's gate were spread over 2.1 mm of the north band, the BIST
controller's over 2.0 x 0.9 mm, and a table's write-data gate over 1.9 mm.
Their trees came out up to 1.6 ns apart, which broke hold by 1.8 ns on the
o3 outline (run record *Top outline against the area goal*).

The tile tree
-------------

The tree that we tried instead keeps the spine and runs a binary trunk
along the middle of each band, to a tap in the middle of each of 16 tiles
(345 um). Every register goes to the tap of its band and tile, and every
clock gate whose registers lie in several tiles is copied once for each
further tile, with the same enable and test inputs (330 copies). The
builder then builds the gates' trees and the tiles' trees, with
``-max_sink_slew`` at the slow corner, and delay cells in front of early
taps even out the tiles' means. Each trunk input got a diode.

==============================================  ===============  ===============
figure, global route of the 190 um band         quarter taps     tiles (D4)
                                                (b7)
==============================================  ===============  ===============
clock cells (trunk, tree, delay)                1,045            2,404
register clock pins over 150 ps, typical        6,368            1,070
worst register clock-pin slew, typical (ps)     850              498
slow setup / hold after repair (ns)             +0.363 / +0.165  +0.488 / +0.018
fast hold after repair (ns)                     +0.005           -0.056
detailed route                                  0 markers        4,374 left, the
                                                                 router gave up
                                                                 after 5 rounds
==============================================  ===============  ===============

The slews fell by a factor of six, but the tree did not route. An earlier
run of the same tree with the builder's non-default rule on half of its
levels stood at 139,126 markers after two rounds and was stopped. D4 has
no such rule, and its route came down to 4,374 markers and stopped
falling. 2,261 of those markers involve clock nets, and 1,830
lie in one 250 x 50 um window at the mouth of the channel between S2 and
P2, where merge slice 2, the capture strip of S2 and P2's ``trk_`` pins
already meet. The tile tree doubled the clock cells there (gate copies,
leaf buffers for the tighter slew, and the 288 delay cells of the tile
balance, which raised the latest tile by 0.34 ns in 12 rounds without
settling). On the o3 outline (150 um band) it failed with 13,026 markers,
with the hot spots at the south trunk's branch points. Cutting the clock
wiring at that mouth, by fewer gate copies and a balance that aims at a
fixed target, is the next step and was not tried.

Diodes on the trunk
-------------------

The trunk's nets are made by the clock script and held ``dont_touch``, so
the router's antenna repair passes them by. Three of them broke the rule
(``clock_quarter_5_net`` on met4 at 2,834 against 400, ``clock_spine_4_net``
on met5 at 3,982 against 3,872). The script now puts a ``diode_2`` beside
every input on a trunk net (97 in the final layout) before it holds the
trunk, and sign-off finds no clock net over the ratio.

Late clocks in merge slice 2
----------------------------

Each layout that moved the met5 straps (b6 and b8 of run record *Top
routing*, and H here) missed hold by 0.1 to 1 ns in merge slice 2's history,
and so did the tile tree. Sign-off's path on H shows why::

    1.2925  7.5838 ^ u_merge.g_slice[2].u_slice.g_history_key[25].u_gate.u_gate/GCLK
    0.8384  8.4222 ^ clkbuf_0_u_merge_g_slice_2__u_slice__00012_/X

The gate drove 274 fF with a slew of 1.23 ns, and its registers were
clocked 1.3 ns after those of entry 1. The gate stood among its registers,
but the tree builder's buffers did not: they join no group, so legalising
put them outside the merge's fence, 300 to 700 um away above the band and
in the channel between S1 and S2. Which gates suffered moved with every
change of the placement. Moving the gates to the middle of their registers
did not help (hold -1.04 ns at global route). The script now adds every
buffer whose loads all lie in one fence to that fence before the tree is
legalised (541 buffers), which took the first global route's hold at the
slow corner from -0.38 to +0.15 ns before any repair, and the overflow from
16,882 to 10,812 tracks.

Both edge straps
----------------

With the regular met5 straps 55 um above the core's edge in place of 40 um,
no regular strap meets an edge strap and the grid generator draws all four
edge straps. Static IR then passes (H), where the layout with 40 um drops
2.10% on VDD. With the fence fix, that grid (K) left one setup end of BIST
mode at -0.54 ns in sign-off (a collar's ``or3_1`` driving 24 loads), and
an ECO that repaired setup to a 0.4 ns margin cleared it in the flow's view
but left 7 router markers. The layout therefore keeps the 40 um grid.

======================================  ===========  ===========  ===========  ===========
sign-off figure                         b7           H            K            J (kept)
======================================  ===========  ===========  ===========  ===========
met5 straps from the core edge (um)     40           55           55           40
trunk diodes, tree buffers in fences    no           diodes       both         both
worst setup (ns)                        +0.055       +0.030       -0.541       +0.058
worst hold (ns)                         -0.0078      -0.083       met          +0.003
antenna nets                            24           12           5            6
register clock pins over 150 ps         5,495        5,364        4,952        5,113
port skew in shift (ns, at most 1.2)    met          1.321        met          1.249
slew / capacitance misses at ss         832 / 121    1,118 / 143  1,075 / 150  741 / 116
VDD drop (%, at most 2)                 2.11         met          met          2.10
======================================  ===========  ===========  ===========  ===========

b7 is the layout of run record *Top sign-off*, the others are partial or
whole sign-off runs of this record's flow. J is the layout that stands.
