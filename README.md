# Bidarka-TLK

Bidarka-TLK is the time-tagged segment linker of a drift-chamber 2D track
trigger, built in sky130 with the sky130_fd_sc_hd cells at 104 MHz. Every
clock it takes up to 20 segments from the segment finders on its north edge,
links each seed of the middle superlayer with the nearest-in-time segments of
the four outer superlayers, fits a track time, drops the worst link beyond a
cut and refits, and sends up to four tracks per clock south. Four copies of
the hardened partition `tlk_linker`, one per phi quadrant, do the linking. The
top level `tlk_top` holds eight 512x32 table SRAMs, the seed queues, the
candidate crossbar, in-band configuration, the track merge with duplicate
removal, memory BIST and scan.

![Routed top level: SRAM stacks in grey, partitions in green, the top's cells by unit, merge slices in violet](runs/tlk_top_final.png)

The design is **not signed off**. The partition `tlk_linker` gives SIGNOFF
PASS on its own (`runs/signoff.csv`). The top level `tlk_top` is routed and
streamed to GDS from layout N7; its whole sign-off run gives SIGNOFF OPEN:
it passes timing in every mode, antennas, clock-pin slew and port skew, IR,
DRC, lvs and routing, and leaves the electrical limits and the area goal open
(`runs/top_closure.rst`). Of the project's own checks, only the top's
hold-buffer share stays open. Every miss stands in `signoff/pending` with
its figure and cause. Layout N7 is a whole run of the flow of commit
27293f6 from the RTL of commit f9fe2ad; no ECO patch or metal change is
kept apart from the flow, whose own ECO stage (`flow/tlk_top/eco.tcl`)
repairs the routed database.

Sign-off's `antenna` check does not count the metal inside the partition
that the partition's abstract states at each input, and it passed layout
N4, whose GDS had one partition input over the rule on met3 for that
reason. `make check-antennas` stands in for that part: it runs the layout
tool's antenna check on each level's final DEF with the flow's run-time
copy of the partition's LEF, which counts the partition's metal from the
layer on which its gates join and its gates on every layer, as sign-off
does (`flow/README.rst`). It fails on N4 (1 net) and passes on N7.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, partition | 9.615 ns at ss_100C_1v60, 0.3 ns setup uncertainty, 5% OCV | setup +0.171 ns at ss, hold +0.089 ns at ff | sign-off of the partition, `runs/signoff.csv` |
| clock, top level | as above | setup +0.216 ns, hold +0.048 ns in every mode | sign-off of layout N7, `runs/signoff.csv` |
| flat timing of both levels | extracted parasitics, three modes, setup at slow, hold at slow and fast | setup +0.074 ns, shift +7.073 ns; hold +0.292 ns at ss and +0.048 ns at ff | `make check-flat` on layout N7, `runs/top_closure.rst` |
| seed latency | at most 20 cycles | 20 cycles | bench `workload`, sign-off |
| throughput | one seed per quadrant per clock | 1.0000 | bench `workload`, sign-off |
| memory BIST | under 25,000 cycles, all eight macros, both ports | 12,303 cycles, also on the routed netlist | bench `bist`, `make sim-bist-gates` |
| BIST fail flag | per macro | flags 8'h69 with faults in SRAMs 0, 3, 5 and 6, two of them seen only through port 1 | bench `bist_fault` |
| scan chains | at most 1,000 flops, balanced within 10% | partition 7 x 945 to 946, top 10 x 951 and 1 x 952; all 39 show their last flop's capture and shift on the routed netlists | `make scan-chains`, `make sim-scan` on layout N7 |
| channels | at most 50 um | 43 to 48.3 um | floorplan check on the final layout |
| utilization at RTL freeze | 58% partition, 54% top rows | 57.4% and 20.4% at synthesis (the top's bands are sized by wiring) | floorplan check, `doc/plan.rst` |
| die area | top at most 6,100,000 um2, partition 512,000 | top 7,362,232 (three outlines nearer the goal failed, open), partition 510,830 | sign-off `goals`, `runs/top_outline.rst` |
| cells | about 21,000 per partition, 22,000 top | 27,041 and 33,412 at SECTORS = 64 | synthesis of commit f9fe2ad |
| hold buffers | under 2% of cell area | partition 0.35%, top 3.83% (open) | `make check-hold-share` on layout N7, `runs/top_closure.rst` |
| functional SRAM paths | 0.5 ns setup slack | 0.929 ns (typical-only SRAM view), on a chip select from the write register | `make check-flat` on layout N7 |
| static IR drop | 3% per rail (2% top, 1% partition) | partition 0.014%; top 1.65% VDD, 1.69% VSS | sign-off |
| routing and DRC | no violation | partition 0; top 0 router markers, no violation in the kit's DRC | sign-off `routing`, `drc` |
| antennas | none | partition 0; top 0, also with the partition's own metal counted | sign-off `antenna`, `make check-antennas` on layout N7 |
| clock-pin slew | 150 ps at the typical corner | partition met; top 144.95 ps, 0 of 10,462 pins over | sign-off `clocks` |
| port skew | 0.5 ns at port registers (1.2 ns in shift) | top 0.452 ns in func, 0.808 ns in shift, at ss | sign-off `clocks` |
| slew and capacitance | the cells' and views' limits | partition met; top 1,177 slew and 141 capacitance misses at ss (open) | sign-off `electrical` |

`make signoff` on this checkout's build of N7, with each sign-off run
recorded, gave SIGNOFF PASS for the partition (29 passed) and SIGNOFF OPEN
for the top (29 passed; electrical and the area goal open). Of the project's
own checks, only the hold-share check failed, on the top. The flat timing,
the antenna check, the floorplan check, the scan-shift, four-state and
gate-level BIST simulations on the routed netlists and the mutant proofs
passed, so the target exits 1.

The figures of layout N7 and of the partition come from the recorded
sign-off runs and the checks of the layouts that the scripts of commit
27293f6 build (run record *Top closure*, section *Layout N7*). Every SRAM
timing figure rests on the macro's typical-only Liberty view with a 10%
derate, so it is an estimate. The outline is 5,535.18 x 1,330.08 um for the
top and 581.44 x 878.56 um for the partition.

## Release 1.0

Bidarka-TLK 1.0 is tag `v1.0`, commit 9532a5c, and is not signed off (run
record *Release 1.0*). The design has changed since: table writes follow the
BIST mode of their own configuration cycle, the SRAM collars select their
ports by `bist_en` delayed to the cycle in which a write reaches port 0,
every `scan_out` is gated by `test_mode`, and the segments are held to a
0.15 ns minimum input delay.

## Documents

* `doc/interface.rst`: the specification of every port, format and cycle
  rule, from which the model and the testbench are written.
* `doc/plan.rst`: the implementation plan, with the floorplan, clocking and
  the derivation of the main sizes.
* `doc/design_review.rst`: the review findings with their fixes and the runs
  that cover them.
* `doc/integration.rst`: the integration notes for the chip, with the
  hand-off views.
* `runs/`: the table of runs (`runs.csv`) and a record of each run that
  decided something.

## Building and testing

The test command, which CI runs, is

    make ci

It regenerates the cases from the reference model and checks them against the
committed ones, synthesizes both levels at full size, takes the partition
through routing to its GDS and its views, places, routes and repairs the top
to its GDS, runs the sign-off command's early checks on each placed level and
its layout and timing groups on each routed one, runs the antenna check of
both final layouts (`make check-antennas`), holds the placed levels to the
floorplan and scan targets, proves both levels' final netlists equal to
the RTL, runs the four-state, scan-shift and gate-level BIST simulations and
the partition's own bench at its pins (`make sim-linker`), and runs the
sign-off groups lock, design, bench, coverage and mutants on both levels.
Stages redo only when the content of their inputs changes. From a clean
checkout of commit 27293f6, which builds layout N7, `.ci/run` passed
(`make ci` in 4,623 s, at low priority beside a `make signoff`) and gave
N7's route and final DEF again (sha256 4b86e6cc... and 17a29dbe...). The
later commits change records, documents, the hand-off views and
`signoff/pending` only.
CI also runs `make formal-mutants`, the proofs that the two surviving
mutants of the top change no output.

`make signoff` rebuilds both levels to GDS, runs the whole sign-off command on
the partition and then on the top, and then the project's own checks:
flat timing of both levels with each level's extracted parasitics in the
three modes (setup at the slow corner, hold at the slow and fast corners),
the functional SRAM paths, skew at
the partition ports, the hold-fix share, the antenna check of both final
layouts, the floorplan check on the final layouts, the scan-shift, four-state and BIST simulations on the routed
netlists, and the mutant proofs. It builds the hand-off views first, since
the sign-off configurations hold the committed ones to them. Every step runs
whatever the others gave, and `build/check/signoff/summary.txt` lists them.

`make handoff` writes the hand-off views of both levels from their final
layouts into `build/handoff/` (GDS, LEF, Liberty at three corners, timing and
LVS netlists, SPEF at three corners, SDC by mode, the partition's port
budgets measured on the routed top, and the pin, chain and BIST-flag lists),
with sizes and checksums in `build/handoff/manifest.csv`. `make
handoff-update` copies the small views into `handoff/`, where they are
committed. `doc/integration.rst` describes them for the chip integrator.

Tools the project needs, all installed on the build machine: the sign-off
command `signoff` (its verdict is the project's sign-off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD, KLayout, Verilator, Python 3 with pytest, and the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tlk_pkg.sv` holds `SECTORS` |
| `tb/` | the top-level testbench and simulation models |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/`, `tests/linker/` | the generated cases of the top's bench and of the partition's |
| `handoff/` | the committed hand-off views, made by `make handoff-update` |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts, per level and stage |
| `tools/` | the tool include, the synthesis script and the tool notes |
| `signoff/` | sign-off configuration, locked limits and open items |
| `designs/` | design descriptions for the sign-off command |
| `scripts/` | small build helpers and the floorplan check |
