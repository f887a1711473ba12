Release 1.0 run
===============

Release 1.0 is taken from the tenth build, the ``make signoff`` run from
an empty build folder recorded in full in ``tenth_build.rst``, which gave
SIGNOFF PASS at every level, and from the sign-off command's release runs
(``--release``) on that build's databases, which gave SIGNOFF PASS at every
level. The eighth build was the earlier release candidate; its release runs
are kept below. The ninth build's ``make signoff`` passed at every level,
but its folder was lost before its release runs had ended
(``ninth_build.rst``). All three builds have the same figures.

Commits and commands
--------------------

* Every level: commit ``b346213``, built from an empty build folder in a
  fresh clone, ``make signoff NUM_CORES=7 TOP_CORES=11
  SIGNOFF_ARGS=--record``, from 12:02 to 17:20 and, after it was stopped
  in the top's first ECO round, with the same command in the same clone
  and folder from 17:32 to 19:20, exit status 0. What the second part ran
  again is in ``tenth_build.rst`` ("How the run was resumed").
  ``signoff/pending`` is empty at this commit, and the ``--record`` run left
  ``runs/signoff.csv`` unchanged.
* In the same clone, after the run: ``make handoff`` (33 files), ``make
  handoff-bad``, ``make -f flow/top.mk flat-timing-typical``,
  ``top-routed-picture`` and ``top-view-latency``.
* Release runs, in a second clone of ``713a90d`` whose ``build`` is the
  tenth build's folder: ``signoff run signoff/NAME.toml --release`` for
  each level, each with its own ``--out`` (``-j 2`` for each partition,
  side by side, ``-j 8`` for the top). Commit ``713a90d`` differs from
  ``b346213`` in the bank's own testbench and its configuration entry, the
  landing script, records and documents; no build stage reads them, and a
  release run does not count an extra bench.

Time each level took
--------------------

============== ============================================ ===============================
Level          Build                                        Sign-off
============== ============================================ ===============================
``pf_bank``    1 h 13 min to views                          32 min in the first part and
                                                            37 min in the second
                                                            (``-j 2``), 25 min release
                                                            (``-j 2``)
``pf_builder`` 1 h 50 min to views                          as the bank's, 25 min release
                                                            (``-j 2``)
``samfya_pf``  2 h 9 min from synthesis to detailed route   20 min in the build (``-j 11``),
               (global route 58 min, detailed route 63      27 min release (``-j 8``)
               min); a first ECO round lost when the run
               was stopped (1 h 19 min); after the
               restart, ECO rounds 1 h 14 min with the
               whole-level route, hand-off views 4 min
============== ============================================ ===============================

The project scripts after the top's sign-off took 10 minutes. This
machine took one and a half to two times as long as the eighth and ninth
builds' for the same steps.

Verdicts
--------

In the ``make signoff`` run (second part; the partitions' runs in the first
part gave the same)::

   SIGNOFF PASS pf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pf_builder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS samfya_pf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

In the release runs::

   SIGNOFF PASS pf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pf_builder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS samfya_pf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs also judge the record (``runs/signoff.csv``, 17 items at
each partition and at the top), which the ``--record`` run leaves out. The
top's release run, excerpt::

   PASS  ir           2 of 2 items passed, 520 s
   PASS  lvs          7 of 7 items passed, 559 s
   PASS  mutants      2 of 2 items passed, 920 s
   PASS  drc          3 of 3 items passed, 1629 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS samfya_pf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Project scripts, last lines
---------------------------

