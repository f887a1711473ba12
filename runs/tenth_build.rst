Tenth build: make signoff from an empty build folder, stopped once and resumed
===============================================================================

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
route.

The run was stopped at 17:20, in the top's first ECO round, and started
again at 17:32 with the same command, in the same clone and the same build
folder. That second part ended at 19:20 with exit status 0. In it
``pf_bank``, ``pf_builder`` and ``samfya_pf`` each gave SIGNOFF PASS, and
every project script that ``make signoff`` calls passed. ``signoff/pending``
is empty at this commit. The release runs of every level were then made on
this build's databases (``release_1_0.rst``).

How the run was resumed
-----------------------

``make`` rebuilds a target whose file is missing or older than its inputs.
In the second part it found every stage of both partitions and the top's
routed database up to date, and did the following again:

* both partitions' placement report and picture, and the merge of their
  GDS from their final databases (17:32 to 17:33). The final databases,
  netlists, parasitics and views were not written again: their files keep
  the times of the first part (``pf_bank`` 13:10, ``pf_builder`` 13:46), and
  the hand-off manifest lists them;
* both partitions' sign-off runs, which ``make signoff`` always makes
  (17:32 to 18:09, ``-j 2`` each, beside the top);
* the top's ECO stage from its first round. The stopped round had written
  no database, since a round writes one only after its whole-level route,
  so the round started again from the routed database of 16:02. It printed
  the same lines as the stopped round and as the ninth build's.

Reproduction
------------

Every level reproduced the ninth build, and through it the eighth. The
``--record`` run wrote the 15 figures of each level into
``runs/signoff.csv``, which came out unchanged, and the flat timing
summaries, clock sink ranges and partition edge slack are the same as the
eighth build's (``flat_timing.rst``). The partition budget tables written
again from this build's flat runs differ from the ninth build's in the
run's name alone. The routed picture of the top is the same byte for byte
as the ninth build's. The ninth build's netlists were not kept, so they
could not be compared. For later comparison, the MD5 of this build's final
netlists (``6_final.v``) are:

============== ==================================
Level          MD5 of ``6_final.v``
============== ==================================
``pf_bank``    ``38a97f3743c1b99dc6685ccfbd6be186``
``pf_builder`` ``abe9fd67b7d459ede4bf8ce826316fde``
``samfya_pf``  ``f7a64c3d9e5659b81d8b089aaa0cf382``
============== ==================================

=============================== ==================== ====================
Figure (sign-off)               Ninth build          Tenth build
=============================== ==================== ====================
``pf_bank`` setup, hold         +23.0 ps, +2.5 ps    +23.0 ps, +2.5 ps
``pf_bank`` power, IR drop      25.39 mW, 0.465%     25.39 mW, 0.465%
``pf_bank`` cell area           2,645.8 um2          2,645.8 um2
``pf_builder`` setup, hold      +18.8 ps, +5.2 ps    +18.8 ps, +5.2 ps
``pf_builder`` power, IR drop   46.61 mW, 0.316%     46.61 mW, 0.316%
``pf_builder`` cell area        3,404.3 um2          3,404.3 um2
top setup, func, SS             +37.7 ps             +37.7 ps
top hold, func, FF              +18.0 ps             +18.0 ps
top power, IR drop (VDD)        154.37 mW, 2.24%     154.37 mW, 2.24%
top cell area                   2,583.5 um2          2,583.5 um2
top wire length                 252,613 um           252,613 um
router violations, DRC, LVS     0, 0, pass           0, 0, pass
=============================== ==================== ====================

Timeline
--------

In the first part the bank's own bench was written and run beside this
build until 13:35 (one or four threads), and a landing check run took
13:35 to 13:42. In the second part the partitions' release runs ran beside
the top from 18:21 (``-j 2`` each). Every stage ran with its thread count
pinned, as in the ninth build.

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
top ECO round, stopped           16:01 to 17:20 whole-level route from 16:11, at 23
                                                violations when stopped
