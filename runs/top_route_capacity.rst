Top global route: M7 over the partitions
========================================

The crossbar drops its request wires on M7 over the inner ends of the
north banks, yet the global route of the placed top overflowed there while
the route guides showed only a few nets a gcell on M7. The global route of
``make top-congestion`` (ten rounds of rip-up, 4 threads) was repeated on
a copy of the placed top to find the cause. Every run below used the same
placed database.

With the partition abstracts as written so far, the log ends::

   M5              642134         67333           10.49%             1 /  4 / 10416
   M7              455668         78464           17.22%             2 /  4 / 49907
   Total          3724426        496966           13.34%            20 / 19 / 67664

and the congestion report lists about 9,000 gcells over the north banks
like this one::

   violation type: Vertical congestion
   	comment: capacity:0 usage:2 overflow:2
   	bbox = (157.3200, 101.4600) - (157.8900, 102.0300) on Layer -

Cause
-----

The global router gives M7 no capacity over any partition. Its own grid
(gcells of 0.57 um, nine M7 tracks each), read back after the route over
``u_bank1``, where no top wire runs, has no free M7 track in any of the
29,853 gcells. Two rules of OpenROAD's global router (26Q2) act on the
abstracts' M6 obstruction:

* A macro that obstructs the layer just below the top routing layer gets
  the top routing layer blocked over it as well (``extendObstructions``).
  The abstracts obstruct M1 to M6, and the top routes to M7.
* A layer whose default via pad is longer than 0.8 of its pitch counts as
  a transition layer, and its capacity is halved over the macro
  obstructions of the layer below (``adjustTransitionLayers``). The M7 pad
  of ``VIA78`` is 0.054 um on a 0.064 um pitch.

Two routes confirm both rules. With M8 added to the layer range at zero
capacity, so that M6 is no longer the layer below the top, M7 resources
rose from 455,668 to 836,532 and a bank gcell kept three free M7 tracks
(nine, halved, less the platform's 25%). That route is a diagnosis only,
since no signal may use M8. With M6 taken out of the abstracts and
blocked by a routing blockage of the top instead, M7 resources rose to
1,278,039 and a bank gcell keeps six free tracks. Across ``u_bank1`` at
mid height 1,723 M7 tracks are free, and the power straps and their via
arrays take the rest.

The gcell size is not a cause. M7's low total comes from the partitions,
which cover 68% of the die. With the platform's settings alone, layer
assignment put the vertical runs over the banks on M3 instead, which is
as blocked as M7.

Note that the region adjustments of ``flow/samfya_pf/fastroute.tcl`` live
only in the router's memory, and the stock flow sources ``FASTROUTE_TCL``
once, in the floorplan step, before the partitions are placed. A route of
the placed database with no settings of its own gave exactly the figures
of the platform's settings (76,258 after the first pass), so these
adjustments reach ``make top-congestion`` but not the flow's global route
step.

Fix
---

The partition abstracts stop at M5, and the top blocks M6 over each
partition with a routing blockage of its own, which the global router
treats as a plain blockage. The blockage covers the extent of the
partition's obstructions, is tied to the instance and spares the supply
nets (``create_obstruction -layer M6 -inst NAME -except_pg``). It must
exist before the power grid is built. With it, ``pdngen`` dropped the same
M6 to M7 vias on the partitions' supply straps as before (350, 420, 342,
430 and 268 on ``u_bank0`` to ``u_bank3`` and ``u_builder``, against 350,
420, 340, 410 and 268). Without it, the top's own M6 straps ran across the
partitions (4.7 to 8.6 mm on each bank). The abstract used here was the
present one with its M6 obstruction removed.

``flow/samfya_pf/fastroute.tcl`` now warns when an abstract obstructs M6,
stops when a placed partition without M6 in its abstract has no M6
blockage, and keeps M2 to M6 at no capacity over each whole partition.
Without that last setting the router ran about 40,000 gcells of guides
through the 2.16 um edge strips of the partitions on M2 to M6.

Overflow after ten rounds, by layer:

==================================================== ===== ====== ===== ====== ===== ====== ====== =============
Run                                                  M2    M3     M4    M5     M6    M7     Total  M7 resources
==================================================== ===== ====== ===== ====== ===== ====== ====== =============
abstracts to M6, ``fastroute.tcl`` as before         2,451 2,359  1,418 10,416 1,113 49,907 67,664 455,668
abstracts to M6, platform settings only              3,370 47,003 1,900 4,897  603   441    58,214 455,668
abstracts to M6, M8 at zero capacity (diagnosis)     380   50     407   231    1,038 999    3,105  836,532
abstracts to M5, M6 blockage, platform settings only 10    6      16    3      136   1      172    1,278,039
abstracts to M5, M6 blockage, ``fastroute.tcl``      45    9      56    8      180   19     317    1,278,039
==================================================== ===== ====== ===== ====== ===== ====== ====== =============

Route guides inside the partitions' obstructions, in gcells:

============== ===== ===== ===== ====== ===== ======
Run            M2    M3    M4    M5     M6    M7
============== ===== ===== ===== ====== ===== ======
before         1,884 2,575 864   11,606 707   49,683
after          212   244   232   1,200  308   90,981
============== ===== ===== ===== ====== ===== ======

After the fix, every guide below M7 inside the obstructions lies within
3 um of a pin edge, apart from 92 gcells of M6 jogs where the crossbar
turns from the column into the east banks. Those jogs make most of the
remaining overflow, which sits at the column ends of the east banks and in
the middle channel. The route took 93 s, against 141 s before.

Not run
-------

* Detailed routing, so it is unchecked how the detailed router treats the
  M6 blockage next to the partitions' supply vias and pins.
* The views rebuilt from the partitions' databases. The abstract tested
  here was edited from the present one.
* The flow's own global route step, which needs ``fastroute.tcl`` sourced
  again after placement before its region adjustments apply.
* A bbox-wide M6 blockage was built with the power grid only. It cut the
  top's M6 straps along the die edge over ``u_bank1``, ``u_bank3`` and
  ``u_builder``, and was not routed.
* The router's ``-use_cugr`` engine. Macro extension and layer or region
  adjustments were not pursued, since they can only take capacity away,
  never give back what the router has blocked.