::

   check_targets: 26 checks, 0 failed                       (bank and builder; top 25 checks, 0 failed)
   scan_shift: PASS samfya_pf in 186 s                      (bank and builder PASS; the bad chains fail as they must)
   flat_timing: PASS func slow: setup 23.0 ps (0 failing), hold 21.5 ps (0 failing), insertion 569.6 ps, skew 97.2 ps, unconstrained 0
   flat_timing: PASS func fast: setup 282.7 ps (0 failing), hold 3.3 ps (0 failing), insertion 369.6 ps, skew 79.8 ps, unconstrained 0
   flat_timing: PASS shift slow: setup 8912.0 ps (0 failing), hold 21.5 ps (0 failing), insertion 569.6 ps, skew 97.2 ps, unconstrained 0
   flat_timing: PASS shift fast: setup 9171.7 ps (0 failing), hold 3.3 ps (0 failing), insertion 369.6 ps, skew 79.8 ps, unconstrained 0
   flat_timing: PASS func typical: setup 209.2 ps (0 failing), hold 12.5 ps (0 failing), insertion 441.1 ps, skew 84.7 ps, unconstrained 0
   flat_timing: PASS shift typical: setup 9098.2 ps (0 failing), hold 12.5 ps (0 failing), insertion 441.1 ps, skew 84.7 ps, unconstrained 0
   tile_power: PASS
   tile_power_bad: PASS, every bad input fails
   four_state: PASS
   sram_read: PASS pf_bank
   sram_read: PASS pf_builder
   handoff: PASS every view present and written from its level's final database
   handoff_bad: PASS, the good set passes and every bad input fails

What failed or went unchecked
-----------------------------

* The ``make signoff`` run was stopped once and resumed; it is not one
  uninterrupted run. No committed file changed between its parts, and the
  recorded sign-off figures and the flat timing summaries equal the ninth
  build's. The ninth build's netlists were not kept, so their MD5 could
  not be compared.
* The release runs were made at ``713a90d`` on databases built at
  ``b346213``.
* The top's survivor 102 (the context array written with an empty mask)
  is caught by no test (``bench_and_mutants.rst``). It is within the
  locked mutant shares, so sign-off passes with it.
* Not run: the gate-level bench beyond sign-off's own; other mutant
  draws; other DRC windows than the deck's own draw.

Earlier release runs, eighth build
----------------------------------

The eighth build (``eighth_build.rst``) was the earlier release candidate.
Its release runs passed at every level; they are kept here as they were
recorded.

Commits and commands, eighth build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every level: commit ``d9c7afc``, built from an empty build folder in a
  fresh clone, ``make signoff NUM_CORES=7 TOP_CORES=11
  SIGNOFF_ARGS=--record``, from 03:44 to 07:31.
* ``signoff/pending`` emptied in commit ``72e5a67`` and the ``--record``
  rows of ``signoff.csv`` committed in ``b57fb0e``. Between ``d9c7afc`` and
  ``b57fb0e`` the flow changed in comments and in two report targets
  (``top-view-latency``, ``top-routed-picture``) only.
* Release runs, in a fresh clone of ``b57fb0e`` whose ``build`` is the
  eighth build's folder: ``signoff run signoff/NAME.toml --release`` for
  each level, side by side (``-j 8`` for the top, ``-j 2`` for each
  partition).
* In the same clone: ``make -f flow/top.mk flat-timing-typical``, ``make
  handoff`` (33 files), ``make handoff-bad``, ``make -f flow/top.mk
  top-view-latency`` and ``top-routed-picture``.
* In the same clone, after the release runs: the top's sign-off again into
  its usual folder (``signoff run signoff/samfya_pf.toml --out
  build/signoff/samfya_pf -j 11 --record``), so that the hand-off manifest
  names the verdict of the pending list as committed, then ``make handoff``
  once more. That sign-off gave ``SIGNOFF PASS samfya_pf: 29 passed`` (the
  record check not applicable, as with every ``--record`` run), left
  ``runs/signoff.csv`` unchanged, and the manifest (33 files, commit
  ``b57fb0e``, clean) now gives SIGNOFF PASS on the final database of every
  level.

Time each level took, eighth build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ============================================ ===============================
Level          Build                                        Sign-off
============== ============================================ ===============================
``pf_bank``    52 min to views                              20 min in the build (``-j 2``),
                                                            16 min release (``-j 2``)
