Seventh build: corrected views, make signoff from an empty build folder
=======================================================================

The seventh build is a ``make signoff`` run from an empty build folder, in
a fresh clone of commit ``62646d1``, with ``build`` a link to an empty
cache folder::

   make signoff NUM_CORES=7 TOP_CORES=11 SIGNOFF_ARGS=--record

Commit ``62646d1`` differs from the sixth build's flow in the partition
views alone: their input checks are timed again with the partitions'
derates, and inputs in front of a clock gate carry a 50 ps slew limit
(``view_checks.rst``). The partitions were therefore expected to come out
exactly as in the sixth build, and the top to see the miss that flat
timing had found.

Both partitions reached SIGNOFF PASS with the sixth build's figures, and
flat timing passed in both modes at SS and FF for the first time. The
top's sign-off failed on slew alone: three pins of repeater nets that the
router had sent far round the middle of the die. Their fix went into the
ECO stage (commit ``d5a6204``), and the top's ECO round and sign-off, and
the project scripts, were run again on the same routed top (Second try,
below).

Timeline
--------

================================ ============== ===========================================
Step                             Wall time      Notes
================================ ============== ===========================================
start                            22:26          both partitions side by side, 7 threads each
``pf_bank`` views written        23:11          routed at 22:55
``pf_builder`` views written     23:35
top synthesis to clock tree      23:35 to 23:38 11 threads
partition sign-off runs          23:35 to 23:55 ``-j 2`` each, beside the top
top global route                 23:38 to 23:54 15 min 36 s with its repairs
top detailed route               23:54 to 00:31 36 min 37 s, 0 violations
top ECO round                    00:50 to 01:13 undone, see below
top hand-off views, sign-off     01:13 to 01:27 sign-off 13 min at ``-j 11``
project scripts                  01:27 to 01:34
================================ ============== ===========================================

Partitions
----------

Both partitions' final netlists are identical to the sixth build's
(``6_final.v``, same MD5), and so are their ECO rounds, sign-off figures
and verdicts:

::

   SIGNOFF PASS pf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pf_builder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Only their views differ. Each view step printed its corrections, for
