Slew and hold at their causes: trials on copies of the fifth build
==================================================================

The fifth build (``fifth_build.rst``) left three classes open that the
flow's own steps had not repaired: the bank's hold on its tag array's
write data, the builder's slew on one wide net, and the top's slew after
routing. Each was traced on the fifth build's databases, fixed in the flow
at its cause (commit "Slew and hold at the cause", flow of that commit),
and tried on copies of the fifth build's databases in folders of their
own. No database that sign-off had read was changed. The make signoff
run from an empty build folder was not started on this flow (see the end).

Causes
------

* Bank hold, -6.8 ps at FF on 8 pins, ``u_update.word[3]`` to
  ``u_tag.u_macro/wd_in[3]``. The ECO round's first figures, on the
  extracted wires, were the same as sign-off's (-6.8 ps, TNS -25.2 ps).
  Its hold repair then ran on global-route parasitics and found nothing
  (``RSZ-0033 No hold violations found``, even at its 10 ps margin): the
  estimate does not see the short extracted wires into the SRAM pins.
* Builder slew, 19 pins over 320 ps at SS (worst 333 ps at
  ``_20188_/A``) and 26 at FF. All of them are loads of one net,
  ``net3268``: 98 inputs within 17 by 13 um, driven by the placement
  buffer ``place3277`` (``BUFx10``). The repair on global-route
  parasitics saw 5 of the 26 misses. Sized on the extracted wires, one
  size a pass (``BUFx12``, ``BUFx16f``, ``BUFx24``), the net still had
  17 pins over the limit: the 98 loads, not the wire, set the slew.
