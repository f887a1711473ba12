Samfya-PF specification
=======================

Samfya-PF is an epoch-based temporal prefetcher for one server LLC slice. It
watches the slice's demand misses, groups each core's misses into epochs,
stores each closed epoch as a record under the trigger of the epoch before
it, and replays a record as one prefetch burst when that earlier trigger
misses again. The server processor has 64 slices with one instance each.
The design is built in ASAP7 at 900 MHz as a top level with two kinds of
hardened partition: the builder, placed once, and the metadata bank, placed
four times. It holds about 113,000 cells and 26 SRAM macros.

What can be seen at the pins, with every cycle rule, is in
the Samfya-PF interface. This page gives the structure, the partitions and
their ports, the memories, the floorplan and the clocking.

Levels
------

========== ============ ====== ================ ==============================================
Level      Module       Placed Cells (estimate) Macros
========== ============ ====== ================ ==============================================
top        samfya_pf    once   10,000           none
builder    pf_builder   once   23,000           5 x fakeregfile_64x64, 1 x fakeregfile_128x64
bank       pf_bank      4      20,000           4 x fakeram_256x64, 1 x fakeram7_256x34
========== ============ ====== ================ ==============================================

The bank instances are ``u_bank0`` to ``u_bank3`` and the builder is
``u_builder``. Every SRAM is behind a wrapper (``pf_rec_sram``,
``pf_tag_sram``, ``pf_ctx_rf``, ``pf_filter_rf``) and every clock gate
behind ``pf_clock_gate``, which holds one ``ICGx1_ASAP7_75t_R`` with
``scan_en`` on its test enable.

The bank's write buffer depth ``WB_DEPTH`` is a parameter of ``pf_bank``
(4 to 6, default 6). It is never overridden where the bank is placed.

Size
----

The first synthesis of every level (flat, at the slow corner, before scan)
gave these cell counts, macros and partition instances not counted:

========== ============ ====================
Level      Cells        Placed
========== ============ ====================
top        9,823        once
builder    18,810       once
bank       14,723       4 times
total      87,525       with 26 SRAM macros
========== ============ ====================

The write buffer moves the bank's size most. A generic synthesis of the
bank alone gave 13,495 cells at a depth of 6, 12,178 at 5 and 11,016 at 4.
Even at 6, the top of the accepted range, the design stays 23% below the
planned 113,000 cells, so ``WB_DEPTH`` is 6, which brings it nearest.
Since then the top's stations have been split for each bank pair, and the
top synthesizes to 10,888 cells (2,924 flops), so the design holds 88,590.

Units
-----

========= ===================================================================================
Level     Units
========= ===================================================================================
top       event intake register, reset distribution, update gate, request hub (bank decode
          and one request station for each bank pair), response hub (one response station for
          each bank pair and their merge), burst output buffer, register port with
          configuration and counters
builder   design time, context pipeline with bypass, window compare, age and epoch close,
          lookup outcomes and replacement decision, request former, filter lookup,
          sampling and victim check, epoch issue queue
bank      request decode, write buffer with place and tag match, array arbiter, record
          valid bits and write generations, tag compare, trim, response register,
          tag update queue
========= ===================================================================================

Pipeline
--------

An event accepted at the pins in cycle a moves through these registers.
Every partition output is registered. A partition input may drive an SRAM
address through a short decode, which is why the partitions' input budgets
are derived from the top floorplan.

===== ============================================================= ========
Edge  Register or array                                             Level
===== ============================================================= ========
a     intake register                                               top
a+1   context and filter read, address from the builder's input     builder
a+2   request register after the epoch decision                     builder
a+3   request station of the addressed bank's pair                  top
a+4   record read, address from the bank's input                    bank
a+5   response register after tag compare, forwarding and trim      bank
a+6   response station of the answering bank's pair                 top
a+7   builder output register (issue queue bypassed when empty)     builder
a+8   burst output buffer                                           top
===== ============================================================= ========

Edge a+k ends cycle a+k. ``burst_valid`` is therefore high in cycle a+9,
which is the latency of 9 cycles that the requirements bound at 11. Because
one lookup is issued per cycle and every bank has the same latency, two
responses never meet at the merge.

Partition ports
---------------

Every partition output is a register output. ``rst_n`` of a partition is
driven by the top's first reset register and registered once more inside
the partition, so that every level's logic sees the same reset depth. A
partition takes requests from the second cycle in which its ``rst_n`` is
high.

