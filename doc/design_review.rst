Design review
=============

The plan was reviewed against the requirements before any RTL was written,
and again for four further cases once the specification stood. Each row
gives the failing case that the review showed, its severity, the fix that
the specification now carries, and the test or run that covers it. Bench
runs are named by their plusargs (``signoff help function``), and layout
runs by their record in ``runs/``.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At one burst per cycle each bank sees a quarter of a lookup, a record
       write and a score update per cycle. With a read before every record
       write and read-modify-write score updates, the single-port tag SRAM
       needs 1.25 accesses per cycle and drops half the updates.
     - high
     - The replacement decision is taken in the builder from the key's own
       lookup outcome, so a record write needs no read. Tag updates use only
       idle cycles after the write buffer, from a two-entry queue that drops
       and counts.
     - ``test=workload`` and ``test=review`` compare every drop counter with
       the reference model, including a full write buffer.
   * - DR-2
     - A score update read the tag word of index 0x2A, a record write for
       another trigger landed, and the write-back stored the old tag with the
       new record's lines.
     - high
     - A per-record 2-bit write generation in flip-flops, advanced by every
       accepted record write, and a tag update that reads the current word
       and checks tag and generation. A record write to the place accepted
       from the cycle of the read step to the cycle before the write step
       drops the update, which a flag of the head update records, since
       the generation wraps after four writes. A dropped update is counted
       in UPD_STALE. Release 1.0 missed a write in the read step's cycle
       and compared only the generation at the write step; release 1.1
       has the flag.
     - ``test=review`` sweeps a raise against a record write to the same
       place over the relative cycles -3 to +4 (offset 0 cannot occur with
       one event per cycle). The bank's own bench, ``test=update_writes``,
       puts a write in the read step's cycle, and four writes between the
       check and a held-off write step, for raises, lowers and decays.
       The last two cases of ``test=review`` make both meetings from the
       pins.
   * - DR-3
     - A lookup of P matched a buffered write for Q on the index alone and
       returned Q's record.
     - high
     - A lookup sees the bank as if every earlier write had landed: a
       buffered write with the same index and tag is returned, one with the
       same index and another tag makes the lookup miss.
     - ``test=review``: lookup against a buffered write with the same tag,
       another tag, right after the drain, and from the same event.
   * - DR-4
     - Sampling reads the victim entry while a demand hit reads another
       entry, and the filter has one read port.
     - high
     - The demand hit always wins the port. The sample is always written,
       one cycle after its victim read or its skipped read, and the skip is
       counted. A read of the entry being written gets the new sample.
     - ``test=review``: demand hits 5 to 9 cycles after the lookup, which
       meet the victim read and the sample write.
   * - DR-5
     - A 128-entry filter at one sample per cycle keeps an entry about 128
       cycles against about 90 cycles of memory latency, so useful slots
       would be lowered before their hit arrives.
     - medium
     - Each entry keeps a coarse issue time, and a victim lowers its slot
       only when it is older than VICTIM_AGE (two windows by default).
     - ``test=review``: prefetch hits about 90 cycles after their burst
       cause no lower, and all 64 records still burst at threshold 2.
   * - DR-6
     - With a 200-cycle window, a core idle for 65,586 cycles appeared to be
       50 cycles into its epoch because the 16-bit start time wrapped.
     - high
     - A 2-bit age per context in flip-flops, advanced on each change of time
       bit 15 and cleared on open. An age of 2 or more closes the epoch, and
       the window register is 15 bits wide.
     - ``test=idle``: an idle gap of 65,586 cycles, and the largest window
       of 32,767 cycles at and past its edge.
   * - DR-7
     - With the partitions one reset stage deeper than the top, the top's
       response station captured a pre-reset hit after its own reset, and
       gated registers stayed unknown because their gate was closed.
     - medium
     - Every level resets its logic from its own second reset stage fed by
       the top's first, so all levels enter and leave reset on one edge.
       Each clock gate's enable includes reset.
     - ``test=reset`` at the minimum length in mid-traffic with an event in
       the first ready cycle; the four-state simulation of control outputs.
   * - DR-8
     - In functional mode ``scan_en`` reached every scan flop and clock gate
       with no input delay, leaving thousands of unconstrained endpoints.
     - medium
     - Sign-off holds ``scan_en`` by case analysis in each mode, scan ports
       have delays in both modes, and the flow's own constraints leave
       ``scan_en`` free.
     - ``signoff run --early`` on every level in CI.
   * - DR-9
     - About 610 wires between the builder and the hub against 578 usable
       tracks in a 12 um column, with no channel between the bank rows for
       M7 to rejoin the hub.
     - high
     - A middle channel between the bank rows with the hubs at its crossing
       with the column, and part of each bus on M7 over the north banks'
       inner ends.
     - The top's global-route congestion map in its run record.
   * - DR-10
     - One feed point per bump at 50 um pitch read 2.7% on the top grid, and
       two 256x64 macros in one bump tile made 2% for the top unreachable.
     - high
     - Bumps modelled as 16 um pads with every M9 strap point under them
       fed, a split of 2.5% top and 0.5% per partition, and at most two
       256x64 macros in one bump tile.
     - ``signoff ir`` at each level, with the power per bump tile in the run
       record.
   * - DR-11
     - 811 ps remained after an SRAM read, and the stock tree clocked SRAMs
       up to 150 ps away from their capturing flops.
     - medium
     - At most 650 ps of logic after an SRAM read, and SRAM clock pins hung
       on the register tree after clock tree synthesis.
     - Placed timing at the slow corner listing SRAM-launched paths, in the
       partitions' placement records.

