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

![Placed top level: SRAM stacks in grey, partitions in green, the top's cells by unit](runs/top_congestion_cells.png)

The design is **not signed off**. The partition `tlk_linker` is routed and
gives SIGNOFF PASS on its own (commit c99fdb8, `runs/linker_route.rst`). The top
level is placed but not yet routed; its open items stand in
`signoff/pending`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, functional | 9.615 ns at ss_100C_1v60, 0.3 ns setup uncertainty, 5% OCV | partition routed, extracted: setup +0.086 ns at ss, hold +0.071 ns at ff | sign-off, c99fdb8 |
| clock, top level | as above | placed, estimated wires: WNS +0.736 ns; on global-route wires -1.96 ns in the merge | `runs/top_congestion.rst`, 058eb06 |
| top routability | no overflow at global route | 184 tracks of overflow (26,298 before) | `runs/top_congestion.rst`, 058eb06 |
| seed latency | at most 20 cycles | 19 cycles | bench `workload`, 6887260 |
| throughput | one seed per quadrant per clock | 1.0000 | bench `workload`, 6887260 |
| memory BIST | under 25,000 cycles, all eight macros, both ports | 12,303 cycles | bench `bist`, 6887260 |
| BIST fail flag | per macro | flags 8'h69 with faults in SRAMs 0, 3, 5 and 6, two of them seen only through port 1 | bench `bist_fault` |
| scan chains | at most 1,000 flops, balanced within 10% | partition 7 x 945 to 946, top 9 x 877 to 878 | `runs/floorplan.rst`, 6887260 |
| channels | at most 50 um | 41 to 46.5 um | floorplan check, 6887260 |
| utilization at RTL freeze | 58% partition, 54% top rows | 57.4% and 22.1% at synthesis; partition 76.3% routed | `runs/floorplan.rst`, `runs/linker_route.rst` |
| cells | about 21,000 per partition, 22,000 top | 27,041 and 24,287 at SECTORS = 64 | `runs/synthesis.rst`, 640b995 |
| hold buffers | under 2% of cell area | partition 0.24% (240 cells); top not measured yet | `runs/linker_route.rst`, c99fdb8 |
| functional SRAM paths | 0.5 ns setup slack | not measured yet | |
| static IR drop | 3% per rail (2% top, 1% partition) | partition 0.016%, fed over its met4 pins; top not run yet | sign-off, c99fdb8 |

Every timing figure so far rests on estimated parasitics and on the SRAM's
typical-only Liberty view, so it is an estimate.

## Documents

* `doc/interface.rst`: the specification of every port, format and cycle
  rule, from which the model and the testbench are written.
* `doc/plan.rst`: the implementation plan, with the floorplan, clocking and
  the derivation of the main sizes.
* `doc/design_review.rst`: the review findings with their fixes and the runs
  that cover them.
* `runs/`: the table of runs (`runs.csv`) and a record of each run that
  decided something.

## Building and testing

The test command, which CI runs, is

    make ci

It regenerates the cases from the reference model and checks them against the
committed ones, synthesizes and places both levels at full size, writes the
partition's abstract, runs the sign-off command's early checks on each placed
level, holds the placed levels to the floorplan and scan targets, and runs the
sign-off groups lock, design, bench and mutants on both levels. Stages redo
only when the content of their inputs changes.

Tools the project needs, all installed on the build machine: the sign-off
command `signoff` (its verdict is the project's sign-off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD, Verilator, Python 3 with pytest, and the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tlk_pkg.sv` holds `SECTORS` |
| `tb/` | the top-level testbench and simulation models |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | the generated bench cases |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts, per level and stage |
| `tools/` | the tool include, the synthesis script and the tool notes |
| `signoff/` | sign-off configuration, locked limits and open items |
| `designs/` | design descriptions for the sign-off command |
| `scripts/` | small build helpers and the floorplan check |
