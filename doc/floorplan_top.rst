Top floorplan
=============

The top is a rectangle of two to one, built around its five partitions.
The builder lies against the pin strip on the north edge, which abuts the
LLC slice, and the four banks lie behind it, two by two, with a crossbar
column between them and a middle channel between their rows. Every bank
has its pins on the middle channel next to the column, and each bank pair
(west and east) has its own request station in the upper channel above
its pins and its own response station in the middle channel beside them.
All signal pins are on the north edge in the slice's bit order.

Outline
-------

The outline is derived from the partitions' own outlines, read from their
abstracts when the floorplan starts (``flow/samfya_pf/outline.tcl``), so it
follows the partitions whenever they change. The core sits 2.16 um inside
the die, as in the partitions, which is 8 rows and 45 M4 tracks. Channels
are whole rows and the column whole sites. South to north, the core holds
these rows.

============== ============== ===========
Row            Size           Height (um)
============== ============== ===========
south banks    bank height    58.320
middle channel 44 rows        11.880
north banks    bank height    58.320
upper channel  44 rows        11.880
builder        builder height 42.120
pin strip      37 rows        9.990
============== ============== ===========

West to east, the bank block is a bank, the column (220 sites, 11.880 um)
and a bank. With the outlines of the current partitions (bank 188.784 by
58.320 um, builder 198.720 by 42.120 um) the die is:

* 2 x 188.784 + 11.880 + 2 x 2.160 = 393.768 um wide
* 2 x 58.320 + 2 x 11.880 + 42.120 + 9.990 + 2 x 2.160 = 196.830 um high

That is 2.00 to 1. The plan's 386 by 196 um assumed banks 185 um wide. The
builder is centred, with its origin on the 0.432 um grid (8 sites and 9 M5
tracks), which leaves 95.5 um of west region and 95.3 um of east region
beside it.

Regions and channels
--------------------

============== ====================================== =============================================================
Region         Place (um, as built)                   Contents
============== ====================================== =============================================================
pin strip      y 184.68 to 194.67, full width         port buffers, intake register, burst output buffer
builder        x 97.63 to 296.35, y 142.56 to 184.68  ``u_builder``
west region    x 2.16 to 97.63, beside the builder    reset distribution, intake side
east region    x 296.35 to 391.61, beside the builder register port, configuration and counters
upper channel  y 130.68 to 142.56                     request stations (x 117.63 to 276.35, fenced), request wires
column         x 190.94 to 202.82                     merged responses (north half, no placed logic), clock and reset wires
middle channel y 60.48 to 72.36                       bank pins, response stations and their merge
============== ====================================== =============================================================

Every channel is 11.880 um as built, against the limit of 12 um.

The crossbar is laid out so that no bundle crosses the die's centre line
twice. Every request bit must reach both bank pairs and every response bit
comes from both, so about 650 nets cross that line, and only the upper
and middle channels carry horizontal wires there, about 500 tracks each.
The requests cross in the upper channel: the builder's request pins face
it, and each pair's copy of the request station stands in it above that
pair's pins, so that its outputs drop on M7 over the inner end of the
north bank to the pins. The responses cross in the middle channel, where
each pair's station merges its two banks beside their pins, and the
merged responses rise to the builder through the column.

The global placer does not converge with a fence in place (GPL-0305), so
the request stations are placed freely first and then moved into their
fence in the upper channel, each cell above the bank pins that it drives
(``flow/samfya_pf/station.tcl``). Buffers that timing-driven placement put
on their nets are taken off at that point and the nets are buffered again
by the repair after placement. The rest of the upper channel and the north
half of the column carry a soft placement blockage, which the global placer
honours and the detailed placer does not, so repair buffers can still be
legalized there. Detailed placement may move a cell up to 2,000 sites and
400 rows, since a repair buffer over a bank can lie 29 um from the nearest
row and the free rows of the upper channel up to 80 um along it.

Placement regions for whole units were tried and dropped. The detailed
placer keeps every cell that is not a member out of a region, even one of
type INCLUSIVE, and 2,132 port and repair buffers could then not be
legalized.

Partitions
----------

Each bank has its signal pins on its north edge, packed towards its east
end, in its own frame, all on M5. The orientations turn every copy's pin
edge to the middle channel and its pin end to the column, so the two
copies of a pair have each pin at the same x, and the east pair mirrors
the west pair about the column. All four see the same wires to their
stations, and one set of bank budgets holds for all of them.

