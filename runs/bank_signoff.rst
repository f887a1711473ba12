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
