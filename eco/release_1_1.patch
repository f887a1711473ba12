diff -ruN a/rtl/pf_bank.sv b/rtl/pf_bank.sv
--- a/rtl/pf_bank.sv
+++ b/rtl/pf_bank.sv
@@ -252,6 +252,8 @@
     .decay_index      (compare_index),
     .decay_tag        (decay_tag),
     .decay_gen        (decay_gen),
+    .write_valid      (wb_accept),
+    .write_index      (wr_index),
     .free             (update_free),
     .tag_rdata        (tag_rdata),
     .head_index       (head_index),
diff -ruN a/rtl/pf_bank_places.sv b/rtl/pf_bank_places.sv
--- a/rtl/pf_bank_places.sv
+++ b/rtl/pf_bank_places.sv
@@ -112,9 +112,8 @@
   assign check_pending = pending && pending_index == check_index;
   assign check_gen = check_gen_held + {1'b0, check_pending};
 
-  // The place's state in the previous cycle, without a write accepted then.
-  // The check after a read step uses it, so that a record write arriving in
-  // the cycle of the read makes the update stale.
+  // The place's state as the read step found it, without a write accepted
+  // in that cycle. The update engine fails the check on such a write itself.
   assign check_valid_before = check_valid_held;
   assign check_gen_before = check_gen_held;
 
diff -ruN a/rtl/pf_bank_update.sv b/rtl/pf_bank_update.sv
--- a/rtl/pf_bank_update.sv
+++ b/rtl/pf_bank_update.sv
@@ -20,6 +20,9 @@
   input  logic [TAG_W-1:0]       decay_tag,
   input  logic [1:0]             decay_gen,
 
+  input  logic                   write_valid,
+  input  logic [INDEX_W-1:0]     write_index,
+
   input  logic                   free,
   input  logic [TAGWORD_W-1:0]   tag_rdata,
   output logic [INDEX_W-1:0]     head_index,
@@ -90,15 +93,32 @@
   logic stale;
 
   assign queued = count != 2'd0;
-  assign gen_same = head_place_gen == head.gen;
   assign read_step = queued && phase == PHASE_READ && free;
   assign checking = queued && phase == PHASE_CHECK;
-  assign pass = read_place_valid && read_place_gen == head.gen && tag_rdata[TAG_W-1:0] == head.tag;
+
+  // Note a record write accepted to the head's place from its read step on.
+  // The 2-bit generation alone wraps after four writes, so it cannot show
+  // that the place was written while the update was in flight.
+  logic write_here;
+  logic written;
+
+  assign write_here = write_valid && write_index == head.index;
+
+  always_ff @(posedge clk) begin
+    if (!rst_stage2) begin
+      written <= 1'b0;
+    end else begin
+      written <= write_here || (written && !read_step);
+    end
+  end
+
+  // A write in the cycle of the read step fails the check.
+  assign pass = read_place_valid && read_place_gen == head.gen && tag_rdata[TAG_W-1:0] == head.tag && !written;
   assign fail = checking && !pass;
 
-  // The generation is checked again at the write step. A record write
-  // accepted since the check makes the update stale, and it leaves without
-  // writing.
+  // A write accepted after the read step and before the write step makes
+  // the update stale, and it leaves without writing.
+  assign gen_same = head_place_gen == head.gen && !written;
   assign write_turn = queued && phase == PHASE_WRITE && free;
   assign write_step = write_turn && gen_same;
   assign pop = fail || write_turn;
diff -ruN a/rtl/pf_top_regs.sv b/rtl/pf_top_regs.sv
--- a/rtl/pf_top_regs.sv
+++ b/rtl/pf_top_regs.sv
@@ -15,6 +15,7 @@
   output logic [31:0]           reg_rdata,
 
   output logic                  cfg_burst_enable,
+  output logic                  cfg_updates_off,
   output logic [WINDOW_W-1:0]   cfg_window,
   output logic [1:0]            cfg_threshold,
   output logic [COARSE_W-1:0]   cfg_victim_age,
@@ -44,7 +45,7 @@
   // Must equal the default of pf_bank, which is never overridden.
   localparam int WB_DEPTH = 6;
 
-  localparam logic [31:0] DESIGN_ID = 32'h5346_0001;
+  localparam logic [31:0] DESIGN_ID = 32'h5346_0002;
   localparam logic [31:0] PARAMS = {16'd0, 8'(NUM_BANKS), 4'(IQ_DEPTH), 4'(WB_DEPTH)};
 
   localparam logic [WINDOW_W-1:0] WINDOW_RESET = 15'd200;
@@ -91,6 +92,8 @@
   logic                        read_done;
   logic                        rdata_clk;
   logic                        unused_request_bits;
+  logic                        count_raise;
+  logic                        count_lower;
 
   // Address bits 1:0 are ignored, and no register holds more than 15 bits.
   assign unused_request_bits = ^{reg_addr[1:0], reg_wdata[31:WINDOW_W]};
@@ -141,10 +144,12 @@
   always_ff @(posedge clk) begin
     if (!rst_stage2) begin
       cfg_burst_enable <= 1'b1;
+      cfg_updates_off <= 1'b0;
       cfg_threshold <= THRESHOLD_RESET;
     end else begin
       if (write_ctrl) begin
         cfg_burst_enable <= stage_wdata[0];
+        cfg_updates_off <= stage_wdata[2];
       end
       if (write_threshold) begin
         cfg_threshold <= stage_wdata[1:0];
@@ -184,11 +189,15 @@
     end
   end
 
+  // count only the raises and lowers that reach the banks
+  assign count_raise = ev_raise && !cfg_updates_off;
+  assign count_lower = ev_lower && !cfg_updates_off;
+
   // count design events in address order
   assign design_pulse = {
     ev_victim_skip,
-    ev_lower,
-    ev_raise,
+    count_lower,
+    count_raise,
     ev_wr_unknown,
     ev_wr_kept,
     ev_wr_refused,
@@ -272,7 +281,7 @@
     end else begin
       case (stage_word)
         ADDR_ID[11:2]: read_value = DESIGN_ID;
-        ADDR_CTRL[11:2]: read_value = {31'd0, cfg_burst_enable};
+        ADDR_CTRL[11:2]: read_value = {29'd0, cfg_updates_off, 1'b0, cfg_burst_enable};
         ADDR_WINDOW[11:2]: read_value = {{(32 - WINDOW_W){1'b0}}, cfg_window};
         ADDR_THRESHOLD[11:2]: read_value = {30'd0, cfg_threshold};
         ADDR_VICTIM_AGE[11:2]: read_value = {{(32 - COARSE_W){1'b0}}, cfg_victim_age};
diff -ruN a/rtl/samfya_pf.sv b/rtl/samfya_pf.sv
--- a/rtl/samfya_pf.sv
+++ b/rtl/samfya_pf.sv
@@ -34,6 +34,7 @@
   logic                   rst_stage1;
   logic                   rst_stage2;
   logic                   cfg_burst_enable;
+  logic                   cfg_updates_off;
   logic [WINDOW_W-1:0]    cfg_window;
   logic [1:0]             cfg_threshold;
   logic [COARSE_W-1:0]    cfg_victim_age;
@@ -57,6 +58,7 @@
   logic [TAG_W-1:0]       builder_wr_tag;
   logic [SLOTS_W-1:0]     builder_wr_slots;
   logic                   builder_upd_valid;
+  logic                   station_upd_valid;
   logic                   builder_upd_lower;
   logic [BANK_W-1:0]      builder_upd_bank;
   logic [INDEX_W-1:0]     builder_upd_index;
@@ -218,6 +220,9 @@
     .ev_victim_skip   (ev_victim_skip)
   );
 
+  // discard raises and lowers while CTRL.UPDATES_OFF is set
+  assign station_upd_valid = builder_upd_valid && !cfg_updates_off;
+
   // request station
   pf_top_request_hub u_request_hub (
     .clk            (clk),
@@ -234,7 +239,7 @@
     .wr_index       (builder_wr_index),
     .wr_tag         (builder_wr_tag),
     .wr_slots       (builder_wr_slots),
-    .upd_valid      (builder_upd_valid),
+    .upd_valid      (station_upd_valid),
     .upd_lower      (builder_upd_lower),
     .upd_bank       (builder_upd_bank),
     .upd_index      (builder_upd_index),
@@ -478,6 +483,7 @@
     .reg_ack          (reg_ack),
     .reg_rdata        (reg_rdata),
     .cfg_burst_enable (cfg_burst_enable),
+    .cfg_updates_off  (cfg_updates_off),
     .cfg_window       (cfg_window),
     .cfg_threshold    (cfg_threshold),
     .cfg_victim_age   (cfg_victim_age),
diff -ruN a/tb/pf_ref_model.sv b/tb/pf_ref_model.sv
--- a/tb/pf_ref_model.sv
+++ b/tb/pf_ref_model.sv
@@ -48,7 +48,7 @@
   localparam bit [11:0] ADDR_THRESHOLD = 12'h00C;
   localparam bit [11:0] ADDR_VICTIM_AGE = 12'h010;
   localparam bit [11:0] ADDR_PARAMS = 12'h014;
-  localparam bit [31:0] ID_VALUE = 32'h53460001;
+  localparam bit [31:0] ID_VALUE = 32'h53460002;
 
   // counter numbers, (address - 0x100) / 4
   localparam int C_EVENTS = 0;
@@ -101,6 +101,7 @@
     bit [1:0] threshold;
     bit [7:0] victim_age;
     bit burst_enable;
+    bit updates_off;
   } config_t;
 
   typedef struct packed {
@@ -136,6 +137,7 @@
     bit [1:0] reg_threshold;
     bit [7:0] reg_victim_age;
     bit reg_burst_enable;
+    bit reg_updates_off;
     config_t config_history[$];
     bit [31:0] counters[32];
     bit [31:0] counter_history[64][32];
@@ -190,6 +192,7 @@
     int uq_phase[4][2];
     longint uq_head_since[4][2];
     bit uq_read_pass[4][2];
+    bit uq_written[4][2];
     bit [1:0] uq_new_conf[4][2];
     bit [5:0][1:0] uq_new_score[4][2];
     bit decay_valid[4];
@@ -209,6 +212,12 @@
     bit [15:0] f_time[128];
     int sample_pointer;
 
+    // raises and lowers discarded while UPDATES_OFF, and the events whose updates await the window check
+    int discarded_raises;
+    int discarded_lowers;
+    longint update_events[$];
+    string update_kinds[$];
+
     // accepted events by cycle
     bit ev_valid[32];
     bit [40:0] ev_line[32];
@@ -270,6 +279,8 @@
       messages = 0;
       max_held = 0;
       worst_latency = 0;
+      discarded_raises = 0;
+      discarded_lowers = 0;
       foreach (rst_history[i]) rst_history[i] = 0;
       foreach (transfer_history[i]) transfer_history[i] = 0;
       foreach (held_history[i]) held_history[i] = 0;
@@ -307,8 +318,12 @@
       reg_threshold = 2'd1;
       reg_victim_age = 8'd25;
       reg_burst_enable = 1;
+      reg_updates_off = 0;
       config_history.delete();
-      config_history.push_back('{ack: -1000, window: 15'd200, threshold: 2'd1, victim_age: 8'd25, burst_enable: 1'b1});
+      config_history.push_back('{ack: -1000, window: 15'd200, threshold: 2'd1, victim_age: 8'd25, burst_enable: 1'b1,
+                                 updates_off: 1'b0});
+      update_events.delete();
+      update_kinds.delete();
       foreach (counters[i]) counters[i] = 0;
       foreach (counter_history[i, j]) counter_history[i][j] = 0;
       port_pending = 0;
@@ -376,7 +391,7 @@
       word = {addr[11:2], 2'b00};
       case (word)
         12'h000: return ID_VALUE;
-        12'h004: return {31'b0, reg_burst_enable};
+        12'h004: return {29'b0, reg_updates_off, 1'b0, reg_burst_enable};
         12'h008: return {17'b0, reg_window};
         12'h00C: return {30'b0, reg_threshold};
         12'h010: return {24'b0, reg_victim_age};
@@ -400,10 +415,14 @@
     function void register_write(longint cycle, bit [11:0] addr, bit [31:0] data);
       bit [11:0] word;
       config_t entry;
+      bit only_updates;
       word = {addr[11:2], 2'b00};
+      only_updates = 0;
       case (word)
         12'h004: begin
+          only_updates = !data[1] && data[0] == reg_burst_enable && data[2] != reg_updates_off;
           reg_burst_enable = data[0];
+          reg_updates_off = data[2];
           if (data[1]) foreach (counters[i]) counters[i] = 0;
         end
         12'h008: reg_window = data[14:0];
@@ -413,10 +432,42 @@
       endcase
       if (word >= 12'h004 && word <= 12'h010) begin
         entry = '{ack: cycle + 2, window: reg_window, threshold: reg_threshold,
-                  victim_age: reg_victim_age, burst_enable: reg_burst_enable};
+                  victim_age: reg_victim_age, burst_enable: reg_burst_enable, updates_off: reg_updates_off};
         config_history.push_back(entry);
-        config_checks.push_back(cycle + 2);
-        config_spans.push_back(word == 12'h010 ? 12 : 8);
+
+        // a write of UPDATES_OFF alone has its own window, checked per update
+        if (!only_updates) begin
+          config_checks.push_back(cycle + 2);
+          config_spans.push_back(word == 12'h010 ? 12 : 8);
+        end
+      end
+    endfunction
+
+    // UPDATES_OFF as seen by the raises and lowers of the event accepted in a given cycle
+    function bit updates_off_for(longint event_cycle, string kind);
+      bit value;
+      value = 0;
+      foreach (config_history[i])
+        if (config_history[i].ack <= event_cycle + 3) value = config_history[i].updates_off;
+      update_events.push_back(event_cycle);
+      update_kinds.push_back(kind);
+      return value;
+    endfunction
+
+    // An update of an event accepted 4 to 10 cycles before an acknowledge that
+    // changes UPDATES_OFF may see either value, so the bench keeps such updates out;
+    // this flags a bench that did not. It runs once every such write has been taken.
+    function void check_update_window(longint event_cycle, string kind);
+      bit value;
+      value = 0;
+      foreach (config_history[i]) begin
+        if (config_history[i].ack <= event_cycle + 3) begin
+          value = config_history[i].updates_off;
+        end else if (config_history[i].ack <= event_cycle + 10 && config_history[i].updates_off != value) begin
+          fail($sformatf("bench: %s of the event at cycle %0d inside the UPDATES_OFF window of acknowledge %0d",
+                         kind, event_cycle, config_history[i].ack));
+          return;
+        end
       end
     endfunction
 
@@ -447,6 +498,7 @@
       uq_tag[b][n] = tag;
       uq_gen[b][n] = gen;
       uq_phase[b][n] = PH_READ;
+      uq_written[b][n] = 0;
       uq_head_since[b][n] = cycle;
       uq_count[b] = n + 1;
     endfunction
@@ -458,6 +510,7 @@
       uq_tag[b][0] = uq_tag[b][1];
       uq_gen[b][0] = uq_gen[b][1];
       uq_phase[b][0] = uq_phase[b][1];
+      uq_written[b][0] = uq_written[b][1];
       uq_head_since[b][0] = cycle;
       uq_count[b]--;
     endfunction
@@ -532,7 +585,7 @@
             end
           end
           PH_CHECK: begin
-            if (uq_read_pass[b][0]) begin
+            if (uq_read_pass[b][0] && !uq_written[b][0]) begin
               uq_phase[b][0] = PH_WRITE;
             end else begin
               count(C_UPD_STALE + 4 * b);
@@ -541,7 +594,7 @@
           end
           default: begin
             if (port_free) begin
-              if (rec_gen[b][index] == uq_gen[b][0]) begin
+              if (!uq_written[b][0]) begin
                 rec_conf[b][index] = uq_new_conf[b][0];
                 rec_score[b][index] = uq_new_score[b][0];
               end else begin
@@ -571,6 +624,8 @@
           wb_count[b]++;
         end
         if (accept) begin
+          // a write from the head's read step on makes it stale, at its check or its write step
+          if (uq_count[b] > 0 && uq_phase[b][0] != PH_READ && uq_index[b][0] == index) uq_written[b][0] = 1;
           rec_valid[b][index] = 1;
           rec_gen[b][index]++;
           rec_tag[b][index] = rq_write_tag[slot_n];
@@ -983,10 +1038,12 @@
       config_t sample_config;
       int n;
       bit [40:0] line;
+      bit lower;
 
       hit_cycle = c - 2;
       slot_h = hit_cycle & 31;
 
+      lower = 0;
       if (sample_pending) begin
         fi = filter_index_of(sample_line);
         if (ev_valid[slot_h] && ev_cycle[slot_h] == hit_cycle && ev_kind[slot_h]) begin
@@ -994,30 +1051,19 @@
         end else if (f_valid[fi] && !f_hit[fi]) begin
           sample_config = config_for(sample_lookup);
           age = 8'(design_time(c) >> 4) - 8'(f_time[fi] >> 4);
-          if (age > sample_config.victim_age) begin
-            count(C_LOWERS);
-            n = (c + 2) & 15;
-            rq_update[n] = 1;
-            rq_update_kind[n] = UPD_LOWER;
-            rq_update_bank[n] = f_bank[fi];
-            rq_update_index[n] = f_index[fi];
-            rq_update_slot[n] = f_slot[fi];
-            rq_update_tag[n] = f_tag[fi];
-            rq_update_gen[n] = f_gen[fi];
-          end
+          lower = age > sample_config.victim_age;
         end
       end
 
-      if (ev_valid[slot_h] && ev_cycle[slot_h] == hit_cycle && ev_kind[slot_h]) begin
-        line = ev_line[slot_h];
-        fi = filter_index_of(line);
-        if (f_valid[fi] && !f_hit[fi] && f_ptag[fi] == filter_ptag_of(line)) begin
-          count(C_RAISES);
-          f_hit[fi] = 1;
+      // a lower leaves the builder unless UPDATES_OFF discards it
+      if (lower) begin
+        if (updates_off_for(sample_lookup, "lower")) begin
+          discarded_lowers++;
+        end else begin
+          count(C_LOWERS);
           n = (c + 2) & 15;
-          if (rq_update[n]) fail("model: raise and lower meet");
           rq_update[n] = 1;
-          rq_update_kind[n] = UPD_RAISE;
+          rq_update_kind[n] = UPD_LOWER;
           rq_update_bank[n] = f_bank[fi];
           rq_update_index[n] = f_index[fi];
           rq_update_slot[n] = f_slot[fi];
@@ -1026,6 +1072,29 @@
         end
       end
 
+      // a matching demand hit sets the hit bit even when its raise is discarded
+      if (ev_valid[slot_h] && ev_cycle[slot_h] == hit_cycle && ev_kind[slot_h]) begin
+        line = ev_line[slot_h];
+        fi = filter_index_of(line);
+        if (f_valid[fi] && !f_hit[fi] && f_ptag[fi] == filter_ptag_of(line)) begin
+          f_hit[fi] = 1;
+          if (updates_off_for(hit_cycle, "raise")) begin
+            discarded_raises++;
+          end else begin
+            count(C_RAISES);
+            n = (c + 2) & 15;
+            if (rq_update[n]) fail("model: raise and lower meet");
+            rq_update[n] = 1;
+            rq_update_kind[n] = UPD_RAISE;
+            rq_update_bank[n] = f_bank[fi];
+            rq_update_index[n] = f_index[fi];
+            rq_update_slot[n] = f_slot[fi];
+            rq_update_tag[n] = f_tag[fi];
+            rq_update_gen[n] = f_gen[fi];
+          end
+        end
+      end
+
       if (sample_pending) begin
         fi = filter_index_of(sample_line);
         f_valid[fi] = 1;
@@ -1143,6 +1212,11 @@
         void'(config_checks.pop_front());
         void'(config_spans.pop_front());
       end
+      while (update_events.size() > 0 && update_events[0] + 8 <= c) begin
+        check_update_window(update_events[0], update_kinds[0]);
+        void'(update_events.pop_front());
+        void'(update_kinds.pop_front());
+      end
 
       // counter history for reads during traffic
       for (int i = 0; i < 32; i++) counter_history[c & 63][i] = counters[i];
diff -ruN a/tb/samfya_pf_tb.sv b/tb/samfya_pf_tb.sv
--- a/tb/samfya_pf_tb.sv
+++ b/tb/samfya_pf_tb.sv
@@ -864,9 +864,15 @@
       expect_register(ADDR_WINDOW, patterns[p] & 32'h7FFF, "WINDOW pattern");
       expect_register(ADDR_THRESHOLD, patterns[p] & 32'h3, "THRESHOLD pattern");
       expect_register(ADDR_VICTIM_AGE, patterns[p] & 32'hFF, "VICTIM_AGE pattern");
-      expect_register(ADDR_CTRL, patterns[p] & 32'h1, "CTRL pattern");
+      expect_register(ADDR_CTRL, patterns[p] & 32'h5, "CTRL pattern");
     end
 
+    // UPDATES_OFF apart from BURST_ENABLE, which the patterns set together
+    reg_write(ADDR_CTRL, 32'h4);
+    expect_register(ADDR_CTRL, 32'h4, "CTRL with UPDATES_OFF alone");
+    reg_write(ADDR_CTRL, 32'h1);
+    expect_register(ADDR_CTRL, 32'h1, "CTRL with BURST_ENABLE alone");
+
     $display("[%0d] registers: read-only and unmapped addresses", cycle);
     reg_write(ADDR_WINDOW, 32'd77);
     reg_write(ADDR_THRESHOLD, 32'd2);
@@ -933,6 +939,10 @@
     reg_write(ADDR_CTRL, 32'h3);
     for (int i = 0; i < 32; i++) expect_register(12'(12'h100 + 4 * i), 0, "counter after CTRL.CLEAR");
     expect_register(ADDR_CTRL, 32'h1, "CTRL after CTRL.CLEAR");
+    reg_write(ADDR_CTRL, 32'h7);
+    expect_register(ADDR_CTRL, 32'h5, "CTRL after CTRL.CLEAR with UPDATES_OFF");
+    reg_write(ADDR_CTRL, 32'h1);
+    expect_register(ADDR_CTRL, 32'h1, "CTRL after UPDATES_OFF is cleared");
 
     $display("[%0d] registers: bursts disabled", cycle);
     cfg(ADDR_CTRL, 32'h0);
@@ -1468,7 +1478,7 @@
     compare_counters();
   endtask
 
-  task automatic test_review();
+  task automatic review_cases();
     int buffer_fills[2] = '{3, model.wb_depth};
     $display("[%0d] review: DR-2, a raise meeting a record write in every relative cycle", cycle);
     for (int delta = -3; delta <= 4; delta++)
@@ -1491,7 +1501,6 @@
     case_useful_slots();
     $display("[%0d] review: trimming of each slot position in every bank", cycle);
     for (int bank = 0; bank < 4; bank++) case_trim_each_slot(bank);
-    finish_run();
   endtask
 
   // Every core opens an epoch, then sees its next miss 65,586 cycles later,
@@ -1962,7 +1971,7 @@
     compare_counters();
   endtask
 
-  task automatic test_review2();
+  task automatic review2_cases();
     $display("[%0d] review2: two lookup outcomes per core", cycle);
     fresh_case(20);
     case_two_outcomes(3, 5, 0, 0);
@@ -1987,10 +1996,480 @@
       $display("[%0d] review2: events of every core %0d cycles apart", cycle, spacing);
       case_back_to_back_every_core(spacing);
     end
+  endtask
+
+  // ---------------------------------------------------------------
+  // a victim read meeting a sample write
+
+  // a counter read at the pins in a quiet cycle
+  task automatic read_counter(int number, output bit [31:0] value);
+    wait_quiet();
+    reg_read(12'(12'h100 + 4 * number), value);
+  endtask
+
+  task automatic expect_counter_rise(int number, bit [31:0] earlier, int delta, string what);
+    bit [31:0] value;
+    read_counter(number, value);
+    model.checks++;
+    if (value - earlier != 32'(delta))
+      model.fail($sformatf("%s: %s read %0d, expected %0d", what, counter_name(number), value, earlier + 32'(delta)));
+  endtask
+
+  // Three one-line records whose lines share one filter entry. The entry
+  // holds an old sample of the first record, never hit. Two lookups in
+  // consecutive cycles then sample the other two lines into that entry, so
+  // the second lookup's victim read meets the first one's sample write. The
+  // first victim read lowers the old record, unless a demand hit 7 cycles
+  // after the first lookup takes the read port. The second must see the new
+  // sample, which is too young to lower anything, so the old record is
+  // lowered once at most.
+  task automatic case_victim_meets_sample(bit skip_first);
+    bit [40:0] old_trigger;
+    bit [40:0] old_line;
+    bit [40:0] first_trigger;
+    bit [40:0] first_line;
+    bit [40:0] second_trigger;
+    bit [40:0] second_line;
+    bit [31:0] lowers;
+    bit [31:0] skips;
+    bit [31:0] raises;
+    int entry;
+    string what;
+
+    what = skip_first ? "victim read after a skipped one" : "victim read after a lower";
+    $display("[%0d] review: %s", cycle, what);
+    fresh_case(20);
+    cfg(ADDR_VICTIM_AGE, 1);
+    old_trigger = fresh_line(0);
+    old_line = fresh_line(1);
+    entry = filter_index_of(old_line);
+    first_trigger = fresh_line(1);
+    first_line = fresh_line(2, entry);
+    second_trigger = fresh_line(2);
+    second_line = fresh_line(3, entry);
+    model.checks++;
+    if (filter_index_of(first_line) != 7'(entry) || filter_index_of(second_line) != 7'(entry))
+      model.fail($sformatf("bench: %s, no lines found for filter entry %0d", what, entry));
+    build_record(old_trigger, '{old_line}, 25);
+    build_record(first_trigger, '{first_line}, 25);
+    build_record(second_trigger, '{second_line}, 25);
+
+    // sample the old line and let it age past VICTIM_AGE
+    lookup(old_trigger);
+    tick(40);
+    read_counter(C_LOWERS, lowers);
+    read_counter(C_VICTIM_SKIPS, skips);
+
+    // lookups in consecutive cycles, each sampling into the old entry
+    plan[0] = event_word(take_core(), first_trigger, 0);
+    plan[1] = event_word(take_core(), second_trigger, 0);
+    if (skip_first) plan[7] = event_word(take_core(), fresh_line(), 1);
+    play_plan();
+    tick(30);
+    expect_counter_rise(C_LOWERS, lowers, skip_first ? 0 : 1, what);
+    expect_counter_rise(C_VICTIM_SKIPS, skips, skip_first ? 1 : 0, what);
+
+    // the second sample is the one left in the entry
+    read_counter(C_RAISES, raises);
+    ev(take_core(), first_line, 1);
+    tick(20);
+    expect_counter_rise(C_RAISES, raises, 0, {what, ", demand hit on the first sample"});
+    ev(take_core(), second_line, 1);
+    tick(20);
+    expect_counter_rise(C_RAISES, raises, 1, {what, ", demand hit on the second sample"});
+
+    // probes sample too, so keep them from lowering
+    cfg(ADDR_VICTIM_AGE, 255);
+
+    // each record at the pins
+    expect_probe(old_trigger, burst_word(skip_first ? 2'd1 : 2'd0, 2'd0, '{old_line}), {what, ", old record"});
+    expect_probe(first_trigger, burst_word(2'd1, 2'd1, '{first_line}), {what, ", first record"});
+    expect_probe(second_trigger, burst_word(2'd2, 2'd2, '{second_line}), {what, ", second record"});
+    wait_quiet();
+    compare_counters();
+  endtask
+
+  // every review case in one run
+  task automatic test_review();
+    review_cases();
+    $display("[%0d] review: cases of the first review done, counters", cycle);
+    wait_quiet();
+    compare_counters();
+    review2_cases();
+    $display("[%0d] review: a victim read meeting a sample write to one filter entry", cycle);
+    case_victim_meets_sample(0);
+    case_victim_meets_sample(1);
+    $display("[%0d] review: a raise read just before four merging writes to its place", cycle);
+    case_raise_meets_four_writes();
+    $display("[%0d] review: a raise read in the cycle of a write to its place", cycle);
+    case_raise_meets_write_at_read();
     finish_run();
   endtask
 
   // ---------------------------------------------------------------
+  // CTRL.UPDATES_OFF
+
+  // Demand hits and second lookups placed around the acknowledge of a write
+  // that changes UPDATES_OFF alone, none of them 4 to 10 cycles before it,
+  // where either value is allowed. Each touches a one-line record of its own,
+  // whose confidence a probe then shows: 2 after a raise, 0 after a lower and
+  // 1 where the update was discarded.
+  task automatic case_updates_off_edge(bit turn_off);
+    int hit_offsets[6] = '{-14, -13, -2, 0, 1, 5};
+    int lookup_offsets[5] = '{-12, -11, -3, -1, 3};
+    bit [40:0] hit_triggers[6];
+    bit [40:0] hit_lines[6];
+    bit [40:0] lookup_triggers[5];
+    bit [40:0] lookup_lines[5];
+    bit [47:0] planned[longint];
+    longint ack;
+    longint at;
+    int raises;
+    int lowers;
+    int expected_raises;
+    int expected_lowers;
+    bit performed;
+    string what;
+
+    what = turn_off ? "UPDATES_OFF set" : "UPDATES_OFF cleared";
+    fresh_case(20);
+    cfg(ADDR_VICTIM_AGE, 0);
+    if (!turn_off) cfg(ADDR_CTRL, 32'h5);
+
+    // one record per event, each looked up once so that its line is sampled
+    foreach (hit_triggers[i]) begin
+      hit_triggers[i] = fresh_line(i % 4);
+      hit_lines[i] = fresh_line();
+      build_record(hit_triggers[i], '{hit_lines[i]}, 25);
+    end
+    foreach (lookup_triggers[i]) begin
+      lookup_triggers[i] = fresh_line((i + 2) % 4);
+      lookup_lines[i] = fresh_line();
+      build_record(lookup_triggers[i], '{lookup_lines[i]}, 25);
+    end
+    foreach (hit_triggers[i]) lookup(hit_triggers[i]);
+    foreach (lookup_triggers[i]) lookup(lookup_triggers[i]);
+
+    // demand hits raise, second lookups lower their own samples
+    raises = model.counters[C_RAISES];
+    lowers = model.counters[C_LOWERS];
+    expected_raises = 0;
+    expected_lowers = 0;
+    ack = cycle + 20;
+    foreach (hit_offsets[i]) begin
+      planned[ack + hit_offsets[i]] = event_word(take_core(), hit_lines[i], 1);
+      performed = turn_off ? hit_offsets[i] <= -11 : hit_offsets[i] >= -3;
+      if (performed) expected_raises++;
+    end
+    foreach (lookup_offsets[i]) begin
+      planned[ack + lookup_offsets[i]] = event_word(take_core(), lookup_triggers[i], 0);
+      performed = turn_off ? lookup_offsets[i] <= -11 : lookup_offsets[i] >= -3;
+      if (performed) expected_lowers++;
+    end
+    $display("[%0d] updates_off: %s with the acknowledge in cycle %0d", cycle, what, ack);
+    for (longint c = ack - 16; c <= ack + 6; c++) begin
+      tick_until(c);
+      if (c == ack - 2) begin
+        rq_issued++;
+        rq_addr_fifo.push_back(ADDR_CTRL);
+        rq_data_fifo.push_back(turn_off ? 32'h5 : 32'h1);
+        rq_we_fifo.push_back(1);
+      end
+      if (planned.exists(c)) begin
+        send(planned[c][46:41], planned[c][40:0], planned[c][47], at);
+        model.checks++;
+        if (at != c) model.fail($sformatf("bench: event planned for cycle %0d accepted in %0d", c, at));
+      end
+    end
+    while (rq_done < rq_issued) @(posedge clk);
+    model.checks++;
+    if (model.port_ack_cycle != ack) model.fail($sformatf("bench: CTRL acknowledged in cycle %0d, planned for %0d", model.port_ack_cycle, ack));
+    tick(40);
+    expect_count(C_RAISES, raises, expected_raises, what);
+    expect_count(C_LOWERS, lowers, expected_lowers, what);
+    wait_quiet();
+    expect_register(12'h100 + 12'(4 * C_RAISES), model.counters[C_RAISES], {what, ", RAISES"});
+    expect_register(12'h100 + 12'(4 * C_LOWERS), model.counters[C_LOWERS], {what, ", LOWERS"});
+
+    // each record shows whether its update was performed
+    foreach (hit_triggers[i]) begin
+      performed = turn_off ? hit_offsets[i] <= -11 : hit_offsets[i] >= -3;
+      expect_probe(hit_triggers[i], burst_word(performed ? 2'd2 : 2'd1, bank_of(hit_triggers[i]), '{hit_lines[i]}),
+                   $sformatf("%s, demand hit %0d cycles from the acknowledge", what, hit_offsets[i]));
+    end
+    foreach (lookup_triggers[i]) begin
+      performed = turn_off ? lookup_offsets[i] <= -11 : lookup_offsets[i] >= -3;
+      expect_probe(lookup_triggers[i], burst_word(performed ? 2'd0 : 2'd1, bank_of(lookup_triggers[i]), '{lookup_lines[i]}),
+                   $sformatf("%s, lookup %0d cycles from the acknowledge", what, lookup_offsets[i]));
+    end
+    wait_quiet();
+    compare_counters();
+  endtask
+
+  // While UPDATES_OFF is 1, a demand hit still sets its entry's hit bit, a
+  // sample is still written (here with its victim skipped), a decay still
+  // wears a record down and a record write still lands. Once the bit is
+  // cleared, the entry hit meanwhile raises nothing and the sample written
+  // meanwhile raises its record.
+  task automatic case_updates_off_effects();
+    bit [40:0] hit_trigger;
+    bit [40:0] hit_line;
+    bit [40:0] sample_trigger;
+    bit [40:0] sample_line;
+    bit [40:0] decay_trigger;
+    bit [40:0] decay_line;
+    bit [40:0] new_trigger;
+    bit [40:0] new_line;
+    longint at;
+    int raises;
+    int lowers;
+    int skips;
+    int writes;
+    int discarded;
+
+    fresh_case(20);
+    cfg(ADDR_VICTIM_AGE, 0);
+    hit_trigger = fresh_line(0);
+    hit_line = fresh_line(1);
+    sample_trigger = fresh_line(1);
+    sample_line = fresh_line(2);
+    decay_trigger = fresh_line(2);
+    decay_line = fresh_line(3);
+    new_trigger = fresh_line(3);
+    new_line = fresh_line(0);
+    build_record(hit_trigger, '{hit_line}, 25);
+    build_record(sample_trigger, '{sample_line}, 25);
+    build_record(decay_trigger, '{decay_line}, 25);
+    lookup(hit_trigger);
+
+    cfg(ADDR_CTRL, 32'h5);
+    expect_register(ADDR_CTRL, 32'h5, "CTRL with UPDATES_OFF set");
+    raises = model.counters[C_RAISES];
+    lowers = model.counters[C_LOWERS];
+    skips = model.counters[C_VICTIM_SKIPS];
+    writes = model.counters[C_REC_WRITES];
+    discarded = model.discarded_raises;
+
+    // hit the sampled line, sample another record with its victim skipped, decay a third, write a fourth
+    ev(take_core(), hit_line, 1);
+    tick(20);
+    send(take_core(), sample_trigger, 0, at);
+    tick_until(at + 7);
+    ev(take_core(), fresh_line(), 1);
+    tick(30);
+    lookup(alias_line(decay_trigger, 0));
+    write_under(new_trigger, new_line);
+    expect_count(C_RAISES, raises, 0, "UPDATES_OFF, a demand hit on a sample");
+    expect_count(C_LOWERS, lowers, 0, "UPDATES_OFF, no lower");
+    expect_count(C_VICTIM_SKIPS, skips, 1, "UPDATES_OFF, a sample without its victim read");
+    expect_count(C_REC_WRITES, writes, 1, "UPDATES_OFF, a record write");
+    model.checks++;
+    if (model.discarded_raises - discarded != 1) model.fail("UPDATES_OFF: the demand hit's raise was not discarded");
+    wait_quiet();
+    compare_counters();
+
+    // the entry hit while the bit was 1 raises nothing, the sample taken then does
+    cfg(ADDR_CTRL, 32'h1);
+    ev(take_core(), hit_line, 1);
+    tick(20);
+    expect_count(C_RAISES, raises, 0, "UPDATES_OFF cleared, an entry hit while it was set");
+    ev(take_core(), sample_line, 1);
+    tick(20);
+    expect_count(C_RAISES, raises, 1, "UPDATES_OFF cleared, a sample written while it was set");
+    expect_probe(hit_trigger, burst_word(2'd1, 2'd0, '{hit_line}), "UPDATES_OFF, record of the discarded raise");
+    expect_probe(sample_trigger, burst_word(2'd2, 2'd1, '{sample_line}), "UPDATES_OFF, record raised after the bit was cleared");
+    expect_probe(decay_trigger, burst_word(2'd0, 2'd2, '{decay_line}), "UPDATES_OFF, record decayed while the bit was set");
+    expect_probe(new_trigger, burst_word(2'd1, 2'd3, '{new_line}), "UPDATES_OFF, record written while the bit was set");
+    expect_count(C_LOWERS, lowers, 0, "UPDATES_OFF cleared, the entry hit while it was set is no victim to lower");
+    wait_quiet();
+    compare_counters();
+  endtask
+
+  // Random traffic at THRESHOLD 2, where a lowered slot is trimmed, with the
+  // bit set and cleared under it. Counters read at both ends of each round
+  // show the updates stop and start while the rest goes on.
+  task automatic updates_off_traffic();
+    bit [11:0] watched[6] = '{12'h12C, 12'h130, 12'h108, 12'h11C, 12'h134, 12'h10C};
+    string names[6] = '{"RAISES", "LOWERS", "LOOKUPS", "REC_WRITES", "VICTIM_SKIPS", "HITS"};
+    bit [31:0] first[6];
+    bit [31:0] last[6];
+    int discarded[2];
+    bit off;
+    string what;
+
+    fresh_case(12);
+    cfg(ADDR_THRESHOLD, 2);
+    cfg(ADDR_VICTIM_AGE, 1);
+    setup_random_pool();
+    random_cores = 8;
+    random_density = 85;
+    random_follow = 80;
+    random_hits = 25;
+    generator = 2;
+    tick(200);
+    for (int round = 0; round < 6; round++) begin
+      off = round % 2 == 0;
+      ready_mode = round >= 4 ? READY_STALLS : READY_HIGH;
+      what = $sformatf("traffic round %0d, UPDATES_OFF %0b", round, off);
+      cfg(ADDR_CTRL, off ? 32'h5 : 32'h1);
+      discarded = '{model.discarded_raises, model.discarded_lowers};
+      foreach (watched[i]) reg_read(watched[i], first[i]);
+      tick(350);
+      foreach (watched[i]) reg_read(watched[i], last[i]);
+      $display("[%0d] updates_off: %s, raises %0d, lowers %0d, discarded %0d and %0d", cycle, what,
+               last[0] - first[0], last[1] - first[1], model.discarded_raises - discarded[0],
+               model.discarded_lowers - discarded[1]);
+      for (int i = 0; i < 6; i++) begin
+        model.checks++;
+        if (i < 2 && off && last[i] != first[i])
+          model.fail($sformatf("%s: %s moved from %0d to %0d", what, names[i], first[i], last[i]));
+        else if ((i >= 2 || !off) && last[i] == first[i])
+          model.fail($sformatf("%s: %s stayed at %0d", what, names[i], first[i]));
+      end
+      model.checks++;
+      if (off && (model.discarded_raises == discarded[0] || model.discarded_lowers == discarded[1]))
+        model.fail($sformatf("%s: traffic discarded no raise or no lower", what));
+    end
+    generator = 0;
+  endtask
+
+  task automatic test_updates_off();
+    $display("[%0d] updates_off: demand hits and lookups around setting the bit", cycle);
+    case_updates_off_edge(1);
+    apply_reset(2);
+    expect_register(ADDR_CTRL, 32'h1, "CTRL after a reset with UPDATES_OFF set");
+    $display("[%0d] updates_off: demand hits and lookups around clearing the bit", cycle);
+    case_updates_off_edge(0);
+    $display("[%0d] updates_off: hit bits, samples, decays and record writes while the bit is set", cycle);
+    case_updates_off_effects();
+    $display("[%0d] updates_off: random traffic, the bit set and cleared under it", cycle);
+    updates_off_traffic();
+    finish_run();
+  endtask
+
+  // ---------------------------------------------------------------
+  // a tag update meeting record writes to its place
+
+  // Record T in bank 0 is looked up, which samples its line, and a lookup of
+  // a rival U at the same place decays T to confidence 0. Four cores whose
+  // key is U then close epochs in consecutive cycles, while the lookups of
+  // their new triggers hold bank 0, so that their writes to the place merge
+  // and bring its generation back round to T's. A demand hit on the sampled
+  // line two cycles before the first close sends a raise, whose read step
+  // comes just before the first write. The raise must be stale after the
+  // drain: U then finds the last core's epoch, and T finds another tag.
+  task automatic case_raise_meets_four_writes();
+    bit [40:0] trigger;
+    bit [40:0] sampled;
+    bit [40:0] rival;
+    bit [40:0] firsts[4];
+    bit [40:0] seconds[4];
+    bit [40:0] closers[4];
+    int cores[4];
+    bit [31:0] stale;
+    bit [31:0] drops;
+    bit [31:0] merges;
+    string what;
+
+    what = "raise meeting four writes";
+    fresh_case(20);
+    cfg(ADDR_VICTIM_AGE, 255);
+    trigger = fresh_line(0);
+    sampled = fresh_line(1);
+    rival = alias_line(trigger, 0);
+    for (int w = 0; w < 4; w++) begin
+      cores[w] = take_core();
+      firsts[w] = fresh_line(1 + w % 3);
+      seconds[w] = fresh_line();
+      closers[w] = fresh_line(0);
+    end
+    build_record(trigger, '{sampled}, 25);
+    lookup(trigger);
+    lookup(rival);
+    expect_probe(trigger, burst_word(2'd0, 2'd0, '{sampled}), {what, ", T decayed"});
+
+    // give each core the key U, whose lookup finds T at confidence 0, and an epoch of two lines
+    foreach (cores[w]) ev(cores[w], rival);
+    tick(25);
+    foreach (cores[w]) begin
+      ev(cores[w], firsts[w]);
+      ev(cores[w], seconds[w]);
+    end
+    tick(25);
+    read_counter(C_UPD_STALE, stale);
+    read_counter(C_UPD_DROPS, drops);
+    read_counter(C_WB_MERGES, merges);
+
+    // the demand hit, then the four closes with their lookups in bank 0
+    plan[0] = event_word(take_core(), sampled, 1);
+    foreach (cores[w]) plan[2 + w] = event_word(cores[w], closers[w], 0);
+    play_plan();
+    tick(30);
+    expect_counter_rise(C_WB_MERGES, merges, 3, what);
+    expect_counter_rise(C_UPD_STALE, stale, 1, what);
+    expect_counter_rise(C_UPD_DROPS, drops, 0, what);
+
+    expect_probe(rival, burst_word(2'd1, 2'd0, '{firsts[3], seconds[3]}), {what, ", U's newest record"});
+    expect_no_burst(trigger, {what, ", T after U's writes"});
+    wait_quiet();
+    compare_counters();
+  endtask
+
+  // Records R1 to R3 in bank 0 are looked up, which samples their lines. A
+  // demand hit on the first line sends a raise of R1. In the next cycle, which
+  // is the raise's read step, a demand hit on the second line sends a raise of
+  // R2 and closes its core's epoch under a rival of R1, whose write to R1's
+  // place fails the first raise's check. The raise of R3 that arrives in the
+  // cycle of that check must find room in the queue.
+  task automatic case_raise_meets_write_at_read();
+    bit [40:0] triggers[3];
+    bit [40:0] lines[3];
+    bit [40:0] rival;
+    bit [40:0] rival_line;
+    int writer;
+    bit [31:0] stale;
+    bit [31:0] drops;
+    string what;
+
+    what = "raise meeting a write in its read step";
+    fresh_case(20);
+    cfg(ADDR_VICTIM_AGE, 255);
+    foreach (triggers[r]) begin
+      triggers[r] = fresh_line(0);
+      lines[r] = fresh_line(1 + r);
+    end
+    rival = alias_line(triggers[0], 0);
+    rival_line = fresh_line(2);
+
+    // the writer's key is the rival, looked up while R1's place is empty
+    writer = take_core();
+    ev(writer, rival);
+    tick(25);
+    ev(writer, rival_line);
+    tick(25);
+
+    foreach (triggers[r]) build_record(triggers[r], '{lines[r]}, 25);
+    foreach (triggers[r]) lookup(triggers[r]);
+    read_counter(C_UPD_STALE, stale);
+    read_counter(C_UPD_DROPS, drops);
+
+    plan[0] = event_word(take_core(), lines[0], 1);
+    plan[1] = event_word(writer, lines[1], 1);
+    plan[2] = event_word(take_core(), lines[2], 1);
+    play_plan();
+    tick(30);
+    expect_counter_rise(C_UPD_STALE, stale, 1, what);
+    expect_counter_rise(C_UPD_DROPS, drops, 0, what);
+
+    expect_probe(rival, burst_word(2'd1, 2'd0, '{rival_line}), {what, ", rival's record"});
+    expect_no_burst(triggers[0], {what, ", R1 replaced"});
+    expect_probe(triggers[1], burst_word(2'd2, 2'd0, '{lines[1]}), {what, ", R2 raised"});
+    expect_probe(triggers[2], burst_word(2'd2, 2'd0, '{lines[2]}), {what, ", R3 raised"});
+    wait_quiet();
+    compare_counters();
+  endtask
+
+  // ---------------------------------------------------------------
 
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
@@ -2009,7 +2488,7 @@
       "reset": test_reset();
       "random": test_random();
       "review": test_review();
-      "review2": test_review2();
+      "updates_off": test_updates_off();
       "idle": begin
         max_cycles = 140000;
         test_idle();
