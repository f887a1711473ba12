Release 1.1 run
===============

Release 1.1 is to be taken from one ``make signoff`` run from an empty
build folder in a fresh clone, as release 1.0 was
(``release_1_0.rst``). That run is under way: this record gives the part
that has run so far. Release 1.1 is not signed off yet.

Commits and commands
--------------------

* Commit ``a5ba68a``, a fresh clone with ``build`` a link to an empty
  cache folder: ``make signoff NUM_CORES=7 TOP_CORES=11
  SIGNOFF_ARGS=--record``, started at 06:29:56, to be followed in the same
  clone by ``make handoff``.
* Two earlier starts of the same command, at ``aec2c19`` and ``d9590b0``,
  were stopped within ten minutes, each when the top's trial
  (``eco_1_1.rst``, "The top's trial without detailed routing") had found
  a fault that the run would have met hours later: the ECO's net names,
  and flat timing's unclocked spare flip-flops. Their folders were
  removed, and the run above started again from an empty folder.
* The commits after ``a5ba68a`` add the sink table target
  (``flow/top.mk``, ``scripts/sink_table.py``), records and documents. No
  stage of ``make signoff`` reads them.

Release 1.0 base
----------------

Both partitions were built to their views as release 1.0 was: ``pf_bank``
from 06:30 to 07:41 and ``pf_builder`` from 06:30 to 08:16 (7 threads
each, side by side). Their netlists have the tenth build's MD5 sums
(``md5sum -c eco/release_1_0.md5`` in the build folder at 08:20)::

   pf_bank/results/6_final.v: OK
   pf_builder/results/6_final.v: OK

The top's base ran from 08:16 with 11 threads: clock tree by 08:23,
global route to 09:10, detailed route to 10:00, then its ECO rounds, the
first of which routed the whole level again (10:01 to 10:57), and the
second found nothing to repair (11:02), with the same lines as the tenth
build's::

   eco: 19 cells new, resized or moved, 80 nets routed again
   eco: wires of all 19113 routed nets destroyed, the level is routed again from its guides
   eco: detailed routing left 0 violations
   eco: no violation (setup 37.7 ps, hold 16.1 ps), routed database kept

``make base-check`` then found all three netlists equal to the tenth
build's::

   pf_bank/results/6_final.v: OK
   pf_builder/results/6_final.v: OK
   samfya_pf/results/6_final.v: OK

The release 1.0 base of this run is therefore release 1.0, built in 4 h
32 min from the empty folder.

Partition ECO stages
--------------------

The ECO stages of both partitions (2 threads each) ran from about 08:17
beside the top's base, and gave the same result as the stages recorded in
``eco_1_1.rst``, which started from the tenth build's databases: the same
report lines but for the base folder's path, the same netlists byte for
byte, and the same violations after each detailed routing pass (bank 226,
224, 216, 8, 0; builder 279, 269, 279, 4, 3, 0).

Partition sign-off
------------------

The run's own sign-off of both partitions, started in the background
while the top's base built, failed: the 1.1 bench files in
``build/eco/src`` did not exist yet, since only the top's synthesis of
1.1 made them, later in the run. Each run passed the 21 checks that need
no bench, ``frozen``, ``equiv`` and ``rtl`` among them, and failed
``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power``
and ``ir``::

   ERROR bench        0 of 1 items passed, 0 s
           error run: the design's bench: there is no file build/eco/src/rtl/pf_top_regs.sv
   SIGNOFF FAIL pf_bank (not signed off): 21 passed; failed: design, bench, coverage, mutants, gatesim, power, ir; not applicable: lock, antenna, rebuilt, levels, faults, record

``make signoff`` now writes the 1.1 sources before anything else (commit
``fc1b30e``). In the same clone, ``make eco-sources`` and then, side by
side from 10:15, the command that ``make signoff`` gives each partition
(``signoff run signoff/LEVEL.toml --out build/eco/signoff/LEVEL -j 2 -D
build=build/eco -D base=build --record``) gave::

   SIGNOFF PASS pf_bank: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pf_builder: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with, at the bank::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 66 s
           note: logic: frozen.except allows 8 changes
   PASS  equiv        6 of 6 items passed, 712 s
   PASS  rtl          6 of 6 items passed, 844 s
   PASS  ir           2 of 2 items passed, 947 s
   PASS  drc          3 of 3 items passed, 1471 s
   PASS  mutants      2 of 2 items passed, 1646 s

Their figures equal those recorded in ``eco_1_1.rst``:

=========================== ====================== ======================
Figure                      ``pf_bank``            ``pf_builder``
=========================== ====================== ======================
cells added, moved, removed 64, 0, 0               48, 0, 0
nets rerouted               210                    307
setup at SS, hold at FF     +22.7 ps, +2.4 ps      +17.0 ps, +5.2 ps
clock skew, latency         51.3 ps, 343.1 ps      56.2 ps, 365.4 ps
power                       25.39 mW               46.61 mW
static IR drop              0.465%                 0.316%
=========================== ====================== ======================

The ``lock`` check compared the locked limits in this clone, which the
first runs could not.

State when this record was written
----------------------------------

The top's 1.1 ECO stage started at 11:03 with 14 threads. It placed the
16 cells of the change and the 10 spare clusters (170 cells) exactly
where the trial had, removed the same 176 fill cells, and began routing
the whole level again (19,175 nets). Its global route took until about
11:30; at 11:36 the detailed route's first pass stood at 80% with 5,600
violations, and the run was then stopped, unfinished, with this record's
commit.

Still to run, in the same clone and folder: the top's ECO stage from its
start, its views and sign-off, the project's scripts on 1.1 and tile
power, ``make handoff``, and the release runs. The run is continued with
the same command, after the clone is brought to a commit whose build
inputs equal ``a5ba68a``'s but for the fix above. ``make signoff`` then
finds the base and the partitions' ECO stages done, and makes the
partitions' sign-off runs again, as it always does. Its exit status
covers only the continued part, and this record will say which stages
that part ran again. On this machine the whole run takes about 6 h 20 min
(the base 4 h 32 min, the top's ECO stage about 1 h, its views, sign-off
and scripts about 45 min).
