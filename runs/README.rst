Runs
====

One row for each run that decided something, with its record. Timing is
at the slow corner for setup and the fast corner for hold, with ideal
clocks before the clock tree. Area is the standard cell area without taps.

============================ ===================== ============ ========== ========= ============ ============ ========== ===============
Record                       Level                 Stage        WNS (ps)   TNS (ps)  Hold (ps)    Overflow     DRC        Area (um2)
============================ ===================== ============ ========== ========= ============ ============ ========== ===============
``partitions_placed.rst``    pf_bank               placement    +110.0     0         -11.4 (1)    not run      not run    2,232.8
``partitions_placed.rst``    pf_bank, tag west     placement    +124.4     0         -8.9 (1)     not run      not run    2,234.4
``partitions_placed.rst``    pf_builder            placement    +94.4      0         -27.4 (1)    not run      not run    2,847.1
``bank_route_trial.rst``     pf_bank, first        global route not read   not read  not read     47           not run    not read
``bank_route_trial.rst``     pf_bank, second       global route +10.2 (2)  0         +9.4 (2)     6            not run    not read
``bank_route_trial.rst``     pf_bank, third        global route +3.98 (4)  0         -48.5 (4)    0            not run    not read
``top_placed.rst``           samfya_pf             global route -153.7 (3) -4,441    +3.5         92,395       not run    1,602.9
``crossbar.rst``             samfya_pf, bank pins  global route not read   not read  not read     66,556       not run    not read
``crossbar.rst``             samfya_pf, pair hubs  global route -478.1 (3) -74,735   +0.4         67,664       not run    not read
``top_route_capacity.rst``   samfya_pf, M6 abstr.  global route -356.8 (3) -98,336   +0.7         632          not run    not read
``top_route_trial.rst``      samfya_pf, trial      detail route not run    not run   not run      0            0          not read
``bank_signoff.rst``         pf_bank, sign-off     GDS          -6.3       -14.2     +7.8         0            0          2,646.4
``builder_route.rst``        pf_builder, first     GDS          +3.0       0         +9.4         0            0          3,508.6
``bank_signoff.rst``         pf_bank, second       GDS          +26.9      0         +1.0         0            0          2,621.6
``builder_route.rst``        pf_builder, second    GDS          +12.8      0         +5.7         0            0          3,502.9
``top_backend_trial.rst``    samfya_pf, tree       GDS          -47.7 (3)  -114.7    +17.1 (5)    0            0          not read
``top_signoff.rst``          samfya_pf, first      GDS          -136.3 (5) -1,547.8  -29.9 (5)    0            1          2,398.2
``top_signoff.rst``          samfya_pf, second     GDS          -64.7 (6)  -385.3    +7.8         0            0          2,415.6
``top_signoff.rst``          samfya_pf, third      global route +12.1 (7)  not read  -105.4 (7)   0 (8)        not run    not read
``top_signoff.rst``          samfya_pf, fourth     GDS, ECO     -74.9 (9)  -3,443.0  -2.9 (10)    0            0          2,424.0
``bank_clock_spread.rst``    pf_bank, tree study   clock tree   +20.8 (2)  0         +4.6 (2)     not run      not run    not read
``clock_levels.rst``         pf_bank, M6 at 0%     GDS          +5.0       0         +1.8         0            0          not read
``clock_levels.rst``         pf_builder, new tree  global route +15.7 (2)  0         +9.3         0            not run    not read
``top_slew.rst``             samfya_pf, slew bufs  global route +16.7 (11) not read  -11.3        0            not run    not read
``fifth_build.rst``          pf_bank, fifth        GDS, ECO     +22.9 (12) 0         -6.8 (12)    0            0          not read
``fifth_build.rst``          pf_builder, fifth     GDS, ECO     +18.8 (12) 0         +4.4 (12)    0            0          not read
``fifth_build.rst``          samfya_pf, fifth      global route +39.4 (11) not read  +16.9        0            not run    not read
``eco_slew_hold.rst``        pf_bank, ECO trial    GDS, ECO     +22.9 (12) 0         +2.6 (12)    0            0          not read
``eco_slew_hold.rst``        pf_builder, ECO trial GDS, ECO     +20.0 (12) 0         +5.2 (12)    0            0          not read
``eco_slew_hold.rst``        samfya_pf, slew trial GDS          +41.8 (12) not read  +0.8 (12)    0            0          not read
``eco_slew_hold.rst``        samfya_pf, slew ECO   GDS, ECO     +44.3 (12) not read  +7.4 (12)    0            0          not read
``sixth_build.rst``          pf_bank, sixth        GDS, ECO     +23.0 (12) 0         +2.5 (12)    0            0          2,645.8
``sixth_build.rst``          pf_builder, sixth     GDS, ECO     +18.8 (12) 0         +5.2 (12)    0            0          3,404.3
``sixth_build.rst``          samfya_pf, sixth      global route -6,349.8   -544,235  -205.3 (13)  0 (8)        not run    not read
``sixth_build.rst``          samfya_pf, second try GDS, ECO     +29.6 (12) not read  +14.3 (12)   0            0          2,610.7
``seventh_build.rst``        pf_bank, seventh      GDS, ECO     +23.0 (12) 0         +2.5 (12)    0            0          2,645.8
``seventh_build.rst``        pf_builder, seventh   GDS, ECO     +18.8 (12) 0         +5.2 (12)    0            0          3,404.3
``seventh_build.rst``        samfya_pf, seventh    GDS          +14.5 (12) not read  +19.5 (12)   0            0          2,583.9
``seventh_build.rst``        samfya_pf, ECO split  GDS, ECO     +45.3 (14) not read  +16.7 (14)   not run      339 (15)   not read
``top_eco_route.rst``        samfya_pf, ECO whole  GDS, ECO     +40.6 (16) not read  +18.7 (16)   not run      0 (15)     not read
``top_eco_route.rst``        samfya_pf, ECO target GDS, ECO     +36.9 (12) not read  +20.4 (12)   not run      0          2,585.5
``eighth_build.rst``         pf_bank, eighth       GDS, ECO     +23.0 (12) 0         +2.5 (12)    0            0          2,645.8
``eighth_build.rst``         pf_builder, eighth    GDS, ECO     +18.8 (12) 0         +5.2 (12)    0            0          3,404.3
``eighth_build.rst``         samfya_pf, eighth     GDS, ECO     +37.7 (12) not read  +18.0 (12)   0            0          2,583.5
``ninth_build.rst``          pf_bank, ninth        GDS, ECO     +23.0 (12) 0         +2.5 (12)    0            0          2,645.8
``ninth_build.rst``          pf_builder, ninth     GDS, ECO     +18.8 (12) 0         +5.2 (12)    0            0          3,404.3
``ninth_build.rst``          samfya_pf, ninth      GDS, ECO     +37.7 (12) not read  +18.0 (12)   0            0          2,583.5
``tenth_build.rst``          pf_bank, tenth        GDS, ECO     +23.0 (12) 0         +2.5 (12)    0            0          2,645.8
``tenth_build.rst``          pf_builder, tenth     GDS, ECO     +18.8 (12) 0         +5.2 (12)    0            0          3,404.3
``tenth_build.rst``          samfya_pf, tenth      GDS, ECO     +37.7 (12) not read  +18.0 (12)   0            0          2,583.5
``eco_1_1.rst``              pf_bank, 1.1 ECO      GDS, ECO     +22.7 (12) 0         +2.4 (12)    0            0          2,654.0
``eco_1_1.rst``              pf_builder, 1.1 ECO   GDS, ECO     +17.0 (12) 0         +5.2 (12)    0            0          3,410.4
``eco_1_1.rst``              samfya_pf, 1.1 kept   detail route not run    not run   not run      not run      326 (15)   not read
``eco_1_1.rst``              samfya_pf, 1.1 kept,  detail route not run    not run   not run      not run      421 (15)   not read
                             fill out
