Partition floorplans
====================

Both partitions are long, thin rectangles whose height is set by their
macro row and whose width follows from the synthesized area. Every macro
stands on the south edge of the core with its pins facing the logic that
uses it, and every signal pin sits where the top floorplan brings the
matching wires. The scripts find the macros and ports by master and port
name, so they hold as the RTL changes. This page explains how the numbers
were reached and how you rebuild them.

Building the partitions
-----------------------

The flow runs OpenROAD-flow-scripts on the ASAP7 platform, driven by the
top-level ``Makefile``. Each partition builds in its own folder,
``build/pf_bank`` or ``build/pf_builder``, with ``results``, ``logs``,
``reports`` and ``objects`` below it.

=================== ==========================================================
Target              Result
=================== ==========================================================
``bank-synth``      ``results/1_2_yosys.v`` and ``results/1_synth.odb``
``bank-floorplan``  outline, macros, taps, power grid and scan flops (``results/2_floorplan.odb``)
``bank-place``      chains, pins, global and detailed placement (``results/3_place.odb``),
                    then ``reports/place_summary.txt`` and ``pf_bank_place.png``
``bank-cts``        clock tree with timing repair (``results/4_cts.odb``)
``bank-report``     the placement report again
``bank-check``      the placed bank held to its floorplan and scan targets
``bank-clean``      removes ``build/pf_bank``
``partitions``      both partitions through placement
=================== ==========================================================

The builder has the same targets under ``builder-``. ``NUM_CORES`` sets the
threads of each OpenROAD run (8 by default). When you run both partitions
side by side, give each ``NUM_CORES=4``.

The files below ``flow/`` are arranged by stage:

=============================== ==============================================
File                            Stage
=============================== ==============================================
``flow/partition.mk``           settings shared by both partitions
``flow/NAME/config.mk``         sources, macros and outline of one partition
``flow/lib/outline.tcl``        die and core from the synthesized area
``flow/lib/scan_swap.tcl``      every flop made a scan flop, after floorplan
``flow/NAME/floorplan.tcl``     macro places and orientations
``flow/lib/pdn.tcl``            power grid
``flow/lib/scan_stitch.tcl``    chains stitched by location, after global placement
``flow/NAME/pins.tcl``          pin regions, ahead of pin placement
``flow/lib/supplies.tcl``       supply pins of added cells connected, after detailed placement
``flow/NAME/clock.tcl``         clock wire model and SRAM clock pins, ahead of the tree
``flow/lib/post_cts.tcl``       constraints read again and timing repaired, after the tree
``flow/lib/report_place.tcl``   placed report
``flow/lib/picture.tcl``        placed picture
=============================== ==============================================

Outline
-------

The die height is fixed by the macro row. The width is the synthesized
area of cells and macros divided by the utilization and by the core height,
rounded up to 0.432 um (8 sites and 9 M5 tracks). The core is inset 2.16 um
on every side, which is both 8 rows of 0.27 um and 45 M4 tracks of
0.048 um, so a macro placed flush with the core edge has its pins on the M4
track grid. ``flow/lib/outline.tcl`` makes this calculation at the start of
the floorplan step and prints it.

=================================== =================== ===================
Figure                              Bank                Builder
=================================== =================== ===================
synthesized cell area               1,983.7 um2         2,514.2 um2
macro area                          3,184.0 um2         1,451.3 um2
utilization                         52%                 54%
core height                         54.00 um            37.80 um
core width (calculated)             184.03 um           194.27 um
die                                 188.784 x 58.320 um 198.720 x 42.120 um
=================================== =================== ===================

The utilization counts cells and macros over the core, before scan. Swapping
every flop for a scan flop and adding taps raises it to 54.9% in the bank
and 59.1% in the builder after placement. The bank is 3.8 um wider than the
first plan of 185 um, so the bank block of the top grows to about
2 x 188.8 + 12 = 389.6 um. The builder is 3.7 um wider than its 195 um.

Metadata bank
-------------

As in the usual flow for mixed-size designs, the macros are placed first
and fixed, the rows under them are cut, and the standard cells are placed
around them afterwards (ICCAD04 Mixed-size Placement Benchmarks, section
II). Here the macro places are computed by script from the data flow
rather than by a macro placer.

