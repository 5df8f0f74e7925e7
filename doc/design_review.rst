Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding is a case
worked through the plan that failed. All were fixed in the plan, and
*Bistort-VRF interface* carries the same rules at the ports. Findings 1 to 10
are serious, 11 to 18 minor. Testbench runs are named by their ``+test=``
argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The kit's SRAM models OR a write into the old contents. Writing
       0x000000F0 and then 0x0000000F to one row reads back 0x000000FF, whose
       check bits then decode as an error.
     - serious
     - The project keeps its own model of each macro, with the kit's module
       name and ports, a true overwrite, and X on the output after a cycle
       without a read.
     - ``+test=latency`` (A then B to one row, B read back, both error
       counters 0)
   * - 2
     - Counted at the ports, the operand read had six registers in series and
       took 6 cycles.
     - serious
     - The corrected-data register was removed. Syndrome, correction, the
       bank-to-port crossbar and byte parity share the cycle before the port
       register. Latency is counted from the accepting cycle to the first
       valid cycle.
     - ``+test=latency`` on RTL and netlist, the flat timing script at SS
   * - 3
     - An accumulate that writes one of its own sources (v8 = v8 + v1 x v2)
       meets its own writebacks in three of four writeback latencies modulo
       4. With writeback ahead of operand reads a stream slipped and the
       operation took 17 cycles or more.
     - serious
     - Operand reads outrank writeback, the writeback queue holds four rows,
       and a writeback that has waited 8 cycles outranks operand reads.
     - ``+test=vfmacc`` (all four residues, operand valid high 16 cycles in
       a row in every lane)
   * - 4
     - Sources v0, v4 and v8 stagger by 0, 1 and 2 beats. With a staging
       depth of 1, or with one more slip from a writeback, the staging FIFO
       overflows and beats are lost.
     - serious
     - A stream is granted a beat only while it is at most
       OPERAND_STAGING_DEPTH beats ahead of the slowest stream of its
       command.
     - ``+test=stagger`` (with a colliding writeback stream and a permute
       running)
   * - 5
     - A slide down of v2 from v1 by one element puts the down-bus write of a
       row in the same bank as the up-bus read of a later row for 11 rows.
       With writes first the crossbar stalls and the permute takes 35 cycles.
       Gathers collide in the same way when the destination is one more than
       the index register modulo 4.
     - serious
     - Up-bus reads are never displaced. A down-bus row waits in a lane
       buffer, at most 2 cycles within a command, which the 8-cycle permute
       pipeline leaves room for under the 10-cycle bound. No repeater stage
       is allowed on the lane-to-spine wires.
     - ``+test=permute`` (slides by 1 and 33 elements, gathers over all
       residues, a half-mask compress, 32 cycles each)
   * - 6
     - A store of v5 followed by a command writing v5, with store_ready low
       for 40 cycles: the writebacks overtake the store's reads and memory
       receives the new v5. A store's up-bus read could also pass a queued
       writeback of the same row.
     - serious
     - Every command carries its destination. Pending reads are kept for
       permute and store sources beside the pending writes, and a command
       waits while its destination has either or a source has a pending
       write. The writeback-queue match applies to up-bus reads as well.
     - ``+test=order`` (store_ready high, and held low 40 cycles)
   * - 7
     - The PDK's scan flops have no reset pin. With core_rst_n falling 300 ps
       after an edge, issue, load and writeback transfers complete at the
       next edge while their receivers are being reset.
     - serious
     - Every ready and valid output is gated by its domain's asynchronously
       cleared synchronizer output, a path bounded by set_max_delay.
     - ``+test=reset_core`` and ``+test=reset_ring`` (assertion at 10%, 50%
       and 90% of a cycle with every valid high)
   * - 8
     - A double-bit error in a gather index word or a compress mask word
       steers clean bytes to the wrong places, and the destination reads back
       as good data.
     - serious
     - Index and mask bytes are parity-checked at capture. A byte chosen by a
       poisoned index is poisoned, and a compress poisons from the first
       element under a poisoned mask byte to the end of the register.
     - ``+test=errors`` (double-bit injection into an index word and a mask
       word)
   * - 9
     - A core reset alone with the ring running: the refresh handshake never
       completes, and the node returns counts from before the reset with no
       status, or drops a write.
     - serious
     - Each node synchronizes the core reset into ring_clk. During the reset
       and until the first refresh after it the node sets not ready, returns
       zero and ignores writes. Either reset clears both sides of the
       handshake.
     - ``+test=reset_core`` and ``+test=reset_ring`` (ring traffic to every
       node during each reset and in the first cycle after it)
   * - 10
     - The clock budget of 250 + 320 ps left out the 5% late derate and the
       clock port's driver, giving (25 + 570) x 1.05 = 625 ps against 595.
       The skew budget of 10 + 50 ps left out the derate on unshared
       branches.
     - serious
     - Insertion budget 220 + 290 ps nominal, 567 ps with driver and derate.
       Skew budget 10 + 40 + 30 + 20 = 100 ps.
     - the flat timing script at SS with the sign-off derates, every flop and
       SRAM clock pin, both clocks
   * - 11
     - A slide down needs two source groups and a compress output group can
       wait for many, so latency counted from the first source read exceeds
       10 cycles.
     - minor
     - Permute latency is counted from the read of the last source row that a
       destination row needs.
     - ``+test=latency`` (slide by 1, gather, sparse compress)
   * - 12
     - Both ends of the permute latency lie inside the block, so a bench that
       sees only the ports cannot measure it.
     - minor
     - The specification gives the cycle offsets from acceptance to the
       first source read and to the release of a dependent command.
     - ``+test=latency`` (dependent read released at the specified cycle)
   * - 13
     - A compress mask row held in lane 2 is needed while lane 2 carries a
       source group.
     - minor
     - Mask rows are fetched ahead in free up-bus slots of their own lane
       and held in the spine.
     - ``+test=permute`` (mask row 2 differs from row 0)
   * - 14
     - Poison made by inverting two check bits decodes as a corrected check
       bit after one more upset.
     - minor
     - Hsiao (39,32) code with weight-3 data columns, and poison inverts all
       seven check bits.
     - ``+test=errors`` (a poisoned word with each of its 39 bits flipped
       reads as uncorrectable)
   * - 15
     - A poisoned row from the spine is counted as a down-bus mismatch, and a
       clear issued after a read loses the events counted in between.
     - minor
     - No mismatch is counted for an exact poison pattern. A ring read
       returns and clears a counter in one ring cycle.
     - ``+test=errors`` (a load with a parity error counts no mismatch,
       injection across reads adds up)
   * - 16
     - With the lane height a multiple of 8.64 um, the mirrored lanes' M4
       pins fall 8 nm and M6 pins 16 nm off the top's tracks, and no channel
       width fixes both layers.
     - minor
     - Every lane signal pin is on M4, and the north lanes are placed so
       that y + H = 0.024 um modulo 0.048 um.
     - ``flow/check_floorplan.py`` (every lane pin on a top track in all
       four instances)
   * - 17
     - With the width fixed by the macro row and the height in 8.64 um
       steps, utilization jumps from 55.4% to 51.7%.
     - minor
     - The lane width moves in 1.728 um steps as well.
     - ``flow/check_floorplan.py`` (54% within one point)
   * - 18
     - Feeding the lane's IR check at every point of its M6 pins hides the
       drop along M6 between the top's M7 straps, 0.8% at a 40 um pitch.
     - minor
     - Top M7 straps at a pitch of 20 um or less, and the lane's IR sources
       only where they land.
     - the lane IR run with those sources, and the top's IR run

