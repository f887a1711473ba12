Partition budgets
=================

Each partition is signed off alone, with input and output delays on its
ports counted from the mean clock arrival at its own registers. A budget
is the top's share of the cycle on one interface. For an input it is the
time from the partition's mean clock arrival to the data at the pin, and
for an output it is the time that the top needs between the pin and its
capturing register. The partition gets the rest of the cycle. The banks
are placed four times, so every bank budget is derived for the worst of
the four placements, and one set of bank budgets then holds for all of
them. The budgets are set in ``constraints/pf_bank.sdc`` and
``constraints/pf_builder.sdc``, each with its sum in a comment.

How a budget is derived
-----------------------

Every budget is a sum of the terms below, rounded up to 10 ps. The
figures were measured at SS on the fourth top build, routed and
extracted, in the functional flat run at the slow corner, with the 5%
derate in.

===================== ===================================== ==========================================================
Term                  Figure                                How it was found
===================== ===================================== ==========================================================
top clock offset      40 ps                                 the clock plan: the top's registers lie within about
                                                            40 ps of the partitions' mean sink arrival
clock to output       80 ps                                 the top's SDFHx1 registers that drive one repeater
                                                            (``cfg_threshold``, ``rst_n``, ``bst_ready``): 74 to 82 ps
repeated wire         40 ps per repeater and 0.55 ps/um,    a fit over the 130 top repeater stages from 20 to 125 um
                      a repeater at most every 125 um       long, mostly BUFx2 on M7 (residual -19 to +21 ps for
                                                            80% of them), about 1.0 ps/um with a repeater every 80 um
setup                 25 ps at a flop, 85 ps at a gate      SDFHx1 D 19 to 21 ps, ICGx1 enable 62 to 83 ps
gate advance          per gate                              routed partition trees, from the gate's clock pin to the
                                                            mean of its flops: 96 to 117 ps for 13 to 47 flops,
                                                            148 to 152 ps for 256, 170 to 183 ps for 280 to 296
response merge        235 ps                                the station's select buffer (131 ps) and merge gate
                                                            (104 ps) on the worst response path to the builder
top scan budget       300 ps                                the top's own delay at its scan pins
===================== ===================================== ==========================================================

The distance is the Manhattan distance on the routed top between the
partition pin and the top register at the other end of the worst path
through it, the largest over the instances. The budgets then follow from
these rules:

* An input budget is the top clock offset, the clock to output and the
  wire, with the merge added for the builder's responses.
* An output budget is the wire, the setup of the capturing cell and the
  top clock offset. Where the top captures with a clock gate, the gate's
  advance on its own flops is added, because the gate is clocked that much
  before the top's mean.
* A scan budget is the top's 300 ps, the top clock offset and the wire
  from the top's scan pins.

The top's clock gates are rebuilt with the top's tree, so their advance is
taken from the partitions' gates of the same size and not from the present
top, whose own registers still spread 144 ps.

Pins in front of a clock gate
-----------------------------

A clock gate is clocked ahead of the flops that it drives, by the delay of
its own gated tree. When the partition is timed with its routed tree, its
sign-off sees the gate's own clock arrival, so a pin in front of a gate
keeps its interface's budget and the time left inside the partition is
shorter. For the write buffer's entry gates, for example, the path from
``wr_index`` to the gate's enable has 1,111 - 30 - 85 - 230 - 180 = 586 ps.

Before the clock tree exists, the flow times the partition with an ideal
clock, which reaches a gate together with its flops. The input delay of
each pin in front of a gate then carries the gate's advance in addition to
its budget, so that placement and repair already work on the short paths
to the gates. The same figure also applies to that pin's paths to plain
flops until the tree is built, because a clock latency on the gate would
reach its flops as well. The figures are in the tables below as "before
the tree".

Slew at gate inputs
-------------------

The budgets above assume a sharp edge at the pin, and a pin that leads to
flops has room in its budget for a slow one. A pin in front of a clock gate
has none, because of the gate's advance. Every partition view therefore
holds a 50 ps limit (``max_transition``) on each input from which a path
reaches a clock gate's enable, and the top's repairs and sign-off keep the
slew there below it. The slow view takes the checks of those inputs at
50 ps, so the top reads their setup slightly pessimistic. The inputs are
found from the netlist when the views are written.

=========== =================================================================
Partition   Inputs with the 50 ps limit
=========== =================================================================
pf_bank     ``lkp_valid``, ``wr_valid``, ``wr_index``, ``upd_valid``
pf_builder  ``bst_ready``, ``evt_valid``, ``rsp_valid``, ``rsp_burst``,
            ``rsp_core``
=========== =================================================================

The views' input checks include the partitions' own derates (0.95 early
and 1.05 late, 0.90 and 1.10 on the SRAMs). The tool that writes the views
leaves them out, so each check is timed again with them when the view is
written. Before this, the top read the bank's ``lkp_valid`` 40 ps better
than flat timing did (``runs/view_checks.rst``).

Hold and loads
--------------

Every port has a hold budget of 0. At FF, with the top's registers up to
25 ps before the partitions' mean (the 40 ps at SS scaled), the earliest
input still arrives at least 6 ps after the mean, because the shortest
top path from a register to a partition pin took 31 ps (the builder's
configuration inputs). Hold on outputs is left to the top, which repairs
it against the partition views' fastest arcs.

Outputs that drive a long top wire carry that wire's load, measured on the
routed top (wire and pin capacitance) and rounded up to 5 fF. The others
keep 5 fF.

========== =========================== ============== =========
Partition  Ports                       Measured (fF)  Set (fF)
========== =========================== ============== =========
pf_bank    ``rsp_valid``               26.1           30
pf_bank    ``scan_out``                31.8           35
pf_builder ``wr_*``                    40.0           45
pf_builder ``lkp_*``                   31.2           35
pf_builder ``upd_*``                   23.4           25
pf_builder ``bst_valid``, ``bst_data`` 16.1           20
========== =========================== ============== =========

Budgets and flat slack
----------------------

The tables below are written by ``scripts/budget_table.py`` from the flat
runs' ``partition_edges.rpt`` (see Flat timing across the hierarchy). The script
derives each budget from the terms above and stops when the partition's
SDC does not set it. Setup slack is from the functional run at SS and hold
slack from the functional run at FF, for every path that enters or leaves
the partition through the row's ports, in each instance. To refresh them
after a flat run, you run::

   python3 scripts/budget_table.py \
     --setup build/flat_timing/func_slow/partition_edges.rpt \
     --hold build/flat_timing/func_fast/partition_edges.rpt \
     --run "RUN NAME" --output doc/budget_tables.rst

.. include:: budget_tables.rst

The slack columns are from the tenth build's flat runs
(``runs/tenth_build.rst``; the ninth and eighth builds' were the same), whose
partitions were built against these budgets. One set of bank budgets holds in all four bank places: every row
passes in ``u_bank0`` to ``u_bank3``, and the requests into the write
buffer's gates, which missed by 10.6 ps in ``u_bank3`` in the sixth build,
now have 50.5 ps or more. Every builder row passes.

The distances, wire terms and gate advances are typed into the script
from the fourth build's measurements and are not measured again when the
tables are refreshed. The typical corner and the shift mode are not in
the tables.
