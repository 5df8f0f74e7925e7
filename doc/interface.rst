Bistort-VRF interface
=====================

Bistort-VRF holds the 64 vector registers of one core, 1 KB each, under a
Hsiao (39,32) SEC-DED code. It streams three operands a cycle to each of four
execution lanes, takes their writeback, and moves 256-bit groups between lanes
through the spine crossbar for slides, gathers, compresses, loads and stores.
This page specifies what is seen at the ports of ``vrf_top`` and ``vrf_lane``
and in the ring registers, to the cycle where a test needs it. The plan
(``doc/plan.rst``) gives the internal pipelines and the floorplan.

Conventions
-----------

Every cycle is a ``core_clk`` cycle unless it says otherwise. A transfer on a
valid/ready port happens in a cycle in which both are high at the rising edge
that ends it. Cycle ``A`` is the cycle of a command's transfer and edge ``A+1``
is the edge that ends it. Byte parity is even: a parity bit is the XOR of the
eight data bits it covers, so a zero byte has parity 0. Byte ``b`` of a 128-bit
row is bits ``8b+7:8b`` and its parity is bit ``b`` of the parity field.

Registers and layout
--------------------

Register ``r`` (0 to 63) has 64 rows of 16 bytes. Row ``n`` is held by lane
``n mod 4`` as local row ``i = n div 4`` (0 to 15). Within a lane, local row
``i`` of register ``r`` lies in bank ``(r + i) mod 4`` at SRAM address
``4r + (i div 4)``. Group ``g`` (0 to 31) is bytes ``32g`` to ``32g+31`` of a
register, that is rows ``2g`` and ``2g+1``. Even groups are held by lanes 0
and 1 (pair 0), odd groups by lanes 2 and 3 (pair 1). In both pairs the lower
row of a group is in the lower-numbered lane, at local row ``g div 2``.

Each word ``w`` (bits ``32w+31:32w``) of a row has seven check bits, stored in
bits ``7w+6:7w`` of the bank's check macro. Bits 31 to 28 of the check macro
are written as zero and never read.

Error code
----------

Data bit ``j`` (0 to 31) of a word has the column ``H[j]``, the ``j``-th
seven-bit value with exactly three ones in increasing numeric order::

    07 0B 0D 0E 13 15 16 19 1A 1C 23 25 26 29 2A 2C
    31 32 34 38 43 45 46 49 4A 4C 51 52 54 58 61 62

Check bit ``k`` is the XOR of the data bits whose column has bit ``k`` set.
On a read the syndrome is the stored check bits XOR the check bits of the
stored data.

======================================  ===============================================
syndrome                                outcome
======================================  ===============================================
0                                       clean
one bit set                             corrected (a check bit flipped, data unchanged)
equal to ``H[j]``                       corrected (data bit ``j`` inverted)
any other value                         uncorrectable
======================================  ===============================================

A poisoned word is written with the inverse of its correct check bits, so its
syndrome is 7F. A poisoned word with any one of its 39 bits flipped still
decodes as uncorrectable. A corrected word is delivered corrected. An
uncorrectable word is delivered as read, with the parity of its four bytes
inverted.

Commands
--------

``issue_cmd`` carries one command. Every command names its destination, even
where it writes nothing.

=========  ==========  ==============================================================
bits       field       meaning
=========  ==========  ==============================================================
3:0        op          0 read, 1 slide up, 2 slide down, 3 gather, 4 compress,
                       5 load, 6 store; other values are illegal
9:4        vd          destination register
15:10      vs1         first source (port 0 of a read; data of a permute; store source)
21:16      vs2         second source (port 1 of a read; index of a gather; mask of a compress)
27:22      vs3         third source (port 2 of a read)
30:28      src_en      read only: bit ``p`` enables operand port ``p``
31         wb          read only: the execution lanes will write all of ``vd``
33:32      eew         element width: 0 8 bits, 1 16 bits, 2 32 bits, 3 64 bits
43:34      amount      slide amount in elements
47:44      tag         read only: copied to ``laneK_op_tag``
63:48      reserved    ignored
=========  ==========  ==============================================================

