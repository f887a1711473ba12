Release 1.1 run
===============

Release 1.1 was built in one clone and one build folder, which started
empty, with the steps of ``make signoff`` in their order. The release 1.0
base and the partitions' ECO stages ran first, with the same make targets
and thread counts that ``make signoff`` uses, while the bank's change was
still being finished. ``make signoff NUM_CORES=7 TOP_CORES=11
SIGNOFF_ARGS=--record`` at commit ``e5bab44`` then found those stages done
and ran the rest. An earlier release run, at commit ``a5ba68a``, was
stopped in the top's ECO stage, and its build folder did not survive.

Commits and commands
--------------------

============================ =========== ======================================================================
Step                         Commit      Command
============================ =========== ======================================================================
release 1.0 base             ``414d1e8`` ``make eco-sources``, ``make -j 2 bank-views builder-views NUM_CORES=7``,
                                         ``make -f flow/top.mk top-eco NUM_CORES=11``, ``make base-check``
builder ECO stage and views  ``fadacfc`` ``make -j 2 eco-partition-views NUM_CORES=2``
bank ECO stage and views     ``e5bab44`` ``make eco-bank NUM_CORES=4``, then the bank's views with 2 threads
everything after             ``e5bab44`` ``make signoff NUM_CORES=7 TOP_CORES=11 SIGNOFF_ARGS=--record``
============================ =========== ======================================================================

No file that a base stage reads changed between ``414d1e8`` and
``e5bab44``, and the builder's ECO stage reads none of the files changed
after ``fadacfc``. The clone was brought to each later commit with ``git
pull`` while these stages ran. Sign-off runs of both partitions, started
by hand at 19:21 on the second version of the bank's change, were stopped
unfinished; they are not part of the results below. The bank's stage ran with 4 threads, where ``make
signoff`` gives the partitions' stages 2, to save half an hour after the
second version of the change had missed timing (below). Its route may
therefore differ from one made with 2 threads.

Release 1.0 base
----------------

The partitions built side by side from 16:19 to 17:57 (7 threads each), and
the top from 17:57 to 20:59 (11 threads): clock tree by 18:05, global
route to 18:48, detailed route to 19:47, then the first ECO round, which
routed the whole level again (19:52 to 20:34), and a second that found
nothing to repair::

   eco: 19 cells new, resized or moved, 80 nets routed again
   eco: wires of all 19113 routed nets destroyed, the level is routed again from its guides
   eco: detailed routing left 0 violations
   eco: no violation (setup 37.7 ps, hold 16.1 ps), routed database kept

``make base-check`` then found the three netlists equal to the tenth
build's::

   pf_bank/results/6_final.v: OK
   pf_builder/results/6_final.v: OK
   samfya_pf/results/6_final.v: OK

The base is therefore release 1.0, built in 4 h 40 min on this machine.
The scan shift simulation, which now takes only final databases, flushed
the bank's 4 chains (729 to 730 flops) and the builder's 5 (789 to 790) on
them, and the top's run on all three levels' final databases flushed its
24 chains, chain 0 with 974 flops::

   scan_shift: samfya_pf from .../samfya_pf/results/6_final.odb of 2026-12-26 20:54:44
   scan_trace: 18541 scan flops on 24 chains, 18541 flops in the netlist, 0 spare flip-flops left out
   scan_shift: PASS 24 chains flushed

The partitions' ECO stages
--------------------------

The builder's stage (17:57 to 19:15, 2 threads) gave the lines recorded in
``eco_1_1.rst``: 3 spare clusters of 51 cells, 60 fill cells removed, 9
nets routed again, and 279, 269, 279, 4, 3 and 0 violations after its
detailed route passes.

The bank's stage ran three times, once for each version of the change:

=========== ============================================ ===== ================= =======================================================
Commit      Change                                       Cells Nets routed again Sign-off
=========== ============================================ ===== ================= =======================================================
``274f0d2`` flag set from the places' pending compare    6     25                setup -24.4 ps at SS into the update slots' clock gates
``6253ff3`` flag set from the write's own place          15    51                setup -27.0 ps at SS into the tag array's enable
``e5bab44`` the flag joins the write turn at the enables 16    53                passes
=========== ============================================ ===== ================= =======================================================

