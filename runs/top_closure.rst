Top closure: clock slew, IR, holes and the routed repair
=========================================================

Layout J (run record *Top sign-off*) left the top with clock-pin slew,
IR, one m4.7 hole, six antenna nets and the electrical limits open. These
runs took the tree, the grid, the router's rules and the ECO stage on in
turn. Each layout ran from the floorplan at the Makefile's thread counts
(four up to the tree, eight behind it); placement came out the same at four
and eight threads. The layout that stands is T (the last section).

Clock tree to the sink slew
---------------------------

The tree builder takes ``-max_sink_slew``, a limit on the slew at the
register pins, beside ``-max_slew``. We tried it on the quarter-tap tree
of layout J, in runs of the clock stage alone (20 to 30 s each) on one
placement, with the typical corner's slew estimated on placement wires
(4,561 pins over on J's own clock stage, where sign-off later read 5,113).

==========================  =======  =======  ==================  =============
tree                        pins     clock    register arrival    hold after
                            over     cells    1% to 99%, slow     repair, slow
                            150 ps            (ns)                (ns)
==========================  =======  =======  ==================  =============
J's, 0.5 ns at ss           4,245    1,142    6.889 to 7.506      -0.02
0.2 ns sink slew            47       2,318    quarters 0.8 apart  -0.29
same, blocks off delay      47       2,318    7.277 to 7.703      -0.29
cells
same, gates moved to        75       2,247    7.651 to 8.288      -0.19
their loads
0.25 ns everywhere          387      2,040    7.471 to 7.913      +0.01
0.2 ns gated, 0.25 ns       34       2,232    7.286 to 7.756      -0.09
rest (kept)
==========================  =======  =======  ==================  =============

Two faults of the tree came out on the way. With the tighter trees, an SRAM
pair and a partition's pin buffer were hung on one of the ``clkbuf_4`` delay
cells in front of an early quarter tap, which made that whole quarter 0.8 ns
late; the blocks are now hung on the trunk and the quarter taps only. And
the gate of quadrant 2's station parameters stands in the south band while
its 33 registers lie in the S2-P2 channel, which gave them 0.77 ns of extra
latency and the shift port-skew miss of J. The tighter gated trees took
that to 0.3 ns. Moving every gate to its loads' centre made the tree worse
(2,247 cells, arrivals up to 8.7 ns), since most station gates drive
registers spread over 1 to 2 mm of the north band, and was dropped.

A third step, delay cells in front of the partitions' pin buffers to bring
their clock pins to the registers' mean less their own insertion, took the
clock stage's hold cells from 70 to 34. It also makes every
partition-to-merge path 0.3 to 0.7 ns shorter in time, and those paths set
the worst setup (below), so it was not kept.

Layouts
-------

====  =============================================  ==========  ===========  =================
run   change                                         global      detailed     outcome
                                                     route       route
                                                     overflow
====  =============================================  ==========  ===========  =================
J     the layout of run record *Top sign-off*        10,812      0 markers,   kept until now
                                                                 457 s
L1    met5 straps at 55 um, hole rule, hold margin   37,298      51,948       stopped
      0.05 ns, ``repair_design`` at 40% slew
      margin on the global route
L2    L1 without that repair, tree to 0.25/0.2 ns    14,500      0 markers,   sign-off below
                                                                 2,088 s
N     L2 with J's tree                               10,492      0 markers,   ECO stopped
                                                                 1,327 s at
                                                                 4 threads
M     L2 without the hole rule                       14,500      124 after    stopped, no
                                                                 25 rounds    faster than L2
                                                                 (L2: 60 to
                                                                 90)
P     L2 with ``repair_design`` at no margin on      30,332      not run      stopped
      the global route (2,251 buffers)
Q     L2 with repeaters every 1,000 um at placement  19,340      12,204       stopped
      (1,085 more buffers) and 0.5 ns setup margin               after 6
                                                                 rounds (L2:
                                                                 1,326)
R     L2 with the ECO stage below                    14,500      0 markers    kept
====  =============================================  ==========  ===========  =================

The tighter tree doubles the clock cells (2,193 against 1,045) and took the
detailed route from 457 s to 2,088 s on eight threads, 5,390 s of CPU. The
hole rule cost nothing that M could show. Repair of the limits on the
global route floods the bands whatever the margin (L1, P), and so does a
repeater plan at 1,000 um (Q); none of them reached a routed layout.

The routed repair
-----------------

The flow's own extraction deck read L2 at +0.039 ns of setup, and sign-off
at -0.420 ns in func and -0.356 ns in bist. The kit's extraction decks
(``rules.openrcx.sky130A.{max,min}.calibre``) with the kit's via
resistances read -0.505 ns, so the ECO stage now times on them. On L2's
routed database:

===============================================  ==============  =========  ==================
ECO                                              slow setup      markers    outcome
                                                 after (kit)     left
===============================================  ==============  =========  ==================
``repair_design`` (690 buffers in 596 nets),     not reached     18,034     failed
first pass and small windows
the same, with the router's full passes          not reached     22,428     stopped after
                                                                 after 6    6 passes
diodes for 60 antenna nets left by the route     +0.034          304        failed
setup repair with buffers and rebuilt logic      taken back by   --         --
                                                 the repair
                                                 (-2.075)
sizing only, 0.05 ns margin (34 cells), no       +0.003          0          kept (R)
diodes
sizing only, 0.1 ns margin                       -0.012          0          not kept
sizing only, 0.15 ns margin                      --              2          failed
===============================================  ==============  =========  ==================

Sign-off read R at -0.042 ns in func, on 3 ends, all from
``u_config_decoder.test_mode_sampled``, the register that samples
``test_mode`` into the input stage's seed acceptance. Func and bist hold
``test_mode`` at 0, and that register then holds 0 too, so sign-off,
flat timing and the hand-off SDC now hold its output at 0 in those modes
(``constraints/tlk_top_static.sdc``).

Sign-off of layout R
--------------------

The whole sign-off run of R, recorded in ``runs/signoff.csv``:

=====================================  =================  =================
figure                                 J                  R
=====================================  =================  =================
worst setup, func, ss (ns)             +0.058             +0.142
worst hold, every mode (ns)            +0.003             +0.052
register clock pins over 150 ps, tt    5,113              327
worst clock-pin slew, tt (ps)          413                245
port skew, shift, ss (ns, at most      1.249              met
1.2)
static IR drop VDD / VSS (%)           2.10 / 1.60        1.65 / 1.69
antenna nets                           6                  49
slew / capacitance misses at ss        741 / 116          893 / 146
DRC markers (kit's deck)               1 (m4.7)           0
hold-buffer share (own check)          2.79%              3.28%
=====================================  =================  =================

The kit's deck found two met4 holes, both of 0.2 um2 or more, where J had
one under it. An earlier run of R, made while the partition's own sign-off
ran again and had emptied its report, counted the partitions without power
and read 0.72% and 0.78% of drop; the recorded run counts each partition
with the 54.74 mW of its own run.

The run's verdict lines (``signoff run signoff/tlk_top.toml -j 6 --record``
at commit 9532a5c; power 423.5 mW on the workload at typical, each partition
counted at the 54.74 mW of its own run)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      11 of 11 items passed, 4 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  design       14 of 14 items passed, 11 s
    PASS  structure    6 of 6 items passed, 34 s
    PASS  bench        15 of 15 items passed, 114 s
    PASS  crossings    7 of 7 items passed, 181 s
    PASS  coverage     3 of 3 items passed, 221 s
    PASS  placement    4 of 4 items passed, 238 s
    PASS  equiv        6 of 6 items passed, 284 s
    PASS  grid         7 of 7 items passed, 317 s
    PASS  power        3 of 3 items passed, 397 s
    PASS  rtl          6 of 6 items passed, 466 s
    OPEN  antenna      0 of 1 items passed, 466 s
    PASS  parasitics   3 of 3 items passed, 494 s
    OPEN  electrical   10 of 28 items passed, 505 s
    PASS  corners      15 of 15 items passed, 506 s
    PASS  slack        54 of 54 items passed, 513 s
    PASS  routing      6 of 6 items passed, 670 s
    PASS  macros       11 of 11 items passed, 683 s
    PASS  exceptions   3 of 3 items passed, 854 s
    OPEN  clocks       12 of 15 items passed, 860 s
    PASS  constrained  26 of 26 items passed, 860 s
    PASS  sdc          29 of 29 items passed, 862 s
    PASS  ir           2 of 2 items passed, 863 s
    PASS  gatesim      24 of 24 items passed, 910 s
    PASS  lvs          11 of 11 items passed, 1146 s
    PASS  mutants      2 of 2 items passed, 1315 s
    PASS  drc          3 of 3 items passed, 1781 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        3 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tlk_top (not signed off): 27 passed; open: antenna, clocks, electrical, goals; not applicable: frozen, faults, record

The project's own checks on R: the floorplan check passes (27 and 96
items), the scan-shift, four-state and gate-level BIST simulations pass on
the routed netlists, and the hold-buffer share fails at 3.28%.

