Surviving mutants of the bench
==============================

The sign-off command's mutants check draws 30 mutants over all of a level's
RTL and 20 more in control logic, and runs the bench's twelve runs on each. A
mutant survives when every run still passes. The last runs of both levels
passed their bars (26 of 30 and 14 of 20), but left four survivors in the
partition and eight at the top. We took each one to the pins. Five change an
output under a legal input that the cases did not give, and the cases now
give it. Six change no output of either level under any legal input, for the
reasons below. The last one changes a pin of the partition that the top's
bench cannot see. The RTL was not changed. The draw depends only on the RTL,
so both runs below drew the same mutants as before.

Note that the partition's mutants are applied to the module ``tlk_linker``.
The mutated netlist replaces that module, which the top instantiates four
times, so all four partitions carry the same mutant in the bench (the report
says "tested through a level above, as tlk_tb.dut.u_linker0, ...,
tlk_tb.dut.u_linker3"). The top's mutants sit in one instance.

Changes to the bench
--------------------

=====================  ========================================================================
file                   change
=====================  ========================================================================
``boundary`` case      a history sweep over all eight ordered pairs of neighbours, described
                       below, with a second pair of edge windows 7 entries higher
``bist`` case          the first BIST run is cut short by a reset 10,500 cycles after its
                       start, with ``bist_en`` held at 1; a second, whole run must report no
                       fault
``bist_fault`` case    faults in macros 0, 3, 5 and 6 (both tables, every quadrant), 3 and 6
                       seen only through port 1; the check expects ``bist_fail`` = 8'h69, and
                       traffic after the run goes to all four quadrants
SRAM model             ``+sram_fault`` takes a list of macros, each with its own stuck bit in
                       word 300, and ``+sram_fault_port1`` names those that only port 1 reads
                       wrong
testbench              a reset now abandons the measurement of a BIST run that has not
                       finished, so the next start is measured from its own cycle
reference model        a list of faulty macros, a run started without a wait line (it
                       overwrites the tables), and reads of word 300 in a faulty quadrant
                       are refused
designs                the fault run's plusargs are ``+test=bist_fault +sram_fault=0,3,5,6
                       +sram_fault_port1=3,6``
=====================  ========================================================================

No check of the testbench was removed. With the old testbench the new
``bist`` run passes but measures its BIST figure from the first start, and
prints ``FIGURE bist_cycles 22813`` instead of 12,303.

The history sweep works as follows. For an ordered pair (``E``, ``L``) of
neighbours, quadrant ``E`` sends a track in cycle ``c``, and quadrant ``L``
finds the same four candidates in cycles ``c + 8`` and ``c + 17``. Its first
copy must be dropped and its second kept, and ``E`` sends nothing between
them. The three seeds see the candidates at relative arrivals +2, -6 and
-15. Sixteen instances 19 cycles apart put the earlier track into every one
of the 16 history slots, and the generator checks that it did. Odd instances
use windows starting at ``QSECT + 11`` and 11 instead of ``QSECT + 4`` and 4,
so each bit of a window start takes both values in every quadrant and
superlayer whose key index the merge compares, which the generator also
checks.

Survivors answered by a new test
--------------------------------

=======  ==================================================  ============================================  ==============
level    mutant                                              what changes at the pins                      caught by
=======  ==================================================  ============================================  ==============
top 4    ``history_valid[60]`` stuck at 1 in quadrant 0's    a quadrant-0 track is dropped against a key   ``boundary``
         left search                                         that quadrant 3 stored in slot 12 more than
                                                             ``HIST`` cycles ago
top 17   ``u_linker2.u_shift_delay`` stage 0, bit 13 stuck   quadrant 2's key index of superlayer 3        ``boundary``
         at 0                                                (``o`` = 2) loses bit 3 of its window
                                                             start
top 90   ``g_history[0].g_entry[2].here`` stuck at 1         quadrant 0's slot 2 holds only the previous   ``boundary``
                                                             cycle's track, so a later copy is not
                                                             dropped
top 91   reset of ``g_quadrant[1].u_command_pipe`` stage 0   a BIST command in flight at a reset is        ``bist``
         lost                                                issued after it and fails its compare
top 98   ``~reset_n`` inverted in the clock-gate enable of   quadrant 2's slot 5 takes a new key every     ``boundary``
         ``g_history[2].g_entry[5]``                         cycle, so a later copy is not dropped
=======  ==================================================  ============================================  ==============

Top 4 and top 90 and 98 were missed because the old history pairs put the
earlier track in only a few of the 16 slots, and top 4 needs a stale key in
exactly slot 12 of quadrant 3. The sweep gives every slot in every pair.

Top 17 is the window start of superlayer 3 (bits 10 to 14 of the 20-bit field
carry ``o`` = 2). It only reaches the key index that goes to the merge, and
the old edge windows started at 20 and 4, both with bit 3 at 0. The shifted
windows start at 27 and 11.

Top 91 leaves stage 0 of quadrant 1's command pipe unreset, so it holds the
command it had when the reset arrived, while the command before it (in stage
1) is cleared and never reaches the SRAM. After the reset the held command
goes out. In a port-1 pass it writes word ``k`` and reads word ``k - 1`` on
port 1, but the lost command was the write of ``k - 1``, so the read returns
the previous background and the collar's sticky flag rises. The second run
then reports 8'h0c. The reset falls 10,500 cycles after the start because the
two March C- passes take 10,240 cycles and the first port-1 pass the next
513, so the cut lands well inside it.

Survivors that no test at the top can catch
-------------------------------------------

Top 15, ``u_reset_tree.reset_n[0]`` inverted in the reset of
``g_quadrant[3].u_command_pipe``. In the netlist that the mutants are taken
from, the reset and the shift of each stage are two separate enables, and
only stage 2's reset enable is inverted. Stage 2 then shifts as before
outside reset and holds its command during reset instead of clearing. The
held command was already applied to both SRAMs at the first reset edge, so
repeating it rewrites the same word with the same data or reads it again.
After the reset, stage 2 takes the cleared stage 1, and the held command is
compared once. All commands before it were executed, so on a good SRAM the
compare passes. On an SRAM with a permanent fault the compare may fail, but
``bist_fail`` only follows the collar flags once a new run has started
(``bist_done`` and ``bist_fail`` stay 0 after a reset until then), and that
run finds the same fault. The hand-made copy passed all twelve runs,
including the interrupted run above.

Top 93, reset of ``g_quadrant[1].u_table.seed_valid`` lost. The flag then
copies ``read_valid`` in the first reset cycle, so it can be 1 for that one
cycle when a seed was being read. The partition registers it at the next
edge, but the partition's own reset tree is as deep as the top's (four
registers from the pin in both), so that edge is already in the partition's
reset, and ``stage_valid`` clears. The seed data registers behind it open in
reset anyway. Nothing else reads the flag.

Top 105, ``p0_en`` of quadrant 3's window collar stuck at 1 in BIST mode.
Port 0 of SRAM 6 is then selected in every cycle of BIST mode, but in the
cycles where the controller sends no port-0 command (before the start, at the
end of each port-1 pass, in the drain, after ``bist_done`` and in reset) its
``p0_we`` is 0, so the extra accesses are reads. A read changes no word, the
collar compares port 0 only when ``cmd.p0_en`` is 1, and a port-0 read does
not disturb a port-1 read of the same word. Outside BIST mode the functional
enable is used as before. This is a RAM read that no output uses, which the
sign-off command sets aside when its analysis finishes, and on this design it
did not.

Partition 26, ``u_fit.tag_12[10]`` inverted, bit 4 of the candidate tag of
superlayer 1 in the duplicate key. This one does change a pin of the
partition, ``trk_key_tag``, whenever superlayer 1 is linked. At the top it
cannot show, because every partition carries the mutant. Every key is then
changed by the same one-to-one map, and keys are only ever compared with keys
of other partitions (for the same cycle or from the merge history), so equal
keys stay equal and different keys stay different. A hand-made copy with the
mutant in ``u_linker0`` alone fails ``boundary`` and ``random``, so the cases
would catch it in one partition. Only a bench at the partition's own pins can
catch it as drawn.

Partition 93 and 107, the ``~reset_n`` term of the clock gate of one
hit-store entry's data (superlayer 0 entry 22, superlayer 3 entry 15). The
data register is only read while the entry's valid bit is 1. The valid bit
is reset, and it is set only by a write, which opens the gate and loads the
data in the same edge. The term only adds loads while the entry is invalid.

Partition 100, the stage-4 clock gate enable stuck at 1. The registers on
``stage_clock[4]`` (the window read, the nearest search's seed constants and
the first stage of ``u_shift_delay``) are read only by stage-5 registers.
These load only in the cycle after a seed has entered stage 4, and in that
edge stage 4 was loaded by the seed in both designs. The extra loads are
never read.

Hand-made mutants
-----------------

Each survivor was applied by hand to a copy of the RTL under
``build/mutants``, built with Verilator as the bench is, and run through the
twelve runs.

==================  ====================================================  ==================================
mutant              copy                                                  runs that fail
==================  ====================================================  ==================================
top 4               slot 12 of quadrant 3 always valid in q0's left       ``boundary``: slot 0 expected
                    search                                                0d201e01, actual 0
top 17              ``window_shift_7`` bit 13 cleared in ``u_linker2``    ``boundary``
top 90              ``here`` = 1 for quadrant 0, slot 2                   ``boundary``
top 91              stage 0 of quadrant 1's command pipe without reset    ``bist``: expected bist_fail 00,
                                                                          actual 0c
top 98              enable of quadrant 2, slot 5 ORed with ``reset_n``    ``boundary``
top 15              stage 2 of quadrant 3's command pipe holds in reset   none
top 93              quadrant 1's ``seed_valid`` without reset             none
top 105             ``p0_en`` of quadrant 3's window collar forced in     none
                    BIST mode
partition 26        tag bit inverted in all four partitions               none
partition 26        the same in ``u_linker0`` only                        ``boundary``, ``random``
partition 93, 107   entry gate without the reset term                     none
partition 100       stage-4 gate always open                              none
==================  ====================================================  ==================================

The new fault run was also seen to fail on bad input. With the port-1
compare of the collar removed, ``bist_fault`` reports 8'h21 against the
expected 8'h69, while a single stored fault in macro 5, as the old run had,
gives 8'h20 with or without that compare. A fault list that leaves out macro
3 gives 8'h61.

Results
-------

Both levels were run with ``signoff run ... --only bench,mutants -j 2``::

    PASS  bench        15 of 15 items passed, 94 s
    PASS  mutants      2 of 2 items passed, 762 s
            note: survivor 15 (all): rtl/tlk_bist_pipe.sv:17: u_reset_tree.reset_n[0] inverted ...
            note: survivor 93 (control): rtl/tlk_table_access.sv:261: ...
            note: survivor 105 (control): rtl/tlk_bist_collar.sv:38: ...

==============  =============  =============  ================  ================
level           all, before    all, after     control, before   control, after
==============  =============  =============  ================  ================
``tlk_linker``  29 of 30       29 of 30       17 of 20          17 of 20
                (96.7%)        (96.7%)        (85%)             (85%)
``tlk_top``     27 of 30       29 of 30       15 of 20          18 of 20
                (90.0%)        (96.7%)        (75%)             (90%)
==============  =============  =============  ================  ================

The bars are 26 of 30 and 14 of 20. The survivors left are partition 26, 93,
100 and 107 and top 15, 93 and 105, all of them among those above that the
top's bench cannot catch.

The twelve runs, built with ``verilator --binary --timing`` from the
repository root and run one after another:

==============================================================  =========  ==============
run                                                             Verilator  sign-off bench
==============================================================  =========  ==============
``+test=workload``                                              0.30 s     0.42 s
``+test=config``                                                0.04 s     0.04 s
``+test=boundary``                                              0.29 s     0.41 s
``+test=expiry``                                                0.11 s     0.17 s
``+test=bubbles``                                               0.06 s     0.06 s
``+test=reset``                                                 0.07 s     0.08 s
``+test=window``                                                0.10 s     0.15 s
``+test=overflow``                                              0.06 s     0.06 s
``+test=bist``                                                  2.70 s     3.85 s
``+test=bist_fault +sram_fault=0,3,5,6 +sram_fault_port1=3,6``  1.46 s     2.31 s
``+test=random``                                                0.40 s     0.54 s
``+test=scanmode``                                              0.05 s     0.05 s
all                                                             5.6 s      8.1 s
==============================================================  =========  ==============

The sign-off column is the simulator's wall time in the sign-off bench logs,
built with its own options. Both stay far under the 40 s budget.

Not checked
-----------

* The six survivors that change no output rest on the reasoning above and on
  the hand-made copies passing all twelve runs, not on a proof. The sign-off
  command's proofs left them undecided.
* Partition 26 was open here until the partition got a bench of its own
  (section *Partition bench* below).
* The interrupted run's cut point follows this controller's schedule. If the
  controller changes, the run still checks that an interrupted run leaves no
  trace, but the cut may leave the port-1 passes and stop catching top 91.
* The fault run's name in the sign-off reports changed with its plusargs, to
  ``test=bist_fault,sram_fault=0,3,5,6,sram_fault_port1=3,6``.

Top survivors after the merge change
------------------------------------

The first whole sign-off run of the routed top (run record *Top sign-off*)
drew its own mutants of the RTL as it now stands, with the two-stage merge,
its slices and 27 cycles of history. Four of them survived the twelve runs.
Two new BIST runs now catch survivor 15, and the other three change no output
that the specification defines. The RTL was not changed.

===========  =====================================================  ============================================
survivor     mutation                                               outcome
===========  =====================================================  ============================================
15 (all)     ``tlk_bist_pipe.sv:17``: the reset inverted in         caught by ``bist`` (a run from the power-up
             ``stage[i] <= '0``, quadrant 3's command pipe          reset) from an unknown start, and by
                                                                    ``bist_fault`` (a second run) where the fail
                                                                    pipes carry it too
92           ``tlk_merge_slice.sv:118``: the reset stuck at 1 in    equivalent
             ``~reset_n`` of a history entry's gate enable,
             slice 2
93           ``tlk_table_access.sv:261``: the reset stuck at 1 in   equivalent
             ``seed_valid <= 1'b0``, quadrant 1
107          ``tlk_bist_collar.sv:38``: ``cmd[24]`` stuck at 1 in   equivalent
             the port-0 enable's select, quadrant 3
===========  =====================================================  ============================================

Survivor 15
~~~~~~~~~~~

The mutated stage keeps its command through a reset instead of clearing it.
The report places it in quadrant 3's command pipe, and the earlier survivor 15
on the same line sat in stage 2 of that pipe alone. Line 17 itself serves
every stage of all eight pipes, four for commands and four for fail flags, so
we built a copy for each reading.

A command held from a run does no harm, which is why the mutant survived. It
was applied before the reset, repeating it in reset writes the same word with
the same data or reads it again, and its one compare after the reset passes on
a good SRAM. The difference shows in two other places:

* Stage 2 is never cleared, so it keeps its power-up value through the first
  reset. With ``bist_en`` at 1 in that reset, quadrant 3's collars apply this
  command to both SRAMs and compare it once afterwards, which can set their
  fail flags. The specification resets all BIST state, so a run straight from
  the power-up reset must report 8'h00 on good SRAMs. The ``bist`` case now
  begins with such a run, with ``bist_en`` high from the first cycle and
  ``bist_start`` in cycle ``r + 4``.
* Where the fail pipes hold as well, a run started in the first accepted
  cycle after a reset briefly shows the flags of the run before the reset,
  which then fall when the cleared collar flags arrive. The specification
  says a flag stays 1 until reset, and the bench already checks that no flag
  falls without one. The ``bist_fault`` case now follows its run with a reset
  in which ``bist_en`` stays at 1 and a second run from cycle ``r + 4``, which
  must report 8'h69 again.

=============================  ============================  ====================  ===========================
copy                           four-state simulator          Verilator, zeros      Verilator, all ones
=============================  ============================  ====================  ===========================
stage 2 of quadrant 3's        ``bist`` fails                all twelve pass       ``bist`` fails (8'hc0)
command pipe holds in reset    (unknown flags)
stage 2 of every pipe holds    ``bist`` fails                all twelve pass       ``bist`` fails (8'hff)
                               (unknown flags)
every stage of every pipe      ``bist`` and ``bist_fault``   ``bist_fault`` fails  ``bist`` and ``bist_fault``
holds                          fail                                                fail
=============================  ============================  ====================  ===========================

The lines that the bench printed::

    stage 2 of quadrant 3, four-state, +test=bist
    cycle 17 line 10: bist_done or bist_fail unknown
    BENCH FAIL first error in cycle 10, 4 in all

    stage 2 of quadrant 3, Verilator with +verilator+rand+reset+1, +test=bist
    mismatch cycle 11: expected bist_done 1 bist_fail 00, actual bist_done 1 bist_fail c0
    BENCH FAIL first error in cycle 11, 1 in all

    every stage of every pipe, both simulators, +test=bist_fault ...
    cycle 12447 line 140: bist_fail 00 cleared a bit of 69 without a reset
    BENCH FAIL first error in cycle 140, 1 in all

Note that Verilator from zeros cannot catch the stage-2 copies, because a stage
that powers up at 0 holds exactly what its reset would give. With random
starts (``+verilator+rand+reset+2``) the copy of quadrant 3 failed ``bist``
for seed 1 and passed for seeds 2 to 5. In the sign-off runs with the new
cases (``make ci``'s mutants group and the whole run of the top in run
record *Top sign-off*), the mutants check drew the same mutants, and only
92, 93 and 107 survived.

Survivor 92
~~~~~~~~~~~

The ``~reset_n`` term of the gate only adds loads of the history key during
reset. A key is read only through ``left_flag & history_valid`` and
``right_flag & history_valid``. ``history_valid`` is cleared by the reset and
set only by ``sent``, one cycle after a track was written to that entry, and
that write opened the gate through ``slot == e & trk_valid`` in both designs.
Every key that meets a valid bit of 1 was therefore loaded outside reset. The
specification (*Duplicate key and merge*, only tracks that were sent out enter
the history, and *Reset*, the history is empty after a reset) leaves no way to
see a key written in reset. From an unknown start the key stays unknown until
its first track, and the valid bit of 0 masks it, as the four-state runs show.

Survivor 93
~~~~~~~~~~~

Without its reset, ``seed_valid`` follows ``read_valid`` through the reset.
``read_valid`` clears at the first reset edge, so the designs differ only in
the second cycle of a reset, when the mutant's flag can still be 1 (or unknown
after power-up). The partition takes it into ``stage_valid`` at the next edge,
but the partition's reset (two stages of the top's tree and two behind its
pin) is exactly as deep as the top's, so that edge is a reset edge there too
and clears it. Under *Reset* every register of both levels enters and leaves
reset in the same cycle and all seeds in flight are lost, so the pulse cannot
show. We also tried the other reading, a flag set to 1 in reset. Its seed
enters the partition in cycle ``r + 4``, when the hit store is empty and no
candidate has been accepted, so it links nothing and gives no track.

