Bench, coverage and mutants
===========================

The top
-------

The bench was first run on the full RTL with
``signoff run signoff/samfya_pf.toml --only lock,design,bench``. Nine of
its twelve runs passed and three failed on one bank defect::

   fail run/test=review2: MISMATCH cycle 1561: burst at the pins (lookup 1552, place 204):
        burst 0x8000...024066cb9ef8, expected 0x4000...024066cb9ef8
   fail run/test=random,seed=1: MISMATCH cycle 2042: ... expected 0x7000...
   fail run/test=random,seed=2: MISMATCH cycle 1847: ... expected 0x4000...

A raise for an old record read its tag word in the same cycle as a record
write for the same place arrived. The bank checked the place's generation
one cycle later, after that write had advanced it, and the fourth write
had brought the 2-bit generation back round to the raise's value. The
stale raise passed and was performed on the newer record, whose burst then
carried confidence 2 instead of 1. The check now takes the generation as
it was in the cycle of the read step, and the interface says so. All
twelve runs then passed::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   figures: bench_event_rate_pct=100 bench_burst_rate_pct=100 bench_trigger_latency_cycles=9

Coverage passed on the first run (3 of 3 items). Mutants caught 25 of 30
in the general draw (26 needed) and passed the control draw. The survivors
showed what the directed cases did not reach: an address bit ignored in the
register decode, the valid bits of one group of places set by reset or by
a neighbour's write, trimming of one slot, and per-core state of single
cores (a wrong clock edge, the age cleared, the open outcome filed as the
key's). The bench gained an alias sweep of every register address, a sweep
of all 1,024 places across a reset, per-slot trimming in every bank, and
the outcome, back-to-back and wrap cases on all 64 cores. Each new check
was first seen to fail against a model broken the matching way.

=================== ============ ============
Figure              first run    after
=================== ============ ============
bench runs passing  9 of 12      12 of 12
mutants, general    25 of 30     29 of 30
mutants, control    14 of 20     17 of 20
simulated time      about 2 s    about 3.3 s
=================== ============ ============

Survivors left: one bit of a generation stuck at one place (a raise made
stale by two writes would be needed at every place), the context array
written in cycles with an empty mask (no effect at the pins), a high
counter bit, and an idle read of the filter array.

The metadata bank
-----------------

The bank's own draw, ``signoff run signoff/pf_bank.toml --only mutants -j 1``,
mutates the pf_bank module under the top's bench. It caught 23 of 30 in the
general draw and 16 of 20 in control logic, where 26 and 17 are needed::

   fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   note: survivor 2 (all): rtl/pf_bank_wbuf.sv:155: u_wbuf.g_entry[4].slots_held[191] stuck at 1
   note: survivor 9 (all): rtl/pf_bank_wbuf.sv:128: u_wbuf.replace[4] stuck at 0 in
         '!drain || !valid_above[k] || replace_above[k]', in the logic of u_wbuf.take_write
   note: survivor 20 (all): rtl/pf_bank_places.sv:81: u_places.g_group[7].gen_held[6] stuck at 0
         in 'end else if (place_set[g*GROUP + i]) begin'
   note: survivor 98 (control): rtl/pf_bank_wbuf.sv:116: 'append && valid_below[k] && !entry_valid[k]'
         stuck at 0 ..., in the logic of u_wbuf.entry_load
   note: survivor 108 (control): rtl/pf_bank_places.sv:81: u_places.g_group[31].gen_held[5] stuck at 0 ...

Five survivors pointed at two gaps. No run read back a record that had
waited deep in the write buffer (the full-buffer case writes one-slot
records and never looks them up), and none merged a write into a waiting
entry above position 0 in the cycle in which entry 0 drained. No run either
sampled a record while its generation had a bit set and then wrote another
place of its group of eight, whose generations share one clock gate, before
the raise arrived.

The review run gained a write buffer case in bank 0. Three writers, or
WB_DEPTH writers, fill the buffer with six-slot records in consecutive
cycles, each beside a lookup in the bank. In the next cycle one more write
arrives, for the place of each waiting entry in turn or for a new place,
with a lookup in the bank (no drain) or without one (entry 0 drains). Every
record is looked up while it waits and again from the array, and the bank's
WB_MERGES and WB_DROPS are read. The 22 rounds follow the bank cycle rules of
the interface, including the drained entry that a write cannot replace and
the write that a drain lets into a full buffer.

The second review run gained a sweep of the generations of all 1,024
places, 32 places to a pass and one place per group. Each place is written
three times under one trigger (in a second set of passes four times, which
leaves the generation at 0), with no other write to its group, and its last
lookup samples the record. The next event of the same core writes another
place of the group. A demand hit must then raise the record, which a lookup
shows at confidence 2, and a raise from the sample taken two writes earlier
must be stale. UPD_STALE of every bank is read after each pass. A first
version wrote four places of a group in turn, so a generation bit lost at a
neighbour's write was lost before the sample as well, and survivor 108
passed. It took one place per group to see it.

Each new check was first seen to fail on the survivor that it aims at, in
a build of the mutated bank. The whole bench then passed on both levels::

   signoff run signoff/pf_bank.toml --only bench,coverage -j 1
   PASS  coverage     3 of 3 items passed
   PASS  bench        15 of 15 items passed
   signoff run signoff/samfya_pf.toml --only bench,coverage -j 1
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed

=============================== ============ ============
Figure                          before       after
=============================== ============ ============
bank mutants, general           23 of 30     26 of 30
bank mutants, control           16 of 20     18 of 20
top mutants, general            29 of 30     29 of 30
top mutants, control            17 of 20     18 of 20
cycles of test=review           9,460        14,910
cycles of test=review2          7,195        43,803
simulation of all 12 runs       about 3.3 s  4.2 to 4.5 s
lines and branches covered      100%         100%
=============================== ============ ============

The top's figures before are those of the table above, and its figures
after come from ``signoff run signoff/samfya_pf.toml --only mutants -j 1``,
which now also catches a generation bit stuck at 1 in bank 2 through the
sweep. The cycle counts are the last lines of the two runs, before from a
build of the earlier bench. The simulation time is signoff's
rtl_simulation_s of the two bench runs above.

Survivors left
--------------

The bank's six survivors and the top's three cannot be seen at the pins, or
only after more cycles than a bench run can take.

=================================================== ==========================================================
Survivor                                            Why no test sees it
=================================================== ==========================================================
bank 5, ``lkp_valid`` stuck at 1 in ``rec_ce``      The record arrays write the head entry in idle cycles.
                                                    That entry holds the record last drained, which the array
                                                    already holds at its place, or after a reset an entry for
                                                    a place that the reset left invalid. A place becomes
                                                    valid only through an accepted write, which lookups see
                                                    in the buffer until its drain rewrites the array.
bank 6, quarter 0 ``ce`` stuck at 1                 As above, also in reset. The read that it adds in the
                                                    first reset cycle changes only the array output, which no
                                                    lookup uses before its own read.
bank 10, one generation reset to 2                  Generations are compared only for equality between two
                                                    reads of one place and advance by one per write, and none
                                                    crosses a reset, since the filter, the update queue and
                                                    the request registers are cleared. An offset never shows.
bank 16, ``pending`` not reset                      It differs only in the bank's second reset cycle, after a
                                                    write accepted in the first. The place flops are still in
                                                    reset then, no lookup compares, and the check port's copy
                                                    is reloaded before an update can use it. The request hub
                                                    clears the bank's write valid on the edge on which the
                                                    bank enters reset, so no write arrives in the second cycle.
bank 100, ``full`` stuck at 0 in ``append``         The entry valid bits always fill from position 0, so a
                                                    full buffer has no free position for the append term.
                                                    Drop and accept do not use it.
bank 103, ``rsp_occupied`` stuck at 1               An empty place also returns same 0 and confidence 0. The
                                                    outcome then reads as another tag with confidence 0,
                                                    which writes and counts in REC_WRITES as an empty place
                                                    does. The builder uses the bit only in that rule.
top 26, filter array ``ren`` stuck at 1             The filter uses the array output only in the cycle after
                                                    a demand hit or victim read, which reads anyway.
top 100, bit 26 of UPD_STALE1 stuck at 0            It needs 2^26 stale updates.
top 102, context array written on every event       The added writes have an empty mask, and a read of the
                                                    same core in that cycle is taken from the bypass.
=================================================== ==========================================================

The bank's mutants check still reports FAIL, because the pending row for
its mutants now covers nothing and must be removed::

   fail pending/all: nothing fails under the pending row pf_bank:mutants:all: remove the row

Not run: the gate-level bench, the builder's draw, and other seeds of either
draw. The write buffer case runs in bank 0 only, since the four banks are
one module. The generation sweep covers all four.

The generation reset and the empty context write
-------------------------------------------------

Two survivors were taken up again as gaps that a better test might close:
a generation bit at one place and the context array written with an empty
mask. Every other mutant of the generations in the present draws is
caught, by test=review2 or by random and workload runs (bank 18, 20, 104
and 108, top 27 and 99). The one generation survivor left is the bank's
survivor 10, one generation reset to 2::

   signoff run signoff/pf_bank.toml --only bench,mutants -j 2
   note: survivor 10 (all): rtl/pf_bank_places.sv:78: bit 1 of a constant inverted in
         'if (!rst_stage2) begin', in the logic of u_places.g_group[19].gen_held (Yosys's $mux, pin A, bit 1 of 2)
   signoff run signoff/samfya_pf.toml --only bench,mutants -j 2
   note: survivor 102 (control): rtl/pf_builder_context.sv:187: u_builder.u_context.write_append
         stuck at 1 in 'write_open | write_append', in the logic of u_builder.u_context.array_write

Each mutant was applied by hand to a copy of the RTL and the bench was
built on the copy with Verilator. Survivor 10 resets the generation of place
154 (group 19, place 2) to 2 in every bank, and survivor 102 becomes
``array_write = write_valid``. All twelve runs passed on both copies, as on
the real RTL. A probe in each copy showed that the mutated logic was
exercised.

Survivor 102 adds a write only for an event whose address is dropped from a
full epoch, because opening and appending are the only other outcomes, and
the mask of such an event is empty, so the array never changes. A read of
the same core at the edge of that write returns the inverted word from the
array model. That read belongs to the event accepted two cycles later, and
its far bypass is set by exactly the same condition (intake valid, write
valid, equal cores), or the near bypass takes precedence when the event in
between has the same core. The wrong word therefore never reaches the epoch
decision. The existing runs test=reset and test=random +seed=4 already make
41 and 65 such reads. A stress copy of the random run (one to three cores,
70% to 100% density, 20 rounds) made up to 2,318 in one run, and seeds 1 to
60 all passed on the mutant.

Survivor 10 shifts every generation of one place by 2. Generations are never
seen at the pins. They are compared only for equality between the place's
flops and copies taken from them (the lookup response, the filter entry and
the queued update), and every write advances them by one modulo 4, so an
offset present from reset cancels in every comparison. Reset clears the
filter valid bits, the update queues and the request registers, so no copy
taken before a reset is compared after it. The generation sweep of
test=review2 writes place 154 of each bank 16 to 21 times, with a fresh and a
stale raise, and passes on the mutant.

Neither mutant changes a pin of the top in any cycle, so no run of the
top-level bench can catch it. The check's own proof finds a difference in
its third and sixth frames, because it sees the bank's ``rsp_gen`` as an
output and cuts the context array out, which leaves its write enable as
one. Survivor 10 is now caught by the bank's own bench (next section).

==================== ============ ============ ===========================
Draw                 general      control      check time
==================== ============ ============ ===========================
pf_bank              26 of 30     18 of 20     bench 86 s, mutants 208 s
samfya_pf            29 of 30     18 of 20     bench 67 s, mutants 325 s
==================== ============ ============ ===========================

Both checks pass. In this bank run, survivor 100 was not proved equivalent
and counts as a survivor, where an earlier run proved it, so the control
draw shows 18 of 20 instead of 19 of 20. Not run: other seeds of either
draw, the builder's draw, and the gate-level bench. The probes and the
stress run were copies outside the repository and are not part of the
bench.

The bank's own bench
--------------------

The write generation of a place leaves the bank in every lookup response
(``rsp_gen``), but it never reaches the top's pins, and a bench may not
look inside the design. The bank therefore has a testbench of its own,
``tests/pf_bank_tb.sv``. It was written from the interface's sections on
the metadata banks and the bank cycle rules and from the bank's port table
in the specification, not from the RTL. It drives ``pf_bank`` alone and
compares every field of every response with a small model of each place
(valid bit, generation, tag, slots and confidence). A response may appear
only two cycles after a lookup, and the bench stops at the first mismatch.

===================== ===================================================================
Run                   What it checks
===================== ===================================================================
``test=generations``  every place looked up after reset (empty, generation 0); every place
                      written 1 to 6 times with no lookup (no drop, no merge); every place
                      looked up again at thresholds 0 to 3 (generation equal to the writes
                      modulo 4, occupied, same, confidence 1, slots after trimming); a
                      lookup in the cycle of a write to its place, and merges while
                      lookups hold the array port
``test=reset``        places written, a second reset with writes waiting and requests sent
                      while reset is low, every place looked up (occupied 0, generation 0),
                      then eight places written once (generation 1)
===================== ===================================================================

The sign-off configuration of ``pf_bank`` lists it as an extra bench,
which counts for coverage and mutants but not at a release. Built with
Verilator on a copy of the RTL in which place 154 resets its generation to
2 (survivor 10), both runs fail::

   [166] generations: place 154, rsp_gen expected 0x0, seen 0x2
   BENCH FAIL
   [878] reset: place 154, rsp_gen expected 0x2, seen 0x0
   BENCH FAIL

On the RTL both pass, with 532 and 530 responses checked. The same copy,
given to the coverage check (``signoff run signoff/pf_bank.toml --only
coverage -j 1``), fails it::

   ERROR coverage     1 of 2 items passed, 149 s
           error run: run test=generations of pf_bank_tb does not pass: BENCH FAIL, after: [166] generations: place 154, rsp_gen expected 0x0, seen 0x2

so the landing checks (``make ci``) now run the bank's coverage as well.
The bank's draw with the bench, ``signoff run signoff/pf_bank.toml --only
bench,coverage,mutants -j 1`` at commit ``1bf3152``::

   PASS  mutants      2 of 2 items passed, 819 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: survivor 5 (all): rtl/pf_bank_arbiter.sv:41: u_arbiter.lkp_valid stuck at 1 in 'lkp_valid || wb_nonempty', in the logic of u_arbiter.rec_ce
           note: survivor 6 (all): rtl/pf_rec_sram.sv:12: g_rec[0].u_rec.ce stuck at 1 at pin ce_in of g_rec[0].u_rec.u_macro
           note: survivor 16 (all): rtl/pf_bank_places.sv:40: rst_stage2 stuck at 1 in 'pending <= 1'b0;', in the logic of u_places.pending
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 100 (control): rtl/pf_bank_wbuf.sv:104: u_wbuf.full stuck at 0 in '!full', in the logic of u_wbuf.append

==================== ==================== ====================
Draw                 top-level bench      with the bank bench
==================== ==================== ====================
general              26 of 30             27 of 30
control              18 of 20             19 of 20
==================== ==================== ====================

``mutants/mutants.csv`` of that run names the bank bench's ``test=reset``
as the run that caught survivor 10 and survivor 103 (``rsp_occupied``
stuck at 1). Survivors 5, 6, 16 and 100 keep the reasons in the table of
survivors above. At a release only the top-level bench counts, so the
release figures stay 86.7% and 90%.

The top's survivor 102 stays. Its added writes have an empty mask, so they
change no bit of the context array and no output of the builder, only the
array's pins. No bench can see that without looking inside the design.
A rule against writes with an empty mask would not serve either, because
an append writes all five words of a context with the mask set only in
the words that hold the count and the new address.

A whole sign-off run of the bank at commit ``99a4dc0``, on the bank of
the tenth build (``signoff run signoff/pf_bank.toml -j 4``), gave
``SIGNOFF PASS pf_bank: 29 passed``, the record check included, with the
same mutant notes as above.

Not run: the bank bench on the netlists (the gate-level check ran the
top-level bench alone, 12 runs on each of two netlists), a bench of the
builder at its own pins, and other draws.

Release 1.1
-----------

Release 1.1 adds CTRL.UPDATES_OFF and changes the ID to 0x53460002. The
specification, the reference model and the bench were changed first, and
the bench of 1.1 was run on the RTL of release 1.0 with
``signoff run signoff/samfya_pf.toml --only design,bench``. The new
``test=updates_off`` run failed, as did the two runs that read the ID, and
the other nine passed::

   FAIL  bench        12 of 15 items passed, 77 s
         fail run/test=registers: MISMATCH cycle 15: register 0x000 is 0x53460001, expected 0x53460002
         fail run/test=reset: MISMATCH cycle 210: register 0x000 is 0x53460001, expected 0x53460002
         fail run/test=updates_off: MISMATCH cycle 1175: register 0x12c is 0x6, expected 0x2

The bench already had twelve runs, which is the most that sign-off takes,
so ``test=review2`` was folded into ``test=review``. The merged run does
the first run's cases, drains the design and compares every counter, then
does the second run's cases, so no check was dropped. The new run writes
the bit with events at fixed offsets around the acknowledge, setting and
clearing it, checks each record's confidence at the pins, and checks that
hit bits, samples, decays and record writes go on while the bit is 1. It
ends with six rounds of random traffic that set and clear the bit, with the
counters read at both ends of each round. The model also flags an update
whose event falls in the cycles where the specification lets either value
apply, and was seen to fail once with a demand hit placed there.

On the 1.1 RTL (``eco/release_1_1.patch`` applied by ``make eco-sources``),
``signoff run signoff/samfya_pf.toml --only lock,design,bench,coverage,mutants``
gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 13 s
   PASS  coverage     3 of 3 items passed, 127 s
   PASS  bench        15 of 15 items passed, 130 s
   PASS  mutants      2 of 2 items passed, 389 s
         note: survivor 27 (all): rtl/pf_filter_rf.sv:13: u_builder.u_filter.u_array.ren stuck at 1 ...
         note: survivor 100 (control): rtl/pf_top_counter.sv:25: u_regs.g_bank_counters[1].u_upd_stale.count[26] stuck at 0 ...
         note: survivor 102 (control): rtl/pf_builder_context.sv:187: u_builder.u_context.write_append stuck at 1 ...

Coverage is 641 of 641 lines and 216 of 216 branches. Mutants are caught
29 of 30 in the general draw and 18 of 20 in the control draw. The one
mutant drawn in the new lines (``cfg_updates_off`` inverted) is caught.
Two other draws, not the locked one, were run as a check of the new run
(``--seed 2``: 30 of 30 and 16 of 20; ``--seed 3``: 27 of 30 and 18 of
20), and every mutant they drew in the new lines was caught. Their other
survivors lie in bank and builder logic that 1.1 did not change, and were
not followed up. The three survivors are those of release 1.0 in the table
above. Survivor 27 is the filter array's read enable, numbered 26 there
before the new lines entered the draw, and 100 and 102 keep their numbers
and their reasons.

A gate that moved the bit's effect by a cycle inside the band that the
specification leaves free would not be caught, since the bench keeps
updates out of that band.

The review of release 1.1 (``doc/design_review.rst``, ER-3) asked for the
outcome of a victim read and a sample write to one filter entry in one
cycle. ``test=review`` now ends with that case twice: two lookups in
consecutive cycles whose samples share a filter entry that holds an old,
never hit sample. In the first variant the first victim read lowers the old
record and the second sees the new sample (LOWERS rises by one). In the
second a demand hit takes the read port from the first victim (VICTIM_SKIPS
rises by one, LOWERS does not). Demand hits on both lines then show which
sample the entry holds. The case failed against a model that reads the
replaced entry (9 mismatches) and against a bench that expects that outcome
(4 mismatches), and passes on the RTL. Only lookups exactly one cycle apart
are covered. The sign-off function checks gave the same figures as above
after it was added.