Review of the specification
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - One core misses on T0, T1 and T2, each after its window. The write of
       the epoch opened by T1 goes under T0 and needs T0's lookup outcome,
       but with one outcome per core T1's has already replaced it.
     - high
     - Two outcomes per core, one for the open trigger and one for the key,
       moved along when an epoch closes. An outcome that has not returned
       refuses the write (WR_UNKNOWN). Responses find their outcome by a
       3-bit epoch sequence number.
     - ``test=review``, two live outcomes at four timings.
   * - SR-2
     - Two triggers that share a place write it alternately four times, the
       2-bit generation wraps to its old value, and a late score update puts
       the first record's tag over the newest record.
     - high
     - A tag update reads the current tag word and is performed only if the
       stored tag equals its own, as well as the generation, and if no
       record write to the place was accepted from its read step on (see
       DR-2), which also covers a generation that wraps while the update
       waits for its write step.
     - ``test=review``, generation wrap with a late raise, which must be
       counted in UPD_STALE and leave the newer record unchanged. The
       bank's ``test=update_writes`` and the top's ``test=review``: four
       writes, three of them merged, between the check and the write
       step.
   * - SR-3
     - A confident record whose trigger never recurs refuses every write of
       another trigger at its place until reset.
     - medium
     - A lookup that finds another tag with a confidence above 0 queues a
       decay, which lowers the confidence by one.
     - ``test=review``, a confidence-3 record worn down until the
       conflicting trigger replaces it.
   * - SR-4
     - Two samples of one record raise two slots one after the other, and
       the second update, built from its own old copy, undoes the first.
     - medium
     - A tag update changes only its own slot's score in the word that it
       reads from the array, so updates to one record compose.
     - ``test=review``, two raises in a row on one record.

Review of the first placement
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-5
     - The column was sized for the builder's 610 wires, but the hub also
       terminates every bank's request and response pins, about 650 wires
       a bank, which reach it along the column and the banks' inner ends
       where the top owns only M7. The top's first global route left 92,395
       overflow, 90% of it on M7 over the banks near the column. In a
       mirrored bank copy, 308 of the bank's M6 pins also fall off the
       top's tracks.
     - high
     - Bank pins moved to the bank's north edge at its east end, all on M5,
       so every copy's pins are on the top's tracks and line the middle
       channel. One request station for each bank pair, fenced in the upper
       channel above the pair's pins, and one response station for each
       pair in the middle channel, so that requests cross the die's centre
       line only in the upper channel and responses only in the middle
       channel. Reviewed again below.
     - ``runs/crossbar.rst``, the top's global route by layer and its
       congestion map.

Review of the crossbar change
-----------------------------