Survivor 107
~~~~~~~~~~~~

In BIST mode the collar's port-0 select no longer looks at the command's
``p0_en``, so port 0 is selected in every cycle of BIST mode. The controller
never sends ``p0_we`` = 1 without ``p0_en`` (its reset value, the drain, the
last cycle of each port-1 pass and the time before the start and after
``bist_done`` all have ``p0_we`` = 0), so every extra access is a read. A read
changes no word, the collar compares port 0 only for a command with
``p0_en`` = 1 (``read0_issued`` takes the unmutated bit), ``dout0`` feeds
nothing else, and port 1 reads wrong data only when port 0 writes the same
word. Outside BIST mode the functional enable is used as before. *Memory
BIST* defines only ``bist_done`` and ``bist_fail`` in BIST mode and has the
tables reloaded after a run, so the extra reads cannot show. This is the same
change as top 105 above.

=========================================================  ==============
copy                                                       runs that fail
=========================================================  ==============
every history key gate of slice 2 without ``~reset_n``     none
``seed_valid`` of every quadrant without reset             none
``seed_valid`` of every quadrant set to 1 in reset         none
port-0 enable of every collar forced to 1 in BIST mode     none
=========================================================  ==============

These copies reach more places than the drawn mutants (all 27 entries of
slice 2, all four quadrants, all eight collars), and each passed all twelve
runs in the four-state simulator and in Verilator from zeros and from all
ones.

