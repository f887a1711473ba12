Fifth build
===========

The fifth build took the partitions from synthesis and the top from its
floorplan on the flow of the clock and budget changes (commits from the
partition budgets up to the ECO stop rule), in a build folder of its own.
It carries the derived partition budgets (``doc/budgets.rst``), the
bank's and builder's new clock steps with M6 at full capacity in their
global route, the top's balanced tree (``clock_levels.rst``) and the top's
slew buffers at global route (``top_slew.rst``). Threads: 3 for the
partitions to global route, 3 for the bank's detailed route and 10 for the
builder's, 4 for the views, 11 for the top, sign-off ``-j 2`` for each
partition.

Partitions
----------

=============================== ================= =================
Figure                          ``pf_bank``       ``pf_builder``
=============================== ================= =================
sign-off                        FAIL (slack)      FAIL (electrical)
setup, SS                       +22.9 ps          +18.8 ps
hold, FF                        -6.8 ps (8)       +4.4 ps
clock skew (sign-off)           52.0 ps           56.2 ps
clock latency, SS               343.1 ps          365.5 ps
port skew                       28.3 ps           30.5 ps
clock slew                      47.1 ps           44.2 ps
static IR drop                  0.465%            0.316%
slew pins over 320 ps, SS       0                 19 (worst 333 ps)
=============================== ================= =================

On the fourth build the sign-off clock skew was 142 ps in the bank and
135 ps in the builder; both now stay near 55 ps, short of the 40 ps share
in the clock plan.

The bank's route lost 66 ps of setup against its global route (+9.8 ps
there, -56.1 ps in the final report). The worst path ran from
``u_update.head_pointer`` to the tag array's ``ce_in`` through a
long-wired ``AOI21x1`` (15.1 fF, 242 ps slew) and ``INVx1`` (14.3 fF,
222 ps slew). The first ECO round sized 12 cells and brought setup to
+14.3 ps in the flow's report (+22.9 ps at sign-off). The trial build with
the old budgets on the same flow had lost only 10 ps in its route, so the
extra loss is not yet explained. M6 at full capacity in the global route
is a suspect, since the detailed router cannot use all of it over the
SRAM row, and no run has tested it.

The ECO loop then spent two rounds of about ten minutes each rerouting
databases in which nothing had changed, because a round that repairs
nothing still routed. The third round of each partition was stopped by
hand once the round before it had found nothing to repair, and ``eco.txt``
says so. The ECO script now stops such a round before routing, and the
loop ends there. The bank's first round, which sized the 12 cells, ran in
an earlier invocation whose logs were replaced when make ran the rounds
again, so ``eco.txt`` shows only the rounds that found nothing.

Left open at the partitions:

* Bank hold -6.8 ps at FF on 8 write-data pins of the tag array
  (``u_update.word[3]`` to ``u_tag.u_macro/wd_in[3]``). The SRAM's 50 ps
  hold needs buffers there, and the ECO's repair added none.
* Builder slew on 19 pins at SS (worst 333 ps at ``_20188_/A``), which the
  ECO's sizing did not reach.

Top
---

At the clock tree, on the new partition views, the top's balance report
read::

   clock balance 4_cts slow: top registers 2924, 473.9 to 512.9 ps, mean 500.0 ps
   clock balance 4_cts slow: partitions' mean midpoint 494.7 ps, top mean +5.3 ps from it
   clock balance 4_cts slow: across levels, insertion 530.8 ps (limit 595), skew 71.6 ps (limit 100)
   clock balance 4_cts fast: across levels, insertion 349.8 ps (limit 595), skew 57.5 ps (limit 100)

These figures rest on the views' latency range, not on flat timing.
At global route, the slew buffers found 131 nets over 240 ps and 77 pins
over the limit, inserted 214 buffers and left 19 nets over 240 ps and 10
pins over the limit. Functional setup after the repair was +39.4 ps (with
``scan_en`` at 0), and hold +16.9 ps at FF. Overflow was 0.

The top's detailed route ended with 0 violations. Its final report read
setup +5.3 ps at SS and hold -10.0 ps at FF with the flow's constraints
(``scan_en`` free). No ECO round was run on it in this build.

Flat timing
-----------

``scripts/flat_timing.sh`` on the routed fifth build, functional mode, 3
threads, the top's register mean as the port-budget reference::

   flat_timing: port budgets count from the top's registers, mean 460.0 ps over 2924, reference u_burst_buffer.skid_data[29]$_DFF_P_/CLK
   flat_timing: mean over every level's registers 477.7 ps
   flat_timing: 18573 clock sinks, insertion 547.7 ps at u_bank0/u_lookup.compare_core[3]$_DFF_P_/CLK, skew 91.4 ps (earliest u_regs.stage_wdata[6]$_DFF_P_/CLK)
   flat_timing: FAIL func slow: setup -41.7 ps (16 failing), hold 10.0 ps (0 failing), insertion 547.7 ps, skew 91.4 ps, unconstrained 0: setup slack -41.7 ps
   flat_timing: FAIL func fast: setup 271.7 ps (0 failing), hold -6.8 ps (33 failing), insertion 360.2 ps, skew 76.6 ps, unconstrained 0: hold slack -6.8 ps

=================== ================= =================
Figure              Fourth build      Fifth build
=================== ================= =================
skew, SS            197.4 ps          91.4 ps
skew, FF            165.7 ps          76.6 ps
insertion, SS       619.7 ps          547.7 ps
setup, SS           -22.8 ps (16)     -41.7 ps (16)
hold, FF            -33.0 ps (235)    -6.8 ps (33)
=================== ================= =================

The clock now meets the specification's 100 ps and 595 ps across both
levels in both functional runs. The two means lie 17.7 ps apart at SS and
21.8 ps at FF. Setup still fails on the same class of path as before: the
request station's ``wr_index_q`` (an ``SDFHx1``) drives 25.6 fF of wire to
the banks with 331 ps of slew and 186 ps of delay, into the write buffer's
entry gates. The slew buffers at global route did not pick this net, since
it read under their 240 ps target there. The hold misses at FF are the
bank's own tag-array write-data pins (8 per bank) and one more.

Top sign-off
------------

``signoff run signoff/samfya_pf.toml -D build=build -j 8 --record`` on the
routed top before any ECO round::

   SIGNOFF FAIL samfya_pf (not signed off): 25 passed; failed: slack, clocks, levels; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

DRC, LVS, routing, static IR drop and the outline goal pass. What fails:

* Slew: 73 pins over 320 ps at SS and 8 at TT and FF, worst 686 ps at
  ``grt_slew_06497/A``, which is the input of one of the buffers that the
  global-route step inserted. A ``BUFx12f`` meant to stand beside its
  driver loads that driver's wire with its large input, and where it was
  legalized away from the driver, the wire to it is long. The step needs
  a smaller first buffer and a check of where each buffer lands. Not yet
  traced net by net.
* Hold -1.0 ps at FF on one scan input path (``scan_in[2]`` to a response
  station flop's SI).
* Clock slew 75.3 ps at TT on two response station flops (limit 60 ps).
* Levels: the partitions' own runs fail (above).

The top's ECO round, which sizes and buffers on the extracted wires, was
not run on this build.

Not run in this build: the shift-mode flat runs, the top's ECO round, scan shift
at every level, check-final, the hand-off and the four-state simulation.
