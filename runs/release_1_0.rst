Release 1.0 run
===============

Release 1.0 is taken from the seventh build, the ``make signoff`` run
recorded in full in ``seventh_build.rst``. The top's sign-off leaves one
item open, so the release goes on from that build's routed databases and
says so. The sign-off command's release runs (``--release``) were not
made, since they require that nothing be open. The sixth build was the
earlier candidate. Its flat timing failed, and this build replaces it.

Commits and command
-------------------

* Every level: commit ``62646d1``, built from an empty build folder in a
  fresh clone, ``make signoff NUM_CORES=7 TOP_CORES=11
  SIGNOFF_ARGS=--record``, started at 22:26.
* Second try of the top's ECO round on the same routed top: commit
  ``d5a6204``, at 01:51, by the ECO target alone. The round was undone,
  so the routed top is the one built at ``62646d1``.
* Partitions' sign-off run again by hand at ``d5a6204`` (01:51), after a
  second ``make signoff`` that had started them was stopped (see the
  build record). Same verdicts and figures.
* Hand-off: the top's hand-off views written again at ``d5a6204`` with the
  corrected input checks, the top's GDS merged again, ``make handoff``
  (33 files) and ``make handoff-bad`` at 02:37 (the bad case's fix is in
  commit ``9b7c9dd``).

Time each level took
--------------------

============== ============================================ ===============================
Level          Build                                        Sign-off
============== ============================================ ===============================
``pf_bank``    45 min to views                              about 20 min (``-j 2``)
``pf_builder`` 69 min to views                              about 20 min (``-j 2``)
``samfya_pf``  1 h 39 min from synthesis to hand-off views  13 min (``-j 11``)
               (global route 15 min 36 s, detailed route
               36 min 37 s, one ECO round, undone)
============== ============================================ ===============================

The project scripts after the top's sign-off took about 7 minutes.

Verdicts
--------

::

   SIGNOFF PASS pf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pf_builder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL samfya_pf (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Project scripts, last lines
---------------------------

::

   check_targets: 26 checks, 0 failed                       (bank and builder; top 25 checks, 0 failed)
   scan_shift: PASS samfya_pf                               (bank and builder PASS; the bad chains fail as they must)
   flat_timing: PASS func slow: setup 23.0 ps (0 failing), hold 21.5 ps (0 failing), insertion 569.1 ps, skew 95.6 ps, unconstrained 0
   flat_timing: PASS func fast: setup 283.2 ps (0 failing), hold 3.3 ps (0 failing), insertion 369.0 ps, skew 78.7 ps, unconstrained 0
   flat_timing: PASS shift slow: setup 8912.0 ps (0 failing), hold 21.5 ps (0 failing), insertion 569.1 ps, skew 95.6 ps, unconstrained 0
   flat_timing: PASS shift fast: setup 9172.2 ps (0 failing), hold 3.3 ps (0 failing), insertion 369.0 ps, skew 78.7 ps, unconstrained 0
   flat_timing: PASS func typical: setup 210.3 ps (0 failing), hold 12.5 ps (0 failing), insertion 440.5 ps, skew 83.4 ps, unconstrained 0
   flat_timing: PASS shift typical: setup 9099.3 ps (0 failing), hold 12.5 ps (0 failing), insertion 440.5 ps, skew 83.4 ps, unconstrained 0
   tile_power: PASS
   four_state: PASS
   sram_read: PASS pf_bank
   sram_read: PASS pf_builder
   handoff: PASS every view present and written from its level's final database
   handoff_bad: PASS, the good set passes and every bad input fails

``make signoff`` ended with ``Error 1``, from the top's sign-off alone.

What failed or went unchecked
-----------------------------

* The top's sign-off: three slew pins over 320 ps, listed in
  ``signoff/pending``. Two attempts were made in this build. The block is
  not signed off.
* The top's sign-off was not run again after its GDS was merged again for
  the hand-off. The merge reads the same databases.
* ``make handoff-bad`` failed once on this build, before its case of
  another run's parasitics was mended.
* Not run: ``signoff run ... --release`` at any level; the gate-level
  bench beyond sign-off's own; other mutant draws.
* The hand-off manifest names commit ``d5a6204`` (clean). The
  ``--record`` rows of ``signoff.csv`` were written at ``62646d1`` and
  committed afterwards.
