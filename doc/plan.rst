Bistort-VRF plan
================

Bistort-VRF is the vector register file of one core of an eight-core server
vector processor. It holds 64 registers of 1 KB under a Hsiao (39,32) SEC-DED
code, streams three 128-bit operands a cycle to each of four execution lanes,
takes their writeback, and moves 256-bit groups between lanes through a
crossbar for slides, gathers, compresses, loads and stores. It is built in
ASAP7 for ``core_clk`` at 909 ps (1.1 GHz) at the SS corner (0.63 V, 100 C,
5% OCV), with hold also closed at FF.

The block is four copies of one hardened lane partition (``vrf_lane``) placed
as two mirrored pairs either side of a vertical spine, which holds the top's
own logic (``vrf_top``). Each lane holds a 16 KB slice of every register in
four single-port banks of one data macro and one check macro each, 32 macros
in all. What is seen at the ports and in the ring registers is specified in
*Bistort-VRF interface*, which this plan does not repeat.

Partitions and units
--------------------

====================  =========================================================
lane unit             function
====================  =========================================================
vrf_lane_arbiter      one grant per bank per cycle, stagger and staging limit
vrf_lane_bank (4)     macro wrappers, read data register, syndrome and
                      correction, write data register
vrf_sram_data         wrapper of ``fakeram_256x128`` with the test-mode bypass
vrf_sram_check        wrapper of ``fakeram7_256x32`` with the test-mode bypass
vrf_lane_xbar         bank-to-port crossbar for operand ports 0 to 2 and the up
                      bus, byte parity
vrf_lane_staging      operand staging FIFO beside each port register (3)
vrf_lane_writeback    writeback input register, parity check, encode, queue
vrf_lane_spine_port   up-bus and down-bus registers, down-bus check compare and
                      write buffer
vrf_ring_node         ring node, error counters and injection (lane and top)
vrf_ecc_encode        check-bit function
vrf_ecc_decode        syndrome and correction function
vrf_clock_gate        wrapper of ``ICGx1_ASAP7_75t_L``
vrf_sync              two-flop synchronizer, with or without clear
====================  =========================================================

====================  =========================================================
top unit              function
====================  =========================================================
vrf_issue             issue register, command queue, decode, open-command
                      table, pending reads and writes
vrf_sequencer         operand requests to the lanes, permute, load and store
                      slots, up-bus credits
vrf_spine_xbar        32-byte crossbar with byte parity, slide window, gather
                      selection, compress carry buffer and mask store
vrf_check_gen         byte parity check and check-bit generation at the
                      crossbar output
vrf_lsu_port          load and store registers at the south edge
====================  =========================================================

The lanes are ``u_lane0`` (SW, R0), ``u_lane1`` (NW, MX), ``u_lane2`` (SE,
MY) and ``u_lane3`` (NE, R180). They are instantiated without parameter
overrides, and one abstract serves all four.

Registers and banks
-------------------

Register ``r`` has 64 rows of 16 bytes, spread over the lanes and banks as
below.

=======================  ====================================================
item                     value
=======================  ====================================================
lane of row ``n``        ``n mod 4``
local row                ``i = n div 4`` (0 to 15)
bank                     ``(r + i) mod 4``
SRAM address             ``4r + (i div 4)``
group ``g`` (32 bytes)   rows ``2g`` and ``2g+1``, pair ``g mod 2``, local
                         row ``g div 2``
word ``w`` check bits    check macro bits ``7w+6`` to ``7w``
=======================  ====================================================

A stream of one register visits the four banks in turn from bank ``r mod 4``.
Three sources whose numbers differ modulo 4, with a writeback stream on the
fourth bank, therefore run without a bank conflict. Pair 0 is lanes 0 and 1,
pair 1 lanes 2 and 3.

Each bank row holds four 32-bit words in the data macro and their 28 check
bits in the check macro, whose bits 31 to 28 are written as zero and never
read. The macros have one port, no write mask and a typical timing view only.
Their timing is derated by 10%, and every figure below that rests on it is
marked as an estimate. The kit's simulation models OR a write into the old
contents. The testbench uses the project's own models of both macros, with the
same module names and ports, a true overwrite, and X on ``rd_out`` after a
cycle without ``ce_in``. The read data register therefore loads only in the
cycle after a read.

Operand read
------------

A read is accepted in cycle 0 and edge 1 ends it. Each lane receives the
command on its request port and streams its local rows 0 to 15 of each
enabled source.

====  ======================  ===============================================
edge  register loaded         work in the cycle before the edge
====  ======================  ===============================================
1     issue register          360 ps input delay, wire from the pin
2     lane request register   decode, pending checks, wire to the lane
3     SRAM address            bank mapping, arbitration, address select
4     read data register      SRAM clock to output, 218 ps (240 ps derated,
                              an estimate), wire to the bank's registers
5     operand port register   syndrome, correction, poison marking, 4:1
                              crossbar, byte parity, staging bypass
====  ======================  ===============================================

Row 0 is valid at the port in cycle 5 and row ``k`` in cycle ``5 + k``, which
is the 5-cycle bound with no spare cycle. No register can be added between
the read data register and the port, so the parity of the corrected word is
computed beside the correction, the crossbar selects are one-hot, and any
long path found in that stage is moved into the work before edges 2 and 3.

The execution lane stops a stream by lowering ``laneK_op_ready``. The lane
registers it at its edge, and the arbiter grants no new beat in the cycle
after. Beats already granted are in the address, read data and port stages,
and at most three beats follow the first cycle in which ``op_ready`` is low.
When ``op_ready`` is high again, the next beat is valid at the port in the
fourth cycle after it at the earliest.

Arbitration and stagger
-----------------------

Every bank does one access a cycle, granted by fixed priority.

========  ===================  ==============================================
priority  access               note
========  ===================  ==============================================
1         up-bus read          never displaced
2         down-bus write       waits in the down-bus buffer while its bank
                               is read
3         operand read         oldest command first
4         writeback write      moves ahead of operand reads after waiting 8
                               cycles
========  ===================  ==============================================

An operand stream whose bank is taken waits a cycle (a stagger). Streams of
one command are realigned in the staging FIFOs, and row ``k`` leaves on every
enabled port in one cycle. A stream is granted a beat only while it is at
most ``OPERAND_STAGING_DEPTH`` beats ahead of the slowest stream of its
command, so no depth from 1 to 4 can overflow a FIFO or lose a beat. The
lane does not hold a read of a row in its writeback queue, and the spine's
pending write on a reserved ``vd`` keeps every reader of it until the row is
written.

Two reads whose sources differ modulo 4 run back to back in 16 cycles each. An
operation that writes one of its own sources (``vfmacc v8, v1, v2``) sends its
writeback stream into the bank that one of its source streams is about to
read. Operand reads outrank writeback, and the writeback queue holds four
rows. The source streams therefore do not slip. A writeback that has waited 8
cycles takes its bank ahead of operand reads, which bounds the queue.

Staging depth
~~~~~~~~~~~~~

