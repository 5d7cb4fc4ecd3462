Top closure: clock slew, IR, holes and the routed repair
=========================================================

Layout J (run record *Top sign-off*) left the top with clock-pin slew,
IR, one m4.7 hole, six antenna nets and the electrical limits open. These
runs took the tree, the grid, the router's rules and the ECO stage on in
turn. Each layout ran from the floorplan at the Makefile's thread counts
(four up to the tree, eight behind it); placement came out the same at four
and eight threads. The layout that stands is Y (section *Layouts W to Y*).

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

Layouts W to Y: SRAM clock pins, the SDC's reference, antenna buffers
---------------------------------------------------------------------

These layouts start from T's placement (the same DEF) and rerun the top
from the clock stage on. Each change comes from a reading of T's sign-off
reports.

* **Clock-pin slew.** T's 25 pins over 150 ps hang on two leaves,
  ``clkbuf_leaf_45_clock_quarter_1`` (``clkbuf_8``, 341 um of wire) and
  ``clkbuf_leaf_51_clock_quarter_3`` (``clkbuf_16``, 522 um). Each also
  drives an SRAM clock pin 80 to 180 um away: the clock stage hangs the
  SRAMs on the tree after the builder has sized the leaves for their
  registers alone.
* **Antennas.** A diode adds diffusion but no gate area to the rule's
  ratio. In a trial on T's routed database four diodes beside
  ``g_quadrant[0].u_command_pipe.stage[2][1]``'s D pin raised the allowed
  met5 ratio from 2,970 to 3,665 against 17,809; the kit's curve ends at
  11,600, so no number of diodes closes that net. A ``buf_16`` at the pin
  puts 1.485 um2 of gate on the long wire instead of 0.159 um2, about
  1,900. The same trial put the partitions' ``cand_data`` pins behind
  buffers too, and one of those was legalised 680 um away: the rows along
  the partitions' north edge are full.
* **The SDC's reference register.** The port budgets count from a register
  whose clock arrives at the mean, which the SDC picks as it is read. The
  groute stage read it before the global route, and the ECO stage before
  its extraction, so the register was chosen on other wires than the ones
  timed.

======  ====================================================  ==============================================
run     change                                                outcome (sign-off groups slack, electrical,
                                                              antenna and clocks)
======  ====================================================  ==============================================
W       every SRAM clock pin behind a ``clkbuf_8`` of its     clock-pin slew passes (0 pins over); port skew
        own beside its tap, aimed 0.35 ns early; cell pins    0.618 ns at ss against 0.5 (169 of 538 over);
        over the antenna ratio behind ``buf_16`` in the ECO   4 antenna nets; setup -0.221 ns and hold
        stage, where the setup slack is 1.5 ns or more        -0.047 ns; 1,192 hold cells on the segment
                                                              inputs (T 618)
X       W, with the SDC read again on each stage's wires      port skew 0.581 ns (158 over); 1 antenna
                                                              net; setup +0.227 ns; hold -0.085 ns at ss on
                                                              ``seg_data[75]`` and -0.022 ns at ff; 704
                                                              hold cells on the segment inputs
Z       X, with leaves of late port registers hung on an      at the clock stage's estimates the latest
        earlier tree net                                      port leaf was 0.193 ns after the mean and one
                                                              leaf moved; not routed
Y0      T's clock stage, the SDC read again, the antenna      slack passes (setup +0.234, hold +0.053 ns);
        buffers, and hold guards by corner in the ECO stage   2 antenna nets; 17 clock pins over at
                                                              151.56 ps; port skew 0.477 ns; 1,664 slew and
                                                              202 capacitance misses at ss; flat timing
                                                              reads an SRAM read path at +0.236 ns against
                                                              the specification's 0.5
Y2      Y0, with an SRAM pin whose tap is a leaf driven by a  5 clock pins over at 152.14 ps; 663 slew and
        ``clkbuf_8`` beside that leaf, fed from the leaf's    95 capacitance misses; hold-buffer share
        input                                                 2.89%; setup -0.091 ns on one reset path into
                                                              a history clock gate; port skew in shift
                                                              1.388 ns against 1.2
Y3      Y2, ECO setup margin 0.2 ns                           one router marker left; the stage stopped
Y4      Y2, ECO setup margin 0.1 ns                           setup -0.064 ns on the same reset path; 1
                                                              antenna net; 731 and 100 misses
Y       Y0's route; the ECO stage grows buffers under         the layout that stands (below); one buffer
        ``buf_4`` on SRAM read paths under 0.6 ns at the      grown; the router's first full pass left
        slow corner, and repeats the router's full passes     markers in the second repair round and the
        while markers are left                                second pass cleared them
======  ====================================================  ==============================================

In X sign-off read hold 0.2 ns worse than the ECO stage on the segment
inputs at ss, and 0.04 ns worse on register paths at ff. Sign-off loads one
corner at a time, each with its own reference register at that corner's
mean; the flow loads both and takes one register for both, and at ss the
early clock path to sign-off's reference came 0.14 ns before the flow's.
The ECO stage now puts a delay cell ahead of every end under 0.2 ns at the
slow corner and 0.06 ns at the fast one, where its setup slack allows (25
ends on X, 2 on Y0).

With the SRAM pins off the leaves (W, X, Y2), the leaves' own registers met
150 ps, but the route of the tree came out different: in W and X the input
stage's and the config decoder's registers moved 0.1 to 0.28 ns later
than on T against a mean 0.04 ns earlier (W), and port skew failed; in Y2 one net of the
station's parameter gate tree in quadrant 3 took 0.40 pF where Y's took
0.22, and a register behind it came 1.39 ns after the mean in shift. Y2's
setup miss runs through a reset net of 686 fF whose next stage, a
``buf_16``, takes 2.35 ns at ss; sign-off reads it 0.16 ns slower than the ECO stage, and
sizing at a larger margin left router markers (Y3) or missed again (Y4).
Y2 halved the electrical misses and took the hold share from 3.95% to
2.89%, but was not kept with a failing slack.