read
  Each lane streams its local rows 0 to 15 of ``vs1``, ``vs2`` and ``vs3`` on
  operand ports 0, 1 and 2, for each port that ``src_en`` enables. With
  ``wb`` set the command also reserves ``vd``: the execution lanes must then
  write all 64 rows of ``vd`` through the writeback ports, once each. Row
  ``k`` of a lane is written back only after that lane's beat ``k`` of the
  read, so a read with ``wb`` enables at least one port.

slide up, slide down
  With ``s = amount x 2^eew`` bytes, slide up gives ``vd[b] = vs1[b - s]`` and
  slide down ``vd[b] = vs1[b + s]`` for each byte ``b``. A byte whose source
  lies outside 0 to 1023 is zero.

gather
  Within each group, element ``e`` of ``vd`` is element ``vs2[e]`` of the same
  group of ``vs1``, with elements of ``eew`` and the index read as an unsigned
  element of ``vs2``. An index of ``32 / 2^eew`` or more gives zero.

compress
  The elements of ``vs1`` whose mask bit is 1 are packed in order from element
  0 of ``vd``, and the rest of ``vd`` is zero. The mask bit of element ``e`` is
  bit ``e mod 8`` of byte ``e div 8`` of ``vs2``, so the mask of a byte
  compress fills rows 0 to 7 of ``vs2``.

load, store
  A load writes the 32 groups that arrive on the load port to ``vd``, group 0
  first. A store sends the 32 groups of ``vs1`` to the store port, group 0
  first.

A slide, gather or compress whose ``vd`` equals one of its sources, and any
command with an illegal ``op``, is accepted, not executed, and counted in the
top's ``ILLEGAL_COUNT``.

Ports of vrf_top
----------------

``K`` is 0 to 3. Budgets are those of the top's limits, counted from the mean
clock arrival at the registers. Every input is driven by ``BUFx4_ASAP7_75t_L``
and every output carries 5 fF.

==========================  ===  =====  =========  ===================================================
port                        dir  width  budget     meaning
==========================  ===  =====  =========  ===================================================
core_clk                    in   1                 core clock, 909 ps
ring_clk                    in   1                 ring clock, 4.0 ns, asynchronous to core_clk
core_rst_n                  in   1      async      core domain reset, active low
ring_rst_n                  in   1      async      ring domain reset, active low
issue_valid                 in   1      360 ps     a command is offered
issue_ready                 out  1      360 ps     the command queue has room
issue_cmd                   in   64     360 ps     the command
load_valid                  in   1      455 ps     a load group is offered
load_ready                  out  1      455 ps     the active load takes a group
load_data                   in   256    455 ps     group data
load_parity                 in   32     455 ps     byte parity of load_data
store_valid                 out  1      455 ps     a store group is offered
store_ready                 in   1      455 ps     the load/store unit takes it
store_data                  out  256    455 ps     group data
store_parity                out  32     455 ps     byte parity of store_data
ring_in, ring_in_frame      in   8, 1   2.0 ns     ring bytes in, on ring_clk
ring_out, ring_out_frame    out  8, 1   2.0 ns     ring bytes out, on ring_clk
laneK_opP_valid             out  1      365 ps     operand beat on port P (0 to 2)
laneK_opP_data              out  128    365 ps     operand row
laneK_opP_parity            out  16     365 ps     byte parity of the operand row
laneK_op_tag                out  4      365 ps     tag of the command the beat belongs to
laneK_op_row                out  4      365 ps     local row of the beat
laneK_op_ready              in   1      410 ps     the execution lane takes more beats
laneK_wb_valid              in   1      410 ps     a writeback row is offered
laneK_wb_ready              out  1      410 ps     the lane takes it
laneK_wb_reg                in   6      410 ps     register written
laneK_wb_row                in   4      410 ps     local row written
laneK_wb_data               in   128    410 ps     row data
laneK_wb_parity             in   16     410 ps     byte parity of wb_data
scan_en, test_mode          in   1, 1   3.0 ns     scan shift enable, test mode
scan_in, scan_out           in,  112    3.0 ns     scan chains: lane K on bits 20K+19:20K,
                            out                    the top's own on bits 111:80
==========================  ===  =====  =========  ===================================================

``laneK_op_ready`` has no budget in the specification's limits. It is given
410 ps, as the writeback inputs that come from the same execution lane.

Command port
------------

