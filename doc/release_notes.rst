Release 1.1
===========

Release 1.1 changes the top and the bank's tag update engine and adds
spare cells at every level, as an ECO on the signed-off databases of
release 1.0. It is not signed off: no ``make signoff`` from an empty
build folder has finished at one commit (``signoff/pending``).

What changed
------------

* CTRL bit 2, UPDATES_OFF, read and write, reset 0. While it is 1, every
  raise and lower that the filter sends is discarded at the top before the
  request stations and is not counted in RAISES or LOWERS. The Samfya-PF
  interface gives the cycles in which the bit takes effect.
* ID reads 0x53460002.
* A tag update is dropped as stale when a record write to its place is
  accepted from the cycle of its read step to the cycle before its write
  step, whatever the place's generation reads (the Samfya-PF interface,
  Bank cycle rules). Release 1.0 missed a write in the read step's cycle,
  and at the write step compared only the 2-bit generation, which wraps
  after four writes, so an update could put an old tag word over a newer
  record. The bank's change is a flag flip-flop and 14 gates.
* Every level carries clusters of spare cells (specification, Spare
  cells): 4 in the bank, 3 in the builder and 10 at the top, so that every
  standard cell is within 45 um of one.
* The hand-off abstracts of the partitions carry their M6 obstructions.
  Release 1.0 delivered the copies that the top's flow reads, without them.
* The top's change is 16 cells and the bank's 15, placed in free space near
  their fan-in and fan-out; no cell of release 1.0 moved.

The RTL and bench change is ``eco/release_1_1.patch``, and ``make``
builds release 1.0 first and then each level's ECO stage
(``runs/eco_1_1.rst``).

State
-----

Release 1.1 is not signed off. It is signed off when one ``make
signoff`` from an empty build folder gives SIGNOFF PASS at every level
and the project's scripts pass; no such run has finished. The databases
and hand-off views of 1.1 come from ``make signoff``'s stages given one
by one at six commits (``runs/release_1_1.rst``, Commits and commands).

The 1.1 bench passes on the 1.1 RTL, with coverage at 100% of lines and
branches at every level and the locked mutant shares met. In those stages
the release 1.0 base was rebuilt with the recorded MD5 sums. Sign-off gave SIGNOFF PASS at ``pf_bank`` and
``pf_builder`` at commit ``e5bab44`` and at ``samfya_pf`` at commit
``6f8989a``, with ``frozen``, ``equiv`` and ``rtl`` passed at every level,
and the sign-off command's release runs passed (the partitions at
``7566b85``, the top at ``5154c7f``). The project's scripts passed on the
1.1 databases: flat timing in both modes at SS, FF and TT, scan shift,
four-state, SRAM read, spare reach and tile power, each with its bad
cases, and ``make handoff`` collected every level's views.

The top's ECO stage routes the whole level again, since the router
stopped on DRT-1231 when it kept the released wires, and it therefore
ends with repair rounds that add cells only: two judged by the partition
views, and two more judged on flat hold at FF and TT and on the slew at
the register clock pins. The first of those cloned the clock buffer of
the stage registers of ``u_regs`` for its far loads (the clock slew at TT
had been 60.7 ps against 60) and buffered the crossings into the request
and response hubs, which flat timing read up to 8.2 ps worse than the
partition views. Setup at the top is +25.7 ps and hold +6.1 ps, against
+37.7 and +18.0 ps in release 1.0. Each whole-level route moves hold by
4 ps and more on endpoints that no round touched, so a ``make signoff``
need not build the same top or give the same hold figures.

Release 1.0
===========

Release 1.0 of Samfya-PF is the tenth build of the design, made by
``make signoff NUM_CORES=7 TOP_CORES=11 SIGNOFF_ARGS=--record`` from an
empty build folder at commit ``b346213``. That run gave SIGNOFF PASS at
every level and ended with exit status 0; it was stopped once, in the
top's first ECO round, and resumed with the same command in the same
folder. The sign-off command's release runs (``--release``) at commit
``713a90d`` on the tenth build's databases gave SIGNOFF PASS at every
level. The tenth build reproduced the ninth and eighth builds
(``runs/ninth_build.rst``, ``runs/eighth_build.rst``), which have the same
figures. The runs are recorded in ``runs/release_1_0.rst`` and, in full,
in ``runs/tenth_build.rst``.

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

The machine's ``signoff`` command gives these verdicts in its release
runs (``--release``) on the tenth build:

============== ======================= ================= ============ ===========
Level          Verdict                 Setup SS, hold FF Static drop  Power
============== ======================= ================= ============ ===========
``pf_bank``    PASS, 29 checks         +23.0, +2.5 ps    0.465%       25.4 mW
``pf_builder`` PASS, 29 checks         +18.8, +5.2 ps    0.316%       46.6 mW
``samfya_pf``  PASS, 30 checks         +37.7, +18.0 ps   2.24% VDD    154.4 mW
============== ======================= ================= ============ ===========

The block is signed off. The project's flat timing across the levels
passes in both modes at SS, FF and TT (setup +23.0 ps at SS, hold +3.3 ps
at FF, skew 97.2 ps and insertion delay 569.6 ps at SS, against 100 ps
and 595 ps), and so do scan shift at every level, the four-state
simulation, check-final, tile power and the SRAM read check.

Open items
----------

``signoff/pending`` is empty, and no check of sign-off or of the
project's own scripts fails. One item of the verification plan is open.
Two mutant survivors were taken up as possible gaps in the tests. The
bank's survivor 10 (one generation reset to 2) is now caught by the
bank's own bench, which checks the generation in every response at the
bank's pins. The top's survivor 102 (the context array written with an
empty mask) is caught by no test: it changes no bit of the array and no
pin (``runs/bench_and_mutants.rst``, "The bank's own bench"). Both draws
pass the locked mutant shares with the top-level bench alone.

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
  detour; the seventh build's slew misses were detours of signal nets.
* The top's ECO round routes the whole level again, which moved slews
  elsewhere by up to 12.8 ps in the seventh build's trial. Drivers are therefore sized to
  300 ps, 20 ps below the limit (``runs/top_eco_route.rst``). A round
  that kept the routed wires stopped on DRT-1231 in the seventh build,
  and the cause inside the router was not found.
* The top's Liberty views carry a min clock tree path above the max: the
  timing model writes the top's own part of its earliest and latest sink,
  a top register and a bank's clock pin, so the two arcs are no range of
  insertion delay (``runs/view_checks.rst``). The integration notes give
  the flat figures instead.
* Four mutants of the bank's draw and three of the top's survive: they
  change no pin, or only after more cycles than a bench run takes. Their
  reasons are in ``runs/bench_and_mutants.rst``. At a release only the
  top-level bench counts, and there the bank's draw keeps six survivors.
* A tag update can be performed on a place that was written while the
  update was in flight, by a write accepted in the cycle of its read step
  or by four writes before its write step, and then puts the old tag word
  over the newer record. Release 1.1 mends this.
* The partitions' abstracts in the hand-off have no obstruction on M6,
  where their wires run. Release 1.1 delivers them with it.
