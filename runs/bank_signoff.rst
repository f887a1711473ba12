Bank to GDS and its first whole sign-off run
============================================

The bank, with its pins on the north edge on M5 off the top's strap
tracks, was taken from placement through the clock tree, global and
detailed routing, fill and GDS (``make bank-final``, 4 threads, 51
minutes), then through the ECO stage and its views, and the whole
sign-off run was made on the result (``signoff run signoff/pf_bank.toml``,
both modes, 4 jobs, 13 minutes).

Flow results
------------

Global routing converged with no overflow. The flow's own reports, with
SPEF read for each corner::

   5_1_grt: setup at slow, WNS -1.0 ps, TNS -1.0 ps
   5_1_grt: hold at fast, WNS 6.9 ps, TNS 0.0 ps
   [INFO DRT-0199]   Number of violations = 0.
   6_final: setup at slow, WNS 1.2 ps, TNS 0.0 ps
   6_final: hold at fast, WNS 7.8 ps, TNS 0.0 ps

The flow's setup figures include the flow's own 650 ps hold on logic after
an SRAM read. Two ECO rounds ran on the routed database (34 and 2 cells,
68 and 6 nets routed again). The third stopped in detailed routing::

   [ERROR DRT-1231] Pin u_lookup.rsp_slots\[112\]$_SDFF_PN0_/D does not have access point

A second attempt stopped on the same pin, so the database of the second
round is the final one, and its views were written from it
(``build/pf_bank/views``: LEF without the M6 obstruction, Liberty and SPEF
for each corner in a session of its own, netlist, SDC). The routed bank is
``pictures/pf_bank_routed.png``.

Sign-off
--------

Verdict: SIGNOFF FAIL, 24 checks passed, 4 failed::

   FAIL  electrical   11 of 13 items passed
   FAIL  slack        35 of 36 items passed
   FAIL  mutants      1 of 2 items passed
   ERROR record       0 of 1 items passed

============================== ========================== ===============
Item                           Figure                     Limit
============================== ========================== ===============
setup, func, SS                -6.3 ps (3 endpoints)      0
hold                           +7.8 ps                    0
slew, SS                       3 pins, worst 369 ps       320 ps
static IR drop                 0.457%                     0.5%
clock skew, insertion          56.5 ps, 343 ps            sign-off limits
DRC, LVS, routing              0, pass, 0                 clean
utilization after routing      59.1%                      n/a
power (workload)               25.2 mW                    n/a
mutants, all and control       76.7%, 80.0%               85%
============================== ========================== ===============

The three setup misses run from ``wr_index[5]`` to the enables of the write
buffer's clock gates, inside the port's 250 ps budget, where the ECO round
that stopped would have repaired them. The slew misses are one port's
input buffer and two scan inputs. Seven mutants in the bank survive the
bench (write buffer replace and full logic, the arbiter's enable, place
generations and the reset of the pending flag), and need sharper bench
runs. The record item wants a row in ``runs/signoff.csv``, which a run with
``--record`` writes once the misses are mended. Every miss stands in
``signoff/pending``.

Not run: a fourth ECO round with the wires of the nets around the blocked
pin destroyed, as the ECO notes suggest for DRT-1231.

Second build, signed off
------------------------

The bank was built again from RTL on a new machine with the same flow
(``make bank-views``, 4 threads, about 65 minutes from synthesis to views,
40 of them in detailed routing). Detailed routing ended with no violation,
and the first ECO round found nothing to repair, so the routed database is
the final one::

   6_final: setup at slow, WNS 26.9 ps, TNS 0.0 ps
   6_final: hold at fast, WNS 1.0 ps, TNS 0.0 ps
   eco: no violation (setup 26.9 ps, hold 1.0 ps), routed database kept

The sign-off run with the bench's two new cases (``signoff run
signoff/pf_bank.toml --record``, 4 jobs, 13 minutes) passed::

   SIGNOFF PASS pf_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============================== ========================== ===============
Item                           First run                  Second run
============================== ========================== ===============
setup, SS                      -6.3 ps (3 endpoints)      +18.9 ps
hold, FF                       +7.8 ps                    +1.0 ps
slew misses                    3 pins                     0
static IR drop                 0.457%                     0.457%
clock skew, insertion, slew    56.5 ps, 343 ps            62.8 ps, 342 ps, 47.5 ps
DRC, LVS, routing              0, pass, 0                 0, pass, 0
cell area                      2,646.4 um2                2,621.6 um2
power (workload)               25.2 mW                    25.3 mW
mutants, all and control       76.7%, 80.0%               86.7%, 90.0%
============================== ========================== ===============

The figures went to ``runs/signoff.csv``. The routed bank is
``pictures/pf_bank_routed.png``. The hold slack of 1.0 ps at the fast
corner is below the 4 to 6 ps by which flat timing has been seen to read
hold inside a block worse than the block alone, so the flat runs judge it
again. The bank's SRAM clock pins arrive 260 to 280 ps after ``clk`` at
SS, against 340 to 400 ps for its flops, read from the routed database
with its SPEF. That early clock gives the logic after each SRAM read its
margin, and it is most of the bank's share of the clock spread that the
flat runs measure.
