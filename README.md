# Samfya-PF

Samfya-PF is an epoch-based temporal prefetcher for one LLC slice of a
64-slice server processor. It groups each core's demand misses into
epochs, stores each closed epoch as a 256-bit record under the trigger of
the epoch before it, and replays a record as one prefetch burst of up to
six lines when that trigger misses again. It takes one event and sends one
burst per cycle at 900 MHz. The design is built in ASAP7 as a top level
(`samfya_pf`) with two kinds of hardened partition: the builder
(`pf_builder`, placed once) and the metadata bank (`pf_bank`, placed four
times), with 26 SRAM macros in all.

![Samfya-PF top level, routed, release 1.0: the builder under the pins, four banks two by two, the crossbar on M7 over the banks' inner ends](runs/pictures/samfya_pf_routed_ninth.png)

## Status

**Release 1.0 is signed off**: `make signoff` from an empty build folder
at commit `b346213` gave SIGNOFF PASS at `pf_bank`, `pf_builder` and
`samfya_pf`, and so did the sign-off command's release runs at commit
`713a90d` on its databases (`runs/release_1_0.rst`).

**Release 1.1 is not signed off.** It adds CTRL.UPDATES_OFF (bit 2), the
ID 0x53460002, spare cells at every level, and the bank's mended tag
update rule (a record write to the place from the update's read step on
drops it), as an ECO on the release 1.0 databases (`runs/eco_1_1.rst`).
It is signed off when one `make signoff` from an empty build folder gives
SIGNOFF PASS at every level and the project's scripts pass. No such run
has finished; `signoff/pending` holds that item. One, at commit
`ed7cbbd`, has built the base and the partitions' 1.1 stages, which gave
SIGNOFF PASS at `pf_bank` and `pf_builder`, and goes on in the top's
stage (`runs/release_1_1_signoff.rst`). The 1.1 databases, the
hand-off views and the figures below come from `make signoff`'s stages
given one by one at six commits (`runs/release_1_1.rst`), in which every
level gave SIGNOFF PASS, the release runs too, and every script passed.
A `make signoff` need not build the same top (Open items).

Open items: the top's mutant survivor 102 changes no pin and stays with its
written reason (`runs/bench_and_mutants.rst`); the partitions' timing views
of 1.1 are not release 1.0's byte for byte, since the bank's logic changed
and the router moved some released wires near the spares (the builder's
arcs by up to 2.2 ps, `runs/eco_1_1.rst`); the cause of the router's DRT-1231 on the top's
counter rows was not found, so the top's ECO routes the whole level again,
and each such route moves hold by some picoseconds on endpoints that it
never touched (`runs/release_1_1.rst`).

## Targets and results, release 1.1

Release 1.1 is not signed off (Status). Figures come from the stages
given one by one (`runs/release_1_1.rst`): sign-off of the partitions at
commit `e5bab44` and of the top at `6f8989a`, the release runs at
`7566b85` (partitions) and `5154c7f` (top), and the project's scripts on
the 1.1 databases at `6f8989a`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| sign-off | one `make signoff` giving SIGNOFF PASS at every level | not met: no such run has finished; each level's stage gave PASS, release runs too | `release_1_1.rst`, `signoff/pending` |
| change as an ECO | release 1.0's placement kept | `frozen`: placement, pins, pin order and outline unchanged at every level; `equiv` and `rtl` pass | signoff frozen, equiv, rtl |
| sustained event and burst rate | 100 per 100 cycles | 100 and 100 | bench `test=workload`, 1.1 RTL |
| event to burst latency, uncontended | at most 11 cycles | 9 | bench `test=latency` |
| bench runs | all pass | 12 of 12 at the top, `test=updates_off` among them | signoff bench, top |
| coverage, lines and branches | 90% | 100% and 100% at every level (top 646 lines, 218 branches) | signoff coverage |
| mutants caught | the locked shares (85% of all) | top 96.7% and 90%, bank 90% and 95%, builder 86.7% and 85% | signoff mutants |
| setup and hold at SS and FF, routed | no negative slack | bank +17.1 and +3.3 ps, builder +17.0 and +5.2 ps, top +25.7 and +6.1 ps | signoff slack |
| clock slew at TT | at most 60 ps | bank 47.7 ps, builder 44.2 ps, top 35.3 ps | signoff clocks |
| flat timing | sign-off | passes in both modes at SS, FF and TT; setup +22.6 ps at SS, hold +3.3 ps at FF (inside a bank), +6.1 ps at the top's own endpoints | `make flat-timing` |
| clock skew, insertion delay | 100 ps, 595 ps across both levels | 91.1 ps and 575.0 ps at SS, 73.0 ps and 372.5 ps at FF | `make flat-timing` |
| logic after an SRAM read | at most 650 ps | `fakeram_256x64` 261.0 ps, `fakeram7_256x34` 516.1 ps, `fakeregfile_64x64` 600.9 ps, `fakeregfile_128x64` 480.6 ps | `make sram-read` |
| spare cells | every cell within about 50 um of a cluster | worst 44.1 um bank, 44.5 um builder, 44.5 um top | `make spare-reach` |
| control outputs after reset, four-state | never unknown | 0 of 3,020 checks unknown | `make four-state` |
| scan chains shifted | every chain, every level | 4, 5 and 24 chains flush, from each level's final database | `make scan-shift` |
| routing, DRC and LVS | clean | 0 router violations, DRC 0 and LVS pass at every level | signoff |
| static IR drop | 2.5% top, 0.5% partitions | bank 0.466%, builder 0.316%, top 2.24% VDD | signoff ir |
| power | reported, no limit | 154.45 mW at TT on the sustained workload, the partitions included | signoff power |
| bump tile placement rules | at most two `fakeram_256x64` a tile, register files over two tiles or more | both hold; most power in one tile 20.5 mW | `make tile-power` |
| hand-off | every level's views from its final database | 33 files with a manifest; `make handoff-bad` fails every bad set | `make handoff` |

## Targets and results, release 1.0

Figures come from the `make signoff` run at commit `b346213` and the
release runs at commit `713a90d` (`runs/tenth_build.rst`,
`runs/release_1_0.rst`), except where a row names another record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | PASS at `pf_bank`, `pf_builder` and `samfya_pf` | `release_1_0.rst` |
| sustained event rate | 100 per 100 cycles | 100 | bench `test=workload` |
| sustained burst rate | 100 per 100 cycles | 100 | bench `test=workload` |
| event to burst latency, uncontended | at most 11 cycles | 9 | bench `test=latency` |
| bench runs | all pass | 12 of 12 at the top, 2 of 2 of the bank's own bench | `bench_and_mutants.rst` |
| coverage, lines and branches | 90% | 100%, 100% | signoff coverage, top |
| mutants caught | the locked shares (85% of all) | top 96.7% and 90%, bank 86.7% and 90%, builder 86.7% and 85% | signoff mutants |
| setup and hold at SS and FF, routed | no negative slack | bank +23.0 and +2.5 ps, builder +18.8 and +5.2 ps, top +37.7 and +18.0 ps | `tenth_build.rst` |
| slew, routed | 320 ps at every corner | no pin over at any level; worst at the top 302.6 ps at SS | `tenth_build.rst` |
| logic after an SRAM read | at most 650 ps | `fakeram_256x64` 260.8 ps, `fakeram7_256x34` 514.7 ps, `fakeregfile_64x64` 600.7 ps, `fakeregfile_128x64` 480.5 ps | `make sram-read` |
| starting utilization | bank 52%, builder 54% | 51.9%, 54.0% | `make bank-check`, `make builder-check` |
| outline | near 2:1 | 393.8 x 196.8 um (2.00), frozen | `doc/spec.rst` |
| plain top channels | at most 12 um | 11.88 um | `make top-check` |
| pin edge and order | north edge, slice order | 438 of 438 | `make top-check` |
| SLVT share | at most 25% | 0.7% bank, 0.4% builder, 1.2% top, final | `make check-final` |
| control outputs after reset, four-state | never unknown | 0 of 3,020 checks unknown | `make four-state` |
| scan chains shifted | every chain, every level | 4, 5 and 24 chains flush, each level from its final database (release 1.0 rebuilt with equal MD5 sums) | `make scan-shift`, `release_1_1.rst` |
| cells | about 113,000 | 88,590 synthesized, `WB_DEPTH` 6 | `doc/spec.rst`, Size |
| routing, DRC and LVS | clean | 0 router violations, DRC 0 and LVS pass at every level | `tenth_build.rst` |
| static IR drop | 2.5% top, 0.5% partitions | bank 0.465%, builder 0.316%, top 2.24% VDD | `tenth_build.rst` |
| clock skew, insertion delay | 100 ps, 595 ps across both levels | 97.2 ps and 569.6 ps at SS, 79.8 ps and 369.6 ps at FF | `flat_timing.rst` |
| flat timing | sign-off | passes in both modes at SS, FF and TT; setup +23.0 ps at SS, hold +3.3 ps at FF | `flat_timing.rst` |
| bump tile placement rules | at most two `fakeram_256x64` a tile, register files over two tiles or more | both hold | `make tile-power` |

## Using the repository

You need the tools of the machine image: OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with its built-in slang front end, Verilator, Icarus
Verilog, KLayout, and the `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS at every level counts as signed off. The ASAP7 kit comes with the flow scripts.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (also run by `.ci/run`): bench, coverage and mutants at the top; the bank's coverage with its own bench; the bank through placement with its target check and early sign-off; early sign-off of the builder and the top on their synthesized netlists; the four-state simulation; the ECO judge's cases |
| `make partitions` | both partitions through placement |
| `make bank-place`, `make builder-place` | one partition through placement, with its report and picture |
| `make bank-check`, `make builder-check` | floorplan and scan targets of a placed partition |
| `make top-place` | the top through placement against the partitions' views |
| `make four-state` | Icarus run of the top from unknown inputs, checking that no control output is unknown after reset |
| `make bank-signoff`, `make builder-signoff` | one partition through clock tree, routing, GDS, ECO rounds and hand-off views, then its sign-off run |
| `make top-final`, `make top-signoff` | the top through clock tree, routing and GDS on the routed partitions' views, then its sign-off run |
| `make top-check` | floorplan and scan targets of the placed top, channel widths and SLVT share among them |
| `make top-route-trial` | the placed top routed with an ideal clock, as a routability trial |
| `make scan-shift` | the scan shift simulation through every chain at every level, on each level's final database only (`make -f flow/top.mk scan-shift-no-final`: the script must refuse a level without one) |
| `make -f flow/top.mk top-grid-drop` | an estimate of the top grid's static drop on the floorplan, with the partitions' sign-off power (not a sign-off check) |
| `make flat-timing` | flat timing of all levels in sta, both modes, slow and fast corners, with skew and insertion delay |
| `make -f flow/top.mk flat-timing-typical` | the same at the typical corner, as a report (outside `make signoff`) |
| `make -f flow/top.mk top-eco`, `make -f flow/top.mk top-handoff` | ECO rounds on the routed top, each kept only if the next round's timing shows it no worse; the top's hand-off views (LEF, netlist, SDC, Liberty and SPEF per corner) |
| `make -f flow/top.mk top-congestion CONGESTION_STAGE=5_1_grt` | the congestion map of a global route of the top, from the placed or the global-route stage's database |
| `make -f flow/top.mk top-view-latency` | the top's clock latency as each hand-off view is timed, with and without the partitions' internal latency (`runs/view_checks.rst`) |
| `make -f flow/top.mk top-routed-picture` | a picture of the routed top, in `build/samfya_pf/samfya_pf_routed.png` |
| `make signoff NUM_CORES=7 TOP_CORES=11` | release 1.1 from a clean checkout: every level of release 1.0 to GDS and its views (the two partitions side by side with NUM_CORES threads each, the top with TOP_CORES), the check that this base is release 1.0 (`make base-check`), each level's ECO stage (the top's alone with ECO_TOP_CORES threads, 14 by default), the 1.1 hand-off views, sign-off of each 1.1 level, then the project's own scripts on the 1.1 databases in `build/eco` (outside CI; release 1.0's run took 4 h 40 min) |
| `make eco-sources`, `make eco-top-synth`, `make eco-bank-synth` | the 1.1 RTL and bench (`eco/release_1_1.patch` on a copy in `build/eco/src`), and the 1.1 top and bank synthesized alone, which equivalence takes as their references |
| `make eco-bank`, `make eco-builder`, `make eco-top` | one level's ECO stage on its release 1.0 database (`flow/lib/eco_release.tcl`): spare cells, and in the bank and at the top the functional change (`flow/LEVEL/eco_change.tcl`), placed in free space and routed; at the top, then up to `ECO_TOP_ROUNDS` (2) timing repair rounds that add hold and slew buffers only and route the level again from its guides (`ECO_KEEP_PLACED` in `flow/lib/eco.tcl`), and one more round for each margin of `ECO_FLAT_HOLD_MARGINS` (4 and 8 ps), each after flat timing at FF and TT, which buffers the top's endpoints under that margin of flat hold slack and clones the driver of each register clock net over 58 ps at SS for its far loads (`flow/lib/clock_clone.tcl`) |
| `make base-check` | the release 1.0 netlists that the base build wrote, against the MD5 sums of the build that release 1.0 was signed off on (`eco/release_1_0.md5`) |
| `make flat-timing-spare-bad` | flat timing on bank netlists whose spare flip-flop has a clock other than its TIELO, which must fail |
| `make sink-table` | clock sinks per level at SS and FF, from the flat timing run's arrivals |
| `make eco-pictures` | the pictures of the bank's spare clusters and of the top around the ECO's cells, in `runs/pictures` |
| `make spare-reach`, `make spare-reach-bad` | every standard cell within 45 um of a complete spare cluster, at every level; the same check on spoiled copies, each of which must fail |
| `make handoff`, `make handoff-bad` | every 1.1 level's views gathered into `build/eco/handoff` with a manifest of sizes, checksums and the commit, the partitions' abstracts written from their final databases with every obstruction; the same collection on views missing, not written from the final databases, or an abstract short of an obstruction layer, each of which must fail |
| `make tile-power` | power per 50 um bump tile across the levels, from the final databases and sign-off runs |
| `make check-final` | floorplan, scan and SLVT targets of every level on the final databases |
| `signoff run signoff/samfya_pf.toml --only lock,design,bench` | the bench on the RTL |

Release 1.1 is built on top of release 1.0. The files in `rtl/` and `tb/`
stay release 1.0's, so that `make` builds the release 1.0 databases exactly
as before, and `make base-check` compares their netlists with those of the
build that release 1.0 was signed off on. The MD5 sums match only for a
base built with `NUM_CORES=7 TOP_CORES=11`, the thread counts of that
build. The 1.1 change is `eco/release_1_1.patch`, which make applies to a
copy of `rtl/` and `tb/` in `build/eco/src`; sign-off of 1.1 reads that
copy through `eco/design.json` and `eco/designs/`, so `make eco-sources`
must run before `signoff run` on a fresh checkout, and `make eco-bank-synth`
and `make eco-top-synth` before the bank's and the top's. Each level's ECO stage
starts from its release 1.0 `6_final.odb` and writes the 1.1 databases in
`build/eco/LEVEL`, laid out as `build/LEVEL`, so the project's scripts run
on them with `BUILD=build/eco`.

The test command is `make ci`. Build results go to `build/`, which you can
make a link to a cache folder.

## Where things are

| Path | Contents |
|---|---|
| `doc/spec.rst` | specification: structure, partitions and their ports, memories, clocking, reset, scan, spare cells, budgets |
| `doc/interface.rst` | everything at the pins: ports, formats, cycle rules, registers, counters, reset |
| `doc/design_review.rst` | review findings with their fixes and the runs that cover them |
| `doc/release_notes.rst` | Releases 1.1 and 1.0: what changed and what is delivered, the signed-off state, open items and known limits |
| `doc/integration.rst` | outline, pins, clock, reset, budgets, scan and power for chip integration |
| `doc/floorplan.rst`, `doc/floorplan_top.rst` | partition and top floorplans, pin places and port budgets |
| `rtl/` | SystemVerilog of release 1.0, one module per file; `rtl/models/` holds the macro models |
| `eco/` | release 1.1: the RTL and bench change as a patch, the design files that name the patched copy, and the MD5 sums of release 1.0's netlists |
| `tb/` | top-level testbench and reference model of release 1.0 |
| `tests/` | the bank's own testbench, the scan shift and four-state benches, and the bad-input cases of the project's checks |
| `constraints/` | SDC per level: the flow's, and one per sign-off mode |
| `flow/` | the Tcl flow on OpenROAD-flow-scripts, one folder per level |
| `scripts/` | the project's own checks and the landing script |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | table of runs and a record of each run that decided something |