``OPERAND_STAGING_DEPTH`` is the number of entries in each staging FIFO
(planned 2, accepted 1 to 4). One entry on three ports is 3 x 144 flops
(row and byte parity), about 900 cells with its select logic, and the depth
moves the lane by that much a step. The depth is set at the
first synthesis to the value that brings the lane nearest its estimate of
24,000 cells. Any depth meets the throughput, because the grant rule keeps
the streams within the depth of one another. The first synthesis gave
16,680, 17,207, 18,325 and 18,677 cells for depths 1 to 4, all below the
estimate, so the depth is 4.

Writeback
---------

A writeback row transfers at edge ``T`` into the input register. In the next
cycle its byte parity is checked and the row is encoded, a word with a parity
error being encoded as poison, and the row enters the queue (four entries) at
``T+1``. It is written at ``T+2`` at the earliest, through the bank's write
data register. ``laneK_wb_ready`` is registered, and is high while the queue
has room for the row in the input register and one more. Rows of one lane are
written in order of acceptance. The lane reports each written row on
``wb_done`` with its register.

Up bus and down bus
-------------------

Each lane has one 128-bit bus each way to the spine, with byte parity, and
every spine-side signal is registered at the lane's edge and at the spine's
register facing it. No repeater stage is allowed between them.

====  ===========================================================
edge  up-bus read (request captured at edge ``E``)
====  ===========================================================
E     request register
E+1   SRAM address
E+2   read data register
E+3   up-bus register (correction, parity, inversion of the parity
      of uncorrectable words)
E+4   spine capture
====  ===========================================================

====  ===========================================================
edge  down-bus write (row captured at edge ``E``)
====  ===========================================================
E     down-bus capture register
E+1   write data register (check bits recomputed and compared)
E+2   SRAM write, or into the down-bus buffer if an up-bus read
      takes the bank
====  ===========================================================

The down-bus buffer holds two rows in all, and its two entries are the write
data register too, so a row is captured only while at most one of the rows
before it stays. Each buffered row is written as soon as its own bank is not
taken by an up-bus read, in any order between banks and in arrival order
within a bank. Several banks can be written in one cycle.

Below, a row is due at the edge at which it would be written without a wait
(``E + 2``), and a bank is read at the edge of its SRAM read (``E + 1`` of
the request). The up bus reads one bank of a lane at an edge at most, and the
younger of two buffered rows of one bank waits for the older one, so two rows
stay at one edge only when they lie in one bank and that bank is read. A lane
therefore loses a row only where a row falls due while an older row of its
bank is still buffered, both stay at an edge that reads their bank, and
another row falls due at the next edge.

The up bus reads one bank of a lane at two consecutive edges at most within a
slot. A gather reads each lane of its active pair at every edge, alternating
an index row and a data row (banks ``x + i``, ``d + i``, ``x + i + 1``, ...),
a slide down by an odd ``k`` reads group ``k + 1`` at ``S`` and ``S + 1``,
and a mask row read between two data rows can lie in the bank of either,
except at beats 8 to 23 of a compress's slot (below). Two
data rows that a lane reads two edges apart lie in different banks, and so do
the two mask rows of a lane. Where two permute-class commands meet, the last
two reads of the first and the first two of the second can fall on one bank,
four edges from ``S' - 2`` to ``S' + 1``.

A compress reads each lane at every other edge. A mask row of the compress
behind it that is read at edge ``S + t`` (beat ``t``) lies between the data
rows that the running compress reads in that lane at ``S + t - 1`` and
``S + t + 1``, rows ``(t - 1) div 2`` and ``(t - 1) div 2 + 1`` of ``vs1``.
At beats 8 to 23 the mask row is read only in a bank that holds neither of
these rows, and at every other beat it takes the first free cycle of its
lane. The sequencer registers the two banks a cycle ahead. The window is
derived below.

A row waits only while its bank is read or an older row of its bank is left,
so it waits at most 2 cycles within a slot and at most 4 where two commands
meet. Rows of one bank of one register lie at least four local rows apart in
a lane. In slides, gathers and loads down rows reach a lane at most every
other edge, because consecutive groups go to alternate pairs, and so do the
full packed rows of a compress, whose partial last row can follow the lane's
previous one at the next edge. Two rows of one bank and register thus fall
due more than four edges apart, except while a compress's fill rows last. A
compress sends a lane a row at every edge only then, because its fill rows go
in each of the lane's cycles without a packed row from ``S + 9`` on, so they
end by ``S + 24``. After its last fill row a lane takes only packed rows, and
it takes 16 rows in all, so the last of three rows that fall due at
consecutive edges of one lane is due by ``S + 24``.

Two rows of one bank therefore fall due within the wait of the first only in
two places: where two commands meet, since the first command's last row in a
lane falls due at ``S + 8`` at the latest and the next command's first row at
``S + 9`` at the earliest, and while a compress's fill rows reach a lane at
every edge. Where two commands meet, both rows stay at one edge only if their
bank is read from the older one's due edge on, which in a run of two edges
at most is from ``S + 8`` to ``S + 9``. A command other than a compress then
reads the bank no longer and sends that lane no row at ``S + 10``, so the
older row leaves there and the younger one is alone when the lane's next row
falls due. A compress reads one bank at two consecutive edges only where a
mask row of the compress behind it is read at ``S + t`` in the bank of a
data row beside it, and this can cause a loss in two ways.

* The data read at ``S + t - 1`` and the mask read at ``S + t`` take one
  bank. A row of that bank due at ``S + t - 1`` and another due at ``S + t``
  both stay at ``S + t``, and a row due at ``S + t + 1`` is lost. The older
  row cannot be due earlier and still wait, because its bank would then be
  taken by mask reads at ``S + t - 2`` and ``S + t``, and a lane's two mask
  rows lie in different banks. The three rows fall due at consecutive edges
  from ``S + 8`` (where two commands meet) to ``S + 24``, so this can happen
  at beats 9 to 23.
* The mask read at ``S + t`` and the data read at ``S + t + 1`` take one
  bank. A row of that bank due at ``S + t`` and another due at ``S + t + 1``
  both stay at ``S + t + 1``, and a row due at ``S + t + 2`` is lost. A row
  of that bank due earlier leaves by ``S + t - 1``, where the lane reads the
  other data row. The three rows again fall due at consecutive edges from
  ``S + 8`` to ``S + 24``, so this can happen at beats 8 to 22.

The rule is thus needed at beats 8 to 23, and it is applied there and
nowhere else. At beats 2 to 7 the only rows
due are the previous command's, which reach a lane at most every other edge
with rows of one bank more than four edges apart. A row of it held from
``S + 7`` by a mask read at ``S + 7`` and a data read at ``S + 8`` leaves at
``S + 9``, because beat 9 keeps the mask read out of the bank read at
``S + 8``, and the compress's first row of that bank then stays alone. From
beat 24 on either way needs three rows at consecutive edges of one lane
ending after ``S + 24``, and there are none, since after its last fill row a
lane takes only packed rows.

