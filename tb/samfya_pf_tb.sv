// Samfya-PF top-level testbench

`timescale 1ns/1ps

module samfya_pf_tb;
  import pf_ref_model_pkg::*;

  logic clk;
  logic rst_n;
  logic evt_valid;
  logic evt_ready;
  logic [47:0] evt_data;
  logic burst_valid;
  logic burst_ready;
  logic [255:0] burst_data;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  samfya_pf dut (
    .clk(clk),
    .rst_n(rst_n),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_data(evt_data),
    .burst_valid(burst_valid),
    .burst_ready(burst_ready),
    .burst_data(burst_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_LOW = 3;

  pf_ref_model model;
  real period_ns;
  string test_name;
  int seed;
  longint cycle;
  longint max_cycles;
  bit [63:0] rng_state;

  // stimulus state shared with the driver
  bit [47:0] ev_fifo[$];
  bit ev_hold;
  bit [47:0] ev_current;
  bit ev_pause;
  int auto_pause;
  longint last_accept;
  longint accepted;
  int reset_left;
  int ready_mode;
  int ready_percent;
  int stall_left;
  int run_left;
  int denied;
  bit [11:0] rq_addr_fifo[$];
  bit [31:0] rq_data_fifo[$];
  bit rq_we_fifo[$];
  bit rq_active;
  bit rq_cur_we;
  bit [11:0] rq_cur_addr;
  bit [31:0] rq_cur_data;
  int rq_issued;
  int rq_done;
  bit [31:0] rq_result[$];
  longint pin_cycle[$];
  bit [255:0] pin_data[$];
  int generator;

  // allocation of cores, places and filter entries in directed cases
  int next_core;
  bit place_used[1024];
  bit fidx_used[128];

  // ---------------------------------------------------------------
  // random numbers

  function automatic bit [63:0] next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % 64'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // ---------------------------------------------------------------
  // clock

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ---------------------------------------------------------------
  // driver: every input changes at the falling edge, every output is sampled there

  function automatic bit choose_ready();
    case (ready_mode)
      READY_HIGH: return 1;
      READY_LOW: return 0;
      READY_RANDOM: return chance(ready_percent);
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          return 0;
        end
        if (run_left > 0) begin
          run_left--;
          return 1;
        end
        if (chance(50)) stall_left = 1 + random_below(chance(20) ? 60 : 8);
        run_left = 1 + random_below(20);
        return 1;
      end
    endcase
  endfunction

  task automatic drive_cycle();
    bit seen_ready;
    bit seen_valid;
    bit [255:0] seen_data;
    bit seen_ack;
    bit [31:0] seen_rdata;
    bit rst_value;
    bit ready_value;
    bit [47:0] generated;
    bit generated_valid;

    seen_ready = evt_ready;
    seen_valid = burst_valid;
    seen_data = burst_data;
    seen_ack = reg_ack;
    seen_rdata = reg_rdata;

    // reset
    rst_value = 1;
    if (reset_left > 0) begin
      rst_value = 0;
      reset_left--;
    end

    // event: a raised valid is held until the transfer
    if (!ev_hold && !ev_pause && auto_pause == 0) begin
      if (ev_fifo.size() > 0) begin
        ev_current = ev_fifo.pop_front();
        ev_hold = 1;
      end else if (generator != 0) begin
        generate_event(generated_valid, generated);
        if (generated_valid) begin
          ev_current = generated;
          ev_hold = 1;
        end
      end
    end
    if (auto_pause > 0) auto_pause--;

    // burst ready, held back where a drop decision would depend on the design's internal lag
    ready_value = choose_ready();
    if (ready_value && seen_valid && !model.may_transfer(cycle)) begin
      ready_value = 0;
      denied++;
      if (denied > 6) auto_pause = 12;
    end else if (ready_value) begin
      denied = 0;
    end

    // register port
    if (seen_ack && rq_active) begin
      rq_result.push_back(seen_rdata);
      rq_done++;
      rq_active = 0;
    end
    if (!rq_active && rq_addr_fifo.size() > 0) begin
      rq_cur_addr = rq_addr_fifo.pop_front();
      rq_cur_data = rq_data_fifo.pop_front();
      rq_cur_we = rq_we_fifo.pop_front();
      rq_active = 1;
    end

    rst_n = rst_value;
    evt_valid = ev_hold;
    evt_data = ev_hold ? ev_current : 48'h0;
    burst_ready = ready_value;
    reg_req = rq_active;
    reg_we = rq_active ? rq_cur_we : 1'b0;
    reg_addr = rq_active ? rq_cur_addr : 12'h0;
    reg_wdata = rq_active ? rq_cur_data : 32'h0;

    model.step(cycle, rst_value, ev_hold, ev_current, ready_value, rq_active, rq_cur_we, rq_cur_addr,
               rq_cur_data, seen_ready, seen_valid, seen_data, seen_ack, seen_rdata);

    if (seen_valid && ready_value) begin
      pin_cycle.push_back(cycle);
      pin_data.push_back(seen_data);
      if (pin_cycle.size() > 4096) begin
        void'(pin_cycle.pop_front());
        void'(pin_data.pop_front());
      end
    end
    if (ev_hold && seen_ready && cycle >= 3) begin
      ev_hold = 0;
      last_accept = cycle;
      accepted++;
    end

    if (cycle >= max_cycles) begin
      $display("watchdog: cycle limit %0d reached", max_cycles);
      $display("BENCH FAIL");
      $finish;
    end
    cycle++;
  endtask

  initial begin
    rst_n = 0;
    evt_valid = 0;
    evt_data = '0;
    burst_ready = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    scan_in = '0;
    cycle = 0;
    ev_hold = 0;
    ev_current = '0;
    ev_pause = 0;
    auto_pause = 0;
    accepted = 0;
    last_accept = -1;
    reset_left = 6;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    stall_left = 0;
    run_left = 0;
    denied = 0;
    rq_active = 0;
    rq_cur_we = 0;
    rq_cur_addr = '0;
    rq_cur_data = '0;
    rq_issued = 0;
    rq_done = 0;
    generator = 0;
    next_core = 0;
    max_cycles = 200000;
    foreach (place_used[i]) place_used[i] = 0;
    foreach (fidx_used[i]) fidx_used[i] = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
    void'(next_random());
    model = new(6);
    forever begin
      @(negedge clk);
      drive_cycle();
    end
  end

  // ---------------------------------------------------------------
  // helpers for the tests, which run between rising and falling edges

  task automatic tick(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic tick_until(longint target);
    while (cycle < target) @(posedge clk);
  endtask

  function automatic bit [47:0] event_word(int core, bit [40:0] line, bit kind);
    return {kind, 6'(core), line};
  endfunction

  // send one event in the current cycle and return the cycle it was accepted in
  task automatic send(int core, bit [40:0] line, bit kind, output longint at);
    ev_fifo.push_back(event_word(core, line, kind));
    do @(posedge clk); while (ev_fifo.size() > 0 || ev_hold);
    at = last_accept;
  endtask

  task automatic ev(int core, bit [40:0] line, bit kind = 0);
    longint at;
    send(core, line, kind, at);
  endtask

  task automatic reg_access(bit we, bit [11:0] addr, bit [31:0] data, output bit [31:0] result);
    int id;
    rq_issued++;
    id = rq_issued;
    rq_addr_fifo.push_back(addr);
    rq_data_fifo.push_back(data);
    rq_we_fifo.push_back(we);
    while (rq_done < id) @(posedge clk);
    result = rq_result[id - 1];
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] result);
    reg_access(0, addr, 0, result);
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1, addr, data, unused);
  endtask

  // configuration write with no event in the window where either value is allowed
  task automatic cfg(bit [11:0] addr, bit [31:0] data);
    ev_pause = 1;
    tick(addr == ADDR_VICTIM_AGE ? 12 : 8);
    reg_write(addr, data);
    ev_pause = 0;
  endtask

  task automatic expect_register(bit [11:0] addr, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read(addr, value);
    model.expect_equal(what, value, expected);
  endtask

  task automatic wait_quiet();
    int calm;
    int saved_mode;
    int saved_generator;
    saved_mode = ready_mode;
    saved_generator = generator;
    generator = 0;
    ready_mode = READY_HIGH;
    calm = 0;
    while (calm < 4) begin
      @(posedge clk);
      if (model.quiet(cycle - 1) && !ev_hold && ev_fifo.size() == 0) calm++;
      else calm = 0;
    end
    ready_mode = saved_mode;
    generator = saved_generator;
  endtask

  // read every counter in a quiet cycle; the model compares each value
  task automatic compare_counters();
    bit [31:0] value;
    for (int i = 0; i < 32; i++) begin
      reg_read(12'(12'h100 + 4 * i), value);
      if (counter_mapped(i) && value != 0) $display("  %-13s %0d", counter_name(i), value);
    end
  endtask

  task automatic read_params();
    bit [31:0] value;
    reg_read(ADDR_PARAMS, value);
    if (value[3:0] < 4 || value[3:0] > 6) model.fail($sformatf("PARAMS.WB_DEPTH %0d is outside 4 to 6", value[3:0]));
    model.wb_depth = value[3:0];
    model.expect_equal("PARAMS", value, {16'b0, 8'd4, 4'd4, value[3:0]});
    $display("[%0d] PARAMS 0x%08h, write buffer depth %0d", cycle, value, model.wb_depth);
  endtask

  task automatic apply_reset(int length);
    reset_left = length;
    tick(4);
    while (!(model.a0_valid && cycle > model.a0)) @(posedge clk);
    next_core = 0;
    foreach (place_used[i]) place_used[i] = 0;
    foreach (fidx_used[i]) fidx_used[i] = 0;
  endtask

  task automatic finish_run(string summary = "");
    bit pass;
    $display("[%0d] %s: waiting for the design to drain", cycle, test_name);
    wait_quiet();
    $display("[%0d] %s: final counters", cycle, test_name);
    compare_counters();
    tick(4);
    model.report_counters();
    if (summary != "") $display("%s", summary);
    pass = model.errors == 0 && model.checks > 0;
    $display("[%0d] %s: %0d checks, %0d mismatches, %0d bursts at the pins, most held %0d",
             cycle, test_name, model.checks, model.errors, model.counters[C_BURSTS_SENT], model.max_held);
    if (pass) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endtask

  function automatic int take_core();
    int core;
    core = next_core;
    next_core = (next_core + 1) % 64;
    return core;
  endfunction

  // a line whose place is unused, in a chosen bank (or any with -1), with a chosen filter entry (or a free one)
  function automatic bit [40:0] fresh_line(int bank = -1, int fidx = -1);
    bit [9:0] place;
    bit [19:0] tag;
    bit [40:0] line;
    int tries;
    tries = 0;
    do begin
      place = 10'(random_below(1024));
      if (bank >= 0) place[1:0] = 2'(bank);
      tries++;
    end while (place_used[place] && tries < 5000);
    place_used[place] = 1;
    tag = 20'(next_random());
    for (int attempt = 0; attempt < 4096; attempt++) begin
      line = make_line(place, tag, 11'(next_random()));
      if (fidx >= 0 && filter_index_of(line) == 7'(fidx)) break;
      if (fidx < 0 && !fidx_used[filter_index_of(line)]) break;
    end
    fidx_used[filter_index_of(line)] = 1;
    return line;
  endfunction

  // a line at a chosen place, with a filter entry that no other line of the case uses
  function automatic bit [40:0] line_at(int place);
    bit [19:0] tag;
    bit [40:0] line;
    place_used[place] = 1;
    tag = 20'(next_random());
    for (int attempt = 0; attempt < 4096; attempt++) begin
      line = make_line(10'(place), tag, 11'(next_random()));
      if (!fidx_used[filter_index_of(line)]) break;
    end
    fidx_used[filter_index_of(line)] = 1;
    return line;
  endfunction

  // an unused place in any bank
  function automatic int spare_place();
    int place;
    do place = random_below(1024);
    while (place_used[place]);
    return place;
  endfunction

  // a line at an unused place in any bank, whatever its filter entry
  function automatic bit [40:0] spare_line();
    int place;
    place = spare_place();
    place_used[place] = 1;
    return make_line(10'(place), 20'(next_random()), 11'(next_random()));
  endfunction

  // another trigger at the same place, with another tag or the same one
  function automatic bit [40:0] alias_line(bit [40:0] line, bit same_tag);
    bit [19:0] tag;
    bit [40:0] result;
    tag = tag_of(line);
    if (!same_tag) tag = tag ^ 20'(1 + random_below(1000));
    do result = make_line(place_of(line), tag, 11'(next_random()));
    while (result == line);
    return result;
  endfunction

  function automatic bit [255:0] burst_word(bit [1:0] conf, bit [1:0] bank, bit [40:0] lines[$]);
    bit [255:0] word;
    word = '0;
    foreach (lines[i]) word[42 * i +: 42] = {1'b1, lines[i]};
    word[253:252] = bank;
    word[255:254] = conf;
    return word;
  endfunction

  // first burst sent at the pins after a cycle, or -1
  function automatic int burst_after(longint at);
    for (int i = 0; i < pin_cycle.size(); i++)
      if (pin_cycle[i] > at) return i;
    return -1;
  endfunction

  // record of lines under a trigger: trigger, then the lines as one epoch, then a close
  task automatic build_record(bit [40:0] trigger, bit [40:0] lines[$], int gap);
    int core;
    bit [40:0] closer;
    core = take_core();
    closer = fresh_line();
    ev(core, trigger);
    tick(gap);
    foreach (lines[i]) ev(core, lines[i]);
    tick(gap);
    ev(core, closer);
    tick(12);
  endtask

  // lookup of a trigger from a core with no history; returns the burst seen, if any
  task automatic probe(bit [40:0] trigger, output bit found, output bit [255:0] data);
    longint at;
    int index;
    send(take_core(), trigger, 0, at);
    tick(16);
    index = burst_after(at);
    found = index >= 0 && pin_cycle[index] <= at + 14;
    data = found ? pin_data[index] : '0;
  endtask

  task automatic expect_probe(bit [40:0] trigger, bit [255:0] expected, string what);
    bit found;
    bit [255:0] data;
    probe(trigger, found, data);
    model.checks++;
    if (!found) model.fail($sformatf("%s: no burst", what));
    else if (data != expected) model.fail($sformatf("%s: burst 0x%064h, expected 0x%064h", what, data, expected));
  endtask

  task automatic expect_no_burst(bit [40:0] trigger, string what);
    bit found;
    bit [255:0] data;
    probe(trigger, found, data);
    model.checks++;
    if (found) model.fail($sformatf("%s: unexpected burst 0x%064h", what, data));
  endtask

  task automatic expect_count(int number, int earlier, int delta, string what);
    model.checks++;
    if (model.counters[number] - earlier != delta)
      model.fail($sformatf("%s: %s rose by %0d, expected %0d", what, counter_name(number),
                           model.counters[number] - earlier, delta));
  endtask

  task automatic fresh_case(int window);
    apply_reset(2);
    tick(2);
    cfg(ADDR_WINDOW, window);
  endtask

  // events planned at offsets from a common start, each accepted in exactly its cycle
  bit [47:0] plan[int];

  function automatic bit plan_free(int offset);
    return !plan.exists(offset);
  endfunction

  task automatic play_plan();
    longint start;
    longint at;
    start = cycle + 2;
    foreach (plan[offset]) begin
      tick_until(start + offset);
      send(plan[offset][46:41], plan[offset][40:0], plan[offset][47], at);
      model.checks++;
      if (at != start + offset)
        model.fail($sformatf("bench: event planned for cycle %0d accepted in %0d", start + offset, at));
    end
    plan.delete();
  endtask

  // one event on every core, cores in order, in consecutive cycles
  task automatic every_core(bit [40:0] lines[64]);
    for (int c = 0; c < 64; c++) ev(c, lines[c]);
  endtask

  // ---------------------------------------------------------------
  // event generators

  bit [40:0] work_line[64][4];
  longint work_start;
  int work_cores;
  int work_kind_every;

  bit [40:0] pool[48];
  int pool_size;
  int core_sequence[64][5];
  int core_position[64];
  int random_cores;
  int random_density;
  int random_follow;
  int random_hits;

  function automatic void generate_event(output bit valid, output bit [47:0] word);
    longint k;
    int core;
    int round;
    bit kind;
    bit [40:0] line;
    int index;
    int slot;
    int pick;
    valid = 0;
    word = '0;
    case (generator)
      1: begin
        // round robin over the cores, each cycling through its own triggers
        k = cycle - work_start;
        core = int'(k % work_cores);
        round = int'(k / work_cores);
        kind = work_kind_every > 0 && round >= 2 && ((core + round) % work_kind_every) == 0;
        valid = 1;
        word = event_word(core, work_line[core][round % 4], kind);
      end
      2: begin
        // random traffic over a pool with place conflicts
        if (!chance(random_density)) return;
        core = random_below(random_cores);
        if (chance(random_hits) && pin_data.size() > 0) begin
          index = pin_data.size() - 1 - random_below(pin_data.size() < 24 ? pin_data.size() : 24);
          slot = random_below(6);
          pick = -1;
          for (int s = 0; s < 6; s++)
            if (pick < 0 && pin_data[index][42 * ((slot + s) % 6) + 41]) pick = (slot + s) % 6;
          line = pin_data[index][42 * (pick < 0 ? 0 : pick) +: 41];
          kind = 1;
        end else begin
          if (chance(random_follow)) begin
            line = pool[core_sequence[core][core_position[core]]];
            core_position[core] = (core_position[core] + 1) % 5;
          end else begin
            line = pool[random_below(pool_size)];
          end
          kind = chance(5);
        end
        valid = 1;
        word = event_word(core, line, kind);
      end
      default: ;
    endcase
  endfunction

  task automatic setup_random_pool();
    int base;
    pool_size = 48;
    base = 28;
    for (int i = 0; i < base; i++) pool[i] = fresh_line();
    for (int i = base; i < 42; i++) pool[i] = alias_line(pool[random_below(base)], 0);
    for (int i = 42; i < 48; i++) pool[i] = alias_line(pool[random_below(base)], 1);
    for (int c = 0; c < 64; c++) begin
      core_position[c] = 0;
      for (int i = 0; i < 5; i++) core_sequence[c][i] = random_below(pool_size);
    end
  endtask

  task automatic setup_workload(int cores, int kind_every);
    work_cores = cores;
    work_kind_every = kind_every;
    for (int c = 0; c < cores; c++)
      for (int i = 0; i < 4; i++)
        work_line[c][i] = fresh_line(-1, (2 * c + (i & 1)) % 128);
  endtask

  // ---------------------------------------------------------------
  // tests

  task automatic test_workload();
    longint first;
    longint last;
    longint events_in;
    longint bursts_in;
    int raises;
    int lowers;
    int skips;
    $display("[%0d] workload: 64 cores, one event per cycle, every event opens an epoch", cycle);
    cfg(ADDR_WINDOW, 40);
    cfg(ADDR_THRESHOLD, 0);
    cfg(ADDR_VICTIM_AGE, 3);
    setup_workload(64, 3);
    work_start = cycle + 1;
    generator = 1;
    tick_until(work_start + 8 * 64);
    $display("[%0d] workload: trained, measuring", cycle);
    first = cycle;
    events_in = accepted;
    bursts_in = model.counters[C_BURSTS_SENT];
    raises = model.counters[C_RAISES];
    lowers = model.counters[C_LOWERS];
    skips = model.counters[C_VICTIM_SKIPS];
    for (int i = 0; i < 4; i++) begin
      tick(512);
      $display("[%0d] workload: %0d events, %0d bursts sent so far", cycle, accepted, model.counters[C_BURSTS_SENT]);
    end
    last = cycle;
    events_in = accepted - events_in;
    bursts_in = model.counters[C_BURSTS_SENT] - bursts_in;
    generator = 0;
    $display("FIGURE event_rate_pct %0d", events_in * 100 / (last - first));
    $display("FIGURE burst_rate_pct %0d", bursts_in * 100 / (last - first));
    model.checks++;
    if (model.counters[C_RAISES] == raises || model.counters[C_LOWERS] == lowers || model.counters[C_VICTIM_SKIPS] == skips)
      model.fail("workload did not exercise raises, lowers and victim skips");
    finish_run();
  endtask

  task automatic test_latency();
    bit [40:0] triggers[12];
    bit [40:0] record_lines[12][6];
    bit [40:0] lines[$];
    bit found;
    bit [255:0] data;
    longint at;
    int index;
    int worst;
    $display("[%0d] latency: records in every bank, probed one at a time", cycle);
    cfg(ADDR_WINDOW, 20);
    for (int r = 0; r < 12; r++) begin
      triggers[r] = fresh_line(r % 4);
      lines.delete();
      for (int s = 0; s <= r % 6; s++) begin
        record_lines[r][s] = fresh_line();
        lines.push_back(record_lines[r][s]);
      end
      build_record(triggers[r], lines, 25);
    end
    tick(20);
    worst = 0;
    for (int round = 0; round < 2; round++) begin
      for (int r = 0; r < 12; r++) begin
        send(take_core(), triggers[r], 0, at);
        tick(24);
        index = burst_after(at);
        model.checks++;
        if (index < 0 || pin_cycle[index] > at + 20) begin
          model.fail($sformatf("latency: no burst for the trigger accepted in cycle %0d", at));
        end else begin
          lines.delete();
          for (int s = 0; s <= r % 6; s++) lines.push_back(record_lines[r][s]);
          if (pin_data[index] != burst_word(2'd1, bank_of(triggers[r]), lines))
            model.fail($sformatf("latency: burst 0x%064h does not hold record %0d", pin_data[index], r));
          if (pin_cycle[index] - at > worst) worst = int'(pin_cycle[index] - at);
          $display("[%0d] latency: trigger in bank %0d accepted in %0d, burst sent in %0d", cycle,
                   bank_of(triggers[r]), at, pin_cycle[index]);
        end
      end
    end
    $display("FIGURE trigger_latency_cycles %0d", worst);
    model.checks++;
    if (worst > 11) model.fail($sformatf("latency %0d is over the limit of 11", worst));
    finish_run();
  endtask

  task automatic test_backpressure();
    int drops;
    $display("[%0d] backpressure: trained traffic from 16 cores", cycle);
    cfg(ADDR_WINDOW, 8);
    setup_workload(16, 0);
    work_start = cycle + 1;
    generator = 1;
    tick(160);
    $display("[%0d] backpressure: long stall", cycle);
    ready_mode = READY_LOW;
    tick(120);
    model.checks++;
    if (model.held.size() != 7) model.fail($sformatf("held %0d bursts in a long stall, expected 7", model.held.size()));
    drops = model.counters[C_BURST_DROPS];
    $display("[%0d] backpressure: %0d bursts held, %0d dropped", cycle, model.held.size(), drops);
    ready_mode = READY_HIGH;
    tick(100);
    $display("[%0d] backpressure: random ready", cycle);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    tick(600);
    $display("[%0d] backpressure: random stalls", cycle);
    ready_mode = READY_STALLS;
    tick(1200);
    $display("[%0d] backpressure: sparse ready", cycle);
    ready_mode = READY_RANDOM;
    ready_percent = 15;
    tick(400);
    generator = 0;
    model.checks++;
    if (drops == 0 || model.max_held != 7) model.fail("backpressure did not reach the capacity of 7 bursts");
    finish_run();
  endtask

  // Every mapped register, and every address one bit of the word address away
  // from it. Writes use a value that differs from every setting in every field
  // and leaves CTRL.CLEAR at 0, so any write that lands where it should not shows.
  function automatic bit register_mapped(bit [11:0] addr);
    bit [11:0] word;
    word = {addr[11:2], 2'b00};
    return word <= ADDR_PARAMS || model.is_counter(word);
  endfunction

  task automatic walk_register_aliases();
    bit [11:0] mapped[$];
    bit [11:0] writable[4] = '{ADDR_CTRL, ADDR_WINDOW, ADDR_THRESHOLD, ADDR_VICTIM_AGE};
    bit [31:0] settings[4] = '{32'h1, 32'h2A5B, 32'h2, 32'hB6};
    bit [31:0] saved[4];
    bit [31:0] stray;
    bit [11:0] other;
    bit [11:0] word;
    int unmapped;

    for (int a = 0; a < 'h200; a += 4)
      if (register_mapped(12'(a))) mapped.push_back(12'(a));
    foreach (writable[i]) saved[i] = model.register_value(writable[i]);
    foreach (writable[i]) reg_write(writable[i], settings[i]);
    stray = 32'h5524;

    // read every neighbour
    $display("[%0d] registers: reads one word-address bit away from each of %0d registers", cycle, mapped.size());
    unmapped = 0;
    foreach (mapped[m]) begin
      for (int b = 2; b < 12; b++) begin
        other = mapped[m] ^ (12'd1 << b);
        if (!register_mapped(other)) unmapped++;
        expect_register(other, model.register_value(other), $sformatf("0x%03h, neighbour of 0x%03h", other, mapped[m]));
      end
    end
    $display("[%0d] registers: %0d neighbours read, %0d of them unmapped", cycle, 10 * mapped.size(), unmapped);

    // write every neighbour, then read back every writable register
    $display("[%0d] registers: writes one word-address bit away", cycle);
    foreach (mapped[m]) begin
      for (int b = 2; b < 12; b++) begin
        other = mapped[m] ^ (12'd1 << b);
        word = {other[11:2], 2'b00};
        reg_write(other, stray);
        foreach (writable[i]) begin
          if (word == writable[i]) begin
            expect_register(writable[i], model.register_value(writable[i]), $sformatf("0x%03h written as a neighbour", other));
            reg_write(writable[i], settings[i]);
          end
        end
        foreach (writable[i])
          expect_register(writable[i], settings[i], $sformatf("0x%03h after a write to 0x%03h", writable[i], other));
      end
    end
    expect_register(ADDR_ID, ID_VALUE, "ID after the neighbour writes");
    read_params();
    compare_counters();
    foreach (writable[i]) reg_write(writable[i], saved[i]);
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit [11:0] unmapped[10] = '{12'h018, 12'h01C, 12'h0FC, 12'h138, 12'h13C, 12'h180, 12'h200, 12'h408, 12'h808, 12'hFFC};
    bit [31:0] patterns[4] = '{32'hFFFFFFFF, 32'h00000000, 32'hA5A5A5A5, 32'h5A5A5A5A};
    $display("[%0d] registers: reset values", cycle);
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CTRL, 32'h1, "CTRL after reset");
    expect_register(ADDR_WINDOW, 32'd200, "WINDOW after reset");
    expect_register(ADDR_THRESHOLD, 32'd1, "THRESHOLD after reset");
    expect_register(ADDR_VICTIM_AGE, 32'd25, "VICTIM_AGE after reset");
    for (int i = 0; i < 32; i++)
      if (counter_mapped(i)) expect_register(12'(12'h100 + 4 * i), 0, {counter_name(i), " after reset"});

    $display("[%0d] registers: read and write patterns", cycle);
    foreach (patterns[p]) begin
      reg_write(ADDR_WINDOW, patterns[p]);
      reg_write(ADDR_THRESHOLD, patterns[p]);
      reg_write(ADDR_VICTIM_AGE, patterns[p]);
      reg_write(ADDR_CTRL, patterns[p] & 32'hFFFFFFFD);
      expect_register(ADDR_WINDOW, patterns[p] & 32'h7FFF, "WINDOW pattern");
      expect_register(ADDR_THRESHOLD, patterns[p] & 32'h3, "THRESHOLD pattern");
      expect_register(ADDR_VICTIM_AGE, patterns[p] & 32'hFF, "VICTIM_AGE pattern");
      expect_register(ADDR_CTRL, patterns[p] & 32'h1, "CTRL pattern");
    end

    $display("[%0d] registers: read-only and unmapped addresses", cycle);
    reg_write(ADDR_WINDOW, 32'd77);
    reg_write(ADDR_THRESHOLD, 32'd2);
    reg_write(ADDR_VICTIM_AGE, 32'd9);
    reg_write(ADDR_CTRL, 32'd1);
    reg_write(ADDR_ID, 32'hFFFFFFFF);
    reg_write(ADDR_PARAMS, 32'hFFFFFFFF);
    for (int i = 0; i < 32; i++) reg_write(12'(12'h100 + 4 * i), 32'hFFFFFFFF);
    foreach (unmapped[i]) reg_write(unmapped[i], 32'hFFFFFFFF);
    foreach (unmapped[i]) expect_register(unmapped[i], 0, $sformatf("unmapped 0x%03h", unmapped[i]));
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    read_params();
    expect_register(ADDR_WINDOW, 32'd77, "WINDOW after unmapped writes");
    expect_register(ADDR_THRESHOLD, 32'd2, "THRESHOLD after unmapped writes");
    expect_register(ADDR_VICTIM_AGE, 32'd9, "VICTIM_AGE after unmapped writes");
    expect_register(ADDR_CTRL, 32'd1, "CTRL after unmapped writes");
    for (int i = 0; i < 32; i++) expect_register(12'(12'h100 + 4 * i), 0, "counter after a write");

    $display("[%0d] registers: low address bits ignored", cycle);
    reg_write(12'h00B, 32'd123);
    expect_register(ADDR_WINDOW, 32'd123, "WINDOW written at 0x00B");
    expect_register(12'h009, 32'd123, "WINDOW read at 0x009");
    expect_register(12'h003, ID_VALUE, "ID read at 0x003");

    $display("[%0d] registers: back-to-back requests with reg_req held", cycle);
    for (int i = 0; i < 8; i++) begin
      rq_issued++;
      rq_addr_fifo.push_back(12'(4 * (i % 6)));
      rq_data_fifo.push_back(0);
      rq_we_fifo.push_back(0);
    end
    while (rq_done < rq_issued) @(posedge clk);

    $display("[%0d] registers: traffic with configuration changes and counter reads", cycle);
    reg_write(ADDR_THRESHOLD, 32'd1);
    reg_write(ADDR_VICTIM_AGE, 32'd4);
    cfg(ADDR_WINDOW, 10);
    setup_random_pool();
    random_cores = 8;
    random_density = 90;
    random_follow = 80;
    random_hits = 15;
    generator = 2;
    for (int round = 0; round < 12; round++) begin
      tick(60 + random_below(60));
      case (round % 4)
        0: cfg(ADDR_THRESHOLD, random_below(3));
        1: cfg(ADDR_WINDOW, 1 + random_below(30));
        2: cfg(ADDR_CTRL, round == 6 ? 0 : 1);
        default: cfg(ADDR_CTRL, 1);
      endcase
      reg_read(12'h100 + 12'(4 * random_below(14)), value);
      reg_read(12'h108, value);
      reg_read(ADDR_WINDOW, value);
    end
    generator = 0;
    wait_quiet();
    walk_register_aliases();

    $display("[%0d] registers: counters cleared by CTRL.CLEAR", cycle);
    compare_counters();
    model.checks++;
    if (model.counters[C_EVENTS] == 0 || model.counters[C_HITS] == 0) model.fail("traffic earlier CTRL.CLEAR made no hits");
    reg_write(ADDR_CTRL, 32'h3);
    for (int i = 0; i < 32; i++) expect_register(12'(12'h100 + 4 * i), 0, "counter after CTRL.CLEAR");
    expect_register(ADDR_CTRL, 32'h1, "CTRL after CTRL.CLEAR");

    $display("[%0d] registers: bursts disabled", cycle);
    cfg(ADDR_CTRL, 32'h0);
    generator = 2;
    tick(300);
    generator = 0;
    wait_quiet();
    model.checks++;
    if (model.counters[C_HITS] == 0 || model.counters[C_BURSTS] != 0) model.fail("BURST_ENABLE 0 did not stop bursts after hits");
    reg_write(ADDR_CTRL, 32'h2);
    expect_register(ADDR_CTRL, 32'h0, "CTRL after a clear with bursts disabled");
    for (int i = 0; i < 32; i++) expect_register(12'(12'h100 + 4 * i), 0, "counter after the second CTRL.CLEAR");
    cfg(ADDR_CTRL, 32'h1);
    generator = 2;
    tick(300);
    generator = 0;
    finish_run();
  endtask

  // the bursts sent after a cycle, in order, against a list
  task automatic expect_bursts(longint after, bit [255:0] expected[$], string what);
    int first;
    first = burst_after(after);
    model.checks++;
    if (first < 0 || pin_cycle.size() - first != expected.size()) begin
      model.fail($sformatf("%s: %0d bursts, expected %0d", what, first < 0 ? 0 : pin_cycle.size() - first, expected.size()));
      return;
    end
    foreach (expected[i]) begin
      model.checks++;
      if (pin_data[first + i] != expected[i])
        model.fail($sformatf("%s: burst %0d is 0x%064h, expected 0x%064h", what, i, pin_data[first + i], expected[i]));
    end
  endtask

  // Records at all 1,024 places, a minimum-length reset, then lookups of
  // every place, one record written again in each group of eight places, and
  // lookups of every other place once more. The array still holds each old
  // record with its own tag, so only the valid bits make those lookups miss.
  // Each core sends its lookups in consecutive cycles, so that every record
  // it offers meanwhile is refused as not yet known and no other place is written.
  task automatic case_reset_every_place();
    bit [40:0] trained[1024];
    int chosen[128];
    bit is_chosen[1024];
    int others[$];
    int index;
    int hits;
    int writes;
    int unknown;
    longint start;
    bit [40:0] lines[64];
    bit [255:0] expected[$];

    $display("[%0d] reset: records at all 1,024 places", cycle);
    fresh_case(0);
    for (int p = 0; p < 1024; p++) trained[p] = make_line(10'(p), 20'(next_random()), 11'(next_random()));

    // chain 16 places on each core; the first two come again to close the last two
    writes = model.counters[C_REC_WRITES];
    hits = model.counters[C_HITS];
    for (int round = 0; round < 18; round++) begin
      for (int c = 0; c < 64; c++) lines[c] = trained[64 * (round % 16) + c];
      every_core(lines);
    end
    wait_quiet();
    expect_count(C_REC_WRITES, writes, 1024, "records at every place");
    expect_count(C_HITS, hits, 128, "chains replayed before the reset");
    compare_counters();

    // one place of each group of eight, at a different position in each
    foreach (is_chosen[p]) is_chosen[p] = 0;
    for (int q = 0; q < 128; q++) begin
      index = 8 * (q / 4) + ((q / 4 + 3 * (q % 4)) % 8);
      chosen[q] = 4 * index + q % 4;
      is_chosen[chosen[q]] = 1;
    end
    for (int p = 0; p < 1024; p++)
      if (!is_chosen[p]) others.push_back(p);

    $display("[%0d] reset: minimum-length reset, then a lookup of every place", cycle);
    apply_reset(2);
    tick(2);
    cfg(ADDR_WINDOW, 0);
    for (int c = 0; c < 64; c++) begin
      for (int k = 0; k < 14; k++) ev(c, trained[others[14 * c + k]]);
      ev(c, trained[chosen[c]]);
      ev(c, trained[chosen[64 + c]]);
    end
    tick(12);
    expect_count(C_LOOKUPS, 0, 1024, "lookups of every place after the reset");
    expect_count(C_HITS, 0, 0, "lookups of every place after the reset");
    expect_count(C_REC_WRITES, 0, 0, "lookups of every place after the reset");
    expect_count(C_WR_UNKNOWN, 0, 896, "lookups of every place after the reset");
    wait_quiet();
    expect_register(12'h100 + 12'(4 * C_HITS), 0, "HITS after lookups of every place after the reset");

    // write the two chosen places of each core; each lookup sees its own event's write
    $display("[%0d] reset: one place of each group of eight written again", cycle);
    start = cycle;
    for (int c = 0; c < 64; c++) begin
      ev(c, trained[chosen[c]]);
      ev(c, trained[chosen[64 + c]]);
      expected.push_back(burst_word(2'd1, 2'(chosen[c] % 4), '{trained[chosen[64 + c]]}));
      expected.push_back(burst_word(2'd1, 2'(chosen[64 + c] % 4), '{trained[chosen[c]]}));
    end
    tick(20);
    expect_count(C_REC_WRITES, 0, 128, "one place of each group written again");
    expect_count(C_HITS, 0, 128, "one place of each group written again");
    expect_bursts(start, expected, "one place of each group written again");

    // every other place of each group is still empty
    $display("[%0d] reset: lookups of the other places of every group", cycle);
    writes = model.counters[C_REC_WRITES];
    unknown = model.counters[C_WR_UNKNOWN];
    for (int c = 0; c < 64; c++)
      for (int k = 0; k < 14; k++) ev(c, trained[others[14 * c + k]]);
    tick(12);
    expect_count(C_HITS, 0, 128, "other places of each group after the write");
    expect_count(C_REC_WRITES, writes, 128, "other places of each group after the write");
    expect_count(C_WR_UNKNOWN, unknown, 768, "other places of each group after the write");
    wait_quiet();
    expect_register(12'h100 + 12'(4 * C_HITS), 128, "HITS after lookups of the other places of every group");
    compare_counters();
  endtask

  task automatic test_reset();
    bit [31:0] value;
    bit [40:0] remembered;
    int length;
    $display("[%0d] reset: random traffic and resets of minimum length", cycle);
    setup_random_pool();
    random_cores = 6;
    random_density = 85;
    random_follow = 85;
    random_hits = 20;
    for (int round = 0; round < 6; round++) begin
      cfg(ADDR_WINDOW, 4 + random_below(40));
      cfg(ADDR_VICTIM_AGE, random_below(4));
      cfg(ADDR_THRESHOLD, random_below(2));
      ready_mode = (round % 2) ? READY_STALLS : READY_HIGH;
      generator = 2;
      tick(100 + random_below(300));
      remembered = pool[core_sequence[0][0]];
      length = (round == 5) ? 3 : 2;

      // a reset in the middle of traffic, with an event and a register request waiting through it
      $display("[%0d] reset: %0d-cycle reset in traffic (round %0d)", cycle, length, round);
      reset_left = length;
      generator = 0;
      ready_mode = READY_HIGH;
      tick(3);
      if (round % 2 == 0) begin
        ev_fifo.push_back(event_word(0, remembered, 0));
        ev_fifo.push_back(event_word(1, pool[0], 1));
        rq_issued++;
        rq_addr_fifo.push_back(ADDR_WINDOW);
        rq_data_fifo.push_back(0);
        rq_we_fifo.push_back(0);
      end
      while (!(model.a0_valid && cycle > model.a0)) @(posedge clk);
      if (round % 2 == 0) begin
        model.checks++;
        if (model.counters[C_EVENTS] == 0) model.fail("no event accepted in the first cycle after reset");
        while (rq_done < rq_issued) @(posedge clk);
        model.expect_equal("WINDOW read across reset", rq_result[rq_issued - 1], 200);
      end
      wait_quiet();

      // every register and counter back at its reset value
      expect_register(ADDR_CTRL, 32'h1, "CTRL after reset");
      expect_register(ADDR_WINDOW, 32'd200, "WINDOW after reset");
      expect_register(ADDR_THRESHOLD, 32'd1, "THRESHOLD after reset");
      expect_register(ADDR_VICTIM_AGE, 32'd25, "VICTIM_AGE after reset");
      expect_register(ADDR_ID, ID_VALUE, "ID after reset");
      for (int i = 0; i < 32; i++) begin
        reg_read(12'(12'h100 + 4 * i), value);
        if (round % 2 == 1) model.expect_equal({counter_name(i), " after reset"}, value, 0);
        else if (i == C_EVENTS) model.expect_equal("EVENTS after reset", value, 2);
        else if (i == C_LOOKUPS) model.expect_equal("LOOKUPS after reset", value, 2);
        else model.expect_equal({counter_name(i), " after reset"}, value, 0);
      end
      model.checks++;
      if (round % 2 == 0 && model.counters[C_HITS] != 0) model.fail("a record survived reset");
    end

    case_reset_every_place();

    // reset while idle, and a register request in the first cycle
    $display("[%0d] reset: reset while idle, register request in cycle e+3", cycle);
    reset_left = 2;
    tick(3);
    rq_issued++;
    rq_addr_fifo.push_back(ADDR_ID);
    rq_data_fifo.push_back(0);
    rq_we_fifo.push_back(0);
    while (rq_done < rq_issued) @(posedge clk);
    model.expect_equal("ID read through reset", rq_result[rq_issued - 1], ID_VALUE);
    model.expect_equal("acknowledge of the request held through reset", model.port_take_cycle, model.a0);
    generator = 2;
    ready_mode = READY_STALLS;
    tick(400);
    generator = 0;
    finish_run();
  endtask

  task automatic test_random();
    int windows[6] = '{1, 3, 8, 20, 60, 300};
    $display("[%0d] random: seed %0d", cycle, seed);
    setup_random_pool();
    random_cores = 1 + random_below(chance(30) ? 64 : 12);
    random_density = 40 + random_below(61);
    random_follow = 50 + random_below(50);
    random_hits = random_below(30);
    cfg(ADDR_WINDOW, windows[random_below(6)]);
    cfg(ADDR_THRESHOLD, random_below(3));
    cfg(ADDR_VICTIM_AGE, random_below(8));
    ready_mode = random_below(3);
    ready_percent = 30 + random_below(70);
    $display("[%0d] random: %0d cores, density %0d%%, ready mode %0d", cycle, random_cores, random_density, ready_mode);
    generator = 2;
    for (int round = 0; round < 6; round++) begin
      tick(350 + random_below(200));
      case (random_below(5))
        0: cfg(ADDR_WINDOW, windows[random_below(6)]);
        1: cfg(ADDR_THRESHOLD, random_below(4));
        2: cfg(ADDR_VICTIM_AGE, random_below(30));
        3: cfg(ADDR_CTRL, chance(20) ? 0 : 1);
        default: ready_mode = random_below(3);
      endcase
      $display("[%0d] random: %0d events, %0d bursts, %0d hits", cycle, accepted, model.counters[C_BURSTS_SENT], model.counters[C_HITS]);
    end
    generator = 0;
    finish_run();
  endtask

  // ---------------------------------------------------------------
  // directed cases of the design review

  // a raise and a record write to the same place, the write offset by delta cycles at the bank
  task automatic case_update_meets_write(int delta);
    bit [40:0] trigger;
    bit [40:0] sampled;
    bit [40:0] next_line;
    bit [40:0] closer;
    longint at;
    longint write_at;
    int core;
    int stale;
    int raises;
    fresh_case(20);
    trigger = fresh_line(0);
    sampled = fresh_line(1);
    next_line = fresh_line(2);
    closer = fresh_line(3);
    build_record(trigger, '{sampled}, 25);
    core = take_core();
    send(core, trigger, 0, at);
    tick(25);
    ev(core, next_line);
    tick(25);
    stale = model.counters[C_UPD_STALE];
    raises = model.counters[C_RAISES];
    write_at = cycle + 6;
    if (delta > 0) begin
      tick_until(write_at - delta);
      ev(take_core(), sampled, 1);
    end
    tick_until(write_at);
    ev(core, closer);
    if (delta <= 0) begin
      tick_until(write_at - delta);
      ev(take_core(), sampled, 1);
    end
    tick(40);
    expect_count(C_RAISES, raises, 1, $sformatf("DR-2 offset %0d", delta));
    expect_count(C_UPD_STALE, stale, delta <= 2 ? 1 : 0, $sformatf("DR-2 offset %0d", delta));
    expect_probe(trigger, burst_word(2'd1, 2'd0, '{next_line}), $sformatf("DR-2 offset %0d final record", delta));
  endtask

  // lookups meeting a record write waiting in the buffer of bank 0
  task automatic case_buffered_write(int variant);
    bit [40:0] key;
    bit [40:0] other;
    bit [40:0] next_line;
    bit [40:0] closer;
    bit [40:0] fillers[6];
    int core;
    int hits;
    bit found;
    bit [255:0] data;
    longint at;
    fresh_case(20);
    key = fresh_line(0);
    other = alias_line(key, 0);
    next_line = fresh_line(1);
    for (int i = 0; i < 6; i++) fillers[i] = fresh_line(0);
    closer = variant == 3 ? key : fresh_line(0);
    build_record(key, '{fresh_line(2)}, 25);
    core = take_core();
    ev(core, key);
    tick(25);
    ev(core, next_line);
    tick(25);

    // the write arrives with a lookup in bank 0, then lookups keep the port busy
    hits = model.counters[C_HITS];
    send(core, closer, 0, at);
    case (variant)
      0: begin
        ev(take_core(), fillers[0]);
        ev(take_core(), key);
        ev(take_core(), fillers[1]);
        tick(20);
        expect_count(C_HITS, hits, 1, "DR-3 same tag while buffered");
      end
      1: begin
        ev(take_core(), fillers[0]);
        ev(take_core(), other);
        ev(take_core(), fillers[1]);
        tick(20);
        expect_count(C_HITS, hits, 0, "DR-3 other tag while buffered");
        expect_probe(key, burst_word(2'd0, 2'd0, '{next_line}), "DR-3 record after the decay");
      end
      2: begin
        ev(take_core(), fillers[0]);
        ev(take_core(), fillers[1]);
        tick(1);
        ev(take_core(), key);
        tick(20);
        expect_count(C_HITS, hits, 1, "DR-3 lookup after the drain");
      end
      default: begin
        tick(20);
        expect_count(C_HITS, hits, 1, "DR-3 lookup and write of one event");
      end
    endcase
    model.checks++;
    if (burst_after(at) < 0 && variant != 1) model.fail("DR-3: no burst from the buffered record");
    else if (variant != 1 && pin_data[burst_after(at)] != burst_word(2'd1, 2'd0, '{next_line}))
      model.fail($sformatf("DR-3 variant %0d: burst 0x%064h", variant, pin_data[burst_after(at)]));
  endtask

  // a demand hit offset from the lookup whose sample replaces the entry it reads
  task automatic case_filter_port(int offset);
    bit [40:0] trigger;
    bit [40:0] sampled;
    longint at;
    int lowers;
    int skips;
    int raises;
    fresh_case(20);
    cfg(ADDR_VICTIM_AGE, 0);
    trigger = fresh_line(0);
    sampled = fresh_line(1);
    build_record(trigger, '{sampled}, 25);
    ev(take_core(), trigger);
    tick(60);
    lowers = model.counters[C_LOWERS];
    skips = model.counters[C_VICTIM_SKIPS];
    raises = model.counters[C_RAISES];
    send(take_core(), trigger, 0, at);
    tick_until(at + offset);
    ev(take_core(), sampled, 1);
    tick(30);
    expect_count(C_VICTIM_SKIPS, skips, offset == 7 ? 1 : 0, $sformatf("DR-4 offset %0d", offset));
    expect_count(C_LOWERS, lowers, offset >= 8 ? 1 : 0, $sformatf("DR-4 offset %0d", offset));
    expect_count(C_RAISES, raises, 1, $sformatf("DR-4 offset %0d", offset));
  endtask

  // every write and lookup in bank 0 for a stretch, so the write buffer fills and drops
  task automatic case_buffer_full();
    bit [40:0] keys[16];
    bit [40:0] seconds[16];
    int cores[16];
    int drops;
    fresh_case(40);
    for (int i = 0; i < 16; i++) begin
      keys[i] = fresh_line(0);
      seconds[i] = fresh_line(1);
      cores[i] = take_core();
      ev(cores[i], keys[i]);
    end
    tick(45);
    for (int i = 0; i < 16; i++) ev(cores[i], seconds[i]);
    tick(45);
    drops = model.counters[C_WB_DROPS];
    for (int i = 0; i < 16; i++) ev(cores[i], fresh_line(0));
    tick(40);
    expect_count(C_WB_DROPS, drops, 16 - model.wb_depth, "DR-1 full write buffer");
  endtask

  // how one more record write meets a write buffer filled behind lookups
  localparam int WB_MERGE_DRAIN = 0;
  localparam int WB_MERGE = 1;
  localparam int WB_APPEND_DRAIN = 2;
  localparam int WB_APPEND = 3;

  // Writers 0 to fill-1 each write a six-slot record into the buffer of one
  // bank in consecutive cycles, each beside a lookup in that bank, so nothing
  // drains. In the next cycle one more writer's write arrives, to the place of
  // entry target or to a new place, with a lookup in the bank (no drain) or
  // without one (entry 0 drains). Lookups of every buffered record follow,
  // then each record is looked up again from the array.
  task automatic case_buffer_meets_write(int bank, int fill, int variant, int target);
    int cores[8];
    bit [40:0] keys[8];
    bit [40:0] lines[8][$];
    bit [40:0] closers[8];
    bit merge;
    bit drain;
    bit dropped;
    int merges;
    int drops;
    string what;

    what = $sformatf("bank %0d buffer of %0d, variant %0d, entry %0d", bank, fill, variant, target);
    merge = variant == WB_MERGE_DRAIN || variant == WB_MERGE;
    drain = variant == WB_MERGE_DRAIN || variant == WB_APPEND_DRAIN;
    dropped = variant == WB_APPEND && fill >= model.wb_depth;
    $display("[%0d] review: %s", cycle, what);
    fresh_case(20);
    for (int w = 0; w <= fill; w++) begin
      cores[w] = take_core();
      keys[w] = (w == fill && merge) ? keys[target] : fresh_line(bank);
      lines[w].delete();
      for (int s = 0; s < 6; s++) lines[w].push_back(fresh_line());
      closers[w] = fresh_line((w == fill && drain) ? (bank + 1) % 4 : bank);
    end

    // look up every key while its place is empty, then give each writer an epoch of six lines
    for (int w = 0; w <= fill; w++) ev(cores[w], keys[w]);
    tick(25);
    for (int w = 0; w <= fill; w++)
      foreach (lines[w][s]) ev(cores[w], lines[w][s]);
    tick(25);

    // close the epochs, then look up every buffered record before it drains
    merges = model.counters[C_WB_MERGES + 4 * bank];
    drops = model.counters[C_WB_DROPS + 4 * bank];
    for (int w = 0; w <= fill; w++) plan[w] = event_word(cores[w], closers[w], 0);
    for (int w = 0; w <= fill; w++) plan[fill + 1 + w] = event_word(take_core(), keys[w], 0);
    play_plan();
    tick(20);
    expect_count(C_WB_MERGES + 4 * bank, merges, (merge && !(drain && target == 0)) ? 1 : 0, what);
    expect_count(C_WB_DROPS + 4 * bank, drops, dropped ? 1 : 0, what);

    // the later write to a place wins, a dropped write leaves its place empty
    for (int w = 0; w < fill; w++) begin
      if (merge && w == target)
        expect_probe(keys[w], burst_word(2'd1, 2'(bank), lines[fill]), {what, ", merged record"});
      else
        expect_probe(keys[w], burst_word(2'd1, 2'(bank), lines[w]), {what, ", buffered record"});
    end
    if (dropped) expect_no_burst(keys[fill], {what, ", dropped record"});
    else if (!merge) expect_probe(keys[fill], burst_word(2'd1, 2'(bank), lines[fill]), {what, ", last record"});
    wait_quiet();
    expect_register(12'h144 + 12'(16 * bank), model.counters[C_WB_MERGES + 4 * bank], {what, ", WB_MERGES"});
    expect_register(12'h140 + 12'(16 * bank), model.counters[C_WB_DROPS + 4 * bank], {what, ", WB_DROPS"});
  endtask

  // samples hit about 90 cycles after their burst keep their slots above the threshold
  task automatic case_useful_slots();
    int lowers;
    int bursts;
    $display("[%0d] review: hits about 90 cycles after each burst", cycle);
    fresh_case(60);
    cfg(ADDR_THRESHOLD, 2);
    setup_workload(64, 0);
    lowers = model.counters[C_LOWERS];
    for (int round = 0; round < 28; round++) begin
      for (int c = 0; c < 64; c++) begin
        ev(c, work_line[c][round % 4], round >= 2);
        if (c % 3 == 2) tick(1);
      end
      tick(5);
    end
    tick(30);
    expect_count(C_LOWERS, lowers, 0, "DR-5 useful slots");
    bursts = model.counters[C_BURSTS];
    for (int c = 0; c < 64; c++) begin
      ev(c, work_line[c][28 % 4], 1);
      if (c % 3 == 2) tick(1);
    end
    tick(30);
    expect_count(C_BURSTS, bursts, 64, "DR-5 every useful record still bursts at THRESHOLD 2");
  endtask

  // A record with six valid slots per slot position in one bank. Each slot
  // position in turn is sampled, hit and so raised to score 3; at THRESHOLD 3
  // the burst must then hold exactly that slot.
  task automatic case_trim_each_slot(int bank);
    bit [40:0] triggers[6];
    bit [40:0] slots[6][6];
    bit [40:0] lines[$];
    bit [255:0] word;
    int raises;
    fresh_case(20);
    cfg(ADDR_VICTIM_AGE, 255);
    for (int r = 0; r < 6; r++) begin
      triggers[r] = fresh_line(bank);
      for (int s = 0; s < 6; s++) slots[r][s] = fresh_line();
    end
    for (int r = 0; r < 6; r++) begin
      lines = '{slots[r][0], slots[r][1], slots[r][2], slots[r][3], slots[r][4], slots[r][5]};
      build_record(triggers[r], lines, 25);
    end

    // sample slot r of record r; the pointer starts at 0 after reset
    for (int r = 0; r < 6; r++) begin
      model.checks++;
      if (model.sample_pointer != r) model.fail($sformatf("bench: sample pointer %0d before record %0d", model.sample_pointer, r));
      lines = '{slots[r][0], slots[r][1], slots[r][2], slots[r][3], slots[r][4], slots[r][5]};
      expect_probe(triggers[r], burst_word(2'd1, 2'(bank), lines), $sformatf("bank %0d record %0d before raising", bank, r));
    end
    raises = model.counters[C_RAISES];
    for (int r = 0; r < 6; r++) begin
      ev(take_core(), slots[r][r], 1);
      tick(8);
    end
    tick(20);
    expect_count(C_RAISES, raises, 6, $sformatf("bank %0d raises of one slot per record", bank));

    cfg(ADDR_THRESHOLD, 3);
    for (int r = 0; r < 6; r++) begin
      word = '0;
      word[42 * r +: 42] = {1'b1, slots[r][r]};
      word[253:252] = 2'(bank);
      word[255:254] = 2'd2;
      expect_probe(triggers[r], word, $sformatf("bank %0d THRESHOLD 3 keeps only slot %0d", bank, r));
    end
    wait_quiet();
    compare_counters();
  endtask

  task automatic test_review();
    int buffer_fills[2] = '{3, model.wb_depth};
    $display("[%0d] review: DR-2, a raise meeting a record write in every relative cycle", cycle);
    for (int delta = -3; delta <= 4; delta++)
      if (delta != 0) case_update_meets_write(delta);
    $display("[%0d] review: DR-3, lookups against a buffered write", cycle);
    for (int variant = 0; variant < 4; variant++) case_buffered_write(variant);
    $display("[%0d] review: DR-4, demand hits around a sample", cycle);
    for (int offset = 5; offset <= 9; offset++) case_filter_port(offset);
    $display("[%0d] review: DR-1, a full write buffer", cycle);
    case_buffer_full();
    $display("[%0d] review: a filled write buffer meeting one more write", cycle);
    foreach (buffer_fills[f]) begin
      for (int variant = WB_MERGE_DRAIN; variant <= WB_APPEND; variant++) begin
        for (int target = 0; target < buffer_fills[f]; target++) begin
          if (target > 0 && (variant == WB_APPEND_DRAIN || variant == WB_APPEND)) break;
          case_buffer_meets_write(0, buffer_fills[f], variant, target);
        end
      end
    end
    case_useful_slots();
    $display("[%0d] review: trimming of each slot position in every bank", cycle);
    for (int bank = 0; bank < 4; bank++) case_trim_each_slot(bank);
    finish_run();
  endtask

  // Every core opens an epoch, then sees its next miss 65,586 cycles later,
  // when the 16-bit difference is 50 and only the age closes the epoch.
  task automatic idle_gap_every_core();
    bit [40:0] lines[64];
    longint opened[64];
    longint at;
    int lookups;
    int drops;
    $display("[%0d] idle: an idle gap of 65,586 cycles on every core", cycle);
    tick(250);
    drops = model.counters[C_MISS_DROPS];
    lookups = model.counters[C_LOOKUPS];
    for (int c = 0; c < 64; c++) send(c, fresh_line(), 0, opened[c]);
    tick(4);
    expect_count(C_LOOKUPS, lookups, 64, "DR-6 every core opens an epoch");
    $display("[%0d] idle: waiting out the gap", cycle);
    for (int c = 0; c < 64; c++) lines[c] = fresh_line();
    for (int c = 0; c < 64; c++) begin
      tick_until(opened[c] + 65586);
      send(c, lines[c], 0, at);
      model.checks++;
      if (at != opened[c] + 65586) model.fail($sformatf("bench: core %0d event slipped to cycle %0d", c, at));
    end
    tick(4);
    expect_count(C_LOOKUPS, lookups, 128, "DR-6 a miss after 65,586 idle cycles closes the epoch on every core");
    expect_count(C_MISS_DROPS, drops, 0, "DR-6 no dropped addresses on any core");
  endtask

  // start time wrap, age and the largest window
  task automatic test_idle();
    bit [40:0] lines[12];
    int lookups;
    int drops;
    $display("[%0d] idle: window 32767 and an idle gap of 65,586 cycles", cycle);
    cfg(ADDR_WINDOW, 32767);
    for (int i = 0; i < 12; i++) lines[i] = fresh_line();
    drops = model.counters[C_MISS_DROPS];

    // time stamps are counted from a0
    tick_until(model.a0 + 100);
    ev(0, lines[0]);
    tick(4);
    tick_until(model.a0 + 200);
    ev(1, lines[1]);
    tick(4);
    tick_until(model.a0 + 300);
    ev(2, lines[2]);
    tick(4);
    tick_until(model.a0 + 32760);
    ev(5, lines[3]);
    tick(4);
    lookups = model.counters[C_LOOKUPS];
    tick_until(model.a0 + 32780);
    ev(5, lines[4]);
    tick(4);
    expect_count(C_LOOKUPS, lookups, 0, "DR-6 a miss after one toggle of time bit 15 appends");
    tick_until(model.a0 + 200 + 32767);
    ev(1, lines[5]);
    tick(4);
    expect_count(C_LOOKUPS, lookups, 0, "DR-6 a miss exactly at the largest window appends");
    tick_until(model.a0 + 300 + 32768);
    ev(2, lines[6]);
    tick(4);
    expect_count(C_LOOKUPS, lookups, 1, "DR-6 a miss one cycle past the largest window closes");

    $display("[%0d] idle: waiting out the gap", cycle);
    tick_until(model.a0 + 100 + 65586);
    ev(0, lines[7]);
    tick(4);
    expect_count(C_LOOKUPS, lookups, 2, "DR-6 a miss after 65,586 idle cycles closes the epoch");
    ev(5, lines[8]);
    tick(4);
    expect_count(C_LOOKUPS, lookups, 3, "DR-6 a miss after two toggles of time bit 15 closes");
    cfg(ADDR_WINDOW, 200);
    ev(6, lines[9]);
    tick(4);
    tick(20);
    ev(6, lines[10]);
    tick(4);
    expect_count(C_LOOKUPS, lookups, 4, "DR-6 an append after the wrap");
    expect_count(C_MISS_DROPS, drops, 0, "DR-6 no dropped addresses");
    idle_gap_every_core();
    finish_run();
  endtask

  // ---------------------------------------------------------------
  // directed cases of the second review

  // two live lookup outcomes per core
  task automatic case_two_outcomes(int second, int third, bit occupied_first, int expected);
    bit [40:0] t0;
    bit [40:0] t1;
    bit [40:0] t2;
    int core;
    int earlier[4];
    longint at;
    t0 = fresh_line(0);
    t1 = fresh_line(1);
    t2 = fresh_line(2);
    cfg(ADDR_WINDOW, 20);
    if (occupied_first) build_record(alias_line(t0, 0), '{fresh_line(3)}, 25);
    else build_record(alias_line(t1, 0), '{fresh_line(3)}, 25);
    cfg(ADDR_WINDOW, 0);
    earlier[0] = model.counters[C_REC_WRITES];
    earlier[1] = model.counters[C_WR_REFUSED];
    earlier[2] = model.counters[C_WR_UNKNOWN];
    earlier[3] = model.counters[C_WR_KEPT];
    core = take_core();
    send(core, t0, 0, at);
    tick_until(at + second);
    ev(core, t1);
    tick_until(at + third);
    ev(core, t2);
    tick(20);
    expect_count(C_REC_WRITES, earlier[0], expected == 0 ? 1 : 0, $sformatf("outcomes %0d/%0d", second, third));
    expect_count(C_WR_REFUSED, earlier[1], expected == 1 ? 1 : 0, $sformatf("outcomes %0d/%0d", second, third));
    expect_count(C_WR_UNKNOWN, earlier[2], expected == 2 ? 1 : 0, $sformatf("outcomes %0d/%0d", second, third));
    if (expected == 0) begin
      cfg(ADDR_WINDOW, 20);
      expect_probe(t0, burst_word(2'd1, 2'd0, '{t1}), "record written under the first trigger");
    end
  endtask

  // a lookup of trigger from a fresh core; the burst is sampled if there is one
  task automatic lookup(bit [40:0] trigger);
    ev(take_core(), trigger);
    tick(30);
  endtask

  // a record write under key: lookup of key on a fresh core, then two closes
  task automatic write_under(bit [40:0] key, bit [40:0] line);
    int core;
    core = take_core();
    ev(core, key);
    tick(25);
    ev(core, line);
    tick(25);
    ev(core, fresh_line(3));
    tick(20);
  endtask

  // the write generation wraps after four writes, and a late raise must stay stale
  task automatic case_generation_wrap();
    bit [40:0] ta;
    bit [40:0] tb;
    bit [40:0] tc;
    bit [40:0] sampled;
    bit [40:0] last_line;
    int stale;
    int writes;
    fresh_case(20);
    ta = fresh_line(0);
    tb = alias_line(ta, 0);
    tc = alias_line(ta, 0);
    sampled = fresh_line(1);
    build_record(ta, '{sampled}, 25);
    lookup(ta);
    writes = model.counters[C_REC_WRITES];
    for (int w = 0; w < 4; w++) begin
      lookup(w % 2 ? tc : tb);
      last_line = fresh_line(2);
      write_under(w % 2 ? tc : tb, last_line);
    end
    expect_count(C_REC_WRITES, writes, 4 + 0, "generation wrap: four writes to one place");
    stale = model.counters[C_UPD_STALE];
    ev(take_core(), sampled, 1);
    tick(30);
    expect_count(C_UPD_STALE, stale, 1, "generation wrap: late raise");
    expect_probe(tc, burst_word(2'd1, 2'd0, '{last_line}), "generation wrap: newer record unchanged");
  endtask

  // a raise whose read meets the write that brings the generation back round to its own
  task automatic case_wrapped_raise();
    bit [40:0] trigger;
    bit [40:0] sampled;
    bit [40:0] next_line;
    longint write_at;
    int core;
    int stale;
    fresh_case(20);
    trigger = fresh_line(0);
    sampled = fresh_line(1);
    next_line = fresh_line(2);
    build_record(trigger, '{sampled}, 25);
    lookup(trigger);
    for (int w = 0; w < 3; w++) write_under(trigger, fresh_line(2));
    core = take_core();
    ev(core, trigger);
    tick(25);
    ev(core, next_line);
    tick(25);
    stale = model.counters[C_UPD_STALE];
    write_at = cycle + 6;
    tick_until(write_at - 1);
    ev(take_core(), sampled, 1);
    ev(core, fresh_line(3));
    tick(40);
    expect_count(C_UPD_STALE, stale, 1, "wrapped raise read in the cycle of the fourth write");
    expect_probe(trigger, burst_word(2'd1, 2'd0, '{next_line}), "wrapped raise: fourth record unchanged");
  endtask

  // a confident record that never recurs is worn down by decays and then replaced
  task automatic case_decay();
    bit [40:0] ta;
    bit [40:0] tb;
    bit [40:0] sampled;
    bit [40:0] replacement;
    int refused;
    fresh_case(20);
    ta = fresh_line(0);
    tb = alias_line(ta, 0);
    sampled = fresh_line(1);
    replacement = fresh_line(2);
    build_record(ta, '{sampled}, 25);
    for (int i = 0; i < 2; i++) begin
      lookup(ta);
      ev(take_core(), sampled, 1);
      tick(30);
    end
    expect_probe(ta, burst_word(2'd3, 2'd0, '{sampled}), "decay: record raised to confidence 3");
    refused = model.counters[C_WR_REFUSED];
    write_under(tb, fresh_line(2));
    expect_count(C_WR_REFUSED, refused, 1, "decay: confident record refuses");
    lookup(tb);
    lookup(tb);
    write_under(tb, replacement);
    expect_count(C_WR_REFUSED, refused, 1, "decay: record worn down to confidence 0");
    expect_probe(tb, burst_word(2'd1, 2'd0, '{replacement}), "decay: conflicting trigger replaced the record");
  endtask

  // two samples of one record raised one after the other both count
  task automatic case_two_raises();
    bit [40:0] tr;
    bit [40:0] tq;
    bit [40:0] s0;
    bit [40:0] s1;
    bit [40:0] q[6];
    fresh_case(20);
    cfg(ADDR_VICTIM_AGE, 0);
    tr = fresh_line(0);
    tq = fresh_line(0);
    s0 = fresh_line(1, 10);
    s1 = fresh_line(1, 11);
    for (int i = 0; i < 6; i++) q[i] = fresh_line(2, i == 2 ? 10 : (i == 3 ? 11 : 40 + i));
    build_record(tr, '{s0, s1}, 25);
    build_record(tq, '{q[0], q[1], q[2], q[3], q[4], q[5]}, 25);

    // samples of both slots, then lowers of both from victims that were never hit
    lookup(tr);
    lookup(tr);
    tick(40);
    lookup(tq);
    lookup(tq);
    expect_probe(tr, burst_word(2'd0, 2'd0, '{s0, s1}), "two raises: scores lowered to 1");
    cfg(ADDR_VICTIM_AGE, 255);

    // put samples of slots 0 and 1 in the filter and hit both
    lookup(tq);
    lookup(tq);
    lookup(tr);
    ev(take_core(), s0, 1);
    ev(take_core(), s1, 1);
    tick(30);
    cfg(ADDR_THRESHOLD, 2);
    expect_probe(tr, burst_word(2'd2, 2'd0, '{s0, s1}), "two raises: scores 2 and 2");
  endtask

  // One place in each of eight groups of eight in every bank, 32 places in
  // all, with no other writes to those groups until each place is sampled.
  // Core j writes a record at place j the given number of times, each under
  // the same trigger, and its last lookup samples the last record's slot,
  // which lies at another place of the group. The core's next event writes
  // that place, while the generation of place j must stay as it was sampled.
  // A demand hit from another core then raises every record, which a lookup
  // must show at confidence 2. A raise from the sample taken two writes
  // earlier must then be stale.
  task automatic case_generation_pass(int block, int position, int writes);
    bit [40:0] triggers[32];
    bit [40:0] sampled[32];
    bit [40:0] earlier[32];
    bit [40:0] chain[32][$];
    bit [255:0] expected[$];
    int place;
    int raises;
    int stale[4];
    longint start;
    string what;

    what = $sformatf("generations, groups %0d to %0d, place %0d, %0d writes", 8 * block, 8 * block + 7, position, writes);
    $display("[%0d] review2: %s", cycle, what);
    fresh_case(0);
    cfg(ADDR_VICTIM_AGE, 255);

    // places of the pass, with their groups kept free of other records
    for (int j = 0; j < 32; j++) begin
      place = 4 * (8 * (8 * block + j / 4)) + j % 4;
      triggers[j] = line_at(place + 4 * position);
      sampled[j] = line_at(place + 4 * ((position + 4) % 8));
      for (int i = 0; i < 8; i++) place_used[place + 4 * i] = 1;
    end

    // each core's chain P, x1, P, x2, ... P, closer
    for (int j = 0; j < 32; j++) begin
      chain[j].delete();
      chain[j].push_back(triggers[j]);
      earlier[j] = line_at(spare_place());
      for (int k = 1; k <= writes; k++) begin
        if (k == writes) chain[j].push_back(sampled[j]);
        else if (k == writes - 2) chain[j].push_back(earlier[j]);
        else if (k > writes - 2) chain[j].push_back(line_at(spare_place()));
        else chain[j].push_back(spare_line());
        chain[j].push_back(triggers[j]);
      end
      chain[j].push_back(spare_line());
    end
    for (int r = 0; r < chain[0].size(); r++)
      for (int j = 0; j < 32; j++) ev(j, chain[j][r]);
    tick(12);

    // raise every record through its last sample
    raises = model.counters[C_RAISES];
    foreach (stale[b]) stale[b] = model.counters[C_UPD_STALE + 4 * b];
    for (int j = 0; j < 32; j++) begin
      ev(32 + j, sampled[j], 1);
      tick(1);
    end
    tick(20);
    expect_count(C_RAISES, raises, 32, what);
    foreach (stale[b]) expect_count(C_UPD_STALE + 4 * b, stale[b], 0, what);

    start = cycle;
    for (int j = 0; j < 32; j++) begin
      ev(32 + j, triggers[j]);
      expected.push_back(burst_word(2'd2, 2'(j % 4), '{sampled[j]}));
    end
    tick(20);
    expect_bursts(start, expected, what);

    // a raise from the sample two writes back must be stale
    for (int j = 0; j < 32; j++) begin
      ev(32 + j, earlier[j], 1);
      tick(1);
    end
    tick(20);
    expect_count(C_RAISES, raises, 64, what);
    foreach (stale[b]) expect_count(C_UPD_STALE + 4 * b, stale[b], 8, what);
    wait_quiet();
    for (int b = 0; b < 4; b++)
      expect_register(12'h14C + 12'(16 * b), model.counters[C_UPD_STALE + 4 * b], $sformatf("%s, UPD_STALE%0d", what, b));
  endtask

  // Variants of the two-outcome case: offsets of the second and third event
  // from the first, whether the first event's place holds another tag, and
  // the decision on the record offered by the third event.
  localparam int OUTCOME_VARIANTS = 9;
  int outcome_second[OUTCOME_VARIANTS] = '{3, 3, 3, 1, 4, 5, 6, 2, 1};
  int outcome_third[OUTCOME_VARIANTS] = '{5, 4, 5, 6, 7, 8, 9, 4, 2};
  bit outcome_occupied[OUTCOME_VARIANTS] = '{0, 0, 1, 0, 1, 1, 1, 1, 1};
  int outcome_decision[OUTCOME_VARIANTS] = '{C_REC_WRITES, C_WR_UNKNOWN, C_WR_REFUSED, C_REC_WRITES,
                                             C_WR_REFUSED, C_WR_REFUSED, C_WR_REFUSED, C_WR_UNKNOWN, C_WR_UNKNOWN};

  // The two-outcome case on all 64 cores at once, three rounds, with core c
  // taking variant (c + first + round) in each. Every core first trains a
  // chain of five places, which leaves it with a key and an open epoch, so
  // the first two events of a round each write a record under the core's
  // earlier triggers and only the third event's decision depends on the variant.
  task automatic case_outcomes_every_core(int first);
    bit [40:0] chain[64][5];
    bit [40:0] lines[64];
    int occupied_used[64];
    int earlier[4];
    int expected[4];
    int variant;
    int start;
    bit [40:0] t0;
    fresh_case(0);
    for (int c = 0; c < 64; c++) begin
      occupied_used[c] = 0;
      for (int k = 0; k < 5; k++) chain[c][k] = fresh_line();
    end
    earlier[0] = model.counters[C_REC_WRITES];
    for (int k = 0; k < 5; k++) begin
      for (int c = 0; c < 64; c++) lines[c] = chain[c][k];
      every_core(lines);
    end
    tick(12);
    expect_count(C_REC_WRITES, earlier[0], 192, "chains of five places on every core");

    for (int round = 0; round < 3; round++) begin
      earlier = '{model.counters[C_REC_WRITES], model.counters[C_WR_REFUSED], model.counters[C_WR_UNKNOWN],
                  model.counters[C_WR_KEPT]};
      expected = '{128, 0, 0, 0};
      for (int c = 0; c < 64; c++) begin
        variant = (c + first + round) % OUTCOME_VARIANTS;
        if (outcome_occupied[variant]) begin
          t0 = alias_line(chain[c][occupied_used[c]], 0);
          occupied_used[c]++;
        end else begin
          t0 = fresh_line();
        end
        start = 0;
        while (!plan_free(start) || !plan_free(start + outcome_second[variant]) ||
               !plan_free(start + outcome_third[variant]))
          start++;
        plan[start] = event_word(c, t0, 0);
        plan[start + outcome_second[variant]] = event_word(c, fresh_line(), 0);
        plan[start + outcome_third[variant]] = event_word(c, fresh_line(), 0);
        case (outcome_decision[variant])
          C_REC_WRITES: expected[0]++;
          C_WR_REFUSED: expected[1]++;
          default: expected[2]++;
        endcase
      end
      $display("[%0d] review2: outcome round %0d, %0d writes, %0d refused, %0d unknown expected", cycle, round,
               expected[0] - 128, expected[1], expected[2]);
      play_plan();
      tick(14);
      expect_count(C_REC_WRITES, earlier[0], expected[0], $sformatf("outcomes on every core, round %0d", round));
      expect_count(C_WR_REFUSED, earlier[1], expected[1], $sformatf("outcomes on every core, round %0d", round));
      expect_count(C_WR_UNKNOWN, earlier[2], expected[2], $sformatf("outcomes on every core, round %0d", round));
      expect_count(C_WR_KEPT, earlier[3], expected[3], $sformatf("outcomes on every core, round %0d", round));
    end
    wait_quiet();
    compare_counters();
  endtask

  // Three events of every core one or two cycles apart at window 0, so that
  // each is handled against the context that the one before left. The third
  // offers a record under a key whose outcome is not known yet. A fourth event
  // then writes under the second trigger, whose record a lookup must find.
  task automatic case_back_to_back_every_core(int spacing);
    bit [40:0] lines[4][64];
    bit [40:0] probes[64];
    bit [255:0] expected[$];
    int earlier[3];
    int base;
    longint start;
    fresh_case(0);
    for (int k = 0; k < 4; k++)
      for (int c = 0; c < 64; c++) lines[k][c] = fresh_line();
    earlier = '{model.counters[C_REC_WRITES], model.counters[C_WR_UNKNOWN], model.counters[C_LOOKUPS]};
    for (int c = 0; c < 64; c++) begin
      base = (c / spacing) * 3 * spacing + c % spacing;
      for (int k = 0; k < 3; k++) plan[base + k * spacing] = event_word(c, lines[k][c], 0);
    end
    play_plan();
    tick(10);
    expect_count(C_LOOKUPS, earlier[2], 192, $sformatf("events %0d cycles apart each open an epoch", spacing));
    expect_count(C_WR_UNKNOWN, earlier[1], 64, $sformatf("events %0d cycles apart, key outcome not yet known", spacing));
    expect_count(C_REC_WRITES, earlier[0], 0, $sformatf("events %0d cycles apart, no record yet", spacing));
    every_core(lines[3]);
    tick(10);
    expect_count(C_REC_WRITES, earlier[0], 64, $sformatf("events %0d cycles apart, record under the second trigger", spacing));

    start = cycle;
    for (int c = 0; c < 64; c++) begin
      probes[c] = lines[1][(c + 1) % 64];
      expected.push_back(burst_word(2'd1, bank_of(probes[c]), '{lines[2][(c + 1) % 64]}));
    end
    earlier[2] = model.counters[C_HITS];
    every_core(probes);
    tick(20);
    expect_count(C_HITS, earlier[2], 64, $sformatf("events %0d cycles apart, second triggers found", spacing));
    expect_bursts(start, expected, $sformatf("events %0d cycles apart", spacing));
    wait_quiet();
    compare_counters();
  endtask

  task automatic test_review2();
    $display("[%0d] review2: two lookup outcomes per core", cycle);
    fresh_case(20);
    case_two_outcomes(3, 5, 0, 0);
    case_two_outcomes(3, 4, 0, 2);
    case_two_outcomes(3, 5, 1, 1);
    case_two_outcomes(1, 6, 0, 0);
    $display("[%0d] review2: write generation wrap", cycle);
    case_generation_wrap();
    case_wrapped_raise();
    $display("[%0d] review2: write generations of every place", cycle);
    for (int writes = 3; writes <= 4; writes++)
      for (int pass = 0; pass < 32; pass++) case_generation_pass(pass / 8, pass % 8, writes);
    $display("[%0d] review2: decay of a confident record", cycle);
    case_decay();
    $display("[%0d] review2: two raises of one record", cycle);
    case_two_raises();
    for (int first = 0; first < OUTCOME_VARIANTS; first += 3) begin
      $display("[%0d] review2: two lookup outcomes on every core, variants from %0d", cycle, first);
      case_outcomes_every_core(first);
    end
    for (int spacing = 1; spacing <= 2; spacing++) begin
      $display("[%0d] review2: events of every core %0d cycles apart", cycle, spacing);
      case_back_to_back_every_core(spacing);
    end
    finish_run();
  endtask

  // ---------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("[0] samfya_pf_tb: test %s, seed %0d", test_name, seed);
    tick(10);
    while (!(model.a0_valid && cycle > model.a0)) @(posedge clk);
    read_params();
    case (test_name)
      "workload": begin
        max_cycles = 20000;
        test_workload();
      end
      "latency": test_latency();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "reset": test_reset();
      "random": test_random();
      "review": test_review();
      "review2": test_review2();
      "idle": begin
        max_cycles = 140000;
        test_idle();
      end
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
