Samfya-PF interface
===================

Samfya-PF sits beside one LLC slice. It takes the slice's demand misses and
hits on prefetched lines as events, and sends prefetch bursts back to the
slice's prefetch queue. This page gives everything that can be seen at the
pins, with the cycle rules that you need to predict it exactly. The
Samfya-PF specification gives the structure behind it.

Cycles are counted at the pins. An event is *accepted in cycle a* when
``evt_valid`` and ``evt_ready`` are both high at the rising edge that ends
cycle a. A burst is *sent in cycle b* when ``burst_valid`` and
``burst_ready`` are both high at the edge that ends cycle b.

Ports
-----

All ports are synchronous to the rising edge of ``clk``. Every signal pin
is on the north edge, in the order of this table from west to east, and
inside a channel from valid, ready, then data bit 0 upwards.

============== ===== ===== ========================================================
Port           Dir   Width Use
============== ===== ===== ========================================================
evt_valid      in    1     event valid
evt_ready      out   1     event ready, high from initialisation on
evt_data       in    48    event, format below
burst_valid    out   1     burst valid
burst_ready    in    1     burst ready from the prefetch queue
burst_data     out   256   burst, format below
clk            in    1     clock, 900 MHz in functional mode
rst_n          in    1     synchronous reset, active low
reg_req        in    1     register request, held until ``reg_ack``
reg_we         in    1     1 for a write
reg_addr       in    12    byte address, bits 1:0 are ignored
reg_wdata      in    32    write data
reg_ack        out   1     one-cycle acknowledge
reg_rdata      out   32    read data, valid with ``reg_ack``
scan_en        in    1     scan shift enable, 0 in functional mode
scan_in        in    24    scan chain inputs
scan_out       out   24    scan chain outputs
============== ===== ===== ========================================================

Both channels follow the usual valid/ready rules. A source that raises
valid holds it, with its data unchanged, until the transfer. The design
never lowers ``evt_ready`` after it has risen, so an event is accepted in
every cycle in which ``evt_valid`` is high. The design never waits for
``burst_ready`` to raise ``burst_valid``, and it never changes
``burst_data`` while ``burst_valid`` is high and ``burst_ready`` is low.

Formats
-------

Event (``evt_data``):

====== ===== =====================================================
Bits   Field Meaning
====== ===== =====================================================
40:0   line  line address, physical address bits 46:6
46:41  core  core ID, 0 to 63
47     kind  0 for a demand miss, 1 for a demand hit on a prefetched line
====== ===== =====================================================

Burst (``burst_data``):

======== ========== ====================================================
Bits     Field      Meaning
======== ========== ====================================================
251:0    slots      six slots of 42 bits, slot i in bits 42i+41:42i
253:252  bank       bank that held the record
255:254  confidence record confidence, 0 to 3
======== ========== ====================================================

A slot is {valid, line address}: bit 41 of the slot is its valid bit and
bits 40:0 are the line address. An invalid slot is all zeros. A burst
always has at least one valid slot.

Trigger placement
-----------------

