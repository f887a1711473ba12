Eighth build: make signoff from an empty build folder with the whole-level ECO route
====================================================================================

The eighth build is a ``make signoff`` run from an empty build folder, in a
fresh clone of commit ``d9c7afc``, with ``build`` a link to an empty cache
folder::

   make signoff NUM_CORES=7 TOP_CORES=11 SIGNOFF_ARGS=--record

Commit ``d9c7afc`` differs from the seventh build's flow (``62646d1``) in
the ECO stage: the split of a repeater net that still misses the slew
limit (``d5a6204``), the ECO rounds following the routed database
(``490363e``), and the top's rounds routing the whole level again with a
sizing target of 300 ps (``d9c7afc``, ``top_eco_route.rst``). The split
also acts in the top's repair at global route, which uses the same
procedure, so the top differs from the seventh build from global route on.

Every check of every level passed. The top's sign-off in this run still
printed SIGNOFF FAIL, because ``signoff/pending`` of that commit still
held the top's slew row, which the tool fails once nothing fails under it
(below). The row was removed in commit ``72e5a67``, and the release runs
(``release_1_0.rst``) signed off all three levels on this build's
databases.

Timeline
--------

The fourth attempt of ``top_eco_route.rst`` and its sign-off ran beside
this build until 06:10 (4 threads), and slowed the top's global route.

================================ ============== ===========================================
Step                             Wall time      Notes
================================ ============== ===========================================
start                            03:44          both partitions side by side, 7 threads each
``pf_bank`` views written        04:36
``pf_builder`` views written     05:01
top synthesis to clock tree      05:01 to 05:07 11 threads
partition sign-off runs          05:01 to 05:21 ``-j 2`` each, beside the top
top global route                 05:07 to 05:43 36 min with its repairs (seventh build 16 min)
top detailed route               05:43 to 06:19 35 min, 0 violations
top ECO round                    06:20 to 07:06 whole-level route 39 min, 0 violations
top hand-off views               07:06 to 07:09
top sign-off                     07:09 to 07:24 ``-j 11``
project scripts                  07:24 to 07:31
================================ ============== ===========================================

Partitions
----------

Both partitions' final netlists are identical to the seventh build's
(``6_final.v``, same MD5), and so are their sign-off figures and verdicts::

   SIGNOFF PASS pf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pf_builder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top
-------

The repair at global route, now with the halfway split, left no pin over
the limit at global route::

   grt: pass 1, 364 nets over 200 ps and 154 pins over the limit, 651 buffers, 40 nets over 200 ps and 4 pins over the limit after them
   grt: pass 2, 40 nets over 200 ps and 4 pins over the limit, 55 buffers, 11 nets over 200 ps and 0 pins over the limit after them

Detailed routing left no violation. The routed top had 10 slew pins over
320 ps on extracted wires, all of which sizing cleared. The whole-level
route of the ECO round left no violation and no slew miss, and the
second round found nothing to repair::

   eco: repairing setup 35.2 ps, hold 15.4 ps, 10 slew and 0 capacitance violations
   eco: slew pass 1, 37 pins over 300 ps, 19 drivers, 19 upsized, 0 slew violations left
   eco: 19 cells new, resized or moved, 80 nets routed again
   eco: wires of all 19113 routed nets destroyed, the level is routed again from its guides
   eco: detailed routing left 0 violations
   eco: no violation (setup 37.7 ps, hold 16.1 ps), routed database kept
   eco_judge: round kept, setup 35.2 to 37.7 ps, hold 15.4 to 16.1 ps, slew violations 10 to 0

Its sign-off in the run passed every check and failed on the stale
pending row alone::

   FAIL  electrical   13 of 14 items passed, 39 s
           fail pending/*: nothing fails under the pending row samfya_pf:electrical: remove the row
   SIGNOFF FAIL samfya_pf (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

=============================== ==================== ====================
Figure                          Seventh build        Eighth build
=============================== ==================== ====================
slew pins over 320 ps           3 (385.4 ps worst)   0 (302.6 ps worst)
setup, func, SS                 +14.5 ps             +37.7 ps
setup, func, TT                 not read             +209.2 ps
hold, func, FF                  +19.5 ps             +18.0 ps
hold, func, SS                  +43.0 ps             +42.9 ps
mean clock arrival, SS          471.6 ps             471.9 ps
port skew                       29.3 ps              30.6 ps
clock skew at the top           56.5 ps              55.6 ps
clock slew                      48.1 ps              47.5 ps
static IR drop, VDD             2.24%                2.24%
power                           154.4 mW             154.4 mW
cell area                       2,583.9 um2          2,583.5 um2
wire length                     253,847 um           252,613 um
router violations, DRC          0, 0                 0, 0
=============================== ==================== ====================

The routed top is in ``runs/pictures/samfya_pf_routed_eighth.png``.

Flat timing
-----------

All four runs of ``make flat-timing`` pass. The section "Eighth build" of
``flat_timing.rst`` has the sink table and the worst paths across each
partition edge, and the partition budget tables (``doc/budget_tables.rst``)
were written again from these runs::

   flat_timing: PASS func slow: setup 23.0 ps (0 failing), hold 21.5 ps (0 failing), insertion 569.6 ps, skew 97.2 ps, unconstrained 0
   flat_timing: PASS func fast: setup 282.7 ps (0 failing), hold 3.3 ps (0 failing), insertion 369.6 ps, skew 79.8 ps, unconstrained 0
   flat_timing: PASS shift slow: setup 8912.0 ps (0 failing), hold 21.5 ps (0 failing), insertion 569.6 ps, skew 97.2 ps, unconstrained 0
   flat_timing: PASS shift fast: setup 9171.7 ps (0 failing), hold 3.3 ps (0 failing), insertion 369.6 ps, skew 79.8 ps, unconstrained 0

Project scripts
---------------

::

   check_targets: 26 checks, 0 failed                       (bank and builder; top 25 checks, 0 failed)
   scan_shift: PASS samfya_pf in 137 s                      (24 chains; bank 4 and builder 5 chains PASS)
   scan_shift: FAIL pf_bank in 13 s                         (scan-shift-bad: both spoiled chains fail, as they must)
   tile_power: PASS
   tile_power_bad: PASS, every bad input fails
   four_state: 3020 checks, 0 failed
   sram_read: PASS pf_bank                                  (fakeram_256x64 260.8 ps, fakeram7_256x34 514.7 ps)
   sram_read: PASS pf_builder                               (fakeregfile_64x64 600.7 ps, fakeregfile_128x64 480.5 ps)

``make signoff`` ended with ``Error 1``, from the top's sign-off alone.

What failed or went unchecked
-----------------------------

* The top's sign-off in this run printed SIGNOFF FAIL on the stale
  pending row. This run therefore does not show, by itself, SIGNOFF PASS
  at every level: that rests on the release runs on the same databases at
  commit ``b57fb0e`` (``release_1_0.rst``). A ``make signoff`` from an
  empty folder at a commit with the pending list empty was not run.
* The ``--record`` rows of ``signoff.csv`` were written by this run at
  ``d9c7afc`` and committed in ``b57fb0e``.
