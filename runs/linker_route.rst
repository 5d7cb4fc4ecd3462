Partition back end: clock tree, routing and sign-off
====================================================

These runs take the placed partition (``make place-linker``, 73.8%
utilization, unchanged from the placement record) through its clock tree,
global and detailed routing, fill and the GDS, and then through one full
sign-off run. The stages are ``make clock-linker``, ``route-linker`` and
``final-linker``, each a session of its own at six threads, and
``make signoff-linker`` runs the sign-off command on the result. The outline
is unchanged at 581.44 x 878.56 um.

The repair of every stage sees both corners at once, setup at the slow corner
(``ss_100C_1v60``) and hold at the fast one (``ff_n40C_1v95``), with the flow
SDC, where ``scan_en`` stays live so that shift paths get their hold repair
too. The hold margin is 0.05 ns on top of the SDC's 0.05 ns uncertainty.

Results
-------

=================================  ==========  ==========  ===============  ===========  =======
stage                              setup WNS   hold WNS    overflow or      cell area    util.
                                   slow (ns)   fast (ns)   router DRC       (um2)
=================================  ==========  ==========  ===============  ===========  =======
placed, func, estimated wires      +0.475      +0.414 \*   not routed       362,891      73.8%
clock tree and repair, estimated   +0.128      +0.069      not routed       374,105      76.0%
global route, before repair        -0.023      +0.059      589 tracks       374,105      76.0%
global route, after repair         +0.015      +0.097      586 tracks       375,312      76.2%
routed, extracted by the flow      +0.003      +0.098      0 violations     375,312      76.2%
sign-off, func mode                +0.086      +0.071      0 violations     375,312      76.3%
=================================  ==========  ==========  ===============  ===========  =======

\* at the slow corner with an ideal clock, as in the placement record.

Flow figures use the flow SDC, sign-off's use the functional SDC with its own
extraction (maximum RC at the slow corner, minimum RC at the fast one). Cell
area counts every cell but taps and fill. TNS is 0 at every row but the
global route before repair (-0.023 ns). In shift mode sign-off gives +7.26 ns
of setup and the same hold slack. The typical corner has +1.27 ns of setup
and +0.073 ns of hold.

