Equivalence, four-state, scan shift and gate-level BIST checks
==============================================================

Bidarka-TLK is built as four copies of the partition ``tlk_linker`` under the
top ``tlk_top``, which holds the eight table SRAMs, the memory BIST and the
scan ports. The sign-off command compares only the final netlist with the
RTL, so we check each level's netlists ourselves as they come out of
synthesis and placement. Four make targets do it, and each takes seconds:

==================  ==========================================  ==============================================  ======
target              runs on                                     passes when                                     time
==================  ==========================================  ==============================================  ======
``equiv``           synthesized netlist of each level, the top  the equivalence checker exits 0 with an         7 s
                    with the partition as a black box           equivalent verdict, for both levels
``sim-fourstate``   RTL, and the synthesized top with the       bench runs ``reset`` and ``workload`` pass,     3 s
                    synthesized partitions                      the outputs start unknown, and no control
                                                                output is unknown once reset has acted
``sim-scan``        placed netlist of each level, the top with  every chain shifts a pattern through exactly    5 s
                    the placed partitions under it              the length traced in the netlist
``sim-bist-gates``  synthesized top with the synthesized        bench runs ``bist`` and ``bist_fault`` pass,    4 s
                    partitions                                  each macro's flag is as its fault, the run is
                                                                under 25,000 cycles
==================  ==========================================  ==============================================  ======

The netlists are variables of the Makefile (``EQUIV_LINKER_NETLIST``,
``GATES_TOP_NETLIST``, ``SCAN_LINKER_NETLIST`` and so on), so the same
targets take the routed netlists when they exist. The runs below were made
on the working tree above commit c0ddfad, with the synthesized netlists of
27,041 cells (partition) and 24,299 cells (top) and the placed netlists of
6,620 and 7,901 scan flops. The bench, the SRAM model and the cases in that
tree already carried the port-1 fault option of the SRAM model and the new
``bist`` and ``bist_fault`` cases, which were not yet committed.

Equivalence
-----------

The reference is the RTL as synthesis reads it, one flat module of word-level
cells. A netlist with scan flops is compared in functional mode: ``scan_en``
is held at 0 and ``scan_out`` is taken off the reference and off a copy of
the netlist.

==============  ===============  ========================  ====================================  ======
level           netlist          claim                     result                                time
==============  ===============  ========================  ====================================  ======
``tlk_linker``  synthesized      register by register      equivalent, 554 compare points        3 s
``tlk_top``     synthesized      registers free, 12 boxes  equivalent, 2,951 compare points      4 s
``tlk_linker``  placed, scan     register by register      equivalent, 6,621 tap cells dropped   3 s
``tlk_top``     placed, scan     registers free, 12 boxes  equivalent                            4 s
``tlk_linker``  final, scan      register by register      equivalent, 34,073 fill and tap       5 s
                                                           cells dropped, 202 load-only cells
==============  ===============  ========================  ====================================  ======

The last three rows ran the same script by hand on the placed netlists and
on the partition's first final netlist, to see that the stitched case works
before the routed netlists are due. Each pass ends in the checker's verdict
line, which the script prints after its own.

The top cannot be paired register by register. Synthesis removed 48 register
bits that nothing reads, the sector bits 7 to 5 that ``u_input_stage`` stores
for each of the 16 candidates (``g_cand[*].stored[18:16]``). The stations
form a 5-bit local index from the sector and never read them. A paired proof
stops at their missing partners with exit 2. The top is
therefore proved with registers free, which takes every power-up state of
the netlist as one of the RTL. On the stitched netlists the checker's guard
against new pulses on clocks and crossings is off, because every flop gains
a reader on the next flop's SCD, often behind another clock gate, and the
guard reports it as a reader that the RTL lacks. The verdict names both
relaxations.

We repeated synthesis of both levels in ``build/verify`` with its inner
stages written out as hints for the equivalence checker. The netlists came
out byte for byte the same, and the partition proved in 10.7 s with the
hints against 3.5 s without. The hints are not needed, so
``tools/synth.tcl`` is unchanged.