The command queue holds two commands besides the one being decoded.
``issue_ready`` is registered, so a command offered while it is high is always
taken. Slides, gathers, compresses, loads and stores are permute-class
commands. Commands are executed in order of acceptance, except that an operand
read can start ahead of earlier permute-class commands, running or waiting for
the slot, when no register is shared.

A command waits at the head of the queue while any of these holds:

* one of its sources has a pending write,
* it writes ``vd`` (a slide, gather, compress or load, or a read with ``wb``
  set) and ``vd`` has a pending write or a pending read,
* it is a read and a lane has no free request entry (two per lane), or four
  reads with ``wb`` set are still open,
* it is permute-class and three permute-class commands already wait for the
  slot.

A pending write on ``r`` lasts from the acceptance of a command that writes
``r`` until its 64th row is in the SRAM. A pending read lasts from acceptance
until the last SRAM read of that source by that command in every lane. Several
commands may read one register together, and each is tracked on its own, so a
writer waits for all of them.

Operand ports
-------------

A read accepted in cycle ``A`` on an idle block gives local row 0 on every
enabled port of every lane in cycle ``A+5``, and row ``k`` in cycle
``A+5+k`` while no bank conflict occurs. ``laneK_op_tag`` and
``laneK_op_row`` hold the command's tag and the row whenever any
``laneK_opP_valid`` is high, and keep the last beat's values between beats
(zero after reset). Row ``k`` leaves on every enabled port of a lane
in the same cycle, whatever staggers the streams met. Ports that the command
does not enable stay low.

The execution lane must take a beat in every cycle in which ``valid`` is high.
It lowers ``laneK_op_ready`` to stop the stream. At most three more beats
follow the first cycle in which ``op_ready`` is low, and none after them until
it is high again. An execution lane that lowers ``op_ready`` while
``wb_ready`` is low can therefore never lose a beat.

Inside a lane a bank does one access a cycle, granted by fixed priority: an
up-bus read for the spine, a down-bus write from the spine, operand reads, and
writeback writes. A writeback that has waited 8 cycles goes ahead of operand
reads. An operand stream whose bank is taken waits a cycle (a stagger). A
stream is granted a beat only while it is at most
``OPERAND_STAGING_DEPTH`` beats ahead of the slowest stream of its command.

Two reads whose sources differ modulo 4 take 16 cycles each back to back, and
the three streams of each are never staggered. A read starts its streams in
the cycle after the last grant of the read before it. Among streams of one
read that compete, port 0 goes first, then port 1.

Writeback ports
---------------

A writeback row transfers when ``laneK_wb_valid`` and ``laneK_wb_ready`` are
both high. ``laneK_wb_ready`` is registered, and is high while the queue and
the input register together hold at most four rows. The lane checks byte
parity, encodes the row and queues it (four entries besides the input
register). The 8-cycle age of a writeback counts while it waits at the head
of the queue. A
word with a byte parity error is written poisoned and counted in
``WB_PARITY_COUNT``. Writebacks of one lane are written in order of
acceptance. A writeback of a register that no open read with ``wb`` reserves
is written, but its order against other commands is not defined.

Load and store ports
--------------------

``load_ready`` is high only while a load is the active permute-class command
and its input register has room, so load data offered early waits. It rises
at the load's slot start ``S``. Group ``g`` of a load transfers as the
``g+1``-th transfer after that load became active, and a group transferred in
cycle ``T`` is written at edge ``T + 10``. A byte with a parity error poisons its word when it is written, and is
counted in the top's ``POISONED_COUNT``.

A store offers its groups in order, group 0 first. ``store_valid`` stays high
until the transfer. Any pattern of ``store_ready`` gives the same data. A
group reaches the store port 4 cycles after its source read, and the store
keeps up to seven groups in flight, so it runs at one group a cycle while
``store_ready`` stays high. A word
that decodes as uncorrectable leaves with the parity of its four bytes
inverted.

Permute timing
--------------

