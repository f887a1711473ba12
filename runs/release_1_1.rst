Release 1.1 run
===============

Release 1.1 was built in one clone and one build folder, which started
empty, with the steps of ``make signoff`` in their order. The release 1.0
base and the partitions' ECO stages ran first, with the same make targets
and thread counts that ``make signoff`` uses, while the bank's change was
still being finished. ``make signoff NUM_CORES=7 TOP_CORES=11
SIGNOFF_ARGS=--record`` at commit ``e5bab44`` then found those stages done
and ran the rest, until the run was stopped in the top's ECO stage. The
run went on in the same clone and folder at commit ``7566b85`` and later,
with the commands of ``make signoff``'s recipe given one by one (below),
so that the partitions' sign-off and release runs could go side by side
with the top's stage. Two last repair rounds of the top, judged on flat
hold and on the clock slew, were added to the top's stage at ``25ea0c0``
and ``6f8989a`` and ran in the same folder; the rest of ``make
signoff``'s recipe then ran once more on their database, and gave SIGNOFF
PASS at the top. An earlier release run, at commit ``a5ba68a``, was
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
partitions' sign-off         ``e5bab44`` ``make signoff NUM_CORES=7 TOP_CORES=11 SIGNOFF_ARGS=--record``, stopped
                                         in the top's ECO stage
partitions' release runs     ``7566b85`` ``signoff run signoff/LEVEL.toml --release -j 2 -D build=build/eco
                                         -D base=build``, each with its own ``--out``
top ECO stage                ``7566b85`` ``make eco-top-synth eco-top eco-top-handoff NUM_CORES=14``
partitions' sign-off again   ``7566b85`` ``make signoff``'s sign-off command for each partition (``-j 2``,
                                         ``--record``)
top final report and GDS     ``7762f6f`` the rest of the stage's recipe: ``do-6_report do-gds`` of the flow
                                         scripts, then its ``eco_release.txt``
top timing repair rounds     ``1e4507a`` ``make eco-top-synth eco-top eco-top-handoff NUM_CORES=14``
the rest of ``make signoff`` ``1e4507a`` its recipe's commands from ``make base-check`` on, in its order
top flat round 1             ``25ea0c0`` ``make eco-top NUM_CORES=14``
top flat round 2             ``6f8989a`` ``make eco-top NUM_CORES=14``
the rest of ``make signoff`` ``6f8989a`` its recipe's commands from the top's sign-off (``--record``) on,
                                         with ``make -f flow/top.mk flat-timing-typical``, then
                                         ``make eco-top-handoff NUM_CORES=8``, ``make handoff``,
                                         ``make handoff-bad``
top release run              ``5154c7f`` ``signoff run signoff/samfya_pf.toml --release -j 6
                                         -D build=build/eco -D base=build`` with its own ``--out``
============================ =========== ======================================================================

No file that a base stage reads changed between ``414d1e8`` and
``e5bab44``, and the builder's ECO stage reads none of the files changed
after ``fadacfc``. The clone was brought to each later commit with ``git
pull`` while these stages ran. Sign-off runs of both partitions, started
by hand at 19:21 on the second version of the bank's change, were stopped
unfinished; they are not part of the results below. The bank's stage ran
with 4 threads, where ``make signoff`` gives the partitions' stages 2, to
save half an hour after the second version of the change had missed
timing (below). The same stage was then run with 2 threads at ``e5bab44``
in a second clone, on a copy of this folder's release 1.0 bank (``make
eco-bank NUM_CORES=2``, 22:29 to 23:26): its ``6_final.v``,
``6_final.def`` and ``6_final.odb`` have the MD5 sums of this run's, and
its GDS, whose bytes differ, has the same layout by KLayout's
``LayoutDiff``.