Flat timing first failed on the top's ports only: -0.237 ns of setup into
``trk_data`` and ``bist_done`` and -0.059 ns of hold from ``rst_n`` and
``seg_data``. The mode SDC picks the ports' reference register nearest the
mean clock arrival over every register of the session, and in the flat
session the partitions' 33,500 registers, which arrive 0.74 ns ahead of the
top's own (6.758 against 7.498 ns at ss), pulled it about 0.55 ns early.
Sign-off sees the partitions as blocks and takes the reference from the
top's registers. The flat check now reads the constraints again from a copy
that names the top register nearest the top's mean, and picks the same
register as sign-off (``g_quadrant[2].u_station.g_cand[1].word[13]``). It
stops with an error on a shared SDC that does not set the reference in the
expected line. All six runs then pass:

=====  ======  =============  ==========================================
mode   corner  worst (ns)     notes
=====  ======  =============  ==========================================
func   slow    setup +0.009   from ``u_linker0`` into merge slice 3;
                              SRAM paths +1.446
func   fast    hold +0.052
shift  slow    setup +7.022
shift  fast    hold +0.052
bist   slow    setup +0.009
bist   fast    hold +0.052
=====  ======  =============  ==========================================

Layout S: held port buffers, leaf buffers at their loads, antenna rounds
------------------------------------------------------------------------

