Top routing
===========

These runs take the top from its placement (run record *Top congestion at
global route*) through the clock tree, global and detailed routing to the
GDS. They changed the RTL twice, the floorplan's bands, the router settings
and the clock script, and each change below comes with the run that called
for it. Unless a row says otherwise, timing is the flow SDC at the slow
corner (setup) and the fast corner (hold), on the stated wires, and overflow
is that of the stage's global route.

The partition's views
---------------------

The top now reads the routed partition's views, written one corner a
session from its final database. The slow view gives the ``trk_`` outputs
3.13 ns after ``clk``, since it holds the partition's own tree (2.27 to
2.71 ns at the slow corner, 0.87 to 1.06 ns at the fast one). The top's
clock script aims each partition clock pin 2.5 ns ahead of the mean arrival
at the top's registers.

First route: the one-cycle merge
--------------------------------

On the netlist of the placement record, with the routed views, global route
ended with 886 tracks of overflow at the stock layer settings, and 5,463
after the repair on its wires. The detailed router stopped after its first
pass with 740,958 violations (468,635 shorts on met5) and counted only from
then on::

    [WARNING DRT-9910] 740958 violations are left after 0 rounds; this layout does not close.

The worst global-route path was the merge's, as before: quadrant 3's key
across the strip into slice 0's compare, through the history valid bits and
the decision into the output register.

The merge in two stages and four slices
---------------------------------------

The spare cycle of the latency budget became a second merge stage (latency
19 to 20 cycles, at the limit): stage A registers the key compares, stage B
applies the history valid bits and decides. The first route of that netlist
overflowed in the middle of the south band, on the history's stored bits
(``u_merge.g_history_key[3].g_entry[*].stored[*]``) running to the compares
of far slices. The merge was then split into one module per quadrant
(``tlk_merge_slice``), which keeps its quadrant's history and every compare
that reads it, so only keys and one hit bit per neighbour pass between
slices. The layout fences slice q under partition q, from the middle of one
channel to the middle of the next. A simulation against the one-stage merge
delayed by a cycle, and the equivalence checker against the two-stage
merge, found no difference.

A review of the change found that 16 cycles of history miss copies that
leave up to 27 cycles apart (design review, T1), so ``HIST`` became 27. That
added 2,250 flops and about 9,100 cells to the top (24,284 to 33,412 at
synthesis) and a tenth and eleventh top scan chain.

Calibrating the global route
----------------------------

The detailed router's first pass put far more wire on met5 than global
route had planned for it. Two causes were found by routing the clock
stage's database with the detailed router alone (``-no_timing``, eight
rounds at most):

* The stock layer settings count met1 as almost free, which the cells'
  pins and rails make it not. With the partition's settings (0.4, 0.25,
  0.15 and 0.1 on met1 to met4) the same global route counted 48,600 tracks
  of overflow, not 470.
* Long nets held to met3 to met5 (the long-net rule of the placement
  record) were laid on met5 by the detailed router regardless of their
  guides: 2.07 m of met5 against 0.63 m in the global route.

=======================================  =============  ===========================  ===============
run (clock-stage database)               met5 wire      violations after pass 0      rounds
=======================================  =============  ===========================  ===============
stock settings, long-net rule            2,064,550 um   408,411                      stopped at 0
tracks kept, long-net rule               2,325,698 um   440,582                      stopped at 0
calibrated settings, long-net rule       2,070,431 um   398,703                      stopped at 0
calibrated settings, no long-net rule    569,767 um     65,840                       9,942 after 5
=======================================  =============  ===========================  ===============

The top's global route and the congestion script now use the calibrated
settings, and the long-net rule is gone.

Floorplan bands
---------------

Measured with the calibrated settings, the placement overflowed in the
north band over S1 and S2, where the bus, the input stage, two stations
and two queues meet, and with the larger merge at the channels' mouths in
the south band. Each row is a placement and global route of the whole top
at seed 3.

=============================================  ========  ==========  ===========================
floorplan (north band, south band, channel)    netlist   overflow    note
=============================================  ========  ==========  ===========================
180, 120, 40 um                                HIST 16   30,785      met1 19,707 in the north band
240, 120, 40 um                                HIST 16   8,257
240, 120, 40 um, 110 um of station rows        HIST 16   11,755      less room for the bus
240, 120, 40 um                                HIST 27   17,129      south band full
240, 150, 40 um                                HIST 27   7,963
280, 150, 40 um                                HIST 27   8,127       more met2 overflow in channels
240, 150, 40 um, queues 60 um into channels    HIST 27   8,762
240, 150, 43 um                                HIST 27   6,509       chosen
=============================================  ========  ==========  ===========================

The die grows from 5,528.28 x 1,199.52 um to the outline in the result
table.

Repairs
-------