* Top slew, 73 pins at SS. Two kinds of net (net table read from the
  fifth top's routed database):

  =================================== ======== ======================================= ===========
  Load pin                            Slew, SS Driver, distance                        Kind
  =================================== ======== ======================================= ===========
  ``grt_slew_06497/A``                686 ps   ``wire788`` (``BUFx12f``), 270 um        scan_in[9]
  ``grt_slew_06513/A``                616 ps   ``wire814`` (``BUFx12f``), 282 um        scan_in[14]
  ``grt_slew_06499/A``                568 ps   ``wire817`` (``BUFx12f``), 281 um        scan input
  ``_09078_/A``                       393 ps   ``wr_slots_q[66]`` (``SDFHx1``), 61 um   station
  ``_09392_/A``                       393 ps   ``wr_slots_q[81]`` (``SDFHx1``), 68 um   station
  ``_16704_/A``                       339 ps   ``wr_index_q[7]`` (``SDFHx1``), 74 um    station
  =================================== ======== ======================================= ===========

  The first kind are the scan inputs from the top edge to the banks'
  ``scan_in`` pins in the channel between the bank rows: the placement
  repair put a ``BUFx12f`` at the port, and the global-route step a
  ``BUFx4f`` at the bank pin, with 270 to 282 um of wire between them and
  no repeater. The second kind are the request stations' ``SDFHx1``
  outputs, 60 to 75 um from their two loads. Neither kind was over the
  global-route step's 240 ps target on the route's own estimate, and both
  came back from detailed routing 80 to 450 ps slower.

Fixes in the flow
-----------------

* ECO rounds (``flow/lib/eco.tcl``, every level): the slew sizing pass on
  the extracted wires now runs at the partitions too; then, after any
  repair on global-route parasitics, the extracted wires are read again
  and each endpoint under 5 ps of hold (``ECO_HOLD_MARGIN``) gets a
  ``BUFx2`` straight in front of it, unless its setup slack is under the
  setup margin plus 25 ps (``flow/lib/hold_buffers.tcl``); nets still
  over the limit are buffered, those with more than 25 pins by splitting
  their loads among ``BUFx6f`` buffers, at most 24 loads each
  (``split_loads`` in ``flow/lib/slew_buffers.tcl``). The new nets have no
  global route, so these steps come after the global-route repair, which
  had stopped on ``RSZ-0074`` for the first hold buffer's net.
* Top global route (``flow/samfya_pf/grt_prepare.tcl``,
  ``grt_repair.tcl``): no placed wire over 150 um in the placement-stage
  repair; a slew target of 200 ps instead of 240 ps; a repeater
  (``BUFx12f``) every 120 um or less between the buffers at both ends,
  on the L-shaped path with fewer points over a partition; wide nets
  split; a second pass for the nets that the first left over the target.
* ``make signoff``: the partitions build side by side (``NUM_CORES`` each),
  their sign-off runs go on while the top builds (``TOP_CORES``).

Trials
------

Partitions: the ECO loop (``reports/eco.txt``) on copies of the fifth
build's final databases, 3 threads each; then the views and a whole
sign-off run, ``-j 2``, from a clean clone of the flow's commit whose
build folder held the copies.

====================================== ===================== =====================
Figure                                 ``pf_bank``           ``pf_builder``
====================================== ===================== =====================
ECO round 1, before                    setup +18.1, hold     setup +17.7, hold
                                       -6.8 ps, 0 slew       +4.4 ps, 26 slew
ECO round 1, changes                   30 hold buffers       BUFx10 to BUFx24,
                                                             1 hold buffer,
                                                             5 load buffers
ECO round 1, detailed routing          0 violations (22 for  0 violations
                                       three passes, then
                                       11)
ECO round 2, judged                    setup +18.1, hold     setup +17.7, hold
                                       +3.3 ps, no violation +5.2 ps, no violation
sign-off verdict                       FAIL (pending row)    FAIL (pending row)
====================================== ===================== =====================

====================================== ===================== =====================
Sign-off figure                        ``pf_bank``           ``pf_builder``
====================================== ===================== =====================
setup, SS                              +22.9 ps              +20.0 ps
hold, FF                               +2.6 ps               +5.2 ps
hold, SS and TT                        +12.1 and +9.2 ps     +21.4 and +12.6 ps
slew pins over 320 ps                  0                     0 (worst 288.9 ps)
clock skew, latency SS                 51.6 ps, 343.1 ps     56.2 ps, 365.4 ps
clock slew                             47.1 ps               44.3 ps
static IR drop                         0.465%                0.316%
====================================== ===================== =====================

In both runs every check passed but the pending rows themselves
(``pending/*``: "nothing fails under the pending row pf_bank:slack" and
"pf_builder:electrical"), and both rows are now off ``signoff/pending``.
The bank's ECO route took longer than before: the 30 buffers beside the
SRAM's write-data pins left 22 violations for three passes of the
detailed router and 11 in its stubborn-tile pass (17 GB), which ended at
0. The bank's hold at FF, +2.6 ps, is positive with the uncertainty in,
and under the 4 to 6 ps that flat timing has read worse inside a block.

Top: the fifth top from its clock tree database, global route and
detailed route on this flow, 8 threads, with the fifth build's partition
views.

============================================ ============================ ============================
Figure                                       fifth build (before ECO)     this flow (before ECO)
============================================ ============================ ============================
global route, nets over the target           131 over 240 ps, 19 after    324 over 200 ps, 35 after
                                             one pass                     pass 1, 17 after pass 2
global route, pins over 320 ps after          10                           2
global route, setup after repair              +39.4 ps                     +42.1 ps
global route, congested gcells                0                            0
detailed route violations                     0                            0
sign-off setup, SS                            +5.3 ps (flow report)        +41.8 ps
sign-off hold, FF                             -1.0 ps                      +0.8 ps
sign-off slew pins over 320 ps, SS            73 (worst 686 ps)            3 (worst 345.5 ps)
sign-off clock slew                           75.3 ps at TT (limit 60)     35.0 ps
sign-off clock skew, latency SS               not read                     58.2 ps, 459.3 ps
============================================ ============================ ============================

The sign-off figures on this flow come from ``signoff run
signoff/samfya_pf.toml --only parasitics,slack,clocks,electrical`` on the
routed trial (its own ``--out``): parasitics, slack and clocks passed but
their pending rows, and electrical failed on 3 pins at SS, worst
``_09377_/A`` at 345.5 ps and ``hold2992/A`` at 337.2 ps. The placement
repair added 757 buffers in 536 nets (29 long wires); the global-route
passes added 590 and 30. The picture is
``pictures/samfya_pf_routed_slew_trial.png`` (the flow's final routing
image of the trial). The clock slew at TT fell from 75.3 to 35.0 ps
with the same tree. On the fifth build the two flops over the limit hung
on a short leaf net (9 pins within 21 by 9 um, driven by a ``BUFx24``);
why its route read 75.3 ps was not found, and this route does not show
it.

The top's ECO round then ran on a copy of the routed trial (6 threads):
it sized the one driver of the 3 slew pins, put 3 hold buffers in front
of one endpoint (-7.7 ps in the flow's view), routed 9 nets to 0
violations (329 for four passes of the router, about 25 minutes), and
the judge round kept it ("setup 41.8 to 44.3 ps, hold -7.7 to 7.4 ps,
slew violations 3 to 0"). ``signoff run signoff/samfya_pf.toml --only
parasitics,slack,clocks,electrical`` on it (own ``--out``):

=================================== ==========================
Figure                              top after its ECO round
=================================== ==========================
setup, worst over modes and corners +44.3 ps
hold, worst over modes and corners  +7.4 ps
slew pins over 320 ps               0
clock skew, latency SS              59.7 ps, 460.9 ps
clock slew                          35.0 ps
=================================== ==========================

Slack and clocks passed, and electrical failed only on its pending row
("nothing fails under the pending row samfya_pf:electrical"), which is now
off ``signoff/pending``. The other checks of the top (DRC, LVS, IR,
routing, the function checks) were not run on this trial.

Flat timing on the trials
-------------------------

``scripts/flat_timing.sh`` (4 threads a run) on a folder that held the
ECO-trial partitions and the top after its ECO round; the top was built
against the fifth build's partition views, whose interfaces the trials
left as they were.

============ ============================ ============ ========= =========
Mode, corner Verdict                      Hold         Insertion Skew
============ ============================ ============ ========= =========
func, SS     FAIL, setup -0.4 ps (2)      +21.4 ps     548.2 ps  94.6 ps
func, FF     PASS, setup +272.2 ps        +3.3 ps      359.3 ps  78.1 ps
shift, SS    PASS, setup +8,888.6 ps      +21.4 ps     548.2 ps  94.6 ps
shift, FF    PASS, setup +9,161.2 ps      +3.3 ps      359.3 ps  78.1 ps
============ ============================ ============ ========= =========

Worst paths entering each bank at SS: -0.2, -0.4, +12.3 and +11.7 ps
(``u_bank0`` to ``u_bank3``), the builder +85.9 ps; at FF the least hold
across an edge is +17.5 ps (builder, leaving). The two failing endpoints
are the request station's ``wr_index_q[3]`` (``SDFHx1``, QN driving
18.1 fF at 233.5 ps, 154.3 ps) into ``u_bank1/u_wbuf.g_entry[2].u_gate``
ENA: against -41.7 ps on the fifth build, but still the station's weak
flop driving a bank pin across the channel. Its net was under the 200 ps
target at global route, so the slew step left it. Not yet fixed.

What was not run
----------------

The make signoff run from an empty build folder was started on this flow
and stopped within a minute: it takes about three and a half hours, and
could not end before this work had to land. The four-state, scan shift and
check-final scripts were not run on these trials, nor the
top's DRC, LVS, IR and routing checks. The top trial is timed against the
fifth build's partition views, not against the trial partitions'.