``pf_builder`` 1 h 17 min to views                          18 min in the build (``-j 2``),
                                                            15 min release (``-j 2``)
``samfya_pf``  2 h 7 min from synthesis to hand-off views   15 min in the build (``-j 11``),
               (global route 36 min, detailed route 35 min, 17 min release (``-j 8``)
               ECO round 46 min with its whole-level route)
============== ============================================ ===============================

The project scripts after the top's sign-off took 7 minutes.

Verdicts, eighth build
~~~~~~~~~~~~~~~~~~~~~~

In the ``make signoff`` run::

   SIGNOFF PASS pf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pf_builder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL samfya_pf (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top's one failed item was the stale pending row
(``nothing fails under the pending row samfya_pf:electrical: remove the
row``); its 14 electrical items otherwise passed. In the release runs::

   SIGNOFF PASS pf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pf_builder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS samfya_pf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs also judge the record (``runs/signoff.csv``), which the
``--record`` run leaves out.

Project scripts, last lines, eighth build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   check_targets: 26 checks, 0 failed                       (bank and builder; top 25 checks, 0 failed)
   scan_shift: PASS samfya_pf in 137 s                      (bank and builder PASS; the bad chains fail as they must)
   flat_timing: PASS func slow: setup 23.0 ps (0 failing), hold 21.5 ps (0 failing), insertion 569.6 ps, skew 97.2 ps, unconstrained 0
   flat_timing: PASS func fast: setup 282.7 ps (0 failing), hold 3.3 ps (0 failing), insertion 369.6 ps, skew 79.8 ps, unconstrained 0
   flat_timing: PASS shift slow: setup 8912.0 ps (0 failing), hold 21.5 ps (0 failing), insertion 569.6 ps, skew 97.2 ps, unconstrained 0
   flat_timing: PASS shift fast: setup 9171.7 ps (0 failing), hold 3.3 ps (0 failing), insertion 369.6 ps, skew 79.8 ps, unconstrained 0
   flat_timing: PASS func typical: setup 209.2 ps (0 failing), hold 12.5 ps (0 failing), insertion 441.1 ps, skew 84.7 ps, unconstrained 0
   flat_timing: PASS shift typical: setup 9098.2 ps (0 failing), hold 12.5 ps (0 failing), insertion 441.1 ps, skew 84.7 ps, unconstrained 0
   tile_power: PASS
   tile_power_bad: PASS, every bad input fails
   four_state: PASS
   sram_read: PASS pf_bank
   sram_read: PASS pf_builder
   handoff: PASS every view present and written from its level's final database
   handoff_bad: PASS, the good set passes and every bad input fails

``make signoff`` ended with ``Error 1``, from the top's sign-off alone.

What failed or went unchecked, eighth build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The ``make signoff`` run printed SIGNOFF FAIL for the top on the stale
  pending row, so that run alone does not give SIGNOFF PASS at every
  level. A ``make signoff`` from an empty folder at a commit with an empty
  pending list was not run.
* The release runs were made at ``b57fb0e`` on databases built at
  ``d9c7afc``.
* Not run: the gate-level bench beyond sign-off's own; other mutant
  draws; other DRC windows than the deck's own draw.

Partitions at commit 72a572c, tenth build
-----------------------------------------

The ninth build (``ninth_build.rst``, commit ``e2ec423``) gave SIGNOFF
PASS at every level in its ``make signoff`` run, with the pending list
empty, but its release runs were cut short when its build folder was lost
with its machine. The tenth build (``tenth_build.rst``) started again from
an empty folder at ``b346213``. Its partitions reproduced every figure, and
their release runs at ``72a572c`` on its databases passed::

   SIGNOFF PASS pf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pf_builder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

These ran on the GDS of the tenth build's first part, before the second
part merged the partitions' GDS again; the release runs above replace
them.

