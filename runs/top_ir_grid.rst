Top power grid for the static drop
==================================

The second routed top build failed sign-off's static drop, 8.81% on VDD
(61.7 mV at the builder) and 40.84% on VSS, against 2.5% (17.5 mV at
0.7 V). The VSS drop came from the rails beside the builder, which the
partition grid's halo had left without vias, and the halo was corrected
before this study (``top_signoff.rst``, section "IR drop"). This record
finds where the VDD drop builds up and chooses the grid that
``flow/samfya_pf/pdn.tcl`` now builds.

Method
------

Sign-off's ``ir`` check needs a routed database, so the grids were judged
on the floorplan with OpenROAD's ``analyze_power_grid``. The analysis is
``scripts/grid_drop.tcl`` (``make -f flow/top.mk top-grid-drop``):

* each partition draws its own sign-off power (pf_bank 25.335 mW, pf_builder
  46.421 mW), and PDNSim places it at the centres of the partition's M6
  supply pins,
* the top's own 5.7 mW is spread evenly over its 3,133 tap cells, since the
  floorplan has no placed logic,
* VDD and VSS are fed at the bump points that ``scripts/bumps.tcl`` writes
  for the grid's M9 straps,
* the resistances are the database's (the platform's values, M6 0.380 and
  M7 0.401 ohm per square, V6 and V7 8.2 ohm per cut), with M8 and M9 at
  0.336 and 0.356 ohm per square as ``pdn_check.tcl`` sets them.

Each variant was built on a copy of a top floorplan (made with the placed
partitions' views, whose M6 pins equal the routed ones), with the flow's
grid removed and ``pdngen`` run again, and ``check_power_grid`` passed on
both nets for every variant. The copies and the variant scripts are not
kept in the project.

Calibration
-----------

The grid of the second build (halo 0.54 um) was rebuilt and analysed:

============ ================== ============== =====
Point        Sign-off, routed   This estimate  Error
============ ================== ============== =====
builder VDD  61.7 mV            59.0 mV        -4.4%
bank 1 VSS   32.9 mV            30.8 mV        -6.4%
bank 3 VDD   26.5 mV            24.4 mV        -7.9%
============ ================== ============== =====

The estimate reads 4 to 8% low. It does not reproduce the 286 mV on VSS,
which needs the real currents of the cells in the rows beside the builder.

Cause
-----

With one layer's resistance set near zero at a time, the builder's VDD
drop of 59.0 mV falls to 3.8 mV for M6, 36.9 mV for M7, 36.2 mV for M8 and
40.9 mV for M9, and by about 1 mV for each via layer. Each of the builder's
7 VDD pins takes 9.47 mA at its centre (x = 196.992 um), and the nearest
VDD M7 straps stood 3.13 and 7.67 um away on a pin of 1.318 ohm per um,
which gives 27.6 mV along the pins alone. The rest is the spread through
the M7 to M9 mesh to the VDD bumps at x = 175 and 225 um.

Variants
--------

=================================================== ========= ========= =============
Grid                                                VDD worst VSS worst M7 tracks used
=================================================== ========= ========= =============
second build, M7 pairs 10.8 um, M8/M9 1.6 um         59.0      37.7      12.7%
10.8 um
M7 every 5.4 um, M8/M9 1.6 um every 5.4 um          28.1      19.6      25.4%
as above, M7 VSS and VDD side by side on the        18.3      14.0      25.3%
builder's pin centre
as above, M8/M9 2.0 um every 6.0 um                 14.7      13.7      25.2%
as above, M8 offset 0.515 um (the flow's grid)      14.4      13.0      25.2%
as above, M7 pairs every 4.32 um                    14.6      13.3      32.3%
=================================================== ========= ========= =============

Every drop is in mV and at the builder, except the VSS of the third row,
which is at bank 1. Narrower M8 and M9 straps at a 1.04 um pitch read 12.9
to 13.1 mV on VDD, but the platform's KLayout deck asks 1.0 um between
M8 or M9 shapes with an edge of 1 um or more, which rules them out, as it
does any spacing under 1.0 um. With that spacing and the 2.0 um maximum
width, the mesh cannot get much denser. Other M8 offsets gave 15.4 to
16.5 mV on VDD.

The flow's grid on the flow's own floorplan gives the same figures
(``make -f flow/top.mk top-grid-drop``, third build)::

   grid_drop: VDD u_bank3    12.7 mV (1.8%) at 297.2 29.5 um
   grid_drop: VDD u_builder  14.4 mV (2.1%) at 197.0 161.8 um
   grid_drop: VSS u_bank1    11.5 mV (1.6%) at 96.6 29.1 um
   grid_drop: VSS u_builder  13.0 mV (1.9%) at 197.0 161.4 um

With the estimate's 4 to 8% low reading, sign-off should find about
15.6 mV on VDD, inside 17.5 mV with less margin than the 3.5 mV aimed for.
A lower drop at the builder needs less current at its pin centres, for
example more or shorter supply pin segments in the builder, which was not
tried.

Not checked
-----------

* The straps take 25% of the M7 tracks, twice as many as before, over the
  partitions too, where M7 is the only layer the top can route on. The
  route of the third build is the first measure of that.
* The M7 strap edges are off the 32 nm M7 grid of the platform's KLayout
  deck, as they were in the second build, whose DRC passed.
* M8 and M9 at 2.0 um are at the layers' maximum width.
* The top's own cells are not judged with their real currents, so the
  row rails beside the partitions rest on the routed sign-off.
* ``pdn_check.tcl`` sets the M8 and M9 resistance with ``set_layer_rc``,
  which takes its value in kohm only in a session with Liberty loaded.
  The flow's floorplan session loads Liberty, so its database is right,
  but the same lines in a session without Liberty leave the mesh nearly
  ideal. ``grid_drop.tcl`` writes the sheet values directly for that
  reason.
* Placing a partition's current at its pin centres is PDNSim's model, and
  the calibration suggests that sign-off does the same, but this was not
  confirmed.
