Bidarka-TLK interface specification
===================================

Bidarka-TLK links track segments of a drift chamber into tracks. Every clock
the segment finders present up to four segments for each of five axial
superlayers on ``seg_data``. Seeds (superlayer 2) are queued per phi quadrant,
read their two table words from the quadrant's SRAMs and enter the quadrant's
linker partition. The partition keeps the latest segment of every sector of the
four outer superlayers, picks in each outer superlayer the candidate nearest in
time to the seed, fits a track time, drops the worst candidate if it lies beyond
a cut and refits. The top level merges the four quadrants' tracks, drops
duplicates found by neighbouring quadrants and sends up to four tracks per clock
on ``trk_data``.

This document gives everything that is seen at the ports and registers, bit by
bit, so that a testbench and a reference model can be written from it alone.
Sizes are given as formulas and for the chosen ``SECTORS`` = 64.

Parameters
----------

All parameters live in the package ``tlk_pkg``.

=================  =======================================  ========
name               value                                    at 64
=================  =======================================  ========
``SECTORS``        sectors per superlayer, multiple of 4    64
``QSECT``          ``SECTORS/4``, sectors per quadrant      16
``STORE``          ``QSECT + 16``, hit-store entries        32
``LW``             ``clog2(STORE)``, local index width       5
``WS``             ``clog2(QSECT)``, table sector field      4
``BINW``           ``8 - WS``, drift-time bin width          4
``TAGW``           time-tag width                           6
``ARRW``           seed arrival count width                 9
``QDEPTH``         seed-queue entries behind the head       8
``HIST``           merge history, cycles                    27
``LINK_EARLY``     oldest linkable candidate, cycles        16
``LINK_LATE``      newest linkable candidate, cycles        3
``RESET_DEPTH``    reset tree depth (D), cycles             4
``RESET_MIN``      minimum ``rst_n`` low time, cycles       6
=================  =======================================  ========

An elaboration assertion stops any ``SECTORS`` that is not a multiple of 4 or
lies outside 64 to 160.

Top-level ports
---------------

All inputs are sampled and all outputs are launched on the rising edge of
``clk``. Nothing is asynchronous.

==================  =====  =========  ===============================================
port                dir    width      function
==================  =====  =========  ===============================================
``clk``             in     1          104 MHz clock (25 MHz in scan shift)
``rst_n``           in     1          synchronous reset, active low
``seg_data``        in     400        20 segment words, see below
``trk_data``        out    128        four track words, slot ``q`` from quadrant ``q``
``scan_en``         in     1          scan shift enable
``test_mode``       in     1          scan test mode, holds both SRAM ports deselected
``scan_in``         in     ``NSCAN``  scan chain inputs
``scan_out``        out    ``NSCAN``  scan chain outputs, 0 while ``test_mode`` is 0
``bist_en``         in     1          memory BIST mode, changed only while ``rst_n`` is 0
``bist_start``      in     1          starts the BIST run
``bist_done``       out    1          BIST run finished
``bist_fail``       out    8          sticky fail flag per SRAM
==================  =====  =========  ===============================================

``NSCAN`` is ``SCAN_TOP + 4*SCAN_LINKER``. Bits ``SCAN_TOP-1:0`` carry the top
level's own chains, and bits ``SCAN_TOP + SCAN_LINKER*q +: SCAN_LINKER`` carry
the chains of partition ``q``. In functional mode ``scan_en`` and ``test_mode``
are 0.

Segment word
------------

``seg_data[20*(4*sl+k) +: 20]`` holds slot ``k`` (0 to 3) of superlayer ``sl``
(0 to 4).

=========  ==========  ===================================================
bits       field       meaning
=========  ==========  ===================================================
[19:12]    sector      0 to ``SECTORS-1``; wraps in phi
[11]       lr          left-right bit
[10:1]     drift       drift time, finder units (32 per clock cycle)
[0]        valid       the slot holds a segment
=========  ==========  ===================================================