The change for SR-5 was reviewed again from the requirements, the plan,
these documents and the changed RTL, with the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-6
     - The builder's response pins lay east of the column (x 200 to 232),
       so the merged responses rising through the column turned east in
       the upper channel, where the east request copy's 360 nets also
       cross x = 203. About 633 nets met about 502 usable tracks.
     - high
     - The builder's response pins are centred over the column, one M5
       track apart, and its request pins stand on either side of them,
       with the write slots split between the two sides.
     - ``runs/crossbar.rst``, the top's global route after the builder's
       pins moved.
   * - SR-7
     - The duplicated stations brought the top to 2,925 flops, 975 on each
       of its three chains against the limit of about 1,000, while the
       specification and the scan record still gave 758 or 759.
     - low
     - The scan table and size table were brought up to date. Three
       chains are kept, with 25 flops to spare on each, which the target
       check and the scan shift simulation hold.
     - ``make top-check`` (chain_length), ``runs/scan_shift.rst``.
   * - SR-8
     - The documents gave the west banks' pins in the bank's own frame,
       still placed hub logic at the crossing, understated the distances
       behind the builder's budgets (139 um rather than 80 um for the
       responses) and kept SR-5 open after the change had been made. The
       response hub's comment said that an idle bank holds stale fields,
       where it drives zeros.
     - low
     - Documents and comment corrected. The budgets hold at the longer
       distances (about 290 ps against 400 ps for the responses).
     - This table, ``doc/floorplan_top.rst``, ``doc/floorplan.rst``.
   * - SR-9
     - The top's M5 straps in the middle channel cover about 50 of each
       bank's M5 pin tracks in one mirror image or the other, and a pin
       there can only be reached through the 0.54 um gap at the bank edge.
     - low
     - The bank leaves every track under a top strap free in both mirror
       images, and its pin stretch grows from 35.3 to 40.2 um. The
       builder's pins do the same for the straps above and below it.
     - ``flow/lib/pins.tcl``, the bank's placement log.

Review of release 1.1
---------------------

The change of release 1.1 (CTRL.UPDATES_OFF and the spare cells) was
reviewed from the requirements, the plan and the specification alone,
before its layout was signed off. The review worked the cycle band of the
outcome table through the pipeline for raises and lowers and found it
right. It showed these faults.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - A later change that takes its register from a spare plain flip-flop
       leaves that register on no scan chain, so faults in its input logic
       cannot be tested, and the scan shift simulation still passes.
     - high
     - The spare flip-flops are scan flip-flops (SDFHx1). A change that
       uses one stitches it into the nearest chain.
     - ``scripts/spare_reach.tcl`` (cell kinds of every cluster),
       ``make scan-shift``.
   * - ER-2
     - A spare flip-flop clocked from the nearest leaf can land on a gated
       leaf (a counter's), and then misses writes made while that gate is
       off: CTRL written with 0x5 in a cycle without a lower reads back 0x1.
     - medium
     - The specification asks for a leaf whose gate is enabled whenever the
       new register loads, which for a plain register is an ungated leaf.
     - No test yet, since no spare is used. The rule stands in the
       specification, section Spare cells, for the change that first uses
       one.
   * - ER-3
     - No outcome was given for a victim read and a sample write to one
       filter entry in one cycle (lookups at cycles 100 and 101 sampling
       one filter index). Reading the old word lowers its record, reading
       the new sample does not.
     - medium
     - The outcome table gives it: the victim read sees the new sample.
     - A directed case in the bench (see ``runs/bench_and_mutants.rst``,
       Release 1.1).
   * - ER-4
     - The table said that an update sent before the bit was set still
       completes, but a raise held behind lookups in its bank can still be
       dropped as stale after the acknowledge.
     - low
     - Such an update is handled as usual in its bank, and may be performed
       or dropped after the acknowledge.
     - ``+test=updates_off``.
   * - ER-5
     - The reach rule did not say which distance it meant. A cell 45 um
       away in a straight line can need 64 um of wire along the grid.
     - low
     - The rule is a straight-line distance of 45 um, and the wire length
       that follows from it (about 64 um) is given.
     - ``scripts/spare_reach.tcl``.
   * - ER-6
     - CTRL holds the one-shot CLEAR with two mode bits. Software of
       release 1.0 that clears the counters with 0x3 turns UPDATES_OFF off,
       and 0x6 turns bursts off.
     - low
     - The register section says that every write sets both mode bits and
       gives the values to write.
     - ``+test=registers`` (CLEAR written with bit 2).
