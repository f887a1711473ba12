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

  // expected bank contents
  bit model_valid[PLACES];
  bit [1:0] model_gen[PLACES];
  bit [19:0] model_tag[PLACES];
  bit [251:0] model_slots[PLACES];
  bit model_conf_known[PLACES];
  int model_writes[PLACES];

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

  // Trim slots scored below the threshold (every score of a fresh record is 2)
  function automatic bit [251:0] trimmed(bit [251:0] slots, bit [1:0] threshold);
    return threshold > 2 ? '0 : slots;
  endfunction

  function automatic bit any_slot_valid(bit [251:0] slots);
    for (int i = 0; i < 6; i++) begin
      if (slots[42 * i + 41]) return 1;
    end
    return 0;
  endfunction

  task automatic fail_run(string where, string signal, logic [251:0] expected, logic [251:0] seen);
    $display("[%0d] %s: %s, %s expected 0x%0h, seen 0x%0h", cycle, test_name, where, signal, expected, seen);
    $display("BENCH FAIL");
    $finish;

    // Hold the run here, since $finish lets the calling process go on to its next wait
    forever @(negedge clk);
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
    expected.conf = model_valid[place] ? 2'd1 : 2'd0;
    expected.slots = expected.same ? trimmed(model_slots[place], cfg_threshold) : '0;
    expected.burst = any_slot_valid(expected.slots);
    pending.push_back(expected);

    // Forget the confidence after a miss on an occupied place, since a decay may lower it
    if (model_valid[place] && !expected.same) model_conf_known[place] = 0;
  endtask

  // Send a record write in this cycle, with a fresh tag and slots
  task automatic send_write(int place);
    bit [19:0] tag;
    bit [251:0] slots;
    int count;
    int write;
    write = model_writes[place];
    tag = 20'(mix(place, write, 7));
    if (model_valid[place] && tag == model_tag[place]) tag = ~tag;
    count = 1 + (place + 2 * write) % 6;
    slots = '0;
    for (int i = 0; i < count; i++) begin
      slots[42 * i +: 42] = {1'b1, 41'(mix(place, write, 8 + i))};
    end

    wr_valid = 1;
    wr_index = 8'(place);
    wr_tag = tag;
    wr_slots = slots;

    model_valid[place] = 1;
    model_gen[place] = model_gen[place] + 2'd1;
    model_tag[place] = tag;
    model_slots[place] = slots;
    model_conf_known[place] = 1;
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
      model_writes[place] = 0;
    end
    clear_model();

    if (!$value$plusargs("test=%s", test_name)) test_name = "generations";
    $display("[%0d] %s: clock period %0.3f ns", cycle, test_name, period_ns);
    case (test_name)
      "generations": run_generations();
      "reset": run_reset();
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