Commits ``7566b85`` and later change no input of the base or of the
partitions' stages. The top's stage reads ``flow/samfya_pf/clock_balance.tcl``
(changed at ``7762f6f``) only in its final report, and the repair rounds
(``flow/eco.mk``, ``flow/lib/eco.tcl``) are new at ``7762f6f`` and
``1e4507a``. The flat rounds (``25ea0c0``, ``6f8989a``) changed
``flow/lib/eco.tcl`` and ``flow/lib/hold_buffers.tcl`` after the first
two repair rounds had run, and the first two rounds were not run again
with them. Read from the code, they would take the same steps: the new
code acts only where its variables are set, and only the flat rounds set
them. The flat round 1 was made with the
rule of ``25ea0c0`` (one round at 4 ps, report ``eco_flat.txt``); at
``6f8989a`` the rule makes one round for each of 4 and 8 ps, and its first
round's report, flat lists and log copies were renamed in the build
folder to the names that rule gives (``eco_flat_1.txt``,
``flat_before_1``, ``before_flat_1``), so that ``make eco-top`` ran only
the second. Commit ``b7a122b`` changed the hand-off collection
(``scripts/handoff.py``), which had failed on the 1.1 partitions
(below).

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
sign-off runs, and was stopped with the run. At ``7566b85`` it ran again
from 22:00, beside the partitions' release runs and, from 23:04, their
sign-off runs once more.

The partitions' runs at ``7566b85``
-----------------------------------

The partitions' sign-off runs, with ``make signoff``'s command (23:04 to
23:32), gave SIGNOFF PASS at both, 29 checks each, and ``--record`` left
``runs/signoff.csv`` unchanged. Their release runs (22:01 to 22:29, ``-j
2`` each, side by side) gave::

   SIGNOFF PASS pf_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pf_builder: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the record check passed (17 of 17 items at each) and the same
figures as above.

The top's ECO stage
-------------------

The stage placed the 16 cells of the top's change and 10 spare clusters
(170 cells), took 176 fill cells out from under them and 72,200 for
routing, and destroyed the wires of all 19,175 routed nets. Its global
routes took from 22:05 to about 23:20, and its detailed route 51 minutes
(14 threads), with 6,784, 1,366, 1,011, 63, 8, 8 and 0 violations after
its passes::

   eco_release: wires of all 19175 routed nets destroyed, the level is routed again
   eco_release: detailed routing left 0 violations
   eco_release: routed database written

The flow scripts' final report then stopped::

   6_final: setup at slow, WNS -43.7 ps, TNS -747.2 ps
   6_final: hold at fast, WNS -10.8 ps, TNS -82.0 ps
   Error: final_report.tcl, 67 clock balance: no propagated clock at spare_00_dff_1/CLK in scene slow

The top's clock balance report took the spare flip-flops, whose clock pins
a TIELO holds, for registers. It now leaves them out, as flat timing does,
and prints how many (20 at the top), and the rest of the stage's recipe
(final report, GDS and ``eco_release.txt``) ran at ``7762f6f``.