========= ========== =========== ====================== ==========================================
Instance  Master     Orientation Lower-left corner (um) Pins
========= ========== =========== ====================== ==========================================
u_bank0   pf_bank    MX          2.160, 72.360          south edge, x 148.6 to 188.8
u_bank1   pf_bank    R0          2.160, 2.160           north edge, x 148.6 to 188.8
u_bank2   pf_bank    R180        202.824, 72.360        south edge, x 205.0 to 245.2
u_bank3   pf_bank    MY          202.824, 2.160         north edge, x 205.0 to 245.2
u_builder pf_builder R0          97.632, 142.560        south edge centre (requests and responses)
========= ========== =========== ====================== ==========================================

The partitions are placed on the rows and sites with ``place_macro
-exact`` and locked. Every bank pin is on M5, so it lies on the top's M5
tracks in every orientation once the east copies' origin X meets the
condition in the partition floorplans (X + W is 0.024 um more than a
multiple of 0.048 um). ``flow/samfya_pf/floorplan.tcl`` counts the pins
that are off the top's tracks for each partition and prints any it finds.
None are left, where the first floorplan, with bank pins on M4 and M6 of
the east edge, had 308 off track in each mirrored copy.

Pins
----

Every signal pin is on M5 on the north edge, three tracks apart
(0.144 um), in this order from west to east.

=============== ======================================================== ==== ===================
Group           Ports                                                    Pins x (um)
=============== ======================================================== ==== ===================
events          evt_valid, evt_ready, evt_data[0] to [47]                50   89.532 to 96.588
burst           burst_valid, burst_ready, burst_data[0] to [255]         258  159.708 to 196.716
clock and reset clk, rst_n                                               2    196.860 and 197.004
register port   reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata 79   297.324 to 308.556
scan            scan_en, scan_in[0] to [23], scan_out[0] to [23]         49   312.540 to 319.452
=============== ======================================================== ==== ===================

The event pins end at the builder's west edge, over the west region and
next to the builder's own event pins. The burst pins end one pitch west of
the middle of the edge, over the builder's burst pins at its north edge
centre, and ``clk`` enters on the track at the middle, 0.024 um from it.
This works because the event and burst groups need only 44 um of the
197 um west of the middle. The register port and scan pins start at the
builder's east edge. ``flow/samfya_pf/pins.tcl`` places every pin by name
and stops if any pin leaves the north edge or the slice's order, and the
placement report checks the order again.

Power grid
----------

====== ========== =========== ========== ==============================================
Layer  Width (um) Pitch (um)  Direction  Use
====== ========== =========== ========== ==============================================
M1, M2 0.018      0.54        horizontal rails of the top's own rows
M5     0.120      5.4 (pair)  vertical   top's own cells, as in the partitions
M6     0.288      5.4 (pair)  horizontal top's own cells, as in the partitions
M7     0.544      5.4 (pair)  vertical   over everything, joins the partitions' M6 pins
M8     2.000      6.0         horizontal mesh, power only
M9     2.000      6.0         vertical   mesh, power only, the top's supply pins
====== ========== =========== ========== ==============================================

On M7 a VSS and a VDD strap stand side by side, 0.072 um apart, and one
pair is centred on the builder's supply pin centre (x = 196.992 um). Each
partition's current enters its M6 pins at their centres and runs along
them to the nearest M7 strap of its net. At the builder each micron of that
run costs about 12 mV, and with VDD straps every 10.8 um the pins alone
dropped about 27 mV. On M8 and M9 VDD and VSS alternate every 3.0 um, and
2.0 um is the widest strap the layers allow, with the 1.0 um spacing that
wide metal needs. The straps take about 25% of the M7 tracks, over the
partitions as well, where M7 is the only layer the top can route on.

A static analysis of this grid on the floorplan (OpenROAD's
``analyze_power_grid`` with each partition's sign-off power at the centres
of its M6 pins, the top's own 5.7 mW spread over its tap cells, and the
bumps as feed points) gives 14.4 mV on VDD and 13.0 mV on VSS, both at the
builder, against the 17.5 mV that 2.5% of 0.7 V allows. The same analysis
of the older grid read 4 to 8% below sign-off's figures for it, so sign-off
is expected near 15.6 mV on VDD. The older grid, with M7 pairs every
10.8 um and 1.6 um M8 and M9 straps every 10.8 um, read 59.0 mV there.
The study is recorded in ``runs/top_ir_grid.rst``.

Two placement rules bound the current under each bump pad: no 50 um bump
tile holds more than two ``fakeram_256x64``, and the builder's register
files lie in at least two tiles. ``make tile-power`` checks both on the
final databases and reports the power in every tile. The power per tile is
not bounded. The figure of about 7 mW per tile given at the design review
rested on the per-macro power assumptions alone, while sign-off counts
each array at its Liberty power plus that assumption, and the requirement
that the figure served, the static drop at each level, is measured by
sign-off itself (``runs/tile_power.rst``).