A permute-class command accepted in cycle ``A`` on an idle block has its slot
start ``S = A + 3``, and a compress ``S = A + 7`` (below). Back-to-back
permute-class commands have slot starts 32 cycles apart, so each takes 32
cycles, except for a compress behind a gather as the table below gives. The
slot writes one destination group a cycle, the ``c``-th at edge ``S + 9 + c``
into both lanes of its pair. For slide downs, gathers and slide ups by
an even ``k`` that is group ``c``. A load fed without gaps writes its group
``c`` at ``S + 10 + c``. A slide up by an odd ``k`` writes group
``c + 1`` there, and its group 0, which is zero, at ``S + 40``. A compress
writes each destination row as its 16 bytes are packed, and its fill rows in
the other cycles of each lane (below).

=============  ====================================================  =====================
command        source reads (edge)                                   last source of
                                                                     group 31, to write
=============  ====================================================  =====================
slide up       group ``c`` at ``S + k + c``, ``c`` = 0 to ``31-k``   9, odd ``k``: 8
slide down     group ``k + c`` at ``S + c``, ``c`` = 0 to ``31-k``;  9 cycles
               for an odd ``k``, group ``k + 1`` at ``S``, and group
               ``k`` with group ``k + 1`` again at ``S + 1``
gather         index group ``g`` at ``S + g``, data group ``g`` at   8 cycles
               ``S + g + 1``
compress       data group ``g`` at ``S + g``; mask rows earlier      9 cycles
store          group ``g`` at ``S + g`` while store_ready allows     (no write)
load           (no reads); group ``g`` written 10 cycles after it    (no read)
               is taken from the load port
=============  ====================================================  =====================

Here ``k = s div 32`` for a slide by ``s`` bytes (32 or more gives no reads).
Group ``g`` lies on lane pair ``g mod 2``. A slide down by an odd ``k`` reads
group ``k + 1`` first, so that its first read falls on lane pair 0, and reads
it again beside group ``k`` at ``S + 1`` (for ``k`` = 31 the one read is at
``S + 1``). A gather reads an index
and a data group in every cycle of its slot, so it holds the up bus of every
lane, and its data group 31 is read at ``S + 32`` on lane pair 1.

A slide, gather or compress queued behind another one has its slot start at
the later of its start on an idle block and the previous command's ``S``
plus the cycles of this table, for every element width of either command:

==============  ==========  ==========  ==========  ==========
next, after     slide up    slide down  gather      compress
==============  ==========  ==========  ==========  ==========
slide up        32          32          32          32
slide down      32          32          32          32
gather          32          32          32          32
compress        32          32          35          32
==============  ==========  ==========  ==========  ==========

A compress behind a gather fetches its mask after it (see the compress
below). The slot after a load starts 3 cycles after the load's last transfer,
and the slot after a store at the later of ``S + 32`` and the cycle after its
last source read; a compress after either also keeps to its mask rule below.
Up to three permute-class commands wait for the slot behind the running one,
besides those in the command queue.

Every destination row that takes a byte from a source row is written at most
10 cycles after the read of the last source row it needs, when the command is
not followed at once by another permute-class command. The source rows that a
row needs are the data rows of its bytes and the index or mask rows that
decide them (for a compress, the mask rows of its elements and of every
earlier element). Rows that take no byte from a source row (slide groups
beyond the source range, compress fill rows) have no such bound. A down-bus row waits in its
lane while an up-bus read takes its bank, at most 2 cycles within one command
and at most 4 where two commands meet, so a row written in the last cycles of a
command that meets the next one may take up to 13 cycles.

