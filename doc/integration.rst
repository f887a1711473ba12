Integration notes
=================

Samfya-PF is placed once beside each of the 64 LLC slices. It is a hard
block of 393.768 by 196.830 um whose long north edge abuts the slice, and
every signal pin lies on that edge in the slice's bit order. Inside it,
the epoch builder lies under the pins and the four metadata banks lie
behind it, two by two, each a hardened partition of its own. You place and
connect the block as one macro. The ports, formats and cycle rules are in
the Samfya-PF interface, and the structure behind them in the Samfya-PF
specification.

The figures on this page come from the tenth build, the ``make
signoff`` run recorded in "Tenth build: make signoff from an empty build
folder, stopped once and resumed", and from the release runs of the
sign-off command on its databases ("Release 1.0 run"). The tenth build has
the same figures as the ninth and eighth. The block is signed off, see
Status below.

Hand-off views
--------------

``make handoff`` gathers the views of every level into ``build/handoff``,
after ``make signoff`` has built them. It rebuilds no stage of the flow,
and it fails, naming the file, when a view is missing or was not written
from its level's final database. ``manifest.txt`` in the same folder
gives each file's size and SHA-256, the commit of the checkout, the date,
and the final database of each level with the sign-off verdict recorded
for it.

============================== ======================================================
File                           Contents
============================== ======================================================
``LEVEL.gds``                  layout; the top's holds both partitions' layouts
``LEVEL.lef``                  abstract with pins, obstructions and supply straps
``LEVEL_CORNER.lib``           timing model at the slow, typical and fast corner
``LEVEL.v``                    routed netlist without fill and tap cells
``LEVEL_CORNER.spef``          parasitics of the level's own wires, per corner
``LEVEL_MODE.sdc``             constraints of the ``func`` and ``shift`` modes
============================== ======================================================

``LEVEL`` is ``samfya_pf`` for the block and ``pf_bank`` or ``pf_builder``
for the partitions. You need the partitions' files only to time the block
flat. Every abstract, model and netlist of the top treats the partitions
as macros.

Each abstract has an obstruction over the level on every layer that the
level uses, from M1 up to at least M6 in a partition and M7 in the block,
and ``make handoff`` fails on an abstract that lacks one. The block's own
flow reads copies of the partitions' abstracts without the M6
obstruction, because it blocks M6 over each partition itself. Those
copies are not delivered.

Outline and pins
----------------

The outline is a rectangle of 393.768 by 196.830 um (2.00 to 1, frozen at
RTL freeze). Signals route on M2 to M7 inside the block, and M8 and M9
carry power only. All 438 signal pins are on M5 on the north edge, 0.024 um
wide and 0.084 um deep, three tracks (0.144 um) apart. Inside a channel the
order is valid, ready, then data from bit 0 up.

=============== ======================================================== ==== ===================
Group           Ports, west to east                                      Pins x (um)
=============== ======================================================== ==== ===================
events          evt_valid, evt_ready, evt_data[0] to [47]                50   89.532 to 96.588
burst           burst_valid, burst_ready, burst_data[0] to [255]         258  159.708 to 196.716
clock and reset clk, rst_n                                               2    196.860, 197.004
register port   reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata 79   297.324 to 308.556
scan            scan_en, scan_in[0] to [23], scan_out[0] to [23]         49   312.540 to 319.452
=============== ======================================================== ==== ===================

The x figures are pin centres, read from the block's abstract. ``clk``
lies on the track at the middle of the edge.

Clock
-----

``clk`` runs at 900 MHz (1.111 ns) in the ``func`` mode and at 100 MHz
(10 ns) in the ``shift`` mode, with ``scan_en`` at 1. Its pin loads the
driver with 4.93 fF at the slow corner. The block's own tree runs from
``clk`` to every register of all its levels. The specification limits
skew to 100 ps and insertion delay to 595 ps across both levels.

================================================ ============ ============ ============
Figure                                           SS           TT           FF
================================================ ============ ============ ============
mean clock arrival at the top's registers        471.9 ps     358.4 ps     293.7 ps
insertion delay, latest register, all levels     569.6 ps     441.1 ps     369.6 ps
skew across all levels                           97.2 ps      84.7 ps      79.8 ps
skew at the top's port registers                 30.6 ps      25.0 ps      22.2 ps
================================================ ============ ============ ============

The mean arrival and port skew come from the top's sign-off, and the
insertion delay and skew across levels from the flat timing of the same
build. Both are within the specification's limits. The top balances its
registers to the middle of each partition's tree.

The Liberty views carry no source latency. Their clock pin holds the
block's clock tree path, which the tool writes from the tree it times.

