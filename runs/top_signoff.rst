Top sign-off
============

The routed top of run record *Top clock tree* (J: trunk diodes, the tree's
buffers in their loads' fences, the ECO stage, every macro streamed from
its GDS) was signed off with ``signoff run signoff/tlk_top.toml -j 8
--record``, beside the partition's passing run of the same GDS and RTL. It
gives SIGNOFF FAIL, only because one drc item was not yet listed when the
run started (``tlk_top:drc:rule/m4.7``, now in ``signoff/pending``). With
that row the open checks are antenna, clocks, electrical, ir, drc and the
area goal, and the design is not signed off. Against the b7 run below, slack
and lvs now pass and the antenna nets fell from 24 to 6.

===========  =========  ===============================================================
check        verdict    figure
===========  =========  ===============================================================
slack        pass       setup +0.058 ns, hold +0.003 ns, every mode and corner
lvs          pass       the SRAMs' layouts are now in the GDS; 11 of 11 items
drc          open       one met4 hole (m4.7) at (2771.96, 963.14) in net39821's route
antenna      open       6 data nets on met5, worst 17,807 against 3,236
clocks       open       clock-pin slew 413 ps at typical (5,113 pins over); port skew
                        in shift 1.249 ns against 1.2 ns at 33 registers
electrical   open       741 slew and 116 capacitance misses at ss, worst
                        ``u_linker1/scan_out[6]`` at 3.69 ns
ir           open       VDD 2.103% (37.9 mV in the middle of ``u_linker2``)
goals        open       die area 7,362,190 um2 against 6,100,000
power        pass       413.2 mW
others       pass       lock, design, size, structure, bench, crossings, equiv, grid,
                        placement, coverage, rtl, parasitics, corners, macros, gatesim,
                        routing, exceptions, constrained, sdc, mutants, levels
===========  =========  ===============================================================

The lines behind the open items::

    FAIL  drc          3 of 4 items passed, 1528 s
            fail rule/m4.7: 1 of 'm4.7 : min. m4 holes area : 0.2um²' at (2771.96, 963.14) in tlk_top
    OPEN  ir           1 of 2 items passed, 622 s
            fail drop/VDD: 2.103 % (at most 2), 37.9 mV at u_linker2 (3831.34, 645.32)
    OPEN  clocks       11 of 15 items passed, 576 s
            fail port_skew/shift/ss_100C_1v60/clk: 1.249 ns (at most 1.2), g_quadrant[2].u_station.cfg_data[13]$_DFF_P_/CLK at 8.372, mean 7.123

The hole is a U-turn of one signal route, closed by a via pad, in the
channel between S1 and S2. The router's own checker does not check the
rule, so the route stage reported 0 markers.

Own checks on this layout:

==========================  ======================================================  =========
check (make target)         figure                                                  verdict
==========================  ======================================================  =========
flat timing (check-flat)    setup +0.028 ns in func and bist, +7.552 ns in shift;   pass
                            hold +0.012 ns at the fast corner in every mode
functional SRAM paths       +1.909 ns at the slow corner (limit 0.5 ns)             pass
skew at partition ports     func, slow: cand 1.333, seed 1.267, cfg 1.889,          reported
                            trk 1.098 ns; fast: 0.397, 0.374, 0.560, 0.320 ns
hold-fix share              partition 0.24%, top 2.79% (2,304 cells; limit 2%)      fail (top)
floorplan on final layouts  partition 27 of 27, top 96 of 96                        pass
scan shift, four-state,     39 chains shift through their traced lengths; BIST      pass
gate-level BIST             watch passes on ``bist`` and ``bist_fault``
survivor proofs             92, 93 and 107 PASS (formal-mutants)                    pass
==========================  ======================================================  =========

Earlier run: b7
---------------

The whole sign-off run of the routed top b7 (``signoff run
signoff/tlk_top.toml -j 6 --record``, run record *Top routing*) reads the
layout, the partition's routed views and the partition's passing run of the
same GDS and RTL. It gives SIGNOFF OPEN: every check that fails stands in
``signoff/pending`` with its figure, and the design is not signed off. Against the first run of b1 the routing, parasitics and drc checks
now pass, and setup is met in every mode.

=============  =========  ===============================================================
check          verdict    figure
=============  =========  ===============================================================
lock, design   pass
bench          pass       latency 20 cycles, 1.0 seed per quadrant and clock, BIST 12,303
coverage       pass
mutants        pass       3 survivors (92, 93, 107), reasoned equivalent in run record
                          *Mutants*; 15 is caught by the new BIST runs
