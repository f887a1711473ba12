Power per bump tile
===================

The chip feeds each rail through 16 um bump pads on a 50 um pitch. Two
placement rules keep the current under each pad modest: at most two
``fakeram_256x64`` in one 50 um bump tile, and the builder's register
files spread over at least two tiles (Design review, finding DR-10).
``scripts/tile_power.py`` checks both rules on the whole design and reports
the power in every tile. It places
every instance's power from each level's sign-off run at the instance's
centre, maps the partitions' cells through their instances' placement and
orientation in the top, and sums the power in tiles aligned to the bump
grid. You run it from the project's root::

   openroad -threads 1 -python -exit scripts/tile_power.py

By default it reads the final database of every level and
``build/signoff/NAME/`` for each level's ``power/instances.tsv`` and
``report.json``. ``--top-odb``, ``--bank-odb``, ``--builder-odb``,
``--signoff`` and ``--build`` point it elsewhere. It exits with 1 on FAIL.

The power per tile is a report, not a bound. Until the fourth top build the
script also held every tile to about 7 mW, the figure given at the design
review. That figure rested on the per-macro power assumptions alone, while
sign-off counts each array at its Liberty power plus the assumption (see
Cause below), so nine tiles were over it with the static drop at every
level within its share. The static drop, which the tile figure stood for,
is measured by sign-off's ``ir`` check at each level (top 2.23% on VDD and
1.81% on VSS against 2.5%, bank 0.457% and builder 0.312% against 0.5%,
fourth build). The bound was withdrawn for that reason, and the
specification's floorplan section now states it.

Method
------

Each instance counts as sign-off counts it: the total of its row in the
instance table, plus the ``power.macro_mw`` of its master from the level's
sign-off configuration. At the top, a partition's instance counts with its
own run's power, so its row in the top's table is left out and the
partition's own cells are placed in its stead. The bank's cells are placed
four times, each copy through its own orientation. The sums are then held
to the sign-off figures: every copy must hold its level's ``power_mw``,
and the tiles together the top's ``power_mw`` less what the top's table
gives the partition instances themselves. Each comparison allows
0.001 mW.

The tiles are centred on the VDD pads. The bump file's feed points give
the pads' centres at 25 + 50 n um in y exactly, and bound them in x to
within 23.86 and 26.26 um of each 50 um step, so the tile grid starts at
the die's origin. The die is 8 by 4 tiles, and the east column
(43.768 um) and the north row (46.830 um) are cut by the die edge.

The transform is checked on every signal pin. Each partition pin is mapped
from the partition's database with the script's transform and compared
with the top database's own box of that pin on the instance. All
669 pins of each bank copy and 1,015 of the builder land within 1 nm. The
corner arrays land where the top floorplan puts them, for example the
bank's tag array (the west end of its south edge) in the copy ``u_bank0``
(MX), whose bank south edge faces north:

============================ =========== ======================= ======
Array                        Copy        Centre in the top (um)  Tile
============================ =========== ======================= ======
``u_tag.u_macro``            ``u_bank0`` 8.785, 107.520          0,2
``u_tag.u_macro``            ``u_bank1`` 8.785, 25.320           0,0
``u_tag.u_macro``            ``u_bank2`` 384.983, 107.520        7,2
``u_tag.u_macro``            ``u_bank3`` 384.983, 25.320         7,0
``u_filter.u_array.u_macro`` builder     144.884, 161.520        2,3
============================ =========== ======================= ======

Inputs
------

The top has no final database and no sign-off run yet, so these figures
come from a placed top, and the partitions' power from their own
sign-off runs. The top's own cells are not counted.

============= ============================================================ ==============================
Level         Database                                                     Power
============= ============================================================ ==============================
samfya_pf     copy of ``3_place.odb`` from a trial build of the top         missing (no sign-off run)
pf_bank       ``build/pf_bank/results/6_final.odb``                        sign-off run, PASS, 25.335 mW
pf_builder    ``build/pf_builder/results/6_final.odb``                     sign-off run, PASS, 46.421 mW
============= ============================================================ ==============================