Y0's SRAM read path ran from ``g_quadrant[2].u_table.u_offset_sram``'s
``dout1[20]`` through ``max_cap38178``, a ``buf_2`` that capacitance repair
had left on 480 fF (2.70 ns at ss). The ECO stage read it at +0.119 ns,
above its 0.05 ns sizing margin. Y reruns Y0's ECO stage with a step that
grows the buffers on SRAM read paths under 0.6 ns; growing to ``buf_8``
left 10 router markers after one full pass, and ``buf_4`` with the passes
repeated closed with none. Y stands.

Sign-off of layout Y, recorded in ``runs/signoff.csv``, against T:

=====================================  =================  =================
figure                                 T                  Y
=====================================  =================  =================
worst setup, every mode (ns)           +0.215             +0.330
worst hold, every mode (ns)            +0.005             +0.053
register clock pins over 150 ps, tt    25                 17
worst clock-pin slew, tt (ps)          153.75             150.84
port skew, func, ss (ns, at most 0.5)  0.482              0.471
port skew, shift, ss (ns, at most      0.846              1.013
1.2)
static IR drop VDD / VSS (%)           1.66 / 1.70        1.66 / 1.70
power, workload at tt (mW)             421.5              422.2
antenna nets                           8                  2
slew / capacitance misses at ss        1,333 / 204        1,749 / 207
DRC markers (kit's deck)               0                  0
hold-buffer share (own check)          3.98%              3.95%
=====================================  =================  =================

The partition is unchanged and its recorded SIGNOFF PASS stands. The run's
verdict lines (``signoff run signoff/tlk_top.toml -j 12 --record``)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      11 of 11 items passed, 5 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  design       14 of 14 items passed, 12 s
    PASS  structure    6 of 6 items passed, 31 s
    PASS  bench        15 of 15 items passed, 50 s
    PASS  grid         7 of 7 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 142 s
    OPEN  antenna      0 of 1 items passed, 158 s
    PASS  macros       11 of 11 items passed, 167 s
    PASS  crossings    7 of 7 items passed, 170 s
    PASS  placement    4 of 4 items passed, 173 s
    PASS  parasitics   3 of 3 items passed, 209 s
    OPEN  electrical   10 of 28 items passed, 212 s
    PASS  corners      15 of 15 items passed, 217 s
    PASS  slack        54 of 54 items passed, 219 s
    PASS  coverage     3 of 3 items passed, 228 s
    PASS  gatesim      24 of 24 items passed, 257 s
    PASS  rtl          6 of 6 items passed, 324 s
    PASS  exceptions   3 of 3 items passed, 473 s
    PASS  constrained  26 of 26 items passed, 478 s
    OPEN  clocks       12 of 15 items passed, 478 s
    PASS  sdc          29 of 29 items passed, 486 s
    PASS  power        3 of 3 items passed, 487 s
    PASS  routing      6 of 6 items passed, 541 s
    PASS  ir           2 of 2 items passed, 614 s
    PASS  mutants      2 of 2 items passed, 677 s
    PASS  lvs          11 of 11 items passed, 1028 s
    PASS  drc          3 of 3 items passed, 1498 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        3 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tlk_top (not signed off): 27 passed; open: antenna, clocks, electrical, goals; not applicable: frozen, faults, record

The two antenna nets are partition inputs on met5, and the clock pins over
150 ps are the 17 registers of ``clkbuf_leaf_51_clock_quarter_3``, the leaf
that also drives an SRAM clock pin. The electrical misses grew against T:
the worst are now the router's diodes on long nets (3.88 ns at ss against
1.5 ns) and the partitions' ``cand_data`` inputs.

Flat timing on Y, all six runs pass:

=====  ======  =============  ==========================================
mode   corner  worst (ns)     notes
=====  ======  =============  ==========================================
func   slow    setup +0.221   functional SRAM paths +0.848
func   fast    hold +0.053
shift  slow    setup +5.176
shift  fast    hold +0.053
bist   slow    setup +0.221
bist   fast    hold +0.053
=====  ======  =============  ==========================================

The scan-shift (39 chains of the top), four-state and gate-level BIST
simulations pass on Y's routed netlist.

Y's hold-buffer share is 3.95% (3,154 cells, 23,191 um2). The floorplan
check passes (27 and 96 items).

Not checked or left open
------------------------

* The antenna nets, clock-pin slew, electrical limits and hold-buffer share
  stay open on Y, each in ``signoff/pending`` with its figure.
* W, X, Y2 and Y4 were judged by the sign-off groups slack, electrical,
  antenna and clocks only; Y3 and Z were not signed off. Only Y had a whole
  sign-off run.
* The hold guards of the ECO stage are set from X's gap between the stage
  and sign-off; Y's hold margin at the fast corner is 53 ps.
* The flow's own two-corner session cannot pick sign-off's reference
  register for each corner, so its input budgets differ from sign-off's by
  up to 0.2 ns at ss; the guards cover that, and nothing measures it on
  later layouts but sign-off.
* The partition-to-merge paths set the worst setup, and the partitions'
  early clock pins are what keeps them met. Aiming the partitions' pins at
  the registers' mean would cut the merge's hold cells, but was not routed.
* Q, the repeater plan, was stopped before its route converged, so its
  effect on the electrical limits was not measured.
* S0's ECO stage and sign-off were not run. The hold-cell counts of S and
  S0 are the route stage's, and the S columns come from sign-off groups run
  alone, not a whole run.
