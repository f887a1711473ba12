Scan shift simulation
=====================

Every chain of every level was shifted in a gate-level simulation of the
netlist written from the level's newest database. ``scripts/scan_shift.sh
LEVEL`` copies that database to ``build/scan_shift/LEVEL``, writes its
netlist with OpenROAD, and traces each chain from ``scan_in`` through the
SI and QN pins of the scan flops and any buffers and inverters to
``scan_out``. The trace gives each chain's length and number of
inversions, and fails on a break, a fork, a loop, a chain over the
specification's limit of 1,000 flops, chains of one level that differ by
more than one flop, and any flop of the netlist that is on no chain.

Icarus then simulates the netlist with the kit's RVT cell models, renamed
for the LVT and SLVT cells, and the macro models in ``rtl/models``. The
models are made at run time in the build folder. Their timing part is
removed, and flop outputs get 50 ps of delay so that no flop behind a
clock gate or clock buffer can take its neighbour's new value at the same
edge. On these netlists the run also passed with zero delay, so the delay
is a guard and nothing more. ``scan_en`` is held at 1 and ``clk`` runs at
10 ns. Each ``scan_in`` gets its own pseudo-random stream, and every other
input is random in every cycle, so a flop that takes D instead of SI
shows. The run lasts the longest chain plus 100 cycles. Each ``scan_out``
must then equal its stream delayed by the traced length and inverted once
for each inversion, and must be neither unknown nor constant. When a
chain fails, the testbench searches every delay and both polarities and
reports what the chain behaves as, which shows a chain that is longer or
shorter than its netlist.

At the top, the netlists of ``pf_builder`` and ``pf_bank`` were written
from their own databases and linked under the top's netlist, so the 24
chains were shifted from the top's pins through the whole hierarchy.

Databases
---------

========== ==================================================== =====================
Level      Database                                             Netlists linked
========== ==================================================== =====================
pf_bank    ``build/pf_bank/results/3_place.odb`` (00:00)        bank
pf_builder ``build/pf_builder/results/4_cts.odb`` (00:03)       builder
samfya_pf  ``build/samfya_pf/results/3_place.odb`` (00:04)      top, builder, bank
========== ==================================================== =====================

The builder's database is after the clock tree and its hold repair, and
the other two are placed. The top was placed against the partitions'
views of an earlier run, and its simulation links the partitions'
netlists as they are now. Their ports are unchanged.

Results
-------

Every chain flushed at every level, and every flop is on a chain.

========== ====== ==================== ========= ================= ========== ======
Level      Chains Flops per chain      Flops     Buffers on chains Run time   Result
========== ====== ==================== ========= ================= ========== ======
pf_bank    4      729, 729, 729, 730   2,917     87                9 s        PASS
pf_builder 5      789, 790 (four)      3,949     2,980             15 s       PASS
samfya_pf  24     see below            17,892    3,662             102 s      PASS
========== ====== ==================== ========= ================= ========== ======

No chain passes an inverter, so each chain inverts as many times as it
has flops. The run times are wall time for the whole script at 2 threads,
most of it in the simulation, which used at most 1.1 GB at the top.

At the top the chains follow the port numbering of the specification's
Scan table:

============== ============================ ===================================
Top chains     Path                         Flops per chain
============== ============================ ===================================
0 to 2         the top's own flops          758, 758, 759
3 to 7         ``u_builder`` chains 0 to 4  789, 790, 790, 790, 790
8 to 11        ``u_bank0`` chains 0 to 3    729, 729, 729, 730
12 to 15       ``u_bank1`` chains 0 to 3    729, 729, 729, 730
16 to 19       ``u_bank2`` chains 0 to 3    729, 729, 729, 730
20 to 23       ``u_bank3`` chains 0 to 3    729, 729, 729, 730
============== ============================ ===================================

From ``build/scan_shift/samfya_pf/sim.log``::

   scan_shift: 24 chains, 890 cycles with scan_en high
   scan_shift: chain 0 flushed: 758 stages, 758 inversions, 132 cycles compared
   scan_shift: chain 3 flushed: 789 stages, 789 inversions, 101 cycles compared
   scan_shift: chain 23 flushed: 730 stages, 730 inversions, 160 cycles compared
   scan_shift: PASS 24 chains flushed

The builder's chains carry 2,980 buffers after the clock tree, against 65
after placement. They are hold buffers (``BUFx2``) that the repair put on
the short links between neighbouring scan flops, 5,091 in the whole
builder.

Check on broken netlists
------------------------

``tests/cases/scan_break_chain.py`` takes the passing bank netlist and
changes one pin of the middle flop of one chain. With ``--fault cut`` the
flop's SI is left open, and with ``--fault enable`` its SE is tied low,
which the trace cannot see. Both runs failed with exit status 1.

Cut link, chain 1::

   scan_break_chain: SI of u_wbuf.g_entry[5].slots_held[49]$_DFF_P_ set to (), flop 365 of 729 on chain 1
   scan_trace: chain  1    364 flops    364 inversions   16 buffers  via pf_bank  (broken)
   scan_trace: 2552 scan flops on 4 chains, 2917 flops in the netlist
   scan_trace: FAIL pf_bank chain 1 is broken after u_wbuf.head_slots[54]$_DFF_P_: net _01317_ reaches no scan stage
   scan_trace: FAIL 365 flops are on no chain
   scan_shift: FAIL chain 1 is broken in the netlist
   scan_shift: FAIL chain 1 scan_out[1] is unknown in cycle 730
   scan_shift: FAIL chain 1 matches the stream at no delay
   scan_shift: FAIL 1 of 4 chains
   scan_shift: FAIL pf_bank in 9 s

Scan enable tied low on one flop, chain 2::

   scan_break_chain: SE of u_wbuf.g_entry[5].slots_held[162]$_DFF_P_ set to (1'b0), flop 365 of 729 on chain 2
   scan_trace: every chain traced
   scan_shift: FAIL chain 2 first mismatch in cycle 729: scan_out[2] is 1, expected 0 (bit of cycle 0 after 729 stages, 729 inversions)
   scan_shift: FAIL chain 2 matches the stream at no delay
   scan_shift: FAIL 1 of 4 chains
   scan_shift: FAIL pf_bank in 12 s

With the input tied low instead of open, the cut chain's ``scan_out``
stays at 1 and the constant check fails it. The length limit was checked
once by lowering it to 729 in a session of the trace, which then failed
on the bank's 730-flop chain.

Not covered
-----------

The simulation has no cell or wire delays, so it shows connection and
function but no shift-mode timing, which the sign-off run times in the
``shift`` mode. Capture cycles, ATPG and the order of flops within a chain
are not checked. No level has been routed yet, so the run has not seen a
final netlist. The cell models are the kit's typical RVT models for every
threshold voltage.
