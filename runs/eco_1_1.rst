Release 1.1 ECO
===============

Release 1.1 adds CTRL.UPDATES_OFF (bit 2), changes the ID to 0x53460002,
and puts clusters of spare cells into every level. It is made as an ECO on
the signed-off databases of release 1.0, the tenth build
(``runs/tenth_build.rst``), whose folder this record's runs used as their
base. The placement and clock trees of release 1.0 stay.

The change
----------

The RTL and bench of release 1.0 stay in ``rtl/`` and ``tb/``, so that
``make`` builds the release 1.0 databases exactly as before. The change is
``eco/release_1_1.patch``, which ``make eco-sources`` applies to a copy in
``build/eco/src``. It touches ``rtl/pf_top_regs.sv`` and
``rtl/samfya_pf.sv`` of the top, the bank's tag update engine
(``rtl/pf_bank.sv``, ``rtl/pf_bank_update.sv``, and a comment in
``rtl/pf_bank_places.sv``), and the bench and reference model. The
builder keeps its RTL. ``eco/design.json`` and ``eco/designs/`` name the
patched files for sign-off. ``make eco-top-synth`` and ``make
eco-bank-synth`` synthesize the 1.1 top and bank alone into
``build/eco/synth`` and ``build/eco/synth_bank``, as the references of
the equivalence check. The bench, coverage and mutants of the change are in
``runs/bench_and_mutants.rst``, section Release 1.1.

The ECO stage
-------------

``flow/lib/eco_release.tcl`` runs once on each level, from the level's
``6_final.odb`` of release 1.0 (``make eco-bank``, ``make eco-builder``,
``make eco-top``), and writes the level's 1.1 databases in
``build/eco/LEVEL``. It does these steps:

#. Open the global routes for changes, from the guides that the released
   database keeps.
#. Make the functional change (``flow/pf_bank/eco_change.tcl`` and
   ``flow/samfya_pf/eco_change.tcl``, with the netlist procedures of
   ``flow/lib/eco_netlist.tcl``).
#. Place every new cell at the centre of its placed pins, on sites that
   only fillers and decaps held (``free_space_place`` in
   ``flow/lib/spares.tcl``). No released cell moves, and the stage stops if
   one did.
#. Plan and place the spare clusters (``plan_spare_clusters`` and
   ``place_spare_cluster``).
#. Take the fill out, destroy the wires of every net whose pins changed,
   and route those nets with the detailed router, which keeps every other
   net's released wires and may move one that is in the way.
#. Put every released filler and decap back as it was, fill the gaps with
   new fill cells (``ECO_FILLER_*``), and check that every released cell
   but the removed fill is in its place.

The flow scripts' final report and GDS merge then run on the result
(``do-6_report do-gds``). At the top, timing repair rounds that add cells
only follow (section The top and DRT-1231).

Cells added
-----------

========= ============== =========== ======================= ====================
Level     Spare clusters Spare cells Functional cells added  Fill cells removed
========= ============== =========== ======================= ====================
bank      4              68          16                      130
builder   3              51          none                    60
top       10             170         16                      see below
========= ============== =========== ======================= ====================

The removed fill cells are listed, with their reason, in each level's
``reports/9_eco_removed_fill.txt``: every one was under a new cell.
Sign-off's ``frozen`` check takes fill cells as it takes any other cell,
and passed with no exception for them.

The functional cells of the top are the UPDATES_OFF register
(``u_regs.cfg_updates_off$_SDFFE_PN0P_``, an SDFHx1 scan flip-flop clocked
from the net that clocks BURST_ENABLE and stitched into BURST_ENABLE's
chain just ahead of it), its write decode and reset (INVx1, OAI22x1,
AND2x2), a BUFx4 for the long branch to the station, the three gates on
the update valid and the RAISES and LOWERS pulses (AND2x2), and the read
path of CTRL bit 2 and the new ID (NOR3x1, NAND3x1, OR2x2, NOR2x1, NOR3x1
and a gate in front of each of ``reg_rdata[2:0]``). The change takes its
signals from nets of the release 1.0 netlist, each checked against its
driver first, so the stage stops on any other base.

The partitions
--------------