Superlayer 2 carries seeds. Superlayers 0, 1, 3 and 4 are the outer
superlayers, numbered ``o`` = 0, 1, 2 and 3 in the partition. A word with
valid 0, or with a sector of ``SECTORS`` or more, is ignored, except for the
configuration word below.

Arrival count and time tag
~~~~~~~~~~~~~~~~~~~~~~~~~~

The input stage counts accepted cycles. The first accepted cycle after reset
has arrival count ``A`` = 0, and ``A`` rises by one every cycle, modulo
``2**ARRW``. Every segment of a cycle gets that cycle's ``A``. The time tag of
a candidate is ``A mod 2**TAGW``. The time of a segment, in finder units, is
``32*A + drift``, so a seed and a candidate of the same cycle differ only by
their drift times. All four partitions stamp a given candidate with the same
tag.

Configuration cycle
~~~~~~~~~~~~~~~~~~~

A cycle whose superlayer 0, slot 0 word has valid 1 and sector 255 is a
configuration cycle. Superlayer 0 then carries no segments; the other four
superlayers are processed as usual. Call the four superlayer-0 words
``w0`` to ``w3``.

==============  ===========  ===============================================
word and bits   field        meaning
==============  ===========  ===============================================
``w0[10:9]``    target       0 window table, 1 offset table, 2 parameter, 3 enable
``w0[8:7]``     quadrant     quadrant addressed
``w1[9:1]``     address      table address; for target 2, ``w1[1]`` selects
                             the register (0 weights, 1 cuts)
``w2[16:1]``    data[15:0]   write data, low half
``w3[16:1]``    data[31:16]  write data, high half
==============  ===========  ===============================================

All other bits of ``w0`` to ``w3``, including the valid bits of ``w1`` to
``w3``, are ignored. A parameter write reads only ``w1[1]`` of the address
field, and an enable write only ``data[0]``.

Table address
~~~~~~~~~~~~~

A seed of sector ``s`` belongs to quadrant ``q = s div QSECT`` and has the
quadrant sector ``u = s - q*QSECT``. Its table address is
``{bin, lr, u}``: ``u`` in bits ``WS-1:0``, ``lr`` in bit ``WS``, and the
drift-time bin ``bin = drift[9:10-BINW]`` in bits ``8:WS+1``. A configuration
write to a table address whose ``u`` field is ``QSECT`` or more is ignored
(this happens only where ``QSECT`` is not a power of two).

Table words
~~~~~~~~~~~

Each quadrant has two 512x32 tables. SRAM ``2q`` is quadrant ``q``'s window
table and SRAM ``2q+1`` its offset table; ``bist_fail`` bits follow the same
numbering.

===============  ============================================================
table            byte ``o`` (bits ``8*o+7:8*o``), for outer superlayer ``o``
===============  ============================================================
window           window start, an unsigned local hit-store index
offset           time offset, signed two's complement, finder units
===============  ============================================================

Parameter registers
~~~~~~~~~~~~~~~~~~~

Each quadrant has its own weights, cuts and enable.

==========  ===========================================================  =======
register    contents                                                     reset
==========  ===========================================================  =======
weights     ``data[4*sl+3:4*sl]``: unsigned weight of superlayer ``sl``  none
            (0 to 4); ``data[31:20]`` ignored
cuts        ``data[8*o+7:8*o]``: unsigned cut of outer superlayer ``o``  none
enable      ``data[0]``: the quadrant accepts seeds                      0
==========  ===========================================================  =======

The outer superlayer ``o`` uses the weight of superlayer 0, 1, 3 and 4 for
``o`` = 0 to 3; the seed uses the weight of superlayer 2. Tables, weights and
cuts keep their contents through a reset. Load them before setting the enable.

Local sectors and quadrant membership
-------------------------------------

