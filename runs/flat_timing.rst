Flat timing across the hierarchy
================================

The top and its five partitions are timed as one netlist in OpenSTA, one
mode and one corner in each session. ``scripts/flat_timing.sh MODE
CORNER`` (``func`` or ``shift``, ``slow`` or ``fast``) links the final
netlists of ``samfya_pf``, ``pf_bank`` (as ``u_bank0`` to ``u_bank3``) and
``pf_builder`` (as ``u_builder``), reads the top's SPEF and then each
partition's SPEF with ``read_spef -path`` for every copy, and times the
design with the mode's constraints and the corner's NLDM libraries, the
SRAM views included. The clock then runs from the top's ``clk`` port
through each partition's clock pin to every register, so paths inside a
partition and across its edge are timed by the top's clock and tree.

Inputs and outputs
------------------

============= ================================================================
Input         Where the driver takes it
============= ================================================================
netlists      ``build/NAME/results/6_final.v`` of each level
parasitics    ``build/NAME/views/NAME_CORNER.spef`` where it exists and is not
              older than the netlist, else ``build/NAME/results/6_final.spef``
libraries     the platform's ``WC_NLDM_LIB_FILES`` or ``BC_NLDM_LIB_FILES`` and
              the top's memory views, as the flow's make files list them
constraints   ``constraints/samfya_pf_flat_func.sdc`` in ``func``,
              ``constraints/samfya_pf_flat_shift.sdc`` in ``shift``
============= ================================================================

Every input is copied to ``build/flat_timing/MODE_CORNER/inputs`` before it
is read, with its date and checksum in ``manifest.txt``, since other runs
rebuild the originals. The reports in the same folder are the worst 20
setup and hold paths, ``check_setup.rpt``, ``annotation.rpt``, every clock
sink's arrival (``clock_arrivals.rpt``), ``clock_skew.rpt`` and the
partition edges (``partition_edges.rpt``, below). The last line printed,
also in ``summary.txt``, is the verdict with its figures.

A run passes only when all of these hold:

* every level's netlist and SPEF exists, every partition instance is
  linked to its netlist, and every leaf cell has a library cell;
* no SPEF gives a warning, and at every level at least 99% of the drivers
  that have a load are annotated;
* no register is unclocked, no endpoint is unconstrained and there is no
  combinational loop;
* setup and hold slack are at least 0;
* over every register and SRAM clock pin of every level, on the gated and
  ungated trees alike, the latest clock arrival (insertion delay) is at
  most the specification's 595 ps and the latest minus the earliest
  (skew) at most its 100 ps.

Arrivals come from the late analysis with its 5% derate, rising edge, from
the clock edge at ``clk``. They include the BUFx2 that the SDC puts on
every input, ``clk`` among them. The script prints when ``clk`` reaches
its first cells, which shows that driver's share. The worst skew between
launching and capturing registers of real paths (``report_clock_skew``)
is printed beside it, and each of the worst five setup and hold paths is
listed with the clock arrival at both ends.

Runs on the final netlists
--------------------------

The top is not routed, so no run on final netlists can pass. At the first
run ``pf_bank`` was not routed either, and at the second ``pf_builder``
was being rebuilt. Each run stopped before sta with the missing files:

======= ====== ============================================================= =======
Mode    Corner Missing                                                       Verdict
======= ====== ============================================================= =======
func    slow   samfya_pf netlist and SPEF, pf_bank netlist and SPEF          FAIL
func    fast   the same                                                      FAIL
shift   slow   the same                                                      FAIL
shift   fast   the same                                                      FAIL
all     both   samfya_pf netlist and SPEF, pf_builder netlist (second round) FAIL
======= ====== ============================================================= =======

Development runs
----------------

To exercise the script before the top is routed, ``--placed`` stands a
level's placed database in for a missing final netlist. The driver copies
``results/3_place.odb`` to ``build/flat_timing/placed/NAME``, writes its
netlist without physical-only cells and estimates its parasitics from
placement, all in OpenROAD. Such a run always fails with "incomplete: top
parasitics missing".

The placed top has no clock tree: ``clk`` drives 71 cells and the five
partition clock pins from the port's BUFx2 unbuffered, so every clock
figure below is several nanoseconds and says nothing about the design.
The runs show that all levels link, that the parasitics of the routed
partitions stitch to the top's across the partition edges, and that every
register of every level is clocked and every endpoint timed in both
modes.

