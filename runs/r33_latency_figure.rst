r33: the permute latency figure over every destination row
==========================================================

The sign-off goal ``bench_permute_latency_cycles`` (at most 10) is now the
worst, over every destination row of every permute case, of the cycles from
the SRAM read of the last source row that the row needs to the SRAM write of
that row. Until now it was one figure per kind, taken through a dependent read
at destination group 31, and it gave 9 on release 1.0 and 1.1. That figure is
kept, with its cases, as ``permute_dependent_latency_cycles``.

Measurement
-----------

The testbench's model of the data macro logs every access (time, read or
write, address and instance path) while the bench times a command. The bench
reads lane and bank from the path, in the RTL form
(``u_lane2.g_bank[3].u_bank.u_data.u_macro``) and in the escaped form of the
synthesized lane, and a path that gives neither fails the run. Register and
row follow from lane, bank and address (*Bistort-VRF plan*, section Registers
and banks). The log is kept in a package of the model's own file, because the
gate-level benches compile that model without the testbench's package.

A destination byte needs the source row that its value is copied from. A
gather byte also needs its index row, and a compress byte every mask row up to
the one that holds its element's bit. A row needs the union over its 16 bytes,
and its latency is its write edge less the latest of those reads, each taken
as the last read of that row at or before the write. Rows that take no source
byte are fill rows. Gather and compress fill rows are timed from their index
row or last mask row in ``permute_fill_latency_cycles``, and slide fill rows
are only counted. The run fails if a destination row is not written exactly
once, if a needed source row was not read, or if any other register is
written.

Every case is one command on an idle block:

=============  ===================================================================
command        cases
=============  ===================================================================
slide up,      ``k`` = 0 to 3 with byte offsets 0, 15, 16 and 31 in the group, at
slide down     8 to 64-bit elements; odd ``k`` at all four bank offsets
               (``vd - vs1`` mod 4), even ``k`` at one (80 cases)
gather         every width; one index row wholly out of range in each of two
               groups, and one group with every other index out of range
compress       every width, masks selecting all, none, alternate elements and
               the last element only (16 cases)
=============  ===================================================================

The latency run grew from 2,235 to 8,930 cycles, 0.13 s in the sign-off
bench's simulator (0.04 s before). The twelve runs take 2.4 s together.

Run
---

``signoff run signoff/vrf_top.toml -j 4 --only lock,design,bench --out
build/r33`` from commit 525bf96 on the release 1.1 RTL: lock, design and
bench passed, all twelve runs with BENCH PASS. The same with ``goals`` added
(``build/r33_goals``) fails the goal, besides the open permute register goal
and the die area that this run does not measure::

    fail bench_permute_latency_cycles: 11 (at most 10)

======================================  =====================  ============
figure                                  r32 (release 1.1)      r33
======================================  =====================  ============
permute_latency_cycles                  9 (group 31)           11
permute_dependent_latency_cycles                               9
permute_latency_cycles_slide_up                                11
permute_latency_cycles_slide_down                              10
permute_latency_cycles_gather                                  10
permute_latency_cycles_compress                                11
permute_fill_latency_cycles                                    44
======================================  =====================  ============

Worst row of a slide by byte offset in the group and group count ``k``:

======  ===========  ==========  =============  ============
offset  up, even k   up, odd k   down, even k   down, odd k
======  ===========  ==========  =============  ============
0       9            10          9              10
15      9            10          9              10
16      10           11          9              10
31      10           11          9              9
======  ===========  ==========  =============  ============

The cases timed 2,396 rows of each slide kind, 248 gather rows and 388
compress rows, besides 164 fill rows of each slide kind, 8 of the gathers and
636 of the compresses.

Failing rows
------------

A slide up writes destination group ``c`` at ``S + 9 + c`` and reads source
group ``c - k`` at ``S + c``. At a byte offset of 16 or more, the lower row of
group ``c`` needs only the upper part of source group ``c - k - 1``, read a
cycle earlier, so it takes 10 cycles. With an odd ``k`` the slide's own read
at that write edge (group ``c + 9 - k``) is on the same lane pair, and where it
takes the row's bank the write waits a cycle. That bank offset is ``(9 - k) /
2`` mod 4, which is 0 for ``k`` = 1 and 3 for ``k`` = 3. Those four cases give
11 cycles on the lower row of every group from ``k + 1`` to 22 (80 rows), for
example::

    row latency: slide up v40 from v4, 32-bit by 12 (k 1, offset 16, bank offset 0): 11 cycles at row 4 (lane 0), written at S + 12, last read at S + 1; 3 fill rows
    row latency: slide up v42 from v3, 8-bit by 127 (k 3, offset 31, bank offset 3): 11 cycles at row 8 (lane 0), written at S + 14, last read at S + 3; 7 fill rows

The same slides at the other bank offsets give 10. This is the 11-cycle row
of run r30, now measured from the RTL.

A compress writes a destination group when its 32 bytes are packed. With the
alternate mask each destination group is filled by two data groups, and its
lower row needs only the first of them, so the row is written 10 cycles after
its last source read, and 11 where the write waits for the bank (rows 0, 2,
16 and 18 at every width)::

    row latency: compress v44 from v3 by v52 (alternate), 8-bit: 11 cycles at row 0 (lane 0), written at S + 11, last read at S + 0; 32 fill rows, 42 cycles

The plan's pipeline of 9 for a compress counts from the data group that
completes a destination group, not from the rows that a row needs. A sparser
mask makes this longer. Two masks tried by hand and not kept in the bench
gave 25 cycles at row 0 with bit 0 of every fourth mask byte set, at every
width, and 40 cycles for 8-bit elements 0 to 15 and 1023, whose row 0 is
complete after data group 0 but written with its group after data group 31.
Reaching 10 on a compress needs either a row written when its own 16 bytes are
packed, or a bound stated per destination group.

Gathers are written 10 cycles after their data row at most. Their fill rows
take 11 cycles from the index row. Compress tail rows are written in the free
cycles late in the slot, 42 to 44 cycles after the last mask row.

Self-test
---------

Four plusargs give the figure a bad input. None is set by default.

=======================  ==========================================================
plusarg                  result
=======================  ==========================================================
``+latency_skew=1``      one cycle added to every write: every figure one higher,
                         gather and slide down 11, over the bound; BENCH PASS
``+latency_bad=write``   first write of each case dropped: "row 0 of v42 written
                         0 times", BENCH FAIL
``+latency_bad=read``    first read of each case dropped: "row 0 of v42 needs row
                         0 of v1, not read by cycle 815", BENCH FAIL
``+latency_bad=path``    first path replaced by ``vrf_tb.dut.u_macro``: "no lane
                         and bank in the macro path", BENCH FAIL
=======================  ==========================================================

The latency run was also made by hand in the project's simulator with the
synthesized lane netlist of release 1.1 in place of the lane's RTL. It parsed
every macro path and gave the same figures (5.4 s). The gate-level cell model
bench, which compiles the macro model without the testbench, still passes its
32 checks, those of the true overwrite and of X after an idle cycle included.

Not checked
-----------

Coverage, mutants and gate-level sign-off were not run. The plan (section
Permute slots) still says that the testbench measures at destination group 31
and does not see the slide up's 11-cycle rows. *Bistort-VRF interface*
(section Permute timing) states the 10-cycle bound for every destination row,
which a compress with a sparse mask does not meet.
