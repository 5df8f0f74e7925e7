r30: permute slot schedule under the release 1.1 rules
======================================================

The reference model now has a cycle-level schedule of permute-class commands
queued back to back on an idle block (``model/slot_schedule.py``). It places
every up-bus read (source, gather index, compress mask row) by lane, register
and local row, derives each slot start from the rules of the interface
specification (section Permute timing) and the plan (sections Permute slots
and Compress), writes every destination group at its edge, and runs each
lane's down-bus buffer and write reports to the release of the destination.
Loads and stores are modelled with their ports always ready. The rules of
release 1.0 and 1.1 are selectable. The figure for a slot is taken the
bench's way too, as the dependent read's first operand less 45.

The 1.1 rules are those of the specification as merged after the slot
review: a slide down by an odd ``k`` reads group ``k + 1`` on pair 0 at
``S``, and group ``k`` with group ``k + 1`` again at ``S + 1``, and a
queued compress reads its mask once the command before the running one has
written its last row.

With the 1.0 rules the model gives all 80 gaps of the 1.0 pairs table
exactly, both as slot start differences and as release-based figures. That
table was measured from the 1.0 RTL, so it calibrates the read placement and
the mask fetch. It does not calibrate the down-bus rules, because no row of
those pairs waits at the end of the second command. The same model with the
1.1 rules generated the new pairs table and the triples table.

Gaps
----

Every pair was run: slide up and slide down by 0, 1, 2 and 31 groups, a
gather, and a compress with all, none and some elements selected and with a
bad byte in the first and in the last mask group, each at every element
width, a load and a store, every kind after every kind, at all 16 bank
offsets of the two destinations (53,824 pairs). Worst slot start difference,
1.1 with 1.0 in parentheses (every pair not shown is 32 in both):

=================  ==============  ============  ==========
next               width           after gather  after load
=================  ==============  ============  ==========
slide down odd k   every width     32 (33)       34 (34)
compress           8-bit           36 (39)       34 (34)
compress           16-bit          36 (38)       34 (34)
compress           32 and 64-bit   36 (37)       34 (34)
any other          every width     32 (32)       34 (34)
=================  ==============  ============  ==========

A load fed without gaps takes its last group at ``S + 31``, and the next slot
starts 3 cycles later. A bad mask byte changes poison only, so those cases
give the figures of the clean mask by construction. The mask contents do move
destination writes, and all, none and some masks give the same gaps.

Triples were run at all 4 bank offsets (32,384 runs): a gather, a compress of
each width and each kind; a gather, a slide down by an odd group count and
each kind; and compress, gather, compress. No triple differs from the pair
rule in either gap, so no command reaches its 32 cycles by putting cycles on
the slot of the one after it.

===========================  =====  ===========  ==========  ===========
triple                       rules  second gap   third gap   bench gaps
===========================  =====  ===========  ==========  ===========
gather, compress, any        1.1    36           32          38 / 33
gather, compress, any        1.0    39           32          41 / 33
gather, odd slide down, any  1.1    32           32          34 / 33
gather, odd slide down, any  1.0    33           32          35 / 33
compress, gather, compress   1.1    32           36          32 / 36
compress, gather, compress   1.0    32           39          33 / 39
===========================  =====  ===========  ==========  ===========

The bench gaps are release-based. The third's 33 is a load, whose last row
is written at ``S + 41``. The second's figure shows the one cost that does
move. The last rows of a command can wait up to 2 cycles behind the first
reads of the next one, so its destination is released up to 2 cycles late,
and a bench that measured the middle command of a triple from its release
would see 38 behind a gather instead of 36. An example is gather, compress
(v47), gather: the compress's group 31 is due at edge 79 and is written at 81
because the second gather reads every lane from edge 72. With the bench's own
registers (v40, v41, v42 written, v1 to v3 read) no row of the 80 pairs and 48
triples waits at the end, so their release-based gaps equal the table.

Down bus
--------

Where two commands meet, worst figures over the pairs, 1.1 (1.0):

