First synthesis of both levels
==============================

We synthesized the partition on its own and the top with the partition as a
black box, at the slow corner (``ss_100C_1v60``) with registers kept by name.
The sizes were taken at ``SECTORS`` = 128, the planned value, on commit
d0334ee, and then at 64, 96 and 160 in scratch copies of the RTL that differ
only in the package. Commit 640b995 later set 64, with the same RTL as our
copy. The plan's estimates are 21,000 cells per partition and
22,000 of the top's own.

Results
-------

=========  ===========  ==========  ============  ==========  ==========  ===============
SECTORS    partition    partition   partition     top cells   top flops   all levels
           cells        flops       area (um2)                            (4 x part + top)
=========  ===========  ==========  ============  ==========  ==========  ===============
64         27,041       6,620       288,706       24,287      7,901       132,451
96         30,273       7,273       317,236       26,209      8,317       147,301
128        32,795       7,849       342,938       25,642      8,285       156,822
160        35,086       8,425       369,748       26,203      8,361       166,547
=========  ===========  ==========  ============  ==========  ==========  ===============

Cells are standard cells, clock gates included; the top's count leaves out
the eight SRAMs and the four partitions. Every build met the clock by the
synthesis estimate, by 0.008 to 0.11 ns, for example at 128::

    Note: [FLOW-040] 32795 cells, 7849 of them registers, area 342937.6; the clock of
    9.61 ns is met with 0.008 ns to spare, by an estimate of the layout

The partition grows by about 85 cells per sector, nearly all of it in the hit store
and the window read. At 128 these take 11,114 and 7,009 cells, while the
nearest-candidate search (7,019) and the fit (5,231) do not depend on
``SECTORS``. At 64 the partition still has 27,041 cells, 29% over the
estimate, and no value in the range reaches 21,000. The top does not follow
``SECTORS`` at all: the track merge alone takes 14,579 cells at 128 (13,573
at 64), because each quadrant compares its key against both neighbours'
16-cycle histories. The seed queues take another 4,245.

Keeping the registers by name costs little: the partition at 128 had 32,556
cells with the registers free, against 32,795 kept.

Decision
--------

``SECTORS`` = 64 comes nearest to the estimates, and the package now sets
it. Its figures are 27,041 cells per partition and 24,287 at the top, so
both levels stay above their estimates (by 29% and 10%), and the remaining
excess lies in the merge, the nearest-candidate search and the fit, which no
size parameter reaches.

Scan chains follow from the flop counts at 1,000 flops a chain at most:

=========  ===========  ==============  ===========  ==============
SECTORS    partition    chains          top          chains
=========  ===========  ==============  ===========  ==============
64         6,620        7 (946 each)    7,901        9 (878 each)
128        7,849        9 (873 each)    8,285        9 (921 each)
=========  ===========  ==============  ===========  ==============

At 64 the package's ``SCAN_LINKER`` = 7 and ``SCAN_TOP`` = 9 fit, and
``make scan-chains`` checks them against each new synthesis. The chains are
balanced to within one flop.

First placement
---------------

Both levels were then placed at 64 with the layout constraints (functional
clock, scan enable live). The partition closed with 0.425 ns of setup slack
and 0.412 ns of hold. The top missed by 3.665 ns (TNS -460.7 ns), on paths
from the partitions' ``trk_`` pins through the merge into its output and
history registers::

    Startpoint: u_linker3 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_merge.g_output[3].track[21]$_SDFF_PP0_
        1.970    1.970 ^ u_linker3/trk_key_tag[20] (tlk_linker)
                12.689   data arrival time

The partition's view gives 1.97 ns from the clock to ``trk_key_tag``, within
its share of 2.58 ns, but into 49 fF of top wire against the 10 fF of its
budget. The merge itself then takes about 10.7 ns, against the 6.73 ns that
the budget leaves the top, and placement added 19,337 repair buffers and
inverters around it. No split of the cycle closes this, so the merge needs
another register stage or a shallower compare.

Not checked
-----------

The slack figures rest on the synthesis estimate of the layout, with the
partition as a black box at the top and a typical-only SRAM view. No
equivalence check was run on these netlists.
