Builder static IR drop and its grid
===================================

The first whole sign-off run of the builder (``builder_route.rst``) failed
its share of the static drop::

   ir           drop/VSS 1.164 % (at most 0.5), 8.15 mV at clkbuf_leaf_1_u_context.u_write_gate.gclk

The bank, with the same grid script, drops 0.457%. This record finds where
the builder's drop builds up and gives the builder a grid of its own,
``flow/pf_builder/pdn.tcl``. The builder was not rebuilt through the flow
for it. The figures come from copies of the new placement: OpenROAD
estimates on the placed copy, and sign-off's own ``ir`` and ``routing``
checks on a copy that was given a trial clock tree and routed.

Method
------

Sign-off's ``ir`` check cannot judge a placed database. Run with
``--only ir`` on a copy of the new placement (``3_place.odb``), it stops at
extraction::

   ERROR ir           0 of 1 items passed
           error run: extraction found no routed net

The workload itself did run in that attempt, so its activity file was
used. The drop was then computed in OpenROAD sessions of their own on
copies of the placed database:

* Instance power is taken at TT with parasitics estimated from placement
  and the workload's activity on every pin. Each array gets the
  specification's 1.0 mW (64x64) or 1.4 mW (128x64) on top, as sign-off
  adds it.
* ``analyze_power_grid`` solves VDD and VSS fed at the partition's M6
  supply pins, with sign-off's ASAP7 sheet and cut resistances (M5 0.463
  ohm per square, V4 and V5 11.8 ohm per cut).
* For each grid variant the flow's grid and supply pins are removed,
  ``pdngen`` runs again with the variant's script, and
  ``check_power_grid`` passes on both nets.

A trial clock tree was also built on a copy (``clock_tree_synthesis`` with
the builder's clock script, its SRAM clock buffers and detailed
placement, no timing repair), because the sign-off run's worst point was a
clock buffer and the placed database has none. That copy draws 44.8 mW
against 46.6 mW in the sign-off run, which also held about 4,300 hold
buffers.

Cause
-----

The six register files draw 36.2 mW of the 44.8 mW. Liberty gives each
about 5.0 mW at the workload, and the specification's assumption comes on
top, so each array draws about 6 mW, 8.5 mA, through M4 supply bars that
reach the grid only where a core M5 strap crosses them. At a 5.4 um pitch
two pairs cross most arrays and one crosses context word 4, whose second
pair would fall outside the core. The worst point on the placed copy is
that array (VSS, 7.62 mV). Setting one layer's resistance near zero at a
time shows where the 7.62 mV builds up:

============================== ============= ==========
Layer near zero                Worst (mV)    Change
============================== ============= ==========
none                           7.62          0
V4, M4 bars to M5 straps       4.89          -2.73
M5 straps                      5.01          -2.61
M4 bars                        6.03          -1.59
V5, M5 to M6                   6.57          -1.05
M1, M2, M3, V1 to V3, M6       7.62          0
============================== ============= ==========

The second cause is in the rows beside the register files, which stop 3 um
short of them. At a 5.4 um pitch several of those rows have their first
strap crossing up to 5.2 um in from their end (the rows between words 0
and 1 start at x = 13.55 um, and their first VDD crossing is at 18.79 um).
The 0.018 um M1 and M2 rails give about 28 ohm per um together, and the
arrays' clock buffers stand at exactly those ends, beside the arrays'
clock pins. On the copy with the trial tree, ``sram_clock_buffer_0`` drops
6.92 mV, and the unpowered end caps next to it show the same 6.9 mV on the
rail itself. With the cells' power raised by half, as a margin for the
routed design's hold buffers and wires, it becomes the worst point of the
builder at 10.4 mV, the same kind of point as sign-off's worst.

Fix
---

``flow/pf_builder/pdn.tcl`` keeps the rails, the M6 straps and pins and the
M5 strap width of the shared script, and changes two things:

* A macro grid over the five ``fakeregfile_64x64`` arrays puts an M5 pair
  every 1.152 um (24 tracks) over each, joined to its M4 bars and to the
  M6 straps, in place of the core straps there.
* The core M5 pairs stand every 1.728 um (36 tracks, 32 sites) in place of
  5.4 um, so that no rail end is further than that from a strap.

The filter array keeps the core straps. A macro grid over it cuts the core
straps over it, and the rows above it, which no M6 strap crosses, then lose
their feed (3.2 mV at x = 43 um, y = 37.8 um in that trial). The bank keeps
``flow/lib/pdn.tcl``.

Sign-off on a routed trial copy
-------------------------------

The copy with the trial tree and the builder grid was routed globally and
in detail with the flow's layers (3 threads, 8 iterations, 80 minutes)::

   [INFO DRT-0199]   Number of violations = 0.

Sign-off's checks then ran on it (``signoff run`` on a copy of
``signoff/pf_builder.toml`` with ``files.odb`` pointing at the routed copy,
``--only ir,routing``, 4 jobs)::

   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
           pass drop/VDD: 0.29529 % (at most 0.5), 2.07 mV at u_context.g_word[3].u_array.u_macro (171.644, 16.08)
           pass drop/VSS: 0.37043 % (at most 0.5), 2.59 mV at clkbuf_1_0__f_clk_regs (55.35, 16.2)

For the comparison, the grid of that routed copy was removed and the
shared grid built again in its place. The signal wires were left as they
were, so that copy is only fit for the drop, and sign-off's ``ir`` gives::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.2429 % (at most 0.5), 8.7 mV at clkbuf_leaf_9_u_context.older_clk (163.512, 16.47)
           fail drop/VSS: 1.1333 % (at most 0.5), 7.93 mV at sram_clock_buffer_0 (14.472, 28.08)