Second review
-------------

A second review of the revised plan worked the hazards of the ordering, reset
and permute rules through concrete command sequences. Its six cases were all
held for the plan, and the fixes are in both documents.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - An execution lane that stalls drops wb_ready, but nothing let it
       refuse operands, so a beat still arrived every cycle with nowhere to
       go.
     - serious
     - laneK_op_ready was added. At most three beats follow the first cycle
       in which it is low.
     - ``+test=vfmacc`` (execution lane stalled mid-operation)
   * - 2
     - A read with wb set followed by a load of its destination: nothing
       ordered the two, and rows 0 to 3 were left holding the older
       writeback result.
     - serious
     - A read with wb set holds a pending write on its destination until the
       64th writeback row is in the SRAM, and later commands that write that
       register wait for it.
     - ``+test=order``
   * - 3
     - Back-to-back gathers with (data, index, destination) modulo 4 of
       (0, 3, 0), (3, 3, 0), (2, 2, 0) and (1, 1, 0) overflowed the
       two-entry FIFO in front of the banks, with waits of 3, 5 and 7
       cycles.
     - serious
     - Each buffered row writes as soon as its own bank is free, in any order
       between banks. The wait bound was derived again across command
       boundaries: 2 cycles within a command, 4 where two commands meet.
     - ``+test=permute`` (that sequence)
   * - 4
     - One pending-read bit per register could not record a slide and a
       store both reading v5. When the slide finished the bit cleared, and a
       later write of v5 overtook the store.
     - serious
     - The sources of every open command are tracked on their own, and a
       writer waits for all of them.
     - ``+test=order``
   * - 5
     - With core reset applied asynchronously to the internal state, some
       flops of a bank's write register could take the reset value and
       others not, so one register's row was written at another's address.
     - serious
     - The internal reset is synchronized on assertion as well as release
       and timed as an ordinary path. Only the asynchronously cleared copy
       gates the ports.
     - ``+test=reset_core``, and the internal reset timed by the
       constraints
   * - 6
     - Compress left the destination past the packed elements undefined, and
       writing the tail in order after the packed groups would take up to 64
       cycles.
     - serious
     - The tail is zero. Mask rows are read ahead, so the packed length and
       any poison are known when the slot starts. Tail groups are written in
       cycles in which no packed group completes, and the last two packed
       groups leave on both lane pairs together.
     - ``+test=permute`` (mask selecting only the last element)
   * - 7
     - Review of run r10 against the specification, which holds every
       full-register permute to 32 cycles: back-to-back byte compresses took
       33 cycles (and a compress behind a compress of other widths up to 36),
       because the one mask buffer let the next compress fetch a mask row
       only after the running compress had read its last group from it. The
       bench measured permute_register_cycles on slides only, so the goal
       could not see the miss.
     - serious
     - The spine holds two mask buffers: mask rows are fetched into one, and
       a compress's mask is copied into the other, which its groups read, as
       its slot starts. Behind a slide or a compress the next compress
       fetches its whole mask early in that slot and starts 32 cycles after
       it. Behind a gather, which holds every lane's up bus to its S + 32, a
       compress starts at S + 39, 38 or 37 by element width and a slide down
       by an odd number of groups at S + 33: now specified, and still over 32.
     - ``+test=permute`` (every kind after every kind at 8 to 64-bit
       elements and compresses of every pair of widths against the model's
       slot starts; permute_register_cycles is the worst of them, with a
       figure for each kind)

Release 1.1 slot review
-----------------------