Four-state simulation
---------------------

The bench runs in the simulator's four-state mode. Netlists use the kit's
functional cell models with specify blocks off and a unit delay on every flop,
and the SRAM model stands for the macros. A watch module bound into the
bench counts the unknown bits of ``trk_data``, ``bist_done``, ``bist_fail``
and ``scan_out`` at the first falling edge, and checks every cycle from the
one in which the bench arms its own checks (``RESET_DEPTH + 1`` cycles after
``rst_n`` first falls).

==========  ========  ======  =====================  ==============  ==============
source      run       cycles  unknown at the start   cycles checked  unknown after
==========  ========  ======  =====================  ==============  ==============
RTL         reset     347     137 of 174 bits        342             0
RTL         workload  1,751   137 of 174 bits        1,746           0
gates       reset     347     137 of 174 bits        342             0
gates       workload  1,751   137 of 174 bits        1,746           0
==========  ========  ======  =====================  ==============  ==============

The 137 bits are all of ``trk_data``, ``bist_done`` and ``bist_fail``, with
all four valid bits among them. ``scan_out`` is known from the start because
it is ``scan_en`` ANDed with the chains. The gate runs gave the bench's own
figures, 19 cycles of seed latency and 1.0000 seeds per quadrant and clock.

Scan shift
----------

The chains are traced in each placed netlist from every ``scan_in`` bit
through buffers and inverters to the SCD pins, and at the top through the
partitions' chains in their own netlists. The tracer also fails when a flop
is left off every chain, when a chain forks, and when a chain is over 1,000
flops or the chains differ by more than 10% of the longest. A bench then
holds ``test_mode`` and ``scan_en`` at 1 at 25 MHz, flushes every chain with
zeros, shifts a random pattern that starts with a 1, and compares each
``scan_out`` bit in every cycle. Finally ``scan_en`` goes to 0 and every
``scan_out`` must read 0.

==============  ======  =====================================  ===================  ==========
level           chains  traced lengths (flops)                 measured             mismatches
==============  ======  =====================================  ===================  ==========
``tlk_linker``  7       945, 945, 946 x 5                      the same             0
``tlk_top``     9 own   877, 878 x 8                           the same             0
``tlk_top``     28      945 or 946, through the partitions     the same             0
==============  ======  =====================================  ===================  ==========

The longest chain is 946 flops and the spread at the top is 69 flops, 7.3%
of the longest. The traced lengths of each level's own chains are those of
its stitch report (``scan stitch: 7 chains from the north edge, lengths 945
945 946 946 946 946 946``). Every ``scan_in`` bit leads to the ``scan_out``
bit of the same index. No chain inverts its data, because the inverters that
repair put on the chains come in pairs.

Gate-level BIST
---------------

The bench's BIST runs are taken from the design description, so the fault
run follows its plusargs. A second watch module measures the run from the
cycle that starts it to the first cycle with ``bist_done``, and compares
``bist_fail`` with the faults named in ``+sram_fault``.

=====  ===========================  ============  ================  ================
macro  table                        ``bist``      ``bist_fault``    fault
=====  ===========================  ============  ================  ================
0      quadrant 0 window            0             1                 stored
1      quadrant 0 offset            0             0                 none
2      quadrant 1 window            0             0                 none
3      quadrant 1 offset            0             1                 port 1 only
4      quadrant 2 window            0             0                 none
5      quadrant 2 offset            0             1                 stored
6      quadrant 3 window            0             1                 port 1 only
7      quadrant 3 offset            0             0                 none
=====  ===========================  ============  ================  ================

Both runs took 12,303 cycles from start to ``bist_done``. Macros 3 and 6 store
their fault word correctly and only port 1 reads the stuck bit, so the
port-1 read march and its compare after the capture register are covered on
gates. Before the model had this option we had bound a fault of our own onto
``dout1``. It is no longer needed and was removed.

How each check was seen to fail
-------------------------------