Partition ``q`` works in local indices. A global sector ``s`` has the local
index ``i = (s - q*QSECT + 8) mod SECTORS`` in quadrant ``q``, and belongs to
the quadrant when ``i < STORE``. Every quadrant therefore sees its own sectors
at indices 8 to ``QSECT+7`` and eight sectors of each neighbour on both sides,
wrapping at the phi boundary. A candidate within 8 sectors of a quadrant
boundary also goes to the neighbouring partition; at 64 sectors that is every
candidate, since a quadrant is 16 sectors wide. The reverse conversion is ``s = (i - 8 + q*QSECT) mod SECTORS``.

Seed path
---------

A seed is accepted for quadrant ``q`` when it is valid, its sector is below
``SECTORS``, it lies in quadrant ``q``, its cycle is accepted (see Reset) and
the enable of ``q`` is 1. An enable written in configuration cycle ``c``
applies to seeds of cycle ``c+1`` onward. ``bist_en`` and ``test_mode`` are
sampled with the segments and act on the seeds and enable writes of their own
cycle. In a cycle in which either is 1, every enable is cleared, and the
cycle's seeds and enable writes are ignored. The enables stay 0 after the mode
until they are written again.

Seed queue
~~~~~~~~~~

Each quadrant has a queue of ``QDEPTH`` entries behind a head register, which
takes one seed per cycle. In each cycle the waiting seeds, oldest first, are
followed by the cycle's accepted seeds of that quadrant in slot order (0 to
3). The first of this list moves to the head register; of the rest the first
``QDEPTH`` stay queued and the others are dropped, so a full queue drops the
newest seeds of the cycle, by slot order. A seed that arrives at an empty queue
moves straight to the head (wait ``w`` = 0); a seed ``w`` places down the list
waits ``w`` cycles, at most ``QDEPTH``. Dropped seeds give no track and leave
no trace.

Table read and configuration writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A seed of cycle ``a`` that waits ``w`` cycles reads both of its quadrant's
tables at its table address. A table write of configuration cycle ``c`` is seen
by every seed with ``a + w >= c`` and by no seed with ``a + w < c``. When the
write and the read reach the SRAM in the same cycle at the same address, the
seed gets the new word from the write register, because the macro's read data
is undefined then. A weight or cut write of cycle ``c`` follows the same rule:
a seed with ``a + w >= c`` uses the new value for its whole fit and one with
``a + w < c`` the old one. Of several writes to one word or register, a seed
uses the last one with ``c <= a + w``, so writes in consecutive cycles each
reach the seeds from their own cycle on. A configuration write never disturbs a
seed in any other way.

Hit store
---------

Each partition keeps ``STORE`` entries for each outer superlayer: valid,
left-right, drift time and time tag. Every candidate of quadrant ``q`` is
written to the entry of its local index, replacing what was there. When two
candidates of one cycle and one superlayer have the same sector, the one in
the higher slot is kept.

When the tag's top bit (bit ``TAGW-1``) changes between consecutive cycles,
every entry whose stored tag has a top bit equal to the new value is cleared,
in the same cycle in which that cycle's candidates are written; a candidate
written in that cycle stays. No valid entry is therefore ``2**TAGW`` cycles old
or older, and ages computed modulo ``2**TAGW`` are exact.

A seed of cycle ``a`` with wait ``w`` sees the store after every candidate of
cycles ``a + w + 3`` and earlier has been written and cleared as above, and
before any candidate of cycle ``a + w + 4``. A candidate of the seed's own
cycle, or of the three cycles after it, is therefore always seen when the queue
is empty.

Window read and nearest candidate
---------------------------------

For outer superlayer ``o`` the window start ``b_o`` is byte ``o`` of the window
word, and the window holds the entries ``b_o + k`` for ``k`` = 0 to 7. An index
of ``STORE`` or more reads as empty, whatever ``b_o`` is (a start of 255 gives
an empty window).