With the SDC's slew limit of 0.75 ns, repair at placement added 8,946
buffers, most of them on long nets that the limit cut into short pieces.
The cells' own limit at the slow corner (1.5 ns) needed 5,348 and gave
0.3 ns more slack. The router's repairs also buffered against crosstalk,
which no limit asks for, and that is now off (9,275 to 8,946 buffers at
placement).

Repair of slews on the global route's wires (``repair_design``) added
7,815 buffers in 6,871 nets, took the overflow from 20,187 to 97,487 tracks
and the worst slack from -1.97 to -3.87 ns. The stage now repairs setup and
hold only, which took the slack from -1.97 to +0.12 ns with 1,769 hold
buffers and left the overflow where it was. Tried again at the cells' limit
of 1.5 ns, the same repair of slews still added 2,189 buffers in 1,949 nets
and ended at -3.00 ns with 26,794 tracks of overflow, so it stays out.

Clock pins of the SRAMs
-----------------------

The equivalence check of the first routed netlist failed on ten SRAM clock
pins: the clock script had hung them on tree nets behind clock gates (the
merge's, a queue's, the BIST controller's), so an SRAM stopped whenever that
gate closed. The gate-level bench failed from the clock stage on for the
same reason. Block clock pins now take only the trunk and the quarters'
trees, and the netlist is equal to the RTL register by register.

Detailed route and the routed database's repairs
------------------------------------------------

The detailed route of the chosen floorplan ran 22 rounds in 32 minutes at
eight threads and stopped with 51 markers, its count no longer falling. On
the flow's extraction the routed top misses setup by 2.81 ns at one end
(the window collar's compare in quadrant 2, behind an ``and3_1`` whose wire
went round: 0.36 pF and a 5.3 ns slew) and 0.07 ns at another, and 1,902
nets break the antenna ratio. Each repair on the routed database was tried
from the same routed database:

===============================================  ========  =============  ==========
repair on the routed database                    markers   antenna nets   setup WNS
===============================================  ========  =============  ==========
none (as routed)                                 51        1,902          -2.81 ns
timing on extracted wires, diodes, router        1,857     156            -2.23 ns
diodes, router                                   2,762     177            -2.33 ns
metal bridges, router, stopped in round 2        7,182     --             --
marker windows alone (``finish_route``)          39        1,902          -2.81 ns
===============================================  ========  =============  ==========

Every repair that added cells or moved wires set the router off again, and
it stopped thousands of markers short, because the routing is still crowded.
The eco stage therefore mends the markers alone. The diodes need room near
the pins that they protect, most of them at the partitions' and SRAMs' pins
in the channels, and the collar's net needs its buffer before routing. Both
are the next round's work. The collar's net needs a buffer of its own, since
a repair of every slew on the global route's wires costs more than it gains
here.

Result
------

==============================  ==================================  =======================
figure                          before (placement record)           this round
==============================  ==================================  =======================
outline                         5,528.28 x 1,199.52 um              5,535.18 x 1,289.28 um
cells at synthesis              24,287                              33,412 (HIST 27)
overflow, calibrated settings   48,600 at the clock stage           20,945 after repair
router markers                  740,958, router stopped             39 after the eco stage
setup WNS, flow's extraction    not routed                          -2.82 ns (2 ends)
hold WNS, flow's extraction     not routed                          -0.008 ns
hold cells                      not measured                        2.38% (1,890 cells)
equivalence, routed netlist     not routed                          equal, register by register
==============================  ==================================  =======================

Not done in this round: diodes for the 1,902 nets over the antenna ratio,
the buffer on the collar's long net, a clock tree built to the sign-off
limit of 150 ps of clock-pin slew at the typical corner, and met5 straps
dense enough to feed the partitions from the edges within 2%. The sign-off
run of this layout is in the run record *Top sign-off*.

Second round: the merge band, edge straps and static pins
---------------------------------------------------------

The first round's sign-off run (run record *Top sign-off*) left three causes
that one new placement could take on together:

* The merge slices pack to the placement density around the middle of each
  slice, and the south band held 58% of the global route's overflow. The
  detailed route's last markers and both long detours of the slack row sat
  at the mouth of the S2-P2 channel, in the middle of slice 2.
* The partitions took their supply only from the straps that cross them,
  which the channel straps feed from the band edges, and their middles
  dropped 2.6 to 2.9%.
* ``test_mode`` and ``bist_en`` are held by case analysis in the flow's SDC,
  so port buffering and repair left their nets alone. They reach every
  partition and collar, with slews up to 7.3 ns on the global route's wires.

The south band went from 150 to 190 um, wide met5 straps were added just
inside each partition's south and north edges, over its own met4 straps, and
the placement stage buffers and repairs the two static nets with their case
analysis lifted. Each row below starts from the same netlist and changes
one thing against run b3 (b2 and b3 differ only in the tree's slew aim).
Overflow is the last global route of the stage, after repair; timing is the
flow's, at the slow corner for setup and the fast corner for hold.

===========================================  ========  ==============  ==================  ==========================
run                                          overflow  after repair    router              outcome
===========================================  ========  ==============  ==================  ==========================
b1, first round (band 150 um)                19,016    +0.123, -0.070  51 markers, 22      routed, -2.82 ns setup
                                                                       rounds
b2, band 190 um, tree built to 0.18 ns       15,790    +0.200, -0.040  gave up at 14,630   dropped: 2,037 clock cells
                                                                       after 4 rounds      against 1,057, 769 of them
                                                                                           ``buf_16`` leaf drivers
b3, band 190 um, tree at 0.5 ns              15,959    +0.069, +0.011  17 markers, 21      routed, -0.22 ns setup
                                                                       rounds, 37 min      at sign-off
b7, b3 with repair margins on global routes  15,721    +0.363, +0.005  closed, 0 markers,  chosen
(0.3 ns setup, 0.1 ns hold)                                            33 min; its own
                                                                       antenna cure left
                                                                       55 nets
b4, b3 with placement density 0.45           13,391    -0.480, -0.096  not run             dropped: 1,936 slew
                                                                                           violations against 795
b5, b3 with repair of slews on global        25,400    -2.631, -0.067  not run             dropped
routes
b6, b3 with the regular met5 straps moved    11,024    -4.619, -0.376  stopped at 23       dropped: a gated branch of
20 um, so that all four edge straps are                                                    merge slice 2's history
drawn                                                                                      missed hold by 1.0 ns
===========================================  ========  ==============  ==================  ==========================

The tree built to 0.18 ns, which the partition meets the clock-pin slew limit
with, doubled the clock cells at the top, most of them leaf drivers of the
merge's gated history clocks at the channel mouths, and the router gave up on
it. The clocks row therefore stays open.

b3 routed to 17 markers, and its routed setup ends lost 0.29 ns and its hold
ends 0.09 ns against the global route's wires. b7 repairs on the global route
with those margins, 0.3 ns and 0.1 ns past zero. Its detailed route closed
with no marker, and once closed the router cured the antenna violations
itself, from about 2,000 to 55 nets (24 at sign-off). The hold repair did
not reach its margin (+0.005 ns at the fast corner), and one scan end misses
hold by 7.8 ps at sign-off.

In b3 and b7 the grid generator leaves out the south VDD edge strap, which
overlaps a regular VSS strap at this band height. The other three edge
straps are drawn and joined to every partition pin that they cross. Two
layouts drew all four, b6 by moving the regular straps and b8 by moving only
the south VDD strap into the partition, clear of the regular one. Both
placements and trees came out differently, and both missed hold by 0.9 to
1.0 ns at the slow corner in merge slice 2's history after the global
route's repair. The cause was not traced, so b7 stands with three edge
straps, and VDD drops 2.11% where VSS, with both of its straps, drops 1.60%.

Repairs on the routed database were tried again on the new layouts, each
from the routed database of its row:

==================================================  ===========================================
repair                                              result
==================================================  ===========================================
second ``detailed_route`` call on b1's route        51 to 5,559 markers, 1,826 after
(its log says a further call may close the route)   ``finish_route``
hold repair on b3's route (8 ends, 82 buffers),     2,982 markers after ``finish_route``
incremental global route, ``detailed_route``
==================================================  ===========================================

Both set the router off again as in the first round, so the eco stage still
mends markers alone, and on b7 it has none to mend.

=============================  ======================  ======================  ======================
figure                         b1 (first round)        b3                      b7
=============================  ======================  ======================  ======================
outline                        5,535.18 x 1,289.28 um  5,535.18 x 1,330.08 um  5,535.18 x 1,330.08 um
router markers                 39 after the eco stage  17                      0
setup WNS, flow's extraction   -2.82 ns                -0.021 ns               +0.421 ns
hold WNS, flow's extraction    -0.008 ns               -0.082 ns               -0.034 ns
hold cells, flow's count       2.38% (1,890 cells)     2.04% (1,624 cells)     1.98% (1,670 cells)
antenna nets, flow's check     1,902                   2,202                   55
=============================  ======================  ======================  ======================

.. image:: tlk_top_final.png

The routed top b7 before fill, drawn by ``flow/lib/layout_map.py`` from the
eco stage's DEF: SRAM stacks grey, partitions green, merge slices violet
under the partitions, queues red, stations blue, table access yellow.

Not done in this round: the last 24 antenna nets (on the clock trunk, which
repair leaves alone), the south VDD edge strap, a clock tree that meets
150 ps at the typical corner and still routes, and the last hold end. The
sign-off run of b7 is in the run record *Top sign-off*.
