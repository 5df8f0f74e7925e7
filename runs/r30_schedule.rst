r30: permute slot schedule under the release 1.1 rules
======================================================

The reference model now has a cycle-level schedule of permute-class commands
queued back to back on an idle block (``model/slot_schedule.py``). It places
every up-bus read (source, gather index, compress mask row) by lane, register
and local row, derives each slot start from the rules of the interface
specification (section Permute timing) and the plan (sections Permute slots
and Compress), writes every destination group at its edge, and runs each
lane's down-bus buffer and write reports to the release of the destination.
The rules of release 1.0 and 1.1 are selectable. The bench's figure for a
slot is taken the bench's way, as the dependent read's first operand less 45.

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
width, every kind after every kind, at all 16 bank offsets of the two
destinations (50,176 pairs). Worst slot start difference, 1.1 with 1.0 in
parentheses (rows not shown are 32 in both):

=================  ==================  ==============  ==================
next               width               after gather    any other previous
=================  ==================  ==============  ==================
slide down odd k   every width         32 (33)         32 (32)
compress           8-bit               36 (39)         32 (32)
compress           16-bit              36 (38)         32 (32)
compress           32 and 64-bit       36 (37)         32 (32)
=================  ==================  ==============  ==================

A bad mask byte changes poison only, so those cases give the figures of the
clean mask by construction. The mask contents do move destination writes, and
all, none and some masks give the same gaps.

Triples were run at all 4 bank offsets (31,488 runs): a gather, a compress of
each width and each kind; a gather, a slide down by an odd group count and
each kind; and compress, gather, compress. No triple differs from the pair
rule in either gap, so no command reaches its 32 cycles by putting cycles on
the slot of the one after it.

===========================  =====  ===========  ==========  ===========
triple                       rules  second gap   third gap   bench gaps
===========================  =====  ===========  ==========  ===========
gather, compress, any        1.1    36           32          38 / 32
gather, compress, any        1.0    39           32          41 / 32
gather, odd slide down, any  1.1    32           32          34 / 32
gather, odd slide down, any  1.0    33           32          35 / 32
compress, gather, compress   1.1    32           36          32 / 36
compress, gather, compress   1.0    32           39          33 / 39
===========================  =====  ===========  ==========  ===========

The bench gaps are release-based and show the one cost that does move
onward. The last rows of a command can wait up to 2 cycles behind the first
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
========  ========  =====  ======  =======  ========

Wait is the longest down-bus wait of a row, buffer the most rows held in one
lane's buffer, reports the most write reports pending in a lane, and release
how late the first command's destination is released against its slot. The
plan's bound of 4 cycles where two commands meet is not reached. No row
found a full buffer and no lane had two reports pending, in any pair or
triple, under either rule set.

Files and commands
------------------

``python3 model/make_cases.py`` rewrote ``tests/cases/permute_pairs.hex``
(8 lines change, to 36 for a compress and 32 for an odd slide down behind a
gather) and
wrote ``tests/cases/permute_triples.hex`` (48 lines, third after second gap,
second after first gap, then the three commands). The run's other case files
came out unchanged. ``python3 -m pytest -q model`` passes 219 tests, and the
figures above are from ``taskset -c 0,1 python3 model/slot_tables.py --jobs
2`` (11 minutes). The tests were seen to fail on a triples file with a wrong
gap, on a gather-to-compress gap of 37 in the slot functions, and on the
swapped slide-down start applied under the 1.0 rules.

Open questions
--------------

These were decided as stated, and are open against the documents:

* An idle slide reads its first group at ``A + 3``, a request one cycle after
  acceptance, but the compress table of the plan puts an idle compress's first
  mask row at ``A + 4``. The model requests mask rows from the second cycle
  after the command leaves the queue, which reproduces ``A + 8`` (and ``A + 10``
  and ``A + 9`` under 1.0).
* Only the command in the slot and the next one hold permute-class entries,
  so the model lets a third command fetch its mask only from the cycle after
  the first one's release. This decides compress, gather, compress: with an
  earlier fetch into the free buffer, in the first compress's slot, the third
  would start 32 cycles after the gather, not 36.
* The plan releases a waiting command in the cycle after the 64th write edge,
  the interface after the 64th report, and reports can lag writes by a cycle.
  The model releases on the 64th report and counts 16 reports from each lane
  for the oldest destination.
* Under 1.0 the model holds a compress's mask fetch until the compress before
  it has started its slot (one fetch buffer). No gap depends on it.
* The interface gives a load group's write as ``T + 10`` after its transfer
  and the slot's ``c``-th write at ``S + 9 + c``; the plan gives 9 cycles.
  Loads and stores are not modelled.