Sign-off's ``slack`` check alone on this database (``--only slack``, 46 s)
gave the same misses as the final report: setup -43.7 ps at SS on one
endpoint in the ``func`` mode, ``u_request_hub.bank_lkp_valid[1]`` to
``u_bank1/lkp_valid``, and hold -10.8 ps at FF on 17 endpoints in both
modes, the worst from ``u_request_hub.bank_upd_valid[0]`` to a scan input
of the response station. The setup path's flip-flop drives 24.7 fF from
its QN at a slew of 327.2 ps (165.0 ps of delay), and its inverter adds
109.9 ps behind that slew. The other setup misses in the flow's report
(38.6 ps and less, into scan enables of the response station and a clock
gate's test enable) are in no sign-off mode, since both modes hold
``scan_en`` by case analysis. The bank's view is not the cause: the setup
of ``lkp_valid`` at SS is 499.7 ps in the 1.1 view and 500.0 ps in
release 1.0's. The new route is: the release 1.0 top's own rounds had
routed the whole level again too, and had needed a repair round after
it. The final report also counted 123 slew violations.

The stage therefore gets timing repair rounds (``flow/eco.mk``, rule of
``eco_repair.txt``): the release 1.0 top's round machinery with
``flow/lib/eco.tcl`` under ``ECO_KEEP_PLACED = 1``, which sizes and moves
no cell, since sign-off's ``frozen`` check keeps release 1.0's placement,
and adds only hold buffers and buffers on the nets over the slew target
(300 ps), with every cell that was there locked while the new ones are
legalized. Its first round found::

   eco: repairing setup -43.7 ps, hold -10.8 ps, 123 slew and 0 capacitance violations
   eco: 51 hold buffers inserted on the extracted wires
   eco: 68 nets still over the slew limit, 134 buffers inserted
   eco: 184 cells new, resized or moved, 295 nets routed again

Routed first with every other wire kept (``7762f6f``, 00:23), the round
stopped in the router's third pass on DRT-1231 at
``u_request_hub.g_pair[0].lkp_tag_q[15]$_DFF_P_/SI``; ``eco.tcl`` then
routed the 1014 nets around that cell again, and the router went from
4,750 violations to 556 in four passes and stayed at 501, 501 and 500 in
the next three. The round was stopped at 01:27. The rounds now route
every net again from the guides that the database keeps, with new guides
only for the changed nets (``ECO_TOP_ROUTE_ALL = 1``, ``1e4507a``), and
the same round started again at 01:28.

That round routed in 10 passes with 6,692, 1,404, 1,171, 70, 28, 18, 15,
12, 12 and 0 violations (01:33 to 02:31), and the next round's judge
kept it::

   eco: judged only, setup 20.0 ps, hold -0.9 ps, 0 slew and 0 capacitance violations
   eco_judge: round kept, setup -43.7 to 20.0 ps, hold -10.8 to -0.9 ps, slew violations 123 to 0

Sign-off's ``slack`` check on that database (``--only slack``) agreed:
setup +20.0 ps at SS, and hold -0.9 ps at FF in both modes on one
endpoint, ``u_request_hub.bank_lkp_valid[1]`` to the scan input of
``u_response_hub.g_pair[0].station_q[275]``. That flip-flop's QN is the
net that missed setup before the round, and the round's buffer took its
long wire off the flip-flop, so its scan link to the station got faster.
The round puts its hold buffers in before its slew buffers, and judged
that endpoint before the slew buffer was there. A sign-off run of the
same database with ``--only`` ``frozen``, ``placement``, ``grid``,
``structure``, ``routing``, ``electrical``, ``ir``, ``clocks``, ``macros``
and ``lock`` (``-j 2``, 02:38 to 02:51) passed 9 of them and failed
``clocks``::

   PASS  frozen       4 of 4 items passed, 50 s
   PASS  electrical   13 of 13 items passed, 461 s
   FAIL  clocks       8 of 10 items passed, 593 s
           fail slew/func/TT: 61.098 ps (at most 60), u_regs.stage_word[5]$_DFF_P_/CLK; 7 of 2925 pins over
   PASS  routing      6 of 6 items passed, 629 s
   PASS  ir           2 of 2 items passed, 774 s

The clock slew at TT is over its limit at 7 clock pins of the register
rows. No repair round changes a clock net, so the slew comes from the new
route of the clock wires: the stage destroys every routed net's wires,
the clock nets' too, and the released clock wires of release 1.0 passed
this check.

The second round (02:38) found 2 hold endpoints under 5 ps and 3 nets over
the slew target, added 8 cells, and routed the level again from its
guides. It routed in 7 passes with 6,822, 1,342, 1,094, 40, 6, 6 and 0
violations (to 03:11), and the third round's judge found nothing left::

   eco: no violation (setup 23.5 ps, hold 1.7 ps), routed database kept
   eco_judge: round kept, setup 20.0 to 23.5 ps, hold -0.9 to 1.7 ps, slew violations 0 to 0

Sign-off's ``slack`` and ``clocks`` checks on that database (``--only``,
``-j 4``)::

   PASS  slack        30 of 30 items passed, 75 s
   FAIL  clocks       8 of 10 items passed, 122 s
           fail slew/func/TT: 60.742 ps (at most 60), u_regs.stage_word[5]$_DFF_P_/CLK; 5 of 2925 pins over
   figures: period_ns=1.111 setup_slack_ns=0.023519 hold_slack_ns=0.001737

