Ninth build: make signoff from an empty build folder with the pending list empty
=================================================================================

The ninth build is a ``make signoff`` run from an empty build folder, in a
fresh clone of commit ``e2ec423``, with ``build`` a link to an empty cache
folder::

   make signoff NUM_CORES=7 TOP_CORES=11 SIGNOFF_ARGS=--record

It ran from 08:20 to 11:40 and ended with exit status 0. In this one run
``pf_bank``, ``pf_builder`` and ``samfya_pf`` each gave SIGNOFF PASS, and
every project script that ``make signoff`` calls passed. ``signoff/pending``
is empty at this commit.

Commit ``e2ec423`` differs from the eighth build's commit (``d9c7afc``) in
the empty pending list, the ``--record`` rows of ``signoff.csv``, records
and documents, comments in the flow, and two report targets that ``make
signoff`` does not call (``top-view-latency``, ``top-routed-picture``). The
flow's steps are the same, and the run reproduced the eighth build
(``eighth_build.rst``): the final netlists of all three levels have the
same MD5 as the eighth build's, every sign-off figure is the same but the
bench's simulation time, and the four flat timing summaries and partition
edge reports are the same byte for byte. The ``--record`` run therefore
left ``runs/signoff.csv`` unchanged. The GDS files differ from the eighth
build's in their bytes, as each carries the time it was written.

Timeline
--------

Nothing else ran beside this build until 11:41.

================================ ============== ===========================================
Step                             Wall time      Notes
================================ ============== ===========================================
start                            08:20          both partitions side by side, 7 threads each
``pf_bank`` views written        09:04
``pf_builder`` views written     09:30
top synthesis to clock tree      09:30 to 09:36 11 threads
partition sign-off runs          09:30 to 09:48 ``-j 2`` each, beside the top
top global route                 09:36 to 10:05 29 min with its repairs (eighth build 36 min,
                                                slowed by another run beside it)
top detailed route               10:05 to 10:37 32 min, 0 violations
top ECO rounds                   10:37 to 11:16 first round's whole-level route from 10:47,
                                                0 violations; the second round found nothing
top hand-off views               11:16 to 11:19
top sign-off                     11:19 to 11:33 ``-j 11``, 853 s, the DRC deck most of it
project scripts                  11:33 to 11:40
================================ ============== ===========================================

Partitions: 44 min (``pf_bank``) and 1 h 10 min (``pf_builder``) to their
views. Top: 2 h 3 min from synthesis to the end of its sign-off. The whole run:
3 h 20 min.

Verdicts
--------

::

   SIGNOFF PASS pf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pf_builder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS samfya_pf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable in a ``--record`` run, which writes the
figures instead of comparing them; the release runs (``release_1_0.rst``)
compare them.