Away from the meeting of two commands a row waits at most 1 cycle in slides
and compresses whose free cycles carry no mask reads, and at most 2 in
gathers and wherever a compress's mask reads take the free cycles. One
report at most is pending. The lane's comment on its report check still
speaks of rows every other cycle, and it is left as it is so that the lane's
layout stands.

Permute slots
-------------

The crossbar passes one 256-bit group a cycle, and every permute-class
command (slide up, slide down, gather, compress, load, store) takes a slot of
32 cycles. A source group is read from one lane pair while the other pair's
buses are free, and gather index groups and compress mask rows use those free
cycles. A command accepted in cycle ``A`` on an idle block has slot start
``S = A + 3``, which is the SRAM read edge of its first source. A row
requested by the sequencer in cycle ``X`` is read at edge ``X + 2``.

A source read at edge ``R`` passes these stages.

====  ==============================================================
edge  stage
====  ==============================================================
R     SRAM read
R+1   read data register
R+2   up-bus launch (correction, parity)
R+3   spine capture
R+4   crossbar output
R+5   check-bit generation, down-bus launch
R+6   lane capture
R+7   check compare, write data register
R+8   SRAM write
====  ==============================================================

Destination group ``c`` is written at edge ``S + 9 + c`` into both lanes of
its pair, except where the table below says otherwise. The slot's source
reads are placed so that every group meets its edge.

============  ========================================  ========  ======  =====
command       source reads (edge)                       pipeline  wait    bound
============  ========================================  ========  ======  =====
slide up      group ``c`` at ``S + k + c``; for an odd  9 or 10,  0       10
              ``k`` destination group ``c + 1`` is      8 or 9
              written at ``S + 9 + c``                  (odd k)
slide down    group ``k + c`` at ``S + c``, group       8 or 9    1       10
              ``k + 1`` first for an odd ``k``
gather        index ``g`` at ``S + g``, data ``g`` at   8         2       10
              ``S + g + 1``
compress      data ``g`` at ``S + g``, mask rows ahead, 9         1       10
              rows written as they complete
store         group ``g`` at ``S + g``                  (none)
load          (none), group ``g`` written 9 cycles      (none)
              after it is taken
============  ========================================  ========  ======  =====

Here ``k = s div 32`` for a slide by ``s`` bytes, and ``c`` runs from 0 to
``31 - k``. Destination groups beyond the source range are written as zero
in their own cycle. The pipeline column is the number of cycles from the read
of the last source row a destination row needs to its write edge without
waits, and the wait column the longest down-bus wait within the command on an
idle block. Every destination row that takes a byte from a source row
therefore meets the requirement's bound of 10 cycles. Rows that take no byte
from a source row (slide groups beyond the source range, and a compress's
fill rows) are outside that bound, and the testbench reports them as a figure
of their own.

A slide up's destination group ``c`` needs source groups ``c - k`` and
``c - k - 1``. At a byte offset of 16 or more in the group its lower row needs
only the older one, read at ``S + c - 1``. Written at ``S + 9 + c`` that row
has a pipeline of 10 cycles, and with an odd ``k`` the slide's own read at that
edge lies on the same lane pair and can take its bank, which made 11 cycles in
releases 1.0 and 1.1 (run r33). A slide up by an odd ``k`` therefore forms
group ``c + 1`` from the current and older windows in the cycle that group
``c`` would use, as a slide down does, and writes it at ``S + 9 + c``. Its
group 0 holds no source byte, and it is written at ``S + 40`` in the cycle
that the last group frees. The slide's reads at the new write edges lie on the
other lane pair, and the lower row takes 9 cycles and the upper one 8. With an
even ``k`` the read at the write edge lies on the other pair, so the 10-cycle
rows keep their edge. Where two permute-class commands meet, a row of the
first can wait up to 4 cycles behind the second's first reads or mask reads.
It is then written up to 12 cycles (gather) or 13 cycles (slide, compress)
after its last source read. The requirement's bound is a figure without
contention, and the testbench measures it on an idle block.

A gather reads data group 31 at ``S + 32`` on pair 1. A slide down by an odd
``k`` would read its first group on pair 1, so it reads group ``k + 1`` on
pair 0 at ``S``, and group ``k`` on pair 1 with group ``k + 1`` again on pair
0 at ``S + 1``. Destination group 0 needs groups ``k`` and ``k + 1`` and is
formed when group ``k`` arrives, with the two crossbar windows swapped (its
lower part from the current window, its upper part from the older one).
The second read of group ``k + 1`` goes into the older window, so
destination group 1 is formed from it and group ``k + 2`` as usual, and its
rows keep a pipeline of 9 cycles. Read only once at ``S``, group ``k + 1``
would reach destination group 1's write edge 10 cycles later, and a bank
wait would break the 10-cycle bound (slot review finding 1). Every
destination group keeps its write edge, so the slide down starts 32 cycles
after a gather as after any other command.

A store holds its next read while ``store_ready`` is low, and a load writes
group ``g`` 9 cycles after it is taken from the port. Either can stretch its
slot. The next slot then starts after the store's last read or the load's
last transfer.

Compress
~~~~~~~~

A compress reads its mask rows in free up-bus slots of their own lanes before
its first data group, during the previous permute-class command where it
leaves any, a row a lane a cycle, lower local rows first. At beats 8 to 23
of a compress's slot, a mask row also keeps out of the banks that the
compress reads beside that cycle (Up bus and down bus). Mask row ``r`` is
row ``r`` of ``vs2`` and lies in lane ``r mod 4``. One mask row covers four
data groups at byte width, eight at 16-bit, sixteen at 32-bit and all 32 at
64-bit, so rows 0 to 7, 0 to 3, 0 and 1, or 0 alone are read.

The spine keeps two mask buffers of eight rows. A compress takes the buffer
that no other open compress holds when it starts its mask fetch, and clears
that buffer's element count and bad flags. A core reset frees both buffers.
The rows themselves need no reset, because a compress reads only rows that
it has fetched (slot review finding 3). A row read at ``F`` is in the spine's
capture register at ``F + 3`` and in its buffer at ``F + 4``. As each row
arrives the spine adds its selected elements to the buffer's element count
and notes which of its bytes have a bad parity. The data groups read their
mask words three stages ahead of the crossbar (word select, shift of each
byte, pack), and the fourth stage rotates the packed bytes behind the carried
ones. Word select takes a row from the capture register in the cycle that the
row is written into its buffer, so mask row 0 is read at ``S - 3`` at the
latest. The packed length and whether any mask byte is bad are first used at
the crossbar stage of data group 0, at ``S + 4``, where the first fill rows
and the poison of fill bytes are decided. The element count is complete 5
cycles after the last row is read, so the last row is read at ``S - 1`` at the
latest. Every other row is needed by a later group and arrives in time. The
slot starts at the later of the usual start, ``F0 + 3`` and ``FL + 1`` for
mask rows read at ``F0`` (row 0) and ``FL`` (the last).