``eco_1_1.rst``              samfya_pf, 1.1 whole  detail route not run    not run   not run      not run      0 (15)     not read
``eco_1_1.rst``              samfya_pf, 1.1 trial  global route +263 (17)  not read  +24.0 (17)   not read     not run    not read
``eco_1_1.rst``              pf_bank, 1.1 flag 1   GDS, ECO     -24.4 (12) -48.8     not read     0            0          not read
``eco_1_1.rst``              pf_bank, 1.1 flag 2   GDS, ECO     -27.0 (12) -45.2     not read     0            0          not read
``release_1_1.rst``          pf_bank, 1.1 release  GDS, ECO     +17.1 (12) 0         +3.3 (12)    0            0          2,656.4
``release_1_1.rst``          pf_builder, 1.1 rel.  GDS, ECO     +17.0 (12) 0         +5.2 (12)    0            0          3,410.4
``release_1_1.rst``          samfya_pf, 1.1 route  GDS, ECO     -43.7 (12) not read  -10.8 (12)   not run      0 (15)     not read
``release_1_1.rst``          samfya_pf, 1.1 kept   detail route not run    not run   not run      not run      500 (15)   not read
``release_1_1.rst``          samfya_pf, 1.1 round  GDS, ECO     +20.0 (12) not read  -0.9 (12)    not run      0 (15)     not read
``release_1_1.rst``          samfya_pf, round 2    GDS, ECO     +23.5 (12) not read  +1.7 (12)    not run      0 (15)     2,636.3
``release_1_1.rst``          samfya_pf, flat 1     GDS, ECO     +26.3 (12) 0         +5.6 (12)    not run      0          2,646.0
``release_1_1.rst``          samfya_pf, flat 2     GDS, ECO     +25.7 (12) 0         +6.1 (12)    not run      0          2,649.3
``bench_and_mutants.rst``    samfya_pf             RTL          n/a        n/a       n/a          n/a          n/a        n/a
``target_check_fails.rst``   pf_bank, spoiled      placement    n/a        n/a       n/a          n/a          n/a        n/a
============================ ===================== ============ ========== ========= ============ ============ ========== ===============