A later round took the open items of R on at their causes, read from R's
sign-off database: the electrical misses by driver, the clock pins by leaf
net, the antenna nets and the hold cells by the registers on either side.

* Electrical. The partition's output buffers, placed as ``buf_4``, had been
  sized down to ``clkbuf_1`` (81 fF) against the SDC's 10 fF, so its
  ``scan_out`` and ``trk_`` pins could not drive the top's wires of 100 to
  260 fF. Of R's 275 nets over 1.5 ns, 78 carry the input stage's
  candidates to the four stations and most others cross the strip; their
  routes are up to three times their bounding box, which follows the
  global route's overflow of 14,500 tracks around the central stacks.
* Clock slew. The tree builder places its buffers clear of every fence,
  since they belong to none, so a merge slice's leaf buffer stood at the
  fence's edge, 200 to 450 um from its registers. 375 leaf nets of R's
  clock stage spanned over 250 um.
* Hold cells. R's route holds 2,234; their chains pad 220 segment inputs,
  204 ends of the merge's history shift and 111 paths out of the
  partitions.

Trials of the clock stage alone on R's placement (typical corner on
placement wires, as above):

============================================  =======  =======  ======  ======
tree                                          over     over     leaf    clock
                                              150 ps   130 ps   nets    cells
                                                                over
                                                                250 um
============================================  =======  =======  ======  ======
R's                                           34       334      375     2,232
gated clusters at most 100 um                 69       149      418     3,021
gated 60 um, taps 150 um                      114      167      618     3,782
leaf buffers moved to their loads' middle     33       187      58      2,232
the same, tap clusters at most 200 um         52       88       60      2,216
the same, tap clusters at most 120 um         83       136      57      2,238
============================================  =======  =======  ======  ======

Moving each leaf buffer to the middle of its loads before legalising
(1,069 buffers, 197,191 um in all) was taken into S; cluster limits were
not, since they added cells and pins over 150 ps.

Trials on R's routed database, each measured with the kit's max deck:

=============================================  =========  ========  =======  =======
ECO                                            slew/cap   setup     antenna  markers
                                               misses,    slow      nets
                                               ss         (ns)      (flow)
=============================================  =========  ========  =======  =======
R's ECO output, as it stands                   956 / 163  0.00      74       0
the router's own routed repair loop,           1,089 /    -0.55     38       0
three rounds (539 buffers in 421 nets)         143
metal bridges only, full route                 942 / 159  -0.71     24       0
bridges, then diodes with every cell locked    1,020 /    -0.74     14       0
                                               158
bridges and diodes inside the ECO stage on     --         -0.022    38       0
R's route, then sizing and hold
=============================================  =========  ========  =======  =======

After the bridges, the worst path ran from partition 0 over the merge's
cross-strip net of ``u_merge._0790_`` (681 fF) into slice 3, and setup lost
0.7 ns. Inside the ECO stage, with sizing
after the antenna rounds, setup came back to -0.022 ns.

