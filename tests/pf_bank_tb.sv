// Metadata bank testbench

`timescale 1ns/1ps

module pf_bank_tb;

  localparam int PLACES = 256;
  localparam int MAX_CYCLES = 20000;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic [1:0] cfg_threshold;
  logic lkp_valid;
  logic [7:0] lkp_index;
  logic [19:0] lkp_tag;
  logic [5:0] lkp_core;
  logic [2:0] lkp_seq;
  logic wr_valid;
  logic [7:0] wr_index;
  logic [19:0] wr_tag;
  logic [251:0] wr_slots;
  logic upd_valid;
  logic upd_lower;
  logic [7:0] upd_index;
  logic [2:0] upd_slot;
  logic [19:0] upd_tag;
  logic [1:0] upd_gen;
  logic rsp_valid;
  logic [7:0] rsp_index;
  logic [19:0] rsp_tag;
  logic [1:0] rsp_gen;
  logic [5:0] rsp_core;
  logic [2:0] rsp_seq;
  logic rsp_occupied;
  logic rsp_same;
  logic [1:0] rsp_conf;
  logic rsp_burst;
  logic [251:0] rsp_slots;
  logic ev_wb_drop;
  logic ev_wb_merge;
  logic ev_upd_drop;
  logic ev_upd_drop2;
  logic ev_upd_stale;

  pf_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cfg_threshold(cfg_threshold),
    .lkp_valid(lkp_valid),
    .lkp_index(lkp_index),
    .lkp_tag(lkp_tag),
    .lkp_core(lkp_core),
    .lkp_seq(lkp_seq),
    .wr_valid(wr_valid),
    .wr_index(wr_index),
    .wr_tag(wr_tag),
    .wr_slots(wr_slots),
    .upd_valid(upd_valid),
    .upd_lower(upd_lower),
    .upd_index(upd_index),
    .upd_slot(upd_slot),
    .upd_tag(upd_tag),
    .upd_gen(upd_gen),
    .rsp_valid(rsp_valid),
    .rsp_index(rsp_index),
    .rsp_tag(rsp_tag),
    .rsp_gen(rsp_gen),
    .rsp_core(rsp_core),
    .rsp_seq(rsp_seq),
    .rsp_occupied(rsp_occupied),
    .rsp_same(rsp_same),
    .rsp_conf(rsp_conf),
    .rsp_burst(rsp_burst),
    .rsp_slots(rsp_slots),
    .ev_wb_drop(ev_wb_drop),
    .ev_wb_merge(ev_wb_merge),
    .ev_upd_drop(ev_upd_drop),
    .ev_upd_drop2(ev_upd_drop2),
    .ev_upd_stale(ev_upd_stale)
  );

  typedef struct {
    longint due;
    int place;
    bit [7:0] index;
    bit [19:0] tag;
    bit [5:0] core;
    bit [2:0] seq;
    bit [1:0] gen;
    bit occupied;
    bit same;
    bit conf_known;
    bit [1:0] conf;
    bit burst;
    bit [251:0] slots;
  } response_t;

  real period_ns;
  string test_name;
  longint cycle;
  bit checking;
  response_t pending[$];
  int responses;
  int merges;
  string case_name;
  longint case_start;

  // expected bank contents
  bit model_valid[PLACES];
  bit [1:0] model_gen[PLACES];
  bit [19:0] model_tag[PLACES];
  bit [251:0] model_slots[PLACES];
  bit model_conf_known[PLACES];
  bit [1:0] model_conf[PLACES];
  bit [5:0][1:0] model_scores[PLACES];
  int model_writes[PLACES];

  // cycles of the tag update counter pulses
  longint stale_pulses[$];
  longint drop_pulses[$];

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Stop a run that overstays its cycle budget
  initial begin
    repeat (MAX_CYCLES) @(posedge clk);
    $display("watchdog: %0d cycles without an end", MAX_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  function automatic bit [63:0] mix(int a, int b, int c);
    bit [63:0] x;
    x = (64'(a) * 64'h9E3779B97F4A7C15) ^ (64'(b) * 64'hC2B2AE3D27D4EB4F) ^ (64'(c) * 64'h165667B19E3779F9);
    x ^= x >> 31;
    x *= 64'hBF58476D1CE4E5B9;
    x ^= x >> 29;
    return x;
  endfunction

  // Give each place of a phase its own core and sequence number
  function automatic bit [8:0] route(int place, int phase);
    return 9'((place * 37 + phase * 101) % 512);
  endfunction

  function automatic bit [19:0] other_tag(int place);
    return model_tag[place] ^ (20'h1 << (place % 20));
  endfunction

  // Trim slots scored below the threshold
  function automatic bit [251:0] trimmed(int place, bit [1:0] threshold);
    bit [251:0] slots;
    slots = model_slots[place];
    for (int i = 0; i < 6; i++) begin
      if (model_scores[place][i] < threshold) slots[42 * i +: 42] = '0;
    end
    return slots;
  endfunction

  function automatic bit any_slot_valid(bit [251:0] slots);
    for (int i = 0; i < 6; i++) begin
      if (slots[42 * i + 41]) return 1;
    end
    return 0;
  endfunction

  task automatic fail_message(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
    $display("BENCH FAIL");
    $finish;

    // Hold the run here, since $finish lets the calling process go on to its next wait
    forever @(negedge clk);
  endtask

  task automatic fail_run(string where, string signal, logic [251:0] expected, logic [251:0] seen);
    fail_message($sformatf("%s, %s expected 0x%0h, seen 0x%0h", where, signal, expected, seen));
  endtask

  task automatic expect_field(int place, string signal, logic [251:0] seen, logic [251:0] expected);
    if (seen !== expected) fail_run($sformatf("place %0d", place), signal, expected, seen);
  endtask

  task automatic check_response(response_t expected);
    expect_field(expected.place, "rsp_valid", rsp_valid, 1'b1);
    expect_field(expected.place, "rsp_index", rsp_index, expected.index);
    expect_field(expected.place, "rsp_core", rsp_core, expected.core);
    expect_field(expected.place, "rsp_seq", rsp_seq, expected.seq);
    expect_field(expected.place, "rsp_gen", rsp_gen, expected.gen);
    expect_field(expected.place, "rsp_occupied", rsp_occupied, expected.occupied);
    expect_field(expected.place, "rsp_same", rsp_same, expected.same);
    if (expected.conf_known) expect_field(expected.place, "rsp_conf", rsp_conf, expected.conf);
    expect_field(expected.place, "rsp_burst", rsp_burst, expected.burst);
    expect_field(expected.place, "rsp_slots", rsp_slots, expected.slots);

    // Compare the tag only on a hit, where the record's tag and the lookup's agree
    if (expected.same) expect_field(expected.place, "rsp_tag", rsp_tag, expected.tag);
  endtask

  task automatic check_outputs();
    if (!checking) return;

    if (ev_wb_drop !== 1'b0) fail_run("no place", "ev_wb_drop", 1'b0, ev_wb_drop);
    if (ev_wb_merge === 1'b1) merges++;
    else if (ev_wb_merge !== 1'b0) fail_run("no place", "ev_wb_merge", 1'b0, ev_wb_merge);

    // Log the tag update pulses, an unknown value as a pulse
    if (ev_upd_stale !== 1'b0) stale_pulses.push_back(cycle);
    if (ev_upd_drop !== 1'b0) drop_pulses.push_back(cycle);
    if (ev_upd_drop2 !== 1'b0) drop_pulses.push_back(cycle);

    if (pending.size() > 0 && pending[0].due == cycle) begin
      check_response(pending.pop_front());
      responses++;
    end else if (rsp_valid !== 1'b0) begin
      fail_run("no lookup due", "rsp_valid", 1'b0, rsp_valid);
    end
  endtask

  task automatic idle_inputs();
    lkp_valid = 0;
    lkp_index = '0;
    lkp_tag = '0;
    lkp_core = '0;
    lkp_seq = '0;
    wr_valid = 0;
    wr_index = '0;
    wr_tag = '0;
    wr_slots = '0;
    upd_valid = 0;
    upd_lower = 0;
    upd_index = '0;
    upd_slot = '0;
    upd_tag = '0;
    upd_gen = '0;
  endtask

  // Check the outputs at the next falling edge and free the request inputs
  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    check_outputs();
    idle_inputs();
  endtask

  task automatic idle(int count);
    repeat (count) next_cycle();
  endtask

  function automatic void clear_model();
    for (int place = 0; place < PLACES; place++) begin
      model_valid[place] = 0;
      model_gen[place] = 0;
      model_conf_known[place] = 1;
    end
  endfunction

  // Send a lookup, which sees every write sent up to and including this cycle
  task automatic send_lookup(int place, bit [19:0] tag, int phase);
    response_t expected;
    bit [8:0] owner;
    owner = route(place, phase);
    lkp_valid = 1;
    lkp_index = 8'(place);
    lkp_tag = tag;
    lkp_core = owner[5:0];
    lkp_seq = owner[8:6];

    expected.due = cycle + 2;
    expected.place = place;
    expected.index = 8'(place);
    expected.tag = tag;
    expected.core = owner[5:0];
    expected.seq = owner[8:6];
    expected.gen = model_gen[place];
    expected.occupied = model_valid[place];
    expected.same = model_valid[place] && model_tag[place] == tag;
    expected.conf_known = model_conf_known[place];
    expected.conf = model_valid[place] ? model_conf[place] : 2'd0;
    expected.slots = expected.same ? trimmed(place, cfg_threshold) : '0;
    expected.burst = any_slot_valid(expected.slots);
    pending.push_back(expected);

    // Forget the confidence after a miss on an occupied place, since a decay may lower it
    if (model_valid[place] && !expected.same) model_conf_known[place] = 0;
  endtask

  // Send a record write in this cycle with a chosen tag and number of valid slots
  task automatic send_record(int place, bit [19:0] tag, int count, int seed);
    bit [251:0] slots;
    slots = '0;
    for (int i = 0; i < count; i++) begin
      slots[42 * i +: 42] = {1'b1, 41'(mix(place, seed, 8 + i))};
    end

    wr_valid = 1;
    wr_index = 8'(place);
    wr_tag = tag;
    wr_slots = slots;

    // Expect a fresh tag word from here on
    model_valid[place] = 1;
    model_gen[place] = model_gen[place] + 2'd1;
    model_tag[place] = tag;
    model_slots[place] = slots;
    model_conf[place] = 2'd1;
    model_scores[place] = {6{2'd2}};
    model_conf_known[place] = 1;
  endtask

  // Send a record write in this cycle, with a fresh tag and slots
  task automatic send_write(int place);
    bit [19:0] tag;
    int write;
    write = model_writes[place];
    tag = 20'(mix(place, write, 7));
    if (model_valid[place] && tag == model_tag[place]) tag = ~tag;
    send_record(place, tag, 1 + (place + 2 * write) % 6, write);
    model_writes[place] = write + 1;
  endtask

  task automatic expect_merges(int expected, string phase);
    if (merges != expected) fail_run(phase, "ev_wb_merge pulses", expected, merges);
  endtask

  // Hold rst_n low, optionally with lookups and writes in the middle cycles that must change nothing
  task automatic apply_reset(int length, bit with_requests);
    checking = 0;
    pending.delete();
    for (int i = 0; i < length; i++) begin
      next_cycle();
      rst_n = 0;
      if (i == 3) checking = 1;
      if (with_requests && i >= 3 && i <= length - 3) begin
        lkp_valid = 1;
        lkp_index = 8'(i);
        lkp_tag = model_tag[i];
        wr_valid = 1;
        wr_index = 8'(4 * i + 3);
        wr_tag = 20'(mix(i, 0, 99));
        wr_slots = {6{42'(mix(i, 1, 99)) | 42'h200_0000_0000}};
      end
    end
    clear_model();

    // Release reset and give the bank a few quiet cycles
    next_cycle();
    rst_n = 1;
    idle(3);
  endtask

  task automatic set_threshold(bit [1:0] threshold);
    next_cycle();
    cfg_threshold = threshold;
    idle(3);
  endtask

  // Wait until every expected response has been seen
  task automatic drain();
    idle(3);
    if (pending.size() != 0) fail_run("end of phase", "responses still due", 0, pending.size());
  endtask

  function automatic int writes_of(int place);
    return 1 + (place * 7) % 6;
  endfunction

  task automatic run_generations();
    int start;
    int hits;
    int misses;
    int writes;
    bit [1:0] thresholds[4];
    int trial_places[4];

    apply_reset(5, 0);

    // Look up every place after reset
    start = responses;
    for (int place = 0; place < PLACES; place++) begin
      next_cycle();
      send_lookup(place, 20'(mix(place, 0, 1)), 0);
    end
    drain();
    $display("[%0d] generations: %0d lookups after reset, every place empty at generation 0", cycle,
             responses - start);

    // Write every place 1 to 6 times, the first half back to back, the second half in rounds
    merges = 0;
    writes = 0;
    for (int place = 0; place < PLACES / 2; place++) begin
      for (int write = 0; write < writes_of(place); write++) begin
        next_cycle();
        send_write(place);
        writes++;
      end
    end
    for (int round = 0; round < 6; round++) begin
      for (int place = PLACES / 2; place < PLACES; place++) begin
        if (round < writes_of(place)) begin
          next_cycle();
          send_write(place);
          writes++;
        end
      end
    end
    idle(10);
    expect_merges(0, "writes with a free array port");
    $display("[%0d] generations: %0d writes with no lookup, no drop and no merge", cycle, writes);

    // Look up every place again, even places with their tag, odd places with another
    thresholds = '{2'd2, 2'd3, 2'd1, 2'd0};
    start = responses;
    hits = 0;
    misses = 0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      set_threshold(thresholds[quarter]);
      for (int place = quarter * 64; place < quarter * 64 + 64; place++) begin
        next_cycle();
        if (place % 2 == 0) begin
          send_lookup(place, model_tag[place], 1);
          hits++;
        end else begin
          send_lookup(place, other_tag(place), 1);
          misses++;
        end
      end
      drain();
    end
    $display("[%0d] generations: %0d lookups after the writes (%0d hits, %0d misses, thresholds 2, 3, 1, 0)",
             cycle, responses - start, hits, misses);

    // Meet a lookup with a write to its place, then merge a second write while lookups hold the port
    set_threshold(2);
    trial_places = '{3, 64, 129, 254};
    start = responses;
    merges = 0;
    foreach (trial_places[i]) begin
      int place;
      bit [19:0] old_tag;
      bit [19:0] first_tag;
      place = trial_places[i];
      old_tag = model_tag[place];

      next_cycle();
      send_write(place);
      first_tag = model_tag[place];
      send_lookup(place, first_tag, 2);

      next_cycle();
      send_lookup(place, old_tag, 3);

      next_cycle();
      send_write(place);
      send_lookup(place, model_tag[place], 4);

      next_cycle();
      send_lookup(place, first_tag, 5);

      // Write again in the drain cycle on odd trials, which takes a new entry
      next_cycle();
      if (i % 2 == 1) send_write(place);

      next_cycle();
      send_lookup(place, model_tag[place], 6);
      idle(4);
    end
    drain();
    expect_merges(4, "lookups meeting writes");
    $display("[%0d] generations: %0d lookups meeting writes to their places, %0d merges", cycle,
             responses - start, merges);

    $display("[%0d] generations: %0d responses checked", cycle, responses);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic run_reset();
    int start;
    int writes;
    int written;
    int late_places[8];

    apply_reset(5, 0);

    // Write three places of every four a varying number of times
    merges = 0;
    writes = 0;
    for (int round = 0; round < 6; round++) begin
      for (int place = 0; place < PLACES; place++) begin
        if (place % 4 != 3 && round < 1 + (place * 5 + 3) % 6) begin
          next_cycle();
          send_write(place);
          writes++;
        end
      end
    end
    idle(10);
    $display("[%0d] reset: %0d writes to %0d places", cycle, writes, PLACES * 3 / 4);

    // Look up every place before the second reset
    start = responses;
    written = 0;
    for (int place = 0; place < PLACES; place++) begin
      next_cycle();
      send_lookup(place, model_valid[place] ? model_tag[place] : 20'(mix(place, 0, 2)), 0);
      if (model_valid[place]) written++;
    end
    drain();
    $display("[%0d] reset: %0d lookups, %0d places occupied", cycle, responses - start, written);

    // Leave four writes waiting behind lookups and reset while they wait
    for (int i = 0; i < 4; i++) begin
      next_cycle();
      send_write(4 * i + 3);
      send_lookup(0, model_tag[0], 1);
    end
    expect_merges(0, "writes before the second reset");
    apply_reset(8, 1);
    $display("[%0d] reset: second reset with four writes waiting and requests while low", cycle);

    // Look up every place with its last tag after the reset
    start = responses;
    for (int place = 0; place < PLACES; place++) begin
      next_cycle();
      send_lookup(place, model_tag[place], 2);
    end
    drain();
    $display("[%0d] reset: %0d lookups after reset, every place empty at generation 0", cycle,
             responses - start);

    // Write a few places once: old records, waiting writes, writes during reset and an unused place
    late_places = '{0, 1, 3, 7, 15, 19, 23, 255};
    foreach (late_places[i]) begin
      next_cycle();
      send_write(late_places[i]);
    end
    idle(8);

    // Look up each with its tag, then with another tag
    start = responses;
    foreach (late_places[i]) begin
      next_cycle();
      send_lookup(late_places[i], model_tag[late_places[i]], 3);
    end
    foreach (late_places[i]) begin
      next_cycle();
      send_lookup(late_places[i], other_tag(late_places[i]), 4);
    end
    drain();
    expect_merges(0, "writes after the second reset");
    $display("[%0d] reset: %0d lookups of %0d places written once, generation 1", cycle,
             responses - start, 8);

    $display("[%0d] reset: %0d responses checked", cycle, responses);
    $display("BENCH PASS");
    $finish;
  endtask

  // tag update kinds, and the other requests of a planned case
  localparam int RAISE = 0;
  localparam int LOWER = 1;
  localparam int DECAY = 2;
  localparam int WRITE = 3;
  localparam int LOOKUP = 4;
  localparam int PROBE = 5;
  localparam int THRESHOLD = 6;
  localparam int PERFORMED = 7;
  localparam int CHECK = 8;

  int plan_offset[$];
  int plan_kind[$];
  int plan_place[$];
  bit [19:0] plan_tag[$];
  int plan_number[$];
  int plan_last;
  int expected_stale[$];
  int expected_merges;

  function automatic string kind_name(int kind);
    case (kind)
      RAISE: return "raise";
      LOWER: return "lower";
      default: return "decay";
    endcase
  endfunction

  function automatic void clear_plan();
    plan_offset.delete();
    plan_kind.delete();
    plan_place.delete();
    plan_tag.delete();
    plan_number.delete();
    plan_last = 0;
    expected_stale.delete();
    expected_merges = 0;
  endfunction

  // Plan a request in a cycle of the case. The number is the count of valid
  // slots of a write, the slot of a raise or lower, the value of a threshold
  // and the kind of a performed update.
  function automatic void plan_request(int offset, int kind, int place, bit [19:0] tag, int number);
    plan_offset.push_back(offset);
    plan_kind.push_back(kind);
    plan_place.push_back(place);
    plan_tag.push_back(tag);
    plan_number.push_back(number);
    if (offset > plan_last) plan_last = offset;
  endfunction

  // Plan a tag update of slot 0 that is queued at the end of a cycle. A decay
  // comes from a lookup with another tag one cycle earlier, and carries the
  // tag and generation that the lookup finds.
  function automatic void plan_update(int offset, int kind, int place, bit [19:0] tag);
    if (kind == DECAY) plan_request(offset - 1, LOOKUP, place, tag ^ 20'hFFFFF, 0);
    else plan_request(offset, kind, place, tag, 0);
  endfunction

  // Plan the pulse check once the case has settled, then lookups of each place
  // with its expected tag at thresholds 3 and 1. The threshold is changed only
  // while no lookup is in flight.
  function automatic void plan_probes(int offset, int places[$]);
    int at;
    plan_request(offset, CHECK, 0, '0, 0);
    at = offset;
    for (int threshold = 3; threshold >= 1; threshold -= 2) begin
      plan_request(at, THRESHOLD, 0, '0, threshold);
      at += 4;
      foreach (places[i]) plan_request(at + i, PROBE, places[i], '0, 0);
      at += places.size() + 3;
    end
  endfunction

  // Apply a performed tag update of slot 0 to the expected record
  function automatic void perform_update(int kind, int place);
    bit [1:0] score;
    score = model_scores[place][0];
    if (kind == RAISE) begin
      if (model_conf[place] != 3) model_conf[place]++;
      if (score != 3) model_scores[place][0] = score + 2'd1;
    end else begin
      if (model_conf[place] != 0) model_conf[place]--;
      if (kind == LOWER && score != 0) model_scores[place][0] = score - 2'd1;
    end
    model_conf_known[place] = 1;
  endfunction

  // Compare the logged pulses with the cycles of the case in which they must show
  task automatic expect_pulses(string signal, longint seen[$], int expected[$]);
    string seen_text;
    string expected_text;
    bit same;
    same = seen.size() == expected.size();
    foreach (expected[i]) begin
      if (same && seen[i] != case_start + expected[i]) same = 0;
    end
    if (!same) begin
      seen_text = "";
      expected_text = "";
      foreach (seen[i]) seen_text = {seen_text, $sformatf(" %0d", seen[i] - case_start)};
      foreach (expected[i]) expected_text = {expected_text, $sformatf(" %0d", expected[i])};
      fail_message($sformatf("%s: %s pulses in cycles {%s } of the case, expected {%s }", case_name, signal,
                             seen_text, expected_text));
    end
  endtask

  // Run a planned case from a reset. Every request goes through this one loop,
  // since Verilator copies a task into each place that calls it.
  task automatic play_case();
    $display("[%0d] %s: %s", cycle, test_name, case_name);
    apply_reset(5, 0);
    stale_pulses.delete();
    drop_pulses.delete();
    merges = 0;
    case_start = cycle;
    for (int offset = 1; offset <= plan_last + 3; offset++) begin
      next_cycle();
      foreach (plan_offset[i]) begin
        if (plan_offset[i] != offset) continue;
        if (plan_kind[i] == PROBE) plan_tag[i] = model_tag[plan_place[i]];
        case (plan_kind[i])
          WRITE: send_record(plan_place[i], plan_tag[i], plan_number[i], offset);
          LOOKUP, PROBE: send_lookup(plan_place[i], plan_tag[i], offset);
          THRESHOLD: cfg_threshold = 2'(plan_number[i]);
          PERFORMED: perform_update(plan_number[i], plan_place[i]);
          CHECK: begin
            // The bank registers its counter pulses, so an occurrence in cycle n shows in cycle n+1
            expect_merges(expected_merges, case_name);
            expect_pulses("ev_upd_drop", drop_pulses, '{});
            expect_pulses("ev_upd_stale", stale_pulses, expected_stale);
          end
          default: begin
            upd_valid = 1;
            upd_lower = plan_kind[i] == LOWER;
            upd_index = 8'(plan_place[i]);
            upd_slot = 3'(plan_number[i]);
            upd_tag = plan_tag[i];
            upd_gen = model_gen[plan_place[i]];
          end
        endcase
      end
    end
    if (pending.size() != 0) fail_run(case_name, "responses still due", 0, pending.size());
  endtask

  // The head's read step is in cycle 16, where a record write to its place
  // arrives. Its check in cycle 17 must fail, so it leaves the queue at the
  // end of that cycle and the raise that arrives then finds room.
  function automatic void plan_write_at_read(int kind);
    clear_plan();
    case_name = $sformatf("%s meeting a write in its read step", kind_name(kind));
    plan_request(1, THRESHOLD, 0, '0, 1);
    plan_request(5, WRITE, 8, 20'h51515, 6);
    plan_request(6, WRITE, 16, 20'h51515, 6);
    plan_request(7, WRITE, 24, 20'h51515, 6);
    plan_update(15, kind, 8, 20'h51515);
    plan_request(16, WRITE, 8, 20'h62626, 3);
    plan_request(16, RAISE, 16, 20'h51515, 0);
    plan_request(17, RAISE, 24, 20'h51515, 0);
    expected_stale = '{18};
    plan_request(30, PERFORMED, 16, '0, RAISE);
    plan_request(30, PERFORMED, 24, '0, RAISE);
    plan_probes(30, '{8, 16, 24});
  endfunction

  // The head passes its check in cycle 15. Four record writes to its place
  // then wait behind lookups and merge, and drain in cycle 19, which brings
  // the generation back round to the update's. The update must still be
  // stale at its write step in cycle 20. A lookup with the old tag then
  // decays the newest record.
  function automatic void plan_writes_before_write_step(int kind);
    clear_plan();
    case_name = $sformatf("%s with four writes before its write step", kind_name(kind));
    plan_request(1, THRESHOLD, 0, '0, 1);
    plan_request(5, WRITE, 100, 20'h3C3C3, 6);
    plan_update(13, kind, 100, 20'h3C3C3);
    for (int offset = 15; offset <= 18; offset++) begin
      plan_request(offset, LOOKUP, 105, 20'h0F0F0, 0);
      plan_request(offset, WRITE, 100, 20'h4D4D4, 3);
    end
    plan_request(27, LOOKUP, 100, 20'h4D4D4, 0);
    plan_request(28, LOOKUP, 100, 20'h3C3C3, 0);
    expected_stale = '{21};
    expected_merges = 3;
    plan_request(36, PERFORMED, 100, '0, DECAY);
    plan_probes(36, '{100});
  endfunction

  // A record write to the head's place in the cycle of its check makes the
  // update stale at its write step in cycle 17, after the write drains.
  function automatic void plan_write_at_check(int kind);
    clear_plan();
    case_name = $sformatf("%s meeting a write in its check", kind_name(kind));
    plan_request(1, THRESHOLD, 0, '0, 1);
    plan_request(5, WRITE, 60, 20'h2A2A2, 6);
    plan_update(13, kind, 60, 20'h2A2A2);
    plan_request(15, WRITE, 60, 20'h3B3B3, 4);
    expected_stale = '{18};
    plan_probes(25, '{60});
  endfunction

  // A record write to the head's place in the cycle of its write step does not
  // make the update stale, and replaces the updated word when it drains.
  function automatic void plan_write_at_write_step(int kind);
    clear_plan();
    case_name = $sformatf("%s meeting a write in its write step", kind_name(kind));
    plan_request(1, THRESHOLD, 0, '0, 1);
    plan_request(5, WRITE, 40, 20'h2B2B2, 6);
    plan_update(13, kind, 40, 20'h2B2B2);
    plan_request(16, WRITE, 40, 20'h1E1E1, 2);
    plan_probes(25, '{40});
  endfunction

  task automatic run_update_writes();
    for (int kind = RAISE; kind <= DECAY; kind++) begin
      for (int variant = 0; variant < 4; variant++) begin
        case (variant)
          0: plan_write_at_read(kind);
          1: plan_writes_before_write_step(kind);
          2: plan_write_at_check(kind);
          default: plan_write_at_write_step(kind);
        endcase
        play_case();
      end
    end
    $display("[%0d] update_writes: %0d responses checked", cycle, responses);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    // Drive every input from time 0
    rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    cfg_threshold = 2;
    idle_inputs();

    cycle = 0;
    checking = 0;
    responses = 0;
    merges = 0;
    for (int place = 0; place < PLACES; place++) begin
      model_tag[place] = '0;
      model_slots[place] = '0;
      model_conf[place] = '0;
      model_scores[place] = '0;
      model_writes[place] = 0;
    end
    clear_model();

    if (!$value$plusargs("test=%s", test_name)) test_name = "generations";
    $display("[%0d] %s: clock period %0.3f ns", cycle, test_name, period_ns);
    case (test_name)
      "generations": run_generations();
      "reset": run_reset();
      "update_writes": run_update_writes();
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