==============================  ==================================================
figure                          value
==============================  ==================================================
clock buffers                   722, depth 6 to 7, 592 of them at the leaves
tree latency (slow, own view)   2.34 to 2.51 ns, 175 ps of skew
sign-off clock latency          2.61 ns slow, 1.44 ns typical, 0.96 ns fast
sign-off clock skew             0.230 ns between registers, 0.148 ns at the ports
clock slew at the registers     125 ps at the typical corner (limit 150 ps)
hold buffers                    240 cells, 903 um2, 0.24% of cell area
antenna diodes                  202 cells, and 128 metal jumpers
wire                            1,447,544 um, 299,503 vias, met1 to met4 only
power (top's workload)          54.7 mW, of which 12.2 mW in the clock network
static IR drop                  0.29 mV (0.016%), fed over the met4 supply pins
==============================  ==================================================

.. image:: tlk_linker_route.png

Clock tree
----------

The tree starts at the ``clk`` pin in the middle of the north edge and is
built from ``clkbuf_4``, ``_8`` and ``_16`` with a ``clkbuf_16`` at the root,
a skew limit of 150 ps and a slew aim of 0.18 ns at the slow corner. The
gated branches are balanced with the free ones, so the registers behind the
158 clock gates see the same latency as the rest. The gates themselves sit
near the root, about 1.7 ns ahead of the registers, which the tree builder
notes and the skew report counts::

    [WARNING CTS-0927] clk reaches a clock gate or divider 1690.9 ps before its last register.
    [INFO CTS-0901]  Latency 2339.8 - 2514.9 ps, skew 175.1 ps, largest slew at a register 187.2 ps

The tree builder resized the gates by load: of the 158 ``sdlclkp_4`` cells
of the netlist, 122 are now ``sdlclkp_1`` and 33 ``sdlclkp_2``.

The slew aim took three tries. With 0.25 ns the routed partition had 166 ps
of clock slew at the typical corner, over the 150 ps that sign-off allows,
and with 0.2 ns it had 144 ps by the flow's extraction. We kept 0.18 ns,
which sign-off reads as 125 ps. It costs 348 more clock buffers than 0.25 ns
and a point and a half of utilization.

After the tree the SDC is read again with ``::clock_tree_built`` set, so the
port budgets count from the mean register arrival, and setup and hold are
repaired at both corners. Hold needed no buffer at this stage. The 240 hold
buffers all came from the repair on the global routes. Most of them (149)
sit in the delay lines that carry the seed's weights, cut, base and shift
alongside the pipeline (``u_cut_delay``, ``u_shift_delay``, ``u_base_delay``,
``u_weight_delay``), where one flop feeds the next directly, and 35 in the
nearest-candidate search.

The worst setup path at sign-off is the enable of the seed clock gate, which
is checked at the gate's early clock::

    Startpoint: seed_valid (input port clocked by clk)
    Endpoint: u_seed_gate.u_gate
              (rising clock gating-check end-point clocked by clk)
                                            0.0860   slack (MET)

The worst hold path runs from ``seed_window[8]`` into its capture register,
+0.071 ns at the fast corner.

Routing
-------

The partition routes on met1 to met4. Global routing keeps back 40% of met1,
25% of met2, 15% of met3 and 10% of met4. On the tree's database the first
global route gave:

==================================  ================  ================
layer adjustments (met1 to met4)    overflow          die above 100%
==================================  ================  ================
0.2 on all four (the platform's)    44 tracks         5.7%
0.4, 0.25, 0.15, 0.1 (the flow's)   589 tracks        6.0%
0.6, 0.45, 0.2, 0.15                11,864 tracks     4.6%
==================================  ================  ================

The heaviest set, which served other sky130 blocks to shorten detailed
routing, overflows here, as expected at 76%. We did not widen the outline for
it, because detailed routing took a few seconds and ended with no violation
from the guides of every set we tried, and because sign-off's own router
check, DRC and LVS pass on the result. The flow's set leaves 586 tracks over
on the final global route, all with free tracks beside them::

    met1             76728         49128           64.03%             2 /  0 / 176
    met2            101304         75585           74.61%             0 /  2 / 205
    met3             60818         47337           77.83%             2 /  0 / 195
    met4             58716         31412           53.50%             0 /  1 / 13
    Total           297566        203462           68.38%             4 /  3 / 589

The tightest gcells lie at the west edge near y = 345 um, beside the
``cfg_data`` pins. Detailed routing went from 2,958 violations in its
first pass to 0 in its seventh.

Antennas were repaired on the global routes with a 30% ratio margin (188
nets, 66 diodes), and detailed routing cured the rest with 128 jumpers and
more diodes. ``check_antennas`` finds no violation on the routed wires, and
neither does sign-off.

The GDS is streamed by KLayout from the final DEF with the kit's cell GDS,
and the pin shapes of the partition's ports are copied from the pin purpose
(datatype 16) to the drawn metal (datatype 20), so that the top's wires meet
them in metal. The GDS is written without timestamps, so a rebuild gives
the same file, and drc, lvs and routing passed again on that file after the
full run.

Views for the top
-----------------

``make abstract-linker-final`` writes the LEF and the three timing views
from the routed database, one corner a session, into
``build/tlk_linker/abstract_final``. The placed views in
``build/tlk_linker/abstract`` stay as they were, with the same outline. The
routed views carry the partition's own tree: a track output leaves 3.13 ns
after ``clk`` at the slow corner (0.81 ns in the placed view, which has an
ideal clock) and 1.15 ns at the fast one, and a candidate input must be
held 1.85 ns at the slow corner. The top's tree must therefore reach the
partitions' ``clk`` pins about 2.6 ns (slow corner) ahead of its own
registers at their pins, or hold fails on every boundary path.

Sign-off
--------

One full run on the routed partition took ten minutes at ``-j 6``::

    SIGNOFF FAIL tlk_linker (not signed off): 24 passed; failed: mutants, gatesim, structure, record;
    not applicable: frozen, macros, rebuilt, levels, goals, faults

Every layout, timing and deck check passed: placement, grid, routing (0
router violations), antenna, power, ir, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained and exceptions, and also equiv
and rtl on the final netlist. The four failures:

* ``structure``: ``1 unread inputs not listed under [[allow]] what =
  "unread_input": test_mode``. The partition holds no SRAM, so nothing in it
  reads ``test_mode``. The port is listed now under ``[[allow]]`` with that
  reason, and a rerun of the check passes.
* ``gatesim`` and ``mutants``: the bench test ``bist_fault`` fails on the
  synthesized and on the final netlist alike (``expected bist_done 1
  bist_fail 69, actual bist_done 1 bist_fail 20``), and the same test fails
  on the RTL in the mutants check. The bench, its SRAM model, its cases and
  the test's arguments in the design description were being changed while
  the run went, and it read a mix of old and new. The layout is not the
  cause, since the synthesized netlist fails the same way. Once those files
  had settled, ``--only structure,gatesim,mutants`` on the same layout
  passed all three (24 of 24 gate-level runs).
* ``record``: runs/signoff.csv has no row for the partition yet. It gets one
  from a whole run that passes, with ``--record``, and the pending list
  keeps this one item until then.

The IR figure is small because the partition is fed over all of its met4
supply pins (20 for VDD, 21 for VSS), which is how the top's met5 straps join
it. The partition's part of
the drop budget is 1%, and the top's own run has to show the rest.

Not checked
-----------

* Metal density, which sign-off leaves out unless asked.
* Flat timing of the partition inside the top, and the top's clock tree
  against the partition's 2.6 ns insertion.
* The ECO round (``flow/tlk_linker/eco.tcl``), which reads sign-off's
  parasitics, repairs on the routed database and routes again, was run once
  on this database to see that it works. Nothing failed, so its result is
  not used: it padded 326 endpoints for hold that sign-off passes, and kept
  0 router violations.

Sign-off of commit c99fdb8
----------------------------

The whole sign-off run (``make signoff-linker``, 8 minutes at six jobs) on
the routed partition of commit c99fdb8 ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 8 s
    N/A   macros       the layout holds no macro
    PASS  structure    7 of 7 items passed, 26 s
    PASS  grid         7 of 7 items passed, 31 s
    PASS  placement    4 of 4 items passed, 31 s
    PASS  antenna      1 of 1 items passed, 52 s
    PASS  equiv        5 of 5 items passed, 64 s
    PASS  crossings    4 of 4 items passed, 65 s
    PASS  parasitics   3 of 3 items passed, 94 s
    PASS  corners      12 of 12 items passed, 94 s
    PASS  electrical   13 of 13 items passed, 95 s
    PASS  slack        30 of 30 items passed, 95 s
    PASS  coverage     3 of 3 items passed, 146 s
    PASS  rtl          5 of 5 items passed, 149 s
    PASS  bench        15 of 15 items passed, 164 s
    PASS  exceptions   3 of 3 items passed, 232 s
    PASS  constrained  19 of 19 items passed, 232 s
    PASS  clocks       10 of 10 items passed, 232 s
    PASS  sdc          20 of 20 items passed, 233 s
    PASS  lvs          9 of 9 items passed, 290 s
    PASS  routing      6 of 6 items passed, 295 s
    PASS  power        3 of 3 items passed, 325 s
    PASS  ir           2 of 2 items passed, 344 s
    PASS  gatesim      24 of 24 items passed, 350 s
    PASS  drc          3 of 3 items passed, 417 s
    PASS  mutants      2 of 2 items passed, 462 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_cycles=1751 bench_seeds_per_quadrant_clock=1 bench_seed_latency_cycles=19 bench_bist_cycles=12303 synth_cells=27041 die_area_um2=5.1083e+05 core_area_um2=5.0285e+05 cell_area_um2=3.7531e+05 wire_length_um=1.4475e+06 power_mw=54.741 period_ns=9.615 setup_slack_ns=0.085964 hold_slack_ns=0.070738 timed_endpoints=33513 exceptions=5 excepted_endpoints=14 multicycles=3
    SIGNOFF PASS tlk_linker: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The run before it, with ``--record``, wrote ``runs/signoff.csv``; its only
failing item was the record itself, which such a run writes and does not
compare.