A line address L (41 bits) is placed by two XOR folds::

   place[9:0] = L[9:0] ^ L[19:10] ^ L[29:20] ^ L[39:30]
   tag[19:0]  = L[29:10] ^ {9'b0, L[40:30]}
   bank       = place[1:0]
   index      = place[9:2]

The record that belongs to trigger L lives in bank ``bank`` at index
``index`` and carries tag ``tag``. Two triggers with equal bank and index
compete for one record. Two triggers with equal bank, index and tag are the
same trigger as far as the design can tell.

The sample filter places a line L by::

   filter_index[6:0] = L[6:0] ^ L[13:7] ^ L[20:14]
   filter_ptag[20:0] = L[27:7]

Operation
---------

Each core has one open epoch. An epoch is a list of up to six line
addresses, of which the first is its trigger, with the time stamp of the
event that opened it. Each event of a core is handled in order of
acceptance, and both kinds of event are handled alike here.

Every event E has a time stamp ``T(E) = (a(E) - a0) mod 65536``, where a0
is the first cycle in which ``evt_ready`` is high after reset. Each context
also has an age, which is the number of times that bit 15 of the time
stamp has changed between the event that opened the epoch and E, counted
over the unwrapped cycle count and saturating at 3.

When event E of core c is handled:

#. If core c has no open epoch (after reset), E opens one with E's line as
   trigger. The core has no key yet.
#. Otherwise the epoch has *expired* if its age is 2 or more, or if
   ``(T(E) - start) mod 65536`` is greater than WINDOW. An expired epoch is
   closed. If the core has a key, the closed epoch's addresses form a
   record that is offered for writing under the key (see below). The closed
   epoch's trigger becomes the core's key, and E opens a new epoch.
#. An epoch that has not expired takes E's line as its next address while it
   has fewer than six. A seventh or later address is dropped and counted in
   MISS_DROPS.

Every epoch that opens sends a lookup of its trigger. The lookup's outcome
is kept for the core (see below), and a hit sends a burst.

Record writes and the replacement rule
--------------------------------------

A record holds the six slots of a closed epoch in order, its trigger in
slot 0, followed by the further addresses. Its tag word holds the tag of
the key, a 2-bit confidence and a 2-bit score for each slot. A new record
starts at confidence 1 and with every score at 2.

Each lookup returns an outcome for its trigger: whether the record place
was occupied, whether the occupant's tag equals the trigger's (*same*), and
the occupant's confidence. The design keeps two outcomes for each core: one
for the open epoch's trigger and one for the key. When an epoch closes, the
open outcome becomes the key outcome. The outcome of a lookup sent by event
L is known to event E of the same core exactly when ``a(E) >= a(L) + 5``.

When a closed epoch is offered for writing under the key, the key outcome
decides:

============================================ ==================== ============
Key outcome                                  Action               Counter
============================================ ==================== ============
not yet known                                refuse               WR_UNKNOWN
place empty                                  write                REC_WRITES
same tag, confidence 2 or 3                  keep the old record  WR_KEPT
same tag, confidence 0 or 1                  write                REC_WRITES
other tag, confidence 0                      write                REC_WRITES
other tag, confidence 1 to 3                 refuse               WR_REFUSED
============================================ ==================== ============

A written record replaces whatever its place held, with a fresh tag word.

The metadata banks
------------------

There are four banks, and each holds 256 records with a valid bit and a
2-bit write generation for each. Reset clears the valid bits and
generations, never the arrays.

A lookup sees the bank as if every record write from events accepted up to
and including its own event had landed, and no write of a later event. It
*hits* when the place is occupied by the same tag. On a hit, every slot
whose score is below THRESHOLD has its valid bit cleared (it is trimmed).
If at least one slot is left and CTRL.BURST_ENABLE is 1, the burst is
issued. Its confidence field is the record's confidence.

Each accepted record write advances the place's write generation by one,
modulo 4, and sets its valid bit. A write waits in the bank's write buffer
of WB_DEPTH entries (see the PARAMS register) until the bank has a cycle
without a lookup. A write to a place that already has a waiting write
replaces that entry, which keeps its place in the drain order, and is
counted in WB_MERGES. A write that finds the buffer full is dropped,
counted in WB_DROPS, and changes nothing.

Scores and confidence change through *tag updates*, each a read of the tag
word followed by a write, which the bank performs only in cycles with no
lookup and no waiting record write. There are three kinds:

========= ============================================= =========================================
Kind      Sent when                                     Change
========= ============================================= =========================================
raise     a demand hit matches a filter entry           slot score +1, confidence +1, both saturating at 3
lower     a victim entry is old and was never hit       slot score -1, confidence -1, both saturating at 0
decay     a lookup finds another tag, confidence > 0     confidence -1
========= ============================================= =========================================

A tag update carries the place, the record's tag and write generation as
seen at its lookup, and for raise and lower the slot. It is performed only
if, when the tag word is read, the place is valid, its generation equals
the update's and the stored tag equals the update's, and no record write to
the place is accepted from the cycle of its read step until its write step.
Otherwise it is dropped and counted in UPD_STALE. Each bank queues at most
two tag updates. One that arrives at a full queue is dropped and counted in
UPD_DROPS.

While CTRL.UPDATES_OFF is 1, every raise and lower is discarded before it
reaches its bank. A discarded update is not counted in RAISES or LOWERS,
changes no score or confidence, and is never counted in UPD_DROPS or
UPD_STALE. Everything that leads up to it goes on as usual: a demand hit
that matches a filter entry still sets the entry's hit bit, and a victim is
still read, checked and replaced by its sample. Decays, lookups, record
writes and samples are not affected. With the bit at 0, every raise and
lower is sent as described above. When the bit changes during traffic, the
event that decides which value an update sees is its demand hit for a raise
and the event of the lookup whose sample found the victim for a lower (see
Requests that meet).

The sample filter
-----------------

One valid slot of every issued burst is sampled into a 128-entry filter.
A sample pointer starts at 0 after reset and advances by one, modulo 6,
with each issued burst (a dropped burst is not issued). The sampled slot
is the first valid slot of the burst at or after the pointer, taking the
slots in the order p, p+1, ... 5, 0, ... p-1.

A filter entry holds the sampled line's partial tag, the record's bank,
index, tag and generation, the slot, and the sample's coarse issue time.
Each entry also has a valid bit and a *hit* bit, both cleared by reset.
Writing a sample sets the entry's valid bit and clears its hit bit.

A demand hit (event kind 1) reads the entry at the filter index of its
line. If the entry is valid, not yet hit, and its partial tag equals the
line's, a raise is sent to the record's bank and the entry's hit bit is
set.

Before a sample is written, the entry that it replaces (the victim) is read
if the filter's read port is free. The port is taken by the demand hit, if
any, of the event accepted 7 cycles after the lookup's event. Then the
victim is not read, the sample is written anyway, and VICTIM_SKIPS counts
it. A victim that was read, is valid, was never hit, and whose age exceeds
VICTIM_AGE causes a lower. A victim's age is the difference, modulo 256,
between bits 11:4 of the design's time in the cycle of the check and in the
cycle in which the victim was sampled (see the timing table). The filter
read for a demand hit of an event accepted in cycle a sees every sample of
a lookup accepted in cycle a-8 or earlier. Demand hits read and set hit
bits in order of acceptance, and a victim check sees the hit bits of events
accepted up to 6 cycles after its lookup's event.

Timing of an event
------------------

For an event accepted in cycle a, with no contention:

===== =================================================================
Cycle What happens
===== =================================================================
a+2   the event is handled against its core's context; its time stamp is the design time
a+4   its lookup, record write and raise are at the bank's inputs
a+5   the bank reads the record for its lookup
a+6   the bank's response leaves the bank
a+7   the response reaches the builder; the lookup outcome is known
a+8   the burst is queued or sent on; the sample is taken (issue time)
a+9   ``burst_valid`` is high with the burst, if ``burst_ready`` was high; the victim is checked (its age uses the design time here)
a+10  the sample has been written; a lower, if any, leaves the builder
a+11  a lower is at the bank's inputs
===== =================================================================

The latency from an event at the pins to its burst at the pins is
therefore 9 cycles. The design's time in cycle c is ``(c - a0 - 2) mod
65536``, so that it equals T(E) in cycle a(E)+2.

Bank cycle rules
----------------

Inside one bank, call cycle n the cycle in which requests are at the bank's
inputs (a+4 for an event's lookup, write and raise). In each cycle the
bank's single array port does one thing, in this order of priority:

#. a lookup, if one arrives in cycle n;
#. otherwise the oldest waiting record write;
#. otherwise the next step of the tag update at the head of the queue.

Tag updates are performed one at a time, in order of arrival. The head
update takes a read step in the first cycle of the kind in item 3 after it
became head, then its check in the following cycle, then a write step in
the first cycle of the kind in item 3 from the cycle after the check on.
It leaves the queue at the end of the cycle of its check, if that fails,
or of its write step. The check uses the valid bit and generation of the
place as they were in the cycle of the read step, and a record write to
the place accepted in that cycle makes the check fail. One accepted after
that and before the write step makes the update stale at its write step,
where it is dropped without a write.

A record write that arrives in cycle n is in the buffer from cycle n+1. It
replaces a waiting entry for the same place, unless that entry leaves
the buffer in cycle n, even when the buffer is full. A write that needs a
new entry is dropped if the buffer holds WB_DEPTH entries in cycle n and
none leaves in cycle n.

A lookup in cycle n sees the array as written up to cycle n-1, the write
buffer and generations as they are in cycle n+1, and leaves its response
in cycle n+2. A decay from it is queued at the end of cycle n+1, after any
update that arrived in cycle n+1. An update that arrives in cycle n is
queued at the end of cycle n when the queue holds fewer than two updates
after that cycle's steps.

Bursts and back-pressure
------------------------

Bursts leave in the order of their lookups. While ``burst_ready`` is low,
the design holds up to 7 bursts (4 in the issue queue, one in the builder's
output register and two in the output buffer). The burst of an event
accepted in cycle a is dropped if 7 bursts of earlier events are held
(issued and not yet sent) at the end of cycle a+6, may be dropped if 6 are
held then, and is kept otherwise. A dropped burst is counted in
BURST_DROPS. It is not issued, so it is not counted in BURSTS, is not
sampled and does not advance the sample pointer. While bursts are held, the
next one is at the pins in the cycle after one is sent.

Requests that meet
------------------

================================================ =====================================================
Case                                             Outcome
================================================ =====================================================
two events of one core in back-to-back cycles     handled in order of acceptance, each against the context that the earlier one left
a lookup and a waiting write for its place        the lookup sees the waiting write: same tag returns the waiting record, another tag misses
a lookup and a write of the same event            the write is seen, since closing comes before opening
a lookup and a write of a later event             the write is not seen
a write and a drain in the same cycle             the drained entry is gone; the write takes a new entry
a tag update and a record write to one place      the update is dropped as stale if the write is accepted from the cycle of its read step to the cycle before its write step. A write accepted in the cycle of the write step does not make it stale and replaces the updated word when it drains
two tag updates to one record                     performed one after the other, each on the word that the other left
a demand hit and a sample write to one entry      the hit sees the new sample if both fall in one cycle, else the order of the timing table
a demand hit and a victim read                    the demand hit takes the read port; the victim is not read
a hit bit set and a sample write to one entry     the sample wins, so the new entry is valid and not hit
a victim read and a sample write to one entry     the victim read sees the new sample, not the entry that it replaced
a configuration write during traffic              applies to events accepted in the cycle of the acknowledge and after; an event accepted in the 10 cycles before it may see either value
CTRL.UPDATES_OFF written during traffic           with the acknowledge in cycle k, the raises and lowers of events accepted in cycle
                                                  k-3 or later see the new value, and those of events accepted in cycle k-11 or
                                                  earlier the old one. Those of events accepted in between may see either. A raise
                                                  or lower that passed the gate before the bit was set is counted and handled as
                                                  usual in its bank, so it may still be performed, or dropped as stale or at a full
                                                  queue, after the acknowledge
a counter read during traffic                     returns each counter as it stands at the end of the cycle in which the request is taken
CTRL.CLEAR during traffic                         counts every occurrence counted from the acknowledge's cycle on, by the column Counted in of the counter table, and none counted before it
bursts that fill the issue queue                  the burst of an event accepted in cycle a is dropped or kept by the bursts held at the end of cycle a+6 (see Bursts and back-pressure), and with 6 held either outcome is allowed
a register request during reset                   not taken; taken after reset ends if still held
================================================ =====================================================

Register port
-------------

A request is taken in a cycle in which ``reg_req`` is high and the port is
idle. ``reg_ack`` is high for one cycle exactly two cycles later, with
``reg_rdata`` for a read (0 for a write). The port is idle again in the
cycle after ``reg_ack``. If ``reg_req`` is still high then, that is a new
request. Unmapped addresses read as 0, and writes to them and to read-only
registers are ignored. Register bits above a field read as 0. Every access is acknowledged.

Registers
---------

======== =========== ====== ============ ===================================================
Address  Name        Access Reset        Fields
======== =========== ====== ============ ===================================================
0x000    ID          RO     0x53460002   design identifier and version, release 1.1
0x004    CTRL        RW     0x00000001   bit 0 BURST_ENABLE; bit 1 CLEAR (write 1 to clear every counter, reads 0); bit 2 UPDATES_OFF (1 discards every raise and lower)
0x008    WINDOW      RW     200          bits 14:0, epoch window in cycles
0x00C    THRESHOLD   RW     1            bits 1:0, lowest score that is not trimmed. New records start at score 2, so at 3 only records raised while the threshold was lower issue bursts
0x010    VICTIM_AGE  RW     25           bits 7:0, in units of 16 cycles (two windows by default)
0x014    PARAMS      RO     see field    bits 3:0 WB_DEPTH, bits 7:4 issue queue depth (4), bits 15:8 banks (4)
======== =========== ====== ============ ===================================================

Every write to CTRL writes BURST_ENABLE and UPDATES_OFF. To clear the counters without
changing the mode, write CLEAR together with the current BURST_ENABLE and
UPDATES_OFF values (for example 0x3 while updates are on, 0x7 while they
are off).

Counters are 32 bits, read-only, cleared by reset and by CTRL.CLEAR, and
wrap at 2^32. The column Counted in gives the cycle in which a counter
counts an occurrence, relative to the cycle a in which the event behind it
was accepted, or for a bank counter to the bank's cycle n (see Bank cycle
rules).

======== ============ ======================================================== ==========================
Address  Name         Counts                                                   Counted in
======== ============ ======================================================== ==========================
0x100    EVENTS       accepted events                                          a
0x104    BURSTS_SENT  bursts sent at the pins                                  the cycle in which the burst is sent
0x108    LOOKUPS      lookups sent                                             a+3
0x10C    HITS         lookups that hit (same tag), whether or not a burst left a+8
0x110    BURSTS       bursts issued into the issue queue                       a+8
0x114    BURST_DROPS  bursts dropped at a full issue queue                     a+8
0x118    MISS_DROPS   addresses dropped from a full epoch                      a+3
0x11C    REC_WRITES   record writes sent to the banks                          a+3, a of the event that closes the epoch
0x120    WR_REFUSED   writes refused by the replacement rule                   a+3, likewise
0x124    WR_KEPT      writes not sent because the same record is confident     a+3, likewise
0x128    WR_UNKNOWN   writes refused because the key outcome was not known     a+3, likewise
0x12C    RAISES       raises sent to the banks, none while UPDATES_OFF is 1    a+3, a of the demand hit
0x130    LOWERS       lowers sent to the banks, none while UPDATES_OFF is 1    a+10, a of the event whose lookup's sample found the victim
0x134    VICTIM_SKIPS samples written without a victim read                    a+9, a of the event whose lookup gave the sample
0x140    WB_DROPS     bank 0; bank b at 0x140 + 0x10*b                         n+1 for a write in cycle n (a+5)
0x144    WB_MERGES    bank 0; bank b at 0x144 + 0x10*b                         n+1 for a write in cycle n (a+5)
0x148    UPD_DROPS    bank 0; bank b at 0x148 + 0x10*b                         n+1 for a raise or lower that arrives in cycle n (a+5 for a raise, a+12 for a lower), n+2 for the decay of a lookup in cycle n (a+6)
0x14C    UPD_STALE    bank 0; bank b at 0x14C + 0x10*b                         the cycle after the failed check, or after the write step at which the update is dropped
======== ============ ======================================================== ==========================

Reset
-----

``rst_n`` is synchronous and active low, and resets the whole design; there
is one clock domain. Hold it low for at least 2 cycles. The design is in
reset from the third cycle after the first low cycle, to the second cycle
after the last low cycle. Call the first high cycle e. Then:

* ``evt_ready`` is low from the third cycle after ``rst_n`` falls, and rises
  in cycle e+3, which is a0. An event can be accepted in that cycle.
* ``burst_valid`` and ``reg_ack`` are low from the third cycle after
  ``rst_n`` falls until traffic after reset produces them.
* A register request is taken from cycle e+3 on (a0), never earlier.
* Every context, record, filter entry, queue, counter and register returns
  to its reset state. Array contents are left as they were and are never
  read as valid after reset.

Events accepted before the design entered reset are lost, as are bursts
and register requests in flight.
