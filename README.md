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

![Samfya-PF top level, routed in the slew trial on the fifth build's clock tree (runs/eco_slew_hold.rst): the builder under the burst pins, four banks two by two, the crossbar on M7 over the banks' inner ends](runs/pictures/samfya_pf_routed_slew_trial.png)

**Status: not signed off.** The RTL is frozen (`doc/spec.rst`, RTL
freeze). The fifth build (`runs/fifth_build.rst`) carries the new clock
plan and the partition budgets (`doc/budgets.rst`). Its clock meets the
specification across both levels in flat timing (skew 91.4 ps at SS and
76.6 ps at FF, insertion 547.7 ps), against 197.4 ps and 619.7 ps before.
Its partitions fail sign-off on one check each: the bank on hold
(-6.8 ps at FF on the tag array's write-data pins) and the builder on
slew (19 pins at SS, worst 333 ps). Flat timing fails on setup
(-41.7 ps at SS, the request station's `wr_index_q` into the banks'
write-buffer gates) and on the bank's hold. The fourth build's partitions
passed sign-off and its top reached SIGNOFF OPEN on slew alone
(`runs/top_signoff.rst`, Fourth build, with its layout in
`runs/pictures/samfya_pf_routed_fourth.png`). On the flow of commit
`b57938c`, trials on copies of the fifth build's databases
(`runs/eco_slew_hold.rst`) closed the partitions' misses: the bank's ECO
round buffered its hold misses (+2.6 ps at FF) and the builder's split its
wide net (no slew pin over), and each whole sign-off run then failed only
on the pending row that it no longer needed. The top, routed again on
that flow, read 3 slew pins over the limit at SS (worst 345.5 ps, against
73 and 686 ps), hold +0.8 ps and clock slew 35.0 ps; after its ECO round,
no slew pin over, setup +44.3 ps and hold +7.4 ps, with slack, clocks and
electrical passing in a timing-only sign-off run. No make signoff run
from an empty build folder has been made on that flow, so these are
trials, not a signed-off build. Every open item is in `signoff/pending`
with its figure.

## Targets and results

Figures come from the runs named, each recorded in `runs/`. The partitions' figures come from the flow of commit `b4ce158`, and were repeated by a rebuild with that of commit `d5c08f6`. The top's come from its fourth build, with the flow of commit `515868f`, except where a row names the fifth build (flow of commit `82e8101`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| sustained event rate | 100 per 100 cycles | 100 | bench `test=workload` |
| sustained burst rate | 100 per 100 cycles | 100 | bench `test=workload` |
| event to burst latency, uncontended | at most 11 cycles | 9 | bench `test=latency` |
| bench runs | all pass | 12 of 12 | `bench_and_mutants.rst` |
| coverage, lines and branches | 90% | 100%, 100% | signoff coverage, top |
| mutants caught | the locked shares (85% of all) | top 96.7% and 90%; bank 86.7% and 90%; builder 86.7% and 85% | signoff mutants, `bench_and_mutants.rst` |
| setup and hold at SS and FF, routed | no negative slack | bank +18.9 and +1.0 ps; builder +12.8 and +5.7 ps; top +19.1 and +4.2 ps | `bank_signoff.rst`, `builder_route.rst`, `top_signoff.rst` |
| slew, routed | 320 ps at every corner | partitions clean; top 13 pins over at SS and 5 at TT, fourth build (open); trial on the fifth build's tree with the flow of `b57938c`: builder clean, top 3 pins over at SS, worst 345.5 ps, before its ECO round, 0 after it | `top_signoff.rst`, `eco_slew_hold.rst` |
| logic after an SRAM read | at most 650 ps | routed at SS, fourth build: `fakeram_256x64` 307.5 ps, `fakeram7_256x34` 583.4 ps, `fakeregfile_64x64` 609.3 ps, `fakeregfile_128x64` 489.0 ps | `make sram-read` |
| starting utilization | bank 52%, builder 54% | 51.9%, 54.0% | `make bank-check`, `make builder-check` |
| outline | near 2:1 | 393.8 x 196.8 um (2.00), frozen | `doc/spec.rst`, RTL freeze |
| plain top channels | at most 12 um | 11.88 um | `make top-check` |
| pin edge and order | north edge, slice order | 438 of 438 | `make top-check` |
| SLVT share | at most 25% | 0.0% bank, 0.1% top, placed; 0.6% bank, 0.3% builder, 1.1% top, final | `make bank-check`, `make top-check`, `make check-final` |
| control outputs after reset, four-state | never unknown | 0 of 3,020 checks unknown | `make four-state` |
| scan chains shifted | every chain, every level | 4, 5 and 24 chains flush; 24 on the routed top, fourth build | `scan_shift.rst`, `top_signoff.rst` |
| cells | about 113,000 | 88,590 synthesized, `WB_DEPTH` 6 | `doc/spec.rst`, Size |
| top global route | no overflow | 632 after ten rounds; 0 after nineteen; 0 in the fourth build (9.57%) | `crossbar.rst`, `top_route_trial.rst`, `top_signoff.rst` |
| top detailed route | no violation | 0, fourth build | `top_signoff.rst` |
| partition routing, DRC and LVS | clean | 0 router violations, DRC 0 and LVS pass in both | `bank_signoff.rst`, `builder_route.rst` |
| static IR drop | 2.5% top, 0.5% partitions | bank 0.457%; builder 0.312%; top 2.23% VDD and 1.81% VSS, fourth build | `bank_signoff.rst`, `builder_ir.rst`, `top_signoff.rst` |
| clock skew, insertion delay | 100 ps, 595 ps across both levels | 91.4 ps and 547.7 ps at SS, 76.6 ps at FF, fifth build's flat runs (197.4 ps and 619.7 ps on the fourth) | `fifth_build.rst`, `clock_levels.rst` |
| flat timing | sign-off | fails: setup -41.7 ps at SS, hold -6.8 ps at FF, fifth build, functional mode; trial on the flow of `b57938c`: setup -0.4 ps at SS (2 endpoints), hold +3.3 ps at FF, shift mode passes | `fifth_build.rst`, `flat_timing.rst`, `eco_slew_hold.rst` |
| bump tile placement rules | at most two `fakeram_256x64` a tile, register files over two tiles or more | both hold, fourth build (power per tile reported, worst 20.6 mW) | `tile_power.rst` |

## Using the repository

You need the tools of the machine image: OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with its built-in slang front end, Verilator, Icarus
Verilog, KLayout, and the `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS at every level counts as signed off. The ASAP7 kit comes with the flow scripts.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (also run by `.ci/run`): bench, coverage and mutants at the top; the bank through placement with its target check and early sign-off; early sign-off of the builder and the top on their synthesized netlists; the four-state simulation; the ECO judge's cases |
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
| `make -f flow/top.mk top-eco`, `make -f flow/top.mk top-handoff` | ECO rounds on the routed top, each kept only if the next round's timing shows it no worse; the top's hand-off views (LEF, netlist, SDC, Liberty and SPEF per corner) |
| `make -f flow/top.mk top-congestion CONGESTION_STAGE=5_1_grt` | the congestion map of a global route of the top, from the placed or the global-route stage's database |
| `make signoff NUM_CORES=7 TOP_CORES=11` | every level from a clean checkout to GDS and hand-off views (the two partitions side by side with NUM_CORES threads each, the top with TOP_CORES), sign-off of each level, then the project's own scripts (outside CI; about three and a half hours, estimated from the fifth build's stage times, since no whole run has been made on this target) |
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
| `doc/integration.rst` | outline, pins, clock, reset, budgets, scan and power for chip integration |
| `doc/floorplan.rst`, `doc/floorplan_top.rst` | partition and top floorplans, pin places and port budgets |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the macro models |
| `tb/` | top-level testbench and reference model |
| `constraints/` | SDC per level: the flow's, and one per sign-off mode |
| `flow/` | the Tcl flow on OpenROAD-flow-scripts, one folder per level |
| `scripts/` | the project's own checks and the landing script |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | table of runs and a record of each run that decided something |
