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

![Samfya-PF top level, routed, tenth build (runs/tenth_build.rst; the picture is the same byte for byte as the ninth build's): the builder under the pins, four banks two by two, the crossbar on M7 over the banks' inner ends](runs/pictures/samfya_pf_routed_ninth.png)

**Status: signed off. The tenth build (`runs/tenth_build.rst`), a `make
signoff NUM_CORES=7 TOP_CORES=11 SIGNOFF_ARGS=--record` run from an empty
build folder at commit `b346213`, gave SIGNOFF PASS at `pf_bank`,
`pf_builder` and `samfya_pf`, and the sign-off command's release runs
(`--release`) at commit `713a90d` on its databases gave SIGNOFF PASS at
every level (`runs/release_1_0.rst`).** `signoff/pending` is empty. The
run was stopped once, in the top's first ECO round, and resumed with the
same command in the same folder; it ended with exit status 0.
The tenth build reproduced the ninth and eighth builds (`runs/ninth_build.rst`,
`runs/eighth_build.rst`), whose flow it shares: every recorded sign-off
figure and every flat timing summary is the same. The
partitions have setup +23.0 ps and hold +2.5 ps (`pf_bank`) and +18.8 ps
and +5.2 ps (`pf_builder`); the top has setup +37.7 ps, hold +18.0 ps and
no pin over the slew limit (worst 302.6 ps against 320 ps). Flat timing
across the levels passes in both modes at SS, FF and TT (setup +23.0 ps at
SS, hold +3.3 ps at FF, skew 97.2 ps, insertion 569.6 ps). Open: the
top's mutant survivor 102 (the context array written with an empty mask)
is caught by no test, since it changes no bit of the array and no pin; the
bank's survivor 10 is caught by the bank's own bench
(`runs/bench_and_mutants.rst`).

## Targets and results

Figures come from the runs named, each recorded in `runs/`. Rows that name the tenth build come from the `make signoff` run of `runs/tenth_build.rst` (commit `b346213`) and the release runs of `runs/release_1_0.rst` (commit `713a90d`) on its databases; the ninth and eighth builds (`runs/ninth_build.rst`, `runs/eighth_build.rst`) gave the same figures. Older rows name their build: the fourth (flow of commit `515868f`), the fifth (flow of commit `82e8101`) or the sixth (`runs/sixth_build.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | PASS at `pf_bank`, `pf_builder` and `samfya_pf`, in the `make signoff` run and the release runs of the tenth build | `release_1_0.rst`, `tenth_build.rst` |
| sustained event rate | 100 per 100 cycles | 100 | bench `test=workload` |
| sustained burst rate | 100 per 100 cycles | 100 | bench `test=workload` |
| event to burst latency, uncontended | at most 11 cycles | 9 | bench `test=latency` |
| bench runs | all pass | 12 of 12 at the top, 2 of 2 of the bank's own bench | `bench_and_mutants.rst` |
| coverage, lines and branches | 90% | 100%, 100% | signoff coverage, top |
| mutants caught | the locked shares (85% of all) | tenth build: top 96.7% and 90%, bank 86.7% and 90%, builder 86.7% and 85%; bank with its own bench 90% and 95% (commit `1bf3152`) | signoff mutants, `tenth_build.rst`, `bench_and_mutants.rst` |
| setup and hold at SS and FF, routed | no negative slack | tenth build, sign-off: bank +23.0 and +2.5 ps, builder +18.8 and +5.2 ps, top +37.7 and +18.0 ps | `tenth_build.rst` |
| slew, routed | 320 ps at every corner | tenth build: no pin over at any level; worst at the top 302.6 ps at SS | `tenth_build.rst`, `top_eco_route.rst` |
| logic after an SRAM read | at most 650 ps | routed at SS, tenth build: `fakeram_256x64` 260.8 ps, `fakeram7_256x34` 514.7 ps, `fakeregfile_64x64` 600.7 ps, `fakeregfile_128x64` 480.5 ps | `make sram-read`, `tenth_build.rst` |
| starting utilization | bank 52%, builder 54% | 51.9%, 54.0% | `make bank-check`, `make builder-check` |
| outline | near 2:1 | 393.8 x 196.8 um (2.00), frozen | `doc/spec.rst`, RTL freeze |
| plain top channels | at most 12 um | 11.88 um | `make top-check` |
| pin edge and order | north edge, slice order | 438 of 438 | `make top-check` |
| SLVT share | at most 25% | 0.0% bank, 0.1% top, placed; 0.7% bank, 0.4% builder, 1.2% top, final, tenth build | `make bank-check`, `make top-check`, `make check-final` |
| control outputs after reset, four-state | never unknown | 0 of 3,020 checks unknown, tenth build | `make four-state` |
| scan chains shifted | every chain, every level | 4, 5 and 24 chains flush on the routed levels, tenth build | `make scan-shift`, `tenth_build.rst` |
| cells | about 113,000 | 88,590 synthesized, `WB_DEPTH` 6 | `doc/spec.rst`, Size |
| top global route | no overflow | 0, tenth build | `tenth_build.rst` |
| top detailed route | no violation | 0 in the route stage and 0 in the ECO round's whole-level route, tenth build | `tenth_build.rst` |
| routing, DRC and LVS | clean | 0 router violations, DRC 0 and LVS pass at every level, tenth build | `tenth_build.rst` |
| static IR drop | 2.5% top, 0.5% partitions | tenth build: bank 0.465%, builder 0.316%, top 2.24% VDD | `tenth_build.rst` |
| clock skew, insertion delay | 100 ps, 595 ps across both levels | 97.2 ps and 569.6 ps at SS, 79.8 ps and 369.6 ps at FF, tenth build's flat runs | `tenth_build.rst`, `flat_timing.rst` |
| flat timing | sign-off | passes: functional and shift mode at SS, FF and TT; setup +23.0 ps at SS, hold +3.3 ps at FF; tenth build | `tenth_build.rst`, `flat_timing.rst` |
| bump tile placement rules | at most two `fakeram_256x64` a tile, register files over two tiles or more | both hold, tenth build | `make tile-power`, `tenth_build.rst` |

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
| `make scan-shift` | the scan shift simulation through every chain at every level |
| `make -f flow/top.mk top-grid-drop` | an estimate of the top grid's static drop on the floorplan, with the partitions' sign-off power (not a sign-off check) |
| `make flat-timing` | flat timing of all levels in sta, both modes, slow and fast corners, with skew and insertion delay |
| `make -f flow/top.mk flat-timing-typical` | the same at the typical corner, as a report (outside `make signoff`) |
| `make -f flow/top.mk top-eco`, `make -f flow/top.mk top-handoff` | ECO rounds on the routed top, each kept only if the next round's timing shows it no worse; the top's hand-off views (LEF, netlist, SDC, Liberty and SPEF per corner) |
| `make -f flow/top.mk top-congestion CONGESTION_STAGE=5_1_grt` | the congestion map of a global route of the top, from the placed or the global-route stage's database |
| `make -f flow/top.mk top-view-latency` | the top's clock latency as each hand-off view is timed, with and without the partitions' internal latency (`runs/view_checks.rst`) |
| `make -f flow/top.mk top-routed-picture` | a picture of the routed top, in `build/samfya_pf/samfya_pf_routed.png` |
| `make signoff NUM_CORES=7 TOP_CORES=11` | every level from a clean checkout to GDS and hand-off views (the two partitions side by side with NUM_CORES threads each, the top with TOP_CORES), sign-off of each level, then the project's own scripts (outside CI; in the ninth build the partitions took 44 min and 1 h 10 min to their views, their sign-off runs 18 min beside the top, the top 2 h 3 min from synthesis to the end of its sign-off, and the whole run 3 h 20 min) |
| `make handoff`, `make handoff-bad` | every level's views gathered into `build/handoff` with a manifest of sizes, checksums and the commit; the same collection on views missing or not written from the final databases, each of which must fail |
| `make tile-power` | power per 50 um bump tile across the levels, from the final databases and sign-off runs |
| `make check-final` | floorplan, scan and SLVT targets of every level on the final databases |
| `signoff run signoff/samfya_pf.toml --only lock,design,bench` | the bench on the RTL |

The test command is `make ci`. Build results go to `build/`, which you can
make a link to a cache folder.

## Where things are

| Path | Contents |
|---|---|
| `doc/spec.rst` | specification: structure, partitions and their ports, memories, clocking, reset, scan, budgets |
| `doc/interface.rst` | everything at the pins: ports, formats, cycle rules, registers, counters, reset |
| `doc/design_review.rst` | review findings with their fixes and the runs that cover them |
| `doc/release_notes.rst` | Release 1.0: what is delivered, the signed-off state, open items and known limits |
| `doc/integration.rst` | outline, pins, clock, reset, budgets, scan and power for chip integration |
| `doc/floorplan.rst`, `doc/floorplan_top.rst` | partition and top floorplans, pin places and port budgets |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the macro models |
| `tb/` | top-level testbench and reference model |
| `tests/` | the bank's own testbench, the scan shift and four-state benches, and the bad-input cases of the project's checks |
| `constraints/` | SDC per level: the flow's, and one per sign-off mode |
| `flow/` | the Tcl flow on OpenROAD-flow-scripts, one folder per level |
| `scripts/` | the project's own checks and the landing script |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | table of runs and a record of each run that decided something |