===== ===== ====== ========== ========== ================ ======== ======== ==========
Round Mode  Corner Setup (ps) Hold (ps)  Failing          Ins (ps) Skew(ps) Unconstr.
===== ===== ====== ========== ========== ================ ======== ======== ==========
1     func  slow   -7,453.7   -7,843.1   24,884 / 27,052  10,510   8,981    0
1     func  fast   -4,739.9   -5,430.3   22,493 / 28,773  6,636    5,901    0
1     shift slow   +1,435.3   -7,809.7   0 / 27,049       10,510   8,981    0
1     shift fast   +4,149.1   -5,425.8   0 / 28,787       6,636    5,901    0
2     func  slow   -8,408.2   -6,284.3   21,073 / 21,348  9,719    7,691    0
2     func  fast   -4,459.2   -4,334.3   8,639 / 22,960   5,948    5,164    0
2     shift slow   +480.8     -6,272.0   0 / 21,343       9,719    7,691    0
2     shift fast   +4,429.8   -4,334.3   0 / 22,978       5,948    5,164    0
===== ===== ====== ========== ========== ================ ======== ======== ==========

In round 1 the builder was routed (its database of 01:20) and the bank
and top were placed, 97,198 leaf cells in all. In round 2 the bank was
routed (02:57) and the builder and top were placed, 106,402 leaf cells.

Failing counts are setup / hold endpoints. Every run failed. Each session
took about a minute on four threads. In the second round the top's
parasitics and the bank's were annotated at 100% of the drivers that have
a load, for example::

   flat_timing: parasitics of samfya_pf  100.00% of  11533 drivers
   flat_timing: parasitics of u_bank0    100.00% of  19220 drivers
   flat_timing: 0 unclocked register pins, 0 unconstrained endpoints, 0 loops

Order of the SPEF files
-----------------------

