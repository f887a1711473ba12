Release 1.0
===========

Release 1.0 of Samfya-PF is the seventh build of the design, made by
``make signoff NUM_CORES=7 TOP_CORES=11 SIGNOFF_ARGS=--record`` from an
empty build folder at commit ``62646d1``. Its run is recorded in
``runs/release_1_0.rst`` and, in full, in ``runs/seventh_build.rst``.

What is delivered
-----------------

* The RTL (``rtl/``), frozen since RTL freeze, with the testbench and its
  reference model (``tb/``).
* Constraints for each level and mode (``constraints/``): the flow's, and
  the ``func`` and ``shift`` modes of sign-off.
* The flow (``flow/``, driven by ``make``) that builds every level from
  the RTL to GDS, ECO rounds and hand-off views.
* The sign-off configuration of each level (``signoff/``) with the
  locked limits and the open items.
* The project's own checks (``scripts/``, ``tests/``): flat timing, scan
  shift, four-state simulation, tile power, the SRAM read path, the final
  target checks and the hand-off collection, each with a case that must
  fail.
* The hand-off views, which ``make signoff`` and ``make handoff`` build
  into ``build/handoff`` with a manifest; they are not in the repository.
  The integration notes (``doc/integration.rst``) describe them.

Signed-off state
----------------

The machine's ``signoff`` command gives these verdicts:

============== ======================= ================= ============ ===========
Level          Verdict                 Setup SS, hold FF Static drop  Power
============== ======================= ================= ============ ===========
``pf_bank``    PASS, 28 checks         +23.0, +2.5 ps    0.465%       25.4 mW
``pf_builder`` PASS, 28 checks         +18.8, +5.2 ps    0.316%       46.6 mW
``samfya_pf``  FAIL, 28 checks pass,   +14.5, +19.5 ps   2.24% VDD    154.4 mW
               electrical fails
============== ======================= ================= ============ ===========

The block is not signed off, because the top's sign-off fails on three
slew pins (below). The sign-off command's release runs were therefore not
made. The project's flat timing across the levels passes in both modes at
SS, FF and TT, and so do scan shift at every level, the four-state
simulation, check-final, tile power and the SRAM read check.

Open items
----------

============================ ============================ ===================================================
Item                         Figure                       Cause
============================ ============================ ===================================================
top slew                     3 pins over 320 ps at every  Three repeater nets from a BUFx12f to one BUFx4f,
                             corner, worst 385.4 ps at    about 90 um apart, were routed round the middle of
                             SS (``grt_slew_06612/A``)    the die with 53 to 58 fF of wire. An ECO round that
                                                          split each net halfway met the limit in its own
                                                          timing, but its detailed route stopped on DRT-1231
                                                          at a pin that it had not touched and left 339
                                                          violations, so the round was undone.
============================ ============================ ===================================================

Flat timing passes with setup +23.0 ps at SS and hold +3.3 ps at FF.
Clock skew across the levels is 95.6 ps at SS (limit 100 ps) and
insertion delay 569.1 ps (limit 595 ps).

Known limits
------------

* The SRAMs have one typical timing view, used at every corner with a
  derate, so every figure that rests on SRAM timing is an estimate, and
  their power is Liberty's plus the specification's per-macro
  assumptions.
* The SRAMs have no layout in the kit; the GDS refers to them by name.
* The kit's extraction rules have one corner.
* The typical corner is timed flat as a report, outside ``make signoff``.
* The partition views take the input checks of the inputs in front of a
  clock gate at 50 ps of slew, and carry that limit. Their checks are
  timed again with the partitions' derates, which the tool that writes
  the models leaves out (``runs/view_checks.rst``).
* The top's clock tree is built and balanced on placement estimates, and
  checked on the route only afterwards. The sixth build's first global
  route lost 250 ps of hold to one detoured clock net before the fix in
  the flow (``runs/sixth_build.rst``). A new placement may meet a new
  detour, and the seventh build's slew misses are detours of signal nets.
* Six mutants of the bank's draw and three of the top's survive: they
  change no pin, or only after more cycles than a bench run takes. Their
  reasons are in ``runs/bench_and_mutants.rst``.