Builder (``pf_builder``):

================ ===== ===== =====================================================
Port             Dir   Width Use
================ ===== ===== =====================================================
clk              in    1     clock
rst_n            in    1     reset from the top's first reset stage
scan_en          in    1     scan enable
scan_in          in    5     scan chain inputs
scan_out         out   5     scan chain outputs, tied low until insertion
evt_valid        in    1     event from the intake register
evt_data         in    48    event
cfg_window       in    15    WINDOW
cfg_victim_age   in    8     VICTIM_AGE
cfg_burst_enable in    1     CTRL.BURST_ENABLE
lkp_valid        out   1     lookup
lkp_bank         out   2
lkp_index        out   8
lkp_tag          out   20
lkp_core         out   6     core of the lookup's epoch
lkp_seq          out   3     epoch sequence number of that core
wr_valid         out   1     record write
wr_bank          out   2
wr_index         out   8
wr_tag           out   20
wr_slots         out   252   six slots, format as in a burst
upd_valid        out   1     raise or lower
upd_lower        out   1     1 for a lower
upd_bank         out   2
upd_index        out   8
upd_slot         out   3
upd_tag          out   20
upd_gen          out   2
rsp_valid        in    1     lookup response from the response station
rsp_bank         in    2
rsp_index        in    8
rsp_tag          in    20
rsp_gen          in    2     write generation of the place
rsp_core         in    6
rsp_seq          in    3
rsp_occupied     in    1     the place held a record
rsp_same         in    1     with the lookup's tag
rsp_conf         in    2     the occupant's confidence
rsp_burst        in    1     hit with at least one slot left after trimming
rsp_slots        in    252   slots after trimming, zero unless hit
bst_valid        out   1     burst to the output buffer
bst_ready        in    1     from the output buffer
bst_data         out   256   burst
ev_*             out   1     one-cycle pulses for the counters (below)
================ ===== ===== =====================================================

The builder's counter pulses are ``ev_lookup``, ``ev_hit``, ``ev_burst``,
``ev_burst_drop``, ``ev_miss_drop``, ``ev_rec_write``, ``ev_wr_refused``,
``ev_wr_kept``, ``ev_wr_unknown``, ``ev_raise``, ``ev_lower`` and
``ev_victim_skip``. Each is high for one cycle per occurrence.

Bank (``pf_bank``), with the bank already decoded by the request hub:

================ ===== ===== =====================================================
Port             Dir   Width Use
================ ===== ===== =====================================================
clk              in    1     clock
rst_n            in    1     reset from the top's first reset stage
scan_en          in    1     scan enable
scan_in          in    4     scan chain inputs
scan_out         out   4     scan chain outputs, tied low until insertion
cfg_threshold    in    2     THRESHOLD
lkp_valid        in    1     lookup for this bank
lkp_index        in    8
lkp_tag          in    20
lkp_core         in    6     carried to the response
lkp_seq          in    3     carried to the response
wr_valid         in    1     record write for this bank
wr_index         in    8
wr_tag           in    20
wr_slots         in    252
upd_valid        in    1     raise or lower for this bank
upd_lower        in    1
upd_index        in    8
upd_slot         in    3
upd_tag          in    20
upd_gen          in    2
rsp_valid        out   1     response, two cycles after the lookup
rsp_index        out   8
rsp_tag          out   20    the lookup's tag
rsp_gen          out   2
rsp_core         out   6
rsp_seq          out   3
rsp_occupied     out   1
rsp_same         out   1
rsp_conf         out   2
rsp_burst        out   1
rsp_slots        out   252
ev_wb_drop       out   1     counter pulses
ev_wb_merge      out   1
ev_upd_drop      out   1     one pulse per dropped update; two in one cycle count as 2 (see below)
ev_upd_drop2     out   1     second drop in the same cycle
ev_upd_stale     out   1
================ ===== ===== =====================================================

A bank can drop an arriving update and a decay in the same cycle, so it
has two drop pulses and the top adds both.

