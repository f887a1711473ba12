Crossbar change and the top's global route
==========================================

The first top floorplan left 92,395 global-route overflow (``top_placed.rst``,
finding SR-5). The crossbar was changed in steps, each judged by a global
route of the placed top (``make top-congestion``, ten rounds, 4 threads) on
views of the placed partitions.

Steps
-----

1. The bank's pins moved from its east edge (M4 and M6) to its north edge at
   the east end, on M5 alone. All four copies then line the middle channel
   beside the column and every pin is on the top's tracks (the floorplan
   script reports none off track, against 308 M6 pins in each mirrored copy
   before).
2. The request station was fenced into the upper channel. The global
   placer diverged with the fence in place (``GPL-0305``, overflow stuck at
   2.1 in the fence's own region), and with the upper channel open to it
   the detailed placer could not legalize 1,602 cells that global placement
   had put there (``DPL-0036``). The station is now moved into the fence
   after global placement, with the upper channel kept under a soft
   blockage, and legalization may move cells up to 2,000 sites and 400
   rows.
3. The request station and the response station were split for each bank
   pair, so that no request net reaches both pairs and no bank's response
   travels along the middle channel past the column
   (``rtl/pf_top_request_hub.sv``, ``rtl/pf_top_response_hub.sv``).
4. Buffers that timing-driven placement had put on the station's nets before
   the move were taken off, and each station cell is moved above the bank
   pins that it drives.

============================ =========== ========= ========= ========= =========
Step                         Overflow    M2        M3        M5        M7
============================ =========== ========= ========= ========= =========
first floorplan              92,395      5,487     16,551    10,820    50,942
1, bank pins on M5           66,556      16,432    7,709     6,688     26,240
2, request station fenced    67,156      15,778    7,353     5,360     28,964
3, stations for each pair    95,962      3,570     6,080     16,548    66,381
4, station above its pins    67,664      2,451     2,359     10,416    49,907
5, abstracts stop at M5      632         123       19        14        23
============================ =========== ========= ========= ========= =========

After step 3 the horizontal overflow in the middle channel fell from
25,505 to 6,891 (by the congestion report's entries), which is what the
split was for. The total did not fall, because the overflow moved onto
M5 and M7 over the north banks.

What the router sees over the banks
-----------------------------------

The congestion report after step 4 held about 9,000 vertical entries over
the north banks with a capacity of 0 and a usage of 1 to 3, while the
route guides there carried only a few nets per gcell on M7. The global
router blocks the top routing layer over any macro that obstructs the
layer below it, and halves it over such obstructions besides, so M7 had no
capacity over the partitions at all (``top_route_capacity.rst``).

5. The partitions' abstracts now stop at M5 (``flow/lib/lef.tcl``), and
   the top blocks M6 over each partition's core with a routing blockage of
   its own, made before the power grid. The region adjustments of
   ``flow/samfya_pf/fastroute.tcl`` are also given again before the flow's
   own global route, since the router holds them in memory only.

With step 5, on views of the placed bank with its new pins and of the
placed builder, overflow fell to 632 after ten rounds, 368 of it on M6::

   M6              409549         61457           15.01%             5 /  1 / 368
   M7             1278039        112111            8.77%             1 /  1 / 23
   Total          4549142        492283           10.82%            18 / 14 / 632

The functional interfaces all meet at the slow corner after placement,
the tightest being the request stations to the banks (+157.7 ps), the
configuration to the banks (+152.7 ps) and the response stations to the
builder (+151.9 ps). The only failing paths start at ``scan_en``, which the
flow's constraints leave free and time at the functional period
(-356.8 ps). The map is ``pictures/samfya_pf_congestion.png``.

Not run: detailed routing of the top. The builder's response pins still
lie east of the column (finding SR-6); they move with the builder's next
run.
