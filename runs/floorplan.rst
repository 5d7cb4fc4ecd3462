Floorplan and placement runs
============================

These runs take both levels from the synthesized netlists through floorplan,
scan swap, first placement, scan stitch, repair and legal placement, and
then through a first clock tree. The partition's abstract and its timing
views for the slow, typical and fast corners were written from its placed
database, and the top was placed with them. Every timing figure below is an
estimate: wires are estimated from the placement at the slow corner
(ss_100C_1v60), the SRAMs have a typical view only, and the top sees the
partition through its placed abstract. The netlists are those of the
synthesis run of this record (27,041 cells in the partition, 24,287 in the
top).

Results
-------

==========================  ======================  ======================
figure                      ``tlk_linker``          ``tlk_top``
==========================  ======================  ======================
die                         581.44 x 878.56 um      5,528.28 x 1,169.60 um
free rows                   502,847 um2             1,278,461 um2
utilization at synthesis    57.4% (target 58%)      22.1% (target 54%)
after scan swap and taps    67%                     not measured apart
placed, repair included     73.8%                   37.8%
scan chains                 7 of 945 to 946 flops   9 of 877 to 878 flops
setup WNS / TNS, func       +0.475 / 0 ns           +0.404 / 0 ns
setup WNS, flow SDC         +0.48 ns                +0.40 ns
hold WNS, func (ideal)      +0.414 ns               +0.470 ns
after the first tree, flow  +0.18 / +0.10 ns        -0.56 / +0.19 ns
global route overflow       not routed              26,298 tracks
floorplan check             27 of 27 passed         94 of 94 passed
==========================  ======================  ======================

The tree figures are setup and hold WNS with the flow SDC, where scan
enable stays live. The top's placed utilization counts its cells over the
rows its cells may use, with the bus blockage and the soft channel blockages
left out.

The partition's worst path is inside the fit, ``u_fit.sum1_8[0]`` to
``u_fit.sum2_9[53]`` (+0.475 ns). The top's three worst run from
``scan_in[33..36]`` to ``u_linker3`` (+0.404 ns). They are shift paths that the
partition's timing view keeps in func mode, since case analysis on
``scan_en`` does not pass into the view. The first functional ones run from
``u_linker3`` into ``u_merge.g_history[3]`` (+0.63 ns).

.. image:: tlk_top_place.png

.. image:: tlk_linker_place.png

Top congestion
--------------

The first global route of the placed top (clock nets left out) ends with::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    met1            720899        293542           40.72%             2 /  0 / 987
    met2            589272        249422           42.33%             0 /  8 / 12568
    met3            425688        211200           49.61%             2 /  0 / 1281
    met4            400150        114240           28.55%             0 /  2 / 11002
    met5            243742         85944           35.26%             2 /  0 / 460
    Total          2379751        954348           40.10%             6 / 10 / 26298

The north band carries the bus. The report lists 20,000 overflowing gcell
edges with 18,226 tracks of overflow between them, and 95 of those tracks
lie in the north band. 14,976 lie over the blocks, nearly all vertical on met2
and met4, which have no tracks there, and 3,013 in the channels. The nets
that still cross the blocks run between the north and south bands or along
a stack, and the router takes the overflow rather than a detour through a
channel. The top does not route yet.

The overflow came down in these steps, all on the same netlists:

========================================================  ==============  ==========
change                                                    overflow        func WNS
========================================================  ==============  ==========
south band 80 um, merge in a region of its own            76,755          -0.41 ns
repair buffers beside the merge join its group            52,448          -0.25 ns
south band 120 um                                         34,426          +0.50 ns*
port 0 of both SRAMs facing the stack channel             25,618          +0.50 ns
one tie cell per constant input                           25,201          -0.88 ns
capture registers and partition-pin buffers in the band   26,736          +0.18 ns
capture registers in strips under dout1                   26,298          +0.40 ns
========================================================  ==============  ==========

\* with the flow SDC. A second run of the sixth row's setup gave +0.58 ns, so
the merge paths move by a few tenths from run to run.

The merge is 154,000 um2 at synthesis, half the top's logic, and did not fit
the planned 60 um band. Placed freely it spread into the channels and the
north band, and its nets ran over the blocks. In a region of its own it
pushed its repair buffers into the channels, until those joined its group.
The band was then raised to 120 um, which cut the overflow by a third.

The top offenders after that were the write data of each quadrant's tables:
one net drives ``din0`` of both SRAMs of a stack, and with port 0 facing out
it ran straight across the stack. With the window table in MX (R180 in the
odd quadrants) and the offset table in R0 (MY), port 0 of both faces the
stack channel and those nets stay in it. dout1 now faces out, so the window
table's capture registers sit in the south band and the partition's
``seed_window`` pins moved to its bottom corner, ``seed_offset`` to the top.

The placer treats a region as a fence. With only the merge in the south band,
the window tables' capture registers and the buffers at the partitions'
``trk_`` pins were pushed out of it. The partition outputs then drove up to
300 um of wire (1.5 ns slew), and func WNS fell to -0.88 ns. Adding them to
the band's groups restored +0.18 ns, and strips of their own, 24.5 um under
each window table's dout1 pins, leave 30 of the 128 dout1 pins over the
SRAM's 0.03 pF limit, by 0.02 pF at most.

First runs on an earlier netlist (34,400 cells in the partition, 675 um wide)
overflowed by 125,000 tracks with the merge placed freely in a 60 um band,
and by 158,000 with it fenced into an 80 um band. In the first of them the
clock net, routed before its tree, headed the list of offenders, so the
congestion run leaves the clock nets out since.

Partition
---------

On the earlier netlist, with the placer free to size and buffer during
timing-driven placement, the partition ended at 76% (444,829 um2, func SDC,
WNS +0.50 ns). The placer put that area into buffers and sizes for the clock
and for the slew, load and fanout limits. With that turned off and the limits
left to ``repair_design`` it ended at 72% (419,422 um2, WNS +0.19 ns), so the
flow keeps it off. The flow SDC cost about four more points there, for the
buffer tree of ``scan_en`` to every SCE pin, which it times at the functional
clock with the top's 70% share of the period.

The partition's outputs get ``buf_4`` port buffers, because they drive the
top's long wires to the merge. On the earlier netlist that took the top's
func WNS from -0.52 to -0.02 ns.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` passes on both placed DEFs. To see it fail,
the top's DEF was copied with the window SRAM of quadrant 0 turned from MX to
MY::

    FAIL g_quadrant\[0\].u_table.u_window_sram.u_macro (MY) has its port-1 address toward u_linker0
    FAIL g_quadrant\[0\].u_table.u_window_sram.u_macro has port 0 on its north edge, inside the stack, and dout1 on its south edge
    2 of 94 checks failed

and it exits 1. Pointed at a DEF that does not exist it prints
``FAIL cannot check: missing input`` and exits 1 as well.

Open
----

* The top's global route overflows by 26,298 tracks, mostly vertical over
  the blocks. The nets that cross between the bands need channels or a
  placement that keeps their ends in one band.
* The placed partition is at 74% on met1 to met4. The tree and hold repair
  will add more, so it may not route at this outline.
* The top still has 76 pins over the 0.75 ns slew limit and 30 SRAM dout1
  pins over 0.03 pF after placement.
* The first clock trees are stock trees. The spine of the clock plan is not
  built, and the top misses setup by 0.56 ns with the flow SDC after its
  tree.
* Not run: hold at the fast corner, extracted parasitics, the power grid
  check, IR drop, and detailed routing at either level.