Poison follows the mask as it streams. A data byte is poisoned when a mask
byte at or before its element is bad, so each data group ORs the bad bits of
the mask bytes in its own element range, up to the byte's element, with a
flag of any bad mask byte in earlier groups. The zero bytes after the last
packed element, in its own row and in the fill rows, are poisoned when any
mask byte is bad, from the flag taken at the crossbar stage of data group 0.

==============  ======================  ======================  ===================
previous        mask row 0 read (edge)  last mask row read      slot start
==============  ======================  ======================  ===================
none (idle)     ``A + 4``               ``A + 5`` (8-bit),      ``A + 7``
                                        ``A + 4``
slide, store,   in its free cycles      in its free cycles      ``S' + 32``
compress
load            during the load         during the load         3 after its last
                                                                transfer
gather          ``S' + 32``             ``S' + 34`` (8-bit),    ``S' + 35``
                                        ``S' + 33`` (16-bit),
                                        ``S' + 32``
==============  ======================  ======================  ===================

Behind a slide, store or compress the mask is read once the command before
that one, if any, has written its last row. A compress accepted right behind
another on an idle block reads it before that slot starts, and the third
compress of a chain from about ``S' + 12``.

Behind a gather that started at ``S'`` the compress takes 35 cycles at every
width, 3 more than the 32 of the requirement. This is the third design of
that start (release 1.0: 39 cycles with one fetch buffer, release 1.1: 36 with
the mask streamed into two buffers). The limit lies in lane 0 and the depth of
the selection logic, cycle by cycle:

* The gather reads an index or a data group on lane pair 0 at every edge from
  ``S'`` to ``S' + 31`` and on pair 1 from ``S' + 1`` to ``S' + 32``. Mask row
  0, which every width needs for data group 0, lies in lane 0, so it is read
  at ``S' + 32`` at the earliest.
* The row is in the spine's capture register at ``S' + 35``, and word select
  takes it from there for data group 0 in that cycle, so ``S = S' + 35``. The
  byte-width element count, with its last rows read at ``S' + 34``, is
  complete at ``S' + 39 = S + 4``, the crossbar stage of data group 0, which
  is where it is first used.
* Data group 0 passes the shift at ``S + 1``, the pack at ``S + 2`` and the
  rotation at ``S + 3``, and the crossbar at ``S + 4``. Each of the three
  selection stages takes most of a cycle at the slow corner (run r35, below),
  so no two fit in one cycle.
* The 31 further data groups pass one a cycle, and the last destination group
  is written at ``S + 40 = S' + 75``, where the requirement's 32 cycles give
  ``S' + 72``.

The floor of this architecture is ``S' + 35``. Lane 0 is busy to ``S' + 31``,
and a row takes 3 cycles from its SRAM read to the spine, so no selection
logic can see mask row 0 before ``S' + 35``. A start at ``S' + 34`` would
need word select and shift in one cycle from the capture register, and the
byte-width element count one cycle after its last row is captured, in the
crossbar stage of group 0, beside the fill decisions. Reaching 32 would need
mask row 0 read by ``S' + 28``, while the gather holds every lane's up bus.

======================  ==========================  ==============  ==============
stage (data group)      registers                   slack at SS     release 1.1
======================  ==========================  ==============  ==============
word select, bypass     ``mask1_q``, ``zeros1_q``   51 ps           217 ps
shift                   ``shift3_q``                82 ps           99 ps
pack                    ``packed4_*``               113 ps          117 ps
rotation, controls      ``sel_q``, ``poison_q``     57 ps           179 ps
row decision per lane   ``out_row``, ``out_valid``  126 ps          (new)
fill row count          ``fill_count_q``            93 ps           (new)
======================  ==========================  ==============  ==============

The slacks are sign-off's at SS on the routed top of run r35, and those of
release 1.1 from run r28. Word select now takes 831 ps of the 882 ps left after
the uncertainty, with the capture register's bypass, the shift 800 ps and the
pack 769 ps.

The crossbar appends the selected elements of each data group to a carry
buffer of less than 32 bytes, and writes each destination row as soon as its
16 bytes are packed, at ``S + 9 + g`` for the data group ``g`` that gives its
last byte. Up to three rows leave in one cycle (the rest of the open group and
the lower row of the next, or the partial row), and each goes to its own
lane. The data group that holds the last selected element writes the last,
partial row, whose bytes past that element are zero. The rows past the packed
elements (the fill rows) are zero, and each lane writes its own in increasing
order in the cycles that it takes no packed row, from data group 0 on. Full
packed rows of one lane are at least two data groups apart, and a lane's 16
rows fit in the 32 cycles of the slot. With few elements the last row is
written before ``S + 40`` (at ``S + 24`` with none), and the spine then
holds the release of the destination to the slot's end (Release of dependent
commands). A packed row is therefore written 9 cycles after the read of the data group
that gives its last byte, the mask rows having been read earlier, and a bank
wait gives 10. In release 1.1 a packed group left only when both of its rows
were complete, so a lower row could wait for the data groups of the upper one
(11 cycles with the alternate-element mask, 25 with one element in four mask
bytes, 40 for 16 elements and the last, run r33).

Load and store
~~~~~~~~~~~~~~

A load group is taken into the load register at the south end of the spine,
has its byte parity checked, passes the crossbar and the check-bit generation
like a permute group, and is written 9 cycles after the transfer into both
lanes of its pair. ``load_ready`` is high only while the load holds the slot
and its load register has room. A byte with a bad parity poisons its word.

A store reads group ``g`` at ``S + g`` while ``store_ready`` allows. Its
groups pass the crossbar unchanged into the store register, which drives
``store_valid`` until the transfer. The sequencer registers ``store_ready``
and stops reading one cycle after it falls. The groups already read wait in a
skid buffer in ``vrf_lsu_port`` that covers the read-to-port depth, so any
pattern of ``store_ready`` gives the same data.

Release of dependent commands
-----------------------------

The lanes report every written row on ``wr_done`` (permute and load rows) or
``wb_done`` (writeback rows) from the edge at which it is written. The spine
counts them per open command. A command waiting on that destination leaves
the queue in the cycle after the 64th write edge, and a read that leaves the
queue in cycle ``Q`` gives its first operand in cycle ``Q + 4``. A permute
whose slot starts at ``S`` writes its last row at ``W = S + 40`` (``A + 43``
for a slide or gather accepted in cycle ``A`` on an idle block, ``A + 47`` for
a compress), and a dependent read accepted meanwhile gives its first operand
in cycle ``W + 5``. A compress whose last row is written earlier is released
as if it were written at ``S + 40``. The spine sends the issue unit a pulse
five cycles after the crossbar stage of data group 31, in the cycle in which
that group's reports reach it, and a compress's destination waits for its
pulse besides its 64 reports. The testbench takes the dependent-read latency
as that cycle, less 5, less the edge of the last source read that group 31
needs. Its permute latency is taken per destination row from the data macros'
accesses (Permute slots).

Ordering and hazards
--------------------

Commands are accepted in order into a queue of two commands besides the one
being decoded, and leave it in order. Every command carries its destination.
An operand read can start ahead of earlier permute-class commands, running or
waiting for the slot, when no register is shared. The issue unit keeps a table
of open commands.