Both partitions' detailed routes ended with no violation:

============ ================================== =====================
Level        Violations after each pass          Nets new or changed
============ ================================== =====================
bank         226, 224, 216, 8, 0                 12
builder      279, 269, 279, 4, 3, 0              9
============ ================================== =====================

The violations of the first passes were not all the ECO's. On a trial of
the bank whose released nets had no guides, so that the router could move
none of them, 73 of its 226 violations lay within 1 um of a new cell
(shorts and spacing on M2 against released wires over the spares) and 153
further away, between released clock wires (clock gate outputs and their
tree nets) and the rails on M1 and M2. That trial stayed at about 220
violations through its second pass, so the stage keeps every net's guides
and lets the router move what is in the way.

Each partition's sign-off ran on its 1.1 databases with
``signoff run signoff/LEVEL.toml -D build=build/eco -D base=build`` and
gave SIGNOFF PASS, 30 checks each, among them ``frozen`` (placement, pins,
pin order, outline and logic kept; the spares are the one exception, and
the logic check counted 8 changes under it), ``equiv`` against release
1.0's synthesized netlist and ``rtl``. No ``[[allow]]`` entry was needed
for the spares.

=========================== ================= ================= ================= =================
Figure                      bank 1.0          bank 1.1          builder 1.0       builder 1.1
=========================== ================= ================= ================= =================
verdict                     PASS              PASS, 30 checks   PASS              PASS, 30 checks
cells added, moved, removed                   64, 0, 0                            48, 0, 0
nets rerouted                                 210                                 307
setup, SS                   +23.0 ps          +22.7 ps          +18.8 ps          +17.0 ps
hold, FF                    +2.5 ps           +2.4 ps           +5.2 ps           +5.2 ps
clock skew                  52.1 ps           51.3 ps           56.1 ps           56.2 ps
clock latency               343.1 ps          343.1 ps          365.5 ps          365.4 ps
power                       25.39 mW          25.39 mW          46.61 mW          46.61 mW
static IR drop              0.465%            0.465%            0.316%            0.316%
wire length                 163,716 um        163,766 um        170,172 um        170,215 um
cell area                   2,645.8 um2       2,654.0 um2       3,404.3 um2       3,410.4 um2
DRC                         0                 0                 0                 0
=========================== ================= ================= ================= =================

The 1.0 figures are those of the tenth build's sign-off runs. Sign-off
counts 64 and 48 cells added where the stage placed 68 and 51 (17 a
cluster), four and three fewer, one a cluster. The open TIEHI cell, the
one cell of a cluster without a net, is the likely reason, which was not
checked.