(1) before hold repair. (2) after the clock tree, read at the clock tree
step. (3) every failing path starts at ``scan_en``, which the flow's
constraints leave free; functional paths meet with +97.2 ps. (4) after
the repair at global route; the hold misses are on scan inputs. (5) from
the flow's final report; the first top's report read 8 clock nets
without parasitics, because their buffers carried the nets' names, and
the tree trial's figure is from the same database timed again once the
cells were renamed. (6) with ``scan_en`` free; functional paths
-51.2 ps at ``u_bank1/lkp_valid``, the same at sign-off. (7) read by
the repair at global route with ``scan_en`` at 0 for setup, at the end
of the setup repair and where the hold repair was stopped; no stage
report. (8) the main route, before the timing repairs. (9) with
``scan_en`` free, after the ECO round; functional paths +19.1 ps, and
+19.1 ps at sign-off. (10) from the flow's final report; sign-off reads
+4.2 ps. (11) with ``scan_en`` at 0, after the repair at global
route. (12) sign-off's figures. (13) from the stage report, after the
hold repair's buffers and their incremental routes; the setup repair
before them had reached +25.4 ps with ``scan_en`` at 0. (14) the ECO
round's own timing on extracted wires, before its detailed route; the
round was undone. (15) detailed-route violations left when the route
stopped on DRT-1231, or where it ended; not a DRC deck count. (16) the
ECO judge's own timing of the routed round on extracted wires. (17) the
worst slack of any path through the 16 cells of the functional change,
on wires estimated from placement, with the detailed route left out
(setup +262.8 ps).

The four-state simulation of the top (``make four-state``, Icarus) passes:
3,020 checks of ``evt_ready``, ``burst_valid``, ``reg_ack`` and, with an
acknowledge, ``reg_rdata``, after 3 cycles of unknown inputs and a 2-cycle
reset, with none unknown. Run with ``+skip_reset``, which leaves ``rst_n``
unknown, it fails as it must::

   four_state: FAIL idle cycle 10: evt_ready 1 burst_valid x reg_ack 0
   four_state: 3020 checks, 3020 failed
   four_state: FAIL