==================  =======  ================================================
open entry          entries  open from acceptance until
==================  =======  ================================================
operand read        2        its last SRAM read in every lane (``opreq_done``
                             from all four)
read with ``wb``    4        its 64th writeback row is in the SRAM
permute-class       4        its 64th destination row is in the SRAM, or for
                             a store its last up-bus read
==================  =======  ================================================

The four permute-class entries are the command in the slot and three that
wait for it, of which the oldest may read its mask rows ahead. Each entry
keeps its own source registers with a pending bit each, and two commands
reading one register are tracked apart.

=============  ==============================================================
state          meaning
=============  ==============================================================
pending read   an open entry has ``r`` as a source and has not made its last
               SRAM read of it in every lane
pending write  an open entry writes ``r`` (slide, gather, compress or load
               destination, or ``vd`` of a read with ``wb``) and its 64th row
               is not yet in the SRAM
=============  ==============================================================

The command at the head of the queue waits while any of these holds.

* A source has a pending write.
* It writes ``vd`` and ``vd`` has a pending read or a pending write.
* It is a read and a lane has no free request entry, or four reads with
  ``wb`` are open.
* It is permute-class and three permute-class commands already wait for the
  slot.

A pending read of a permute or store source clears at the edge of its last
up-bus read, which for a store follows ``store_ready``. A pending write
clears when the counted rows reach 64, and the waiting command leaves in the
next cycle. A read with ``wb`` has a pending read on its sources and a
pending write on ``vd`` at once, so a later load of ``vd`` waits until every
writeback row is in the SRAM, and a later store of ``vd`` reads the new
value. Writebacks of a register that no open read with ``wb`` reserves are
written, but their order against other commands is not defined. A slide,
gather or compress whose ``vd`` is one of its sources, and a command with an
illegal op, is accepted, not executed, and counted.

Errors and poison
-----------------

The code is the Hsiao (39,32) code whose column list is given in *Bistort-VRF
interface*, section Error code. Every data column has weight 3 and every check
column weight 1, so a single error gives a syndrome of odd weight 1 or 3 and a
double error one of even weight. Poison is the correct check bits with all
seven inverted (syndrome 7F, weight 7). A poisoned word with any one more bit
flipped has a syndrome of weight 6 or 4 and still decodes as uncorrectable.

Errors are carried end to end as byte parity on every bus and as poison in
the SRAM.

=====================  ======================================================
place                  action
=====================  ======================================================
writeback input        parity checked per byte, a bad word is written
                       poisoned and counted
lane read              syndrome, a single error corrected and counted, an
                       uncorrectable word delivered as read with the parity
                       of its four bytes inverted and counted
spine capture          parity carried with every byte through the crossbar
check-bit generation   a word with a bad byte parity is generated as poison
                       and counted in the top
gather index           a byte with a bad parity poisons the destination
                       element it selects
compress mask          a bad mask byte poisons every destination byte from
                       the packed position of the first element it governs
                       to byte 1023
down-bus write         check bits recomputed and compared, a mismatch
                       written with the spine's bits and counted, unless they
                       are the exact poison of the recomputed bits
load port              a word with a bad byte parity is written poisoned and
                       counted in the top
store port             uncorrectable words leave with inverted parity
=====================  ======================================================

Writing a mismatched row with the spine's check bits keeps a single upset on
the down bus correctable at the next read. Every counter saturates. The last
corrected and last uncorrectable word are recorded with register, local row,
word and syndrome. Injection inverts chosen bits of one word of a writeback
row after it is encoded.

Reset
-----

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously, and each domain
is reset alone. The PDK's scan flops have no reset pin, so all state resets
synchronously. Each domain has two synchronizers (``vrf_sync``).

===========  ================================  ================================
copy         synchronizer                      use
===========  ================================  ================================
port gate    two stages, d = 1, asynchronous   ANDed into every ready and valid
             clear from the raw reset          output of the domain
internal     two stages, d = raw reset, no     synchronous reset of all state,
             clear                             timed as an ordinary path
===========  ================================  ================================

The port gate falls within the set_max_delay bound of the raw reset, so no
port completes a transfer at or after the edge at which its reset is
asserted. The internal reset is synchronized on assertion as well as release.
An asynchronous assertion could otherwise load some flops of a bank's write
data register and miss others, writing one register's row at another's
address. The top registers its internal reset once more for its own state and
sends the unregistered copy to each lane (``core_srst_n``, ``ring_srst_n``),
which registers it once, so the top and the lanes leave reset on one edge.
Each lane has its own port-gate synchronizer for its execution-side ports,
fed by the raw reset. A port opens when both its gate and the internal reset
are released.

A core reset alone clears every queue, pipeline, open command and counter of
the core domain. The SRAMs keep their contents, and because the internal
reset is synchronous a write is either completed whole or not started. A ring
reset alone clears the ring-clock state of every node and both sides of the
refresh handshake, and the data path runs on. A command can be offered in the
first cycle in which ``issue_ready`` is high after a reset.

Ring
----

The ring carries bytes with a frame bit on ``ring_clk`` (250 MHz) through the
top's node (hop 0) and lanes 0, 1, 3 and 2, and returns to the top's
``ring_out``. The packet format and the registers are in *Bistort-VRF
interface*, section Ring. Each node delays the ring by one cycle, decrements
the hop field of every header it forwards, and acts on a header that arrives
with hop 0. Packets are addressed by hop count, and the lanes need no strap.

Each node keeps a ring-clock copy of its core-domain registers. A
request/acknowledge handshake runs without pause between the two domains,
through a synchronizer each way. Counts accumulate on the core side and are
moved into the ring copy at each refresh, and control values (the injection
registers) move the other way. A read of a counter returns the ring copy and
clears it in the same ring cycle. A refresh that lands in that cycle leaves
only its new count in the copy, so no event is lost. Each node also brings
the core internal reset into ``ring_clk``. While the core domain is in reset,
and until the first refresh after it, the node starts no handshake, sets not
ready in the packet, returns zero and ignores writes to core-domain
registers.

Commands
--------

The command word and the meaning of each command are in *Bistort-VRF
interface*, section Commands. Reads carry up to three sources, an enable per
port, a tag and the ``wb`` bit. Permute-class commands carry the data source,
the index or mask source, the element width and the slide amount.

Scan and test mode
------------------

Every flop but the synchronizers' is a scan flop. Chains hold at most 350
flops (320 planned), lie in one clock domain, and never end on a
synchronizer's first stage. Shift runs at 100 MHz on both clocks with
``scan_en`` and ``test_mode`` high.

=======  =======================  ==================  ====================
level    chains                   ports               ``scan_in`` bits
=======  =======================  ==================  ====================
lane     18 ``core_clk``, 2       spine edge          ``20K + 19 : 20K``
         ``ring_clk``
top      31 ``core_clk``, 1       south end of spine  ``111:80``
         ``ring_clk``
=======  =======================  ==================  ====================

