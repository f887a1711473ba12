Top back end rehearsed on placed partitions
===========================================

The top was taken from placement through the clock tree, global and
detailed routing and the final report, on views of the partitions'
databases after their own clock tree, while the routed partitions were
still being built. The targets were those of ``flow/top.mk`` with
``TOP_VIEW_SOURCE=placed TOP_VIEW_STAGE=4_cts``, 4 threads, one stage at a
time, each from the last stage's database::

   make -f flow/top.mk BUILD=FOLDER TOP_VIEW_SOURCE=placed TOP_VIEW_STAGE=4_cts NUM_CORES=4 \
     -o FOLDER/pf_bank/results/4_cts.odb -o FOLDER/pf_builder/results/4_cts.odb top-cts

and likewise ``top-grt``, ``top-route`` and ``top-final``. The partition
views were written from ``4_cts.odb`` of the bank and the builder, timed
through their own trees with parasitics estimated from placement, so every
figure below is an estimate for the routed partitions.

Partition views
---------------

The views of the placed partitions had no clock tree path, since a placed
partition has none. Written from the databases after the partitions' clock
tree step, each view carries the partition's own tree in its arcs and in
``min_clock_tree_path`` and ``max_clock_tree_path`` of its clock pin, as
the routed views will. Rise and fall averaged, in ps:

============================= ====== ====== ====== ======
View                          Slow          Fast
----------------------------- ------------- -------------
(clock tree path)             min    max    min    max
============================= ====== ====== ====== ======
pf_bank, after its tree       135.0  285.0  77.5   162.5
pf_builder, after its tree    174.1  280.5  100.9  158.7
pf_bank, routed (first view)  180.9  330.5  119.6  213.6
============================= ====== ====== ====== ======

The last row is the routed bank's view of this build, read when it
appeared, for comparison. It was not used here.

Clock tree
----------

The first tree was the stock one. The tree builder put the five partition
clock pins on its macro tree together with the 45 clock gates, and its
latency balancing delayed every branch of the top's own tree to the
partitions' pin arrival plus the maximum clock tree path of their views.
From ``reports/4_1_tree_clock_balance.txt``::

   clock balance 4_1_tree slow: top registers 2924, 525.9 to 592.1 ps, mean 553.9 ps
   clock balance 4_1_tree slow: u_bank1   pin 255.4 ps, own tree 135.0 to 285.0 ps, registers 390.4 to 540.4 ps
   clock balance 4_1_tree slow: top mean +86.0 ps from the partitions' mean midpoint
   clock balance 4_1_tree slow: across levels, insertion 592.1 ps (limit 595), skew 204.1 ps (limit 100)

The top's registers thus sat past the partitions' latest registers, and
the partition pins were late too. Two causes showed in the clock path to
``u_bank1/clk``. The port's BUFx2 (the driving cell of the constraints)
drove the wire to the tree's root, with 154 ps of slew and about 60 ps
lost at every sink, and the macro tree reached the five pins through
three levels of buffers spread over the whole die.

The tree is now built for the top's own registers and clock gates alone
(``flow/samfya_pf/clock.tcl``). A BUFx24 under the clock pin roots it, and
the partitions' clock pins are taken off before the tree is built. After
the tree (``flow/samfya_pf/post_cts.tcl``) a trunk buffer beside the port
buffer drives one branch buffer for each partition master, at the centre
of that master's clock pins. Each branch then gets a chain of BUFx4 until
the mean pin arrival plus the midpoint of the view's clock tree path meets
the top's mean register arrival at the slow corner, measured again after
each step. Had a partition's midpoint been later than the top's
registers, the top's own branch would have been delayed instead. The
figures come from whatever the views give, so the same scripts serve the
routed views.

A first try, run as a session of the same commands without repair, kept
the partition pins on the tree behind buffers of the tree builder's own
kind, which it leaves alone. Its latency balancing still added delay to
both branches, and the top's registers ended 56 ps late.

========================================== ======== ========== ========= ======== ========
Tree (slow corner, before repair)          Pins     Top regs   Offset    Insert.  Skew
========================================== ======== ========== ========= ======== ========
stock, pins on the macro tree              253-255  526-592    +86.0     592.1    204.1
pins behind buffers of the builder's kind  232-272  469-558    +56.0     558.2    191.0
pins off the tree, branches by hand        274-282  455-544    +2.4      567.1    151.1
========================================== ======== ========== ========= ======== ========

