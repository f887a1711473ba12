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
