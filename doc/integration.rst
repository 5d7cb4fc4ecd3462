Bidarka-TLK integration notes
=============================

Bidarka-TLK (``tlk_top``) is the segment linker of the drift-chamber track
trigger, a hard block of 5,535.18 x 1,330.08 um in sky130 with the
sky130_fd_sc_hd cells. It lies in a strip of the trigger ASIC between the
segment finders, which abut its north edge, and the track-decision block to the
south. At 104 MHz it takes up to 20 segments a clock on ``seg_data`` and sends
up to four tracks a clock on ``trk_data``. Inside are four copies of the
hardened partition ``tlk_linker``, eight 512x32 table SRAMs
(``sky130_sram_2kbyte_1rw1r_32x512_8``), memory BIST and 39 scan chains. Port
functions and cycle rules are given in *Bidarka-TLK interface specification*
and are not repeated here.

The final layout is layout N7, made by the runs of run record *Top closure*,
and the figures below are those of layout N7 and its sign-off run. The block is
not signed off, and the items that are still open are listed at the end.

Outline and pins
----------------

The abstract (``tlk_top.lef``) is a block of 5,535.18 x 1,330.08 um with its
origin at the south-west corner. It blocks all layers from li1 to met5 over the
whole outline, and the chip cannot route across the block. Signal pins are on
met2 (0.14 x 0.49 um) on the north and south edges and on met3 (0.8 x 0.3 um)
on the west edge. The east edge has no pins. Positions are pin centres taken
from the abstract of layout N7, and bit indices rise from west to east and from
south to north.

North edge, segments from the finders. Superlayer 2 sits at the centre of the
edge.

=========================  =========  =====  =====  ======================  ============
pins                       direction  layer  count  x (um)                  pitch (um)
=========================  =========  =====  =====  ======================  ============
``seg_data[79:0]``         in         met2   80     1,387.13 to 1,934.07    6.9 or 7.36
``seg_data[159:80]``       in         met2   80     1,940.97 to 2,487.45    6.9 or 7.36
``seg_data[239:160]``      in         met2   80     2,494.35 to 3,040.83    6.9 or 7.36
``seg_data[319:240]``      in         met2   80     3,047.73 to 3,594.21    6.9 or 7.36
``seg_data[399:320]``      in         met2   80     3,601.11 to 4,148.05    6.9 or 7.36
``VDD`` straps             supply     met4   199    37.72 to 5,502.52       27.6
``VSS`` straps             supply     met4   200    23.92 to 5,516.32       27.6
=========================  =========  =====  =====  ======================  ============

South edge, tracks to the decision block. Slot ``q`` lies under partition
``q``.

=========================  =========  =====  =====  ======================  ============
pins                       direction  layer  count  x (um)                  pitch (um)
=========================  =========  =====  =====  ======================  ============
``trk_data[31:0]``         out        met2   32     948.75 to 1,286.85      10.58 or 11.04
``trk_data[63:32]``        out        met2   32     1,576.65 to 1,914.75    10.58 or 11.04
``trk_data[95:64]``        out        met2   32     3,660.45 to 3,998.55    10.58 or 11.04
``trk_data[127:96]``       out        met2   32     4,288.35 to 4,626.45    10.58 or 11.04
``VDD`` straps             supply     met4   199    37.72 to 5,502.52       27.6
``VSS`` straps             supply     met4   200    23.92 to 5,516.32       27.6
=========================  =========  =====  =====  ======================  ============

West edge, clock, reset and test. The pins are 4.08 um apart.

=========================  =========  =====  =====  ======================
pins                       direction  layer  count  y (um)
=========================  =========  =====  =====  ======================
``bist_done``              out        met3   1      616.42
``bist_en``                in         met3   1      620.50
``bist_fail[7:0]``         out        met3   8      624.58 to 653.14
``bist_start``             in         met3   1      657.22
``rst_n``                  in         met3   1      661.30
``clk``                    in         met3   1      665.38
``scan_en``                in         met3   1      669.46
``scan_in[38:0]``          in         met3   39     673.54 to 828.58
``scan_out[38:0]``         out        met3   39     832.66 to 987.70
``test_mode``              in         met3   1      991.78
=========================  =========  =====  =====  ======================

