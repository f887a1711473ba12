Top ECO: routing the whole level again
======================================

The seventh build's top failed its sign-off on three slew pins of
repeater nets that the router had taken round the middle of the die
(``runs/seventh_build.rst``). Both ECO rounds made on it stopped in
detailed routing on DRT-1231 and were undone. This record follows the
third and fourth attempts at those pins, both on copies of the seventh
build's routed top (commit ``62646d1`` for everything before the ECO),
and the change to the ECO stage that came from them.

Why the rounds stopped
----------------------

The two earlier rounds changed different cells (the sizing round 4 cells
and 11 nets, the split round 52 cells and 107 nets), and both stopped in
the router's third pass on the same pin,
``u_regs.g_bank_counters[0].u_wb_merges.count[11]$_SDFF_PP0_/SI``, at
(295.8, 186.3) um in the counter rows along the top edge, which neither
round touched. The stop therefore does not come from the edits. The log
of the split round shows what the router did with the wires it kept: the
ECO stage routes the whole level globally before it opens the routes for
changes, the router then took every net's new guides (track assignment of
94,374 vertical and 74,286 horizontal wires, as in the flow's own route),
and its first pass reported 1,553 violations, spacing and shorts on every
layer from M2 to M7. So each round was a reroute of the whole level on
top of its old wires. The retry in the same session, after the wires
round the pin had been destroyed, left 339 violations that no later pass
changed (each of its last 60 passes took under a second), most of them
spacing between the counters' clock nets and the supply rails.

Which internal state of the router gives DRT-1231 there was not traced.

Third attempt: route the whole level from its guides
----------------------------------------------------

The ECO stage gained ``ECO_ROUTE_ALL`` (``flow/lib/eco.tcl``): after the
edits and the incremental global route, the wires of every signal net are
destroyed and the router routes the level from its guides, as the flow's
route stage did from its global route. The top sets it. The split round
was run again this way at 11 threads on the seventh build's routed top:

========================== ================ ===============================
Pass                       Seventh build's  Third attempt (ECO round,
                           route stage      whole level)
========================== ================ ===============================
first                      10,037           10,188
second                     1,532            1,502
third                      1,254            1,208 (no stop)
last                       0                0 (seventh pass)
detailed route, elapsed    36 min 37 s      34 min 53 s
========================== ================ ===============================

::

   eco: 3 nets still over the slew limit, 3 buffers inserted
   eco: 52 cells new, resized or moved, 107 nets routed again
   eco: wires of all 19109 routed nets destroyed, the level is routed again from its guides
   eco: detailed routing left 0 violations
   eco: judged only, setup 40.6 ps, hold 18.7 ps, 3 slew and 0 capacitance violations
   eco_judge: round kept, setup 14.5 to 40.6 ps, hold 16.7 to 18.7 ps, slew violations 3 to 3

The three detoured nets were within the limit, but the new route had
moved slews on other nets, and three other pins were now over it. All
pins over 290 ps, timed as the ECO stage times them (extracted wires, both
corners), before and after:

========================================================== ============ ============
Pin                                                        Before (ps)  After (ps)
========================================================== ============ ============
``grt_slew_06612/A``                                       385.4        under 290
``grt_slew_06610/A``                                       365.2        under 290
``grt_slew_06713/A``                                       338.1        under 290
``_09501_/A``                                              309.5        322.2
``hold7727/A``                                             309.3        322.1
``u_request_hub.g_pair[0].upd_tag_q[0]$_DFF_P_/QN``        308.4        321.0
``_09293_/A``                                              314.1        314.3
``u_request_hub.bank_wr_valid[0]$_SDFF_PN0_/D``            308.4        312.0
========================================================== ============ ============

73 pins lay over 290 ps before and 75 after. Between the two whole
routes, whose placements differ in the round's 52 cells, the largest
rise was 12.8 ps (``hold7727/A``).

The fix: size to a target below the limit
-----------------------------------------

A round that routes the whole level moves the slews of nets it did not
change, so sizing up only the drivers of pins over 320 ps leaves no room
for that. The ECO stage now takes ``ECO_SLEW_TARGET`` (the top: 300 ps,
20 ps below the library's limit, against the 12.8 ps seen): a driver is
sized up while its net is over the target. The buffering of nets that
still miss the limit is unchanged. The top's ECO rounds went from one to
two (``TOP_ECO_ROUNDS``). The second runs only when the first leaves a
violation, since a round that finds none stops before it routes.

Fourth attempt: the round with the target, routed whole
-------------------------------------------------------

The seventh build's routed top was restored from the copy kept before
the third attempt, and its ECO ran with commit ``d9c7afc`` (the target of
300 ps, two rounds), at 4 threads, since the eighth build ran beside it
(its detailed route therefore took 83 min 51 s)::

   eco: repairing setup 14.5 ps, hold 16.7 ps, 3 slew and 0 capacitance violations
   eco: slew pass 1, 39 pins over 300 ps, 21 drivers, 21 upsized, 3 slew violations left
   eco: slew pass 2, 3 pins over 300 ps, 3 drivers, 3 upsized, 3 slew violations left
   eco: slew pass 3, 3 pins over 300 ps, 3 drivers, 0 upsized, 3 slew violations left
   eco: 3 nets still over the slew limit, 3 buffers inserted
   eco: 76 cells new, resized or moved, 190 nets routed again
   eco: wires of all 19026 routed nets destroyed, the level is routed again from its guides
   eco: detailed routing left 0 violations
   eco: no violation (setup 36.9 ps, hold 17.6 ps), routed database kept
   eco_judge: round kept, setup 14.5 to 36.9 ps, hold 16.7 to 17.6 ps, slew violations 3 to 0

After sizing, the three detoured nets were the only pins over 300 ps, and
their split cleared them. The second round found no violation and
stopped before routing. The sign-off of this database
(``signoff run signoff/samfya_pf.toml -j 4``, no record) passes:

=============================== ==================== ====================
Figure                          Seventh build        Fourth attempt
=============================== ==================== ====================
verdict                         SIGNOFF FAIL         SIGNOFF PASS
checks passed                   28                   30
slew pins over 320 ps           3 (385.4 ps worst)   0
setup, func, SS                 +14.5 ps             +36.9 ps
hold, func, FF                  +19.5 ps             +20.4 ps
hold, func, SS                  +43.0 ps             +44.1 ps
port skew                       29.3 ps              29.9 ps
clock skew at the top           56.5 ps              58.1 ps
clock slew                      48.1 ps              48.9 ps
static IR drop, VDD             2.24%                2.24%
power                           154.4 mW             154.4 mW
router violations, DRC          0, 0                 0, 0
=============================== ==================== ====================

The layout of this database is in
``runs/pictures/samfya_pf_routed_eco_route.png`` (``make -f flow/top.mk
top-routed-picture``).

This database is not a build from an empty folder: its partitions and its
top up to the ECO come from the seventh build (commit ``62646d1``). The
eighth build (``runs/eighth_build.rst``) runs the whole flow again at
commit ``d9c7afc``.
