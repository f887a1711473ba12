Tenth build: make signoff on a new machine, partitions and their release runs
=============================================================================

The tenth build is a ``make signoff`` run from an empty build folder, in a
fresh clone of commit ``b346213``, with ``build`` a link to an empty cache
folder::

   make signoff NUM_CORES=7 TOP_CORES=11 SIGNOFF_ARGS=--record

It was started because the ninth build's folder was lost with its machine
before the release runs on it had ended (``ninth_build.rst``). The flow is
the ninth build's: commit ``b346213`` differs from ``e2ec423`` in records
and documents alone. The run started at 12:02 on a machine of the same
kind, which took about one and a half times as long as the ninth build's
for the partitions and twice as long for the top's global and detailed
route. The build was stopped before the top was done, so this record
covers the partitions, their sign-off in the run, their release runs, and
how far the top got.

Partitions
----------

Both partitions reproduced the ninth build. Every sign-off figure is the
same, and ``runs/signoff.csv`` came out of the ``--record`` run unchanged.
For later comparison, the MD5 of the final netlists (``6_final.v``) are
``38a97f3743c1b99dc6685ccfbd6be186`` (``pf_bank``) and
``abe9fd67b7d459ede4bf8ce826316fde`` (``pf_builder``).

::

   SIGNOFF PASS pf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pf_builder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== ==================== ====================
Figure (sign-off)               Ninth build          Tenth build
=============================== ==================== ====================
``pf_bank`` setup, hold         +23.0 ps, +2.5 ps    +23.0 ps, +2.5 ps
``pf_bank`` power, IR drop      25.39 mW, 0.465%     25.39 mW, 0.465%
``pf_bank`` cell area           2,645.8 um2          2,645.8 um2
``pf_builder`` setup, hold      +18.8 ps, +5.2 ps    +18.8 ps, +5.2 ps
``pf_builder`` power, IR drop   46.61 mW, 0.316%     46.61 mW, 0.316%
``pf_builder`` cell area        3,404.3 um2          3,404.3 um2
=============================== ==================== ====================

The release runs of both partitions were made in a second clone, of
commit ``72a572c``, whose ``build`` is this build's folder (``signoff run
signoff/NAME.toml --release -j 2``, side by side, 14:40 to 15:11). Commit
``72a572c`` differs from ``b346213`` in the bank's own testbench and its
entry in the bank's configuration, the landing script, records and
documents. No build stage reads any of them, and a release run does not
count an extra bench::

   SIGNOFF PASS pf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pf_builder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both release runs judge the record against ``runs/signoff.csv`` (17 of 17
items). The bank's release draw lists survivors 10 and 103 as before,
since only the top-level bench counts there. A whole sign-off run of the
bank at commit ``99a4dc0``, with its own bench, is in
``bench_and_mutants.rst``.

Timeline
--------

The bank's bench was written and run beside this build until 13:35 (one
or four threads), and a landing check run took 13:35 to 13:42. Every
stage ran with its thread count pinned, as in the ninth build.

================================ ============== ===========================================
Step                             Wall time      Notes
================================ ============== ===========================================
start                            12:02          both partitions side by side, 7 threads each
``pf_bank`` detailed route       12:18 to 12:52
``pf_bank`` views written        13:15          1 h 13 min (ninth build 44 min)
``pf_builder`` views written     13:52          1 h 50 min (ninth build 1 h 10 min)
partition sign-off runs          13:52 to 14:24 ``-j 2`` each, beside the top
top synthesis to clock tree      13:52 to 14:00 11 threads
top global route                 14:00 to 14:58 58 min with its repairs (ninth build 29 min)
top detailed route               14:58 to 16:01 63 min, 0 violations (ninth build 32 min)
top ECO rounds                   16:01 to 17:20 the first round as in the ninth build (19 cells,
                                                80 nets), whole-level route from 16:11,
                                                stopped at 23 violations
================================ ============== ===========================================

The top's global route printed the same repair lines as in the ninth
build::

   grt: pass 1, 364 nets over 200 ps and 154 pins over the limit, 651 buffers, 40 nets over 200 ps and 4 pins over the limit after them
   grt: pass 2, 40 nets over 200 ps and 4 pins over the limit, 55 buffers, 11 nets over 200 ps and 0 pins over the limit after them

and so did the first ECO round up to its whole-level route::

   eco: repairing setup 35.2 ps, hold 15.4 ps, 10 slew and 0 capacitance violations
   eco: slew pass 1, 37 pins over 300 ps, 19 drivers, 19 upsized, 0 slew violations left
   eco: 19 cells new, resized or moved, 80 nets routed again
   eco: wires of all 19113 routed nets destroyed, the level is routed again from its guides

The whole-level route went down from 10,060 violations after its first
pass to 23 at 17:20, where the build was stopped (the ninth build's
ended with 0).

What went unchecked
-------------------

* The top of this build after its ECO round's whole-level route: the
  round's judgement, its views and sign-off, the project scripts, the
  top's release run, ``make handoff`` and ``make handoff-bad``, and the
  flat runs. The build was stopped there, with the partitions' results
  kept. The release runs at every level therefore still rest on the
  eighth build (``release_1_0.rst``), and the ninth build's ``make
  signoff`` gave SIGNOFF PASS at every level.
* Not run: the gate-level bench beyond sign-off's own, other mutant draws,
  other DRC windows than the deck's own draw.