Each valid entry of a window is a possible candidate with tag ``t_c``, drift
``d_c`` and offset ``f_o`` (byte ``o`` of the offset word, signed). With the
seed's tag ``t_s``, drift ``d_s`` and wait ``w``, the entry's relative arrival
is ``delta = t_c - t_s`` taken as the exact integer, which lies between
``w + 3 - (2**TAGW - 1)`` and ``w + 3``. The entry can be linked when

    ``-LINK_EARLY <= delta <= LINK_LATE``

so a candidate exactly ``LINK_EARLY`` cycles older than the seed is linked and
one a cycle older is not. Its residual is

    ``r = (d_c + f_o - d_s) + 32*delta``

which lies between -1663 and 1246. In each outer superlayer the linkable entry
of smallest ``|r|`` is linked; of equal ``|r|`` the lowest ``k`` wins. A
superlayer with no linkable entry links nothing.

Fit, cut and refit
------------------

With the seed weight ``w_s``, the outer weights ``w_o`` and the set of linked
superlayers ``M1``:

    ``W1 = w_s + sum(w_o for o in M1)``

    ``S1 = sum(w_o * r_o for o in M1)``

    ``D1 = (S1 * R(W1) + 32768) >> 16``

where ``>>`` is an arithmetic shift (rounding down) and ``R`` is the reciprocal
table, ``R(0) = 0`` and ``R(W) = floor(65536 / W + 1/2)`` for ``W`` = 1 to 75.
For every linked ``o`` the deviation is ``e_o = |r_o - D1|``. The linked
superlayer of largest ``e_o`` is the worst, the lowest ``o`` among equals. If
its deviation exceeds its cut (``e_o > cut_o``) it is dropped and the track is
refitted:

    ``W2 = W1 - w_o``, ``S2 = S1 - w_o * r_o``, ``D2 = (S2 * R(W2) + 32768) >> 16``

and the refit flag is 1. Otherwise ``D2 = D1`` and the flag is 0. The final mask
``M2`` is ``M1`` without the dropped superlayer. A seed whose ``M2`` is empty
gives no track, so a track always links at least one candidate. The fitted time
is ``(32*A_s + d_s + D2) mod 2**14``, with ``A_s`` the seed's arrival count.

Track word
----------

``trk_data[32*q +: 32]`` carries quadrant ``q``'s track. A slot without a track
is all zeros.

=========  =========  ==========================================================
bits       field      meaning
=========  =========  ==========================================================
[31:18]    time       fitted time, finder units, modulo ``2**14``
[17:14]    lr         bit ``14 + o`` is the left-right bit of the candidate linked in ``o`` (0 if ``o`` is not in ``M2``)
[13]       refit      a candidate was dropped by the cut
[12:9]     mask       ``M2``: bit ``o`` set when outer superlayer ``o`` is linked
[8:1]      sector     global sector of the seed
[0]        valid      the slot holds a track
=========  =========  ==========================================================

Latency
~~~~~~~

A seed of cycle ``a`` that waits ``w`` cycles gives its track (unless the merge
drops it) in cycle ``a + w + 20``. With an empty queue the latency is 20 cycles,
which is the limit. Latency is counted in cycles, from the cycle in which the
seed is on ``seg_data`` to the cycle in which its track is on ``trk_data``.
The input and output budgets share the periods at both ends with the
neighbouring blocks.

Duplicate key and merge
-----------------------

Beside each track the partition sends its duplicate key: for each outer
superlayer ``o`` in ``M2``, the local index and the tag of the linked
candidate, and zeros for the others. The merge converts the indices to global
sectors. Two keys match when their masks are equal and, for every superlayer in
the mask, the global sectors and the tags are equal. Because every track links
at least one candidate, an empty key never matches.

The merge drops the track of quadrant ``q`` in cycle ``t`` when its key matches