The banks form two pairs, banks 0 and 1 (west) and banks 2 and 3 (east).
The top's request hub registers the builder's three request channels and
raises the valid of the addressed bank only. It keeps one copy of the
request fields for each pair, which loads only for a request to that pair,
so that no request wire reaches both pairs. In front of the hub, the
update gate discards the builder's raise or lower while CTRL.UPDATES_OFF is
1, together with its ``ev_raise`` or ``ev_lower`` pulse of the same cycle.
The bit acts from the cycle in which its write is acknowledged, on the
update that the builder presents in that cycle. Its response hub has one
response station for each pair, which merges the pair's two responses by
AND-OR and adds the bank number. The two stations' outputs are ORed,
gated by their valids, on the way to the builder. At most one bank answers
in a cycle, so at most one station is valid.

Memories
--------

============================ ===== ======= =================================================== ===============
Macro                        Count Level   Use                                                 Power (900 MHz)
============================ ===== ======= =================================================== ===============
fakeregfile_64x64            5     builder contexts, one 64-bit word of each in every macro     1.0 mW
fakeregfile_128x64           1     builder sample filter                                       1.4 mW
fakeram_256x64               16    bank    record slots, a quarter of a record in every macro   2.0 mW
fakeram7_256x34              4     bank    record tag words                                    1.2 mW
============================ ===== ======= =================================================== ===============

The macros have one typical timing view (218 ps clock to output, 50 ps
setup and hold), so sign-off derates them by 10%. Their pins are on the
west edge on M4, so they are placed R0 or MY, facing the logic that uses
them.

Valid bits for the 64 contexts, the 1,024 records and the 128 filter
entries are flip-flops cleared by reset, so that no uninitialised array
word reaches a control output. The array models in ``rtl/models`` return
garbage after any cycle that was not a read, and on a register file read
of the word written at the same edge, so that a missing bypass fails in
simulation.

Context format
--------------

A context is 320 bits in five 64-bit words, one in each context register
file.

======= ======= =====================================================
Word    Bits    Field
======= ======= =====================================================
0       40:0    key trigger
0       41      key valid
0       44:42   address count of the open epoch, 1 to 6
0       60:45   start time of the open epoch
1 to 4  255:0   six addresses of 41 bits, address i in bits 41i+40:41i of words 1 to 4 taken as one 256-bit field
======= ======= =====================================================

The context's valid bit, its 2-bit age, its epoch sequence number (3 bits)
and its two lookup outcomes (5 bits each: known, occupied, same,
confidence) are flip-flops. An append writes one address and the count
under the write mask. An epoch close writes the whole context.

Design time and age
-------------------

The builder's 16-bit design time advances every cycle. Its reset value is
chosen so that it equals an event's time stamp in the event's handling
cycle (Samfya-PF interface, Timing of an event). Each context's age is cleared when its epoch
opens and advanced, saturating at 3, at every edge where bit 15 of the time
changes. An age of 2 or more closes the epoch whatever the 16-bit
difference says. The window is 15 bits wide, so an idle core can never seem
to be inside its window.

Clocks
------

There is one clock, ``clk``. The modes are ``func`` (1.111 ns) and
``shift`` (10 ns, ``scan_en`` held at 1). ``clk`` enters near the middle of
the north edge. The top's tree drives the five partition clock pins and the
top's registers. SRAM clock pins are taken off the tree during clock tree
synthesis and hung on the register tree afterwards, so that each SRAM is
clocked close to the flops that capture its data. Skew must stay within
100 ps and insertion delay within 595 ps across both levels.

Every register group of eight bits or more with a load enable is clock
gated through ``pf_clock_gate``. A clock gate's enable includes reset, so
that gated registers are cleared too.

Reset
-----

``rst_n`` is synchronous and active low. The top registers it once
(``rst_stage1``) and sends that register to every partition's ``rst_n``
and to its own second stage. Each level registers it once more and resets
its logic from that second stage, so every level enters and leaves reset on
the same edge. The minimum reset length and the behaviour of each port are
in the Samfya-PF interface, section Reset.

Scan
----

Every flip-flop is a scan flip-flop. Each level has its own chains and its
own scan ports in its RTL, with the scan outputs tied low until insertion.

======= ====== =================== ======================
Level   Chains Top pins            Flops per chain
======= ====== =================== ======================
top     3      scan_in[2:0]        975 (release 1.0: 974 to 975)
builder 5      scan_in[7:3]        789 to 790
bank b  4      scan_in[11+4b:8+4b] 729 to 730
======= ====== =================== ======================