The supply straps are described under Power. The partition's abstract
(``tlk_linker.lef``, 581.44 x 878.56 um) is handed over for timing and checking
only, since the partitions are already placed inside the block.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final layouts into
``build/handoff/`` and lists them with size and SHA-256 in
``build/handoff/manifest.csv``. It rebuilds no layout. It reads the final
databases and GDS as they stand and stops where one is missing. Each written
SDC is then read back once on the layout it was written for.
``make handoff-update`` copies the small views into ``handoff/`` in the
repository, and ``make signoff`` builds the views before it runs sign-off,
which holds the committed views equal to the built ones at both levels. The
views described here come from the hand-off run on layout N7 and on the
partition layout of its passing sign-off run. Both
GDS files match the checksums that the two sign-off runs read.

.. list-table::
   :header-rows: 1
   :widths: 30 42 20 8

   * - file in ``tlk_top/``
     - contents
     - made by
     - in ``handoff/``
   * - ``tlk_top.lef``
     - abstract, antenna areas on the signal pins
     - ``flow/handoff/layout.tcl``
     - yes
   * - ``tlk_top_slow.lib``, ``tlk_top_typical.lib``, ``tlk_top_fast.lib``
     - timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, one
       session a corner
     - ``flow/handoff/views.tcl``
     - yes
   * - ``tlk_top_func.sdc``, ``tlk_top_shift.sdc``, ``tlk_top_bist.sdc``
     - constraints of each mode as read on the final layout
     - ``flow/handoff/constraints.tcl``
     - yes
   * - ``tlk_top_test_pins.csv``
     - clock, reset and test pins with edge, layer, position and value in
       each mode
     - ``scripts/pin_lists.py``
     - yes
   * - ``tlk_top_scan_chains.csv``
     - the 39 chains with their pins, lengths and end flops
     - ``scripts/pin_lists.py``
     - yes
   * - ``tlk_top_scan_order.csv``
     - flop order of each chain
     - ``scripts/pin_lists.py``
     - yes
   * - ``tlk_top_bist_flags.csv``
     - SRAM instance of each ``bist_fail`` bit, and the run length
     - ``scripts/pin_lists.py``
     - yes
   * - ``tlk_top.gds``
     - layout with the partitions' and SRAMs' layouts
     - copy of the final GDS
     - no
   * - ``tlk_top.v``
     - netlist for timing
     - ``flow/handoff/layout.tcl``
     - no
   * - ``tlk_top.lvs.v``
     - netlist with supply pins, for LVS
     - ``flow/handoff/layout.tcl``
     - no
   * - ``parasitics/*.spef``
     - SPEF at the three corners
     - ``flow/handoff/layout.tcl``
     - no

The partition's folder ``tlk_linker/`` holds the same views, with SDC for the
func and shift modes only, no BIST flags, and ``tlk_linker_budgets.csv``, the
port budgets measured on the routed top (``scripts/handoff_budgets.py``,
described under Port budgets). The built views of the hand-off run on layout N7
are these (full checksums in the manifest):

=============================================  ============  ====================
built view                                     bytes         SHA-256, first digits
=============================================  ============  ====================
``tlk_top/tlk_top.gds``                        183,169,618   ``dda888ac102fe50e``
``tlk_top/tlk_top.v``                          20,633,677    ``c8471423b94f903c``
``tlk_top/tlk_top.lvs.v``                      34,346,183    ``3d8640998037c6ff``
``tlk_top/parasitics/ss_100C_1v60.spef``       154,819,762   ``bffda71e7c1aac63``
``tlk_top/parasitics/tt_025C_1v80.spef``       146,807,392   ``e128623b670a4728``
``tlk_top/parasitics/ff_n40C_1v95.spef``       138,562,661   ``60a7f91059a2e64f``
``tlk_linker/tlk_linker.gds``                  48,443,790    ``863a6e7df837661f``
``tlk_linker/tlk_linker.v``                    7,342,006     ``3f2e4f8a4350d9fb``
``tlk_linker/tlk_linker.lvs.v``                10,943,444    ``d489df88fdb2650d``
``tlk_linker/parasitics/ss_100C_1v60.spef``    63,232,893    ``7fbf7644c4ba18ce``
``tlk_linker/parasitics/tt_025C_1v80.spef``    62,051,958    ``bdcc1cca0bd0bba8``
``tlk_linker/parasitics/ff_n40C_1v95.spef``    59,859,934    ``1869a0ad595e67f6``
=============================================  ============  ====================

The Liberty views are written in the layout mode, with ``scan_en`` live at
104 MHz and without port drivers. The top's views hold ``test_mode`` and
``bist_en`` at 0, so they carry no timing arcs on ``bist_en``, ``bist_start``
and ``test_mode``, and none to ``scan_out``. The partition's views hold
``test_mode`` at 1, which keeps the arcs to its ``scan_out`` pins, and carry
none on ``test_mode`` itself. Those pins are timed by the SDC alone. The SPEF take the kit's rule decks, maximum RC with the slow
cells, nominal with the typical and minimum RC with the fast ones.

In the hand-off run on layout N7 the read-back of each SDC reported these
slacks, which the hand-off does not judge:

==============  =====  ======================  ==================
level           mode   setup, slow (ns)        hold, fast (ns)
==============  =====  ======================  ==================
``tlk_top``     func   +0.054                  +0.071
``tlk_top``     shift  +6.923                  +0.071
``tlk_top``     bist   +0.054                  +0.071
``tlk_linker``  func   -0.028                  -0.138
``tlk_linker``  shift  +6.873                  -0.138
==============  =====  ======================  ==================

The read-back times the partitions through their Liberty views, where
sign-off and the flat timing use their netlists and parasitics. The top's
read-back meets setup by 0.054 ns at the slow corner, where sign-off gives
+0.216 ns. The partition's functional SDC carries the budgets measured on
the top, and with them the partition alone reads 28 ps short of setup and
138 ps short of hold. Timed flat, with the netlists and parasitics of both
levels, the block meets setup by 0.074 ns and hold by 0.292 ns at ss and
0.048 ns at ff.

Clock and modes
---------------

``clk`` enters at the middle of the west edge and runs at 104 MHz (9.615 ns) in
functional and BIST mode and at 25 MHz (40 ns) in scan shift. The top's
constraints (``constraints/tlk_top.sdc``) carry 0.3 ns of setup and 0.05 ns of
hold uncertainty and a 5% derate on cells and nets. Three ports select the
mode:

======  ========  ===========  =============  ===========
mode    period    ``scan_en``  ``test_mode``  ``bist_en``
======  ========  ===========  =============  ===========
func    9.615 ns  0            0              0
shift   40 ns     live         1              0
bist    9.615 ns  0            0              1
======  ========  ===========  =============  ===========

In func and bist the constraints also hold the registers that copy
``test_mode`` and ``bist_en`` every cycle at the values at which they hold the
ports (``constraints/tlk_top_static.sdc``). These are
``u_config_decoder.test_mode_sampled`` and ``u_config_decoder.bist_en_sampled``,
which feed the input stage's seed acceptance, and the three registers
``bist_en_sampled``, ``bist_en_decoded`` and ``bist_ports`` in each
``g_quadrant[q].u_table``, which delay ``bist_en`` to the collars' port
selects. None of their paths switch in these modes. Sign-off, the flat
timing and the hand-off SDC of both modes include this setting.

A spine takes the clock from the pin to the middle of the strip, and a balanced
tree spreads it to the four quadrants, built to a slew of 0.25 ns at the
register clock pins at the slow corner (0.2 ns behind clock gates), with
each leaf buffer moved to the middle of its registers. The sign-off run of
layout N7 (run record *Top closure*) gives the mean clock
arrival at the block's registers and the skew among the registers at the ports
as follows:

=============  ============  ==========================  ==========================
corner         mean arrival  port skew, func (limit      port skew, shift (limit
                             0.5 ns, 538 registers)      1.2 ns, 10,462 registers)
=============  ============  ==========================  ==========================
ss_100C_1v60   7.493 ns      0.452 ns                    0.808 ns
tt_025C_1v80   4.069 ns      0.267 ns                    0.403 ns
ff_n40C_1v95   2.666 ns      0.178 ns                    0.243 ns
=============  ============  ==========================  ==========================

Every port budget of the top counts from that mean arrival. The chip's clock
must therefore reach the finders' and the decision block's registers at the
same time as the mean of the block's registers, about one insertion delay after
it reaches ``clk``. The three hand-off SDC files name the register nearest the mean at both the
slow and fast corners as their reference
(``u_merge.g_slice[3].u_slice.g_history_key[1].stored[9]$_DFF_P_/CLK``). A rebuild of the views
can pick another register, and these notes then follow it.

Port budgets
------------

The top's budgets come from its constraints, and the three hand-off SDC files
carry them for their modes.

.. list-table::
   :header-rows: 1
   :widths: 44 8 32 16

   * - ports
     - edge
     - max delay
     - min delay
   * - ``seg_data`` (inputs)
     - north
     - 3.8 ns
     - 0.15 ns
   * - ``trk_data`` (outputs)
     - south
     - 4.3 ns
     - 0 ns
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``bist_en``,
       ``bist_start`` (inputs)
     - west
     - half the period, 4.8075 ns in func and bist and 20 ns in shift
     - 0 ns
   * - ``scan_out``, ``bist_done``, ``bist_fail`` (outputs)
     - west
     - half the period, as above
     - 0 ns

Inputs are driven by an equivalent of ``sky130_fd_sc_hd__buf_4`` and outputs
are loaded with 10 fF. The finders are built with the same kit as the block,
and the kit's fastest flop (``sky130_fd_sc_hd__dfxtp_1`` at ff_n40C_1v95)
switches Q 0.166 to 0.183 ns after CLK into 0.5 to 3.8 fF, or 0.157 to
0.174 ns after the early derate of 0.95. The finders abut the block, so we
credit no wire delay and set the minimum on ``seg_data`` to 0.15 ns.
``scan_in`` is a false path in func and bist, where ``scan_en`` at 0 leaves
the chains unselected. The design limit on transitions is 1.5 ns.

The partition's budgets in ``tlk_linker_budgets.csv`` were measured at its pins
on the routed top by the hand-off run on layout N7. Each is that of the instance
that the top leaves the least slack, the maximum at the slow corner and the
minimum at the fast one. Each counts from the clock at that instance's ``clk``
pin, which, midway between its early and late arrival, lies at 4.260 to
5.187 ns at the slow corner (skew 0.926 ns among the four instances, latest at
``u_linker2``) and at 1.491 to 1.804 ns at the fast one (skew 0.313 ns). The
partition's SDC sets a source latency of 4.7294 ns, the slow mean, which drops
out of all checks and only puts its times on the top's scale. The uncertainty
is the top's. Functional mode:

===================  ====  ===============  ===============  ==================
inputs               bits  max delay (ns)   min delay (ns)   max transition (ns)
===================  ====  ===============  ===============  ==================
``cand_data``        272   9.319            0.984            2.047
``cand_tag``         6     4.875            1.020            0.443
``seed_valid``       1     5.252            1.239            0.231
``seed_index``       5     5.475            1.244            0.669
``seed_drift``       10    5.175            1.213            0.564
``seed_arrival``     9     5.095            1.223            0.607
``seed_window``      32    7.383            1.207            1.642
``seed_offset``      32    6.281            1.209            1.736
``cfg_valid``        1     6.824            1.081            0.478
``cfg_select``       1     6.301            1.018            0.403
``cfg_data``         32    9.847            0.980            4.012
``rst_n``            1     4.306            1.011            0.311
===================  ====  ===============  ===============  ==================

===================  ====  ===============  ===============  ==================
outputs              bits  max delay (ns)   min delay (ns)   max load (pF)
===================  ====  ===============  ===============  ==================
``trk_valid``        1     2.207            -0.982           0.3058
``trk_index``        5     0.292            -0.793           0.0643
``trk_time``         14    0.039            -0.804           0.0361
``trk_mask``         4     5.565            -0.806           0.0924
``trk_refit``        1     -0.079           -0.782           0.0144
``trk_lr``           4     -0.186           -0.867           0.0200
``trk_key_index``    20    5.386            -1.044           0.3873
``trk_key_tag``      24    5.626            -1.170           0.3226
===================  ====  ===============  ===============  ==================

A minimum output budget below zero means that the top clocks the capturing
register later than the partition's ``clk`` pin by more than the shortest path
outside the pin takes. In shift mode the data ports have the same budgets, and
the scan ports take ``scan_en`` 30.660 and 2.277 ns, ``scan_in`` 29.676 and
1.241 ns and ``scan_out`` 21.956 and -0.997 ns (maximum and minimum). In func
the top times no path through the scan ports, and in neither mode a path
through ``test_mode``. These keep the budgets of the partition's constraints
(``constraints/tlk_linker.sdc``) of 70% of the period, 6.73 ns in func and
28 ns in shift, with a minimum of 0.15 ns at inputs and 0 ns at outputs.

Reset and start-up
------------------

``rst_n`` is synchronous and active low (*Bidarka-TLK interface specification*,
section Reset). It is registered at the west edge and passed through a
registered tree of depth 4 (``RESET_DEPTH``) to the registers of both levels.
All of them enter and leave reset in the same cycle. It must stay low for at
least 6 cycles (``RESET_MIN``). Take ``f`` as the first cycle in which
``rst_n`` is low and ``r`` as the first in which it is high again. Segments of
cycles ``f`` to ``r + 3`` are ignored, and cycle ``r + 4`` is the first
accepted cycle, with arrival count 0. ``trk_data`` carries the tracks of the
earlier traffic up to cycle ``f + 4`` and is all zeros from ``f + 5`` until
tracks of newly accepted seeds appear.

A reset clears control state only: valid bits, pointers, counters, state
machines, hit-store valid bits, the merge history, the BIST state and the
quadrant enables. Table contents, weights and cuts keep their values and have
no reset value. Table writes of configuration cycles up to ``f + 1`` and weight
and cut writes up to ``f - 1`` are still made. After power-up the block is
started as follows:

1. Hold ``rst_n`` low for at least 6 cycles with ``scan_en``, ``test_mode``
   and ``bist_en`` at 0.
2. From cycle ``r + 4``, send the configuration cycles that load both tables,
   the weights and the cuts of each quadrant (*Bidarka-TLK interface
   specification*, section Configuration cycle).
3. Write each quadrant's enable. Its seeds are accepted from the cycle after
   the enable write.

Scan
----

The block has 39 mux-D chains. ``scan_in[n]`` feeds chain ``n``, which ends at
``scan_out[n]``. Chains 0 to 10 hold the top's 10,462 flops, and chains
``11 + 7q`` to ``17 + 7q`` run straight through partition ``q`` with no top
flop on them. No chain inverts its data. The lengths, from
``tlk_top_scan_chains.csv`` of the hand-off run on layout N7, are:

================================  ====================================  ======
chains                            flops of                              length
================================  ====================================  ======
0 to 9                            top                                   951
10                                top                                   952
``11 + 7q`` and ``12 + 7q``       partition ``q``, its chains 0 and 1   945
``13 + 7q`` to ``17 + 7q``        partition ``q``, its chains 2 to 6    946
================================  ====================================  ======

A full load takes 952 shift cycles. On layout N7 all 39 chains show their
last flop's capture at ``scan_out`` and shift through their traced lengths in
the scan shift simulation of the routed netlists (run record *Equivalence,
four-state, scan shift and gate-level BIST checks*).

``test_mode`` is raised before the first shift and stays at 1 until the reset
that ends the scan test, as described below. It keeps both ports of each SRAM
deselected, clears the quadrant enables and ignores enable writes. Table
reads and writes that reach an SRAM while it is 1 are lost, so no configuration
is sent in test mode. With ``scan_en`` at 1 the chains shift on ``clk`` at up
to 25 MHz (40 ns). The shift mode's constraints time shift and capture at 40 ns
with ``test_mode`` at 1. Capture at 104 MHz with ``test_mode`` at 1 is not
timed. ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` have the west
pins' budget of half the period, 20 ns in shift. On layout N7, shift meets setup
with 7.073 ns to spare in the flat timing, and sign-off meets hold in every mode
(run record *Top closure*).

Each ``scan_out`` is its chain's output ANDed with ``test_mode`` at the pin.
It is held at 0 in func and bist, and while ``test_mode`` is 1 it shows the
chain's last flop, so the tester can read the capture of that flop before the
first shift edge. The scan shift simulation goes from a capture cycle into
shift and reads each chain's last-flop capture at its ``scan_out``.

A shift overwrites all flops, weights and cuts included. Leave test mode
through a reset: hold ``rst_n`` low for at least 6 cycles (``RESET_MIN``) with
``test_mode`` at 1, and lower ``test_mode`` only then, while ``rst_n`` is still
low. Until the reset has cleared them, the registers in front of the SRAM
ports still hold shifted-in data, and only ``test_mode`` keeps it out of the
tables. Table contents are kept this way, and the weights, cuts and enables
are reloaded after the reset.

Memory BIST
-----------

BIST tests the eight SRAMs in parallel at the functional clock. It runs a March
C- on port 0 with a solid and a checkerboard background, then a read march on
port 1 while port 0 writes each background. A run goes as follows:

1. Set ``bist_en`` to 1 while ``rst_n`` is low. ``bist_en`` may change only
   then.
2. Release ``rst_n``. The first cycle from ``r + 4`` on with ``bist_start`` at
   1 starts the run. ``bist_start`` is ignored in the reset's cycles ``f`` to
   ``r + 3`` and outside BIST mode.
3. Wait for ``bist_done``. If ``bist_start`` starts the run in cycle ``s``,
   ``bist_done`` is 1 from cycle ``s + 12,303`` (bench run ``bist``, in the
   sign-off run of layout N7 and on the gate-level netlist), about 118 us at
   104 MHz, and it stays at 1 until reset.
4. Read ``bist_fail[7:0]``. Each bit is sticky and valid once ``bist_done`` is
   1.
5. Reset with ``bist_en`` at 0, and reload the tables, weights, cuts and
   enables, because a run overwrites the tables.

=================  ========  =========  ======  ==================================================
flag               SRAM      quadrant   table   instance
=================  ========  =========  ======  ==================================================
``bist_fail[0]``   0         0          window  ``g_quadrant[0].u_table.u_window_sram.u_macro``
``bist_fail[1]``   1         0          offset  ``g_quadrant[0].u_table.u_offset_sram.u_macro``
``bist_fail[2]``   2         1          window  ``g_quadrant[1].u_table.u_window_sram.u_macro``
``bist_fail[3]``   3         1          offset  ``g_quadrant[1].u_table.u_offset_sram.u_macro``
``bist_fail[4]``   4         2          window  ``g_quadrant[2].u_table.u_window_sram.u_macro``
``bist_fail[5]``   5         2          offset  ``g_quadrant[2].u_table.u_offset_sram.u_macro``
``bist_fail[6]``   6         3          window  ``g_quadrant[3].u_table.u_window_sram.u_macro``
``bist_fail[7]``   7         3          offset  ``g_quadrant[3].u_table.u_offset_sram.u_macro``
=================  ========  =========  ======  ==================================================

A flag at 1 means that a compare of that SRAM failed on either port. With
faults in SRAMs 0, 3, 5 and 6, two of them seen only through port 1, the bench
run ``bist_fault`` gives ``bist_fail`` = 8'h69 (run record *Equivalence,
four-state, scan shift and gate-level BIST checks*). Table writes sent in BIST
mode are ignored and the quadrant enables read 0, while weight and cut writes
still take effect. Outside BIST mode ``bist_done`` and ``bist_fail`` are
0. A reset during a run abandons it.

Power
-----

The block runs on one supply pair, ``VDD`` and ``VSS``, at 1.8 V. Its supply
pins are met4 straps 1.6 um wide that run to the north and south die edges,
where the chip's grid meets the strip. Each net has a strap every 27.6 um, so
199 ``VDD`` and 200 ``VSS`` straps reach each of the two edges, and 14 and 13
of them cross the full height (top layout settings and abstract of layout N7).
Inside, met5 straps 3.2 um wide at a pitch of 173.4 um, the first 55 um from
the core's edge, join the met4 straps to the SRAMs and the partitions. A
``VDD`` and a ``VSS`` met5 strap 8 um wide just inside each partition's north
and south edges carry the current in over its whole width, and all four are
drawn over every partition. The regular straps start at 55 um because at 40 um
the south ``VDD`` edge strap overlapped a regular ``VSS`` strap and the grid
generator left it out (top layout settings).

Sign-off's static IR analysis feeds each supply at 64 points, 173.4 um apart
along its northernmost and southernmost full-width met5 strap. These straps lie
at y = 152.58 and 1,192.98 um for ``VDD`` and at y = 65.88 and 1,279.68 um for
``VSS`` (power sources in the top's sign-off configuration). The drop between
the met4 edge pins and those straps is not in the figures. The 3% limit per
rail is split into 2% (36 mV) for the top and 1% (18 mV) for the partition,
because the drops of the two levels add (limits of both levels, and
*Bidarka-TLK implementation plan*, section Power).

==============  ======  =================  =====  ==========================================  ===============================
level           rail    static drop        limit  worst point                                 run
==============  ======  =================  =====  ==========================================  ===============================
``tlk_top``     VDD     1.653% (29.8 mV)   2%     middle of ``u_linker2`` (3,831.34, 645.32)  sign-off of layout N7
``tlk_top``     VSS     1.691% (30.4 mV)   2%     ``u_linker1`` (1,743.86, 645.32)            sign-off of layout N7
``tlk_linker``  VDD     0.014% (0.26 mV)   1%                                                 partition sign-off
``tlk_linker``  VSS     0.010% (0.19 mV)   1%                                                 partition sign-off
==============  ======  =================  =====  ==========================================  ===============================

Both rails pass at both levels. The partition figures are from its passing
sign-off run in the same ``make signoff`` as layout N7's; the partition's
layout is the one of run record *Top closure*, section *Repairs of layout
L13's RTL, constraints and checks*, rebuilt unchanged.

The block draws 420.1 mW in functional mode on the bench run ``workload`` at
tt_025C_1v80 (sign-off run of layout N7, run record *Top closure*), 28.1 mW
of it in the top's clock network. The figure counts each partition at the
54.9 mW of its sign-off run, of which 12.4 mW is in its clock network, and
each SRAM at what its Liberty gives. For the IR
analysis each SRAM is taken at 5 mW (power of the macro in the top's sign-off
configuration). The activity comes from a simulation without cell delays, so
glitch power is left out, and both power and IR drop are estimates. No run
gives supply currents. At 1.8 V the functional power corresponds to about
233 mA. Power in shift and BIST mode was not measured.

SRAM timing view
----------------

The SRAM macro has only a typical Liberty view
(``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C``). It serves all corners in
sign-off, in the flat timing and in the top's hand-off Liberty. To stand for
the missing corners, the top's constraints derate the macro's cell delays by
10% each way (0.90 early, 1.10 late) in place of the 5% of the other cells
(``constraints/tlk_top.sdc``). Timing figures through an SRAM are therefore
estimates. On layout N7 the functional SRAM paths (read address, read data and
configuration writes) keep 0.929 ns of setup slack at the slow corner against
the 0.5 ns required (``make check-flat``, run record *Top closure*), on a chip
select from the write register. The collars select their ports by a copy of
``bist_en`` that the constraints hold, so no port select is timed as
switching in func or bist. The kit's
Liberty gives the macro's address and mask pins a 0.04 ns transition limit that
no kit cell meets. The constraints hold them to the 1.5 ns design limit
instead, and sign-off excepts them.

Open items
----------

The sign-off run of layout N7 passes timing (setup +0.216 ns and hold
+0.048 ns over all modes and corners), antennas, clock-pin slew and port
skew, IR drop, DRC, lvs and routing. Its verdict stays open on two checks,
and the project's own checks add one item. All three are listed with their
figures among sign-off's pending items. The figures are from the sign-off
run of layout N7 and the checks of the same layout in run record *Top
closure*.

==================  ==============================================================  ==========================
item                figure on layout N7                                             limit
==================  ==============================================================  ==========================
electrical          1,177 slew and 141 capacitance misses at ss_100C_1v60, worst    the pins' limits
                    a partition's ``cfg_data`` input, 3.45 ns against 0.75
die area            7,362,232 um2 (5,535.18 x 1,330.08 um)                          6,100,000 um2
hold-fix share      3.83% of the top's standard-cell area (3,113 cells,             under 2%
                    22,876 um2), partition 0.35%
==================  ==============================================================  ==========================

Flat timing of both levels meets setup and hold in every mode and corner
(setup +0.074 ns, hold +0.292 ns at ss and +0.048 ns at ff), and its
SRAM-path check passes.

The antennas of the nets into the partitions were checked with the metal
inside the partition that its abstract states, counted from the layer on
which its gates join, and with its gates on every layer (``make
check-antennas``, no net over the rule on layout N7). Sign-off's own antenna
check does not count that metal. The chip's check of nets into the block
needs the antenna values of the block's abstract (``tlk_top.lef``).

Beyond that list, the hand-off SDC read back with -0.028 ns of setup and
-0.138 ns of hold on the partition layout (see
Hand-off views). Sign-off did not check metal density, and it takes the SRAMs' layouts as the
kit's black boxes. Supply currents, power in shift and BIST mode and the SRAM
timing at the slow and fast corners were not measured.