The four record quarters (``fakeram_256x64``, 16.72 x 42 um) and the tag
array (``fakeram7_256x34``, 8.93 x 42 um) stand in one row along the south
edge, flush with the west and south core edges. All five are mirrored (MY),
so their pins face east, towards the pin edge and the logic that reads
them. The row pitch comes from power. No 50 um bump tile may hold more than
two ``fakeram_256x64``, whatever the tile grid's offset, so the gap from one
record array to the next but one must be at least 50 um. That needs a pitch
of at least (50 + 16.72) / 2 = 33.36 um, and 33.696 um is used. The tag
array stands first, at the west end, and the record quarters follow it
eastward. Every wire of the row runs east to the logic over the macros,
and a record quarter carries about 140 of them against the tag array's 80,
so the heavy record buses take the shortest way. With the tag array at the
east end, the first global route left 6 overflows over it (see the bank's
route trial in ``runs/``); in this order it left none.

========================= ======== ============== =====================
Macro                     Orient   x (um)         Faces
========================= ======== ============== =====================
tag array                 MY       2.160          channel 1
record quarter 0          MY       35.856         channel 2
record quarter 1          MY       69.552         channel 3
record quarter 2          MY       103.248        channel 4
record quarter 3          MY       136.944        east region
========================= ======== ============== =====================

Each record quarter faces a channel of 16.98 um (the tag array one of
24.77 um), and a strip of 12 um runs over the
row on the north side. The east region, 40.75 um wide and as tall as the core,
holds the request decode, the write buffer and the response register next
to the pins. Rows stop 3 um beside and 2 um above a macro.

Every bank signal pin is on the north edge, packed against the east end,
and on M5 alone. Placed as ``u_bank0`` (MX), ``u_bank1`` (R0), ``u_bank2``
(R180) and ``u_bank3`` (MY), the four copies line the top's middle channel
beside the column with their pins, and the two copies of a pair have each
pin at the same x. A pin on one vertical layer lands on the top's tracks in
every orientation: in a copy mirrored about y, a pin at x in the bank lands
at X + W - x, so the M5 track offset of 0.012 um holds once X + W is
0.024 um more than a multiple of 0.048 um. With the bank's width of
188.784 um (a multiple of 0.048 um) and the column of 11.880 um, the east
copies' origin of 202.824 um meets that. Pins on M4 and M6 together could
not all be on track in the mirrored copies (Design review, finding SR-5).

The 669 pins stand one M5 track apart (0.048 um). The top's M5 straps
cross the middle channel every 5.4 um, and a pin on a track under one of
them could not be reached on M5 from the channel. About an eighth of the
tracks lie under a strap in one of the two mirror images, so those tracks
are left free in both (``strap_stretches`` in ``flow/lib/pins.tcl``) and
the stretch is an eighth longer than the 35.3 um that the pins with 10% to
spare would need: 40.2 um, from 146.4 um to 186.6 um, over the east
region. Each group gets a share of the free tracks sized by its pin count,
from west to east: record writes (281), nearest the record arrays, then
clock, reset, scan, threshold and counter pulses (18), the response (297),
tag updates (35) and the lookup (38), nearest the corner.

Epoch builder
-------------

The five context words (``fakeregfile_64x64``, 8.36 x 28 um) and the filter
(``fakeregfile_128x64``, 8.36 x 33.6 um) stand along the south edge in two
groups of three, one at each end, with their pins facing the centre. The
centre holds the epoch decision, the request registers, the issue queue and
the hub pins, and the south centre must stay free for those pins. The west
group holds context words 0 and 1 and then the filter, mirrored (MY), since
the filter is read with the event's address from the north-west pins and
written from the response at the centre. The east group holds context words
2 to 4 in R0. Each group carries at most 3.4 mW of arrays and the groups
stand about 96 um apart, so the arrays are spread over two bump tiles.

A register file has about 200 pins on one 28 um edge, so each faces a
channel of 12.096 um (a pitch of 20.456 um).

============================ ======== ============
Macro                        Orient   x (um)
============================ ======== ============
context word 0               MY       2.160
context word 1               MY       22.616
filter                       MY       43.072
context word 2               R0       147.008
context word 3               R0       167.464
context word 4               R0       187.920
============================ ======== ============

The builder's pins follow the top floorplan, where the builder sits
centred under the burst pins against the north pin strip. Pins on the
north and south edges stand two M5 tracks apart (0.096 um).

=================================================== ====== ======================
Group                                               Edge   Stretch (um)
=================================================== ====== ======================
``evt_*`` (49), ``cfg_*`` (24)                      north  10.0 to 17.7
``clk``, ``rst_n``, ``scan_*`` (13)                 north  21.7 to 23.1
``bst_*`` (258)                                     north  85.7 to 113.0, centred
``ev_*`` (12)                                       north  117.0 to 118.3
``lkp_*``, ``wr_*``, ``upd_*``, ``rsp_*`` (659)     south  64.6 to 134.2, centred
=================================================== ====== ======================