Changes to the bench
~~~~~~~~~~~~~~~~~~~~

===============  ==========================================================================
file             change
===============  ==========================================================================
``bist``         starts with a whole run from the power-up reset in BIST mode, 8'h00
                 expected
``bist_fault``   a reset with ``bist_en`` held at 1 after the run, and a second run from
                 cycle ``r + 4``, 8'h69 expected again
testbench        a failed run prints ``BENCH FAIL`` and then calls ``$fatal(1, ...)``, so
                 the simulator exits with code 1
testbench        every BIST run is measured from its own start, and from cycle ``f + 5``
                 of a reset until the next start ``bist_done`` and ``bist_fail`` must be 0
model tests      a run from the power-up reset, and a second run that reports the same
                 faults
===============  ==========================================================================

The failed runs above exited with code 1 in both simulators, and every
passing run exited with 0 and ended with ``BENCH PASS``. Verilator prints::

    BENCH FAIL first error in cycle 140, 1 in all
    [119758672] %Fatal: tlk_tb.sv:117: Assertion failed in tlk_tb.finish_fail: bench failed
    %Error: tb/tlk_tb.sv:117: Verilog $stop

The twelve runs on the unmodified RTL, built with Verilator and run one after
another:

==============================================================  ===========  ==========
run                                                             old bench    new bench
==============================================================  ===========  ==========
``+test=workload``                                              0.4 s        0.3 s
``+test=config``                                                0.1 s        0.1 s
``+test=boundary``                                              0.8 s        0.8 s
``+test=expiry``                                                0.1 s        0.2 s
``+test=bubbles``                                               0.0 s        0.1 s
``+test=reset``                                                 0.1 s        0.1 s
``+test=window``                                                0.1 s        0.2 s
``+test=overflow``                                              0.1 s        0.0 s
``+test=bist``                                                  2.6 s        5.4 s
``+test=bist_fault +sram_fault=0,3,5,6 +sram_fault_port1=3,6``  1.5 s        3.7 s
``+test=random``                                                0.4 s        0.6 s
``+test=scanmode``                                              0.1 s        0.1 s
all                                                             6.3 s        11.6 s
==============================================================  ===========  ==========