second part started              17:32          same command, clone and folder
partition sign-off runs again    17:32 to 18:09 ``-j 2`` each, beside the top
top ECO rounds                   17:32 to 18:46 first round's whole-level route to 18:41,
                                                0 violations; second round judges only
top hand-off views               18:46 to 18:50
top sign-off                     18:50 to 19:10 ``-j 11``, 1,195 s, the DRC deck most of it
project scripts                  19:10 to 19:20
================================ ============== ===========================================

Partitions: 1 h 13 min (``pf_bank``) and 1 h 50 min (``pf_builder``) to
their views. Top: 3 h 28 min from synthesis to the stop in the first part, and 1 h
38 min from the restart to the end of its sign-off in the second. The
stopped ECO round (1 h 19 min) was lost and run again.

Verdicts
--------

In the second part::

   SIGNOFF PASS pf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pf_builder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS samfya_pf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partitions' sign-off runs of the first part gave the same verdicts.
The record check is not applicable in a ``--record`` run, which writes the
figures instead of comparing them; the release runs compare them.

The top's sign-off, excerpt::

   PASS  electrical   13 of 13 items passed, 47 s
   PASS  slack        30 of 30 items passed, 48 s
           note: timed by the project's Liberty views as given, not flat: pf_bank, pf_builder
   PASS  power        3 of 3 items passed, 238 s
   PASS  ir           2 of 2 items passed, 399 s
   PASS  mutants      2 of 2 items passed, 529 s
           note: survivor 26 (all): rtl/pf_filter_rf.sv:13: u_builder.u_filter.u_array.ren stuck at 1 at pin ren_in of u_builder.u_filter.u_array.u_macro
           note: survivor 100 (control): rtl/pf_top_counter.sv:25: u_regs.g_bank_counters[1].u_upd_stale.count[26] stuck at 0 (Yosys's $dff, pin Q, bit 26 of 32)
           note: survivor 102 (control): rtl/pf_builder_context.sv:187: u_builder.u_context.write_append stuck at 1 in 'write_open | write_append', in the logic of u_builder.u_context.array_write
   PASS  lvs          7 of 7 items passed, 589 s
   PASS  drc          3 of 3 items passed, 1195 s
           note: the deck ran on 160 of the die's 800 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s

The top
-------

The top's stages printed the same lines as in the ninth build::

   grt: pass 1, 364 nets over 200 ps and 154 pins over the limit, 651 buffers, 40 nets over 200 ps and 4 pins over the limit after them
   grt: pass 2, 40 nets over 200 ps and 4 pins over the limit, 55 buffers, 11 nets over 200 ps and 0 pins over the limit after them
   eco: repairing setup 35.2 ps, hold 15.4 ps, 10 slew and 0 capacitance violations
   eco: slew pass 1, 37 pins over 300 ps, 19 drivers, 19 upsized, 0 slew violations left
   eco: 19 cells new, resized or moved, 80 nets routed again
   eco: wires of all 19113 routed nets destroyed, the level is routed again from its guides
   eco: detailed routing left 0 violations
   eco: no violation (setup 37.7 ps, hold 16.1 ps), routed database kept
   eco_judge: round kept, setup 35.2 to 37.7 ps, hold 15.4 to 16.1 ps, slew violations 10 to 0

The routed picture of this build's top (``make -f flow/top.mk
top-routed-picture``) is the same byte for byte as the ninth build's, so it
is not committed again: ``runs/pictures/samfya_pf_routed_ninth.png``.

Project scripts, last lines
---------------------------