With ``test_mode`` high each macro is disabled and its read data register
takes an XOR fold of the macro's inputs (write data, with the address, ``we``
and ``ce`` folded into the low bits). The address and write logic in front of
the macro and the ECC logic behind it are then tested by scan. This follows
the scan-mode bypass of the SRAM wrappers in the paper on the test flow of the
RadSafe-based GR712RC and JPIC SoCs (section Testability features, SRAM
accessibility logic).

Floorplan
---------

Lane
~~~~

In R0 (``u_lane0``, SW) the execution edge is west, the spine edge east and
the outer edge south. The macros stand in one row along the outer edge. Each
bank is a check macro (MY), a channel of about 11 um and a data macro (R0),
with both pin edges facing the channel, which holds that bank's read data,
correction and write data registers. Neighbouring banks meet back to back.
The staging FIFOs and operand port registers lie along the execution edge,
the spine port, arbiter and ring node along the spine edge, and the crossbar
between them in the band above the macros.

The lane's height moves in steps of 8.64 um (32 rows) and its width in steps
of 1.728 um (32 sites). Moving both lets utilization be set within about a
point, where height steps alone would jump from 55.4% to 51.7%. Every lane
signal pin is on M4, on the execution or spine edge.

Top
~~~

The block is two lane pairs either side of a 48 um spine, with a 10.008 um
channel between north and south lanes. Within each pair the north lane
mirrors the south one about the channel, so their spine-edge pin order
reverses, and the spine's registers for each lane face that lane's pins. The
crossbar lies in the middle of the spine, and the issue, load, store, ring
and scan ports with their registers at its south end, on M5 and M7. The clock
pin is at the northeast corner.

M4 tracks lie at 0.012 um modulo 0.048 um in the lane and in the top. A pin
of a mirrored north lane lands at ``y + H - 0.012 um``, where ``y`` is the
lane's origin and ``H`` its height, so the north lanes are placed with
``y + H = 0.024 um`` modulo 0.048 um. The south lane's origin and every lane
height (a multiple of 8.64 um) are multiples of 0.048 um, and the 10.008 um
channel (208.5 pitches) meets the rule for any lane height. Lane pins then
land on the top's tracks in all four orientations.

=======================  ==========================================
layer                    use
=======================  ==========================================
M1 to M6                 lane signals, M1 and M2 rails, M5 and M6
                         straps
M7                       top signals, top straps over the lanes
M8, M9                   power only
=======================  ==========================================

Sizes
~~~~~

The lane width follows from the macro row. A data macro is 16.72 x 84 um and
a check macro 8.36 x 42 um, so a bank is 16.72 + 11 + 8.36 = 36.08 um wide,
and four banks 144.3 um. With the core margin of 2.16 um on both sides and
the execution strip, the lane is 150.3 um wide (87 width steps).

The lane height follows from utilization. The macros cover 4 x (1,404.5 +
351.1) = 7,022 um2. The cells are estimated at 2,700 um2, 2,835 um2 as placed.
At 54% the core needs 18,250 um2, which over a core width of 146.0 um gives a
height of 125.0 um, and with the margins 129.6 um (15 height steps), at 53.9%.
The core area inside the margins is then 146.0 x 125.3 um. The 84 um data
macros leave a band of about 41 um above them for the staging, crossbar and
spine port. These figures are estimates until the first synthesis gives the
cell area. The lane then keeps its macro row and width, and only its height
changes.

The outline follows from the 1.3 ratio. The block is 2 x 129.6 + 10.0 =
269.2 um tall, so 1.3 x 269.2 = 350 um wide, which leaves 350 - 2 x 150.3 =
49.3 um for the spine. The spine is 48 um, and the block about 349 x 269 um
(1.30:1), an estimate until the lane height is set.

At staging depth 4 the lane has 19,897 cells and 10,047 um2 of cell area after
synthesis. The same rules then give a lane of 153.792 x 138.240 um (54.2%)
and a block of 378.432 x 291.060 um (1.30:1). With the 2.16 um core margin
on both outer edges, the spine between the lanes' outlines is 66.528 um.

===============================  =========  ================================
pin count                        pins       room
===============================  =========  ================================
lane spine edge                  433        2,700 M4 tracks on 129.6 um
lane execution edge              600        2,700 M4 tracks on 129.6 um
top south end of spine           829        1,000 M5 and 750 M7 tracks on
                                            48 um
===============================  =========  ================================

The south pins use every second track on both layers (875 places).

Top's own cells
^^^^^^^^^^^^^^^

The top's own logic (``vrf_top`` without the four lanes) is planned at 40,050
cells for release 1.2, the sum of the units below. Run r39 synthesized 39,723.
The requirement's estimate of 18,000 cells stands as the customer wrote it.
The specification's limit is 36,000 cells, and synthesis may hold up to 1.5
times that (54,000).

Each unit is derived from the structure that sets its size, with costs taken
from the mapping of run r39's synthesis:

* A register bit is one flop. The kit's flops drive only ``QN``, so a bit that
  is copied into another register or leaves through a port also costs an
  inverter (7,378 inverters in all, 10,701 flops).
* A select of one bit among N inputs costs about N cells of AND-OR gates on
  decoded selects, and a 2:1 select one cell.
* A full adder is one cell with an inverter on its output, and also serves as
  a 3-input XOR in the parity and check-bit trees.

=========================  ==================================================  =======
unit                       structure that sets the size                        derived
=========================  ==================================================  =======
spine crossbar             byte select, mask buffers, compress networks,       25,560
(``vrf_spine_xbar``)       window registers, row decision, by part below
sequencer                  290 flops (three waiting commands of 37 bits, the   1,440
(``vrf_sequencer``)        current command, beat register, two retire
                           stages of 28), slot counters and four up-bus
                           request selects of 10 bits (about 620), the
                           beat's reads worked out apart for the current
                           command, the oldest waiting one and the queue
                           head and chosen last (two more copies of the
                           read arithmetic at about 60 cells, since beat
                           and store count are zero in them, and a 3:1
                           choice of 41 bits, about 240 in all), 290
                           inverters
issue and hazard tables    575 flops (queue 3 x 48, 64 pending-write bits,     3,050
(``vrf_issue``)            open-read table 4 x 26, writeback table 4 x 27,
                           destination table 8 x 12 with its compress flag,
                           a two-bit count of compress slot ends), 29
                           six-bit hazard compares (230), four 64:1
                           pending-write reads (256), set and clear decode
                           64 x 6 (384), writeback compares and row
                           counters (290), table completion with the wait
                           for a compress's slot end (320), decode, dispatch
                           and queue shift (300), about 700 inverters
check-bit generation       per lane pair 370 flops (down-bus registers of      2,620
(``vrf_check_gen``, 2)     two lanes), 32 byte-parity trees of 8 inputs and
                           56 check-bit trees of about 13 inputs (600),
                           poisoned-word count over the words of valid
                           lanes (70), about 270 inverters, 1,310 each