* the key of quadrant ``(q-1) mod 4``'s track of the same cycle, before that
  track's own decision, so quadrant ``q`` survives against ``(q+1) mod 4``,
  the pair (3, 0) included (quadrant 3 survives, quadrant 0's copy is
  dropped); or
* the key of a track that quadrant ``(q-1) mod 4`` or ``(q+1) mod 4`` sent out
  in one of the cycles ``t-1`` to ``t-HIST``, so the earlier copy survives.

Only tracks that were sent out enter the history. A dropped slot is all zeros.
Tracks of one quadrant are never compared with each other, so two of them with
equal keys are both sent.
``HIST`` is ``QDEPTH + LINK_EARLY + LINK_LATE``, the most by which the output
cycles of two copies of one track can differ, so no copy comes too late for the
history. An equal key more than ``HIST`` cycles later can only come from the
same sectors a tag period on, at least ``2**TAGW - HIST`` = 37 cycles later,
and it is kept. Tags repeat every ``2**TAGW`` = 64 cycles, more than the
widest spread between two candidates that can meet in this comparison
(54 cycles), so a tag never aliases.

Reset
-----

``rst_n`` is sampled at the west edge and passed through a registered tree of
depth ``RESET_DEPTH`` = 4 to every register of both levels, so all of them
enter and leave reset in the same cycle. Only control state is reset: valid
bits, pointers, counters, state machines, hit-store valid bits, the merge
history, the BIST state and the quadrant enables. SRAM contents, weights and
cuts keep their values.

``rst_n`` must stay low for at least ``RESET_MIN`` = 6 cycles. Let ``f`` be the
first cycle in which ``rst_n`` is low and ``r`` the first cycle in which it is
high again.

* Tracks, ``bist_done`` and ``bist_fail`` in cycles up to ``f + 4`` are those
  of the traffic and the run before the reset, as if no reset had come. From
  cycle ``f + 5`` on, ``trk_data`` is all zeros until tracks of seeds accepted
  after the reset appear, and ``bist_done`` and ``bist_fail`` are 0 until a new
  BIST run sets them.
* Segments of cycles ``f`` to ``r + 3`` are ignored, and all seeds in flight
  are lost. Segments of cycle ``r + 4`` are the first accepted, with arrival
  count 0.
* Table writes of configuration cycles up to ``f + 1`` are still made, because
  they have left for the SRAM before the reset arrives; later ones are
  ignored. Weight and cut writes of cycles up to ``f - 1`` are made, later ones
  ignored. Enable writes are all undone, since the reset clears the enables.
* Cycles that an earlier reset ignores stay ignored. When a reset starts fewer
  than ``RESET_DEPTH`` cycles after the ``r`` of the one before, its cycles
  ``f`` and ``f + 1`` can still lie among them. For example, with ``f`` equal
  to ``r + 3`` of the earlier reset, the table write of cycle ``f`` is ignored
  and the one of cycle ``f + 1`` is made.
* After the reset the hit store, queues, history and enables are empty.

Memory BIST
-----------

``bist_en`` selects BIST mode and may change only while ``rst_n`` is 0. Table
writes sent in BIST mode are ignored and every quadrant enable reads 0, while
weight and cut writes still take effect. Without a run, BIST mode leaves the
tables as they are. During a run the BIST controller drives the ports of every
SRAM.

A table write of cycle ``f`` or ``f + 1`` of a reset in which ``bist_en`` has
already changed is governed by the ``bist_en`` of its own configuration cycle,
so one sent with ``bist_en`` = 0 is made, also while an abandoned run's last
commands are on their way, and one sent with ``bist_en`` = 1 is ignored.