Every check was run once on a bad input kept in ``build/verify/bad``:

==================  ================================================  ============================================
check               bad input                                         result
==================  ================================================  ============================================
``equiv``           partition netlist, one ``and2`` in ``u_nearest``  exit 2, the checker names the changed gate
                    made an ``or2``                                   as the suspect
``equiv``           top netlist, one ``and2`` before ``trk_data[1]``  exit 1, not equivalent
                    made an ``or2``
``equiv``           netlist missing, checker replaced by ``true``,    make stops, ``no verdict``, exit 2 with
                    ``EQUIV_WALL_S=1``                                the budget exhausted
``sim-fourstate``   RTL copy without the reset of ``bist_done``       ``bist_done`` x from cycle 5, watch and
                                                                      bench fail
``sim-fourstate``   top netlist with the ``or2`` above                bit 0 of ``trk_data`` x in cycle 5
``sim-fourstate``   RTL run with registers starting at 0              ``the run did not start from X``
                    (by hand)
``sim-fourstate``   simulator replaced by ``true``                    ``no BENCH PASS``
``sim-scan``        partition netlist, SCD of flop 500 of chain 3     the tracer stops after 499 flops
                    tied to 0
``sim-scan``        the same netlist simulated with the good          chain 3 never shows the leading 1,
                    lengths (by hand)                                 70 mismatches
``sim-scan``        partition netlist, SCE of that flop tied to 0     traces, but the shift fails with 81
                                                                      mismatches
``sim-bist-gates``  top netlist with ``bist_fail[5]``'s data gate     ``bist_fail 01001001 against 01101001``
                    input tied to 0
``sim-bist-gates``  ``SIM_TIMEOUT_S=1``, and the partition netlist    ``no end within 1 s``, and exit 1 on the
                    replaced by another file                          missing module
==================  ================================================  ============================================

When these runs were made, the bench ended a failed run with ``BENCH FAIL``
and ``$finish``, and the simulator then exited 0. A check that trusted the
exit code would have passed the bad fault runs, so the scripts also require
the ``BENCH PASS`` line and the watch module's line. The bench now stops a
failed run with ``$fatal``, which gives a non-zero exit code as well.

A missing reset can hide from the RTL run. With the reset of the merge's
history slot pointer removed, the RTL runs still pass. The pointer stays
unknown, but an ``if`` on it takes the else arm, so the history stays empty.
The same RTL synthesized and run on gates puts unknown bits on ``trk_data``
from cycle 96 of ``reset``, and the check fails. This is why the four-state
runs are made on gates too.

Not checked
-----------

* The top's routed netlist did not exist yet, and the partition's final
  netlist was checked by hand only.
* The equivalence claims leave out glitches and clock crossings, and the top
  is proved with registers free.
* The scan check covers shift only. Capture, and the shift paths' timing at
  25 MHz, are left to the sign-off command and the timing runs.
* The simulations use a unit delay on the flops and no SDF, and the
  four-state check covers the ``reset`` and ``workload`` runs only.
* The bench's own X check on ``scan_out`` compares with ``!=``, which is
  false for an unknown value, so an unknown ``scan_out`` passes the bench. The
  watch module covers it.

Scan-enable exception
---------------------

Both levels' SDC give the port-to-port path from ``scan_en`` to ``scan_out``
two cycles, because the tester strobes ``scan_out`` only from the second
rising edge after ``scan_en`` rose. The scan shift simulation asserts that
rule at every strobe. A scratch copy of its driver that raised ``scan_en`` one
cycle before the first strobe failed with::

    SCAN FAIL scan_out strobed 1 cycles after scan_en rose

Capture into shift
------------------

Every ``scan_out`` is now its chain's last flop ANDed with ``test_mode``, so
the capture of that flop can be read before the first shift edge (review row
D2), and the exception above is gone. The scan bench was extended to match.
It loads random data into every chain four times, lowers ``scan_en`` for one
capture edge with ``test_mode`` at 1, and compares each ``scan_out`` with
its chain's last flop before ``scan_en`` rises again. ``sim_scan.sh`` writes
the probes of those flops from the traced chains. The run fails unless at
least one last flop captured a 1 and one a 0. The shift check follows as
before, and then ``scan_out`` must read 0 with ``test_mode`` at 0, with
``scan_en`` at 1 and at 0.