::

   check_targets: 26 checks, 0 failed                       (bank and builder; top 25 checks, 0 failed)
   scan_shift: PASS pf_bank in 25 s                         (4 chains)
   scan_shift: PASS pf_builder in 32 s                      (5 chains)
   scan_shift: PASS samfya_pf in 186 s                      (24 chains)
   scan_shift: FAIL pf_bank in 14 s                         (scan-shift-bad, cut link: fails as it must)
   scan_shift: FAIL pf_bank in 14 s                         (scan-shift-bad, tied enable: fails as it must)
   flat_timing: PASS func slow: setup 23.0 ps (0 failing), hold 21.5 ps (0 failing), insertion 569.6 ps, skew 97.2 ps, unconstrained 0
   flat_timing: PASS func fast: setup 282.7 ps (0 failing), hold 3.3 ps (0 failing), insertion 369.6 ps, skew 79.8 ps, unconstrained 0
   flat_timing: PASS shift slow: setup 8912.0 ps (0 failing), hold 21.5 ps (0 failing), insertion 569.6 ps, skew 97.2 ps, unconstrained 0
   flat_timing: PASS shift fast: setup 9171.7 ps (0 failing), hold 3.3 ps (0 failing), insertion 369.6 ps, skew 79.8 ps, unconstrained 0
   tile_power: PASS                                         (most power in one tile: 20.545 mW)
   tile_power_bad: PASS, every bad input fails
   four_state: 3020 checks, 0 failed
   sram_read: PASS pf_bank                                  (fakeram_256x64 260.8 ps, fakeram7_256x34 514.7 ps)
   sram_read: PASS pf_builder                               (fakeregfile_64x64 600.7 ps, fakeregfile_128x64 480.5 ps)

After the run, in the same clone
--------------------------------

* ``make handoff`` (19:21 to 19:23): 33 files, manifest commit ``b346213``
  with a clean tree, SIGNOFF PASS on every level's final database::

     handoff: PASS every view present and written from its level's final database

* ``make handoff-bad`` (19:23): the good set passes, and the missing,
  stale, other-run, other-view and after-ECO sets each fail::

     handoff_bad: PASS, the good set passes and every bad input fails

* ``make -f flow/top.mk flat-timing-typical`` (19:23 to 19:26)::

     flat_timing: PASS func typical: setup 209.2 ps (0 failing), hold 12.5 ps (0 failing), insertion 441.1 ps, skew 84.7 ps, unconstrained 0
     flat_timing: PASS shift typical: setup 9098.2 ps (0 failing), hold 12.5 ps (0 failing), insertion 441.1 ps, skew 84.7 ps, unconstrained 0

* ``make -f flow/top.mk top-routed-picture`` and ``top-view-latency``
  (19:26).

Release runs
------------

The release runs were made in a second clone, of commit ``713a90d``, whose
``build`` is this build's folder: ``signoff run signoff/NAME.toml
--release``, each with its own ``--out``. Commit ``713a90d`` differs from
``b346213`` in the bank's own testbench and its entry in the bank's
configuration, the landing script, records and documents; no build stage
reads any of them, and a release run does not count an extra bench.

=============== ============== ========== ===================================================
Level           Wall time      Threads    Verdict
=============== ============== ========== ===================================================
``pf_bank``     18:21 to 18:46 ``-j 2``   SIGNOFF PASS pf_bank: 29 passed
``pf_builder``  18:21 to 18:47 ``-j 2``   SIGNOFF PASS pf_builder: 29 passed
``samfya_pf``   19:11 to 19:38 ``-j 8``   SIGNOFF PASS samfya_pf: 30 passed
=============== ============== ========== ===================================================

The partitions' runs ran beside the top's ECO round, and the top's beside
the project scripts and the runs after them. Release runs of both
partitions at commit ``72a572c`` on the first part's GDS, 14:40 to 15:11,
had also given SIGNOFF PASS with 29 checks.

What went unchecked
-------------------

* The run was not one uninterrupted ``make signoff``: it was stopped once
  and resumed as above. No committed file changed between its two parts.
* Not run: the gate-level bench beyond sign-off's own, other mutant draws,
  other DRC windows than the deck's own draw (160 of 800 at the top).
* The top's survivor 102 is caught by no test: its added writes change no
  bit of the context array and no pin (``bench_and_mutants.rst``).