Layout S took the held ``buf_12`` output buffers (partition: final setup
+0.286 ns where R's had +0.003, hold +0.091 ns, 0 markers, 385,089 um2 of
cells), the leaf buffers at their loads, and an ECO stage with a first
round of repair, bridges and diodes, and a second round of repair, which
also grew the clock buffers of slow register pins a step. S0 was S without
the leaf move.

=====================================  ==========  =========  ==========
figure                                 R           S          S0
=====================================  ==========  =========  ==========
global route overflow (tracks)         14,500      13,610     17,048
detailed route, 8 threads (s)          2,088       724        1,725
router antenna nets after route        63          22         17
hold cells after route                 2,234       2,823      1,611
=====================================  ==========  =========  ==========

S0's ECO stage was stopped, unfinished, when S had to be judged. Sign-off's
slack, electrical, antenna and clocks groups on S (``signoff run --only``):

=====================================  ==========  ===========  ===========
figure                                 R           S, ECO       S, ECO
                                       (recorded)  grows 14     grows 5
                                                   buffers      (none that
                                                                clocks an
                                                                SRAM)
=====================================  ==========  ===========  ===========
worst setup (ns)                       +0.142      -0.232,      -0.190,
                                                   bist         bist
worst hold (ns)                        +0.052      +0.003       +0.0005
antenna nets                           49          8            9
clock pins over 150 ps, tt             327         25           57
worst clock-pin slew, tt (ps)          245         154.1        251.3
port skew, func, ss (ns, at most 0.5)  0.475       met          0.520
slew / capacitance misses at ss        893 / 146   1,434 / 209  1,423 / 210
worst slew at ss (ns)                  4.76        3.67         3.91
hold-buffer share (own check)          3.28%       3.98%        --
=====================================  ==========  ===========  ===========

The partitions' pins left the electrical list, but the other misses grew in
number. The setup miss is a table write in bist, from quadrant 3's command
pipe into its offset SRAM's ``din0`` on the falling edge, through the
collar as bist sets it. The flow's mode holds ``bist_en`` at 0, so no
stage of the flow, the ECO stage included, times bist's paths; in func
the same SRAM ends are not among the five worst. Timed afterwards on S's
final database with bist's constraints and the kit's max deck, the ends
read -0.37 ns, and sizing alone (one cell up) took them to +0.09 ns in that
session; the layout was not rerouted or signed off so. Not growing the
buffers that clock an SRAM did not mend it. S was not kept as it stood.

What S showed for the next layout: the leaf move cuts the detailed route to
a third and closes most clock pins, but adds about 600 hold cells, with
chains in front of 322 history-shift ends where R had 204 and of 362
segment inputs where R had 220; without it (S0) the held port buffers came
with 623 fewer hold cells than R; and the ECO stage has to time bist as
well as the flow's mode before it can take the antenna rounds.

Layout T: bist in the ECO stage
-------------------------------

T is S with one more step in each repair round of the ECO stage: after
sizing on the flow's mode, a second sizing pass with ``bist_en`` at 1 and
``scan_en`` at 0, as bist sets them. The stage again grows every clock
buffer whose register pins are over 0.23 ns at ss on the routed wires, a
step (14 buffers on T). It takes S's route as it stands. Two
variants of T failed:

====  ===============================================  ===============================
run   change against T                                 outcome
====  ===============================================  ===============================
U     two passes of buffer growth in the ECO stage,    12 router markers left after
      at 0.21 ns                                       the full passes; stopped
V     drivers of pins over 0.18 ns at ss on            hold -0.081 ns at ss from
      placement wires grown in the clock stage (14),   ``seg_data`` into the input
      then routed again                                stage, 21 ends; 1,667 slew
                                                       misses; not kept
====  ===============================================  ===============================

The run of ``make final-top`` on the committed scripts reran T's ECO stage
and gave the same final DEF (SHA-256 ``3c8b2a4b925499c2...``).

Sign-off of layout T, recorded in ``runs/signoff.csv``, against R:

=====================================  =================  =================
figure                                 R                  T
=====================================  =================  =================
worst setup, every mode (ns)           +0.142             +0.215
worst hold, every mode (ns)            +0.052             +0.005
register clock pins over 150 ps, tt    327                25
worst clock-pin slew, tt (ps)          245                153.75
port skew, func, ss (ns, at most 0.5)  0.475              0.482
port skew, shift, ss (ns, at most      0.727              0.846
1.2)
static IR drop VDD / VSS (%)           1.65 / 1.69        1.66 / 1.70
power, workload at tt (mW)             423.5              421.5
antenna nets                           49                 8
slew / capacitance misses at ss        893 / 146          1,333 / 204
worst slew at ss (ns)                  4.76 (partition    2.53 (partition
                                       output)            input)
