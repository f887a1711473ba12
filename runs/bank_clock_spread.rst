Bank clock spread
=================

The bank's own clock tree spreads 142 ps at the slow corner, from the
earliest SRAM clock pin to the latest flop, which alone breaks the
100 ps skew across both levels. This study looked for the cause on copies
of the bank's placed database, outside the build folder, with the bank's
own ``cts`` step (4 threads) and nothing else changed. None of it is in
the flow yet, and no variant was routed, given views or timed at the top.

Arrivals are the late, derated rising arrivals at every flop and SRAM
clock pin, as ``scripts/flat_timing.tcl`` reads them, with the BUFx2 that
drives ``clk`` (81 ps at the slow corner). Each corner was loaded in a
session of its own. The rerun of the stock step gave the live build's
``4_cts.odb`` bit for bit.

Cause
-----

The spread has three parts.

* The SRAMs are clocked at the level of the clock gates, about 100 ps
  before the flops, which is 85 ps of the 142 ps. The step that hangs the
  SRAM clock pins on the register tree feeds each one from the net of the
  nearest leaf, and near the SRAM row those leaves drive clock gates::

     g_rec\[3\].u_rec.u_macro/clk 273.5    clkbuf_0 > clkbuf_1_1__f > delaybuf_4 > delaybuf_5 > sram_clock_buffer_3
     u_update.word\[4\]$_DFF_P_/CLK 415.4   clkbuf_0 > clkbuf_1_1__f > clkbuf_leaf_9 > delaybuf_0 > delaybuf_1 > u_icg > clkbuf_0_gclk > clkbuf_2_1_0_gclk

* The write buffer's gated trees are lopsided, so the flops alone spread
  57 ps. Each of the six entry gates clocks 280 flops across the bank, and
  the tree builder moves each branch buffer off the SRAM it would stand on
  into the nearest channel, from where one buffer drives leaves up to
  50 um away.
* One of the tree builder's delay buffers in front of a clock gate
  overshoots by a step (``delaybuf_6_clk``, 48 flops 42 ps after the
  median).

Variants
--------

All start from the same placement. The global-route columns are a plain
route of the tree's database, without repair.

========================== ============ =========== ============ ============ ==============
Variant                    Spread, CTS  Spread, CTS Setup / hold Spread, GRT  Setup / hold
                           slow (ps)    fast (ps)   CTS (ps)     slow (ps)    flow GRT (ps)
========================== ============ =========== ============ ============ ==============
stock                      141.9        89.2        17.3 / 9.8   163.7        18.4 / -1.5
SRAM delay chains          56.2         44.9        16.7 / 3.2   76.8         17.8 / 7.9
chains, tree without       55.3         32.4        20.8 / 5.5   63.5         not run
obstruction avoidance
chains, no avoidance, one  30.4         25.4        20.8 / 4.6   68.3         3.4 / 9.5
delay buffer taken out
========================== ============ =========== ============ ============ ==============

The SRAM delay chains put ``BUFx4`` cells in front of each SRAM's clock
buffer until the SRAM is within half a buffer (about 13 ps) of the flops'
median arrival. Without obstruction avoidance the write buffer's branch
buffers stand in the middle of their leaves. A delay buffer is taken out
only where its flops stay later than the median without it. Together these
give 30.4 ps at the slow corner after the tree and 18 ps less insertion,
for 218 more cells (15 um2), most of them hold buffers. The functional
setup at the global-route step is 15.1 ps against 21.3 ps stock. The
3.4 ps there is the ``scan_en`` check on a clock gate's enable, which only
the flow's constraints time at the functional period.

Not solved
----------

After a global route the spread grows to 68.3 ps, because branch nets
that cross an SRAM are routed far longer than their estimate (one went
from 10.8 to 48.4 ps). Two other variants failed: a delay buffer ahead of
each early leaf left hold at -20.8 ps, and smaller clusters spread the
write buffer's trees further (92.1 ps). The builder, which spreads 135 ps
with the same SRAM hanging, was not studied. The change would need both
partitions rebuilt with new views and the top built again on them.