So the 1.1 top meets setup (+23.5 ps) and hold (+1.7 ps) at every corner
and mode as sign-off times it, with the partitions' views, and still
misses the clock slew at TT by 0.7 ps at 5 pins.

The rest of ``make signoff``'s recipe then ran from 03:16 (``make
base-check``, the partitions' verdicts, the top's sign-off with ``-j 11``
beside the project's scripts) and had not ended when the run was stopped.
What had ended by 03:35:

* The top's sign-off: ``lock``, ``placement``, ``size``, ``structure``,
  ``electrical``, ``parasitics``, ``slack``, ``grid``, ``crossings``,
  ``corners``, ``equiv``, ``design``, ``frozen``, ``exceptions``,
  ``constrained``, ``sdc``, ``coverage``, ``bench``, ``macros``,
  ``power``, ``gatesim``, ``rtl``, ``routing``, ``ir``, ``mutants`` and
  ``lvs`` passed, and ``clocks`` failed as above; by 03:44 ``drc``,
  ``levels`` and ``goals`` had passed too::

     SIGNOFF FAIL samfya_pf (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, faults, record

  (power 154.43 mW, cell area 2,636.3 um2, setup +23.5 ps, hold +1.7 ps).
* ``make check-final``: every check passed at the partitions, and the
  top's was running on.
* ``make scan-shift``: PASS, 4, 5 and 24 chains flushed; ``make
  scan-shift-bad``: every bad case failed as it must.
* ``make flat-timing``: PASS in ``func`` at SS (setup +22.6 ps, hold
  +1.6 ps, skew 98.8 ps, insertion 575.7 ps) and in ``shift`` at SS, and
  FAIL in ``func`` at FF: hold -6.5 ps at 56 endpoints, the worst from
  ``u_builder/u_filter.upd_tag[9]`` to
  ``u_request_hub.g_pair[1].upd_tag_q[9]``. Timed flat, that crossing
  from the builder has 8.2 ps less hold slack than sign-off reads with the
  builder's view, more than the rounds' hold margin of 5 ps. In ``shift``
  at FF it fails the same way (hold -6.5 ps, 56 endpoints).
* ``make four-state``: PASS, 3,020 checks, none unknown.
* ``make sram-read``: PASS at both partitions (the bank's worst 261.0 and
  516.1 ps after the read, against 650 ps).
* ``make spare-reach`` and ``make spare-reach-bad``: PASS.

The top's flat rounds
---------------------

Two faults were left after the second repair round, and each has a cause
that the rounds could not see:

* Flat timing at FF read the crossings from the partitions 8.2 ps worse
  than the partition views did, and the rounds judged hold with the views
  and a margin of 5 ps. Both misses at FF lay on such crossings: from the
  builder to the request hub (worst ``u_builder/u_filter.upd_tag[9]`` to
  ``u_request_hub.g_pair[1].upd_tag_q[9]``, -6.5 ps) and from the banks
  to the response hub (-6.4 ps). At TT, flat timing missed hold by 2.7 ps
  on the latter (``flat-timing-typical``).
* The clock slew at TT was over its limit at the stage registers of
  ``u_regs`` (``stage_word[0..9]``, ``stage_we``), clocked by one BUFx24,
  ``clkbuf_1_1_0_u_regs.stage_clk``, at (239.2, 192.0) um, while eleven of
  its fifteen loads lie 52 to 59 um east of it. Timed with the round's own
  corners, those pins read 62.5 ps at SS where sign-off read 60.7 ps at
  TT (1.8 ps apart); no round looked at clock pins.

``eco.tcl`` therefore takes two more inputs (``25ea0c0``): the lists of
endpoints under 10 ps of hold slack that flat timing now writes
(``hold_endpoints.txt`` of each mode and corner run), of which it buffers
every endpoint of the top under the round's margin, and a slew target for
register clock pins (58 ps at SS, so 56.2 at TT by that offset), over
which it clones the net's driver for its far loads
(``flow/lib/clock_clone.tcl``): a second cell of the driver's master,
fed from the driver's input net and placed among the loads further than
half the furthest, so that those loads keep the same number of buffers
in their clock path. ``flow/eco.mk`` runs flat timing at FF and TT in
both modes, then one such round, before ``eco-top`` ends. The judge
takes a setup floor (10 ps) for these rounds, since a round made for
hold and clock slew moves setup a little either way when it routes the
whole level again.

The first flat round (margin 4 ps, 04:08 to 05:03, 14 threads)::

   eco: 114 endpoints of this level under 4 ps of flat hold slack, 8 elsewhere
   eco: clock net clknet_1_1_0_u_regs.stage_clk at 62.5 ps, over the target of 58 ps
   eco: repairing setup 23.5 ps, hold 1.7 ps, 0 slew and 0 capacitance violations
   eco: clock net clknet_1_1_0_u_regs.stage_clk: 12 of 15 loads moved to clone eco_clock_0 of BUFx24_ASAP7_75t_L at (293.6, 192.6) um
   eco: 119 hold buffers inserted on the extracted wires
   eco: 2 nets still over the slew limit, 3 buffers inserted
   eco: detailed routing left 0 violations
   eco: no violation (setup 26.3 ps, hold 5.6 ps), routed database kept
   eco_judge: round kept, setup 23.5 to 26.3 ps, hold 1.7 to 5.6 ps, slew violations 0 to 0

The 8 endpoints "elsewhere" are SRAM data inputs inside the banks
(``u_tag.u_macro/wd_in[3]`` and ``[7]``, 3.3 and 3.6 ps flat), which the
top cannot buffer; they are over 0 and are the banks' own. The route took
8 passes (10,422, 1,426, 1,161, 48, 8, 7, 7 and 0 violations). The
top's sign-off on this database (``--record``, ``-j 11``) gave SIGNOFF
PASS with 30 checks: ``clocks`` passed with a worst clock slew at TT of
37.0 ps (``u_regs.cfg_victim_age[2]``), setup +26.3 ps, hold +5.6 ps.
Flat timing passed at SS, and failed at FF in both modes on one endpoint
that no list had named::

   flat_timing: FAIL func fast: setup 273.5 ps (0 failing), hold -0.1 ps (1 failing), insertion 373.7 ps, skew 74.1 ps, unconstrained 0: hold slack -0.1 ps

The endpoint, ``u_response_hub.g_pair[0].station_q[219]`` (from
``u_bank1/u_lookup.rsp_slots[219]``), had been over 4 ps before the round;
the round's whole-level route moved it by at least 4.1 ps. A round's
route moves hold by that much on endpoints that it never touched, so the
second flat round takes a margin of 8 ps, and ``flow/eco.mk`` gives one
round for each margin of ``ECO_FLAT_HOLD_MARGINS`` (4 8, ``6f8989a``).
The rest of ``make signoff``'s recipe that ran on the first flat round's
database (check-final, scan shift and its bad cases, flat timing and the
sign-off) was stopped when the second round began; its figures above are
not the release's.

The second flat round (margin 8 ps, 05:15 to 05:59)::

   eco: 45 endpoints of this level under 8 ps of flat hold slack, 256 elsewhere
   eco: repairing setup 26.3 ps, hold 5.6 ps, 0 slew and 0 capacitance violations
   eco: hold pass 1, 45 endpoints under 5.0 ps, 45 buffered
   eco: 45 hold buffers inserted on the extracted wires
   eco: 0 nets still over the slew limit, 0 buffers inserted
   eco: detailed routing left 0 violations
   eco: no violation (setup 25.7 ps, hold 6.1 ps), routed database kept
   eco_judge: round kept, setup 26.3 to 25.7 ps, hold 5.6 to 6.1 ps, slew violations 0 to 0

No clock net was over the target, so no clone was made. The 45 endpoints
of the hold pass are the flat ones; the line names the view margin of
5 ps, under which none of them was. Setup fell by 0.6 ps, which the
setup floor allows. The route took 8 passes (10,716, 1,574, 1,194, 102,
8, 1, 1 and 0 violations; detailed route 36 min 46 s).

Sign-off and the project's scripts on 1.1
-----------------------------------------

On the second flat round's database, from 05:59, with ``make signoff``'s
recipe commands:

* The top's sign-off (``-j 11``, ``--record``)::

     SIGNOFF PASS samfya_pf: 30 passed; not applicable: antenna, rebuilt, faults, record

  with ``frozen`` (placement, pins, pin order and outline unchanged),
  ``equiv``, ``rtl``, ``clocks``, ``drc``, ``lvs`` and ``levels`` among
  the passed checks. ``--record`` wrote the top's figures into
  ``runs/signoff.csv`` (commit ``5154c7f``).
* ``make check-final``: every check passed at every level.
* ``make scan-shift``: PASS, 4, 5 and 24 chains flushed; ``make
  scan-shift-bad``: every bad case failed as it must.
* ``make flat-timing``: PASS in both modes at SS and FF, and ``make -f
  flow/top.mk flat-timing-typical`` PASS in both modes at TT (below).
* ``make flat-timing-spare-bad``: both bad bank netlists failed.
* ``make four-state``: PASS, 3,020 checks, none unknown.
* ``make sram-read``: PASS at both partitions (600.9 ps the worst, after
  the builder's ``fakeregfile_64x64``, against 650 ps).
* ``make spare-reach`` and ``make spare-reach-bad``: PASS.
* ``make tile-power``: PASS, 154.448 mW in the tiles, the most in one
  tile 20.546 mW (tile 2,3); ``make tile-power-bad``: every bad input
  failed.

============================= ================= ================= ================= =================
Figure                        top 1.0           top 1.1, round 2  top 1.1, flat 1   top 1.1, flat 2
============================= ================= ================= ================= =================
sign-off                      PASS              FAIL (clocks)     PASS              PASS
setup, SS                     +37.7 ps          +23.5 ps          +26.3 ps          +25.7 ps
hold, FF                      +18.0 ps          +1.7 ps           +5.6 ps           +6.1 ps
clock slew, TT (limit 60)     not read          60.7 ps           37.0 ps           35.3 ps
flat hold, FF                 +3.3 ps           -6.5 ps           -0.1 ps           +3.3 ps
flat hold, TT                 +12.5 ps          -2.7 ps           +8.9 ps           +12.6 ps
flat setup, SS                +23.0 ps          +22.6 ps          +22.6 ps          +22.6 ps
flat skew and insertion, SS   97.2, 569.6 ps    98.8, 575.7 ps    91.3, 575.1 ps    91.1, 575.0 ps
power                         154.37 mW         154.43 mW         154.45 mW         154.45 mW
cell area                     2,583.5 um2       2,636.3 um2       2,646.0 um2       2,649.3 um2
============================= ================= ================= ================= =================

The 1.0 figures are the tenth build's (``tenth_build.rst``), and its
flat figures those of ``flat_timing.rst``, which the tenth build
reproduced. Flat hold at FF is +3.3 ps in 1.0 and in the last
1.1 run alike: that endpoint lies inside the banks (the tag array's write
data), where the top changes nothing; the worst endpoint of the top's own
is +6.1 ps (``u_response_hub.g_pair[0].station_q[22]``, scan input).

The top's release run
---------------------

Once ``runs/signoff.csv`` held the top's recorded figures (``5154c7f``),
the sign-off command's release run of the top ran in a second clone at
that commit, on the same build folder (``-j 6``, 06:21 to 06:50, beside
the top's hand-off views)::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS samfya_pf: 31 passed; not applicable: antenna, rebuilt, faults

with the same figures as the sign-off run above (setup +25.7 ps, hold
+6.1 ps, power 154.45 mW, cell area 2,649.3 um2). With the partitions'
release runs at ``7566b85``, every level of release 1.1 has passed its
release run.

The hand-off
------------

``make eco-top-handoff NUM_CORES=8`` wrote the top's views of 1.1 (LEF,
netlist, SDC, and Liberty and SPEF for each corner in a session of its
own, 06:19 to 06:22). ``make handoff`` then wrote the partitions'
hand-off abstracts from their 1.1 final databases, with every
obstruction, and the constraints of each mode, and collected every
level's views::

   handoff: manifest .../build/eco/handoff/manifest.txt, 33 files
   handoff: PASS every view present and written from its level's final database

Its first try, at ``1e4507a``, had failed on both partitions with ``ECO
record .../reports/eco.txt missing``: the 1.1 partitions' stage writes
``eco_release.txt``, and the collection took only the timing rounds'
``eco.txt``. It now takes the newer of the two (``b7a122b``). The
manifest names commit ``6f8989a`` "with local changes": the clone's
working tree held the pictures and ``runs/signoff.csv`` that the run had
written, none of them an input of the views. ``make handoff-bad`` passed:
the good set passes, and a missing view, a stale one, parasitics of
another run, a top built on another partition view, an abstract without
its M6 obstruction and a builder database newer than its ECO record each
fail.

.. figure:: pictures/samfya_pf_routed_1_1.png
   :width: 100%

   The top of release 1.1, routed, from its final database (``make -f
   flow/top.mk top-routed-picture BUILD=build/eco``).

Not run, and open items
-----------------------

* The run was not one ``make signoff``: the top's stage grew its repair
  rounds and flat rounds while it ran, and ``make signoff``'s recipe was
  given command by command (table above). No ``make signoff`` from an
  empty folder has run at the last commit; the base and the partitions'
  stages have not changed since they ran. The top's stage took about
  5 h 40 min at 14 threads (the ECO stage with its final report, two
  repair rounds and two flat rounds, the stopped round left out), on top
  of the base's 4 h 40 min: about 10 h 20 min in all, besides the
  partitions' stages, which run beside the top's.
* The first two repair rounds ran before ``eco.tcl`` gained the flat and
  clock inputs and were not run again (section Commits and commands).
* A round buffers hold misses before slew misses, and judges hold only
  before the slew buffers are in, so a slew buffer can leave a new hold
  miss for the next round (the first repair round's -0.9 ps).
* Each top round routes the whole level again, which moves hold by 4 ps
  and more on endpoints that it never touched (the first flat round), and
  the flat margin of 8 ps rests on that one observation.
* The hold pass's line names the view margin (5 ps) also for the
  endpoints that flat timing gave it.
* The clock clone was judged by sign-off at TT only through the SS target
  and the 1.8 ps offset read on the one net that it cured; the worst clock
  slew at TT is now 35.3 ps, at another register.
* The cause of DRT-1231 at the top is still not known. A round that
  keeps the other wires does not end there, so each top round routes the
  whole level again from its guides (about 45 min to 1 h at 14 threads).
* The scan shift check judges a final database's age by its file date
  only, and at the top it does not check that the partitions' final
  databases are those that the top's views were written from.
* The interface's column of the cycle in which each counter counts, and
  the read and CTRL.CLEAR boundaries that rest on it, were checked with
  short simulations of the 1.1 RTL outside the repository; no project test
  checks them.
* The bank's own bench takes each counter pulse one cycle after its cause
  (the bank's outputs are registers); a change of that delay would fail
  the test without a fault in the rule.
