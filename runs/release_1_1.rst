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

The top's base started at 08:17 with 11 threads: clock tree by 08:23,
global route to 09:10, detailed route from 09:20. ``make base-check``,
which checks all three levels, runs when the top's base is done.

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

At 10:51 the top's base was in its first ECO round (started 10:13), after
its detailed route. Still to run in the same clone and folder: the rest
of the top's base and ``make base-check``, the top's ECO stage, its views
and sign-off, the project's scripts on 1.1, ``make handoff``, and the
release runs. The run is continued with the same command in the same
clone and folder, after the clone is brought to a commit whose build
inputs equal ``a5ba68a``'s but for the fix above; the record will say
which stages that part ran again.
