Top to GDS and its first whole sign-off run
===========================================

The top was placed on the routed partitions' views and taken through its
clock tree, global and detailed routing and GDS (``make -f flow/top.mk
top-final``, 8 threads, about 95 minutes, most in detailed routing, which
ended with 1 violation). The tree is balanced to the views' clock tree
path (``top_backend_trial.rst``)::

   clock balance 4_cts slow: top registers 2924, 449.1 to 534.8 ps, mean 490.4 ps
   clock balance 4_cts slow: top mean +3.7 ps from the partitions' mean midpoint
   clock balance 4_cts slow: across levels, insertion 563.8 ps (limit 595), skew 153.1 ps (limit 100)
   6_final: setup at slow, WNS -136.3 ps, TNS -1547.8 ps
   6_final: hold at fast, WNS -29.9 ps, TNS -338.1 ps

The whole sign-off run on that database (``signoff run
signoff/samfya_pf.toml``, 8 jobs, 21 minutes) failed. The netlist held
cells and nets of one name (``clock_delay_1``, ``partition_clock_trunk``),
so Yosys could not read it::

   ERROR rtl          error run: ... ERROR: Cannot add cell `\clock_delay_1' because a signal with the same name was already created
   FAIL  slack        setup/func/SS: -0.10343 ns ... to u_bank1/wr_index[7]; 28 of 7716 endpoints miss
   FAIL  slack        hold/func/FF: -0.029887 ns, u_bank0/rsp_conf[1] to u_response_hub.g_pair[0].station_q[254]
   FAIL  clocks       slew/func/TT: 114.26 ps (at most 60); 7 of 2924 pins over
   FAIL  routing      rules/Short/M6: 1, net5938 and obstruction at 188.468 125.648 um
   PASS  lvs, drc, mutants, bench, coverage, design, macros, corners, sdc

rtl, structure, crossings, equiv, gatesim, power and ir could not run.
The clock buffers now take a suffix, and every ECO round renames a cell
that shares a net's name. The first top ECO round (``top-eco``) repaired
1,364 cells and then stopped on a quoting error in the ECO script's
DRT-1231 handling before routing, so no database was written; the error
is mended and the rounds were not run again.

Flat timing (``make flat-timing``) on these final netlists failed in both
modes and corners on a top SPEF that did not match its netlist (605
warnings, the same name clash): hold -68.3 ps at SS and -62.7 ps at FF,
functional setup -193.7 ps at SS, skew 248.1 ps at SS and 166.3 ps at FF,
insertion 555.2 ps at SS. Not run on the top: its hand-off views, the
target check on final databases and the scan shift simulation of the
routed top.

Second build
============

The top was built again from its placed database with the renamed clock
buffers and two flow changes, and sign-off was run on a copy of the routed
database (``signoff run signoff/samfya_pf.toml -D build=COPY``, 6 jobs,
about 25 minutes). The flow is that of commit ``052ad0b``.

Clock slew. The tree builder had left one first-level net of the register
tree driving 15 registers over 79 by 127 um, whose far clock pins saw
114.3 ps of slew at TT (limit 60 ps). ``flow/samfya_pf/post_cts.tcl`` now
cuts every clock net whose registers spread over more than 80 um (half
perimeter) into groups, each with a ``BUFx12`` at its centre::

   clock: clknet_1_0_0_u_regs.stage_clk split, 11 registers over 116.1 um in 3 groups
   clock: clknet_1_1_0_clock_root2017_regs split, 15 registers over 205.0 um in 4 groups
   clock: clknet_1_0_0_clock_root2017_regs split, 11 registers over 137.6 um in 5 groups
   clock: delaynet_3_clk split, 2 registers over 122.6 um in 2 groups

The worst clock slew at sign-off is now 56.6 ps. The cost is latency on
those registers: the group buffer at the end of a 205 um net adds about
60 ps, which shows in the flat timing below.

Global route. The flow's own repair at global route stopped on
``GRT-0116`` after 38 hold buffers, although the main route had converged
to no overflow. The repair now runs in ``flow/samfya_pf/grt_repair.tcl``
with congestion allowed in its incremental routes, and ended with no
congested gcell.

============ ============ ============ ============ ============ ========== ============
Stage        Runtime      WNS (ps)     TNS (ps)     Hold (ps)    Overflow   DRC
============ ============ ============ ============ ============ ========== ============
clock tree   1 min 20 s   -96.5 (1)    -339.3       +6.0         n/a        n/a
global route 22 min 24 s  -93.6 (2)    -699.8       +9.2         0          n/a
detail route 44 min 49 s  n/a          n/a          n/a          n/a        0
final report 1 min 52 s   -64.7 (3)    -385.3       +7.8         n/a        n/a
============ ============ ============ ============ ============ ========== ============

From the flow's reports, setup at the slow corner with ``scan_en`` free,
hold at the fast corner, 8 threads. (1) functional paths +39.1 ps.
(2) functional paths -35.0 ps at ``u_bank1/lkp_valid``. (3) functional
paths -51.2 ps at the same pin.

Sign-off result::

   FAIL  structure    19 unread inputs not listed under [[allow]]: reg_addr[0], reg_addr[1], reg_wdata[15] ...
   FAIL  ir           drop/VDD: 8.8106 % (at most 2.5), 61.7 mV at u_builder (196.992, 161.817)
                      drop/VSS: 40.843 % (at most 2.5), 286 mV at delaybuf_64_clk (193.86, 142.02)
   FAIL  slack        setup/func/SS -0.051163 ns, u_request_hub.bank_lkp_valid[1]$_SDFF_PN0_/QN to u_bank1/lkp_valid; 6 of 7716 endpoints miss
   FAIL  clocks       port_skew/func/SS/clk 0.077028 ns (at most 0.05555), u_regs.g_design_counter[7].u_counter.count[20]$_SDFF_PP0_/CLK; 8 of 374 port registers over
   FAIL  electrical   slew/func/SS 174 pins over; worst _09961_/Y 0.4013 ns (at most 0.32)
   SIGNOFF FAIL samfya_pf (not signed off): 24 passed; failed: structure, ir, slack, clocks, electrical, record

Every check that the name clash had stopped now runs: rtl, equiv,
crossings, gatesim and power pass. Hold passes at every corner (+10.6 ps
at FF), clock slew passes, routing has no violation, DRC and LVS pass.
The top draws 153.5 mW, of it 147.8 mW in the partitions. The record
check fails because ``runs/signoff.csv`` has no top row yet.

===================== ======================== ===========================
Figure                First build              Second build
===================== ======================== ===========================
setup, SS             -103.4 ps (28 endpoints) -51.2 ps (6 endpoints)
hold, FF              -29.9 ps (74 endpoints)  +10.6 ps
clock slew, TT        114.3 ps                 56.6 ps
port skew, SS         75.2 ps (1 register)     77.0 ps (8 registers)
slew pins, SS         188                      174
router violations     1                        0
IR drop VDD, VSS      not run                  8.81%, 40.84%
===================== ======================== ===========================

The unread inputs are the register port's ignored address bits and the
write data above the widest field (WINDOW, bits 14:0). They are now
listed under ``[[allow]]`` with that reason, and ``--only structure`` on
the same copy passes with 19 listed.

IR drop
-------

The drop was measured for the first time. Nearly all of the VSS drop sits
on two rails, the outer rails of the last rows below and above the
builder (y = 142.02 um and 185.22 um). Neither has a via to M5 between
x = 94.3 um and 299.5 um, so each rail's current leaves through two vias
after about 100 um of M1 and M2. The partition grid's halo of 0.54 um
above and below equals the rows' halo, so those rails lay on the edge of
the area that the core grid must keep out of, and ``pdngen`` placed no via
on them and cut the M5 straps back. The middle channel has the same gap,
with little current in it. On a copy of the floorplan, a halo of 0.27 um
gives every one of those rails its 73 vias. ``flow/samfya_pf/pdn.tcl``
carries that change. The flow's own floorplan with it has 39 vias from
M2 up on each of the two rails between x = 94 and 300 um, against 2 in
the routed second build (an odb count of the VSS special wires). The top
has not yet been routed or measured with it.

The VDD drop at the builder (61.7 mV) is about 27 mV along the builder's
own M6 pin straps, which carry its 46.4 mW sideways to the nearest M7
strap (3.1 um away), and about 34 mV in the M7 to M9 mesh, which has no
VDD bump near the builder. Every partition is over its share on one net
(bank 1 VSS 32.9 mV, bank 3 VDD 26.5 mV). Denser M7 straps at 5.4 um and
M8 and M9 at 5.4 um would put a strap of each net within 2 um of every
partition's pin centre and double the bump feed points. These were checked
as geometry on a copy of the floorplan (``check_power_grid`` passes), but
not for drop or for M7 routing capacity, and are not in the flow.

ECO rounds
----------

Two ECO rounds were tried on the routed database and neither was kept.

The ECO script repaired on the extracted parasitics. Every net that the
repair changed was then timed without any wire (``EST-0027``). The round
judged itself at +15.9 ps, added 142 slew buffers and 122 hold buffers,
and routed with no violation, but its final report read::

   6_final: setup at slow, WNS -201.6 ps, TNS -1284.1 ps
   6_final: hold at fast, WNS -5.5 ps, TNS -5.5 ps

with ``u_bank1/lkp_valid`` at -201.6 ps and ``wr_index`` into all four
banks at -77 to -97 ps. The final database was made again from the routed
one. The script now repairs on global-route parasitics, with the level's
own layer settings. On this top those showed a single setup endpoint
(+9.8 ps, inside the 15 ps margin) and 141 slew violations against the
extracted 184, so they miss the real misses too. The round was stopped
before routing. No ECO on the top has yet improved it.

The setup miss is a weak launch: ``bank_lkp_valid[1]`` is an ``SDFHx1``
whose ``QN`` drives 20.8 fF to an ``INVx1`` at the bank pin, 306 ps from
clock to pin against the 250 ps budget. The flow's repair at global route
did not touch it because it judged setup with ``scan_en`` free, where the
scan enable paths at -93.6 ps come first. ``grt_repair.tcl`` now repairs
setup with ``scan_en`` held at 0 and slew with a 40% margin. A third build
from the placed database took these changes through global route and was
then stopped, since the grid change needs a new floorplan anyway. Its
repair inserted 810 slew buffers (165 at 20%), and the setup repair read
+17.9 ps at its end, but the stage's own report, after legalization and
the incremental route, reads::

   5_1_grt: setup at slow, WNS -92.8 ps, TNS -689.5 ps
   5_1_grt: hold at fast, WNS 6.6 ps, TNS 0.0 ps
   u_bank1/lkp_valid (pf_bank)           815.0  849.4  -34.4 (VIOLATED)

so about 50 ps of the repair on that path is lost between the repair and
the report. The cause has not been found.

Project scripts on the second build
-----------------------------------

Run on the copy of the routed database, with the partitions' final
databases.

Flat timing (``scripts/flat_timing.sh``, all four runs fail)::

   flat_timing: FAIL func slow: setup -91.3 ps (206 failing), hold 24.9 ps (0 failing), insertion 566.1 ps, skew 177.2 ps
   flat_timing: FAIL func fast: setup 227.2 ps (0 failing), hold -20.0 ps (1 failing), insertion 367.4 ps, skew 151.0 ps
   flat_timing: FAIL shift slow: setup 8797.7 ps (0 failing), hold 24.9 ps (0 failing), insertion 566.1 ps, skew 177.2 ps
   flat_timing: FAIL shift fast: setup 9116.2 ps (0 failing), hold -20.0 ps (1 failing), insertion 367.4 ps, skew 151.0 ps

The worst setup paths run from ``u_response_hub.g_pair[1].valid_q``, which
sits on one of the split clock nets and launches at 552 ps, through 38
loads into the builder's sample index. The top's own sign-off, which sees
the builder through its view, does not show them. The one hold miss is
the early ``u_regs`` counter register (the port skew register) to
``scan_out[0]``. Skew stays over the limit, with the bank's own clock tree
path spanning 150 ps.

Tile power (``scripts/tile_power.py``): nine 50 um tiles over 7 mW, worst
20.6 mW (tile 2,3), 153.5 mW in all. The script also failed the top
because the copy lies outside the project, where sign-off records no hash
of the database, so it could not prove the database matched.

Scan shift (``scripts/scan_shift.sh samfya_pf``) on the routed top and
the partitions' final databases passes::

   scan_shift: 24 chains, 1075 cycles with scan_en high
   scan_shift: PASS 24 chains flushed
   scan_shift: PASS samfya_pf in 179 s

The top's hand-off views (``make -f flow/top.mk`` on each corner's
Liberty, 2 threads, one session a corner) were written from the same
copy: LEF, netlist, SDC, and Liberty and SPEF for the slow, typical and
fast corners. The fast view's own check reads a worst hold slack of
10.6 ps, as sign-off does. Not run on the second build: the target check
on the final databases.

Third build
===========

The top was built again from synthesis on the rebuilt partitions, whose
sign-off runs repeat their figures exactly (``pf_bank`` setup +18.9 ps,
hold +1.0 ps; ``pf_builder`` +12.8 and +5.7 ps, both SIGNOFF PASS). Three
flow changes went in.

Power grid. M7 straps now stand every 5.4 um in VSS and VDD pairs, one
pair centred on the builder's supply pin centre, and M8 and M9 are 2.0 um
straps every 6.0 um (``top_ir_grid.rst``). The estimate on the floorplan
gives 14.4 mV on VDD and 13.0 mV on VSS. The bumps file was written again
for the new M9 straps (264 VDD and 162 VSS feed points). The route used
9.69% of the global-route resources with no overflow, against 9.35% with
the older grid on the same placement.

Port skew. Sign-off's 77.0 ps in the second build sat on the groups at
the far end of the split clock nets. ``post_cts.tcl`` now finds the top's
registers on port paths (374, without clock gates) and, for each split
group whose port registers arrive more than 20 ps after their mean, feeds
the group's buffer from one buffer level further up the tree at a time::

   clock: clknet_1_1_0_clock_root2003_regs_group3, 3 port registers at +26.9 ps from their mean, now +6.5 ps (1 levels up, 0 delay buffers)
   clock: clknet_1_0_0_clock_root2003_regs_group3, 2 port registers at +39.0 ps from their mean, now +7.9 ps (1 levels up, 0 delay buffers)
   clock: clknet_1_0_0_clock_root2003_regs_group5, 1 port registers at +41.5 ps from their mean, now +3.1 ps (1 levels up, 0 delay buffers)
   clock: clknet_1_0_0_clock_root2003_regs_group6, 2 port registers at +41.3 ps from their mean, now +7.5 ps (1 levels up, 0 delay buffers)
   clock: 374 port registers, mean 500.9 ps at slow, 4 groups fed again

The hook times the tree with its clock wires on M5 (19 ohm per um). An
earlier placement of this build, timed again in an OpenROAD session of
its own with the platform's clock wire resistance (the script was not
kept), read the worst port register at +81 ps before the change and
+39 ps after it (limit 55.6 ps). The +81 ps before the change lies near
the second build's sign-off figure of 77.0 ps on another placement, which
is the only comparison with sign-off. None of this was measured on a
routed database.

Global route. With repair on global-route parasitics, every repeater of
the slew repair routed its net again in a maze search, and the repair had
passed 1,000 of 17,109 nets after 40 minutes at a 40% margin and after 15
minutes at 20%, so both runs were stopped. The slew repair now runs before
the route, on placement parasitics (``grt_prepare.tcl``), and inserted 749
buffers in 8 seconds. Run after the route with the routes open for
changes instead, its legalization stopped twice on a segmentation fault
in the router's net update (``GlobalRouter::addDirtyNet``). The timing
repairs after the route route every net that they change as they go, and
those routes stopped on congestion (``GRT-0232``) during the hold repair
until the router was told to allow it, which the removed design-repair
routes used to do.

Hold after the route. The repairs after the route then met a hold miss
that the clock tree stage does not see. On the tree's own database, timed
first on placement parasitics and then on a global route of its own, the
path from ``u_builder/upd_tag[5]`` into the request station's update
register ``u_request_hub.g_pair[0].upd_tag_q[5]`` reads::

   placement parasitics    capture clock 330.4 ps   slack +34.5 ps (FF)
   global-route parasitics capture clock 443.7 ps   slack -86.8 ps (FF)

and the worst hold slack falls to -101.8 ps on the same station's update
registers. The capture clock reaches them 113 ps later on the routed
estimate. It runs through the tree builder's delay buffers in the column
and the middle channel, and their wires are routed far longer than their
Steiner estimate: ``delaybuf_29_clk`` drives 26.0 fF in place of 6.5 fF,
``delaybuf_53_clk`` 45.1 fF in place of 26.8 fF, and the leaf buffer
between them takes 98.1 ps in place of 41.9 ps. Routing the clock on M5
to M7 in place of M4 to M7 left the slack at -98.1 ps, so the layers are
not the cause. The launch side, the builder's branch, hardly moves.

The router's segments (``grt::write_segments`` after a global route of
the same database) show detours. ``delaynet_29_clk`` joins a pin in the
column at (193.3, 113.5) um to one at the column's upper end at (184.7,
131.4) um, 26 um apart, but its route reaches y = 185.5 um and takes
147.6 um, 100.3 um of it on M7. ``delaynet_53_clk``, from the row below
the builder at y = 141.3 um, takes 226.9 um over a box of 52 by 94 um.
Both detours leave the junction of the column and the middle channel,
where the crossbar and the request station meet, so the clock nets are
routed around congestion like any signal net.

The hold repair after the route (2,178 endpoints under the 25 ps margin)
brought the worst slack only from -122.3 to -105.4 ps and the total from
-39.7 to -4.6 ns in 70 minutes, and was stopped there. The third build
has no routed database and no sign-off run. The second build's sign-off (above) stays the top's latest.

The cause to work on is the clock tree of the request station's update
registers, which is built and balanced on placement estimates that the
route does not keep at the column's junction with the middle channel.
Not tried: routing the clock nets ahead of the signal nets or with more
room at that junction, checking the tree against a global route at the
clock tree stage, or placing the tree builder's delay buffers near their
sinks.

Fourth build
============

The top was built again from its placed database (the third build's
placement, with the denser grid) through the clock tree, routing, GDS,
ECO rounds and hand-off views, and signed off in the build folder with
``--record`` (``make -f flow/top.mk top-final`` and ``top-eco``, 8
threads, then ``signoff run signoff/samfya_pf.toml -D build=build -j 8
--record``). The flow is that of commit ``515868f``.

Clock tree
----------

The tree builder puts the top's 45 clock gates on a tree of their own and
clusters them by distance alone. With its default clusters it hung the
request station's update gate, in the upper channel, on a leaf buffer in
the column beside the response stations' gates in the middle channel, and
its delay buffers in front of the gate climbed back up the column. The
router then took those nets round the crossbar at the column's upper end.
Each variant below was timed on the tree's own database, first on
placement parasitics and then on a global route of its own, without
repair, at the fast corner:

================================= =============== ============ ============
Variant                           Registers later Worst change Hold, FF
                                  by over 25 ps   (ps)         (ps)
================================= =============== ============ ============
default clusters                  1,749 of 2,924  +113.8       -101.7
default, no non-default rules     1,631           +98.4        -85.3
clock-gate clusters within 25 um  0               -7.6         +6.0
================================= =============== ============ ============

Two other variants, full capacity at the column's junctions and clock
wires on M6 and M7 only, were stopped after 14 minutes of global routing
without a result. ``CTS_ARGS`` now carries
``-macro_clustering_max_diameter 25``. The tree stage repeats the
variant's figures exactly, and the port registers' balance reads::

   clock: 374 port registers, mean 510.3 ps at slow, 6 groups fed again
   4_cts: setup at slow, WNS -42.0 ps, TNS -373.4 ps
   4_cts: hold at fast, WNS 22.9 ps, TNS 0.0 ps

The setup figure is the ``scan_en`` paths, which the flow's constraints
time at the functional period.

Route and final report
----------------------

============ ============ ============ ============ ============ ========== ============
Stage        Runtime      WNS (ps)     TNS (ps)     Hold (ps)    Overflow   DRC
============ ============ ============ ============ ============ ========== ============
clock tree   1 min 53 s   -42.0 (1)    -373.4       +22.9        n/a        n/a
global route 10 min 19 s  -159.5 (2)   -18,837.0    +7.9         0          n/a
detail route 37 min 35 s  n/a          n/a          n/a          n/a        0
final report 1 min 33 s   -50.8 (3)    -455.7       -4.5         n/a        n/a
ECO round    about 30 min -74.9 (4)    -3,443.0     -2.9         n/a        0
============ ============ ============ ============ ============ ========== ============

From the flow's reports, setup at the slow corner with ``scan_en`` free,
hold at the fast corner. (1) every failing path starts at ``scan_en``.
(2) with ``scan_en`` at 0 the repair left +7.6 ps after legalization;
the main route used 9.57% of the resources. (3) with ``scan_en`` at 0,
-1.4 ps at ``u_bank3/wr_index[1]``, as at sign-off. (4) the final
report after the ECO round; with ``scan_en`` at 0, +19.1 ps.

The slew repair before the route inserted 727 buffers. The hold repair at
global route found 493 endpoints under its 25 ps margin and inserted one
buffer, where the third build's stalled at -105.4 ps. The global-route
congestion map is ``pictures/samfya_pf_congestion_grt.png``, drawn from a
global route of the stage's database with the flow's fifty rounds
(``make -f flow/top.mk top-congestion CONGESTION_STAGE=5_1_grt``, no
overflow, 9.74%). The partitions show as full because the top owns only
M7 over them. The routed layout is ``pictures/samfya_pf_routed_fourth.png``.

ECO rounds
----------

The first ECO round could not resize a cell: the sizing step before the
global route stopped on a segmentation fault in the router's net update
(``GlobalRouter::addDirtyNet``, called from ``dbInst::swapMaster``). With
the routes opened first, the round repaired on global-route parasitics
(171 slew buffers, 61 hold buffers, 335 cells new, resized or moved) and
routed in 41 minutes, but came back worse::

   eco: repairing setup -1.4 ps, hold -4.5 ps, 189 slew and 0 capacitance violations
   eco: judged only, setup -14.9 ps, hold -2.0 ps, 155 slew and 0 capacitance violations

with two M6 shorts against a partition's obstruction left by the router.
The repair on global-route parasitics saw only 102 of the 189 slew
misses. A second round stopped on ``RSZ-0074`` (no tree from the global
routes for one net). That round was undone from a copy of the database
before it, and the final report repeated the figures of the table above.

Each ECO round of the top is now judged by the next round's timing on
the extracted wires (``scripts/eco_judge.py``), and a round that makes any
figure worse or leaves a routing violation is undone from the copy taken
before it. The top's rounds size cells on the extracted wires only
(``ECO_SIZING_ONLY``): the failing setup paths first, then the driver of
every slew miss, one size larger in each of three passes. One round is
run, and then judged. It was tried first on a copy of the routed
database, and then run in the build folder with the same result::

   eco: repairing setup -1.4 ps, hold -4.5 ps, 189 slew and 0 capacitance violations
   eco: slew pass 1, 77 drivers, 76 upsized, 26 slew violations left
   eco: slew pass 2, 15 drivers, 14 upsized, 16 slew violations left
   eco: slew pass 3, 5 drivers, 3 upsized, 13 slew violations left
   eco: 78 cells new, resized or moved, 270 nets routed again
   eco: detailed routing left 0 violations
   eco: judged only, setup 19.1 ps, hold -2.9 ps, 13 slew and 0 capacitance violations
   eco_judge: round kept, setup -1.4 to 19.1 ps, hold -4.5 to -2.9 ps, slew violations 189 to 13

The round routed in about 25 minutes. The flow's final report after it
reads -74.9 ps of setup with ``scan_en`` free (the scan enable paths,
timed at the functional period) and -2.9 ps of hold at the fast corner,
which sign-off, with its own port drivers and loads, does not show.

Sign-off
--------

::

   PASS  slack        31 of 31 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   OPEN  electrical   9 of 13 items passed
         fail slew/func/SS: 13 pins over; worst u_request_hub.bank_lkp_valid[3]$_SDFF_PN0_/D 0.4857 ns (at most 0.32), u_request_hub.bank_lkp_valid[1]$_SDFF_PN0_/D 0.4754 ns (at most 0.32)
         fail slew/func/TT: 5 pins over; worst u_request_hub.bank_lkp_valid[3]$_SDFF_PN0_/D 0.3457 ns (at most 0.32), u_request_hub.g_pair[1].u_upd_gate.u_icg/ENA 0.3405 ns (at most 0.32)
   SIGNOFF OPEN samfya_pf (not signed off): 28 passed; open: electrical

===================== ======================== ========================
Figure                Second build             Fourth build
===================== ======================== ========================
setup, SS             -51.2 ps (6 endpoints)   +19.1 ps
hold, FF              +10.6 ps                 +4.2 ps
clock slew            56.6 ps                  51.2 ps
port skew, SS         77.0 ps (8 registers)    46.7 ps (limit 55.6)
slew pins, SS         174                      13
router violations     0                        0
IR drop VDD, VSS      8.81%, 40.84%            2.23%, 1.81%
===================== ======================== ========================

The IR drop meets the 2.5% limit on both nets, against the floorplan
estimate of 14.4 mV on VDD and 13.0 mV on VSS (``top_ir_grid.rst``). The
slew misses left are on the request station's valid and clock-enable
inputs. The third pass found 5 drivers and could upsize only 3, the other
2 being at their largest size, and the rounds stop at three passes, so
these nets need buffers on the routed wires. Before the ECO round the sign-off run on the same database
read -1.4 ps of setup (2 endpoints into ``u_bank3/wr_index[1]``) and 189
slew pins, the request station's ``SDFHx1`` outputs that drive bank pins
down M7 and the crossbar's long nets.

Project scripts on the fourth build
-----------------------------------

Run on the build folder after the ECO round, with the partitions' final
databases.

Flat timing (``make flat-timing``, all four runs fail)::

   flat_timing: FAIL func slow: setup -22.8 ps (16 failing), hold 23.6 ps (0 failing), insertion 619.7 ps, skew 197.4 ps
   flat_timing: FAIL func fast: setup 212.8 ps (0 failing), hold -33.0 ps (235 failing), insertion 406.5 ps, skew 165.7 ps
   flat_timing: FAIL shift slow: setup 8866.2 ps (0 failing), hold 23.6 ps (0 failing), insertion 619.7 ps, skew 197.4 ps
   flat_timing: FAIL shift fast: setup 9101.8 ps (0 failing), hold -33.0 ps (235 failing), insertion 406.5 ps, skew 165.7 ps

The constraints count the port budgets from the mean clock arrival at
the registers, and in the flat run that mean takes in the partitions'
later flops. The worst setup paths therefore start at input ports
(``burst_ready`` and ``reg_req`` into the top's clock gates, -22.8 and
-21.8 ps), and the worst hold misses end at output ports (``scan_out[0]``
at -33.0 ps, ``burst_data`` at about -14 ps, against a bank register
clocked at 307.6 ps at the fast corner where the top's own sign-off
counts from 272.2 ps). Next come the request station's ``wr_index_q``
into the banks' write-buffer clock gates (-11.0 ps), launched at 517 ps
and captured at 403 ps, because each gate sits early in the bank's tree.
The sinks' arrivals at the slow corner::

   flat_timing:   samfya_pf flops      2924 sinks,  422.3 to  566.4 ps
   flat_timing:   u_bank0 SRAM            5 sinks,  473.2 to  497.5 ps
   flat_timing:   u_bank0 flops        2917 sinks,  552.6 to  619.7 ps
   flat_timing:   u_builder SRAM         12 sinks,  448.6 to  584.3 ps
   flat_timing:   u_builder flops      3949 sinks,  511.5 to  573.1 ps

The insertion delay is over the limit by 24.7 ps at the bank's latest
flops. The top balances its registers to the middle of each partition's
own tree, so the bank's spread (``bank_clock_spread.rst``) sets both
figures.

Tile power (``make tile-power``) now matches every database to its
sign-off run and fails on the same nine tiles as the second build, worst
20.6 mW in tile 2,3, 153.5 mW in all. ``make tile-power-bad`` fails each
bad input as it must (run before the ECO round).

Scan shift (``make scan-shift-top``)::

   scan_shift: PASS 24 chains flushed
   scan_shift: PASS samfya_pf in 95 s

The target check on every level's final database (``make check-final``)
passes (26, 26 and 25 checks), with SLVT cells at 0.6% of the bank,
0.3% of the builder and 1.1% of the top. The four-state simulation
passes (3,020 checks). The top's hand-off views were written, one session
a corner, and the fast view reads a worst hold slack of 4.2 ps, as
sign-off does. Not run again on this build: the partitions' own scan
shift and sign-off, whose databases are those of the rebuild recorded in
``bank_signoff.rst`` and ``builder_route.rst``.
