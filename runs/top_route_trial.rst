Top routing trial
=================

Once the crossbar's global route had come down to 632 overflow after ten
rounds (``crossbar.rst``), the placed top was routed in full with an ideal
clock, to see whether the crossbar routes before the clock tree and the
partitions' routed views are added (``make top-route-trial
TOP_VIEW_SOURCE=placed``, 4 threads, 25 minutes). The partitions were
the bank with its pins on M5 off the top's strap tracks and the builder
with its response pins over the column, both as views of their placed
databases, with abstracts that stop at M5.

Global routing, allowed thirty rounds, converged after nineteen::

   M2              687374         71903           10.46%             0 /  0 /  0
   M5              642134         48231            7.51%             0 /  0 /  0
   M6              409549         40684            9.93%             0 /  0 /  0
   M7             1278039        101596            7.95%             0 /  0 /  0

Detailed routing ended clean::

   [INFO DRT-0199]   Number of violations = 433.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 239932 um.
   Total wire length on LAYER M7 = 57780 um.
   Total number of vias = 156886.

=================== ============ ============
Figure              global route detailed
=================== ============ ============
overflow            0            n/a
router violations   n/a          0
wire length         270,052 um   239,932 um
M7 wire length      not read     57,780 um
=================== ============ ============

The picture (``pictures/samfya_pf_route_trial.png``) shows the request
wires dropping on M7 over the inner ends of the north banks, the merged
responses rising through the column to the builder's response pins, and
the bank pins and response stations along the middle channel.

This answers the routability part of review finding SR-5. It is a trial
and no result of the flow: the top had no clock tree and no timing repair,
the partitions' views were those of their placed databases, and no check
of sign-off was run on it.

Not run: the top's clock tree, whose first attempt stopped twice. Its
buffers landed in the request stations' exclusive fence, which no
legalization could leave (``DPL-0036`` on 123 buffers), so the fence is now
taken away before the tree is built (``flow/samfya_pf/clock.tcl``). The
second attempt reached hold repair, which found -1,636 ps on a scan input
of the intake register and had inserted 5,409 buffers when it was stopped.
Views of the placed partitions carry no clock tree path, so that figure
says nothing yet; the tree must be built against the routed partitions'
views.
