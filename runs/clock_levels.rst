Clock across both levels
========================

On the fourth build the clock spread 197.4 ps at SS and 165.7 ps at FF
over every register, clock gate and SRAM clock pin of every level, with
an insertion delay of 619.7 ps at SS, against the specification's 100 ps
and 595 ps. Every level was over its share on its own: the top's flops
spread 144 ps, the bank's tree 142 ps and the builder's 135 ps. The
clock plan now gives each partition's own tree about 40 ps over all its
sinks, SRAM clock pins included, puts the top's own sinks within about
40 ps of the partitions' mean sink arrival, and aims the insertion delay
at about 560 ps at SS.

Each variant below was judged at the clock tree and at global route on a
copy of the fourth build's databases, with 3 threads, before any of it
was routed. Arrivals are the late, derated rising arrivals, with the
BUFx2 that the constraints put on ``clk``, one corner loaded in each
session.

Bank
----

The bank's study (``bank_clock_spread.rst``) found three causes: SRAM
clock pins hung at the level of the clock gates, lopsided write-buffer
trees built round the SRAMs, and one overshooting delay buffer. The flow
now delays each SRAM clock buffer with a chain of ``BUFx4`` to the flops'
median (``balance_macro_clocks`` in ``flow/lib/clock.tcl``), builds the tree
without obstruction avoidance, and takes out a tree-builder delay buffer
whose flops stay late without it (``remove_late_delay_buffers``). That gave
30.4 ps at the clock tree, which grew to 68.3 ps after global route.

The growth is in a few write-buffer branch nets that cross an SRAM. To
cross the SRAM row a wire needs M6, the only horizontal layer over the
arrays, where the record buses already take most of the tracks and the
platform reserves another 25% for the detailed router. The global router
therefore sent the branches up a channel, along M4 above the row and back
down:

=========================================== ============= ================
Net                                         Clock tree    Global route
=========================================== ============= ================
``clknet_1_1__leaf_u_wbuf.g_entry[4]``      14.8 ps       56.5 ps
``g_entry[5]`` branch                       15.5 ps       36.8 ps
``g_entry[3]`` branch                       12.7 ps       24.7 ps
``clknet_0`` of ``g_entry[1]``              4.9 ps        17.4 ps
=========================================== ============= ================

With M6 at full capacity in the bank's global route
(``flow/pf_bank/fastroute.tcl``) the same branches fell back to their
estimates (``g_entry[3]`` 37.4 to 15.4 ps, ``g_entry[5]`` 38.2 to
19.5 ps). The layer settings of the floorplan stay in the database, so
placement is unchanged.

========================== ============== ============= ================
Bank variant               Spread SS / FF Insertion SS  Setup / hold
========================== ============== ============= ================
fourth build, routed       146.5 / 90.6   407.4         +26.9 / +1.0
study flow, tree           30.4 / 25.4    397.1         +20.8 / +4.6
study flow, global route   68.3 / 65.2    447.8         +3.4 / +9.5
M6 at 0%, global route     35.6 / 32.7    414.2         +15.1 / +9.8
M6 at 0%, routed           33.1 / 28.1    375.1         +5.0 / +1.8
========================== ============== ============= ================

The routed row is a trial build of the fourth build's placement with the
old port budgets (timing sign-off of that database: setup +5.0 ps, hold
+1.8 ps, clock skew 32.1 ps, clock latency 329.6 ps). Three other
variants were dropped: moving the buffers that drive across an SRAM
above the row after the tree (54.2 ps at the tree, setup -34.7 ps at
global route), clock wires estimated on M3 (69.1 ps after global route)
and the platform's clock wire resistance (60.9 ps at the tree).

Builder
-------

The builder's 135 ps had four parts:

* The register files sat at two wrong levels. The east three (words 2 to
  4) hung on the clock-gate tier, 65 to 92 ps before the flops' median,
  and the west three (words 0 and 1, the filter) at the far end of a
  branch net of the ungated tree, 16 to 42 ps after it::

     word[4]/rclk 320.2  clkbuf_0_clk > delaybuf_17 > delaybuf_18 > clkbuf_1_1_0_clk > sram_clock_buffer_4
     word[0]/wclk 454.5  delaybuf_19..23_clk > clkbuf_regs_0 > clkbuf_0_clk_regs > clkbuf_1_0__f_clk_regs > sram_clock_buffer_0
     flops 387.4 to 440.7, median 412.4

* The ungated tree was lopsided. Avoiding the arrays, the tree builder put
  a branch buffer about 20 um off the middle of its 17 leaves, and the far
  leaves were clocked 33 ps after the near ones.
* The gate tier was balanced in whole buffers, so the core gates' flops
  spread 391 to 433 ps.
