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

Not run in this build: the top's detailed route was still running when
this record was written, so the top's routed figures, its ECO, sign-off,
flat timing and scan shift are not here.