The first trial read the partitions' SPEF files before the top's. The
report then found 2,975 partially annotated drivers, every top net into a
partition had no wire delay (the hold buffer at the builder's
``evt_data[47]`` saw the top driver's slew unchanged) and the net's
capacitance was the top's 0.84 fF alone. OpenSTA starts a new parasitic
network for each net that a file read at the top names, which throws away
the partition's part of a boundary net read before it. With the top's
file read first, the same net carries 2.36 fF, the builder's 1.52 fF
included, and no driver is partially annotated. The script reads the
top's file first.

Clock gates in shift mode
-------------------------

``constraints/samfya_pf_shift.sdc`` holds ``scan_en`` at 1 on the port.
The constant then reaches the SE pin of every ``ICGx1_ASAP7_75t_R``, the
condition of one of its conditional CLK to GCLK fall arcs becomes true,
and OpenSTA disables the unconditional arc, the only one that passes a
rising edge. Timed flat with that SDC (first round, fast corner), every
register behind a clock gate lost its clock::

   flat_timing: 0 unclocked register pins, 22743 unconstrained endpoints, 0 loops

``constraints/samfya_pf_flat_shift.sdc`` sources the top's SDC at 10 ns,
holds SE at 1 on the scan flops' pins instead, and leaves ``scan_en`` as
a static signal at the clock gates with a false path to their SE pins,
since it does not change while the chains shift. The same run then had no
unconstrained endpoint. The check of unconstrained endpoints and the
check for sinks without a clock arrival both fail a run that meets this
again.

Partitions' own clock spread
----------------------------

Because the top's tree is missing, the partitions' trees were measured
alone, in the same way, from their own functional SDC (which also drives
``clk`` from a BUFx2) and routed parasitics. The builder is the database
of 01:20, before its current rebuild.

========== ====== ================ ============ ===================
Partition  Corner Sinks (ps)       Spread (ps)  First cells (ps)
========== ====== ================ ============ ===================
pf_builder slow   315.8 to 451.3   135.5        56.0 to 72.6
pf_builder fast   188.0 to 284.8   96.8         22.2 to 38.3
pf_bank    slow   271.1 to 399.3   128.2        54.7 to 68.8
pf_bank    fast   162.7 to 249.5   86.8         22.2 to 36.0
========== ====== ================ ============ ===================

Each partition alone already spreads more than the specification's 100 ps
at the slow corner. In the bank the five SRAM clock pins are the earliest
sinks (271.1 to 297.1 ps against flops up to 399.3 ps). The builder's
latest sink at 451 ps leaves about 144 ps of the 595 ps for the top's tree
up to ``u_builder/clk``. Unless the partition trees are balanced, flat
timing will fail on skew whatever the top's tree does.

Failure on a bad input
----------------------

To show the annotation check, a scratch build folder
(``BUILD=build/flat_timing/bad_input``) held the builder's final netlist
with only the first 13,129 of the 26,259 nets of its SPEF, and the top and
bank placed. ``BUILD=build/flat_timing/bad_input bash
scripts/flat_timing.sh func slow --placed`` reported::

   flat_timing: parasitics of samfya_pf   97.88% of  11441 drivers
   flat_timing: failed: parasitics annotate only 97.88% of the drivers of samfya_pf
   flat_timing: parasitics of u_builder   50.70% of  26142 drivers
   flat_timing: failed: parasitics annotate only 50.70% of the drivers of u_builder

and failed with both reasons besides the timing ones. The top's share
fell too, because the top's nets into the builder lost their loads' side.
An sta error also fails a run: an early version of the script stopped on
``Error 100: ... unsupported object type Port`` and the driver printed
``FAIL ... sta stopped (exit 1)`` with that line. When the top was
rebuilt during the second round, a ``--placed`` run failed naming
``build/samfya_pf/results/3_place.odb``.

Port budget reference
---------------------

The top's own sign-off sees the partitions as views, so its port budgets
count from the mean clock arrival at the top's registers. Timed flat with
the top's SDC, ``at_mean_arrival`` took every register of every level
instead. On the fourth build that mean was 516.2 ps at SS against 451.8 ps
for the top's registers (midway between early and late), because the
partitions' sinks arrive later than the top's, and the reference register
it chose sat at 555.4 ps (late). ``burst_ready`` and ``reg_req`` then
failed into the top's own clock gates, with their 500 and 555 ps counted
from a bank flop::

     -22.8 ps  burst_ready
               to u_regs.g_design_counter[1].u_counter.u_count_gate.u_icg/ENA
     -21.8 ps  reg_req
               to u_regs.u_stage_gate.u_icg/ENA

The flat constraints (``constraints/samfya_pf_flat_func.sdc`` and
``constraints/samfya_pf_flat_shift.sdc``) now name the partition
instances, and ``constraints/samfya_pf.sdc`` then takes the reference from
the top's registers alone (``constraints/flat_reference.tcl``), as the
top's sign-off does. The run prints both means, and fails when the flat
constraints set no such reference (seen with the top's own functional SDC
read flat)::

   flat_timing: port budgets count from the top's registers, mean 451.8 ps over 2924, reference u_regs.reg_rdata[5]$_SDFF_PN0_/CLK
   flat_timing: mean over every level's registers 516.2 ps

At FF the two means are 273.1 and 331.6 ps. Once the levels are balanced
to the clock plan they should lie within a few ps. Until then the change
moves every port budget of the top about 60 ps earlier, which eases setup
at the inputs and hold at the outputs. The two port paths into the clock
gates pass with it, but those gates are still clocked 200 to 250 ps ahead
of the top's mean (194.4 and 254.4 ps), which the top's tree must fix.

Partition edges
---------------

``partition_edges.rpt`` lists, for each of ``u_bank0`` to ``u_bank3`` and
``u_builder``, the worst setup and hold slack of the paths that enter and
leave the partition, by interface group. A group is a port prefix (``wr``,
``rsp`` and so on), and ports that reach a clock gate's enable form groups
of their own (``wr_gate``): the partition's own gates for inputs and the
top's for outputs. Paths through a port's loads inside the partition enter
it, and paths through its loads outside leave it. Each row also gives the
partition's mean flop arrival, the clock at both ends of the group's worst
setup path, and the arrival at the port after the mean (for an output, the
latest arrival that the path outside allows). The last lines summarize
each partition::

   flat_timing: edge of u_bank0   entering setup   -11.0 hold    99.0, leaving setup   108.9 hold   141.3 ps (partition_edges.rpt)
   flat_timing: edge of u_builder entering setup    -7.9 hold    87.0, leaving setup   329.8 hold    46.7 ps (partition_edges.rpt)

``scripts/budget_table.py`` turns the reports of the functional runs at SS
and FF into the slack columns of Partition budgets.

Fourth build, before and after
------------------------------

The same netlists and SPEF of the fourth build were timed before and after
the reference and the edge report were added, on two threads in a build
folder of their own. The clock figures do not change.

===== ====== ==================== ==================== ===================== ==================
Mode  Corner Setup before (ps)    Setup after (ps)     Hold before (ps)      Hold after (ps)
===== ====== ==================== ==================== ===================== ==================
func  slow   -22.8 (16 endpoints) -11.0 (13 endpoints) +23.6                 +24.9
func  fast   +212.8               +275.6               -33.0 (235 endpoints) -3.9 (4 endpoints)
shift slow   +8,866.2             +8,878.0             +23.6                 +24.9
shift fast   +9,101.8             +9,164.6             -33.0 (235 endpoints) -3.9 (4 endpoints)
===== ====== ==================== ==================== ===================== ==================

Every run still fails on skew (197.4 ps at SS, 165.7 ps at FF) and, at SS,
on insertion (619.7 ps). What is left of setup is the request station's
``wr_index_q`` into the banks' write buffer gates (-11.0 ps) and the
response station's ``valid_q`` into the builder (-7.9 ps), both at the top's
drivers (see Partition budgets). What is left of hold at FF is the
configuration registers into the builder (-3.9 ps at
``u_builder/u_filter.victim_age_limit[3]``), launched at 279.5 ps and
captured at 374.7 ps, which is the top's tree running early. The output
ports' hold misses before the change (``scan_out[0]``, ``burst_data``) are
gone only because the reference moved. They must be measured again once
the trees are balanced.

Each run took about 90 s. The partition views' clock latency was checked
on the way. The views are written from each partition's routed database
with its own extracted parasitics, with the driving cell taken off the
clock port (``flow/lib/views.tcl``). The bank's view gives 316.3 ps rise,
which is its latest flop at SS without the 5% derate (332.1 ps derated,
from 265.1 ps, mean 294.4 ps), so the top builds its tree against the
partition's latest sink, not its mean.

Not run
-------

* Flat timing of the final design: the top is not routed, and the
  builder and the bank were not final at the same time.
* Per-corner SPEF of the top and the bank: none exists yet. The builder's
  views folder held the same extraction for each corner.
* Gated and ungated sinks are judged together, as the limit asks, and
  are not reported apart.
* The partition edges are reported but do not decide the verdict. Their
  paths are among those that the setup and hold checks judge.

Sixth build
-----------

This is the flat timing of the sixth build (``sixth_build.rst``), the
``make signoff`` run in which every level reached SIGNOFF PASS, read from
``make flat-timing`` in that run: the top's and each partition's routed
netlist with the parasitics that each level extracted from its own wires,
four runs (functional and shift mode, SS and FF). Port budgets count from
the mean clock arrival at the top's registers, as the top's sign-off
counts them; the mean over every level's registers is printed beside it::

   flat_timing: port budgets count from the top's registers, mean 456.2 ps over 2924, reference u_intake.intake_data[32]$_DFF_P_/CLK
   flat_timing: mean over every level's registers 475.1 ps

At FF the two means are 287.2 and 307.8 ps.

========== ========== ============ ========== ============ ========== ==========
Mode       Corner     Setup WNS    Failing    Hold WNS     Insertion  Skew
========== ========== ============ ========== ============ ========== ==========
func       SS         -10.6 ps     2          +21.5 ps     544.7 ps   96.4 ps
func       FF         +278.7 ps    0          +3.3 ps      357.1 ps   81.3 ps
shift      SS         +8,878.4 ps  0          +21.5 ps     544.7 ps   96.4 ps
shift      FF         +9,167.7 ps  0          +3.3 ps      357.1 ps   81.3 ps
========== ========== ============ ========== ============ ========== ==========

Clock sinks per level (late arrival, ps):

============================ ====== ================ ================
Sinks                        Count  SS               FF
============================ ====== ================ ================
``samfya_pf`` flops          2,924  448.3 to 539.4   275.8 to 351.0
``u_bank0`` to ``u_bank3``   5 each 514.8 to 531.1   334.4 to 348.0
SRAMs
``u_bank0`` to ``u_bank3``   2,917  488.8 to 544.7   317.0 to 357.1
flops                        each
``u_builder`` SRAMs          12     504.1 to 528.8   318.3 to 338.6
``u_builder`` flops          3,949  478.8 to 532.1   300.5 to 349.7
============================ ====== ================ ================

Worst slack of the paths across each partition's edge, functional mode
(setup at SS, hold at FF, ps):

============= ================ =============== ================ ===============
Partition     Entering, setup  Entering, hold  Leaving, setup   Leaving, hold
============= ================ =============== ================ ===============
``u_bank0``   +3.5             +48.1           +270.1           +13.0
``u_bank1``   +28.6            +50.9           +229.9           +8.7
``u_bank2``   +53.7            +47.2           +323.3           +30.8
``u_bank3``   -10.6            +49.9           +304.8           +29.3
``u_builder`` +79.5            +30.6           +327.7           +14.8
============= ================ =============== ================ ===============

The two failing endpoints are write-buffer entry gates of ``u_bank3``,
reached from the request station's ``bank_lkp_valid[3]`` through two of
the top's hold buffers (``sixth_build.rst``, Project scripts). The
partition budget tables ("Partition budgets", section Budgets and flat slack) carry the same
slack per interface and per bank place.

Not timed: the typical corner, and the shift mode's edges per partition,
which the script reports but this record leaves out.

Seventh build
-------------

This is the flat timing of the seventh build (``seventh_build.rst``), read
from ``make flat-timing`` in its ``make signoff`` run, on the final routed
databases of all three levels. The views that the top was built against
now carry the partitions' derates in their input checks
(``view_checks.rst``). All four runs pass::

   flat_timing: port budgets count from the top's registers, mean 471.6 ps over 2924, reference u_regs.g_bank_counters[1].u_wb_drops.count[1]$_SDFF_PP0_/CLK
   flat_timing: mean over every level's registers 495.4 ps

At FF the two means are 293.5 and 317.5 ps.

========== ========== ============ ========== ============ ========== ==========
Mode       Corner     Setup WNS    Failing    Hold WNS     Insertion  Skew
========== ========== ============ ========== ============ ========== ==========
func       SS         +23.0 ps     0          +21.5 ps     569.1 ps   95.6 ps
func       FF         +283.2 ps    0          +3.3 ps      369.0 ps   78.7 ps
shift      SS         +8,912.0 ps  0          +21.5 ps     569.1 ps   95.6 ps
shift      FF         +9,172.2 ps  0          +3.3 ps      369.0 ps   78.7 ps
func       TT         +210.3 ps    0          +12.5 ps     440.5 ps   83.4 ps
shift      TT         +9,099.3 ps  0          +12.5 ps     440.5 ps   83.4 ps
========== ========== ============ ========== ============ ========== ==========

The typical corner was run after the sign-off run, on the same databases,
with ``make -f flow/top.mk flat-timing-typical``. The worst setup path at
SS (+23.0 ps) lies inside a bank, as in the bank's own sign-off.

Clock sinks per level (late arrival, ps):

============================ ====== ================ ================
Sinks                        Count  SS               FF
============================ ====== ================ ================
``samfya_pf`` flops          2,924  473.5 to 529.8   290.3 to 334.6
``u_bank0`` to ``u_bank3``   5 each 538.5 to 555.5   346.2 to 360.1
SRAMs
``u_bank0`` to ``u_bank3``   2,917  512.5 to 569.1   328.8 to 369.0
flops                        each
``u_builder`` SRAMs          12     521.1 to 545.9   325.6 to 345.9
``u_builder`` flops          3,949  495.8 to 549.2   307.8 to 357.0
============================ ====== ================ ================

Insertion delay rose from 544.7 to 569.1 ps at SS against the sixth build,
within the 595 ps limit, and skew stays within 100 ps at 95.6 ps. Both rest
on the top's tree, which this build rebuilt from synthesis.

Worst slack of the paths across each partition's edge, functional mode
(setup at SS, hold at FF, ps):

============= ================ =============== ================ ===============
Partition     Entering, setup  Entering, hold  Leaving, setup   Leaving, hold
============= ================ =============== ================ ===============
``u_bank0``   +69.0            +49.2           +267.5           +35.7
``u_bank1``   +26.4            +49.0           +184.7           +32.0
``u_bank2``   +76.6            +50.2           +333.6           +33.4
``u_bank3``   +57.7            +55.0           +293.8           +34.3
``u_builder`` +109.2           +20.1           +349.8           +15.1
============= ================ =============== ================ ===============

The sixth build's two failing paths, from ``bank_lkp_valid[3]`` into
``u_bank3``'s write-buffer gates, now have +57.7 ps. The partition budget
tables ("Partition budgets", section Budgets and flat slack) carry the
same slack per interface and per bank place.

Eighth build
------------

This is the flat timing of the eighth build (``eighth_build.rst``), read
from ``make flat-timing`` in its ``make signoff`` run, on the final routed
databases of all three levels. Its partitions equal the seventh build's,
and its top was built again with the whole-level ECO route. All four runs
pass::

   flat_timing: port budgets count from the top's registers, mean 471.9 ps over 2924, reference u_regs.g_bank_counters[2].u_wb_merges.count[30]$_SDFF_PP0_/CLK
   flat_timing: mean over every level's registers 495.5 ps

At FF the two means are 293.7 and 317.6 ps.

========== ========== ============ ========== ============ ========== ==========
Mode       Corner     Setup WNS    Failing    Hold WNS     Insertion  Skew
========== ========== ============ ========== ============ ========== ==========
func       SS         +23.0 ps     0          +21.5 ps     569.6 ps   97.2 ps
func       FF         +282.7 ps    0          +3.3 ps      369.6 ps   79.8 ps
shift      SS         +8,912.0 ps  0          +21.5 ps     569.6 ps   97.2 ps
shift      FF         +9,171.7 ps  0          +3.3 ps      369.6 ps   79.8 ps
func       TT         +209.2 ps    0          +12.5 ps     441.1 ps   84.7 ps
shift      TT         +9,098.2 ps  0          +12.5 ps     441.1 ps   84.7 ps
========== ========== ============ ========== ============ ========== ==========

The typical corner was run after the sign-off run, on the same databases,
with ``make -f flow/top.mk flat-timing-typical``. The worst setup path at SS (+23.0 ps) and the worst hold path at FF
(+3.3 ps) lie inside a bank, as in the bank's own sign-off.

Clock sinks per level (late arrival, ps):

============================ ====== ================ ================
Sinks                        Count  SS               FF
============================ ====== ================ ================
``samfya_pf`` flops          2,924  472.4 to 528.5   289.8 to 332.3
``u_bank0`` to ``u_bank3``   5 each 538.7 to 556.0   346.4 to 360.6
SRAMs
``u_bank0`` to ``u_bank3``   2,917  512.8 to 569.6   329.0 to 369.6
flops                        each
``u_builder`` SRAMs          12     520.5 to 545.2   325.0 to 345.4
``u_builder`` flops          3,949  495.2 to 548.6   307.3 to 356.5
============================ ====== ================ ================

Skew rose from 95.6 to 97.2 ps at SS against the seventh build, within the
100 ps limit, and insertion delay from 569.1 to 569.6 ps (limit 595 ps).
The partitions are unchanged, so both moves come from the top's tree and
its routing: the top's earliest flop arrives 1.1 ps earlier and the banks'
latest flop 0.5 ps later.

Worst slack of the paths across each partition's edge, functional mode
(setup at SS, hold at FF, ps):

============= ================ =============== ================ ===============
Partition     Entering, setup  Entering, hold  Leaving, setup   Leaving, hold
============= ================ =============== ================ ===============
``u_bank0``   +65.8            +52.3           +272.7           +32.3
``u_bank1``   +65.7            +50.4           +227.3           +32.4
``u_bank2``   +78.1            +50.0           +333.1           +32.3
``u_bank3``   +50.5            +52.4           +304.3           +33.6
``u_builder`` +109.7           +21.2           +347.4           +18.3
============= ================ =============== ================ ===============

The partition budget tables ("Partition budgets", section Budgets and
flat slack) were written again from these runs and carry the same slack
per interface and per bank place.

Tenth build
-----------

The tenth build (``tenth_build.rst``), from which release 1.0 is taken,
gave the same flat timing as the eighth build above. Its ``make
flat-timing`` in the ``make signoff`` run and ``make -f flow/top.mk
flat-timing-typical`` after it printed the same six summary lines, the
same port budget references and means (471.9 ps at SS, 358.4 ps at TT,
293.7 ps at FF over the top's 2,924 registers), and the same clock sink
ranges per level. The partition budget tables written again from its
``partition_edges.rpt`` at SS and FF differ from the ninth build's tables
in the run's name alone, so the worst slack across each partition edge is
as in the table above. What was not timed is as before: the typical
corner only as a report outside ``make signoff``, and no corner but the
kit's one set of extraction rules.
