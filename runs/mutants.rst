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
* Partition 26 stays until the partition has a bench of its own that checks
  ``trk_key_tag``. None exists yet.
* The interrupted run's cut point follows this controller's schedule. If the
  controller changes, the run still checks that an interrupted run leaves no
  trace, but the cut may leave the port-1 passes and stop catching top 91.
* The fault run's name in the sign-off reports changed with its plusargs, to
  ``test=bist_fault,sram_fault=0,3,5,6,sram_fault_port1=3,6``.

Top survivors after the merge change
------------------------------------

The first whole sign-off run of the routed top (run record *Top sign-off*)
drew its own mutants of the RTL as it now stands, with the two-stage merge,
its slices and 27 cycles of history. The mutants check passes, and four
mutants survive. None has been given a better test yet, and none has been
reasoned through.

===========  ==========================================================================
survivor     mutation
===========  ==========================================================================
15 (all)     ``tlk_bist_pipe.sv:17``: the reset inverted in ``stage[i] <= '0``, quadrant
             3's command pipe
92           ``tlk_merge_slice.sv:118``: the reset stuck at 1 in ``~reset_n`` of a
             history entry's gate enable, slice 2
93           ``tlk_table_access.sv:261``: the reset stuck at 1 in
             ``seed_valid <= 1'b0``, quadrant 1
107          ``tlk_bist_collar.sv:38``: ``cmd[24]`` stuck at 1 in the port-0 enable's
             select, quadrant 3
===========  ==========================================================================
