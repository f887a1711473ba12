Target check on a spoiled bank
==============================

The floorplan and scan target check (``scripts/check_targets.tcl``) was
run once on a spoiled copy of the placed bank, written by
``tests/cases/spoil_bank_place.tcl``: the tag SRAM turned to R180, one
scan chain cut at its first flop, and the routing layer given as M7. It
failed as it must, with exit status 1::

   FAIL  orientation u_tag.u_macro: R180, allowed R0 MY
   FAIL  inside u_tag.u_macro: macro at 136.94 -39.84 to 145.87 2.16 um
   FAIL  chain_ends: chains not ending on their scan_out port: 2
   FAIL  chain_cover: 279 scan flops not on exactly one chain
   FAIL  routing_layer: MAX_ROUTING_LAYER M7, target M6
   check_targets: 24 checks, 5 failed

On the unspoiled database the same check passes all 24 checks. Its first
version also failed on the real bank, on ``supply_pins``, because
placement repair had left its buffers' supplies unconnected; the flow was
fixed, not the check.

Top targets on a spoiled top
----------------------------

The check was extended for the top (``make top-check``, targets in
``flow/samfya_pf/targets.tcl``) with the channel widths between facing
partitions and the share of SLVT cells, which the partitions' targets now
hold too. It was run once on a spoiled copy of the placed top, written by
``tests/cases/spoil_top_place.tcl``: the east banks moved 2 um east, every
RVT cell swapped for its SLVT twin, and ``evt_valid`` moved to the east
end of the north edge. It failed as it must::

   FAIL  inside u_bank2: macro at 204.82 72.36 to 393.61 130.68 um
   FAIL  inside u_bank3: macro at 204.82 2.16 to 393.61 60.48 um
   FAIL  channel_width: 6 channels, widest 13.880 um, limit 12.0 um
   FAIL  slvt_share: 5864 of 11318 cells SLVT (51.8%), limit 25.0%
   FAIL  pin_order: groups along the edge: 0 1 2 3 4 5 6 7 8 9 in pin order
   check_targets: 25 checks, 5 failed

Its first version also failed on the real top: it counted the 82 um from a
south bank to the builder as a channel, with the north bank in between,
and took the 21 scan ports that feed the partitions' chains through port
buffers for broken chains of the top. Both were faults of the check and
were fixed there. On the unspoiled top all 25 checks pass.