Each partition database is the one that its sign-off run measured (the
script compares its hash with the run's inputs). The partitions are placed
and locked in the top's floorplan, so their places in the placed top are
those of the final one.

Results
-------

Tile power in mW, north row first (column 0 at the west edge):

====== ====== ====== ====== ====== ====== ====== ====== ======
Row    0      1      2      3      4      5      6      7
====== ====== ====== ====== ====== ====== ====== ====== ======
3      0.000  0.000  20.300 3.353  7.850  13.098 0.000  0.000
2      8.497  4.826  9.874  0.765  5.282  5.087  9.423  3.841
1      0.396  0.684  1.326  1.167  1.466  1.131  0.604  0.372
0      8.708  5.167  9.903  0.433  5.084  5.372  9.704  4.051
====== ====== ====== ====== ====== ====== ====== ====== ======

The tiles hold 147.762 mW, which is 4 x 25.335 + 46.421 mW of the
partitions' sign-off figures. No tile holds more than two
``fakeram_256x64``, and the builder's register files lie in three tiles,
so both placement rules hold. With the former 7 mW bound, nine tiles
were over it::

   tile_power: FAIL the total is not checked against sign-off, since a level's power is missing
   tile_power: FAIL tile 0,0 holds 8.708 mW, over 7 mW
   tile_power: FAIL tile 2,0 holds 9.903 mW, over 7 mW
   tile_power: FAIL tile 6,0 holds 9.704 mW, over 7 mW
   tile_power: FAIL tile 0,2 holds 8.497 mW, over 7 mW
   tile_power: FAIL tile 2,2 holds 9.874 mW, over 7 mW
   tile_power: FAIL tile 6,2 holds 9.423 mW, over 7 mW
   tile_power: FAIL tile 2,3 holds 20.300 mW, over 7 mW
   tile_power: FAIL tile 4,3 holds 7.850 mW, over 7 mW
   tile_power: FAIL tile 5,3 holds 13.098 mW, over 7 mW
   tile_power: FAIL, 12 problem(s)

The other two problems are the top's missing instance table and report.

Cause
-----

Every tile over the limit holds arrays, and the arrays draw almost all of
it. Sign-off counts an array at its Liberty power on the workload plus the
specification's assumption, and Liberty alone gives more than the
assumption:

===================== ============= ============== ==========
Array                 Liberty (mW)  Assumption     Counted
===================== ============= ============== ==========
fakeram_256x64        2.63 to 2.66  2.0            4.63 to 4.66
fakeram7_256x34       2.64          1.2            3.84
fakeregfile_64x64     4.99          1.0            5.99
fakeregfile_128x64    4.99          1.4            6.39
===================== ============= ============== ==========

The plan's 7 mW per tile rests on the assumptions alone. Taking the
arrays at those figures and everything else as measured, the nine tiles
come to between 2.9 and 5.3 mW, the most in tile 2,3 (the builder's west
group, 1.9 mW of logic and 3.4 mW of arrays). This is arithmetic on the
table above, not a run. With sign-off's count, the builder's west group
alone puts 18.4 mW in one tile and each pair of record quarters 9.3 mW.
A bank holds five arrays and the builder six, each across about four tile
columns, so some tile of every partition holds two arrays (at least
8.5 mW with sign-off's count), and spacing the arrays alone cannot bring
every tile under 7 mW. The limit, or the arrays' power model, has to be
settled before this check can pass.

Each level's own static drop is within its share (partitions from the
same sign-off runs, the top from its fourth build, VDD / VSS):

============= ============= ============= ============
Level         IR drop (%)   Limit (%)     ``ir``
============= ============= ============= ============
samfya_pf     2.23 / 1.81   2.5           pass
pf_bank       0.457         0.5           pass
pf_builder    0.312         0.5           pass
============= ============= ============= ============

Bad inputs
----------

``tests/cases/tile_power_bad.sh`` runs the script on the real inputs and
on bad ones, and passes only if each bad one fails on its own line, which
the real inputs do not give. With the 7 mW bound it printed::

   tile_power_bad: limit fails as expected: tile_power: FAIL tile 0,0 holds 8.708 mW, over 1 mW
   tile_power_bad: doctored fails as expected: tile_power: FAIL u_bank0: 27.9915 mW placed, the pf_bank sign-off run gives 25.3352 mW
   tile_power_bad: missing fails as expected: tile_power: FAIL pf_builder database missing: ...
   tile_power_bad: PASS, every bad input fails

The doctored case doubles one record quarter's power in a copy of the
bank's instance table. Give the test the top database as its argument
while the top has no final one.

Once the bound was withdrawn, the case that set a 1 mW limit went, and two
cases now spoil the placement rules in copies of the partitions' final
databases: the bank's four ``fakeram_256x64`` moved onto the first, and
the builder's six register files moved onto the first. On the fourth
build (``make tile-power-bad``)::

   tile_power_bad: records fails as expected: tile_power: FAIL tile 0,0 holds 4 fakeram_256x64
   tile_power_bad: register_files fails as expected: tile_power: FAIL the builder's register files lie in 1 tile(s)
   tile_power_bad: doctored fails as expected: tile_power: FAIL u_bank0: 27.9915 mW placed, the pf_bank sign-off run gives 25.3352 mW
   tile_power_bad: missing fails as expected: tile_power: FAIL pf_builder database missing: ...
   tile_power_bad: PASS, every bad input fails

and ``make tile-power`` on the same build ends::

   tile_power: total 153.538 mW in the tiles, 153.538 mW by sign-off (the top's 153.538 mW less 0.000 mW of partition instances in its table)
   tile_power: most power in one tile: 20.638 mW, tile 2,3
   tile_power: PASS

Not checked
-----------

* The top's own cells, and the total against the top's sign-off power,
  wait for the top's final database and sign-off run.
* The comparison with the top's figure has only been exercised on a
  constructed top instance table and report outside the project (1 uW for
  every cell of the placed top), where the totals agreed within 0.001 mW,
  and an added row for an instance that the database does not hold
  failed.
* How the tiles share a pad's current with their neighbours, and current
  density, are left to sign-off's ``ir`` check.