``eco_1_1.rst``, section The bank's tag update change, gives the paths.
The third version placed the 16 cells and the 4 spare clusters (68 cells),
removed 130 fill cells, and routed 53 nets with 683, 259, 244, 8 and 0
violations after each pass (20:28 to 21:00, 4 threads).

Sign-off
--------

The partitions' sign-off runs, which ``make signoff`` starts in the
background (2 threads each, 21:08 to 21:36), gave::

   SIGNOFF PASS pf_bank: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pf_builder: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with ``lock``, ``frozen``, ``equiv`` (the bank against the 1.1 bank
synthesized alone, the builder against release 1.0's netlist) and ``rtl``
among the passed checks, and the bank's bench, coverage and mutants on
the 1.1 RTL with its own bench's ``test=update_writes``.

=========================== ================= ================= ================= =================
Figure                      bank 1.0          bank 1.1          builder 1.0       builder 1.1
=========================== ================= ================= ================= =================
cells added, moved, removed                   80, 0, 0                            48, 0, 0
nets rerouted                                 287                                 307
setup, SS                   +23.0 ps          +17.1 ps          +18.8 ps          +17.0 ps
hold, FF                    +2.5 ps           +3.3 ps           +5.2 ps           +5.2 ps
clock skew                  52.1 ps           51.3 ps           56.1 ps           56.2 ps
clock latency               343.1 ps          343.5 ps          365.5 ps          365.4 ps
power                       25.39 mW          25.40 mW          46.61 mW          46.61 mW
static IR drop              0.465%            0.466%            0.316%            0.316%
cell area                   2,645.8 um2       2,656.4 um2       3,404.3 um2       3,410.4 um2
=========================== ================= ================= ================= =================

The 1.0 figures are those of the tenth build's sign-off runs. The bank's
80 added cells are the 16 of the change and 64 of the spares (sign-off
counts one cell a cluster fewer than the stage placed, as in
``eco_1_1.rst``). The bank's setup slack fell by 5.9 ps. Its worst path is now the
one from ``u_update.head_pointer`` through the generation compare to the
tag array's enable (``u_tag.u_macro/ce_in``), all of whose cells are
release 1.0's; the generation mismatch net now also drives the new gate
toward the stale pulse. That path's slack in release 1.0 was not read, so
how much of the 5.9 ps the new load took is not known.

The top's ECO stage (14 threads) started at 21:36, after the partitions'
sign-off runs, and placed the 16 cells of the top's change. It was still
running when this record was written, and the run was stopped there: the
top's routed 1.1 database, its views and sign-off, and every step after
them are open.

Not run, and open items
-----------------------

* The top's 1.1 ECO stage, views and sign-off, the project's scripts on
  1.1 (check-final, scan shift, flat timing, four-state, SRAM read, spare
  reach, tile power and their bad cases), ``make handoff`` and ``make
  handoff-bad`` did not run to an end in this run, so release 1.1 is not
  signed off. On this machine the top's stage and the steps after it take
  about 2 h.
* ``runs/signoff.csv`` holds the figures that the partitions' 1.1
  sign-off runs recorded, and still release 1.0's for the top.
* The bank's hand-off abstract with every obstruction was written only on
  copies of release 1.0's databases, not from the 1.1 bank.
* The bank's ECO stage ran with 4 threads, not the 2 that ``make
  signoff`` gives it.
* The scan shift check judges a final database's age by its file date
  only, and at the top it does not check that the partitions' final
  databases are those that the top's views were written from.
* The hand-off's check of obstruction layers has not run on the top's
  own abstract, since no 1.1 top database was finished.
* The interface's column of the cycle in which each counter counts, and
  the read and CTRL.CLEAR boundaries that rest on it, were checked with
  short simulations of the 1.1 RTL outside the repository; no project test
  checks them.
* The bank's own bench takes each counter pulse one cycle after its cause
  (the bank's outputs are registers); a change of that delay would fail
  the test without a fault in the rule.
