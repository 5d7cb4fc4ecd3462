Top sign-off
============

The first whole sign-off run of the routed top (``signoff run
signoff/tlk_top.toml -j 8 --record``, 22 minutes) reads the layout of the run
record *Top routing*, the partition's routed views and its passing run of the
same GDS and RTL. It gives SIGNOFF FAIL, and the design is not signed off.
Every check that fails on the layout stands in ``signoff/pending`` with its
figure. The checks that failed only on the rows of the earlier pending file
(written when the top stopped at placement) pass now, and those rows are
gone.

=============  =========  ===============================================================
check          verdict    figure
=============  =========  ===============================================================
lock, design   pass
bench          pass       latency 20 cycles, 1.0 seed per quadrant and clock, BIST 12,303
coverage       pass
mutants        pass       4 survivors, listed in run record *Mutants*, not yet
                          given better tests
gatesim        pass       every run on the synthesized and the final netlist
equiv, rtl     pass
structure      pass
crossings      pass       after a ``[[crossing]]`` entry for ``scan_in``, which is false in
                          func and bist (checked again with ``--only crossings``)
placement      pass
macros         pass
grid           pass
power          pass       414.5 mW in the workload
levels         pass       the partition's run of the same GDS and RTL passes
goals          pass
routing        open       1 open, 44 router markers, 17 shorts
antenna        open       1,711 nets over the ratio
parasitics     open       the open net
slack          open       setup -2.98 ns func, -3.10 ns bist; hold -7.7 ps
clocks         open       clock-pin slew 466 ps at typical (limit 150 ps)
electrical     open       1,305 slew and 142 capacitance violations at ss
ir             open       2.60% VDD, 2.92% VSS (limit 2%)
lvs            open       the open, 10 shorts, the SRAM against its own GDS
drc            open       19 spacing markers and one hole, at the routing row's places
record         written    17 figures in ``runs/signoff.csv``
=============  =========  ===============================================================

From the report::

    fail setup/func/ss_100C_1v60: -2.9755 ns (at least 0), g_quadrant[2].u_table.window_capture[13]$_DFF_P_/Q
         to g_quadrant[2].u_table.u_window_collar.fail$_DFF_P_/D; 17 of 23153 endpoints miss, by 4.954 ns in all
    fail setup/bist/ss_100C_1v60: -3.1048 ns (at least 0), g_quadrant[3].u_command_pipe.stage[2][12]$_DFF_P_/Q
         to g_quadrant[3].u_table.u_window_sram.u_macro/din0[22]; 54 of 23096 endpoints miss, by 62.36 ns in all
    fail slew/func/tt_025C_1v80: 466.07 ps (at most 150), g_quadrant[0].u_station.g_cand[10].word[16]$_DFF_P_/CLK;
         6444 of 10449 pins over
    fail drop/VDD: 2.6023 % (at most 2), 46.8 mV at u_linker2 (3831.34, 603.84)
    fail drop/VSS: 2.9189 % (at most 2), 52.5 mV at u_linker1 (1743.86, 603.84)
    fail nets: 1711 nets break an antenna rule: bist_en on met5 at _2994_/A (ratio 3804.47, at most 2773.88), ...

Causes and the next fixes
-------------------------

* **Routing, LVS and DRC.** All markers but the hole sit in one place, the
  mouth of the channel between S2 and P2 in the south band (x 3,478 to
  3,507 um, y 158 to 200 um), where the merge slices, the window table's
  capture strip and the channel's nets meet. The open is a ``scan_en``
  branch to one history flop of slice 2. The next round gives that corner
  room (the capture strip and the slice boundary move apart) before the
  detailed route.
* **Antennas.** Global route's diodes cover the global route's wires, and
  the detailed route's longer ones break the ratio again. Diodes added after
  the detailed route set the router off again (run record *Top routing*).
  The next round repairs antennas on the global route with a larger margin.
* **Slack.** In func one net, the window collar's ``and3_1`` output in
  quadrant 2, went round the congested corner (0.36 pF, 5.3 ns of slew). In
  bist the command pipe's last stage drives the SRAM's ``din0`` across the
  same corner. Each needs a buffer before the detailed route; repairing
  every slew on the global route's wires cost more slack than it gained
  (run record *Top routing*).
* **Clock-pin slew.** The top's tree is built to 0.5 ns of slew at the slow
  corner. The partition's, built to 0.18 ns, meets 150 ps at the typical
  corner, and the top's tree needs the same aim.
* **IR drop.** The supplies enter only at the outermost met5 straps, north
  and south, and reach the partitions' met4 pins in the middle of the strip
  over 3.2 um straps every 173.4 um. Wider straps over the blocks, where met5
  carries little signal, are the cure.

Our own checks
--------------

==========================  ======================================================  =========
check (make target)         figure                                                  verdict
==========================  ======================================================  =========
flat timing (check-flat)    func setup -2.973 ns, bist -2.973 ns, shift +5.661 ns;  fail
                            hold -0.007 ns at the fast corner in every mode
functional SRAM paths       +0.643 ns at the slow corner (limit 0.5 ns)             pass
skew at partition ports     func, slow: cand 1.399, seed 1.093, cfg 1.320,          reported
                            trk 1.325 ns; fast: 0.467, 0.356, 0.382, 0.386 ns
hold-fix share              partition 0.24%, top 3.05% (limit 2%)                   fail (top)
floorplan on final layouts  partition 27 of 27, top 96 of 96                        pass
scan shift, routed          39 chains of 945 to 950 flops shift their lengths      pass
four-state, routed          no unknown control output after reset                   pass
==========================  ======================================================  =========

The flat runs read both levels' final netlists and the parasitics that the
sign-off runs extracted, the partition's once for each of its four copies.
No constraint limits the clock-path slew with ``set_max_transition
-clock_path``, so the project has no slew check of its own on clock pins;
sign-off's clock-pin slew check is the one above.
