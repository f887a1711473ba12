Slew at the top
===============

After its ECO round the fourth top build had 13 pins over the 320 ps slew
limit at SS and 5 at TT, the worst 486 ps at
``u_request_hub.bank_lkp_valid[3]`` D. Every one of those nets crosses a
partition on M7, where the top has no place for a buffer, and was routed
2.2 to 2.7 times its placed length round the congested column. Figures
here were read on the fourth build's databases with sign-off's SS
parasitics and the DEF routes, with 3 threads.

The nets
--------

============================================= ========================= ================== ============ =====================
Pin (slew at SS)                              Driver                    From, to           Routed (cap) Over a partition
============================================= ========================= ================== ============ =====================
``bank_lkp_valid[3]`` D (486 ps)              ``AND4x1``                middle to upper    194 um       58 um over ``u_bank0``
                                                                        channel            (34.8 fF)
``bank_lkp_valid[1]`` D (475 ps)              ``AND4x1``                middle to upper    193 um       ``u_bank0``
``bank_upd_valid[1]`` D (443 ps)              ``AND4x1``                middle to upper    179 um       ``u_bank0``
``g_pair[1].u_upd_gate`` ENA (427 ps)         ``AO21x2``                middle to upper    210 um       ``u_bank0``
``wr_slots_q[157]`` SI (377 ps)               response station flop     middle to upper    215 um       ``u_bank0``
``upd_tag_q[12]`` SI (366 ps)                 response station flop     middle to upper    221 um       ``u_bank0``
``wr_slots_q[131]`` D (349 ps)                hold buffer ``BUFx6f``    upper channel,     226 um       84 um over
                                                                        23 um apart                     ``u_builder``
``wr_slots_q[139]`` D (345 ps)                ``u_builder/wr_slots``    builder edge to    211 um       84 um over
                                                                        upper channel                   ``u_builder``
``_16696_/A`` (327 ps)                        ``lkp_index_q[7]``        upper to middle    210 um       ``u_bank0``
``station_q[236]`` SI (325 ps)                ``wr_slots_q[210]``       upper to middle    213 um       ``u_bank0``
``u_lkp_gate`` ENA (322 ps)                   ``AO21x2``                middle to upper    177 um       ``u_bank0``
``_09006_/A`` (321 ps)                        ``wr_slots_q[138]``       upper to middle    127 um       58 um over
                                                                                                        ``u_bank2``
============================================= ========================= ================== ============ =====================

The valid and enable gates take their inputs from the builder's edge and
drive the request station in the upper channel, but placement left them in
the middle channel, so their outputs cross a bank.

Before routing
--------------

The placement estimate was not the cause. At the fourth build's global
route, the ratio of global-route to placement capacitance had a median of
1.03 to 1.09 in every length band, and 1.6 to 2.7 on these nets: what the
estimate misses is the detour, not the resistance per micron. The routed
top's own wire resistance and capacitance per micron are below the
platform's signal values, so using them at placement would hide more
misses. Buffering every net that crosses a partition at placement was
tried as a dry run on the placed database: it marked 828 of 835 nets and
inserted 1,641 buffers, and was not taken.

The fix therefore sits at global route (``flow/samfya_pf/grt_repair.tcl``,
with the procedures in ``flow/lib/slew_buffers.tcl``). On the route's own
wires every net over 240 ps gets a ``BUFx12f`` beside its driver for the
loads more than 30 um away, and a ``BUFx4f`` beside those loads when they
lie more than 60 um off. Both stand where the pins are, in the channels.
The 240 ps target leaves a quarter of the limit for detailed routing.

=============================== ================ ================= ========= ========= ==========
Stage                           Slew pins, place Slew pins, global Setup     Hold, FF  Overflow
                                estimate         route estimate
=============================== ================ ================= ========= ========= ==========
fourth build, global route      2                103               +7.6      +7.9      0
with the slew buffers (271)     8                11                +16.7     -11.3     0
buffer chains every 60 um       not read         22                -67.2     not read  0
=============================== ================ ================= ========= ========= ==========

Setup is at SS with ``scan_en`` at 0. The chains were dropped. Of the 11
misses left, 8 are ``scan_in[8]`` to ``scan_in[15]``, about 280 um from
the pin strip to the banks' scan pins. The hold figure is one scan link
with 105 ps of clock skew whose hold repair stalled at -11.9 ps. Both were
read on the fourth build's clock tree, which the fifth build replaces.

ECO round
---------

The ECO's sizing pass looked up violating pins with ``findITerm``, which
does not find an instance name with a bracket, so the driver of
``bank_lkp_valid[3]`` was never sized. Pins are now found through the
timer: on the fourth build the pass found 12 drivers instead of 5. After
sizing, each net still over the limit gets the buffers above. A trial on
a copy of the routed fourth build::

   eco: repairing setup 19.1 ps, hold -2.9 ps, 13 slew and 0 capacitance violations
   eco: slew pass 1, 12 drivers, 9 upsized, 6 slew violations left
   eco: 5 nets still over the slew limit, 8 buffers inserted
   eco: detailed routing left 0 violations
   eco: judged only, setup 19.8 ps, hold -4.5 ps, 0 slew and 0 capacitance violations
   eco_judge: round not kept, hold -2.9 to -4.5 ps

The round cleared every slew pin, and the judge undid it because the
flow's hold figure lost 1.6 ps at ``u_bank3/scan_in[1]``, an input port
path whose data path was unchanged. The flow's input delays count from
the clock arrival at one reference register, which the round probably
moved. Sign-off read +4.2 ps of hold on that build. The judge was left as
it is.

Not run: sign-off on any of these trials, and the trial's round on the
fifth build's clock tree.
