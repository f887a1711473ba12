Top to GDS and its first whole sign-off run
===========================================

The top was placed on the routed partitions' views and taken through its
clock tree, global and detailed routing and GDS (``make -f flow/top.mk
top-final``, 8 threads, about 95 minutes, most in detailed routing, which
ended with 1 violation). The tree is balanced to the views' clock tree
path (``top_backend_trial.rst``)::

   clock balance 4_cts slow: top registers 2924, 449.1 to 534.8 ps, mean 490.4 ps
   clock balance 4_cts slow: top mean +3.7 ps from the partitions' mean midpoint
   clock balance 4_cts slow: across levels, insertion 563.8 ps (limit 595), skew 153.1 ps (limit 100)
   6_final: setup at slow, WNS -136.3 ps, TNS -1547.8 ps
   6_final: hold at fast, WNS -29.9 ps, TNS -338.1 ps

The whole sign-off run on that database (``signoff run
signoff/samfya_pf.toml``, 8 jobs, 21 minutes) failed. The netlist held
cells and nets of one name (``clock_delay_1``, ``partition_clock_trunk``),
so Yosys could not read it::

   ERROR rtl          error run: ... ERROR: Cannot add cell `\clock_delay_1' because a signal with the same name was already created
   FAIL  slack        setup/func/SS: -0.10343 ns ... to u_bank1/wr_index[7]; 28 of 7716 endpoints miss
   FAIL  slack        hold/func/FF: -0.029887 ns, u_bank0/rsp_conf[1] to u_response_hub.g_pair[0].station_q[254]
   FAIL  clocks       slew/func/TT: 114.26 ps (at most 60); 7 of 2924 pins over
   FAIL  routing      rules/Short/M6: 1, net5938 and obstruction at 188.468 125.648 um
   PASS  lvs, drc, mutants, bench, coverage, design, macros, corners, sdc

rtl, structure, crossings, equiv, gatesim, power and ir could not run.
The clock buffers now take a suffix, and every ECO round renames a cell
that shares a net's name. The first top ECO round (``top-eco``) repaired
1,364 cells and then stopped on a quoting error in the ECO script's
DRT-1231 handling before routing, so no database was written; the error
is mended and the rounds were not run again.

Flat timing (``make flat-timing``) on these final netlists failed in both
modes and corners on a top SPEF that did not match its netlist (605
warnings, the same name clash): hold -68.3 ps at SS and -62.7 ps at FF,
functional setup -193.7 ps at SS, skew 248.1 ps at SS and 166.3 ps at FF,
insertion 555.2 ps at SS. Not run on the top: its hand-off views, the
target check on final databases and the scan shift simulation of the
routed top.