With ``bist_en`` = 1, the first cycle from ``r + 4`` on (the first accepted
cycle after the reset, as for segments) with ``bist_start`` = 1 starts the
run; ``bist_start`` in the cycles ``f`` to ``r + 3`` of the reset is ignored,
also while ``bist_en`` is still 1 in them, and writes no table word. All eight
macros are tested in parallel at the functional clock: a March C- (up w0; up
r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) on port 0 with a solid and a
checkerboard background, then a read march on port 1 with port 0 writing each
background. Read data of port 1 are compared after the capture register beside
the SRAM. ``bist_done`` rises when the run is finished and stays 1 until
reset. ``bist_fail[m]`` rises when any compare of SRAM ``m`` fails and stays 1
until reset; it is valid once ``bist_done`` is 1. Outside BIST mode
``bist_start`` is ignored, so ``bist_done`` and ``bist_fail`` stay at the 0
that the reset leaves. A run takes fewer than 25,000 cycles from
``bist_start`` to ``bist_done``.

A reset during a run abandons it; with ``bist_en`` held at 1 through the
reset, a new run can start from cycle ``r + 4``. A run overwrites the tables,
so after it the design is reset with ``bist_en`` = 0 and the tables, weights,
cuts and enables are reloaded.

Scan
----

``test_mode`` = 1 holds both ports of every SRAM deselected and clears the
quadrant enables (see Seed path). Table reads and writes that reach an SRAM
while ``test_mode`` is 1 are lost, so no configuration is sent in test mode. A
seed of cycle ``a`` with wait ``w`` has an undefined table word when
``test_mode`` is 1 in cycle ``a + w + 3``, in which its read reaches the
SRAMs. Candidates are stored as usual while ``test_mode`` is 1.

With ``scan_en`` = 1 the chains shift on ``clk`` at up to 25 MHz. Each chain
holds at most 1,000 flip-flops. Every ``scan_out`` is its chain's output ANDed
with ``test_mode``, so it shows the chain's last flip-flop whenever
``test_mode`` is 1. The value captured there can therefore be read between the
capture edge and the first shift edge.

A shift overwrites every flip-flop, weights and cuts included. Leave test mode
through a reset: hold ``rst_n`` low for at least ``RESET_MIN`` cycles with
``test_mode`` at 1, and lower ``test_mode`` only then, while ``rst_n`` is still
low. The last shift leaves its data in the registers that lead to the SRAM
ports (the configuration decoder, the write registers beside the SRAMs, the
BIST controller and its command stages), and only ``test_mode`` keeps that
data out of the tables until the reset clears those registers at the end of
cycle ``f + 4``. Left this way, test mode keeps the table contents. The
weights, cuts and enables are reloaded after the reset.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - two candidates of one cycle on one sector
     - the higher slot is stored
   * - hit-store write and window read on one sector in one cycle
     - the seed sees candidates of cycles up to ``a + w + 3``, none later
   * - four seeds into one quadrant, full queue
     - list order, newest dropped by slot order
   * - configuration write and seed read on one address
     - the seed gets the new word when ``a + w >= c``
   * - weight or cut write with seeds in flight
     - seeds with ``a + w >= c`` use the new value
   * - two writes of one word or register in consecutive cycles
     - each seed uses the last write with ``c <= a + w``
   * - duplicates in one cycle
     - ``q`` survives against ``(q+1) mod 4``, the pair (3, 0) included
   * - duplicates up to ``HIST`` cycles apart
     - the earlier copy survives
   * - equal keys from one quadrant
     - both sent
   * - candidate exactly ``LINK_EARLY`` cycles older than its seed
     - linked; one cycle older is not
   * - entry older than ``2**(TAGW-1)`` cycles at a top-bit flip
     - cleared, whether or not it could link
   * - seed without a linkable candidate
     - no track
   * - first cycle after reset
     - cycle ``r + 4`` is the first accepted
   * - reset in mid-traffic
     - tracks up to ``f + 4`` as normal, then zeros
   * - equal keys on both sides of a reset, ``HIST`` cycles apart
     - both sent, since the reset empties the history
   * - reset starting fewer than ``RESET_DEPTH`` cycles after another one's ``r``
     - cycles that the earlier reset ignores stay ignored
   * - BIST or scan entry with traffic in flight
     - enables cleared and kept at 0 until reloaded after the reset that ends
       the mode
   * - ``bist_start`` during a reset or outside BIST mode
     - ignored, and no table word is written
   * - configuration address out of range
     - ignored
   * - window past the end of the store
     - reads as empty