The release 1.1 change of the slot schedule streams a compress's mask into
one of two buffers, starts the compress at the later of the usual start,
``F0 + 4`` and ``FL + 2``, derives poison per data group, takes the packed
length and the any-bad flag at the fourth stage of data group 0, and reads
the first two groups of a slide down by an odd group count in swapped order.
It was reviewed from the plan and *Bistort-VRF interface* alone, by a
reviewer who had no part in it. The cases were worked by hand and with a
small model of the up-bus reads, the down-bus writes, the lanes' two-row
buffers and their one report a cycle. Pairs that meet were run over every
bank residue of their registers, and triples over sampled residues, with
masks that select every element, none, half, the first, the last and seven
elements. Findings 1 to 3 are serious and 4 to 7 minor. The cases that held
are listed after them.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A slide down by an odd ``k`` with a byte offset of 16 or less, on an
       idle block, breaks the 10-cycle permute bound. Slide v3 into v4 by 32
       bytes (``k`` = 1, offset 0): destination group 1 is source group 2
       alone, read first at ``S``, and is due at ``S + 10`` in lanes 2 and 3
       at local row 0, bank 0. At ``S + 10`` those lanes read source group 11
       (local row 5, bank 0), so the row waits and is written at ``S + 11``,
       11 cycles after its only source read. The swap leaves destination
       group 1 a pipeline of 10 cycles where the plan's table gives 8 or 9.
       Its lower row (both rows at offset 0) fails whenever ``vd`` equals
       ``vs1 + (k + 10) div 2`` modulo 4, for every odd ``k`` up to 21. For
       ``k`` = 23 to 29 it is written exactly at the bound.
     - serious
     - Read groups ``k`` (pair 1) and ``k + 1`` (pair 0) both at ``S + 1``,
       and group ``k + c`` at ``S + c`` from ``c`` = 2. The spine then loads
       the older window with group ``k`` and the newer with group ``k + 1``
       at ``S + 4``, and no window has to be swapped. The worst row over
       every ``k``, byte offset and bank residue is then 10 cycles, and the
       slide down still starts at the gather's ``S + 32``. Proposed wording
       for the interface's table: "for an odd ``k``, groups ``k`` and
       ``k + 1`` at ``S + 1``", with the plan's paragraph on the slide down
       behind a gather to match. The other way out is the release 1.0 rule,
       natural order everywhere and 33 cycles behind a gather. Adopted
       instead: group ``k + 1`` on pair 0 at ``S``, and group ``k`` on pair 1
       with group ``k + 1`` again on pair 0 at ``S + 1``. The second read
       loads the older window, so destination group 1 is formed as usual
       with a pipeline of 9, and destination group 0 takes its lower part
       from the current window. Reading ``k`` and ``k + 1`` together would
       need the current window from both pairs in one cycle, a new input on
       the crossbar's output stage, which had 70 ps of setup slack in run
       r28.
     - The model's ``test_slide_row_bound`` holds every destination row's
       write edge to 10 cycles after its last source read, for ``k`` 0 to 31,
       byte offsets 0, 15, 16, 17 and 31 and ``vd`` 40 to 43. The write edge
       is not seen at the ports, so the bench checks the contents only:
       ``slide_down_offsets`` in ``+test=permute`` slides down by ``k`` = 1,
       3, 29 and 31 with byte offsets 5 and 17 at 8-bit and 20 at 32-bit, on
       an idle block and behind a gather.
   * - 2
     - The plan poisons data bytes per data group and the tail groups when
       any mask byte is bad, but says nothing of the zero bytes after the
       last packed element in its own, partial group. A byte compress of
       elements 0 to 9 with a bad byte in mask row 7 must poison destination
       bytes 10 to 1023. Worked as written, bytes 10 to 31 come out clean.
       The same holds with the bad byte in mask row 0, and at 64-bit (elements
       0 to 9 give clean bytes 80 to 95). Every mask with a bad byte whose
       packed length is not a multiple of 32 bytes shows it.
     - serious
     - The zero bytes after the last packed element, in its group and in
       the tail groups, are poisoned when any mask byte is bad. The any-bad
       flag taken at the fourth stage of data group 0 serves both. Corrected
       in the plan.
     - ``compress_fill_poison`` in ``+test=errors``: elements 0 to 9 with a
       bad mask word in row 7 and after element 9 in row 0 at 8-bit, and late
       in row 0 at 64-bit. Every word from the one holding byte 10 (byte 80
       at 64-bit) must read back uncorrectable.
   * - 3
     - "Each compress takes the one that the compress before it did not
       use" leaves three cases open. A compress that is accepted but not
       executed (``vd`` equal to a source) between two compresses can make
       the second take the running compress's buffer and overwrite its mask
       rows while it reads them. A core reset during a mask fetch leaves a
       part count and bad flags in a buffer, which the next compress adds to
       when the figures are cleared after use rather than when a buffer is
       taken. The plan never says when the element count and bad flags are
       cleared, nor which buffer the first compress after a reset takes.
     - serious
     - Proposed wording: "A compress takes the buffer that no other open
       compress holds when it starts its mask fetch, and clears that
       buffer's element count and bad flags. A core reset frees both
       buffers. The third compress of a chain reuses the first one's buffer
       only after the first has written its last row, because both
       permute-class entries are taken until then, at least 15 cycles after
       the first read its last mask word at ``S + 31``." The mask rows
       themselves need no reset, because a compress reads only rows that it
       has fetched.
     - ``+test=permute`` (commands 12 and 13 reuse both buffers after 10 and
       11). ``compress_skip_between`` in ``+test=permute`` puts a compress
       with ``vd`` equal to ``vs1`` or ``vs2`` between two compresses.
       ``reset_in_mask_fetch`` in ``+test=reset_core`` resets the core 1 to
       8 cycles after a byte compress with a bad mask word is accepted, and
       then checks two compresses, one in each buffer.
   * - 4
     - "Queued right behind a slide or a compress, a compress fetches its
       mask in the first cycles of that slot." On an idle block a byte
       compress accepted in the cycle after another byte compress reads its
       mask at ``S - 2`` and ``S - 1``, before that slot. In a chain of three the
       third compress holds no permute-class entry until the first has
       written its last row, and reads its mask from about ``S + 12`` of the
       second's slot, among the second's down-bus writes. It still starts at
       ``S + 32``. The plan's mask table has no row for a load, and its
       first and third columns were narrower than their longest cells, so
       the table did not build.
     - minor
     - Corrected in both documents: the mask is read in the free cycles of
       the running slot once the command before the running one has
       written its last row, and after a load the start is 3 cycles after
       the load's last transfer. The table was widened.
     - the triples run (below), and ``+test=permute`` pairs for the idle
       case
   * - 5
     - The plan's reason why 32 is out of reach behind a gather holds in
       its conclusion but not in its last sentence. Reaching 32 needs mask
       row 0 read by ``S' + 28`` and the last row by ``S' + 30``, while the
       gather holds every up bus. With the whole selection in one stage from
       the buffer the start is ``S' + 33`` at best, and the element count
       holds it at ``S' + 36`` for bytes, ``S' + 35`` for 16-bit and
       ``S' + 34`` for wider elements. The statement that each selection
       stage fills a cycle does not fit the 217 ps of slack given for the
       word select. A bypass from the spine's capture register into the word
       select would start 16 to 64-bit compresses at ``S' + 35``. Bytes stay
       at ``S' + 36``, because rows 6 and 7 are read at ``S' + 34``. The
       217, 99 and 117 ps are not in the record of run r28 or its excerpts.
     - minor
     - The last sentence is corrected in the plan. Whether the bypass is
       taken is for the lead. Either the plan adds "a bypass from the capture
       register would start 16 to 64-bit compresses at ``S' + 35``, and is
       not taken because ..." with the reason, or the bypass is adopted and
       the tables give 35 for those widths. The stage slacks should cite the
       report they come from.
     - the model's schedule tests and the bench's pairs, once they carry the
       figure chosen
   * - 6
     - For a compress the release text gives ``W = A + 43``, the write edge
       of destination group 31. A compress starts at ``A + 8`` and writes
       its last row at ``A + 48``. When its last selected element lies in
       data group 31 and fewer than 32 groups are packed, tail group 31 is
       written before the last packed group, so group 31 is not the last
       write.
     - minor
     - ``W`` is the slot's last write edge, ``S + 40`` without waits
       (``A + 43`` for a slide or gather, ``A + 48`` for a compress), or
       ``S + 39`` for a compress whose last two packed groups leave together
       before data group 31. Corrected in both documents.
     - ``+test=permute`` (dependent reads at ``S + 45``)
   * - 7
     - The model's slot functions and schedule tests and the bench's slot
       starts still give release 1.0 figures (39, 38 and 37 behind a gather,
       33 for an odd ``k``, ``A + 10`` and ``A + 9`` on an idle block), so the
       pairs run will fail against the new RTL until both follow. The pairs
       hold one odd ``k`` (1) and no ``k`` of 3 or 31, no load or store
       before a compress, and no triples.
     - minor
     - Change the model and the bench with the RTL. Add gather then slide
       down by ``k`` = 3 and 31, load then compress and store then compress
       at each width, and a triples run. A triples run must take the third
       command's slot start from its dependent read, which is exact, and
       hold the middle one to the release window of ``check_release`` (2
       early to 8 late), because its 64th report can come 2 cycles late
       behind the third's first reads.
     - the model's slot functions and schedule tests (run r30), the bench's
       slot starts and ``test_permute_triples`` (48 triples, each second
       command taken from a run of the first two alone, so its start is
       exact)
   * - 8
     - Found by the model's row-bound sweep (run r30), outside the change:
       a slide up at a byte offset of 16 or more writes the lower row of
       destination group ``c`` 10 cycles after its only source, group
       ``c - k - 1`` read at ``S + c - 1``, and with an odd ``k`` a read of
       its own pair can take that row's bank, which makes it 11 cycles
       (1,936 rows over every ``k``, offset and bank). Release 1.0 has the
       same rows.
     - serious
     - Not fixed in release 1.1. Writing a slide up's groups a cycle
       earlier from the current and older windows, as a slide down does,
       gives a pipeline of 9 but moves every slide up's writes and its
       release. The plan states the miss (Permute slots).
     - the model's row-bound test records it; the bench cannot see a row's
       write edge