============ ========================== ==========================
View         min clock tree path (ps)   max clock tree path (ps)
============ ========================== ==========================
slow         417.5 rise, 466.7 fall     214.2 rise, 236.0 fall
typical      317.3 rise, 337.1 fall     170.1 rise, 183.6 fall
fast         259.8 rise, 268.6 fall     144.1 rise, 153.6 fall
============ ========================== ==========================

The top's minimum lies above its maximum in every view. The timing model
takes the sink of least and of greatest latency with the partitions'
internal latency counted, and writes only the top's own part of each,
without derates. The earliest sink is a top register, and the latest a
bank's clock pin, whose 310 ps inside the bank (slow view) is left out.
The record of the views' input checks, section "Clock tree path of the
top's views", shows this at each corner. The two arcs are therefore no
range of insertion delay: balance your tree against the mean arrival and
the insertion delay above, not against the views' clock tree path.

Reset
-----

``rst_n`` is synchronous and active low, and resets the whole block, which
has one clock domain. Hold it low for at least 2 cycles. The top registers
it once and each level once more, so every level enters and leaves reset
on the same edge. ``evt_ready`` falls in the third cycle after ``rst_n``
falls and rises in the third cycle after ``rst_n`` rises, which is the
first cycle in which an event or a register request is taken. Once it has
risen, ``evt_ready`` never falls outside reset, so you need no buffer in
front of the event channel. The Samfya-PF interface, section Reset, gives
every port's behaviour.

Scan
----

Every flip-flop is a scan flip-flop, and every clock gate takes
``scan_en`` as its test enable, so all registers shift. Hold ``scan_en``
at 0 in the ``func`` mode. The chains were shifted through on the routed
block of the tenth build (all 24 flushed).

======= ====== ================================= =================
Level   Chains Ports                             Flops per chain
======= ====== ================================= =================
top     3      scan_in[2:0], scan_out[2:0]       974 to 975
builder 5      scan_in[7:3], scan_out[7:3]       789 to 790
bank b  4      scan_in[11+4b:8+4b], same outputs 729 to 730
======= ====== ================================= =================

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal and
0.63 V at the slow corner. Both are pins on M9, as 2.0 um straps on a
6.0 um pitch with the nets alternating every 3.0 um (64 VDD and 65 VSS
straps). Connect them from your bumps or grid above M9. M8 holds the
block's own mesh.

The static drop was analysed with the chip feeding each net through 16 um
bump pads on a 50 um pitch, with every M9 strap point under a pad fed
(264 VDD and 162 VSS feed points). The 3% limit of the specification is
shared as 2.5% for the top grid and 0.5% inside each partition, because
the drops of the levels add.

=============== ============= ================== =========================
Level           Power         Static drop        Run
=============== ============= ================== =========================
samfya_pf       154.4 mW      2.24% VDD, 1.82%   tenth build
                              VSS (limit 2.5%)
pf_bank         25.4 mW       0.465% (0.5%)      tenth build
pf_builder      46.6 mW       0.316% (0.5%)      tenth build
=============== ============= ================== =========================

The block's power includes its five partitions. The SRAMs draw most of
it, and their power rests on the specification's per-macro assumptions at
900 MHz (2.0 mW for a 256x64, 1.2 mW for a 256x34, 1.0 mW for a 64x64
two-port and 1.4 mW for a 128x64 two-port array) added to their Liberty
power, so every figure in this table is an estimate. The most power in one
50 um bump tile is 20.5 mW (tenth build).

Port budgets
------------

Each port's delay outside the block counts from the mean clock arrival at
the top's registers (471.9 ps at SS, above). Each input is taken as driven
by a ``BUFx2_ASAP7_75t_R`` and each output as loaded with 5 fF. The
constraints of each mode in the hand-off hold these budgets with the
reference register resolved.

=============================== =========== ============ =================
Ports                           Input (ps)  Output (ps)  Input load (fF)
=============================== =========== ============ =================
``evt_*``                       440         440          0.78 to 1.40
``burst_*``                     500         500          2.33
``reg_*``                       555         555          up to 12.64
``rst_n``                       555                      1.91
``scan_*``                      300         300          up to 5.72
=============================== =========== ============ =================

The input loads are those of the slow view. The budgets of the partitions,
and their slack in each of the four bank places and in the builder, are in
the Top floorplan, section Port budgets.

Limits of the views
-------------------

* The SRAMs have one typical timing view, used at every corner with a
  derate of 0.90 early and 1.10 late on their cell delay. Every figure that
  rests on SRAM timing is therefore an estimate, the partitions' slack on
  paths through an SRAM and the arcs of their Liberty views among them.