Offset is the top's mean register arrival less the partitions' mean
midpoint, in ps. At the fast corner the last tree has an offset of
+0.4 ps, 341.1 ps of insertion and 86.2 ps of skew. The skew across the
levels that remains is the partitions' own spread, 150 ps between the
minimum and maximum clock tree path of the bank's view, which the top's
registers now straddle. The insertion delay across the levels is set by
the top's own tree, whose registers arrive 455 to 544 ps after the clock
edge at the slow corner. Its latency balancing pads the gated and
ungated branches to the slowest gated branch, the counters of the
register block at the east end of the pin strip.

Global routing and hold
-----------------------

The first global routes after the tree ended thirty rounds of rip-up with
gcells one track over: 2 with the bank's delay chain (then of BUFx24) at
the crossing of the column and the middle channel, and 4 with the chains
beside the clock pin, in the pin strip::

   M4              664166         81994           12.35%             1 /  0 /  1
   M6              409549         47322           11.55%             1 /  0 /  2
   Total          4549039        466706           10.26%             2 /  1 /  4
   [ERROR GRT-0116] Global routing finished with congestion.

Allowing the congestion did not help, since the flow's incremental routes
after repair do not pass that option and stopped with the same error. The
router asked for a smaller layer adjustment (``GRT-0704``, 22%), and
``flow/samfya_pf/fastroute.tcl`` now sets 20% on M2 to M7, down from the
platform's 25%. The chains were moved next to their branch buffers and
built of BUFx4. With both changes global routing converged after 19 to
21 rounds in about 2 minutes, with no overflow.

With 10 ps of hold margin at the clock tree, as in the partitions,
global-route parasitics left -42.0 ps of hold at the fast corner on 1,109
endpoints, all from the builder's request outputs into the request
stations' registers, whose gated branch arrives about 70 ps after the
top's mean. The hold repair of the global route step then ended in a
segmentation fault (``Signal 11 received``) after 14 minutes. A margin of
50 ps at the clock tree ran out of buffers on the scan links
(``RSZ-0060`` at 5,914). With 25 ps (``HOLD_SLACK_MARGIN`` of the top) the
clock tree step inserted 3,736 hold buffers, global route found 565
endpoints within the margin, inserted 7 buffers and finished::

   5_1_grt: setup at slow, WNS -82.5 ps, TNS -183.0 ps
   5_1_grt: hold at slow, WNS 33.4 ps, TNS 0.0 ps
   5_1_grt: hold at fast, WNS 18.7 ps, TNS 0.0 ps

Every failing setup endpoint is a partition's ``scan_en`` pin, which the
flow's constraints time at the functional period.

Results
-------

Per stage, from the flow's own reports (``reports/STAGE_slack.txt``),
setup at the slow corner and hold at the fast one. Every failing setup
endpoint before routing is a path from ``scan_en``; functional paths had
+174.5 ps after placement and +17.3 ps after global route.

============ ============ ============ ============ ============ ========== ============
Stage        Runtime      WNS (ps)     TNS (ps)     Hold (ps)    Overflow   DRC
============ ============ ============ ============ ============ ========== ============
placement    2 min 43 s   -746.9       -106,084.5   +0.8 (1)     n/a        n/a
clock tree   1 min 10 s   -52.9        -105.2       +16.1        n/a        n/a
global route 15 min 5 s   -82.5        -183.0       +18.7        0          n/a
detail route 81 min 21 s   n/a          n/a          n/a          n/a        0
final report 1 min 35 s   -101.5 (2)   -791.2 (2)   -8.6 (2)     n/a        n/a
same, names  3 min        -47.7        -114.7       +17.1        n/a        n/a
============ ============ ============ ============ ============ ========== ============

(1) ideal clock, before hold repair. (2) with 13 clock nets unannotated,
see below. Runtimes are the stages' own, on 4 threads, with the
partitions' detailed routing running beside them.

Detailed routing went from 8,907 violations after the first pass to 72
after the fourth and none after the eighth, with 248,805 um of wire, of it
60,777 um on M7.