gatesim        pass       every run on the synthesized and the final netlist
equiv, rtl     pass
structure      pass
crossings      pass
placement      pass
macros         pass
grid           pass
power          pass       413.7 mW in the workload, the partitions' own runs included
levels         pass       the partition's run of the same GDS and RTL passes
goals          pass
routing        pass       0 router markers, no open or short
parasitics     pass
drc            pass
antenna        open       24 nets, most on the clock trunk
slack          open       setup +0.055 ns; hold -0.0078 ns at one scan end
clocks         open       clock-pin slew 453 ps at typical (limit 150 ps)
electrical     open       832 slew and 121 capacitance violations at ss
ir             open       2.11% VDD (limit 2%), 1.60% VSS
lvs            open       the SRAM read as differing from its own GDS
=============  =========  ===============================================================

From the report::

    fail hold/func/ff_n40C_1v95: -0.007793 ns (at least 0), g_quadrant[1].u_station.g_cand[14].word[3]$_DFF_P_/Q
         to g_quadrant[1].u_station.g_cand[9].word[13]$_DFF_P_/SCD; 1 of 23153 endpoints miss
    fail nets: 24 nets break an antenna rule: clock_quarter_1_net on via4 at clkbuf_1_3_0_clock_quarter_1_net/A
         (ratio 6.01, at most 6.00), clock_quarter_5_net on met4 at clkbuf_1_1__f_clock_quarter_5_net/A
         (ratio 2833.88, at most 400.00), clock_spine_4_net on met5 at clock_half_1/A (ratio 3982.26, at most 3872.32)
    fail slew/func/tt_025C_1v80: 453.28 ps (at most 150), g_quadrant[3].u_station.g_cand[1].word[10]$_DFF_P_/CLK;
         5495 of 10449 pins over
    fail drop/VDD: 2.1106 % (at most 2), 38 mV at u_linker2 (3831.34, 645.32)

Causes and the next fixes
-------------------------

* **Antennas.** The detailed route now closes, and the router cures antenna
  violations itself once it has. The 24 left include the clock trunk's nets,
  which the clock script holds as ``dont_touch`` so that repair cannot
  buffer them as data, and which the cure therefore leaves alone. Diodes on
  the trunk, placed by the clock script, are the next step.
* **Hold.** One scan shift between two station flops of quadrant 1 misses by
  7.8 ps, with 0.38 ns of clock skew between them. The hold repair on the
  global route reached +0.005 ns at the fast corner, short of its 0.1 ns
  margin.
* **Clock-pin slew.** The tree is built to 0.5 ns at the slow corner. A tree
  built to 0.18 ns doubled the top's clock cells and did not route (run
  record *Top routing*). Smaller leaf drivers than the ``buf_16`` that the
  builder picks, and non-default rules on the trunk alone, are the next
  tries.
* **Electrical.** The worst pins are the partitions' own ``scan_out`` and
  ``cand_data`` pins, whose nets at the top carry 0.75 ns limits from the
  partition's views. Repair of every slew on the global route's wires cost
  more than it gained (run record *Top routing*).
* **IR drop.** VSS, with both of its edge straps, drops 1.60%. VDD lacks its
  south edge strap, which the grid generator leaves out where it overlaps a
  regular VSS strap, and drops 2.11% at the middle of ``u_linker2``.
* **LVS.** The SRAM is read as differing from its own GDS file. The stream
  step takes the SRAM's layout from the kit's GDS, and the difference was
  not traced.

An earlier run of b3 in a folder without the partition's own run counted the
partitions at their Liberty power only (194.9 mW in all) and read 0.86% and
0.72%. With the partitions' runs (54.7 mW each) the same layout drops 2.11%
on VDD, so that figure was not used.

Our own checks
--------------

==========================  ======================================================  =========
check (make target)         figure                                                  verdict
==========================  ======================================================  =========
flat timing (check-flat)    func setup +0.092 ns, bist +0.092 ns, shift +6.773 ns;  fail
                            hold -0.007 ns at the fast corner in every mode
functional SRAM paths       +0.562 ns at the slow corner (limit 0.5 ns)             pass
skew at partition ports     func, slow: cand 1.141, seed 1.188, cfg 1.672,          reported
                            trk 1.079 ns; fast: 0.337, 0.341, 0.497, 0.321 ns
hold-fix share              partition 0.24%, top 2.79% (limit 2%)                   fail (top)
floorplan on final layouts  partition 27 of 27, top 96 of 96                        pass
==========================  ======================================================  =========

The flat runs read both levels' final netlists and the parasitics that the
sign-off runs extracted, the partition's once for each of its four copies.
The scan shift, four-state and gate-level BIST simulations run in CI on the
routed netlists. No constraint limits the clock-path slew with
``set_max_transition -clock_path``, so the project has no slew check of its
own on clock pins; sign-off's clock-pin slew check is the one above.