Power grid
----------

The grid ends on M6, and its M6 straps are the partition's supply pins. The
top reaches them with M7 straps, since over a partition the top owns only
M7. M1 and M2 follow the rails of every row. M5 straps 0.12 um wide and M6
straps 0.288 um wide run as one VDD and VSS pair every 5.4 um, which takes
about 7% of the M5 tracks and 14% of the M6 tracks. The macros' supply pins
are M4 bars across their full width, reached by the M5 straps that pass
over them. ``pdngen`` warns that it finds no room for an M4 to M5 via where
one M5 strap grazes the east edge of the westmost bank macro; every other
strap over that macro connects.

The builder has a denser grid of its own (``flow/pf_builder/pdn.tcl``).
Its rows beside the context arrays end 3 um short of them, and with the
bank's 5.4 um pitch the drop at those rail ends broke the builder's share
of the IR limit. Its M5 pairs stand every 1.728 um (36 tracks), and each
of the five context arrays gets a macro grid with an M5 pair every
1.152 um, joined to its M4 bars and to M6. The M6 straps keep the bank's
pattern, since they are the pins that the top lands on. The builder's drop
went from 1.164% to 0.312% (sign-off runs before and after, recorded in
``runs/builder_ir.rst``), and its M5 straps take 17.2% of the tracks.

Taps come from the platform's script, every 25 um in a checkerboard, with a
tap at each end of every row segment. No cell is further than the kit's
30 um from a tap, as the early sign-off run confirms.

Port budgets
------------

Every partition port has an input or output delay in its constraints,
counted from the mean clock arrival at the partition's registers
(``at_mean_arrival``). Each port is driven by ``BUFx2_ASAP7_75t_R``, and
outputs are loaded with 5 fF unless a long top wire sets a larger load.
The budgets are derived from the top floorplan and the routed top in
Partition budgets, interface by interface, with the pins in front of clock
gates apart.

The flow's constraints (``constraints/NAME.sdc``) leave ``scan_en`` free,
so that shift paths are timed and get hold repair. The sign-off modes
(``constraints/NAME_func.sdc`` and ``constraints/NAME_shift.sdc``) hold it
at 0 and at 1 by case analysis and set the period to 1,111 and 10,000 ps.

Scan
----

Synthesis maps every flop to ``DFFHQNx1`` to ``DFFHQNx3`` (``DFFHQx4`` is
barred, since it has no scan twin). After the floorplan, each is rebuilt as
the ``SDFH`` cell of the same drive and threshold voltage with ``scan_en``
on SE, because the stock ``scan_replace`` crashes on ASAP7. After global
placement the flops are cut into one vertical band per ``scan_in`` port with
equal counts, and each band is walked in rows of 4.32 um in alternating
direction. ``reports/scan_chains.txt`` lists every chain in shift order.
Note that ``SDFH`` has only QN, so each stage inverts.

======== ======= ===================
Level    Chains  Flops per chain
======== ======= ===================
bank     4       729 or 730
builder  5       789 or 790
======== ======= ===================

Spare cells
-----------

Release 1.1 adds clusters of spare cells to each partition with the ECO
stage (``flow/lib/eco_release.tcl``, ``make eco-bank`` and ``make
eco-builder``), on the release 1.0 database. The specification gives the
cluster's mix and the reach rule. The stage plans the clusters as a
greedy cover of the standard cells with a radius of 45 um, and places each
cell on sites that only fillers and decaps held, which it removes. No
other cell moves. The bank's four places at the top all carry its
clusters.

========= ======== ===== ================================================ ==================
Level     Clusters Cells Cluster centres (um)                             Furthest cell (um)
========= ======== ===== ================================================ ==================
bank      4        68    (48.6, 46.4), (57.2, 33.5), (132.8, 33.5),       43.9
                         (150.1, 46.4)
builder   3        51    (27.0, 33.5), (98.3, 20.5), (154.4, 33.5)        44.0
========= ======== ===== ================================================ ==================

.. figure:: ../runs/pictures/pf_bank_spares.png
   :width: 100%

   The bank of release 1.1, with its four spare clusters in green
   (``flow/lib/spare_picture.tcl`` on ``build/eco/pf_bank/results/6_final.odb``).