load and store port        3,226 flops (load staging 4 x 300, store ring       6,400
(``vrf_lsu_port``)         6 x 288, store head 288), the head's 7:1 select
                           of 288 bits at 5 cells (1,440), about 1,750
                           inverters on the staging copies and the store
                           outputs
ring node                  193 flops (two 16-bit error counters with hold,     850
(``vrf_ring_node``)        copy and arrival registers, 32-bit read register,
                           six two-flop synchronizers), counter adds,
                           packet decode and read select (450), about 200
                           inverters
block port logic           42 flops (five synchronizers, four reset copies,    130
(``vrf_top``)              ring input and output registers, error-count
                           registers), port gates, the poisoned-count add
                           and 32 buffers on the unused scan outputs (90)
total                                                                          40,050
=========================  ==================================================  =======

=========================  ==================================================  =======
crossbar part              structure that sets the size                        derived
=========================  ==================================================  =======
byte select and output     32 output bytes of 9 bits, each bit a 32:1 select   11,160
registers                  from the three-group window (9,216), merge, fill
                           and the second output at 3 cells on 320 bits
                           (960), output registers 2 x 336 with a valid bit
                           and a row for each lane, and compress carry
                           register 310 (982 flops)
mask buffers               2 x 8 rows of 128 bits with 16 bad-byte flags       2,340
                           (2,304 flops), 16 clock gates and their enables
                           (32)
compress pipeline          616 flops, mask word select 32 bits at 32:1         5,660
                           (1,024), a row written in the same cycle taken
                           from the capture registers, 36 bits at 16:1 and
                           2:1 (630), pack network of 5 stages x 32 bytes x
                           12 bits at 2:1 (1,760), mask row counts and byte
                           shifts in about 750 full adders (1,500), byte
                           mask expansion 32 x 4:1 (128)
select controls            367 flops, gather index decode 32 bytes x 4         3,100
                           element widths x 6 bits (768), compress rotate
                           network of 5 stages x 32 bytes x 7 bits (1,120),
                           slide selects as 32 five-bit adds (160), choice
                           by command at 2 cells on 320 control bits (640),
                           four fill row counters of 5 bits (40)
window registers           1,304 flops (up-bus capture 576, two window         3,020
                           groups 2 x 288, beat pipeline), load or pair
                           select at 1.5 cells on 288 bits (432), the store
                           port's pair select (288), about 1,000 inverters
row decision               45 flops (placement state a stage later 28,         280
                           packed length 11, any-bad flag, slot end delay
                           5), packed length from the buffer's count at 4:1
                           and 2:1 on 11 bits (70), count after the group
                           and its compare with the length (50), packed row
                           count and four fill row places (55), each lane's
                           valid and row at 3:1 (60)
=========================  ==================================================  =======

The top is synthesized flat, so ``make unit-cells`` measures the units in two
ways. In the flat netlist the registers keep their instance names and are
counted exactly. Every other cell is given to the unit whose registers, lane
pins or ports it loads. A cell that loads several units goes to the one among
them that also feeds it, or else counts as between units. Each unit is also
synthesized on its own with the flow's synthesis script and settings, its
ports taken at the clock edge (``constraints/vrf_units.sdc``), and the top's
own registers and gates are synthesized with the units and lanes as boxes.
The figures below are release 1.2's. The flat column counts the netlist of
run r39, and ``make unit-cells`` synthesized each unit alone from the same RTL,
with r39's netlist and lane view as its inputs. Release 1.1's netlist (run
r31) gave 38,629 cells flat and 38,101 alone, and release 1.0's (run r28)
40,603 and 38,233. The sequencer, the issue unit, the check-bit generators and
the crossbar's output registers, compress pipeline, select controls and row
decision were derived again for release 1.2.

=========================  =======  ==========  =====================
unit                       derived  flat (r39)  synthesized alone
=========================  =======  ==========  =====================
spine crossbar             25,560   24,716      25,514
sequencer                  1,440    1,455       1,428
issue and hazard tables    3,050    3,214       3,139
check-bit generation (2)   2,620    3,016       2,482
load and store port        6,400    6,213       6,223
ring node                  850      839         744
block port logic           130      129         150
between units                       141
total                      40,050   39,723      39,680
=========================  =======  ==========  =====================

=========================  =======  ==========  =====================
crossbar part              derived  flat (r39)  synthesized alone
=========================  =======  ==========  =====================
byte select and output     11,160   10,351      11,176
mask buffers               2,340    2,336       2,369
compress pipeline          5,660    5,295       5,323
select controls            3,100    3,215       3,131
window registers           3,020    2,921       2,940
row decision               280      132         118
between parts                       466         457
=========================  =======  ==========  =====================

The flat counts add up to the netlist's 39,723 cells, and the flops of the
two methods agree within one (10,701 flat, 10,702 alone, one more in the
sequencer on its own). The units synthesized alone add up to 39,680 cells,
0.1% fewer than the flat netlist. The plan lies 0.8% above the flat count and
0.9% above the units synthesized alone. Against release 1.1 (run r31) the flat
netlist has 1,094 more cells, 861 of them in the crossbar, 178 in the
sequencer and 94 in the issue unit. The ring node, whose RTL did not change,
has 54 fewer.

Two units differ from their derivation by more than 5% in the flat count. The
check-bit generators take 396 cells (15%) more flat than derived and 534 more
than alone. The flat rule gives them 540 inverters on the crossbar's output
registers, because these load the generators' registers (1,291 inverters flat,
796 alone). The flat netlist also maps part of the parity trees as AND-OR
gates instead of XOR cells (301 AND-OR and 208 XOR cells flat, 8 and 420
alone). The issue unit takes 164 cells (5.4%) more flat than derived and 75
more than alone.

The sequencer's derivation lies 15 cells below its flat count, but only
because two errors offset. Synthesized alone, the sequencer of release 1.1 has
1,302 cells against the 1,200 derived for it. The early slide up and compress
start of release 1.2 add 10 (1,312 at commit 397ccec), and the restructure
that chooses the slot's source after the group arithmetic adds 116 (1,428),
where its derivation gives about 240. Flat, the sequencer grew by 178 cells
from run r31 to run r39.

The crossbar takes 844 cells (3.3%) fewer flat than derived and lies within 46
of its derivation alone. Most of the flat difference is in the byte select
(809 fewer), whose selects map to 8,716 gates against 10,176 derived. Alone,
the byte select also carries the inverters on its output registers, which
leave through the unit's ports (1,641 inverters alone, 652 flat). The compress
pipeline takes 365 cells fewer flat than derived, with 541 full adders against
about 750, and 196 full adders of the crossbar count between parts. From
release 1.1 it grew by 406 cells flat and 323 alone, where the derivation adds
623 for the capture register bypass less the seven flops of release 1.1's tail
count and its flag. The count's part rules name none of the row decision's
registers, so ``make unit-cells`` lists its 41 flops (45 in the RTL), with the
logic that loads only them, as other (132 cells flat). Most of the row
decision's logic loads the output registers or the fill row counters, and
counts with the byte select or between parts. The flat rule also counts the
store port's pair select (288 cells), derived with the window registers, with
the load and store port, whose registers it loads.