The fill rows of a compress (the rows past the packed elements) are zero. A
compress reads its mask rows before its first data group, in up-bus slots that
the previous permute-class command leaves free, a row a lane a cycle in the
lanes that the slot leaves free, lower local rows first. While another
compress holds the slot, a mask row read at that one's edge ``S + t``, for
``t`` from 8 to 23, lies in neither bank of the two data rows that it reads
in the lane at ``S + t - 1`` and ``S + t + 1``. A compress's slot starts at
the later of the usual start, edge ``F + 3`` and edge ``L + 1``, where ``F``
is the read edge of mask row 0 and ``L`` that of its last mask row. On an
idle block that is ``A + 7`` for every width. Queued right behind a slide, a
store or a compress of any width, a compress reads its mask in the free
cycles of that slot and starts at ``S + 32``. Accepted in cycle ``S + d`` of
a running compress's slot, it still starts at ``S + 32`` up to ``d`` = 24, at
``S + 33`` for ``d`` = 25 with 8-bit elements (``S + 32`` at other widths),
and at ``S + 34`` for ``d`` = 26 and 27, in every bank of its mask. Its mask
fetch begins once the command
before the running one, if any, has written its last row. On an idle block
that can be before the running slot starts, and in a chain of three it is
about ``S + 12``. A gather leaves lane pair 0 free only
from its ``S + 32`` and lane pair 1 from its ``S + 33``, so a compress behind
it reads mask row 0 at the gather's ``S + 32`` and starts at its ``S + 35``,
for every width. The spine keeps two mask buffers, and a compress takes the one
that no other open compress holds, so the next compress's mask rows wait for
no running compress. The packed length and whether any mask byte is
bad are known when data group 0 reaches the crossbar stage, which decides the
first fill rows. A destination row is written at ``S + 9 + g`` for the data
group ``g`` that gives its last packed byte, and the partial row with the data
group of the last selected element. Each lane writes its fill rows in
increasing order in the cycles in which it takes no packed row, from
``S + 9`` on. A compress whose last row is written before ``S + 40`` is
released as if it were written then.

Release of dependent commands
-----------------------------

The lanes report each destination row as it is written, and the spine counts
them. A command that waits on the destination leaves the queue in the cycle
after the 64th report. Each lane sends one report a cycle, in write order, so
after a lane writes two buffered rows in one cycle the second report, and a
report for a row written in the next cycle, come one cycle late. Reports carry
no register number, and the spine counts 16 from each lane for the oldest open
destination. Because a lane writes buffered rows of different banks in any
order, the last row of one command can be written a cycle after the first row
of the next, which releases the first command's destination up to 2 cycles
early. This is safe because a down-bus write goes ahead of every operand read
in its bank, and the next up-bus read of that register comes at least 20
cycles later. A command that writes a permute's or a
store's source leaves the queue in the cycle after that source's last SRAM
read. A slide by 32 groups or more reads no source and releases it at its slot
start. A compress releases its mask register after the last mask read. A read
that leaves the queue in cycle ``Q`` gives
its first operand in cycle ``Q + 4``. A read of a permute's ``vd`` accepted
while the permute runs on an idle block gives its first operand in cycle
``W + 5``, where ``W`` is the edge of its last destination write. Without
waits that is ``S + 40`` (``A + 43`` for a slide or gather, ``A + 47`` for a
compress), and ``A + 44`` for a load fed without gaps.

The testbench reports the permute latency as the worst, over every destination
row of each command on an idle block, of the cycles from the SRAM read of the
last source row that the row needs to the row's SRAM write, both taken from
the data macros' ports. It reports the earlier measure, ``(first operand cycle
of the dependent read) - 5 - (edge of the last source read that group 31
needs)``, as the dependent-read latency.

Errors
------

=================================================  ==========================================================
event                                              outcome
=================================================  ==========================================================
single-bit error read by an operand or up-bus      delivered corrected, ``CORRECTED_COUNT`` + 1 per word,
read                                               ``LAST_CORRECTED`` updated
uncorrectable word read                            delivered with the parity of its four bytes inverted,
                                                   ``UNCORRECTABLE_COUNT`` + 1 per word, ``LAST_UNCORRECTABLE``
writeback byte parity error                        word written poisoned, ``WB_PARITY_COUNT`` + 1 per word
load byte parity error, or a source byte with bad  word written poisoned, top's ``POISONED_COUNT`` + 1 per word
parity reaching the crossbar output
gather index element with a bad byte parity        the destination element it selects is poisoned, each
                                                   word counted in the top's ``POISONED_COUNT``
compress mask byte with a bad parity               every destination byte from the packed position of the
                                                   first element it governs to byte 1023 is poisoned,
                                                   each word counted in the top's ``POISONED_COUNT``
down-bus word whose check bits differ from those   written with the spine's check bits, and
recomputed in the lane                             ``DOWN_MISMATCH_COUNT`` counts each word, unless they
                                                   are exactly the poison of the recomputed bits
=================================================  ==========================================================

Reset
-----

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously. Each is
synchronized twice in its own domain: a two-stage synchronizer with an
asynchronous clear gates the ports, and a two-stage synchronizer without one
gives the internal reset, which is timed as an ordinary path. Every ready and
valid output is ANDed with the first, so no port completes a transfer at or
after the edge at which its reset is asserted. The internal state of the
whole block, lanes included, is reset synchronously and leaves reset on one
edge, and the ports open no earlier than that edge.