The times are wall times of the Verilator binary with ``+period_ns=9.615``
added, on a machine that was running other jobs, and they moved by up to a
second between repeats. All stay well under the 40 s budget.

``bist`` now takes 35,451 cycles and ``bist_fault`` 24,941. Both report
``FIGURE bist_cycles 12303`` as before. All twelve runs also pass in the
four-state simulator, in Verilator from all ones and from random starts
(seeds 1 to 3), and the BIST watch of the gate-level check passes on RTL for
both BIST cases.

The commands, from the repository root::

    python3 model/gen_cases.py
    python3 -m pytest -q model
    export SIM_FILES="$(python3 scripts/design_files.py designs/tlk_top.json) \
      tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/models/sky130_fd_sc_hd__sdlclkp_4.v tb/tlk_tb.sv"
    eval "tools/sim_bench.sh OUT rtl $(python3 scripts/bench_runs.py designs/tlk_top.json '')"
    mkdir -p OUT
    verilator --binary --timing -Wno-fatal -j 4 --top-module tlk_tb -Mdir OUT/obj -o Vtb $SIM_FILES
    OUT/obj/Vtb +test=bist +period_ns=9.615 +verilator+rand+reset+1

Proofs of survivors 92, 93 and 107
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the three survivors now has a formal proof in ``formal/mutants``. A
script writes the mutated copy of the RTL file under
``build/formal/mutants/copies``, and a miter runs the original and the copy on
the same inputs. Clock gates become register enables from the testbench's
model of the kit's gate. The registers of both designs power up independently
and are compared from the first reset on. The tables are modelled as free read
data that agree in both designs as long as both macros have seen the same
reads and writes, with the same contents at the start, and every write of the
two designs is proved equal. ``make formal-mutants`` (in CI and in ``make
signoff``) runs the proofs and fails unless each one ends in PASS.

