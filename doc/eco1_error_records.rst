ECO 1: error record overflow and read-clear
===========================================

Release 1.3 is release 1.2 with one functional change in each lane's ring
node. ``LAST_CORRECTED`` and ``LAST_UNCORRECTABLE`` (lane addresses 5 and 6)
gain an ``overflow`` bit and are cleared by a ring read, as the counters are.
In release 1.2 both registers were overwritten by every later error and never
cleared, so software could not tell a record that it had already handled from
a new one, nor see that records had been lost between two reads. Every other
behaviour of release 1.2 is kept: the fields of a record, which record is kept
when several words fail in one cycle, reset values, the top's registers, every
port and the lane abstract's pins. *Bistort-VRF interface*, section Ring,
describes release 1.2 and points here for release 1.3.

The change is made as an ECO on the routed lane of release 1.2 (*Bistort-VRF
README*, release 1.3). The rules below apply to both registers alike and to
each lane's pair on its own.

Register format
---------------

=====  ========  ======================================================
bits   name      content
=====  ========  ======================================================
31     valid     a record has reached the ring copy since the last read
30     overflow  a record was lost since the last read
29:19            zero
18:13            register of the word
12:9             local row
8:7              word within the row
6:0              syndrome
=====  ========  ======================================================

Bits 18:0 keep the meaning and the choice rule of release 1.2. A read clears
bits 31 and 30 only, so after a read the fields still show the last record,
with ``valid`` low.

Records in the core domain
--------------------------

Every word that the lane's decoders find corrected (or uncorrectable) on a
read is one record taken, and ``CORRECTED_COUNT`` (or
``UNCORRECTABLE_COUNT``) counts the same words. When several words of one kind
fail in one cycle, the fields are those of the word in the lowest bank and
then the lowest word, as in release 1.2, and the other words of that cycle are
records taken and lost. The fields change two cycles after the read data
register is loaded, as in release 1.2.

Between two refreshes the core domain keeps, for each register, the fields of
the last record, a flag ``taken`` (one record or more since the previous
refresh) and a flag ``lost`` (two records or more since the previous refresh).
The refresh handshake of the ring node (*Bistort-VRF interface*, section Ring)
takes the three into its hold register in the core cycle in which it serves a
request, and clears both flags in the same cycle. A record taken in that cycle
is part of the refresh that is served.

Ring copy
---------

The ring-clock copy of each register changes only at these ring edges. A
capture is the ring edge at which a refresh's held values are taken into the
copy. A read is the ring edge at which a read header addressed to the
register arrives at a node that is ready. The value returned, and whether the
node is ready, are those before that edge.

===================================  ===========  ==============================================
event at one ring edge               ``valid``    ``overflow``
===================================  ===========  ==============================================
capture with ``taken``, no read      1            1 if ``lost`` or if the copy was valid, else 0
capture with ``taken``, and a read   1            ``lost``
capture without ``taken``, no read   held         held
capture without ``taken``, and a     0            0
read
read alone                           0            0
neither                              held         held
===================================  ===========  ==============================================

Every capture also loads the fields from the refresh, which always carries the
fields of the last record, as the copy of release 1.2 did. Between records
this leaves the fields as they were, and after a ring reset it brings them
back. A record that arrives at the edge of a read is kept for the next read,
and is not counted as lost against the record that the read returns. A read
of a register whose ``valid`` is low returns the fields of the last record
with both flags low, and changes nothing. A ring write to either address is
ignored, as in release 1.2. A read at a node that is not ready returns zero,
sets ``not ready`` and clears nothing.

Outcomes seen at the ports
--------------------------

The capture edge follows the free-running refresh, which the ports do not
show. A word's record is taken two core cycles after the read data register
that holds the word is loaded, and reaches the copy at most two refreshes
later (26 ring cycles, from the refresh bound in *Bistort-VRF interface*,
section Ring). A read whose header reaches the node within that time may
therefore find the record in the copy or not. Either outcome is correct, and
in both every record is returned by exactly one read, with ``valid`` high. A
lone record never sets ``overflow``.

With no reset between two reads, and no error in flight at either, the second
read returns ``valid`` high exactly when one record or more was taken between
them, and ``overflow`` high exactly when two or more were, whether they came
in one refresh or in several.

Resets
------

A core reset alone clears the fields, both flags and the hold register in the
core domain, and the ring copy, as in release 1.2. The ring side sees the
reset through its own synchronizer with an asynchronous clear and clears the
copy at the third ring edge after ``core_rst_n`` falls. A read whose header
reaches the node at one of the first three ring edges after the fall returns
the copy as it is then. A capture at the first two of those edges can take a
hold register that the core reset is clearing at the same time, so the value
may mix the last record with zero, as every ring copy of release 1.2 can. The
ECO keeps this behaviour, because it keeps the reset behaviour of release 1.2.
From the fourth ring edge until the first refresh after the core reset ends,
the node is not ready. The first record after that refresh finds the copy
empty and sets ``valid`` alone.