* The context trees span the partition, and one branch net that crosses
  the east arrays grew from 20 to 52 ps of wire at global route, as in the
  bank.

The flow now feeds a late register file from higher up the tree until it
is early and then delays it to the median (``advance_late_macro_clocks``),
sizes down clock buffers whose flops are all late, since a smaller buffer
is faster on a leaf here (``trim_late_clock_buffers``, 109 buffers), builds
the tree without obstruction avoidance and keeps M6 at full capacity in
global route (``flow/pf_builder/fastroute.tcl``).

============================== ============== ============ ==============
Builder variant                Spread SS / FF Latest, SS   Setup / hold
============================== ============== ============ ==============
fourth build, tree             134.3 / 91.4   454.5        +21.9 / +6.4
fourth build, routed           138.6 / 96.4   not read     +7.8 / +5.7
new steps, tree                53.6 / 37.7    441.9        +22.4 / +3.8
new steps, plain global route  73.9 / 69.6    480.9        not read
with M6 at 0%, plain global    59.3 / 56.9    467.4        not read
route
============================== ============== ============ ==============

Keeping obstruction avoidance gave 63.1 ps after global route but hold
-1.9 ps after the flow's global-route repair, and was dropped. Two steps
did not help and were taken out again: sizing down early leaves to delay
them (a smaller buffer is faster here), and taking out the ungated tree's
delay buffer (no buffer qualified). The spread left is among the context
flops at both ends of the partition, whose branch nets cross the east
arrays. The builder stays over the 40 ps share.

Top
---

The top's flops spread 144 ps on the routed fourth build for three
reasons:

* The earliest, 422.3 ps, are the register port's counters. Their clock
  gate (``ICGx1``) drove the wire to its gated tree's root on its own:
  14.2 fF routed, 224 ps of slew and 105.9 ps, after which the root's
  ``BUFx24`` took 78.4 ps. At the tree the same gate saw 18.7 fF and at
  global route 21.0 fF, so these registers moved by about 70 ps between
  global and detailed route. The tree builder does not model the gate
  driving that wire.
* The latest, 566.4 ps, sit behind a request station gate. The tree
  builder put seven delay buffers and a leaf buffer in front of that gate,
  which drives 3.0 fF, to match the latency it estimated for the deep
  gated trees. Routed, the deep trees came out faster and the padding
  stayed.
* The split of long clock nets added one buffer level to some registers
  (11 of a stage gate's 26 registers came out 53 ps after the rest).

One ``BUFx24`` also drove all four bank clock pins (86 fF), and the banks
saw 116 to 147 ps of slew there, which made their trees 23 to 39 ps slower
than their views said.

The top's clock step (``flow/samfya_pf/post_cts.tcl``) now has ``clk``
feed one buffer at the pin, from which a trunk buffer, one junction buffer
for the four banks and one ``BUFx24`` at each of the five partition pins
run (pin slew 21 to 22 ps). A ``BUFx12`` stands beside the output of each
of the 45 clock gates, so that no gate drives a long wire. Each partition
pin is delayed with ``BUFx4`` so that the midpoint of its view's latency,
rising edge and derated as the constraints derate cells, meets a common
target. Each top clock gate and ungated leaf group is then moved to the
partitions' mean: late ones are fed from one level higher, early ones
delayed with ``BUFx4``, to within 12 ps. Everything is computed again
from whatever views the build has. Split clock nets keep their level.

On the fourth build's partition views, at global route:

=================================== ================= =================
Figure (ps)                         Before            After
=================================== ================= =================
top flops, SS (mean)                474.3 to 581.2    467.5 to 515.0
                                    (513.4)           (491.0)
top gates, SS                       197.9 to 470.0    313.2 to 391.8
bank pin slew, SS                   147               22
top mean less partitions' midpoint  +2.9 SS, -29.3 FF +11.7 SS, -6.7 FF
flat insertion / skew, SS           614.9 / 167.3     559.4 / 149.0
flat insertion / skew, FF           403.4 / 140.1     366.2 / 95.7
top setup / hold                    +12.9 / +7.9      +28.4 / +16.9
=================================== ================= =================

What is left of the 149.0 ps at SS is the bank's own tree on those views
(SRAMs at 410 ps, flops at 559 ps). Hold repair at the tree step inserted
3,405 buffers against 2,491, and the flow's global-route step (with
``scan_en`` free) read setup -206.9 ps against -159.5 ps, all of it on
``scan_en`` paths. Three variants were dropped: delaying the partitions to
the top's median without the derate (flat setup -107.3 ps at global
route), building the tree with ``-no_insertion_delay`` (321 delay buffers,
up to 11 in series) and a second pass over every net below the gates (no
gain).

Not run here: any of these variants routed at the top, and the
partitions' trees with the new port budgets. Those are in the fifth build
below.
