Partition views: input checks
=============================

The sixth build's flat timing missed setup at SS by 10.6 ps on two paths
from the request station's ``bank_lkp_valid[3]`` into ``u_bank3``'s
write-buffer entry gates, while the top's own sign-off, which times the
bank through its Liberty view, read +29.6 ps on the same pin. This record
traces the 40 ps between the two and the change to the views that follows
from it. The databases are the sixth build's (``runs/sixth_build.rst``).

Where the 40 ps went
--------------------

Both runs agree on the arrival at ``u_bank3/lkp_valid`` (782.9 ps at the
top, 783.3 ps flat). They differ in what the bank needs there. The top
takes the view's setup check, relative to the bank's clock pin::

   1.2989 ^ u_bank3/clk (pf_bank)
  -0.0300   clock uncertainty
   0.0075   clock reconvergence pessimism
  -0.4640   library setup time
   0.8125   data required time

Flat timing needs the data at the pin by 772.7 ps, 39.8 ps earlier. Timed
alone, the bank needs 495.5 ps between the pin and its clock pin on this
path: 532.5 ps from the pin to the gate's enable, less 103.7 ps of clock
to the gate, plus the gate's 66.6 ps setup. The view holds 464.0 ps.

Two causes were found, in this order.

1. ``write_timing_model`` leaves the constraints' derates out of its
   input checks. Written once with the bank's derates (0.95 early, 1.05
   late, 0.90 and 1.10 on the SRAMs) and once with all of them at 1.0,
   the model was the same to the last digit (``lkp_valid`` setup
   464.63855 ps), while the bank's own slack on the path moved from
   62.0 ps to 106.7 ps. Timed without derates, the worst path from the
   pin gives exactly the model's value (slack 646.36 ps, so
   1,111 - 646.36 = 464.64 ps). The top applies its derates to a view's
   arcs as cell delays, which covers the outputs, but a check is not a
   delay, so every input check came to the top without the partition's
   own 5% on the cells and wires behind the pin. That is 30.8 ps here.
2. The model takes each check at the slew of the constraints' driver
   beside the pin (BUFx2, about 12 ps at SS). The top drives the pin over
   a long wire from an INVx1 with 86.6 ps of slew, and the bank's first
   cell behind it (``hold4870``) then takes 50.1 ps against 38.9 ps at
   50 ps of slew. For inputs that lead to flops the port budget leaves
   room for this, but a clock gate is clocked about 180 ps ahead of its
   flops, so the paths into gates have none.

Slew at the partitions' inputs on the sixth build's routed top, at SS,
from the top's sign-off parasitics:

============ ======
Slew (ps)    Pins
============ ======
under 40     60
40 to 60     226
60 to 100    318
100 to 150   726
150 to 200   456
over 200     42
============ ======

The 54 inputs in front of a clock gate lay between 21.9 ps
(``u_builder/rsp_valid``) and 172.8 ps (``u_builder/rsp_core[4]``), and
45 of them were over 50 ps.

The fix
-------

``flow/lib/view_checks.tcl`` now corrects every view that the flow
writes: the partitions' routed views, the placed views for an early top,
and the top's own hand-off views.

* After the model is written, each input check is timed again with the
  constraints' derates and written into the view. With no uncertainty,
  every input at 0 ps and no output timed, a setup check is the period
  less the worst setup slack from the input, and a hold check the
  negative hold slack. The same timing without derates must first give
  the model's own value for every check to 0.05 ps, or the view step
  stops. It met all 1,448 of the bank's checks, 1,520 of the builder's
  and 412 of the top's to 0.000 ps.
* Inputs from which a path reaches a clock gate's enable are found from
  the netlist (11 in the bank, 10 in the builder, 3 at the top). Every
  view carries a 50 ps ``max_transition`` on them, which the top's
  repairs and sign-off hold as a pin limit. The slow view takes their
  checks at 50 ps of slew, so the top's setup on them is read slightly
  pessimistic. The typical and fast views keep the driver beside the pin,
  so that hold on these inputs is not read better than it is.

Changes to the views' checks, partition views from the sixth build's
databases:

========== ====== =============================== ===============================
View       Corner Setup change (ps)               Hold change (ps)
========== ====== =============================== ===============================
pf_bank    slow   +13.4 to +41.8, median +21.2    +12.7 to +25.9, median +21.4
pf_bank    fast   +10.9 to +23.2, median +12.4    +11.1 to +15.7, median +12.8
pf_builder slow   +5.7 to +41.6, median +25.2     +15.2 to +41.5, median +21.2
pf_builder fast   +11.6 to +25.4, median +14.9    +11.8 to +17.5, median +12.8
========== ====== =============================== ===============================

============================== ============== ==============
Check (slow view)              Before (ps)    After (ps)
============================== ============== ==============
``pf_bank`` lkp_valid setup    464.0          495.5
``pf_bank`` lkp_valid hold     104.4          129.9
``pf_bank`` wr_index[1] setup  466.0          505.6
``pf_bank`` wr_valid setup     434.3          463.3
``pf_builder`` bst_ready setup 196.5          226.6
``pf_builder`` rsp_valid hold  155.0          191.2
============================== ============== ==============