DRC markers (kit's deck)               0                  0
detailed route, 8 threads (s)          2,088              724
hold-buffer share (own check)          3.28%              3.98%
=====================================  =================  =================

The partition, with its held output buffers, gives SIGNOFF PASS (setup
+0.229 ns, hold +0.095 ns, 55.24 mW, IR 0.012% and 0.0096%). The run's
verdict lines (``signoff run signoff/tlk_top.toml -j 6 --record``; power
counts each partition at the 55.24 mW of its own run)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      11 of 11 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  structure    6 of 6 items passed, 24 s
    OPEN  antenna      0 of 1 items passed, 116 s
    PASS  crossings    7 of 7 items passed, 137 s
    PASS  grid         7 of 7 items passed, 142 s
    PASS  placement    4 of 4 items passed, 142 s
    PASS  equiv        6 of 6 items passed, 182 s
    PASS  bench        15 of 15 items passed, 221 s
    PASS  rtl          6 of 6 items passed, 285 s
    PASS  coverage     3 of 3 items passed, 287 s
    PASS  macros       11 of 11 items passed, 301 s
    PASS  parasitics   3 of 3 items passed, 398 s
    OPEN  electrical   10 of 28 items passed, 401 s
    PASS  corners      15 of 15 items passed, 405 s
    PASS  slack        54 of 54 items passed, 410 s
    PASS  power        3 of 3 items passed, 420 s
    PASS  routing      6 of 6 items passed, 589 s
    PASS  ir           2 of 2 items passed, 605 s
    PASS  gatesim      24 of 24 items passed, 617 s
    PASS  exceptions   3 of 3 items passed, 700 s
    PASS  constrained  26 of 26 items passed, 700 s
    OPEN  clocks       12 of 15 items passed, 700 s
    PASS  sdc          29 of 29 items passed, 701 s
    PASS  lvs          11 of 11 items passed, 936 s
    PASS  mutants      2 of 2 items passed, 1016 s
    PASS  drc          3 of 3 items passed, 1270 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        3 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tlk_top (not signed off): 27 passed; open: antenna, clocks, electrical, goals; not applicable: frozen, faults, record

The eight antenna nets break the rule on met5, into registers and
hold cells and into partition inputs (the worst
``g_quadrant[0].u_command_pipe._002_`` at 17,734 against 2,970); on T the
ECO stage's bridges and diodes took the router's own count only from 22
nets to 21. The clock pins over 150
ps are on leaves that are already ``clkbuf_16`` or that the one growth step
left just over. The electrical misses are fewer at the partitions' pins and
more elsewhere: the worst are now the partitions' ``cand_data`` inputs
(2.53 ns against 0.75 ns), which the top drives from the stations.

Flat timing on T, all six runs pass:

=====  ======  =============  ==========================================
mode   corner  worst (ns)     notes
=====  ======  =============  ==========================================
func   slow    setup +0.053   functional SRAM paths +0.635
func   fast    hold +0.004
shift  slow    setup +3.562
shift  fast    hold +0.004
bist   slow    setup +0.053
bist   fast    hold +0.004
=====  ======  =============  ==========================================

The floorplan check passes (27 and 96 items), the scan-shift (7 and 39
chains), four-state and gate-level BIST simulations pass on the routed
netlists, and the mutant proofs pass. The hold-buffer share fails at 3.98%
(3,267 cells, 23,389 um2).

Not checked or left open
------------------------

* The antenna nets, clock-pin slew, electrical limits and hold-buffer share
  stay open on T, each in ``signoff/pending`` with its figure.
* T's hold slack at the fast corner is 5 ps, and the flat timing's 4 ps; the
  ECO stage pads only the ends that miss.
* The partition-to-merge paths set the worst setup, and the partitions'
  early clock pins are what keeps them met. Aiming the partitions' pins at
  the registers' mean would cut the merge's hold cells, but was not routed.
* Q, the repeater plan, was stopped before its route converged, so its
  effect on the electrical limits was not measured.
* S0's ECO stage and sign-off were not run. The hold-cell counts of S and
  S0 are the route stage's, and the S columns come from sign-off groups run
  alone, not a whole run.