========  ========  =====  ======  =======  ========
first     second    wait   buffer  reports  release
========  ========  =====  ======  =======  ========
slide     slide     1 (1)  1 (1)   0 (0)    +1 (+1)
slide     gather    2 (2)  1 (1)   1 (1)    +2 (+2)
slide     compress  1 (1)  1 (1)   1 (1)    0 (0)
gather    slide     1 (1)  1 (1)   0 (0)    +1 (+1)
gather    gather    2 (2)  1 (1)   1 (1)    +2 (+2)
gather    compress  1 (1)  1 (1)   1 (1)    0 (+1)
compress  slide     1 (1)  1 (1)   1 (1)    +1 (+1)
compress  gather    2 (2)  2 (2)   1 (1)    +2 (+2)
compress  compress  1 (1)  1 (1)   1 (1)    +1 (+1)
load      gather    2 (2)  1 (1)   0 (0)    +3 (+3)
load      odd k     2 (1)  1 (1)   1 (0)    +1 (+1)
store     any       2 (2)  1 (1)   1 (1)    n/a
========  ========  =====  ======  =======  ========

Wait is the longest down-bus wait of a row, buffer the most rows held in one
lane's buffer, reports the most write reports pending in a lane, and release
how late the first command's destination is released against ``S + 40``
(a load's own last row is at ``S + 41``). The plan's bound of 4 cycles where
two commands meet is not reached. No row found a full buffer and no lane had
two reports pending, in any pair or triple, under either rule set. The
second read of group ``k + 1`` in an odd slide down is the one new source
of a wait, 2 cycles for a load's last rows.

Row bound
---------

Every destination row of a slide on an idle block was held to the read of
the last source row it needs, for every group count, byte offsets 0 to 31
and every destination bank. A slide down stays within 10 cycles under 1.1.
With the swap alone, as first specified for 1.1, rows reach 11 cycles, as
the slot review found. A slide up is not covered by the specification's
figures under either release. At a byte offset of 16 or more in the group,
the lower row of destination group ``c`` needs only the upper row of source
group ``c - k - 1``, read at ``S + c - 1``, so its pipeline is 10 cycles, not
the 9 of the plan's table. With an odd ``k`` the read at its write edge falls
on its own pair and can take its bank, and the row is written 11 cycles after
its source (1,936 rows over every ``k``, offset and bank, both releases).
The bench measures the bound at group 31 and does not see it.

Files and commands
------------------

``python3 model/make_cases.py`` rewrote ``tests/cases/permute_pairs.hex``
(8 lines change, to 36 for a compress and 32 for an odd slide down behind a
gather) and wrote ``tests/cases/permute_triples.hex`` (48 lines, third after
second gap, second after first gap, then the three commands). The run's other
case files came out unchanged. ``python3 -m pytest -q model`` passes 227
tests, and the figures above are from ``taskset -c 0,1 python3
model/slot_tables.py --jobs 2`` (11 minutes). The tests were seen to fail on
a triples file with a wrong gap, on a gather-to-compress gap of 37 in the
slot functions, on the swapped slide-down start applied under the 1.0 rules,
and on the swap without the second read under 1.1.

Open questions
--------------

These were decided as stated, and are open against the documents:

* An idle slide reads its first group at ``A + 3``, a request one cycle after
  acceptance, but the compress table of the plan puts an idle compress's first
  mask row at ``A + 4``. The model requests mask rows from the second cycle
  after the command leaves the queue, which reproduces ``A + 8`` (and ``A + 10``
  and ``A + 9`` under 1.0).
* A queued compress reads its mask once the command two ahead has written its
  last row. The model takes that as the cycle after that command's release,
  with the first read 3 cycles later, which gives the documents' "about
  ``S + 12``". This decides compress, gather, compress: a fetch in the first
  compress's slot would start the third 32 cycles after the gather, not 36.
* The plan releases a waiting command in the cycle after the 64th write edge,
  the interface after the 64th report, and reports can lag writes by a cycle.
  The model releases on the 64th report and counts 16 reports from each lane
  for the oldest destination.
* Under 1.0 the model holds a compress's mask fetch until the compress before
  it has started its slot (one fetch buffer). No gap depends on it.
* A load group taken in cycle ``T`` is written at ``T + 10`` in the
  interface and 9 cycles after it is taken in the plan. The model uses
  ``T + 10`` with ``T = S + g``, which gives the interface's ``A + 44``.
* The slide up row bound above needs a decision: a change in the read or write
  placement, or an exception in the specification.