The final report's figures were wrong. Every buffer that the balancing
added carried the name of its own output net (``partition_clock_trunk``,
``clock_delay_1``), and the SPEF reader took each node ``NET:N`` of such a
net for pin N of the cell, so 13 clock nets were read without parasitics::

   [WARNING STA-1652] .../parasitics/SS.spef line 256061, pin partition_clock_trunk:69 not found.

The partition pins then seemed 68 ps early, which failed setup into the
banks and hold out of them. Sign-off's Yosys could not read the netlist
for the same reason. The buffers now take a suffix (``_buffer``). The
routed database was timed again in a session of its own with the 14 cells
renamed, extracted afresh and read for each corner, which gives the row
"same, names". Its balance::

   clock balance renamed slow: top registers 2924, 432.6 to 538.1 ps, mean 483.2 ps
   clock balance renamed slow: u_bank1   pin 274.5 ps, own tree 135.0 to 285.0 ps, registers 409.4 to 559.5 ps
   clock balance renamed slow: u_builder pin 265.4 ps, own tree 174.1 to 280.5 ps, registers 439.5 to 545.9 ps
   clock balance renamed slow: top mean -0.4 ps from the partitions' mean midpoint
   clock balance renamed slow: across levels, insertion 559.5 ps (limit 595), skew 156.6 ps (limit 100)
   clock balance renamed fast: across levels, insertion 340.1 ps (limit 595), skew 97.5 ps (limit 100)

The balance made on placement estimates held after routing to within a
few ps. The one functional setup miss left is ``u_builder/rsp_burst`` at
-10.2 ps; the others are the partitions' ``scan_en`` pins.

Hand-off views and sign-off
---------------------------

``make -f flow/top.mk top-handoff`` wrote the top's abstract, netlist,
constraints, and Liberty and SPEF at the slow, typical and fast corners,
each corner in a session of its own, in 73 s. The Liberty views carry the
top's own clock tree path (min 171 to 201 ps at the slow corner).

Sign-off ran on the first routed database with ``-D build=FOLDER`` and
two groups of checks, timing and the layout checks that need no GDS::

   signoff run signoff/samfya_pf.toml -D build=FOLDER --out FOLDER/signoff/timing --only timing -j 4
   signoff run signoff/samfya_pf.toml -D build=FOLDER --out FOLDER/signoff/layout \
     --only placement,macros,grid,routing,antenna,power,ir -j 4

============ ======= ===========================================================
Check        Verdict Figure or cause
============ ======= ===========================================================
corners      PASS
sdc          PASS
constrained  PASS
exceptions   PASS
parasitics   FAIL    13 clock nets unannotated (the names above)
slack        FAIL    setup -57.7 ps into the banks, hold -8.6 ps out of them
clocks       FAIL    clock slew at TT 121.8 ps on 5 of 2,924 pins (limit 60 ps)
electrical   FAIL    171 pins over the 320 ps slew limit at SS, worst 410 ps
placement    PASS
grid         PASS
routing      PASS
macros       PASS
antenna      N/A     the kit has no antenna rules
power, ir    ERROR   Yosys could not read the netlist (the names above)
============ ======= ===========================================================

The slack failures follow from the missing parasitics. The clock slew and
the slew misses were not looked into, and sign-off was not run again on
the renamed database.

Not run
-------

* The GDS. The placed partitions have no layout, so the final stage of
  this trial stopped at the final report (``TOP_VIEW_SOURCE=placed``
  leaves out the GDS goal). The merge of the partitions' GDS, which
  ``ADDITIONAL_GDS`` now takes from the build folder that make is given,
  is untested.
* The sign-off checks that need the GDS or the partitions' own runs
  (drc, lvs, levels), and flat timing across the hierarchy, which needs
  the partitions' final netlists and parasitics.
* Any view of a routed partition. With the routed bank's view (181 to
  331 ps at the slow corner) and the top's registers at a mean of 496 ps,
  the bank pins would have to arrive at about 240 ps and its latest
  registers at about 571 ps, against the 595 ps limit. The skew across the
  levels cannot come under the bank's own 150 ps spread.
* Hold repair at global route with the 10 ps margin of the partitions was
  not run again, so it is unknown whether its segmentation fault recurs.
* A flow run with the renamed clock buffers. The rename was checked only
  by timing the routed database again with the cells renamed.