Clock
-----

``core_clk`` enters at the northeast corner. Its trunk runs south on M7 over
the NE lane to the channel, then west along the channel to the centre of the
block, where the four lanes' clock pins sit at the inner ends of their spine
edges. The top balances the four lane pins within 10 ps and hangs its own
registers on the same trunk, delayed to match the lanes' mean register
insertion. The tree builder balances a hardened block by its latest register,
the maximum clock tree path of its view, which would put the top's registers
about 10 ps after the lanes' mean. The top's tree is therefore built on copies
of the lane's views that give the point midway between the mean and the latest
register insertion there (the mean itself put them 14 ps early). The SRAM
clock pins get no tree of their own. They hang on the register tree and are
balanced with the registers that launch and capture the macros' data.
``ring_clk`` enters at the south end of the spine and runs up the spine to
each lane's ring pins.

Insertion and skew are measured as the sign-off timer sees them, at SS with
the driving cell on the clock port and the 5% derates. The limits are 595 ps
of insertion to every flop and SRAM clock pin, and 100 ps of skew across both
levels, on both clocks.

===========================  =============
insertion                    ps
===========================  =============
clock port driver            30
top, port to lane pin        220 nominal
lane, pin to sink            290 nominal
sum                          540
with the 5% late derate      567
limit                        595
===========================  =============

=====================================  ====
skew                                   ps
=====================================  ====
between lane pins                      10
within a lane                          40
derate on unshared branches            30
top's own registers                    20
total                                  100
=====================================  ====

The top's 220 ps covers the port buffers and about 310 um of M7 trunk with
repeaters (135 um south to the channel and 175 um west to the centre). The
lane's 290 ps covers a tree to about 4,500 flops and eight macro clock pins
over a 150 x 130 um lane. Three lanes and most macros lie south and west of
the clock pin. The trunk is therefore built and timed before the top's own
registers are hung on it.

Power
-----

Each lane has M1 and M2 rails and M5 and M6 straps, with M5 crossing the
macros' M4 pins, and exposes its grid as M6 pins. The top adds M7 straps at a
pitch of 10.8 um over the lanes, and M8 and M9 straps fed at M9 source points
that stand for the bumps.

Static IR drop is limited to 3% and shared between the levels, 1.0% in the
lane and 2.0% at the top, because their drops add. The macros are taken at
4.0 mW for each data macro and 1.5 mW for each check macro, 22 mW a lane.
The lane's own IR run is fed only where the top's M7 straps land on its M6
pins, so the spread along M6 between straps is counted in the lane. At a
40 um strap pitch that spread alone is estimated at 0.8% of the supply. It
falls with the square of the pitch, to about 0.2% at 20 um, which leaves most
of the lane's 1.0% for the rails and the M5 straps.

At 0.63 V the macros alone draw 35 mA in each lane and 140 mA in the block.
The top carries the current of all four lanes and the spine through M7, M8
and M9 from the bumps, and a lane only its own, which is why the top takes
the larger share of the drop. Logic power is taken from the testbench's
sustained workload once the netlist exists.

Top grid
~~~~~~~~

On the sustained workload the block draws 230 mW at TT (0.7 V), 53.5 mW in
each lane, so each rail carries 329 mA. Over a lane that is 76 mA on
21,260 um2, or 3.6 uA/um2, against 3.0 uA/um2 on average, and the lanes set
the grid. The bumps stand in two interleaved patterns, one for each rail, with
columns every 43.2 um across the M9 straps and bumps 50 um apart along them.
Each bump then feeds a cell of 2,160 um2, 7.8 mA over a lane, and the source
points spread it over its 16 um pad.

A set of straps of one rail, of width ``w`` at pitch ``p``, acts as a sheet of
``0.40 ohm x p / w`` in its own direction (0.40 ohm a square on M7 to M9 in
sign-off's grid model). M8 runs across and M7 and M9 along, and the mesh acts
as one sheet of the geometric mean of the two directions. Taking a bump's cell
as a disc of radius ``a = 26.2 um`` fed over a radius ``r0`` of about 4 um (a
quarter of the pad), the spreading drop is ``J R / 2 x (a^2 ln(a / r0) - a^2 /
2)``, with ``J`` the current density and ``R`` the sheet. M7 carries a lane's
current into its M6 pins between two M8 straps, a segment fed from both ends.

=====================  =========================  =========================
item                   first grid (r22)           present grid
=====================  =========================  =========================
M7 straps              0.544 um at 10.8 um        0.544 um at 10.8 um
M8, M9 straps          1.6 um at 21.6 um          2.0 um at 10.8 um
sheet, M8 and M9       5.4 ohm/sq each            2.2 ohm/sq each
sheet of the mesh      4.2 ohm/sq                 1.9 ohm/sq
spreading drop         7.1 mV (1.02%)             3.3 mV (0.47%)
M7 segment drop        1.7 mV (0.24%)             0.4 mV (0.06%)
measured, VDD and VSS  2.12%, 2.21% (r22)         1.28%, 1.43% (r23)
=====================  =========================  =========================

M8 and M9 carry power only, so their straps take the layer's largest width,
2.0 um, and half the first pitch. M7 keeps its straps, because its tracks
carry the top's signals and its share falls with the M8 pitch. The remainder
of the measured drop, 0.8 to 0.9% in both grids, lies in the via stacks and at
the lanes' M6 pins. The
vias between M8 and M9 keep a cut pitch of 0.114 um, and between M6 and M7
of 0.078 um, as the rule deck requires.

Targets and estimates
---------------------

=========================  ===========  ====================================
item                       figure       basis
=========================  ===========  ====================================
operand read               5 cycles     edge table, no spare
permute                    8 + 2 or     pipeline plus waits within a command
                           9 + 1 = 10
full-register read         16 cycles    one beat per port per cycle
full-register permute      32 cycles    one group per cycle
lane cells                 24,000       estimate, limit 48,000
top own cells              40,050       plan by unit (Sizes), limit 36,000
                                        with 1.5 times for synthesis,
                                        requirement's estimate 18,000
all cells as placed        136,050      plan, 4 x 24,000 + 40,050,
                                        requirement's estimate 114,000
lane outline               153.8 x      from the macro row, 54%
                           138.2 um     utilization and the synthesized
                                        cell area at depth 4
block outline              378.4 x      1.3:1
                           291.1 um
clock insertion            567 ps       budget, limit 595
clock skew                 100 ps       budget, limit 100
IR drop                    1.0% + 2.0%  budget, limit 3%
SRAM clock to output       240 ps       typical view derated 10%, estimate
stages before edges 4, 5   one cycle    estimate, rests on the SRAM timing
=========================  ===========  ====================================

The testbench reports ``operand_register_cycles``,
``permute_register_cycles``, ``operand_latency_cycles`` and
``permute_latency_cycles``. The project's own scripts measure utilization,
insertion and skew, the Vt mix (SLVT at most 35% of cells), scan chain
lengths, channel widths and flat timing across both levels.