In release 1.1 the UPDATES_OFF flip-flop joins chain 0 of the top, next
to BURST_ENABLE, which takes that chain from 974 to 975 flip-flops. The
bank's tag update flag joins the bank's chain 0, next to the update
engine's phase register, which takes that chain from 729 to 730
flip-flops. ``scan_out`` uses the same bit numbers. Sign-off holds ``scan_en`` at 0 in
``func`` and at 1 in ``shift`` by case analysis. The flow's own constraints
leave ``scan_en`` free, so that shift paths are timed and get hold repair.

The spare flip-flops described below are the one exception. They are scan
flip-flops that no chain passes through until a change uses one.

Spare cells
-----------

Every level carries clusters of spare cells, so that a later change can be
made in the metal layers alone. Each cluster holds the cells below, all of
the RVT flavour. Every input, including a flip-flop's D and clock pins, is
tied low by the cluster's own TIELO cells, and every output is left open.

============ ===== ==========================================================
Cell         Count Use
============ ===== ==========================================================
SDFHx1       2     a register bit or a two-bit field, with scan
NAND2x1      2     decode and gating
NOR2x1       2     decode and gating
INVx2        2     polarity, and the select of a multiplexer
AOI22x1      1     two-way select or masked merge
OAI22x1      1     two-way select or masked merge
XOR2x1       1     compare and parity
AO22x1       1     a 2:1 multiplexer with a spare inverter (the PDK has no MUX2)
BUFx2        1     a repeater or a fanout split
TIELOx1      3     hold the 33 inputs low, at most 12 each
TIEHIx1      1     a spare logic 1, output open
============ ===== ==========================================================

The mix is sized on the change of release 1.1, which took one flip-flop,
one buffer and 14 gates of two or three inputs, so that two neighbouring
clusters carry a change of that size. Clusters are placed in rows that only fill cells held, so that every
standard cell of the level is within 45 um of a cluster centre in a
straight line. A wire along the routing grid from such a cell to a spare
is then at most about 64 um long, which a BUFx2 drives within the slew
limit at the slow corner.

A spare flip-flop's clock pin is tied low, so that the spares add no load
to the clock tree and leave its skew as it is. A change that uses one
connects the clock pin to a leaf net of the tree whose clock gate is
enabled in every cycle in which the new register must load, which for a
plain register means an ungated leaf, and must be timed with that load.
It also stitches the flip-flop into the nearest chain, so that the
design stays fully scanned, and the scan shift simulation then follows the
chain's new length. Spare cells are named
``spare_NN_KIND_INDEX``, where NN is the cluster number.

Budgets
-------

============================================ ==========================
Item                                         Figure
============================================ ==========================
period                                       1,111 ps at SS, 0.63 V, 100 C
setup and hold uncertainty                   30 ps and 8 ps
OCV                                          5% early and late on cells and nets
SRAM clock to output after derate            about 240 ps
logic and wire after an SRAM read            at most 650 ps
SLVT share                                   at most 25% of cells
static IR drop                               2.5% top, 0.5% each partition
============================================ ==========================

The 650 ps after an SRAM read comes from 1,111 - 30 (uncertainty) - 240
(clock to output) - 30 (setup of the capturing flop), which leaves 811 ps,
less about 160 ps kept for skew between an SRAM and its capturing flops
and for the 5% derate on the rest.

RTL freeze
----------

The RTL is frozen. Every later change needs a reason from a report, a
review finding or a failing test, named in its commit and its run record.
The last changes before the freeze split the top's request and response
stations for each bank pair, to answer review finding SR-5.

The outline is frozen with it. Each partition's die height is set by its
macro row and its width by its starting utilization (cells and macros
over the core, from the first synthesis), rounded up to 0.432 um, with
the core 2.16 um inside the die. The top's die is built from the
partitions, three channels of 11.880 um, a pin strip of 9.990 um and the
same 2.16 um inset. The derivation is given in the partition and top
floorplans.

========== ================ ================ ============== ========================================================
Level      Width (um)       Height (um)      Area (um2)     Derived from
========== ================ ================ ============== ========================================================
bank       188.784          58.320           11,009.9       (1,983.7 + 3,184.0) um2 / 0.52 / 54.00 um, plus 4.32 um
builder    198.720          42.120           8,370.1        (2,514.2 + 1,451.3) um2 / 0.54 / 37.80 um, plus 4.32 um
top        393.768          196.830          77,505.4       2 banks and the column across, 2 bank rows, the builder,
                                                            the middle and upper channels and the pin strip up
========== ================ ================ ============== ========================================================

The top's outline is 2.00 to 1.