The hold checks rise by 11 to 18 ps in the fast views. The sixth build's
flat hold at FF on paths into the partitions was 30.6 ps or more (the
builder's configuration inputs; 47.2 ps or more into the banks), above
the top's 25 ps hold margin, so the corrected views were not expected to
call for new hold buffers on the inputs.

Before the change, a trial on a copy of the sixth build's routed top with
a 40 ps limit on the bank's gate inputs showed that the top's
``repair_design`` honours such a pin limit: it buffered 27 of the nets
with 43 buffers, on placement parasitics, and left 8 pins between 46 and
49 ps. The flow's ECO stage sizes and buffers from the same slew checks.

Both checks of the step were seen to fail on bad input. With the
``lkp_valid`` setup value raised by 1 ps in a copy of the sixth build's
slow view::

   derated_checks failed: views: lkp_valid setup rise timed at 463.96 ps without derates, the model has 464.95621

and with an input name that the view does not hold::

   limit_gate_slew failed: views: 2 of 3 inputs in front of a clock gate found in /tmp/q/lim.lib

Result
------

The seventh build (``seventh_build.rst``) was built from an empty folder
with these views. Its partitions came out identical to the sixth build's,
and the top was built against the corrected views.

================================== ================ ================
Figure                             Sixth build      Seventh build
================================== ================ ================
top sign-off, setup at SS          +29.6 ps         +14.5 ps
flat timing, setup at SS           -10.6 ps         +23.0 ps
flat, worst into a bank's gates    -10.6 ps         +26.4 ps
flat timing, hold at FF            +3.3 ps          +3.3 ps
slew at ``u_bank3/lkp_valid``, SS  86.1 ps          18.8 ps
gate inputs over 50 ps             45 of 54         0 of 54
================================== ================ ================

The top's worst setup is now at a bank gate input, ``u_bank1/lkp_valid``,
at +14.5 ps, where flat timing reads +26.4 ps. The top now reads these
paths as no better than flat timing does, which the sixth build's views
did not. The difference of 12 ps was not traced path by path. The slow
view's checks at 50 ps of slew are one part of it.

What was not checked
--------------------

* The typical views' checks on gate inputs are taken at the driver
  beside the pin, not at the limit, so setup at TT on those inputs reads
  a little better than it is. Setup at TT is not close anywhere.
* The hold checks of the slow view on gate inputs are taken at 50 ps, so
  where the top's slew is lower, hold at SS on them reads slightly better
  than it is. Hold at SS on those inputs has over 100 ps in flat timing.
* The correction covers the input checks. The output arcs keep the
  model's values and take the top's derates as cell delays, which was not
  compared path by path with flat timing.

Clock tree path of the top's views
----------------------------------

In every hand-off view of the top, the minimum clock tree path on ``clk``
lies above the maximum (slow view: 418.4 ps rise against 213.5 ps). This
was traced on the seventh build's routed top and views with the report
target ``make -f flow/top.mk top-view-latency``
(``flow/samfya_pf/view_latency.tcl``). It reads what each view was written
from and reports the clock latency with and without the partitions'
internal latency, the clock tree path of their own views. Its lines at the
slow corner, with the internal latency counted::

    397.5         network latency u_regs.stage_wdata[6]$_DFF_P_/CLK
            224.1 network latency u_bank1/clk
      0.0   309.7 internal clock latency
    397.5   533.8 latency

With the internal latency counted, the sink of least latency is a top
flop (397.5 ps) and the sink of greatest latency is a bank's clock pin
(224.1 ps at the pin plus 309.7 ps inside the bank). The view holds the
top's own part of each, the network latency alone, without the
constraints' derates (0.95 early, 1.05 late). This is how OpenSTA's timing
model is built (``MakeTimingModel::makeClkTreePaths`` takes the delay part
of the sinks that ``findClkDelays`` picks by total latency). The figures
match at every corner:

======== ============== ========== ============ =========== ============
Corner   top flop,      / 0.95     bank pin,    / 1.05      view, min /
         early (ps)                late (ps)                max (ps)
======== ============== ========== ============ =========== ============
slow     397.5          418.4      224.1        213.4       418.4 / 213.5
typical  302.1          318.0      177.9        169.4       318.0 / 169.5
fast     247.3          260.3      150.7        143.5       260.3 / 143.6
======== ============== ========== ============ =========== ============

The same target on the eighth build's views (``eighth_build.rst``) gives
the same relation: at the slow corner 396.6 ps / 0.95 = 417.5 ps and
224.9 ps / 1.05 = 214.2 ps, the view's 417.5 and 214.2 ps.

So the two arcs are not a range of insertion delay. The latest sink
inside a partition and the earliest top register set them, and the
partitions' internal latency is left out. The integration notes give the
insertion delay and skew across both levels from flat timing instead.