==============  ======  =======  =========  ========================  ======
level           chains  strobes  at 1       changed at the capture    result
==============  ======  =======  =========  ========================  ======
``tlk_linker``  7       28       5          8                         pass
``tlk_top``     39      156      67         53                        pass
==============  ======  =======  =========  ========================  ======

These are the runs on layout N2's routed netlists (``make sim-scan`` with the
final netlists). On copies of the placed netlists with every output AND put
back on ``scan_en`` (the 11 stitched ones at the top and the 28 that
synthesis made from the top's RTL), the same bench failed: 7 chains of the
partition and 77 capture strobes at the top read 0 where the last flop held
1, for example::

    SCAN chain 4 capture: last flop 1000, scan_out[4] 0000
    SCAN FAIL chain 4 capture 0: scan_out[4] 0, expected 1 from its last flop

Note that the last flops of partition chains 0 and 6 and of top chains 1, 7,
8, 14, 24, 30 and 34 captured 0 in all four rounds, since the bench holds
``rst_n`` at 1 and the functional inputs at 0. For those chains the
comparison shows only that ``scan_out`` follows a 0.

BIST mode of a table write
--------------------------

The bench case ``reset_mode`` (review row D1) writes table words around
resets in which ``bist_en`` changes and reads each word later with a seed
whose candidates tell the old and the new word apart. It runs behind the
reset cases as ``+test=reset,reset_sweep,collisions,reset_mode``. On the RTL
of commit 0fe75e3, where the decoder and the collars read the ``bist_en`` pin
some cycles after the configuration cycle, it failed on the first check::

    mismatch cycle 109 slot 1: expected 06dbde27 (time 438 lr 1111 refit 0 mask 1111 sector 19 valid 1),
      actual 06d41e27 (time 437 lr 0000 refit 0 mask 1111 sector 19 valid 1)
    BENCH FAIL first error in cycle 109, 1 in all

With the bench's stop after four errors lifted, 10 of its 14 checks came out
wrong there. On the new RTL all twelve bench runs pass, and the four-state
watch reports no unknown output over the case's 569 checked cycles.

Writes during an abandoned run
------------------------------

The bench case ``abandoned_run`` starts a BIST run in the first accepted
cycle after a reset into BIST mode and abandons it 120 cycles later, in its
first march element (up w0), by a reset in which ``bist_en`` falls in cycle
``f``. A window write in cycle ``f`` and an offset write in cycle ``f + 1`` go
to one word of quadrant 2, which the march has not reached, so they arrive at
port 0 in cycles ``f + 3`` and ``f + 4`` together with the run's last
commands. After the reset the weights, cuts and enables are written again,
but not the word, and one seed reads it with candidates in the new window
(``lr`` 1) and the old one (``lr`` 0). The case runs behind ``reset_mode``
as ``+test=reset,reset_sweep,collisions,reset_mode,abandoned_run``.

It passes on the RTL of commit 43afba0, whose collars give each port to the
functional request first, and on the RTL of commit f9fe2ad, whose collars
select both ports by ``bist_en`` delayed to the write's port cycle. On a copy
of 43afba0 whose collars give port 0 to the BIST command first, it fails,
since the seed reads the old window and offset::

    abandoned_run: mismatch cycle 188 slot 2: expected 0f73de55 (time 988 lr 1111 refit 0 mask 1111 sector 42 valid 1),
      actual 0f301e55 (time 972 lr 0000 refit 0 mask 1111 sector 42 valid 1)
    BENCH FAIL first error in cycle 188, 1 in all

The four runs that came before it in the chain and the ``bist`` run pass on
that copy, so this case alone catches a collar that favours the command.