The top's sign-off, excerpt::

   PASS  electrical   13 of 13 items passed, 33 s
   PASS  slack        30 of 30 items passed, 33 s
           note: timed by the project's Liberty views as given, not flat: pf_bank, pf_builder
   PASS  power        3 of 3 items passed, 148 s
   PASS  mutants      2 of 2 items passed, 354 s
           note: survivor 26 (all): rtl/pf_filter_rf.sv:13: u_builder.u_filter.u_array.ren stuck at 1 at pin ren_in of u_builder.u_filter.u_array.u_macro
           note: survivor 100 (control): rtl/pf_top_counter.sv:25: u_regs.g_bank_counters[1].u_upd_stale.count[26] stuck at 0 (Yosys's $dff, pin Q, bit 26 of 32)
           note: survivor 102 (control): rtl/pf_builder_context.sv:187: u_builder.u_context.write_append stuck at 1 in 'write_open | write_append', in the logic of u_builder.u_context.array_write
   PASS  lvs          7 of 7 items passed, 409 s
   PASS  drc          3 of 3 items passed, 853 s
           note: the deck ran on 160 of the die's 800 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s

The top
-------

The top's stages printed the same lines as in the eighth build::

   grt: pass 1, 364 nets over 200 ps and 154 pins over the limit, 651 buffers, 40 nets over 200 ps and 4 pins over the limit after them
   grt: pass 2, 40 nets over 200 ps and 4 pins over the limit, 55 buffers, 11 nets over 200 ps and 0 pins over the limit after them
   eco: repairing setup 35.2 ps, hold 15.4 ps, 10 slew and 0 capacitance violations
   eco: slew pass 1, 37 pins over 300 ps, 19 drivers, 19 upsized, 0 slew violations left
   eco: 19 cells new, resized or moved, 80 nets routed again
   eco: wires of all 19113 routed nets destroyed, the level is routed again from its guides
   eco: detailed routing left 0 violations
   eco: no violation (setup 37.7 ps, hold 16.1 ps), routed database kept
   eco_judge: round kept, setup 35.2 to 37.7 ps, hold 15.4 to 16.1 ps, slew violations 10 to 0

=============================== ==================== ====================
Figure (sign-off)               Eighth build         Ninth build
=============================== ==================== ====================
``pf_bank`` setup, hold         +23.0 ps, +2.5 ps    +23.0 ps, +2.5 ps
``pf_builder`` setup, hold      +18.8 ps, +5.2 ps    +18.8 ps, +5.2 ps
top setup, func, SS             +37.7 ps             +37.7 ps
top hold, func, FF              +18.0 ps             +18.0 ps
top worst slew                  302.6 ps             302.6 ps
top power                       154.37 mW            154.37 mW
top cell area                   2,583.5 um2          2,583.5 um2
top wire length                 252,613 um           252,613 um
router violations, DRC, LVS     0, 0, pass           0, 0, pass
=============================== ==================== ====================

The routed top is in ``runs/pictures/samfya_pf_routed_ninth.png``
(``make -f flow/top.mk top-routed-picture`` on this build); the file is
the same byte for byte as the eighth build's picture.

Project scripts, last lines
---------------------------

::

   check_targets: 26 checks, 0 failed                       (bank and builder; top 25 checks, 0 failed)
   scan_shift: PASS pf_bank in 12 s                         (4 chains)
   scan_shift: PASS pf_builder in 11 s                      (5 chains)
   scan_shift: PASS samfya_pf in 122 s                      (24 chains)
   scan_shift: FAIL pf_bank in 7 s                          (scan-shift-bad, cut link: fails as it must)
   scan_shift: FAIL pf_bank in 8 s                          (scan-shift-bad, tied enable: fails as it must)
   flat_timing: PASS func slow: setup 23.0 ps (0 failing), hold 21.5 ps (0 failing), insertion 569.6 ps, skew 97.2 ps, unconstrained 0
   flat_timing: PASS func fast: setup 282.7 ps (0 failing), hold 3.3 ps (0 failing), insertion 369.6 ps, skew 79.8 ps, unconstrained 0
   flat_timing: PASS shift slow: setup 8912.0 ps (0 failing), hold 21.5 ps (0 failing), insertion 569.6 ps, skew 97.2 ps, unconstrained 0
   flat_timing: PASS shift fast: setup 9171.7 ps (0 failing), hold 3.3 ps (0 failing), insertion 369.6 ps, skew 79.8 ps, unconstrained 0
   tile_power: PASS                                         (most power in one tile: 20.545 mW)
   tile_power_bad: PASS, every bad input fails
   four_state: 3020 checks, 0 failed
   sram_read: PASS pf_bank                                  (fakeram_256x64 260.8 ps, fakeram7_256x34 514.7 ps)
   sram_read: PASS pf_builder                               (fakeregfile_64x64 600.7 ps, fakeregfile_128x64 480.5 ps)

What went unchecked
-------------------

* The typical corner of flat timing, the hand-off collection and the
  release runs are outside ``make signoff``. ``make handoff`` ran at 11:41
  and ended with exit status 0 (33 files, manifest commit ``e2ec423``
  with a clean tree, SIGNOFF PASS on every level's final database). The
  release runs, ``make handoff-bad`` and the flat run at TT were started
  on this build afterwards and did not finish: the machine was shut down,
  and the build folder was lost with it. The release runs of
  ``release_1_0.rst`` are those of the eighth build.
* Not run: the gate-level bench beyond sign-off's own, other mutant draws,
  other DRC windows than the deck's own draw (160 of 800 at the top).
* The bank's survivor 10 and the top's survivor 102, taken up earlier as
  possible gaps in the tests, are caught by no test: neither changes a pin
  in any cycle (``bench_and_mutants.rst``, "The generation reset and the
  empty context write").