========  ========================================  ==========================================  ===================  =========
survivor  compared                                  assumed (*Reset*, *Memory BIST*)            engine               result
========  ========================================  ==========================================  ===================  =========
92        ``trk_data`` of the merge, from the       nothing                                     k-induction,         PASS 74 s
          cycle after a reset edge                                                              depth 3, z3
93        quadrant 1's table outputs from f + 6,    ``rst_n`` low for at least ``RESET_MIN``    PDR                  PASS 6 s
          ``seed_valid`` only outside the           cycles
          partition's reset
107       quadrant 3's table outputs and fail       ``bist_en`` changes only with ``rst_n``     PDR                  PASS 7 s
          stages from f + 6, and every SRAM write   at 0, ``scan_en`` at 0, ``test_mode`` at
                                                    0 in BIST mode
========  ========================================  ==========================================  ===================  =========

Survivor 93 depends on the reset length. With resets of a single cycle the
proof fails, because the mutant's flag then reaches the partition outside its
reset. Survivor 107 needs each of its three assumptions, and without any one
of them the proof finds a difference. Survivor 92 is proved by induction with
a strengthening that is proved as well: every register of the two merges
matches except the mutated key, and that key can differ only while its valid
bit is 0.

Each proof was also run on a copy that does change behaviour, and each ended
in FAIL: the history valid bit of slice 2, entry 3 without its reset (92), the
reset of ``seed_valid`` inverted (93) and ``cmd.p0_en`` stuck at 0 in the same
select (107). ``make formal-mutants-fail`` repeats these runs. The three
proofs took 69 s together in the last run.