The cases below were worked through the changed rules and held. Waits are
the longest down-bus wait of a row, in cycles, and buffer use is the most
rows waiting in one lane.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - case
     - result
     - covered by
   * - gather then compress at 8, 16, 32 and 64-bit
     - mask rows read at ``S' + 32`` to ``S' + 34``, ``S' + 33``,
       ``S' + 32`` and ``S' + 32``, start ``S' + 36`` at every width, no
       up-bus clash. Every bank residue: worst wait 2 (within the gather),
       buffer 1.
     - ``+test=permute`` pairs (figures to be updated, finding 7)
   * - gather then slide down by ``k`` = 1, 3 and 31, and by even ``k``
     - start ``S' + 32``, no up-bus clash (without the swap, the first read
       meets the gather's data group 31 on lane 2 at ``S' + 32``). Every
       bank residue: worst wait 2, buffer 1. Latency: finding 1.
     - ``+test=permute`` pairs, ``k`` = 1 only
   * - compress then slide down by an odd ``k``
     - 32 cycles. Every mask above and every bank residue: worst wait 2
       (the compress's own rows), buffer 1.
     - none yet (the pairs slide by one element)
   * - compress then compress, all 16 pairs of widths, and three in a row
     - 32 cycles each. The second's mask goes to the other buffer, and the
       third's mask reaches the first's buffer at the first's ``S + 46``
       at the earliest, after its last mask-word read at ``S + 31`` and its
       figures taken at ``S + 3``. Worst wait 2, buffer 2.
     - ``+test=permute`` pairs, three in a row none yet
   * - slide, store or load then compress
     - 32 after a slide or a store, 34 after a load fed without gaps (3
       after its last transfer). The mask is read during the slot in every
       case.
     - ``+test=permute`` pairs for the slide, none yet for a load or store
   * - load or store right behind a compress
     - 32 cycles, worst wait 2, buffer 1. The store's reads alternate
       pairs even when ``store_ready`` stalls them, so a lane is never read
       in two consecutive cycles by it.
     - ``+test=order`` (store) in part
   * - triples: gather, compress, then each kind; gather, slide down by an
       odd ``k``, then each kind; compress, gather, compress; and a sample
       of 201 of the 216 kind triples
     - the third command starts 32 cycles after the second (36 only for a
       compress right behind a gather), so no pair passes its cost on.
       Worst wait 3, buffer 2, the middle command's 64th report up to 2
       cycles late.
     - none yet (finding 7)
   * - compress selecting every element and none
     - every element: no tail, each data group completes one packed group.
       None: tail groups 0 to 31 in slot cycles 0 to 31, the first decided
       at ``S + 3`` with a packed length of 0 already complete, since
       ``FL + 5`` is ``S + 3`` at the latest.
     - ``+test=permute`` (half and last-element masks), every and none
       none yet
   * - bad mask byte in the first and in the last mask group, 8 and 64-bit
     - per data group poison matches the interface's rule for packed
       bytes and tail groups at both widths, including the 64-bit byte that
       spans two data groups. The last mask row's bad flag is complete at
       ``FL + 5``, in time for the first tail write. The partial group:
       finding 2.
     - ``+test=errors`` (bad bytes before the last element)
   * - idle block: compress start, operand and permute bounds
     - a compress starts at ``A + 8`` at every width (mask rows at
       ``A + 4``, and ``A + 5`` for the second half at byte width). The
       operand path is unchanged, 5 cycles. Permute rows keep their 9-cycle
       pipeline and 1-cycle wait, except finding 1.
     - ``+test=latency``
   * - core reset during a slot
     - queues, the sequencer's slot and mask-fetch state and in-flight
       up-bus rows are cleared, since the top and the lanes leave reset on
       one edge. A compress after the reset fetches its whole mask again and
       starts at ``A + 8``. Stale figures: finding 3.
     - ``+test=reset_core`` holds no compress, none yet

Release 1.2 slot review
-----------------------

The release 1.2 change of the slot schedule forms destination group ``c + 1``
of a slide up by an odd ``k`` at beat ``c`` and writes its group 0 at
``S + 40``. A compress takes mask row 0 from the spine's capture register
into word select, first uses the packed length and the any-bad flag at the
crossbar stage of data group 0, and starts at the later of the usual start,
``F0 + 3`` and ``FL + 1``. Its rows are written as soon as their bytes are
packed, its fill rows in the free cycles of each lane, and in the reviewed
version the last fill row of lanes 2 and 3 was held for the slot's end. It was
reviewed from the plan and
*Bistort-VRF interface* by a reviewer who had no part in it. The cases were
worked by hand, with the slot model, and in the testbench with cases added to a
copy of it: 400 random compress masks on an idle block, 800 random pairs
with a compress, 1,500 random triples, slide ups at byte offsets 15, 16 and
31, and a core reset in each of the first 50 cycles of a compress and of an
odd slide up. Findings 1 and 2 are serious and 3 to 6 minor. Findings 7 to 9
were found before the change, by run r33 and the model, and are the reasons
for it. The cases that held are listed after them.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Lane 2 or 3 never writes its last fill row when it takes a full packed
       row with data group 30 and the partial row with data group 31. A byte
       compress into v44 that selects elements 0 to 39, 960 to 989 and 992 to
       1021 packs 100 bytes. Rows 2 and 3 are written at ``S + 39``, and rows
       4 and 5 and the partial row 6 at ``S + 40``. Lane 2 takes rows 2 and 6
       in the slot's last two cycles, so its last fill row, row 62, is held
       for a free cycle that never comes. Lane 2 reports 15 rows, v44 is never
       released and a read of it never finishes. When another permute
       follows, its first lane 2 row completes the count, v44 is released with
       row 62 never written (the read returned that row's old contents).
       Every later destination then waits for a lane 2 row of the command
       after it, so the last one is never released. A 64-bit
       compress of elements 0 to 4 and 120 to 127 fails the same way. Of 400
       random masks, 6 at 16 and 32-bit left row 62 or 63 unwritten, and the
       model's ``compress_row_writes`` stops with fill rows left over on
       exactly those 6. The plan's reason, that a lane takes a packed row at
       most every other cycle, holds for full rows only, because the partial
       row can follow a full row of its lane in the next cycle.
     - serious
     - Write the last fill row of lanes 2 and 3 in order with the other fill
       rows, which finding 2 also needs. A fix of this case alone would move
       that row to cycle 29 when the lane takes packed rows in cycles 30 and
       31.
     - Fixed in the RTL and the model: every fill row is written in order,
       and the issue unit holds a compress's release to its slot's end
       instead. ``test_compress_row_writes`` and ``test_compress_row_bound``
       in the model (every row once, every lane at most one row a cycle) and
       the latency run's count of writes per row.
   * - 2
     - A compress followed at once by a gather can lose a row in a lane's
       down-bus buffer. A byte compress into v40 from v1 that selects elements
       0 to 223, 928 to 943 and 960 to 1015 packs 296 bytes. Lane 2 takes row
       14 (local row 3) at ``S + 38`` and the partial row 18 at ``S + 40``, so
       its last fill row 62 (local row 15, in the bank of local row 3) is
       written at ``S + 39``. A gather into v45 from v5 by v12 starts at
       ``S + 32`` and reads bank 3 of lane 2 at ``S + 38`` and ``S + 39``
       (data group 5, then index group 7). Row 14 waits at both edges, row 62
       waits behind it in the same bank, and row 18 is captured while both
       entries are held. The lane's check of a row into a full buffer fires,
       row 62 is lost, a read of v40 returns unknown data in it, and v40 is
       never released. It fails at every gather width, and for this mask
       whenever the gather's index register equals the compress's ``vd`` and
       its data register is one above them, modulo 4. It was found in one of
       the 1,500 random triples (compress, gather, compress). With finding 3's
       check the model gives the overflow in 16 of the 256 bank residues and
       gather widths of this mask, and release 1.1 in none.
     - serious
     - The held fill row puts a third row into the slot's last cycles of a
       lane, between two packed rows, one of them in its bank. Write the last
       fill row of lanes 2 and 3 in order with the others. Fill rows then end
       by ``S + 24``, before a following command reads, and the last cycles
       carry packed rows only, at most a full row and the partial row in
       consecutive cycles of one lane, as in release 1.1. ``W`` is then the
       edge of the compress's last row, from ``S + 24`` to ``S + 40``, which
       the documents, the model and the testbench take from the row schedule.
       In the model with finding 3's check this removes both failing cases,
       with no row left over, no overflow and no row over 10 cycles in 24,576
       runs.
     - Fixed with finding 1 (fill rows end by ``S + 24`` of a lane's free
       cycles, and the last cycles carry packed rows only). The release is held
       to the slot's end rather than ``W`` varying, so the documents and the
       testbench keep ``W + 5 = S + 45``. ``test_compress_rows_behind_a_gather``
       in the model (this mask at every bank residue and gather width, with
       finding 3's check), and the 86,208 pairs and triples of run r34 again
       with no violation.
   * - 3
     - The model's down bus, like the plan, lets two rows wait besides the
       row at its write edge. The plan gives a write data register at
       ``E + 1`` and a buffer of two rows for rows whose bank is read at
       ``E + 2``. In ``vrf_lane_spine_port`` the two buffer entries are the
       write data register, so a row can be captured only while one of the
       two held rows is written. The model flags a row only when two rows
       already wait, and finding 2's pair passes it with a buffer of 2 and no
       violation. The plan's down-bus paragraph also says that a compress
       sends two rows to one lane in consecutive cycles only around its tail
       groups. A lane now takes a fill row in every cycle in which it takes no
       packed row (with no element selected, the spine sends local rows 0 to
       14 of every lane at ``S + 9`` to ``S + 23``), and the lane's comment on
       its report check still rests on rows every other cycle.
     - minor
     - Flag in the model a row captured while both held rows wait, and
       describe the buffer as two rows in all, the write data register
       included. State in the plan that fill rows can reach a lane in every
       cycle, and that the wait stays at 1 and one report at most is pending
       because the compress reads each lane every other cycle. With the
       model's check changed, every model test passes except the one that
       matches the old message.
     - Done: the model flags a row captured while two held rows stay, and
       the plan describes the buffer as two rows in all and fill rows in
       every cycle. The lane's comment is left unchanged, so that the lane's
       RTL and layout stand. ``test_full_buffer_is_reported`` and
       ``test_compress_rows_behind_a_gather``.
   * - 4
     - The plan's Release of dependent commands still gives ``A + 48`` for a
       compress and ``W = S + 39`` for a compress whose last two packed groups
       complete together before data group 31. A compress now starts at
       ``A + 7``, and with the held fill rows it always writes its last row at
       ``S + 40`` (``A + 47``, as *Bistort-VRF interface* gives). The model
       gave ``S + 40`` in each of 4,688 random idle runs.
     - minor
     - ``A + 47``, and the sentence on ``S + 39`` removed, or both restated
       with the fix of finding 2.
     - Done: the plan and the interface give ``A + 47`` and the held
       release. ``+test=latency`` (the idle compress's dependent read at
       ``A + 52``, a compress of no element whose last row is written at
       ``S + 24``)
   * - 5
     - The plan rests the floor of ``S' + 35`` on the setup slack of the three
       selection stages and cites a run for it, but its table gives no
       figures and that run had not been made. Word select now also chooses
       between the buffer and the capture register, by lane and word, and the
       stage after placement decides the rows and fill rows of all four lanes
       from the packed length. Neither stage's slack is known for release 1.2.
     - minor
     - Time the release 1.2 RTL at the slow corner, record the three stage
       slacks and the two changed paths, and fill in the table.
     - Run r35 (the plan's table names it)
   * - 6
     - The compress network's proof (Surviving mutants for release 1.1) no
       longer elaborates. Its miter compares and constrains ``fill_all_q``,
       ``fill_bad_q``, ``group2_q``, ``tail_q``, ``tail_bad_q`` and
       ``valid2_q``, which release 1.2 removed, so ``make -C formal`` ends
       with the proof of ``rot_valid`` undecided and mutant 95 of the top is
       no longer answered.
     - minor
     - Write the miter's register list and invariants for the 1.2 crossbar
       (the row decisions, ``fill_count_q``, ``total_q``, ``any_bad_q`` and
       the four output valids), as was done for release 1.1.
     - ``make -C formal`` (Surviving mutants for release 1.2)
   * - 7
     - A slide up by an odd ``k`` at a byte offset of 16 or more breaks the
       10-cycle bound on an idle block. The lower row of destination group
       ``c`` needs only source group ``c - k - 1``, read at ``S + c - 1``,
       and is written at ``S + 9 + c``. The slide's own read at that edge,
       of group ``9 + c - k``, lies on the same lane pair and takes the row's
       bank at bank offsets 0 (``k`` = 1) and 3 (``k`` = 3), so 80 rows take
       11 cycles (run r33; the model gave the same in run r30, releases 1.0
       and 1.1).
     - serious
     - An odd ``k`` forms group ``c + 1`` at beat ``c`` from the current and
       older windows, so its rows take 8 and 9 cycles and the slide's read at
       the new edge lies on the other pair.
     - ``+test=latency`` (slide up at offsets 16 and 31 with odd ``k`` at every
       bank offset: 9), ``test_slide_row_bound``
   * - 8
     - The signed-off figure could not see finding 7 or 9. It was one
       dependent read per kind, a slide by one element and a compress through
       group 31, so it measured 9 where rows took 11 (slide up) and up to 40
       (compress).
     - serious
     - The figure is the worst over every destination row, from the data
       macros' accesses at RTL and in the gate-level runs, over slides at
       offsets 0, 15, 16 and 31 with even and odd ``k``, gathers, and
       compresses with seven masks. The old figure stays as
       ``permute_dependent_latency_cycles``.
     - ``+test=latency``; run r33 showed it fail on release 1.1 (11)
   * - 9
     - A compress wrote a group only when both of its rows were complete, so
       the lower row waited for the data groups of the upper one: 11 cycles
       with alternate elements (run r33), 25 with one element in four mask
       bytes and 40 for elements 0 to 15 and the last.
     - serious
     - Each row is written as its 16 bytes are packed, and the partial row
       with the data group of the last element (9 cycles, 10 with a bank
       wait).
     - ``+test=latency`` (sparse masks at every width), ``test_compress_row_bound``

The cases below were worked through the changed rules and held. Row figures
are cycles from the SRAM read of the last source row a row needs to its SRAM
write, taken from the data macros' accesses.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - case
     - result
     - covered by
   * - each kind on an idle block
     - The worst row is 10 for slide up, slide down, gather and compress.
       Over 240 random masks with packed rows at every width (finding 1's
       excluded), every compress row took 9 or 10 cycles.
     - ``+test=latency``, random masks none yet
   * - slide up by ``k`` = 1, 2 and 3 at byte offsets 15, 16 and 31, every
       bank offset, on an idle block and right behind a gather of each width
     - The worst row is 8 at offset 15 and 9 at offsets 16 and 31 for an odd
       ``k``, and 9 and 10 for ``k`` = 2. Behind a gather the figures are the
       same, with one row at 9 instead of 8. Results are correct.
     - ``+test=latency`` on an idle block, behind a gather none yet
   * - gather then compress at 8, 16, 32 and 64-bit, a bad mask byte in row
       0, in the last mask row, or none
     - The compress starts at ``S' + 35`` at every width (dependent read at
       ``S' + 80``), and its worst row is 10. Data and fill bytes are
       poisoned as the interface's rule gives, and the counters are
       correct.
     - ``+test=permute`` pairs for the start, ``+test=errors`` for the poison
       on an idle block
   * - compress whose mask register is the gather's destination
     - The compress leaves the queue after the gather's last report and
       starts at ``S' + 47`` at every width, as on an idle block from that
       cycle. Results are correct.
     - none yet
   * - load or store right behind a compress
     - 512 pairs, with empty, full, alternate and random masks at every
       width and bank residue, give correct results, and no lane check
       fired.
     - ``+test=order`` (store) in part
   * - core reset in each of the first 50 cycles of a compress with a bad mask
       word (mask fetch, rows and last fill rows), and of an odd slide up
     - Two compresses after the reset, one in each mask buffer, and a slide
       and a compress after the slide's reset give correct results and
       counters.
     - ``+test=reset_core`` (cycles 1 to 8 of a mask fetch)
   * - odd slide up followed at once by another permute
     - Its group 0 at ``S + 40`` on lane pair 0 can wait behind the next
       command's read there, so its destination is released a cycle later
       (dependent read at ``S + 46``) and the next command's first rows take
       up to 10 cycles instead of 9. The model gives the release at
       ``S + 41`` when a compress, a store or a slide by an even ``k`` follows
       and at ``S + 42`` when a gather follows (release 1.1: ``S + 40`` and
       ``S + 41``). Both lie within the allowance for two commands that
       meet.
     - ``check_release`` in ``+test=permute``
   * - random pairs (a compress then each kind, each kind then a compress) and
       random triples
     - Over 800 pairs and 1,500 triples, with masks that avoid finding 1, the
       rows of the second and third commands took 8 to 10 cycles and the
       results are correct. No lane check fired except in finding 2's
       triple.
     - ``+test=permute`` pairs and triples (48)
   * - two rows to one lane in one cycle, a fill row written twice, reports
     - The spine has one output register per lane, and no row was written
       twice in any run. The lane's check of one pending report never fired,
       even with fill rows in every cycle.
     - the lane's checks in every run

ECO 1 review
------------

*ECO 1: error record overflow and read-clear* was reviewed before its RTL
patch by a reviewer who had no part in it and was given only the
requirements, *Bistort-VRF interface* and the ECO document. The reviewer
worked the races of a read, a refresh and a new record, each reset alone, the
first access after each reset and the crossing of the new flags. Findings 1
to 6 are serious and 7 to 9 minor. The document was fixed before the RTL
patch was written.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A record is read, then read again (``valid`` low, fields kept). A ring
       reset and the first refresh after it leave the copy zero, because a
       capture without ``taken`` held the fields, so the last record's
       address is gone for good, unlike in release 1.2.
     - serious
     - Every capture loads the fields from the refresh, which always carries
       the last record's fields, as release 1.2's copy did. Only ``valid``
       and ``overflow`` follow the table.
     - ``+test=reset_ring``
   * - 2
     - A ring reset cuts a refresh that has been served. Whether its record
       is taken back depended on which reset signal the core side watches,
       which the document did not name, and a record captured after the
       ring port had closed could be lost without a trace.
     - serious
     - The document names the core side's synchronizer (two ``core_clk``
       edges, asynchronous clear), takes a refresh back exactly when the
       core sees the ring reset before the request's fall, states that a
       record in the copy at the reset is lost with it, and allows either
       outcome for a capture within about one core cycle of the fall.
     - ``+test=reset_ring``
   * - 3
     - A core reset clears the hold register while the ring side may be
       capturing it, so a read at one of the first three ring edges after
       ``core_rst_n`` falls can return a mix of the record and zero with
       ``valid`` set.
     - serious
     - Documented, not changed. Every ring copy of release 1.2 has the same
       window, and the ECO keeps the release's reset behaviour. The document
       gives the window (three ring edges) and the not-ready state after it.
       Listed as an open item.
     - ``+test=reset_core``
   * - 4
     - "A ring read in the first ring cycle after a ring reset ends" cannot
       be made at the ports, since the top's ring input register drops bytes
       until the internal ring reset ends, and the first header taken can
       find a node ready or not ready.
     - serious
     - The first access is defined as the first header that the ring input
       register takes (fourth ring edge after ``ring_rst_n`` rises), and both
       outcomes are given: a ready node returns and clears the record, a node
       not ready returns zero and the next ready read returns it.
     - ``+test=reset_ring``, ``+test=reset_core``
   * - 5
     - A read that races a capture cannot be judged at the ports, because
       the capture edge follows the free-running refresh.
     - serious
     - The document bounds the window from the word's read (26 ring cycles)
       and accepts either outcome inside it, with every record returned by
       exactly one read and a lone record never setting ``overflow``.
     - ``+test=errors``
   * - 6
     - *Bistort-VRF interface* still lists addresses 5 and 6 as read-only
       without ``overflow``, and did not point to the ECO.
     - serious
     - Section Ring of the interface states that it describes release 1.2
       and points to the ECO document for the two registers.
     - document
   * - 7
     - Readiness at the edge where it changes was undefined for a header
       that arrives at the first capture after a reset.
     - minor
     - Readiness, like the value, is taken from the state before the header's
       edge.
     - ``+test=reset_ring``, ``+test=reset_core``
   * - 8
     - "``valid`` exactly when one record or more" fails across a ring reset,
       which can drop a record in the copy without ``overflow``.
     - minor
     - The rule is stated for two reads with no reset between them.
     - document
   * - 9
     - The take-back was justified by a counter rule that *Bistort-VRF
       interface* does not state.
     - minor
     - The ECO document states the take-back of records on its own.
     - document

ECO 2 review
------------

*ECO 2: compress down-bus buffer* and the plan's section Up bus and down bus
were reviewed after the RTL patch by a reviewer who had no part in them and
was given only the requirements, the plan, *Bistort-VRF interface* and the ECO
document. The reviewer built an edge-level model of each lane from the plan's
up-bus and down-bus edge tables (the two-entry buffer, one up-bus read per lane
and edge, one report a cycle) and ran about 626,000 cases: every pair of 25
command variants at 150 bank alignments, every fetch start of a compress's
successor behind each width and 22 masks, random triples and chains of two to
four commands of every kind, loads and stores with gaps, and compresses
accepted late in a running slot. Without the rule the model loses rows (44 of
3,000 random triples); with it no case loses a row, a row waits at most 2
cycles within a slot and 3 where two commands meet (the plan's bound is 4),
and at most one report is pending. All four findings are minor. Findings 3
and 4 changed the documents only. Findings 1 and 2 were fixed by ECO 3, a
later change to the RTL that applies the rule at beats 8 to 23 only.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A compress accepted late in a running compress's slot, so that its
       mask fetch starts at ``S + 25`` or later, can have a mask row held by
       the rule and start 1 to 3 cycles after ``S + 32``. Running compress
       with ``vs1`` in bank 0, then a 64-bit compress with ``vs2`` in bank 2
       accepted at ``S + 22``: its mask row, first readable at ``S + 26``, is
       held at ``S + 27`` and ``S + 29`` and read at ``S + 31``, so it starts
       at ``S + 34``. A 32-bit compress with ``vs2`` in bank 3 accepted at
       ``S + 24`` starts at ``S + 35``. A fetch that starts by ``S + 24``,
       which every back-to-back chain does, still gives ``S + 32``.
     - minor
     - ECO 3 applies the rule at beats 8 to 23 only, where the plan's
       derivation needs it. A compress accepted late then starts as it would
       without the rule, at ``S + 32`` in both cases above.
     - the ECO 3 test of a compress accepted 21 to 24 cycles into a running
       compress's slot, at every width and mask bank, which must start at
       ``S + 32``
   * - 2
     - At beat 31 the rule holds the bank of row 16 of ``vs1``, which no
       read of the running compress takes, so a mask row in that bank waits
       a cycle for nothing. No row is lost, and the wait adds to finding 1.
     - minor
     - ECO 3 ends the rule at beat 23, so no bank is held at beat 31.
     - the ECO 3 late-compress test, which a deliberate fault that extends
       the rule to beat 31 must fail
   * - 3
     - The plan gave a wait of at most 1 cycle in slides. A slide up by 1
       with ``vd`` and ``vs1`` in bank 0 and a byte compress behind it with
       ``vs2`` in bank 0 reads mask row 0 at ``S + 16`` and data group 16 at
       ``S + 17``, so destination group 8's lane-0 row waits 2 cycles.
     - minor
     - The plan gives 2 cycles for slides whose free cycles carry a
       compress's mask reads, as for gathers.
     - document
   * - 4
     - *Bistort-VRF interface*, section Permute timing, wrote a load's
       group ``c`` at ``S + 9 + c``, against ``T + 10`` in section Load and
       store ports and the release at ``A + 44``.
     - minor
     - A load writes group ``c`` at ``S + 10 + c`` when fed without gaps.
     - document

Surviving mutants for release 1.2
---------------------------------

Run r36, the first sign-off of the release 1.2 RTL, left two mutants alive at
the top's level and the same two at the lane's as release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 10 34 34 22

   * - mutant (r36)
     - change
     - answer
     - result
   * - top 1
     - ``u_issue``: the condition that marks a lane done with one
       destination entry inverted, so that entry counts that lane as done
       from its push on
     - ``+test=order``: the last-lane check holds each lane back alone, one
       cycle at its last row, in every destination entry
     - the edit applied by hand at entries 0, 3, 5 and 7 and lanes 0 to 3
       fails the run each time (commit ``5487482``), and release 1.2's run
       r37 catches sign-off's own draw of it (29 of 30, 20 of 20)
   * - top 25
     - ``u_xbar.rot_valid[1][15]`` stuck at 1, as in release 1.1
     - proof on ``vrf_spine_xbar`` (``formal/xbar_miter.sv``), written again
       for the 1.2 crossbar
     - proved by induction in 355 s; stuck at 0 instead, the induction fails
       on the window invariant in 122 s
   * - lane 10, lane 92
     - as in release 1.1 (the lane's RTL is unchanged)
     - the proofs of release 1.1
     - unchanged

Mutant 1 changed the release of a destination only where the inverted lane
was the last to report, by one cycle. The last-lane check of release 1.1 held
one lane back, and that of the first 1.2 form held lanes 2 and 3 back
together, so the other lane still set the release and the mutant survived.
Each lane now writes the only row of the slot's last cycle in turn (a byte
compress that packs ``16 L`` bytes before data group 31 and 16 in it, for row
``L`` of that lane), and the next compress's mask read takes that row's bank.
Eight rounds of three commands reach every one of the eight destination
entries.

On the 1.2 crossbar the proof of mutant 25 compares ``out_valid`` (a bit a
lane), ``store_push`` and ``compress_end`` in every cycle, and each lane's row,
``vd`` and its 16 bytes of ``out_poison`` while that lane's valid is high,
which is how the check-bit generators and the lanes take them. It closes by
induction with the invariants of release 1.1, with the register list of the
1.2 crossbar (the crossbar stage's row decisions, ``fill_count_q``,
``total_q``, ``any_bad_q`` and ``end_q``), and with the row decisions tied to
the placement: for a compress ``pack_fill_q`` equals ``fill_from_q`` and
``pack_carry_q`` equals ``merge_q``. A packed row therefore reads
``poison_q`` only inside the placed window, and a fill row takes the any-bad
flag alone. Data and parity are not compared, because the fan-out check finds
that ``rot_valid`` reaches no output but ``out_poison``, and the proof holds
only with ``scan_en`` low and no load group in the output stage beside a beat
of another command. The bad input is refuted only in the induction step; a
search from reset reaches 2 steps. ``make -C formal`` ran every case on commit
``ab489b5`` in 9 minutes 37 seconds: the six proofs pass and the three bad
inputs fail on their named assertions.

Surviving mutants for release 1.1
---------------------------------

The sign-off of release 1.0 (run r28) left five testbench mutants alive, two
at the top's level and three at the lane's. The two numbered 95 are different
edits of one line. Each mutant was applied by hand to a copy of the RTL, on
the instance that sign-off named, and the copy was run through every
testbench run. Sign-off applies a lane's mutant to all four lanes when it runs
the bench at the top, so the lane's writeback mutant was also run that way.
The two writeback mutants are now caught by two new tasks in
``+test=stagger``. The other three change no value that the block uses, and
each is answered by a proof on its own module against a copy with the
mutant's edit (``make -C formal``, with Yosys, SBY, ABC's PDR and Yices).
Every proof also runs once on a bad input, which must fail on the named
assertion. Two of them end in a counterexample from reset. The compress
network's fails in the induction step, because a bounded search from reset
had found no counterexample after 10 solver steps and 4 minutes, its mask
poison lying deeper.

.. list-table::
   :header-rows: 1
   :widths: 10 34 34 22

   * - mutant (r28)
     - change
     - answer
     - result
   * - top 24
     - ``u_xbar.rot_valid[1][15]``, the valid bit at byte 15 after the first
       rotate stage of the compress network, stuck at 1
     - proof on ``vrf_spine_xbar``: ``out_valid`` and ``store_push`` equal in
       every cycle, row, register and poison while valid
       (``formal/xbar_miter.sv``)
     - proved by induction in 128 s on the 1.0 crossbar, and in 334 s on
       the 1.1 crossbar; stuck at 0 instead, the induction fails on the
       window invariant
   * - top 95
     - ``u_lane1.u_writeback``: the head's age cleared in every cycle, so a
       writeback never goes ahead of operand reads
     - ``+test=stagger``: the lanes of each pair compared in every cycle
     - fails at cycle 3928
   * - lane 95
     - ``u_writeback``: the age restarts at 4 instead of 0, so a writeback
       goes ahead after 4 cycles
     - ``+test=stagger``: the mix with and without its writebacks
     - fails at cycle 5538 in all four lanes, at 3930 in lane 0 alone
   * - lane 10
     - the clock of entry 2 of port 2's staging buffer inverted at its clock
       gate
     - proof on ``vrf_lane_arbiter``: port 2's staging buffer never fills
       (``formal/staging_depth.sv``)
     - proved by 6-step induction in 1 s; on port 0 a counterexample in 7
       steps
   * - lane 92
     - ``u_spine_port.older_q`` stuck at 0, so the younger of two buffered
       rows of one bank may be written first
     - proof on ``vrf_lane_spine_port``: outputs and SRAM contents equal
       (``formal/spine_port_miter.sv``)
     - proved for four bits of the SRAM word; without the one-row-per-word
       assumption a counterexample in 23 steps

Compress network
~~~~~~~~~~~~~~~~

``rot_valid`` feeds only the poison of the rotated bytes. After the pack
stage the selected bytes of a group sit at positions 0 to ``count - 1``, and
the rotate stage moves them to the window from the carry to carry + count,
modulo 32, so ``rot_valid`` at the last stage is 1 exactly in that window. The
bit forced to 1 lands at one position of the rotated group. Inside the window
it was 1 already. Outside it, the output takes the carried bytes, the tail
fill or nothing, and the accumulator keeps the byte only at or above the new
carry, which the next group does not merge. The mutant therefore changes
``out_poison`` only for a pair whose ``out_valid`` is low. The top takes a
down-bus group only with ``out_valid`` (``vrf_check_gen``) and a store group
only with ``store_push``.

The proof compares ``vrf_spine_xbar`` with the copy under every input
sequence, with ``scan_en`` low and no load group in the output stage together
with a beat of another command (the slot after a load starts 3 cycles after
its last transfer, and its groups reach that stage 4 cycles after theirs). It
asserts ``out_valid`` and ``store_push`` in every cycle and the rest of each
output while its valid is high. It closes by induction with these invariants:
every register outside the poison path equal in both copies, the pack
pipeline consistent once it has been loaded, ``poison_q`` different only
outside the placed window, and ``acc_poison`` different only at or above the
carry of the next merge. Data and parity are not compared, because
``formal/prove.py`` first checks with Yosys that the fan-out of ``rot_valid``
reaches no output but ``out_poison``. With them compared the induction did
not finish in 15 minutes. The streamed compress mask of release 1.1 changes
the registers around this stage (see Runs below).

Writeback age
~~~~~~~~~~~~~

Two tasks of ``+test=stagger`` cover the 8-cycle age, one for each side of it.
Both replay the first mix of ``age_writebacks`` (a three-source read with
``wb``, two gathers, then two three-source reads).

``age_in_pairs`` runs the mix with writeback latencies 4, 4, 3 and 3, so that
a writeback in every lane waits 8 cycles behind the gathers' up-bus reads and
the operand streams and then takes its bank. Both lanes of a pair get the same
up-bus reads and down-bus rows, because a group lies in both lanes of its pair
at one local row and so in one bank, and the same operand streams. With the
same writeback latency they must stream, stagger and take writebacks in the
same cycles, and the task compares ``op_valid``, ``op_row`` and ``wb_ready``
of lanes 0 and 1, and of lanes 2 and 3, in every cycle. A lane whose
writeback never goes ahead falls one cycle out of step with the other lane of
its pair. Compresses are kept out of the mix, because their mask rows are read
a row a lane.

Sign-off applies a lane's mutant to all four lanes, where the pairs stay in
step. ``young_writebacks`` therefore runs the mix twice, with latency 1, once
with its writebacks and once without. No writeback then waits more than 5
cycles, so operand reads always outrank it and every operand beat must come in
the same cycle both times. A writeback that goes ahead after 4 cycles moves a
beat. With latency 4 a writeback reaches 8 cycles and does move a beat, as it
should, which is why the latency is kept at 1.

The two tasks add 2,959 cycles (0.05 s) to the run.

Staging clock
~~~~~~~~~~~~~

With its clock inverted, the entry is loaded at the falling edge of the cycle
in which it is pushed instead of the rising edge that ends it. Its enable
(push and the write pointer) and its data (the corrected row behind the read
data register, through the one-hot crossbar) come from ``core_clk`` registers
and hold for the whole cycle, so the entry takes the same value half a cycle
early. Only the port register could see that, by loading the entry at the edge
that ends its push cycle, which needs the buffer full and pushed and popped in
one cycle. The proof covers the arbiter with every input free, and shows by
induction that port 2's lead over the slowest stream of its command stays
below the depth of 4, so its buffer never fills. A stream is granted only on
a bank that no stream of a lower port within its depth holds, so port 2's
count never passes that of port ``q`` (0 or 1) by more than
``(src_q - src_2) mod 4``. The same property fails on port 0, which no other
port holds back. The mutant shows only in shift, where ``scan_en`` opens
every gate and which sign-off holds off.

Write buffer order
~~~~~~~~~~~~~~~~~~

``older_q`` marks which of two buffered down-bus rows of one bank came first,
so that it is written first. Two such rows never have one address. A command
writes each row of its destination once, and a command that writes ``vd``
waits until the last row of the earlier writer of ``vd`` is in the SRAM
(*Bistort-VRF interface*, Command port). The early release of up to 2 cycles
(*Bistort-VRF interface*, Release of dependent commands) is far shorter than
the 12 cycles from a permute's acceptance to its first write. Rows with
different addresses leave the same SRAM contents in either order, and the
bank is claimed and written in the same cycles.

The proof compares the port with a copy that has the mutant. Every output
except the write address and data must be equal in every cycle. One SRAM
word, chosen freely, must hold the same value in both whenever neither copy
has a row for it on its way. It assumes that no row for a word arrives while
an earlier one is on its way, that ``scan_en`` is low, and that the port
starts from reset with no later reset, and it takes the port's own checks on
its input (no row into a full buffer, one report pending) as assumptions.
The bits of the word are separate copies of one slice. Check bits 0 and 27
and data bits 0 and 127 were each proved in under 30 s. The whole 156-bit
word at once did not converge in 11 minutes. A core reset that drops
two buffered rows of one bank can leave a different row written, and which
rows of a command interrupted by a core reset reach the SRAM is not
specified.

Runs
~~~~

The bench was built as sign-off builds it, against a copy of the RTL in which
each of the five edits could be switched on by a plusarg. All twelve runs
pass with every edit off. ``+test=stagger`` fails on both writeback mutants,
in their own lane and, for the lane's, in all four lanes, and passes on the
other three, as their proofs lead one to expect. Sign-off's own draw was
then run on both levels with ``--only lock,design,bench,coverage,mutants``.

==================  ==================  ======================
mutants caught      r28 (release 1.0)   this change
==================  ==================  ======================
lane, all drawn     29 of 30            29 of 30
lane, control       18 of 20            19 of 20
lane survivors      10, 92, 95          10, 92 (both proved)
top, all drawn      29 of 30            29 of 30
top, control        19 of 20            20 of 20
top survivors       24, 95              24 (proved)
==================  ==================  ======================

``make -C formal`` passed all six proofs and failed, as it must, on all
three bad inputs, in 5 minutes.

The release 1.1 crossbar and sequencer were merged on the main branch while
this work was done. With these tasks applied to that tree, all twelve runs
pass, ``+test=stagger`` still fails on both writeback mutants, and the lane
proofs still pass (the lane's RTL did not change). The compress network's
proof did not elaborate there at first: its invariants named registers of the
1.0 mask store (``mask_bad``, ``place_total``, ``poison_bad`` and others) that
the streamed mask removed. The list of registers that must agree in both
copies was then written for the 1.1 crossbar (the two mask buffers' rows and
bad-byte flags, their element counts and bad flags, the per-group bad flags
and the tail's flag), with the window invariants unchanged. On the 1.1
crossbar the proof passed by induction in 334 s.
