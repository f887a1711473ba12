Release 1.1: make signoff from an empty build folder
=====================================================

Release 1.1 is signed off when one ``make signoff`` from an empty build
folder gives SIGNOFF PASS at every level and the project's scripts pass.
This record is that run. Its build inputs are those of commit
``ed7cbbd``; the commits after it change only documents, run records and
``signoff/pending``, which the run's own clone does not read again.

Command and folder
------------------

A fresh clone of ``ed7cbbd``, with ``build`` a link to an empty cache
folder, and::

   make signoff NUM_CORES=7 TOP_CORES=11 SIGNOFF_ARGS=--record

The thread counts are those of the release 1.0 run and of every stage of
1.1 so far: the partitions' base builds side by side with 7 threads each,
the release 1.0 top with 11, the partitions' ECO stages and sign-off runs
with 2 each (``ECO_CORES``), and the top's 1.1 stage alone with 14
(``ECO_TOP_CORES``). Results repeat exactly only at a fixed thread count.

The run takes longer than a working session on this machine (about
10 h 20 min). It is therefore stopped once, where it can go on unchanged,
and resumed with the same command in the same clone and folder, as the
release 1.0 run was. The top's repair rounds change ``6_final.odb`` in
place, so a stop inside one of them would resume on a database that the
round had already changed. The first part was therefore stopped once the
top's 1.1 ECO stage had written ``eco_release.txt``, which starts from a
copy of the release 1.0 database, or at a fixed hour before that, inside
a stage that starts again from its inputs.

First part
----------

Started at 07:14:59 (UTC) at ``ed7cbbd``.

============================================== ========== ==========================================
Step                                           Done at    Result
============================================== ========== ==========================================
1.1 sources, the 1.1 bank's synthesis          07:15      reference netlist for equivalence
partitions' base, views (7 threads each)       08:45      bank 08:17, builder 08:45
partitions' ECO stages and views (2 threads)   10:07      bank 09:39, builder 10:07
partitions' sign-off (2 threads, ``--record``) 10:33      SIGNOFF PASS ``pf_bank`` and ``pf_builder``
release 1.0 top and its ECO round (11 threads) 11:35      ``eco: detailed routing left 0 violations``
``make base-check``                            11:35      all three netlists ``OK``
============================================== ========== ==========================================

The base took 4 h 20 min. Every file that the base and the partitions'
stages wrote and that the later steps read was compared with the stages
given one by one (``runs/release_1_1.rst``), which ran in another folder:

* The netlists and DEF of every level of the base, the partitions' views
  of the base and of 1.1, and the partitions' 1.1 netlists and DEF have
  the same MD5 sums there and here. The flow scripts' logs print a hash
  of each database; 45 steps gave the same hash and five not (the
  builder's global and detailed route, fill and final database, and the
  top's global route). Their logs differ only in run times, and the
  builder's routed DEF and its views are the same, so the databases
  differ only in what the DEF and the views do not hold. The guides and
  instances of the builder's global route, dumped from both databases,
  are the same, and so is the top's final DEF of release 1.0. The
  parasitics files differ only in the date of their header.
* The partitions' ECO stages wrote the same ``eco_release.txt`` but for
  the folder in its first line: 68 cells and 53 nets routed again in the
  bank, 51 cells and 9 nets in the builder, 0 violations in each.
* The release 1.0 top's ECO round printed the same lines (setup 35.2 ps
  and hold 15.4 ps before it, 19 drivers upsized, 0 violations after
  the whole-level route).

Sign-off of the partitions in this run (``build/eco/signoff_LEVEL.log``)::

   SIGNOFF PASS pf_bank: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pf_builder: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +17.1 ps and hold +3.3 ps at the bank and +17.0 ps and
+5.2 ps at the builder, the figures of the stages given one by one.
``make signoff`` runs these two again when it is resumed.

The top's 1.1 ECO stage started at 11:35 with 14 threads, after the 1.1
top's synthesis (its netlist is that of the stages given one by one but
for the folder named in its source attributes). The stage's incremental
global route runs on one thread (the router's process stood at about
105% of a core), and in the stages given one by one the stage took about
68 minutes from its start to its detailed route, by its files' times, and
51 minutes in the detailed route, so the stage could
not end before the session had to stop. The run was therefore stopped at
12:07:44, in that global route, with ``kill -TERM`` on its process group.
Its log ends::

   make[2]: *** [flow/eco.mk:87: .../build/eco/samfya_pf/reports/eco_release.txt] Terminated
   make: *** [Makefile:150: signoff] Terminated

At the stop, ``build/eco/samfya_pf`` held only the stage's copies of its
inputs; the stage removes its results, logs, reports and objects and
copies its inputs again when it starts. The first part ran 4 h 53 min.

Second part
-----------

Not run yet. It is the same command in the same clone
(``/var/cache/samfya-r13/main``, at ``ed7cbbd``, ``build`` linked to
``/var/cache/samfya-r13/build``). Make finds the base, the partitions'
stages and views and the 1.1 top's synthesis done, and starts with the
top's 1.1 ECO stage (about 2 h), then its two repair rounds (about 2 h)
and two flat rounds (about 1 h 45 min), the top's views, sign-off of
every level and the project's scripts (about 1 h). That is longer than a
session, so the run will be stopped once more, where a stage boundary
allows it: the repair rounds and the flat rounds change the top's
``6_final.odb`` in place, so a stop is made only once a round's report
(``eco_repair.txt``, ``eco_flat_1.txt``) is written and before the next
round starts.