Not checked
~~~~~~~~~~~

* The proofs' cut rests on reading the RTL: the partition reads
  ``seed_valid`` and the controller reads the fail stages only where the proofs
  assume it. That a port-0 read of a word leaves a port-1 read of it intact is
  taken from the macro's 1rw1r type.
* The new cases run on the routed netlist only through ``make sim-bist-gates``
  in CI, which runs every BIST run that the bench lists.

Partition bench
---------------

The partition now has a bench at its own pins (``tb/tlk_linker_tb.sv``,
vectors from ``model/linker_vectors.py`` in ``tests/linker/``), which the
partition's sign-off configuration names as an extra bench. It compares every
``trk_`` output in every cycle, the key tags included, in three runs:
``traffic``, ``params`` and ``wrap``. Each passes on the RTL in under a second
of simulation (``make sim-linker``).

A copy of the RTL with mutant 26 (``u_fit.tag_12[10]`` inverted) fails all
three runs, first at cycles 36, 38 and 37, on ``trk_key_tag`` alone. One
flipped key-tag bit in an expected file fails ``traffic`` at cycle 500, and a
truncated stimulus file or a missing folder fails with its own message.

``signoff run signoff/tlk_linker.toml --only bench,mutants -j 3``, run three
times, gave the same result each time:

