r34: permute slot schedule under the release 1.2 rules
======================================================

The schedule model (``model/slot_schedule.py``) takes the release 1.2 rules
of the plan (sections Permute slots and Compress) beside those of 1.0 and 1.1:

* A slide up by an odd group count ``k`` forms destination group ``c + 1``
  from the current and older windows and writes it at ``S + 9 + c``, and its
  group 0, which is zero, at ``S + 40``.
* A compress takes mask row 0 from the spine's capture register and its
  element count at the crossbar stage of data group 0, so it starts at the
  later of the usual start, ``F0 + 3`` and ``FL + 1``.
* A compress writes each destination row as soon as its 16 bytes are packed,
  the partial row with the data group of the last element, and its fill rows
  in increasing order in the free cycles of each lane
  (``compress_row_writes``). Its destination is released no earlier than
  that of a compress whose last row is written at ``S + 40``.

The model's down bus now flags a row that reaches a lane while two held rows
stay, because the lane's two entries are its write data register too (slot
review 1.2, finding 3). The first form of these rules held the last fill row
of lanes 2 and 3 for the slot's end, and the review found that row lost or
never written (findings 1 and 2). The figures below are those of the rules as
fixed.

``row_latencies`` gives every destination row's cycles from the read of the
last source row it needs to its write, with the testbench's rule for what a
row needs (run r33). The model's unit tests hold the 1.2 rows within 10 cycles
for every slide by 0 to 31 groups at byte offsets 0, 15, 16, 17 and 31 and
every bank offset, and for compresses with masks selecting all, none, half,
the first, the last and one element a group at every width. The pair and
triple files of the testbench are regenerated from the 1.2 rules.

Rows on an idle block
---------------------

``python3 model/slot_tables.py --jobs 6`` (5 min), worst over the four bank
offsets of destination against source, 1.2 with 1.1 in parentheses:

===========================  ==============  =================
command                      row cycles      fill row cycles
===========================  ==============  =================
slide up, odd ``k``          8 (10)          none
slide up, even ``k``         9 (9)           none
slide down                   8 to 10 (same)  none
gather                       9 (9)           10 (10), 64-bit
compress, all                9 (9)           none
compress, some, 8-bit        10 (11)         21 (42)
compress, some, 16 to 64     10 (12)         22 to 23 (44)
compress, none               none            27 to 28 (43, 44)
===========================  ==============  =================

The slide cases of this table have a byte offset of 1. The unit tests cover
the other offsets, where 1.1 reached 11 cycles at offsets of 16 or more with
an odd ``k``.

Gaps and triples
----------------

All 53,824 pairs and 32,384 triples of run r30 were run again. No slot start
moved later. A compress right behind a gather starts 35 cycles after it at
every width (1.1: 36); every other pair is unchanged (32, or 34 after a load
fed without gaps). No triple differs from the pair rule, and no run has a
down-bus violation, more than 2 rows buffered or more than 1 report pending.

===========================  =====  ==========  =========  ============  ====  ======  =======
triple                       rules  second gap  third gap  late release  wait  buffer  pending
===========================  =====  ==========  =========  ============  ====  ======  =======
gather, compress, any        1.2    35          32         1/2/1         2     1       1
gather, compress, any        1.1    36          32         0/2/1         2     2       1
gather, odd slide down, any  1.2    32          32         1/2/1         2     1       1
gather, odd slide down, any  1.1    32          32         1/2/1         2     1       1
compress, gather, compress   1.2    32          35         2/1/0         2     1       1
compress, gather, compress   1.1    32          36         2/0/0         2     2       1
===========================  =====  ==========  =========  ============  ====  ======  =======

The late release column is the worst number of cycles by which a command's
destination is released after ``S + 40`` because its last rows wait in their
lane. Two costs move, and neither moves a slot start:

* A gather followed by a compress can be released a cycle late (0 in 1.1).
  The compress now reads data groups 4 and 5 at the gather's ``S + 39`` and
  ``S + 40``, on the lane pairs of the gather's last two rows, and a read that
  takes a row's bank makes it wait. Over the runs, a gather's release was
  late in 7,680 of the sequences against 1,120 in 1.1.
* A slide up by an odd ``k`` writes group 31 at ``S + 39`` on lane pair 1 and
  group 0 at ``S + 40`` on pair 0, where the next command reads its groups 7
  and 8, so its release is late by a cycle in 1,696 sequences against 768.
  Writing group 0 beside group 1 instead was modelled and gave 1,696 as well,
  because group 31 meets the next command's group 7 either way.

A compress's own release is late in 5,084 sequences against 7,000 in 1.1,
by at most 2 cycles in both, since its fill rows now leave the slot's last
cycles free.

What was not run
----------------

Loads and stores are modelled with their ports always ready. The model's
compress rows follow the RTL's rules, and the testbench checks the RTL's rows
against the same rule of what a row needs (run r33), but the model's write
edges were not compared with the RTL's cycle by cycle.