Both worst points of the shared grid are clock buffers at row ends beside
the register files (x = 163.5 um is the east end of the rows between
words 2 and 3), as in the first sign-off run. The routed copy draws
45.8 mW in sign-off's count, against 46.6 mW in that run, which also held
about 4,300 hold buffers.

Drop before and after
---------------------

============================ ========= ======== ============ ============ ===============================
Copy                         Grid      Power    VDD          VSS          Worst point
============================ ========= ======== ============ ============ ===============================
sign-off, first routed       shared    46.6 mW  1.066%       1.164%       clock leaf buffer
sign-off, routed trial copy  shared    45.8 mW  1.243%       1.133%       clock buffers at row ends
sign-off, routed trial copy  builder   45.8 mW  0.295%       0.370%       array, clock buffer
placed                       shared    41.4 mW  1.06%        1.09%        context word 4 array
placed                       builder   41.4 mW  0.29%        0.31%        context word 4 array
trial tree                   shared    44.8 mW  1.06%        1.09%        context word 4 array
trial tree                   builder   44.8 mW  0.29%        0.31%        context arrays
trial tree, cells x1.5       shared    49.1 mW  1.48%        1.49%        ``sram_clock_buffer_0``
trial tree, cells x1.5       builder   49.1 mW  0.34%        0.44%        a clock buffer at a row end
============================ ========= ======== ============ ============ ===============================

The rows other than sign-off's are OpenROAD estimates. They match
sign-off's first run on VDD and are 6% low on VSS, although that run had
the builder's first pin plan and this placement has the second. The other
variants, each estimated the same way on the copy with the trial tree:

======================================================= ============= =============== ===============
Grid                                                    VDD, VSS      Cells x1.5      M5 tracks taken
======================================================= ============= =============== ===============
core straps 0.312 um wide, 5.4 um                       0.83%, 0.87%  not run         13.2%
macro grid over all six arrays (1.08 um), core 5.4 um   0.99%, 0.99%  not run         11.3%
core 2.7 um                                             0.60%, 0.58%  not run         13.2%
core 1.8 um                                             0.45%, 0.43%  not run         18.5%
context arrays' grid, core 2.7 um                       0.48%, 0.44%  not run         15.4%
context arrays' grid, core 2.16 um                      0.36%, 0.39%  0.54%, 0.59%    15.4%
context arrays' grid, core 1.92 um                      0.31%, 0.34%  0.36%, 0.52%    16.8%
context arrays' grid, core 1.8 um                       0.31%, 0.30%  0.40%, 0.37%    19.4%
context arrays' grid (1.152 um), core 1.728 um          0.29%, 0.31%  0.34%, 0.44%    17.2%
======================================================= ============= =============== ===============

Wider straps mend the arrays but not the rail ends, where the clock
buffers then stay the worst points (6.07 mV). A width of 0.36 um is refused
by ``pdngen`` (``PDN-0114``), since M5 takes widths of 0.024, 0.12, 0.216,
0.312 um and so on. A uniform finer pitch keeps every row end within one
pitch of a strap, wherever the pattern falls against the register files.
Of the pitches that stayed below 0.5% with cell power raised by half,
1.728 um takes fewer tracks than 1.8 um, because it is a whole number of
M5 tracks (36) and each pair then takes exactly six of them. A pair placed by
query just inside each row end, over a coarser pitch, was tried as well.
Where the regular pattern already stood within a spacing of the row end
there was no room for it, and that rail end stayed unfed (0.64% on VDD
with cell power raised by half over a 2.7 um pitch).

Routing cost
------------

Measured on the copy with the trial tree. Track shares count M5 or M6
track length in the core that lies under a supply shape or within a
minimum spacing of it. The global route ran with the flow's layers (M2 to
M6) and adjustment (0.25).

===================================== ==================== ====================
Item                                  Shared grid          Builder grid
===================================== ==================== ====================
M5 tracks taken, whole core           6.2%                 17.2%
M5 tracks taken, over context arrays  7.2%                 28.4%
M5 tracks taken, elsewhere            6.0%                 15.0%
M6 tracks taken                       14.2%                14.2%
M5 pins on a strap's track            65 of 1,015          167 of 1,015
global route M3 resources             233,174              215,862
global route M4 resources             183,621              176,329
global route M5 resources             187,906              162,705
global route usage M3, M4, M5, M6     36%, 36%, 7%, 27%    38%, 37%, 11%, 27%
global route overflow                 0                    0
global route wire length              199,665 um           200,691 um
detailed route, after iteration 1     1,527 violations     2,476 violations
detailed route, final                 not run              0 violations
===================================== ==================== ====================

The M2 to M5 via stacks at every added strap crossing take the M3 and M4
resources. The pins counted sit on the north and south edges, outside the
core, and their wires must leave the strap's track before they enter the
core. The placed copy without a
tree routed globally with no overflow as well (M5 usage 6.2% before, 8.8%
after). In detailed routing the added via stacks brought more early
spacing markers between signal wires and supply shapes on M3 (576 against
167 after the first iteration), and the router cleared them all by its
eighth iteration. ``signoff run --only grid,macros`` passes on the placed
copy with the builder grid, as on the shared one.

Not checked
-----------

The builder was not rebuilt with the new script, so no flow run, hold
repair, timing or pin placement has seen it, and the trial copy lacks the
flow's hold buffers. Its GDS was not written, so sign-off's ``drc`` and
``lvs`` have not judged the grid. At 35 places, where a context array's
VDD strap ends under an M6 strap, ``pdngen`` puts a ``VIA56_3_2_66_58`` in
place of the usual 1 by 2 cut array. The router's own rule check, which
includes the supply wires, found nothing there. The shared grid was not
routed in detail to the end on the same copy.