Partition ports
---------------

``tlk_linker`` registers every input and output within about 50 um of its pin.
Widths are for ``SECTORS`` = 64.

=====================  =====  ===============  ============================================
port                   dir    width            function
=====================  =====  ===============  ============================================
``clk``                in     1                clock
``rst_n``              in     1                reset from the top's tree, active low
``cand_data``          in     16 x CW = 272    candidate ``j = 4*o + k``
``cand_tag``           in     ``TAGW``         tag of this cycle's candidates
``seed_valid``         in     1                a seed is presented
``seed_index``         in     ``LW``           local index of the seed's sector
``seed_drift``         in     10               drift time
``seed_arrival``       in     ``ARRW``         arrival count ``A_s``
``seed_window``        in     32               window word
``seed_offset``        in     32               offset word
``cfg_valid``          in     1                write a parameter register
``cfg_select``         in     1                0 weights, 1 cuts
``cfg_data``           in     32               register data
``trk_valid``          out    1                a track is presented
``trk_index``          out    ``LW``           local index of the seed's sector
``trk_time``           out    14               fitted time
``trk_mask``           out    4                ``M2``
``trk_refit``          out    1                refit flag
``trk_lr``             out    4                left-right bits
``trk_key_index``      out    4 x ``LW``       local index of the candidate in ``o``
``trk_key_tag``        out    4 x ``TAGW``     tag of the candidate in ``o``
``scan_en``            in     1                scan shift enable
``test_mode``          in     1                scan test mode
``scan_in``            in     ``SCAN_LINKER``  chain inputs
``scan_out``           out    ``SCAN_LINKER``  chain outputs, 0 while ``test_mode`` is 0
=====================  =====  ===============  ============================================

A candidate word is ``CW = LW + 12`` bits: ``[0]`` valid, ``[10:1]`` drift,
``[11]`` lr, ``[LW+11:12]`` local index. Candidate ``j`` sits at
``cand_data[CW*j +: CW]``, and the key fields of outer superlayer ``o`` at
``trk_key_index[LW*o +: LW]`` and ``trk_key_tag[TAGW*o +: TAGW]``.
``cand_tag`` is presented in every cycle, with or without candidates. It is the
arrival count of the candidates' cycle modulo ``2**TAGW``, and 0 for cycles
that were not accepted, so it holds 0 during a reset and counts up by one a
cycle from the first accepted cycle on. The seed's left-right bit only selects
its table words, so it does not enter the partition.

Partition timing contract:

* A seed presented in cycle ``k`` gives its ``trk_`` outputs in cycle
  ``k + 13``, whether or not a track results (``trk_valid`` 0 then).
* It sees every candidate presented in cycles up to ``k + 1`` and none
  presented later, with the tag clears of the same cycles.
* It uses the weights and cuts of every ``cfg_`` write presented in cycles up
  to ``k - 1``.
* ``trk_`` outputs other than ``trk_valid`` are 0 when ``trk_valid`` is 0.

At the top, a seed of cycle ``a`` with wait ``w`` is presented on ``seed_`` in
cycle ``a + w + 5``, its candidates of cycle ``a_c`` on ``cand_`` in cycle
``a_c + 3`` with ``cand_tag = A(a_c) mod 2**TAGW``, a weight or cut write of
configuration cycle ``c`` on ``cfg_`` in cycle ``c + 4``. A track on the
partition's ``trk_`` ports in cycle ``k`` is on ``trk_data`` in cycle
``k + 2``, because the merge compares keys in one cycle and decides in the
next.