* The input checks of every view include the level's own derates, which
  the tool that writes the models leaves out, and were timed again with
  them when the view was written. Inputs in front of a clock gate carry a
  50 ps slew limit (``max_transition``), at which the slow view takes
  their checks. At the top these are ``burst_ready``, ``evt_valid`` and
  ``reg_req``. Keep the slew at those pins below the limit, or the views'
  setup checks on them no longer hold.
* The SRAMs have no layout in the kit. The GDS refers to their structures
  by name and holds no shapes for them, so you must merge the memories'
  own layouts before a chip-level DRC or LVS.
* The kit's extraction rules have one corner, so the three parasitics
  files of a level hold the same values.
* A level's parasitics cover its own wires only. To time the block flat,
  read the top's parasitics first and then each partition's under its
  instance, because a later file at the top would start each boundary net
  afresh.
* The typical corner is timed flat only as a report outside ``make
  signoff`` (``make -f flow/top.mk flat-timing-typical``), and the top's
  own sign-off times it only for slack and slew.

Release 1.1
-----------

Release 1.1 adds CTRL bit 2, UPDATES_OFF, which discards every raise and
lower at the top while it is 1, and reads ID 0x53460002. Software that
writes CTRL must now keep bit 2 as it wants it, also when it sets CLEAR
(the Samfya-PF interface, section Registers). Ports, pin places, outline,
budgets and the scan ports are those of release 1.0. The top's scan
chain 0 and each bank's chain 0 are one flop longer, since they hold the
new registers.

The banks drop a tag update on any record write to its place from its
read step to its write step (the Samfya-PF interface, Bank cycle rules).
Release 1.0 could put an old tag word over a newer record instead, so
UPD_STALE can count more in release 1.1 under the same traffic.

Every level also carries spare cells for later changes in metal alone,
named ``spare_NN_KIND_INDEX``, with their inputs tied low and their outputs
open (the Samfya-PF specification, section Spare cells). They add about
8 um2 to the bank, 6 um2 to the builder, and no load to the clock tree.

The top's clock tree of release 1.1 has one buffer more: ``eco_clock_0``,
a BUFx24 beside the stage registers of ``u_regs``, drives 12 of them from
the same net as the buffer that drove them in release 1.0. The top of
1.1 was routed again as a whole, so its clock figures moved:

================================================ ============ ============ ============
Figure, release 1.1                              SS           TT           FF
================================================ ============ ============ ============
mean clock arrival at the top's registers        480.7 ps     367.3 ps     302.4 ps
insertion delay, latest register, all levels     575.0 ps     444.1 ps     372.5 ps
skew across all levels                           91.1 ps      77.4 ps      73.0 ps
skew at the top's port registers                 46.0 ps      38.5 ps      33.9 ps
================================================ ============ ============ ============

As for release 1.0, the mean arrival and port skew come from the top's
sign-off and the rest from flat timing of the same databases
(``runs/release_1_1.rst``); all are within the specification's limits
(port skew 55.55 ps). The other figures on this page, those of the pins,
budgets, reset, scan and power grid, hold for both releases; the views'
clock tree paths and the power figures are release 1.0's.

Status
------

Every level reaches SIGNOFF PASS in the tenth build's ``make signoff``
run and in the release runs of the sign-off command on its databases:
``pf_bank`` (setup +23.0 ps at
SS, hold +2.5 ps at FF), ``pf_builder`` (+18.8 ps, +5.2 ps) and
``samfya_pf`` (+37.7 ps, +18.0 ps, no pin over the slew limit). Flat
timing across the levels passes in both modes at SS, FF and TT (setup
+23.0 ps at SS, hold +3.3 ps at FF), with skew 97.2 ps and insertion
delay 569.6 ps at SS. The release notes list the known limits.

Release 1.1 is not signed off: no ``make signoff`` from an empty build
folder has finished at one commit. Its views come from ``make
signoff``'s stages given one by one (``runs/release_1_1.rst``), in which
every level gave SIGNOFF PASS, in sign-off and in the release runs:
``pf_bank`` (setup +17.1 ps at SS, hold +3.3 ps at FF),
``pf_builder`` (+17.0 ps, +5.2 ps) and ``samfya_pf`` (+25.7 ps, +6.1 ps,
clock slew at TT 35.3 ps). Flat timing passes in both modes at SS, FF and
TT (setup +22.6 ps at SS, hold +3.3 ps at FF), with skew 91.1 ps and
insertion delay 575.0 ps at SS.
