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

====  ========  ======================================================
bits  name      content
====  ========  ======================================================
31    valid     a record has reached the ring copy since the last read
30    overflow  a record was lost since the last read
29:19           zero
18:13           register of the word
12:9            local row
8:7             word within the row
6:0             syndrome
====  ========  ======================================================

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
capture is the ring edge at which the refresh's held values are taken into the
copy. A read is the ring edge at which a read header addressed to the register
arrives at a node that is ready; the value returned is the copy before that
edge.

===================================  ===========  ===========================================
event at one ring edge               ``valid``    ``overflow``; fields
===================================  ===========  ===========================================
capture with ``taken``, no read      1            1 if ``lost`` or the copy was valid, else
                                                  held; fields from the refresh
capture with ``taken``, and a read   1            ``lost``; fields from the refresh
capture without ``taken``, no read   held         held; fields held
capture without ``taken``, and a     0            0; fields held
read
read alone                           0            0; fields held
neither                              held         held; fields held
===================================  ===========  ===========================================

A record that arrives at the edge of a read is therefore kept for the next
read, and is not counted as lost against the record that the read returns. A
read of a register whose ``valid`` is low returns the fields of the last
record with both flags low, and changes nothing. A ring write to either
address is ignored, as in release 1.2. A read at a node that is not ready
returns zero, sets ``not ready`` and clears nothing.

Software that reads a register only when no error is in flight sees ``valid``
high exactly when one record or more was taken since its previous read, and
``overflow`` high exactly when two or more were, whether they came in one
refresh or in several. A record reaches the copy at most two refreshes after
it is taken (26 ring cycles, from the refresh bound in section Ring).

Resets
------

A core reset alone clears the fields, both flags and the hold register in the
core domain, and the ring copy, as in release 1.2. The node is not ready
until the first refresh after the core reset, so a ring read in the first ring
cycle after it ends returns zero with ``not ready`` and clears nothing. The
first record after it finds the copy empty, so it sets ``valid`` alone.

A ring reset alone clears the ring copy and the handshake. Errors go on being
recorded in the core domain, and both flags keep gathering, so the first
refresh after the ring reset brings the last record with ``valid`` and, if two
or more were taken, ``overflow``. A record that the core domain had served to
a refresh that had not finished when the ring reset was seen is taken back
into the flags, as the counters take back their served counts: the refresh's
``taken`` joins ``taken``, and ``lost`` is set if the refresh held ``lost`` or
if a record is taken besides it. Records in the copy at the ring reset are
cleared with it, without ``overflow``, because the reset clears all ring
state. A ring read in the first ring cycle after a ring reset ends returns
zero with ``not ready`` and clears nothing.

A reset of either domain that meets a read, a capture or a new record leaves
the state that the reset gives, with the exceptions above.

Verification
------------

The testbench patch of this ECO adds the run ``test=records``, which makes
errors with the ``INJECT_DATA`` and ``INJECT_CTRL`` registers and reads both
registers of all four lanes through the ring. It covers one record, two
records within one refresh, two records across refreshes with and without a
read between them, a read at the capture that brings a record, a read of an
empty register, a core reset alone and a ring reset alone in mid-traffic, and
a ring read in the first ring cycle after each reset ends. Every other run
reads the records as these rules give them. The reference model is patched to
the same rules.