A ring reset alone clears the ring copy and the handshake when the lane's
internal ring reset reaches the node. The core domain sees ``ring_rst_n``
low at the second ``core_clk`` edge after it falls, through its own
synchronizer with an asynchronous clear. Errors go on being recorded in the
core domain meanwhile, and both flags keep gathering, so the first refresh
after the ring reset brings the last record's fields with ``valid`` and, if
two or more records were taken, ``overflow``.

A refresh that the core domain has served, but whose request it has not yet
seen fall when it sees the ring reset, is taken back: its ``taken`` joins
``taken``, and ``lost`` is set if the refresh held ``lost`` or if another
record has been taken besides it. Its record is therefore delivered again
after the reset. A record whose capture the core domain saw before it saw the
ring reset is in the copy, and is cleared with it unless a read returned it
before the ring reset. Such a record is lost without ``overflow``, because the
reset clears all ring state. Both synchronizers take two ``core_clk`` edges,
so a record is taken back when its capture comes more than about one core
cycle after ``ring_rst_n`` falls. For a capture within about one core cycle of
the fall, either outcome is correct. A record taken back was never readable,
because the ring port closes when ``ring_rst_n`` falls, so no record is
returned twice.

After a ring reset the top's ring input register takes ``ring_in`` again
from the fourth ring edge after ``ring_rst_n`` rises. The first header that
it takes can find a lane node ready or not ready, depending on where that
node's first refresh falls. A ready node returns the record and clears its
flags, as any read. A node that is not ready returns zero with ``not ready``,
and the record is returned by the next read that finds it ready.

Gate-level change
-----------------

The patched RTL, synthesized with the release's settings, changes the next
state of ten registers of the lane: bit 19 of both record registers, and
bits 31 and 30 of the hold and the copy of both records. It adds four flops
on ``core_clk`` (``taken_q`` and ``lost_q`` of each record). Bits 30 of the
hold and copy registers were kept in release 1.2 with constant data, so they
change function without being added. The ring read data register and the
read strobe are unchanged, and the top's netlist is release 1.2's byte for
byte.

The patch is derived by ``flow/eco_patch.py``: the release's and the ECO's
synthesized netlists and the routed lane are simulated on 16,384 random
patterns from the flops and ports, the registers whose next state differs are
taken with their fan-in cones from the ECO netlist, and each cone ends at a
routed net proven equal to it. On release 1.2's lane this gives 42 new cells
(38 gates and the four flops), 10 data pins reconnected, 38 routed nets shared
and 16 gates left dead. The bounds of the ECO's sign-off goals follow from it:

=================  =======  ==========================================================
figure             ceiling  derivation
=================  =======  ==========================================================
``cells_moved``    0        no start cell may move
``cells_added``    64       42 patch cells, and one hold cell for each endpoint that
                            the patch creates or changes (10 data pins, 4 new data
                            pins, 4 new scan inputs and the 4 scan inputs after them)
``cells_removed``  16       the dead gates; the release's timing eco removes only
                            hold cells that it inserted itself
``nets_rerouted``  166      92 nets that the patch touches, 16 nets removed with the
                            dead gates, 44 for the hold cells of the margin (a new
                            net and the net it splits), and 14 (15% of 92) for
                            neighbours that the router moves
=================  =======  ==========================================================

Verification
------------

The testbench patch of this ECO makes errors with the ``INJECT_DATA`` and
``INJECT_CTRL`` registers and reads both registers of all four lanes through
the ring. The cases go into existing runs, since the testbench already has
the twelve runs that sign-off allows:

======================  ==========================================================================
run                     cases
======================  ==========================================================================
``+test=errors``        one record, ignored writes, reads of an empty register, records across
                        refreshes with and without a read between them, two words in one cycle
                        (the lower bank kept) and two a few cycles apart, and 72 reads a lane
                        swept over the refresh that brings a record (``+test=records`` runs
                        these cases alone)
``+test=reset_core``    a core reset in mid-read with records in flight and overflow in the
                        copies, the first header after it (never ready) and the first record
                        after it (``valid`` alone)
``+test=reset_ring``    a ring reset with a record in the copy and one taken during it, the
                        first header that the ring port takes (ready or not), ring resets swept
                        over a record's refresh, records swept over the first refresh after a
                        ring reset, and a second ring reset that meets that refresh
======================  ==========================================================================

Where the rules above allow two outcomes, the testbench accepts either and
follows each record to the read that returns it. Every other read of the two
registers expects ``valid`` after one record since the previous read,
``overflow`` after two, bits 29:19 zero and the fields where one word alone
set them. The testbench fails six of its twelve runs on release 1.2's RTL
(``make eco-bench-release``). The reference model is patched to the same
rules.
