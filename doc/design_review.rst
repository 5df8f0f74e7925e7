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