example the bank's slow view::

   views: slew limit 50 ps on 11 inputs in front of a clock gate: lkp_valid upd_valid {wr_index[0]} ... wr_valid
   views: 1448 input checks timed again with derates (model's values met to 0.000 ps without); largest change +41.8 ps at cfg_threshold[1] setup rise

The top, first try
------------------

Against the corrected views, the top's repair at global route ended at
setup +7.6 ps at SS and hold +13.2 ps at FF, and detailed routing left no
violation. The flow's final report read setup +3.3 ps with ``scan_en``
free (the response station's scan enables) and +14.5 ps in functional
mode, at ``u_bank1/lkp_valid``. Every input in front of a bank gate now
met the 50 ps limit (``u_bank3/lkp_valid`` 18.8 ps, which read 86.1 ps in
the sixth build).

The ECO round found three slew misses and no other violation. It sized
their drivers up without effect and inserted nothing, and its detailed
route stopped on DRT-1231 (``u_regs.g_bank_counters[0].u_wb_merges.count[11]``
``SI`` without an access point). The retry around that pin left 306
violations, so the judge undid the round::

   eco_judge: round not kept, 306 routing violations left
   eco: round 1 undone, the database before it restored

The top's sign-off then failed on those three pins alone::

   fail slew/func/SS: 3 pins over; worst grt_slew_06612/A 0.3854 ns (at most 0.32), grt_slew_06610/A 0.3652 ns (at most 0.32)
   SIGNOFF FAIL samfya_pf (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Each of the three nets runs from a BUFx12f to one BUFx4f input about
90 um away, across the middle of the die. The global route's repair had
given them that shape, but the router took each one round the junction
of the column and the middle channel: 53 to 58 fF of wire, about three
times the length. Their drivers were already BUFx12f and their loads a
buffer, so the ECO's slew buffering had nothing to add. The ECO stage now
splits such a net halfway (commit ``d5a6204``).

================================ ================ ================
Net                              Driver to load   Slew at SS (ps)
================================ ================ ================
``grt_slew_net_06607``           58.0 fF of wire  385.4
``grt_slew_net_06605``           54.6 fF of wire  365.2
``grt_slew_net_06708``           53.1 fF of wire  338.1
================================ ================ ================

Flat timing
-----------

Flat timing of the first try's routed top and the partitions passed in
all four runs. The sixth build's miss into ``u_bank3``'s write-buffer gate
is gone. With the corrected views the top saw those paths as they are,
and the worst setup slack into a bank's gates is now +26.4 ps (``u_bank1``,
``lkp_valid``), against -10.6 ps in the sixth build.

========== ========== ============ ========== ============ ========== ==========
Mode       Corner     Setup WNS    Failing    Hold WNS     Insertion  Skew
========== ========== ============ ========== ============ ========== ==========
func       SS         +23.0 ps     0          +21.5 ps     569.1 ps   95.6 ps
func       FF         +283.2 ps    0          +3.3 ps      369.0 ps   78.7 ps
shift      SS         +8,912.0 ps  0          +21.5 ps     569.1 ps   95.6 ps
shift      FF         +9,172.2 ps  0          +3.3 ps      369.0 ps   78.7 ps
========== ========== ============ ========== ============ ========== ==========

Second try of the ECO round
---------------------------

With the halfway split in the ECO stage (commit ``d5a6204``), the top's
ECO round was run again on the same routed database, the one the first
try's sign-off had judged. It put one BUFx12f in each of the three nets,
and its own timing of the result on extracted wires had no violation::

   eco: 3 nets still over the slew limit, 3 buffers inserted
   eco: 52 cells new, resized or moved, 107 nets routed again
   eco: no violation (setup 45.3 ps, hold 16.7 ps), routed database kept

Its detailed route stopped again on DRT-1231 at the same ``SI`` pin, which
lies at (295.8, 186.3) um, more than 80 um from the three nets that the round
changed. The retry around it left 339 violations, so the judge undid this
round too, and the routed top of the first try stands::

   eco_judge: round not kept, 339 routing violations left
   eco: round 1 undone, the database before it restored

The first try's sign-off therefore stands for the top, and the three
pins are listed in ``signoff/pending``. Two attempts at them have been
made (sizing, then a halfway split that the router could not finish).
What limits them is the ECO's routing of the changed nets, not the fix.

A second ``make signoff`` was started in the same folder for this second
try and stopped after 16 minutes: the flow scripts had written both
partitions' GDS again (their layer file was newer than the GDS), which
made ``make`` redo both partitions' ECO rounds (nothing to repair, the
databases unchanged), their views, and the top from synthesis. The
partitions' sign-off runs that it had started were stopped with it, so
they were run again by hand, with the same verdicts and figures. The ECO
round above and the hand-off were then run by their own targets. The
rounds now follow the routed database instead of the GDS (commit
``490363e``).

Sign-off of the top
-------------------

=============================== ==========================================
Figure                          ``samfya_pf``, seventh build
=============================== ==========================================
verdict                         SIGNOFF FAIL, electrical alone (28 passed)
setup, SS                       +14.5 ps (``u_bank1/lkp_valid``)
hold, FF                        +19.5 ps
slew                            3 pins over 320 ps, worst 385.4 ps at SS
clock skew, port skew           56.5 ps, 29.3 ps
clock slew                      48.1 ps
static IR drop                  2.24% VDD
power                           154.4 mW
routing, DRC, LVS               0 router violations, DRC and LVS pass
mutants, all and control        96.7%, 90%
=============================== ==========================================

Project scripts
---------------

The scripts ran in the first try's ``make signoff``, on the first try's
routed top, which is the final one.

============= ======== ==============================================================
Script        Verdict  Last line or figures
============= ======== ==============================================================
check-final   PASS     26, 26 and 25 checks, 0 failed
scan-shift    PASS     4, 5 and 24 chains flushed
scan-shift    PASS     the cut chain and the tied scan enable fail as they must
(bad)
flat-timing   PASS     all four runs, table above
tile-power    PASS     and its four bad cases fail as they must
four-state    PASS     3,020 checks, 0 failed
sram-read     PASS     ``fakeram_256x64`` 260.8 ps, ``fakeram7_256x34`` 514.7 ps,
                       ``fakeregfile_64x64`` 600.7 ps, ``fakeregfile_128x64`` 480.5 ps
============= ======== ==============================================================

After the second try, flat timing at the typical corner (``make -f
flow/top.mk flat-timing-typical``) passed in both modes: setup +210.3 ps,
hold +12.5 ps, insertion 440.5 ps, skew 83.4 ps.

Hand-off
--------

The top's hand-off views were written again with the corrected input
checks (412 checks; the slow view's largest change +42.2 ps at
``scan_en``). ``make handoff`` first failed, because the top's GDS was
older than the partitions' GDS that the stopped second make had written
again. The top's GDS was merged again (the flow's ``do-gds``, the same
layout), and ``make handoff`` then passed with 33 files. ``make
handoff-bad`` failed once: its case of parasitics from another run took
the copy kept before the ECO round, which equals the final one when the
round is undone, so the check passed it. The case now takes that copy
only when it differs, and changes one capacitance otherwise, and then
fails as it must::

   handoff: PASS every view present and written from its level's final database
   handoff_bad: PASS, the good set passes and every bad input fails

What failed or went unchecked
-----------------------------

* The top's sign-off fails on three slew pins, listed in
  ``signoff/pending``, so the block is not signed off and no release run
  was made.
* The top's sign-off was not run again after its layout was merged into
  GDS once more. The merge reads the same databases, and the sign-off's
  DRC and LVS ran on the first merge.
* Both ECO rounds of the top stopped on DRT-1231 at a pin that neither
  round touched. The cause of that stop was not found.