The partitions' views of 1.1, written by the flow's view scripts from the
1.1 databases, were compared with release 1.0's
(``scripts/compare_views.py``, in each level's ``reports/compare_views.txt``).
The abstracts are the same byte for byte. The Liberty views differ: the
cell area grows by the spares (bank 5,762.1 to 5,770.3 um2, builder
4,825.4 to 4,831.5 um2), and the largest change of any figure is 4.3 ps in
the bank and 2.2 ps in the builder, on arcs whose wires the router moved.
The top of 1.1 is timed with the 1.1 views.

The bank's tag update change
----------------------------

Release 1.1 also mends the bank's tag update rule: a record write accepted
to the head update's place from the cycle of its read step to the cycle
before its write step drops the update (Samfya-PF interface, Bank cycle
rules). The RTL change adds a flag register, ``u_update.written``, that
such a write sets and the read step clears, and both the check and the
write step read it. ``flow/pf_bank/eco_change.tcl`` makes the same change
on the release 1.0 netlist, with 16 cells: eight XNOR2 cells and two AND4
cells compare the write's place (the D pins of
``u_places.pending_index``, behind the inputs' hold buffers) with the head
update's place (the nets that the places' own compare takes), an AO33 and
an inverter form the flag's next state from the D pin of
``u_places.pending`` (the write's acceptance outside reset), an AND2 gates
the place's valid bit into the check, and two OR2 cells add the flag to
the generation mismatch on its way to the stale pulse and to the write
turn on its way to the tag array's enables. The flag is an SDFHx1 on the clock leaf of
the update engine's phase register, stitched into the bank's chain 0
between ``u_update.phase[0]`` and ``u_update.phase[2]``. The stage stops
if any of these nets has another driver, or the chain another order.

The polarity of each of the head's eight index nets was found by
evaluating its logic cone in the release 1.0 netlist against the update
slots' flip-flops and the head pointer; all eight carry the index bit
itself. Sign-off's ``equiv`` proves the result against the 1.1 bank
synthesized alone (``make eco-bank-synth``), which is why the bank's
sign-off configuration names that netlist and no longer keeps the logic
frozen.

A first version took the write from the places' compare of the pending
write with the head's place, one cycle after its acceptance, with no new
compare (6 cells). That compare then sat in front of the update slots'
clock gates, through the check, and the bank's sign-off missed setup at
SS::

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.024418 ns (at least 0), u_update.head_pointer$_SDFF_PN0_/QN to u_update.g_slot[1].u_gate.u_icg/ENA; 2 of 6215 endpoints miss, by 0.04876 ns in all

The flag is therefore set in the cycle of the write, from the write's own
place, so that the check and the write step read a flip-flop. The first
version's other layout checks that ran passed, ``equiv`` and ``frozen``
among them.

The second version ORed the flag into the generation mismatch, after the
compare, for both the stale pulse and the write step. The OR2 took 43.5 ps
on the path into the tag array's enable, and the bank missed setup
again::

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.027002 ns (at least 0), u_update.head_pointer$_SDFF_PN0_/QN to u_tag.u_macro/ce_in; 2 of 6215 endpoints miss, by 0.04517 ns in all

At the enables the flag now joins the write turn (``_09502_``, the input
of the same OR2 that the mismatch enters), which arrives early, and the
mismatch is gated only toward the stale pulse. The third version passes
(``release_1_1.rst``): its worst path is the same one at +17.1 ps, with
release 1.0's cells only.

.. image:: pictures/pf_bank_eco_cells.png
   :width: 100%

The picture shows the bank around the 16 cells (yellow) with the nearest
spare clusters (green), from the release run's database. The compare's
cells lie along the update logic above the SRAM row, each at the centre
of its pins.

The top and DRT-1231
--------------------

The top was first routed as the partitions were, keeping every released
wire. Two such routes stopped in the router's third pass (pass 2) on the
same untouched pin::

   [ERROR DRT-1231] Pin u_regs.g_bank_counters\[1\].u_upd_stale.count\[19\]$_SDFF_PP0_/D does not have access point

=============================================== ====================== ==================
Try                                             Violations per pass    End
=============================================== ====================== ==================
functional cells only, fill in place, the whole 706, 326               DRT-1231 in pass 2
level routed globally again first
functional cells and spares, fill taken out,    794, 421               DRT-1231 in pass 2
the released guides kept
=============================================== ====================== ==================

The pin is the D input of an SDFHx1 in the counter rows along the top
edge, at (304.07, 166.05) um, in orientation MX. Its row neighbours are an
AND3x1 that abuts it on the west and, 0.38 um to the east, an OAI21x1,
with a filler between them in the released layout. The nearest new cell
is more than 20 um away (the ECO's ``eco_not_id`` at (293.2, 185.8) um,
spare cluster 09 centred at (284.0, 186.8) um). The router's own pin
access step (``pin_access``), run on the released database with the fill
in place and with it taken out, finds one preferred access point for each
of the flop's five pins in both cases. The access point is therefore lost
later, inside the router's passes, and not by the fill, nor by a new
neighbour. The release 1.0 top's ECO rounds had stopped the same way on
another counter flop of these rows (``runs/top_eco_route.rst``). The cause
inside the router was not found.

The top's ECO stage therefore routes the whole level again from the kept
placement, as the release 1.0 top's ECO rounds did
(``ECO_RELEASE_ROUTE_ALL = 1`` in ``flow/samfya_pf/config.mk``): the
wires of every signal net are destroyed, the level is routed globally
from the kept placement, and the detailed router routes every net.

That whole route was tried once before the release run, on the same
placement with 6 threads. It routed in 1 h 38 min with 9,968, 1,034, 878,
28, 7, 7 and then 0 violations over its passes, like the release 1.0
top's whole-level route, whose passes went from 10,060 to 0. The run then
stopped with ``[ERROR STA-0341] incomplete command at end of file`` just
after the fill was put back, and wrote no database: OpenROAD reads its
script as it runs, and ``flow/lib/eco_release.tcl`` had been edited
during the run.

The release run's top (``release_1_1.rst``) routed the whole level in 51
minutes at 14 threads, with 0 violations left, and missed timing: setup
-43.7 ps at SS on one endpoint (``u_bank1/lkp_valid``, behind a flip-flop
whose QN ran at 327.2 ps of slew on the new wires) and hold -10.8 ps at FF
on 17, the same in the flow's final report and in sign-off's ``slack``
check, with 123 slew violations in the final report. A new route of the
whole level moves the timing of nets that the change never touched, as
it did in the release 1.0 top's ECO rounds, which needed a repair round
after their whole-level route too.

The top's stage therefore ends with timing repair rounds
(``eco_repair.txt`` in ``flow/eco.mk``): the release 1.0 top's round
machinery of ``flow/top.mk``, with ``flow/lib/eco.tcl`` under
``ECO_KEEP_PLACED = 1``. In that mode the round sizes and moves no cell,
since sign-off's ``frozen`` check keeps release 1.0's placement: it adds
hold buffers in front of the endpoints under 5 ps of hold slack, and
buffers on the nets over the slew target of 300 ps, legalizes them with
every other cell locked, and routes every net again from the guides that
the database keeps, with new guides only for the nets that changed
(``ECO_TOP_ROUTE_ALL = 1``). Each round is judged by the next one's
timing and undone if it made anything worse, as in release 1.0. A round
that kept the other wires stopped on DRT-1231 and stayed at about 500
violations after ``eco.tcl`` had routed the nets around the pin again
(``release_1_1.rst``).

After two such rounds the top met setup and hold by the partition views,
but two misses were left that the rounds did not look at: flat timing
read the crossings from the partitions into the request and response
hubs up to 8.2 ps worse at FF than the views did (hold -6.5 ps at 56
endpoints), and sign-off's clock slew at TT was 60.7 ps against 60 at
the stage registers of ``u_regs``, whose clock buffer lies 52 to 59 um
from most of its loads. The stage therefore ends with rounds that also
take the flat timing's hold lists and a slew target for register clock
pins (``ECO_FLAT_HOLD_MARGINS`` in ``flow/eco.mk``, 4 and 8 ps): each
buffers the top's endpoints under its margin of flat hold slack and
clones the driver of each register clock net over 58 ps at SS for its far
loads (``flow/lib/clock_clone.tcl``), with every released cell locked as
before. The first added one clone and 122 buffers, the second 45 buffers;
the top then passed sign-off and flat timing (``release_1_1.rst``).

The top's trial without detailed routing
----------------------------------------

Before the release run, the top's ECO stage ran once more on the tenth
build's databases with the detailed route left out (a copy of
``flow/lib/eco_release.tcl`` with its ``detailed_route`` line replaced by
a message, and ``ECO_RELEASE_ROUTE_ALL = 0``, at 8 threads), so that
everything but the wires could be judged in minutes. Its database was
judged by ``signoff run signoff/samfya_pf.toml --only ...`` and by the
project's scripts. Three faults were found and fixed:

* Sign-off's netlist reader stopped on the first run (``equiv``, ``rtl``
  and ``frozen``: ``Cannot add cell `\eco_count_lower' because a signal
  with the same name was already created``). The change had given seven
  new nets the names of the cells that drive them, and the written
  netlist then declares a wire and a cell of one name. A net that a new
  cell drives on its Y pin is now named after the cell with ``_y``, and
  ``flow/samfya_pf/eco_change.tcl`` stops on any new name that a cell or
  net already has; it was seen stopping on ``eco_read_low`` before that
  net was renamed as well.
* Flat timing failed on the 1.1 partitions (run under the release 1.0
  top): the 38 spare flip-flops of the four bank places and the builder,
  whose clock pins a TIELO holds, were 38 unclocked register pins and 38
  clock sinks without a clock. ``scripts/flat_timing.tcl`` now leaves a
  spare out of both checks only while a TIELO drives its clock pin, and
  prints how many it left out; the same run then passed (setup +22.7 ps
  and hold +21.7 ps at SS, skew 97.2 ps, insertion 569.6 ps).
  ``make flat-timing-spare-bad`` gives one bank spare an undriven clock
  net, and another a clock tied high by the cluster's TIEHI, and both
  fail on four unclocked pins (one a bank place).
* The top's ``levels`` check looks for each partition's sign-off report
  under ``build/signoff``, where release 1.1 has none. The top's
  ``[[macro]]`` entries now name the 1.1 runs
  (``$build/signoff/LEVEL/report.json``). Seen passing on the builder's
  PASS report and failing on a report of another GDS.

With these fixed, on the trial database (after the fix of the names):

* sign-off's ``frozen``, ``equiv`` and ``rtl`` passed, and so did
  ``design``, ``structure``, ``placement``, ``crossings``, ``exceptions``,
  ``constrained``, ``macros`` and ``sdc``;
* ``make scan-shift-top``: PASS, 24 chains flushed; the top's chain 0
  holds 975 flip-flops where release 1.0's held 974, and 58 spare
  flip-flops (20 at the top) are left out of the chains;
* ``make top-check CHECK_DB=6_final.odb``: 25 checks, 0 failed;
* ``scripts/spare_reach.tcl`` on the top: PASS, worst cell 44.46 um from a
  cluster centre;
* timed in OpenROAD with parasitics estimated from placement, every path
  through the 16 new cells had at least +262.8 ps of setup slack at SS and
  +24.0 ps of hold slack at FF (the scan input of the new flip-flop).

``make four-state`` on the 1.1 RTL passed as well (3,020 checks, none
unknown).

.. figure:: pictures/samfya_pf_eco_cells.png
   :width: 100%

   The top along its upper edge, over the builder, on the release run's
   final database: the cells of the functional change in yellow, the
   spare clusters 06 and 09 in green, wires and fill hidden. The gate on
   the update valid, ``eco_station_upd_valid``, lies at (176.2, 71.7) um
   by the request station, outside the picture. Made by ``make
   eco-pictures`` (``flow/lib/spare_picture.tcl``). The trial placed the
   same cells in the same places, since the route moves no cell.

The project's scripts on the 1.1 partitions
-------------------------------------------

Run in the same folder with ``BUILD=build/eco``:

* ``make scan-shift-bank scan-shift-builder``: PASS, 4 and 5 chains
  flushed, with 8 and 6 spare flip-flops left out of the chains.
* ``make scan-shift-bad``: PASS, the cut chain and the tied scan enable
  fail as they must.
* ``make bank-check builder-check CHECK_DB=6_final.odb``: 26 of 26
  checks each.
* ``make sram-read``: PASS, 260.8, 515.5, 600.9 and 480.6 ps against
  650 ps (release 1.0: 260.8, 514.7, 600.7 and 480.5 ps).
* ``scripts/spare_reach.tcl``: PASS, worst cell 44.1 um (bank) and
  44.5 um (builder) from a cluster centre.
* ``make spare-reach-bad``: PASS, the good bank passes and every spoiled
  copy fails.

The scan trace and the target check first failed on the bank, since the
spare flip-flops are scan cells on no chain (``2917 scan flops on 4
chains, 2925 flops in the netlist``, ``chain_cover: 8 scan flops not on
exactly one chain``). Both now leave out cells named
``spare_NN_dff_INDEX``, as the specification keeps them off the chains,
and print how many they left out. A real flip-flop given such a name would
escape both checks.

Not run
-------

Everything that ``make signoff`` runs on 1.1 has run and passed in the
release run (``release_1_1.rst``), but as its commands one by one and not
as one ``make signoff`` from an empty folder.

The sign-off command's advice for DRT-1231 in an ECO (destroy the wires of
the nets at the failing pin as well, and route again) was tried once on
the top, in the release run's first repair round: the route then passed
the pass where it had stopped, but stayed at about 500 violations
(``release_1_1.rst``), so the top's stage routes the whole level
instead.
