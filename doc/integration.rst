Bidarka-TLK integration notes
=============================

Bidarka-TLK sits in a strip of the trigger ASIC between the segment finders,
which abut its north edge, and the track-decision block to the south. These
notes give what the chip integrator needs beyond the port tables of
*Bidarka-TLK interface specification*. The block is not signed off yet, so the
views listed at the end are not handed over in their final form.

Clock and reset
---------------

``clk`` enters at the middle of the west edge and runs at 104 MHz in
functional and BIST mode and at up to 25 MHz in scan shift. All port budgets
count from the mean arrival of the clock at the block's registers, so the chip
clock must reach ``clk`` balanced with the finders' and the decision block's
registers.

``rst_n`` is synchronous and active low. It must stay low for at least 6
cycles; segments are accepted from the fourth cycle after it rises. ``bist_en``
may change only while ``rst_n`` is low.

Port budgets
------------

=============================  ======================  =====================
ports                          max                     min
=============================  ======================  =====================
``seg_data`` (north)           3.8 ns input delay      0.2 ns input delay
``trk_data`` (south)           4.3 ns output delay     0 ns output delay
scan, BIST, ``rst_n`` (west)   half the mode's period  0 ns
=============================  ======================  =====================

The 0.2 ns minimum input delay on ``seg_data`` is the finders' fastest
clock-to-output; a faster launch needs more hold delay in the block than its
budget allows. Every port is driven by an equivalent of
``sky130_fd_sc_hd__buf_4`` and loaded with 10 fF.

Test
----

The scan ports are on the west edge: ``scan_en``, ``test_mode``,
``scan_in[38:0]`` and ``scan_out[38:0]``. Chains 0 to 10 are the top level's
own (949 or 950 flops each); chains ``11 + 7*q`` to ``17 + 7*q`` are partition
``q``'s (945 or 946 flops each). Hold ``test_mode`` at 1 for the whole scan
test; it keeps both ports of every SRAM deselected. ``scan_out`` is 0 while
``scan_en`` is 0. The tester must strobe ``scan_out`` only from the second
rising edge after ``scan_en`` rises, because the constraints give the path
from ``scan_en`` to ``scan_out`` two cycles.

Memory BIST runs with ``bist_en`` at 1 from a reset: the first ``bist_start``
from the fourth cycle after ``rst_n`` rises starts it, ``bist_done`` rises
12,303 cycles later at 104 MHz, and ``bist_fail[m]`` flags SRAM ``m``
(``2q`` is quadrant ``q``'s window table, ``2q+1`` its offset table). BIST
overwrites the tables, so the design is reset with ``bist_en`` at 0 and its
configuration reloaded afterwards. After a scan test, weights, cuts and
enables are reloaded as well.

Power
-----

The block runs on one supply pair at 1.8 V. The chip's grid meets the strip
along its north and south edges, where the block's supply sources lie. Of the
3% static IR drop per rail, 2% is the top level's share and 1% the
partition's; each SRAM is taken at 5 mW.

Views
-----

The partition's routed GDS, netlist, LEF and a Liberty view per corner are
built by ``make final-linker abstract-linker-final``, and the top's routed
GDS (with the partitions' and SRAMs' layouts), netlist and DEF by ``make
final-top``. The top is not signed off: its open items, with their figures,
stand in ``signoff/pending``, and the layout has one open net and 39 router
markers in the south band. The SRAMs have only a typical Liberty view, so
every timing figure through them is an estimate with a 10% derate.

Checks beside sign-off
----------------------

Sign-off times each level on its own, and the top sees the partition only
through its timing view. The figures below are measured by checks of our own
on the routed layouts, each with a make target.

========================  ======================  ============================================
check                     target                  limit
========================  ======================  ============================================
flat setup and hold       ``check-flat``          no negative slack in func, shift or bist
functional SRAM paths     ``check-flat``          0.5 ns setup slack at the slow corner
skew at partition ports   ``check-flat``          none, the figures are reported
hold-fix share            ``check-hold-share``    under 2% of each level's cell area
========================  ======================  ============================================

The flat runs read both levels' final netlists and the parasitics that
sign-off extracted for each level, the partition's once for each of its four
instances. Each mode is timed in a session of its own, for setup at the slow
corner and for hold at the fast corner, with the SRAM at its typical view and
the 10% derate of the constraints. Hold-fix cells are those that hold repair
added, which it names with the prefix ``hold``, and every delay cell whatever
its name, against all standard cells of the level with taps, fill, the SRAMs
and the partitions left out. ``make signoff`` rebuilds both levels to GDS,
runs sign-off on the partition and then on the top, and then these checks,
the floorplan check on the final layouts and the scan, four-state and BIST
simulations on the routed netlists.
