// Samfya-PF top level

module samfya_pf
  import pf_pkg::*;
(
  input  logic                   evt_valid,
  output logic                   evt_ready,
  input  logic [EVT_W-1:0]       evt_data,

  output logic                   burst_valid,
  input  logic                   burst_ready,
  output logic [BURST_W-1:0]     burst_data,

  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int BUILDER_SCAN_BASE = TOP_CHAINS;
  localparam int BANK_SCAN_BASE = TOP_CHAINS + BUILDER_CHAINS;
  localparam int SLOTS_W = SLOTS * SLOT_W;

  // reset and configuration
  logic                   rst_stage1;
  logic                   rst_stage2;
  logic                   cfg_burst_enable;
  logic [WINDOW_W-1:0]    cfg_window;
  logic [1:0]             cfg_threshold;
  logic [COARSE_W-1:0]    cfg_victim_age;
  logic                   unused_top_scan;

  // intake to builder
  logic                   evt_accept;
  logic                   intake_valid;
  logic [EVT_W-1:0]       intake_data;

  // builder requests
  logic                   builder_lkp_valid;
  logic [BANK_W-1:0]      builder_lkp_bank;
  logic [INDEX_W-1:0]     builder_lkp_index;
  logic [TAG_W-1:0]       builder_lkp_tag;
  logic [CORE_W-1:0]      builder_lkp_core;
  logic [SEQ_W-1:0]       builder_lkp_seq;
  logic                   builder_wr_valid;
  logic [BANK_W-1:0]      builder_wr_bank;
  logic [INDEX_W-1:0]     builder_wr_index;
  logic [TAG_W-1:0]       builder_wr_tag;
  logic [SLOTS_W-1:0]     builder_wr_slots;
  logic                   builder_upd_valid;
  logic                   builder_upd_lower;
  logic [BANK_W-1:0]      builder_upd_bank;
  logic [INDEX_W-1:0]     builder_upd_index;
  logic [2:0]             builder_upd_slot;
  logic [TAG_W-1:0]       builder_upd_tag;
  logic [1:0]             builder_upd_gen;

  // request station to banks
  logic [NUM_BANKS-1:0]   bank_lkp_valid;
  logic [INDEX_W-1:0]     bank_lkp_index [NUM_BANKS/2];
  logic [TAG_W-1:0]       bank_lkp_tag [NUM_BANKS/2];
  logic [CORE_W-1:0]      bank_lkp_core [NUM_BANKS/2];
  logic [SEQ_W-1:0]       bank_lkp_seq [NUM_BANKS/2];
  logic [NUM_BANKS-1:0]   bank_wr_valid;
  logic [INDEX_W-1:0]     bank_wr_index [NUM_BANKS/2];
  logic [TAG_W-1:0]       bank_wr_tag [NUM_BANKS/2];
  logic [SLOTS_W-1:0]     bank_wr_slots [NUM_BANKS/2];
  logic [NUM_BANKS-1:0]   bank_upd_valid;
  logic                   bank_upd_lower [NUM_BANKS/2];
  logic [INDEX_W-1:0]     bank_upd_index [NUM_BANKS/2];
  logic [2:0]             bank_upd_slot [NUM_BANKS/2];
  logic [TAG_W-1:0]       bank_upd_tag [NUM_BANKS/2];
  logic [1:0]             bank_upd_gen [NUM_BANKS/2];

  // bank responses
  logic [NUM_BANKS-1:0]   bank_rsp_valid;
  logic [INDEX_W-1:0]     bank_rsp_index [NUM_BANKS];
  logic [TAG_W-1:0]       bank_rsp_tag [NUM_BANKS];
  logic [1:0]             bank_rsp_gen [NUM_BANKS];
  logic [CORE_W-1:0]      bank_rsp_core [NUM_BANKS];
  logic [SEQ_W-1:0]       bank_rsp_seq [NUM_BANKS];
  logic [NUM_BANKS-1:0]   bank_rsp_occupied;
  logic [NUM_BANKS-1:0]   bank_rsp_same;
  logic [1:0]             bank_rsp_conf [NUM_BANKS];
  logic [NUM_BANKS-1:0]   bank_rsp_burst;
  logic [SLOTS_W-1:0]     bank_rsp_slots [NUM_BANKS];

  // response station to builder
  logic                   hub_rsp_valid;
  logic [BANK_W-1:0]      hub_rsp_bank;
  logic [INDEX_W-1:0]     hub_rsp_index;
  logic [TAG_W-1:0]       hub_rsp_tag;
  logic [1:0]             hub_rsp_gen;
  logic [CORE_W-1:0]      hub_rsp_core;
  logic [SEQ_W-1:0]       hub_rsp_seq;
  logic                   hub_rsp_occupied;
  logic                   hub_rsp_same;
  logic [1:0]             hub_rsp_conf;
  logic                   hub_rsp_burst;
  logic [SLOTS_W-1:0]     hub_rsp_slots;

  // builder bursts
  logic                   bst_valid;
  logic                   bst_ready;
  logic [BURST_W-1:0]     bst_data;
  logic                   burst_sent;

  // counter pulses
  logic                   ev_lookup;
  logic                   ev_hit;
  logic                   ev_burst;
  logic                   ev_burst_drop;
  logic                   ev_miss_drop;
  logic                   ev_rec_write;
  logic                   ev_wr_refused;
  logic                   ev_wr_kept;
  logic                   ev_wr_unknown;
  logic                   ev_raise;
  logic                   ev_lower;
  logic                   ev_victim_skip;
  logic [NUM_BANKS-1:0]   bank_ev_wb_drop;
  logic [NUM_BANKS-1:0]   bank_ev_wb_merge;
  logic [NUM_BANKS-1:0]   bank_ev_upd_drop;
  logic [NUM_BANKS-1:0]   bank_ev_upd_drop2;
  logic [NUM_BANKS-1:0]   bank_ev_upd_stale;

  // The top's own chains are stitched at insertion, so their outputs stay
  // tied low in the RTL.
  assign scan_out[TOP_CHAINS-1:0] = '0;
  assign unused_top_scan = ^scan_in[TOP_CHAINS-1:0];

  // reset distribution
  pf_top_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_stage1 (rst_stage1),
    .rst_stage2 (rst_stage2)
  );

  // event intake
  pf_top_intake u_intake (
    .clk          (clk),
    .rst_stage2   (rst_stage2),
    .scan_en      (scan_en),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .evt_data     (evt_data),
    .evt_accept   (evt_accept),
    .intake_valid (intake_valid),
    .intake_data  (intake_data)
  );

  // builder
  pf_builder u_builder (
    .clk              (clk),
    .rst_n            (rst_stage1),
    .scan_en          (scan_en),
    .scan_in          (scan_in[BUILDER_SCAN_BASE +: BUILDER_CHAINS]),
    .scan_out         (scan_out[BUILDER_SCAN_BASE +: BUILDER_CHAINS]),
    .evt_valid        (intake_valid),
    .evt_data         (intake_data),
    .cfg_window       (cfg_window),
    .cfg_victim_age   (cfg_victim_age),
    .cfg_burst_enable (cfg_burst_enable),
    .lkp_valid        (builder_lkp_valid),
    .lkp_bank         (builder_lkp_bank),
    .lkp_index        (builder_lkp_index),
    .lkp_tag          (builder_lkp_tag),
    .lkp_core         (builder_lkp_core),
    .lkp_seq          (builder_lkp_seq),
    .wr_valid         (builder_wr_valid),
    .wr_bank          (builder_wr_bank),
    .wr_index         (builder_wr_index),
    .wr_tag           (builder_wr_tag),
    .wr_slots         (builder_wr_slots),
    .upd_valid        (builder_upd_valid),
    .upd_lower        (builder_upd_lower),
    .upd_bank         (builder_upd_bank),
    .upd_index        (builder_upd_index),
    .upd_slot         (builder_upd_slot),
    .upd_tag          (builder_upd_tag),
    .upd_gen          (builder_upd_gen),
    .rsp_valid        (hub_rsp_valid),
    .rsp_bank         (hub_rsp_bank),
    .rsp_index        (hub_rsp_index),
    .rsp_tag          (hub_rsp_tag),
    .rsp_gen          (hub_rsp_gen),
    .rsp_core         (hub_rsp_core),
    .rsp_seq          (hub_rsp_seq),
    .rsp_occupied     (hub_rsp_occupied),
    .rsp_same         (hub_rsp_same),
    .rsp_conf         (hub_rsp_conf),
    .rsp_burst        (hub_rsp_burst),
    .rsp_slots        (hub_rsp_slots),
    .bst_valid        (bst_valid),
    .bst_ready        (bst_ready),
    .bst_data         (bst_data),
    .ev_lookup        (ev_lookup),
    .ev_hit           (ev_hit),
    .ev_burst         (ev_burst),
    .ev_burst_drop    (ev_burst_drop),
    .ev_miss_drop     (ev_miss_drop),
    .ev_rec_write     (ev_rec_write),
    .ev_wr_refused    (ev_wr_refused),
    .ev_wr_kept       (ev_wr_kept),
    .ev_wr_unknown    (ev_wr_unknown),
    .ev_raise         (ev_raise),
    .ev_lower         (ev_lower),
    .ev_victim_skip   (ev_victim_skip)
  );

  // request station
  pf_top_request_hub u_request_hub (
    .clk            (clk),
    .rst_stage2     (rst_stage2),
    .scan_en        (scan_en),
    .lkp_valid      (builder_lkp_valid),
    .lkp_bank       (builder_lkp_bank),
    .lkp_index      (builder_lkp_index),
    .lkp_tag        (builder_lkp_tag),
    .lkp_core       (builder_lkp_core),
    .lkp_seq        (builder_lkp_seq),
    .wr_valid       (builder_wr_valid),
    .wr_bank        (builder_wr_bank),
    .wr_index       (builder_wr_index),
    .wr_tag         (builder_wr_tag),
    .wr_slots       (builder_wr_slots),
    .upd_valid      (builder_upd_valid),
    .upd_lower      (builder_upd_lower),
    .upd_bank       (builder_upd_bank),
    .upd_index      (builder_upd_index),
    .upd_slot       (builder_upd_slot),
    .upd_tag        (builder_upd_tag),
    .upd_gen        (builder_upd_gen),
    .bank_lkp_valid (bank_lkp_valid),
    .bank_lkp_index (bank_lkp_index),
    .bank_lkp_tag   (bank_lkp_tag),
    .bank_lkp_core  (bank_lkp_core),
    .bank_lkp_seq   (bank_lkp_seq),
    .bank_wr_valid  (bank_wr_valid),
    .bank_wr_index  (bank_wr_index),
    .bank_wr_tag    (bank_wr_tag),
    .bank_wr_slots  (bank_wr_slots),
    .bank_upd_valid (bank_upd_valid),
    .bank_upd_lower (bank_upd_lower),
    .bank_upd_index (bank_upd_index),
    .bank_upd_slot  (bank_upd_slot),
    .bank_upd_tag   (bank_upd_tag),
    .bank_upd_gen   (bank_upd_gen)
  );

  // bank 0
  pf_bank u_bank0 (
    .clk            (clk),
    .rst_n          (rst_stage1),
    .scan_en        (scan_en),
    .scan_in        (scan_in[BANK_SCAN_BASE + 0 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out       (scan_out[BANK_SCAN_BASE + 0 * BANK_CHAINS +: BANK_CHAINS]),
    .cfg_threshold  (cfg_threshold),
    .lkp_valid      (bank_lkp_valid[0]),
    .lkp_index      (bank_lkp_index[0]),
    .lkp_tag        (bank_lkp_tag[0]),
    .lkp_core       (bank_lkp_core[0]),
    .lkp_seq        (bank_lkp_seq[0]),
    .wr_valid       (bank_wr_valid[0]),
    .wr_index       (bank_wr_index[0]),
    .wr_tag         (bank_wr_tag[0]),
    .wr_slots       (bank_wr_slots[0]),
    .upd_valid      (bank_upd_valid[0]),
    .upd_lower      (bank_upd_lower[0]),
    .upd_index      (bank_upd_index[0]),
    .upd_slot       (bank_upd_slot[0]),
    .upd_tag        (bank_upd_tag[0]),
    .upd_gen        (bank_upd_gen[0]),
    .rsp_valid      (bank_rsp_valid[0]),
    .rsp_index      (bank_rsp_index[0]),
    .rsp_tag        (bank_rsp_tag[0]),
    .rsp_gen        (bank_rsp_gen[0]),
    .rsp_core       (bank_rsp_core[0]),
    .rsp_seq        (bank_rsp_seq[0]),
    .rsp_occupied   (bank_rsp_occupied[0]),
    .rsp_same       (bank_rsp_same[0]),
    .rsp_conf       (bank_rsp_conf[0]),
    .rsp_burst      (bank_rsp_burst[0]),
    .rsp_slots      (bank_rsp_slots[0]),
    .ev_wb_drop     (bank_ev_wb_drop[0]),
    .ev_wb_merge    (bank_ev_wb_merge[0]),
    .ev_upd_drop    (bank_ev_upd_drop[0]),
    .ev_upd_drop2   (bank_ev_upd_drop2[0]),
    .ev_upd_stale   (bank_ev_upd_stale[0])
  );

  // bank 1
  pf_bank u_bank1 (
    .clk            (clk),
    .rst_n          (rst_stage1),
    .scan_en        (scan_en),
    .scan_in        (scan_in[BANK_SCAN_BASE + 1 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out       (scan_out[BANK_SCAN_BASE + 1 * BANK_CHAINS +: BANK_CHAINS]),
    .cfg_threshold  (cfg_threshold),
    .lkp_valid      (bank_lkp_valid[1]),
    .lkp_index      (bank_lkp_index[0]),
    .lkp_tag        (bank_lkp_tag[0]),
    .lkp_core       (bank_lkp_core[0]),
    .lkp_seq        (bank_lkp_seq[0]),
    .wr_valid       (bank_wr_valid[1]),
    .wr_index       (bank_wr_index[0]),
    .wr_tag         (bank_wr_tag[0]),
    .wr_slots       (bank_wr_slots[0]),
    .upd_valid      (bank_upd_valid[1]),
    .upd_lower      (bank_upd_lower[0]),
    .upd_index      (bank_upd_index[0]),
    .upd_slot       (bank_upd_slot[0]),
    .upd_tag        (bank_upd_tag[0]),
    .upd_gen        (bank_upd_gen[0]),
    .rsp_valid      (bank_rsp_valid[1]),
    .rsp_index      (bank_rsp_index[1]),
    .rsp_tag        (bank_rsp_tag[1]),
    .rsp_gen        (bank_rsp_gen[1]),
    .rsp_core       (bank_rsp_core[1]),
    .rsp_seq        (bank_rsp_seq[1]),
    .rsp_occupied   (bank_rsp_occupied[1]),
    .rsp_same       (bank_rsp_same[1]),
    .rsp_conf       (bank_rsp_conf[1]),
    .rsp_burst      (bank_rsp_burst[1]),
    .rsp_slots      (bank_rsp_slots[1]),
    .ev_wb_drop     (bank_ev_wb_drop[1]),
    .ev_wb_merge    (bank_ev_wb_merge[1]),
    .ev_upd_drop    (bank_ev_upd_drop[1]),
    .ev_upd_drop2   (bank_ev_upd_drop2[1]),
    .ev_upd_stale   (bank_ev_upd_stale[1])
  );

  // bank 2
  pf_bank u_bank2 (
    .clk            (clk),
    .rst_n          (rst_stage1),
    .scan_en        (scan_en),
    .scan_in        (scan_in[BANK_SCAN_BASE + 2 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out       (scan_out[BANK_SCAN_BASE + 2 * BANK_CHAINS +: BANK_CHAINS]),
    .cfg_threshold  (cfg_threshold),
    .lkp_valid      (bank_lkp_valid[2]),
    .lkp_index      (bank_lkp_index[1]),
    .lkp_tag        (bank_lkp_tag[1]),
    .lkp_core       (bank_lkp_core[1]),
    .lkp_seq        (bank_lkp_seq[1]),
    .wr_valid       (bank_wr_valid[2]),
    .wr_index       (bank_wr_index[1]),
    .wr_tag         (bank_wr_tag[1]),
    .wr_slots       (bank_wr_slots[1]),
    .upd_valid      (bank_upd_valid[2]),
    .upd_lower      (bank_upd_lower[1]),
    .upd_index      (bank_upd_index[1]),
    .upd_slot       (bank_upd_slot[1]),
    .upd_tag        (bank_upd_tag[1]),
    .upd_gen        (bank_upd_gen[1]),
    .rsp_valid      (bank_rsp_valid[2]),
    .rsp_index      (bank_rsp_index[2]),
    .rsp_tag        (bank_rsp_tag[2]),
    .rsp_gen        (bank_rsp_gen[2]),
    .rsp_core       (bank_rsp_core[2]),
    .rsp_seq        (bank_rsp_seq[2]),
    .rsp_occupied   (bank_rsp_occupied[2]),
    .rsp_same       (bank_rsp_same[2]),
    .rsp_conf       (bank_rsp_conf[2]),
    .rsp_burst      (bank_rsp_burst[2]),
    .rsp_slots      (bank_rsp_slots[2]),
    .ev_wb_drop     (bank_ev_wb_drop[2]),
    .ev_wb_merge    (bank_ev_wb_merge[2]),
    .ev_upd_drop    (bank_ev_upd_drop[2]),
    .ev_upd_drop2   (bank_ev_upd_drop2[2]),
    .ev_upd_stale   (bank_ev_upd_stale[2])
  );

  // bank 3
  pf_bank u_bank3 (
    .clk            (clk),
    .rst_n          (rst_stage1),
    .scan_en        (scan_en),
    .scan_in        (scan_in[BANK_SCAN_BASE + 3 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out       (scan_out[BANK_SCAN_BASE + 3 * BANK_CHAINS +: BANK_CHAINS]),
    .cfg_threshold  (cfg_threshold),
    .lkp_valid      (bank_lkp_valid[3]),
    .lkp_index      (bank_lkp_index[1]),
    .lkp_tag        (bank_lkp_tag[1]),
    .lkp_core       (bank_lkp_core[1]),
    .lkp_seq        (bank_lkp_seq[1]),
    .wr_valid       (bank_wr_valid[3]),
    .wr_index       (bank_wr_index[1]),
    .wr_tag         (bank_wr_tag[1]),
    .wr_slots       (bank_wr_slots[1]),
    .upd_valid      (bank_upd_valid[3]),
    .upd_lower      (bank_upd_lower[1]),
    .upd_index      (bank_upd_index[1]),
    .upd_slot       (bank_upd_slot[1]),
    .upd_tag        (bank_upd_tag[1]),
    .upd_gen        (bank_upd_gen[1]),
    .rsp_valid      (bank_rsp_valid[3]),
    .rsp_index      (bank_rsp_index[3]),
    .rsp_tag        (bank_rsp_tag[3]),
    .rsp_gen        (bank_rsp_gen[3]),
    .rsp_core       (bank_rsp_core[3]),
    .rsp_seq        (bank_rsp_seq[3]),
    .rsp_occupied   (bank_rsp_occupied[3]),
    .rsp_same       (bank_rsp_same[3]),
    .rsp_conf       (bank_rsp_conf[3]),
    .rsp_burst      (bank_rsp_burst[3]),
    .rsp_slots      (bank_rsp_slots[3]),
    .ev_wb_drop     (bank_ev_wb_drop[3]),
    .ev_wb_merge    (bank_ev_wb_merge[3]),
    .ev_upd_drop    (bank_ev_upd_drop[3]),
    .ev_upd_drop2   (bank_ev_upd_drop2[3]),
    .ev_upd_stale   (bank_ev_upd_stale[3])
  );

  // response station
  pf_top_response_hub u_response_hub (
    .clk               (clk),
    .rst_stage2        (rst_stage2),
    .scan_en           (scan_en),
    .bank_rsp_valid    (bank_rsp_valid),
    .bank_rsp_index    (bank_rsp_index),
    .bank_rsp_tag      (bank_rsp_tag),
    .bank_rsp_gen      (bank_rsp_gen),
    .bank_rsp_core     (bank_rsp_core),
    .bank_rsp_seq      (bank_rsp_seq),
    .bank_rsp_occupied (bank_rsp_occupied),
    .bank_rsp_same     (bank_rsp_same),
    .bank_rsp_conf     (bank_rsp_conf),
    .bank_rsp_burst    (bank_rsp_burst),
    .bank_rsp_slots    (bank_rsp_slots),
    .rsp_valid         (hub_rsp_valid),
    .rsp_bank          (hub_rsp_bank),
    .rsp_index         (hub_rsp_index),
    .rsp_tag           (hub_rsp_tag),
    .rsp_gen           (hub_rsp_gen),
    .rsp_core          (hub_rsp_core),
    .rsp_seq           (hub_rsp_seq),
    .rsp_occupied      (hub_rsp_occupied),
    .rsp_same          (hub_rsp_same),
    .rsp_conf          (hub_rsp_conf),
    .rsp_burst         (hub_rsp_burst),
    .rsp_slots         (hub_rsp_slots)
  );

  // burst output
  pf_top_burst_buffer u_burst_buffer (
    .clk         (clk),
    .rst_stage2  (rst_stage2),
    .scan_en     (scan_en),
    .bst_valid   (bst_valid),
    .bst_ready   (bst_ready),
    .bst_data    (bst_data),
    .burst_valid (burst_valid),
    .burst_ready (burst_ready),
    .burst_data  (burst_data),
    .burst_sent  (burst_sent)
  );

  // register port
  pf_top_regs u_regs (
    .clk              (clk),
    .rst_stage2       (rst_stage2),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .cfg_burst_enable (cfg_burst_enable),
    .cfg_window       (cfg_window),
    .cfg_threshold    (cfg_threshold),
    .cfg_victim_age   (cfg_victim_age),
    .evt_accept       (evt_accept),
    .burst_sent       (burst_sent),
    .ev_lookup        (ev_lookup),
    .ev_hit           (ev_hit),
    .ev_burst         (ev_burst),
    .ev_burst_drop    (ev_burst_drop),
    .ev_miss_drop     (ev_miss_drop),
    .ev_rec_write     (ev_rec_write),
    .ev_wr_refused    (ev_wr_refused),
    .ev_wr_kept       (ev_wr_kept),
    .ev_wr_unknown    (ev_wr_unknown),
    .ev_raise         (ev_raise),
    .ev_lower         (ev_lower),
    .ev_victim_skip   (ev_victim_skip),
    .ev_wb_drop       (bank_ev_wb_drop),
    .ev_wb_merge      (bank_ev_wb_merge),
    .ev_upd_drop      (bank_ev_upd_drop),
    .ev_upd_drop2     (bank_ev_upd_drop2),
    .ev_upd_stale     (bank_ev_upd_stale)
  );

endmodule