A core reset alone clears every queue, pipeline, counter and open command of
the core domain. SRAM contents are kept: a write is either completed whole or
not started. A ring reset alone clears the ring-clock state of every ring node
and the handshake on both sides, and leaves the data path running. Counts
taken while the ring is in reset are kept in the core domain and reach the
ring copy at the first refresh after it. A command may be offered in the first
cycle in which ``issue_ready`` is high after a reset.

A reset must be held for three cycles of its own clock (*Bistort-VRF
integration notes*, Resets). A core reset pulse shorter than that which
covers a rising edge still resets the core domain for one cycle. The issue,
load and store gates also take the internal reset, so every port stays
closed until three edges after that edge, and ``laneK_op_tag`` and
``laneK_op_row`` may change in that window. Counts taken by the core up to a
few cycles before a ring reset is asserted are kept. A ring reset alone
leaves ``INJECT_DATA`` and ``INJECT_CTRL`` at their core values, injection
goes on, and ring reads return those values after the first refresh.

Test mode
---------

With ``test_mode`` high the SRAMs are neither read nor written, so their
contents are kept, and each bank's read path delivers a fold of its own
inputs. The fold is the write data, and the check macro's write word, XORed
in bits 9:0 with the address (bits 7:0), chip enable (bit 8) and write enable
(bit 9) that the bank has in the cycle after the read. Its value is free while
the bank is idle or the writeback queue is empty. The write data is the
down-bus row when the spine writes the bank, and otherwise the head of the
lane's writeback queue. The ECC decoder and its counters are thus driven from
the scan chains and from the ports alike.

Ring
----

The ring carries bytes on ``ring_clk``. It threads the top's node (hop 0),
then lane 0 (1), lane 1 (2), lane 3 (3) and lane 2 (4), and returns to
``ring_out``. Each node delays the ring by one ``ring_clk`` cycle, and the
top's ring input and output registers add one each, so a byte leaves
``ring_out`` 7 ring cycles after it entered ``ring_in``. A packet has eight
bytes, the first with the frame bit set.

====  ============================================================================
byte  content
====  ============================================================================
0     header: bits 7:4 register address, bit 3 write, bits 2:0 hop
1     status: bit 0 done (set by the target), bit 1 not ready (set by the target)
2, 3  gap, passed unchanged
4..7  data, least significant byte first
====  ============================================================================

Each node decrements the hop field of every header it forwards, modulo 8, so
a header that went round the ring returns with its hop increased by 3. The
node that receives a header with hop 0 is the target: it writes bits 1 and 0
of the status byte (``done`` set, and ``not ready``) and passes bits 7 to 2.
For a read it replaces bytes 4 to 7 with the register's value, fixed when the
header arrives. A write takes effect at byte 7. Writes to read-only or unused
addresses are ignored. Bytes outside packets pass unchanged. A new header may
follow byte 7 at once.

Each node keeps a ring-clock copy of its core-domain registers. A
request/acknowledge handshake, repeated without pause, moves new counts from
the core side into the copy and control values the other way, so a packet
never waits for it. A read of a counter returns the copy and clears it in the
same ring cycle, so no event between a read and a clear is lost. Counters are
16 bits wide and saturate. The handshake is four-phase and started by the ring
side, and one refresh takes at most 2 x (3 ring + 3 core) + 1 ring cycles (7
ring cycles were measured at the nominal clocks). Several writes to one register between two
refreshes reach the core domain as the last value, with one update. While the
core domain is in reset, and until the first refresh after it, the node sets
``not ready`` for every address, returns zero and ignores writes. A core reset
also clears the ring copies. After a ring reset the node is not ready until
its first refresh.

This section describes release 1.2. Release 1.3 changes ``LAST_CORRECTED``
and ``LAST_UNCORRECTABLE`` alone, which gain an overflow bit and are cleared
by a read, as *ECO 1: error record overflow and read-clear* specifies.

Lane registers:

=======  ======================  ====  =========================================================
address  name                    kind  content
=======  ======================  ====  =========================================================
0        NODE_ID                 ro    1
1        CORRECTED_COUNT         rc    words corrected on read
2        UNCORRECTABLE_COUNT     rc    uncorrectable words read
3        WB_PARITY_COUNT         rc    writeback words with a parity error
4        DOWN_MISMATCH_COUNT     rc    down-bus words whose check bits disagreed
5        LAST_CORRECTED          ro    bit 31 valid, 18:13 register, 12:9 local row, 8:7 word,
                                       6:0 syndrome
6        LAST_UNCORRECTABLE      ro    as LAST_CORRECTED
7        INJECT_DATA             rw    data bits to invert
8        INJECT_CTRL             rw    6:0 check bits to invert, 9:8 word, 11:10 mode
                                       (0 off, 1 the first writeback after the write, 2 every
                                       writeback), other bits are kept and read back as
                                       written, without effect
=======  ======================  ====  =========================================================

Injection inverts the named bits of one word of a writeback row after it is
encoded, as it is queued. Mode 1 is armed by a ring write to either INJECT
register and is used up by the next writeback queued. Mode 3 is off. When
several words are corrected, or found uncorrectable, in one cycle,
``LAST_CORRECTED`` or ``LAST_UNCORRECTABLE`` records the one in the lowest
bank and then the lowest word. Both registers change two cycles after the read
data register is loaded. Top registers: 0 ``NODE_ID`` (2), 1
``ILLEGAL_COUNT`` (rc), 2 ``POISONED_COUNT`` (rc). Other addresses read zero
and ignore writes.

Lane partition ports
--------------------

``vrf_lane`` has the exec-side ports of one lane of ``vrf_top`` with the
``laneK_`` prefix dropped (``op0_valid``, ``wb_ready`` and so on), the ring
ports, ``core_clk``, ``ring_clk``, the raw resets ``core_rst_n`` and
``ring_rst_n`` (for the lane's own port-gate synchronizers and the ring
node), ``scan_en``, ``test_mode``, ``scan_in[19:0]`` and ``scan_out[19:0]``,
and these ports towards the spine. The lane's parameter
``OPERAND_STAGING_DEPTH`` is 4. Every spine-side input is captured in a register at the lane's edge,
and every spine-side output leaves from one.

===============  ===  =====  ===============================================================
port             dir  width  meaning
===============  ===  =====  ===============================================================
core_srst_n      in   1      internal core reset from the spine, registered once more here
ring_srst_n      in   1      internal ring reset from the spine, registered once more here
opreq_valid      in   1      a read command for this lane
opreq_src_en     in   3      enabled ports
opreq_src0..2    in   6      source registers
opreq_tag        in   4      tag
opreq_credit     out  1      one request entry was freed (with opreq_done)
opreq_done       out  1      the last SRAM read of the oldest open read was made
upreq_valid      in   1      an up-bus read
upreq_reg        in   6      register
upreq_row        in   4      local row
up_valid         out  1      up-bus row, from edge ``E+3`` for a request captured at edge ``E``
up_data          out  128    corrected row
up_parity        out  16     byte parity, inverted on uncorrectable words
down_valid       in   1      a down-bus row
down_reg         in   6      register
down_row         in   4      local row
down_data        in   128    row
down_parity      in   16     byte parity
down_check       in   28     check bits of the four words
wr_done          out  1      a down-bus row was written
wb_done          out  1      a writeback row was written
wb_done_reg      out  6      its register
===============  ===  =====  ===============================================================

An up-bus read is captured at edge ``E``, reads the SRAM at ``E+1``, loads
the read data register at ``E+2``, and leaves on the up bus from edge ``E+3``.
The spine captures it at ``E+4``. A down-bus row captured at edge ``E`` is
written at ``E+2`` unless an up-bus read takes its bank. Rows wait in a
two-entry buffer and are written as soon as their own bank is free, in any
order between banks and in arrival order within a bank, so two rows can be
written in one cycle. A down-bus word with a byte parity error counts as a
mismatch like one whose check bits disagree, once a word. A word whose check
bits are exactly the poison of the recomputed ones is never counted, whatever
its parity. The lane has two request entries
(the running read and one waiting) and tracks no row of its writeback queue
against reads, since the spine's pending writes already order them. In test
mode the SRAM wrappers return the fold of section Test mode instead of the
macro's output.
