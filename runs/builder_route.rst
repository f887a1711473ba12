Builder to GDS and its first whole sign-off run
===============================================

The builder was the first level taken from placement through the clock
tree, global and detailed routing, fill, GDS and its hand-off views with
the partition targets of the ``Makefile`` (``make builder-signoff``, 8
threads), and the first whole sign-off run was made on it, in both modes.
That run used the builder's first pin plan, with its response pins east of
the column. The builder has since been placed again with its response pins
over the column (review finding SR-6), and that database was being taken
through the same targets when this record was written.

Sign-off on the first routed builder
------------------------------------

Verdict: SIGNOFF FAIL. The checks that failed::

   design       2 macros of the RTL are missing from "macros": fakeram_256x64, fakeram7_256x34
   ir           drop/VSS 1.164 % (at most 0.5), 8.15 mV at clkbuf_leaf_1_u_context.u_write_gate.gclk
   clocks       slew/func/TT 66.425 ps (at most 60); 10 of 3949 pins over
   electrical   slew/func/SS 3 pins over; worst _17354_/A 0.3526 ns (at most 0.32)
   record       runs/signoff.csv has no row for pf_builder

============================== ========================== ===============
Item                           Figure                     Limit
============================== ========================== ===============
setup, SS                      +3.0 ps                    0
hold, FF                       +9.4 ps                    0
static IR drop                 1.164% (VSS), 1.066% (VDD) 0.5%
clock skew, insertion          84.5 ps, 361 ps            sign-off limits
clock slew, TT                 66.4 ps on 10 pins         60 ps
DRC, LVS, routing              0, pass, 0                 clean
utilization after routing      68.1%                      n/a
power (workload)               46.6 mW, 36.3 mW in arrays n/a
============================== ========================== ===============

The design item was a fault of the design description, which listed only
the builder's own arrays although the top's testbench builds all four
kinds; it was corrected. The IR drop, the clock slew and the slew misses
stand in ``signoff/pending`` with their figures. The drop sits at the
east group of context arrays and at a leaf of the context write gate's
tree; the builder's grid ends on M6 with straps every 5.4 um, and its
0.5% share of the drop needs a denser grid or the arrays' supply pins
joined on more straps.

The builder's clock tree step now allows hold repair up to 40% of the
instances: with the new pins the repair reached its default of a fifth
(``RSZ-0060`` at 4,295 buffers), nearly all of them on scan links between
flops of different clock gates.

Not run: sign-off of the builder with its new pins, which was still in its
ECO stage.

Second build, signed off
------------------------

The builder was built again from RTL on a new machine, first with the
shared grid and then, from the grid step on, with its own grid
(``flow/pf_builder/pdn.tcl``, ``builder_ir.rst``), through the clock
tree, routing, the ECO stage and its views (``make builder-views``, 8
threads; detailed routing 45 minutes, ending with no violation). The first
ECO round found nothing to repair::

   6_final: setup at slow, WNS 12.8 ps, TNS 0.0 ps
   6_final: hold at fast, WNS 5.7 ps, TNS 0.0 ps
   eco: no violation (setup 12.8 ps, hold 5.7 ps), routed database kept

The sign-off run (``signoff run signoff/pf_builder.toml --record``, 4
jobs, 13 minutes) passed and wrote its figures to ``runs/signoff.csv``::

   SIGNOFF PASS pf_builder: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============================== ========================== ===============
Item                           First run                  Second run
============================== ========================== ===============
setup, SS                      +3.0 ps                    +12.8 ps
hold, FF                       +9.4 ps                    +5.7 ps
static IR drop                 1.164%                     0.312%
clock slew, TT                 66.4 ps (10 pins over)     49.6 ps
clock skew, insertion          84.5 ps, 361 ps            57.0 ps, 358 ps
slew misses, SS                3 pins                     0
DRC, LVS, routing              0, pass, 0                 0, pass, 0
cell area                      3,508.6 um2                3,502.9 um2
power (workload)               n/a                        46.4 mW
mutants, all and control       n/a                        86.7%, 85.0%
============================== ========================== ===============

The routed builder is ``pictures/pf_builder_routed.png``.