==============  =============  ================
level           all            control
==============  =============  ================
``tlk_linker``  30 of 30       17 of 20
                (100%)         (85%)
==============  =============  ================

The survivors left are partition 93, 100 and 107, which change no output
(above). The command's bench check lists only the top bench's runs, while its
coverage and mutants checks also run the extra bench. At ``--release`` only
the design's own bench counts, so there partition 26 still counts as a
survivor, at 29 of 30, above the bar. The partition bench was not run on
netlists.


Top survivors after the BIST-mode change
----------------------------------------

The decoder now samples ``bist_en`` with the segments, and each collar gives
its SRAM ports to the functional request first (review row D1). The draw
follows the RTL, so it changed with it. ``signoff run signoff/tlk_top.toml
--only lock,design,bench,coverage,mutants`` on the RTL of commit 86fcd1b,
with the bench case ``reset_mode`` chained into the reset run, gave (the RTL
of commit 3afc2ce, with a write enable flop for each table, gave the same
figures and survivors, 93 at line 270):

===========  ================================  ================================
level        all                               control
===========  ================================  ================================
``tlk_top``  30 of 30 (100%), 1 more proved    18 of 20 (90%), 2 more proved
             equivalent                        equivalent
===========  ================================  ================================

The survivors are 92 and 93, the same changes as above; 93's line moved to
``tlk_table_access.sv:259`` and its copy follows it. The port-0 select that
107 mutated no longer exists, so its proof and copies were removed. ``make
formal-mutants`` passed (92 in 151 s, 93 in 10 s), and ``make
formal-mutants-fail`` ended in FAIL on both changed copies and on 92's
output run, as it must. The partition's RTL did not change, so its draw and
survivors stand.

Top survivors after the delayed port select
-------------------------------------------

The collars now select their ports by ``bist_ports``, ``bist_en`` delayed by
three registers in each table access, and the bench case ``abandoned_run``
joined the reset run. ``signoff run signoff/tlk_top.toml --only mutants -j 4``
on the RTL of this change (739 s) gave the same figures as before: 30 of 30
caught with 1 more proved equivalent, and 18 of 20 control mutants caught
with 2 more proved equivalent. The survivors are 92 and 93 again, and 93's
line moved to ``tlk_table_access.sv:277``::

    note: survivor 93 (control): rtl/tlk_table_access.sv:277: u_reset_tree.reset_n[0]
          stuck at 1 in 'seed_valid <= 1'b0;', in the logic of g_quadrant[1].u_table.seed_valid

Its copy follows the line. ``make formal-mutants`` passed (92 in 179 s, 93 in
19 s), and ``make formal-mutants-fail`` ended in FAIL on both changed copies
and on 92's output run.