The partitions' supply pins are their M6 straps, which the top's M7
straps cross, and a macro grid over each partition adds only those M6 to
M7 vias. Vias between M6
and M7 use a cut pitch of 0.078 um and those between M8 and M9 one of
0.114 um, to meet the via spacing rules. The grid check after pdngen
(``flow/samfya_pf/pdn_check.tcl``) sets a resistance on M8 and M9, which
the platform leaves out, and finds every shape of VDD and VSS connected.

Port budgets
------------

The top's ports carry the specification's budgets, counted from the mean
clock arrival at the top's registers, with a BUFx2_ASAP7_75t_R driver and
a 5 fF load.

======================================================== ========== ===========
Ports                                                    Input (ps) Output (ps)
======================================================== ========== ===========
evt_valid, evt_data, evt_ready                           440        440
burst_ready, burst_valid, burst_data                     500        500
reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata 555        555
rst_n                                                    555
scan_en, scan_in, scan_out                               300        300
======================================================== ========== ===========

The scan budget is the top's own choice. The partitions' scan budgets
add the top's wire from the scan pins to it (540 ps at the builder and
620 ps at the banks). ``constraints/samfya_pf.sdc``
leaves ``scan_en`` free for the flow, and the sign-off modes
(``samfya_pf_func.sdc`` and ``samfya_pf_shift.sdc``) hold it at 0 and 1.

The partitions' own port budgets are derived from this floorplan in
Partition budgets, with the measured wire, clock and load figures behind
each one and the slack of every path across each partition edge in the
flat run. They replace the table that stood here, which came from
placement with ideal clocks.

Results after placement
-----------------------

The run below used views of the partitions' placed databases, so its
timing is an estimate. The run records ``runs/crossbar.rst`` and
``runs/top_route_capacity.rst`` give the steps that led to it.

============================================== ===========================
Item                                           Result
============================================== ===========================
die                                            393.768 x 196.830 um
channels (column, middle, upper)               11.880 um each
pins off the north edge or out of order        0 of 438
bank pins off the top's tracks                 0
top's own cells after synthesis                10,888, of them 2,924 flops
setup at slow, functional paths                +151.9 ps
setup at slow, every path of the flow's SDC    -356.8 ps
hold at fast, ideal clock                      +0.7 ps
global-route overflow after ten rounds         632
============================================== ===========================

Every failing path starts at ``scan_en``, which the flow's SDC leaves free
and times at the functional period. Sign-off times these paths in shift
mode at 10 ns.

The partitions' abstracts stop at M5. The global router blocks the top
routing layer over any macro that obstructs the layer below it, so with
M6 in the abstracts it gave M7 no capacity over the partitions and the
crossbar overflowed by 67,664. The floorplan blocks M6 over each
partition's core with a routing blockage of the top, tied to the instance
and sparing the supply nets, and ``flow/samfya_pf/fastroute.tcl`` keeps M2
to M6 at no capacity over every partition. It also stops the run when a
partition whose abstract leaves out M6 has no such blockage.

Building the top
----------------

The top builds in ``build/samfya_pf``, with ``results``, ``logs``,
``reports`` and ``objects`` below it, as the partitions do. The ``Makefile``
includes ``flow/top.mk``, so you run the targets with ``make``.

================== ================================================================================================================================
Target             Result
================== ================================================================================================================================
``top-views``      ``views/``: LEF and slow, typical and fast Liberty of each partition
``top-synth``      ``results/1_2_yosys.v``, the top with the partitions as black boxes
``top-floorplan``  outline, partitions, blockages, taps and power grid (``results/2_floorplan.odb``)
``top-place``      chains, pins, global and detailed placement (``results/3_place.odb``), ``reports/place_summary.txt`` and ``samfya_pf_place.png``
``top-report``     the placement report again
``top-congestion`` global route, ``reports/congestion.rpt`` and ``samfya_pf_congestion.png``
``top-clean``      removes ``build/samfya_pf``
================== ================================================================================================================================

Each Liberty view is written in an OpenROAD session of its own with one
corner loaded, from the partition's flow constraints with the driving cell
taken off its clock port. Its input checks are then timed again with the
partition's derates, and inputs in front of a clock gate get the views'
50 ps slew limit (Partition budgets, section Slew at gate inputs). A
placed partition has no clock tree, so its
view is given no clock tree path. Its clock pin still carries the load of
the unbuffered clock net (229 fF on the bank, 719 fF on the builder), so
views of the partitions after their clock tree must replace these before
the top's own tree is built.
