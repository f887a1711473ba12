// Request hub

module pf_top_request_hub
  import pf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_stage2,
  input  logic                     scan_en,

  input  logic                     lkp_valid,
  input  logic [BANK_W-1:0]        lkp_bank,
  input  logic [INDEX_W-1:0]       lkp_index,
  input  logic [TAG_W-1:0]         lkp_tag,
  input  logic [CORE_W-1:0]        lkp_core,
  input  logic [SEQ_W-1:0]         lkp_seq,

  input  logic                     wr_valid,
  input  logic [BANK_W-1:0]        wr_bank,
  input  logic [INDEX_W-1:0]       wr_index,
  input  logic [TAG_W-1:0]         wr_tag,
  input  logic [SLOTS*SLOT_W-1:0]  wr_slots,

  input  logic                     upd_valid,
  input  logic                     upd_lower,
  input  logic [BANK_W-1:0]        upd_bank,
  input  logic [INDEX_W-1:0]       upd_index,
  input  logic [2:0]               upd_slot,
  input  logic [TAG_W-1:0]         upd_tag,
  input  logic [1:0]               upd_gen,

  output logic [NUM_BANKS-1:0]     bank_lkp_valid,
  output logic [INDEX_W-1:0]       bank_lkp_index [NUM_BANKS/2],
  output logic [TAG_W-1:0]         bank_lkp_tag [NUM_BANKS/2],
  output logic [CORE_W-1:0]        bank_lkp_core [NUM_BANKS/2],
  output logic [SEQ_W-1:0]         bank_lkp_seq [NUM_BANKS/2],

  output logic [NUM_BANKS-1:0]     bank_wr_valid,
  output logic [INDEX_W-1:0]       bank_wr_index [NUM_BANKS/2],
  output logic [TAG_W-1:0]         bank_wr_tag [NUM_BANKS/2],
  output logic [SLOTS*SLOT_W-1:0]  bank_wr_slots [NUM_BANKS/2],

  output logic [NUM_BANKS-1:0]     bank_upd_valid,
  output logic                     bank_upd_lower [NUM_BANKS/2],
  output logic [INDEX_W-1:0]       bank_upd_index [NUM_BANKS/2],
  output logic [2:0]               bank_upd_slot [NUM_BANKS/2],
  output logic [TAG_W-1:0]         bank_upd_tag [NUM_BANKS/2],
  output logic [1:0]               bank_upd_gen [NUM_BANKS/2]
);

  localparam int PAIRS = NUM_BANKS / 2;

  logic [NUM_BANKS-1:0] lkp_select;
  logic [NUM_BANKS-1:0] wr_select;
  logic [NUM_BANKS-1:0] upd_select;

  // decode the bank of each channel
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      lkp_select[b] = lkp_valid && (lkp_bank == BANK_W'(b));
      wr_select[b] = wr_valid && (wr_bank == BANK_W'(b));
      upd_select[b] = upd_valid && (upd_bank == BANK_W'(b));
    end
  end

  // raise the valid of the addressed bank only
  always_ff @(posedge clk) begin
    if (!rst_stage2) begin
      bank_lkp_valid <= '0;
      bank_wr_valid <= '0;
      bank_upd_valid <= '0;
    end else begin
      bank_lkp_valid <= lkp_select;
      bank_wr_valid <= wr_select;
      bank_upd_valid <= upd_select;
    end
  end

  // One copy of the fields for each bank pair (banks 2p and 2p+1), placed
  // over that pair, so that no request wire has to reach both pairs. A copy
  // loads only for a request to its own pair.
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic                    lkp_clk;
    logic                    wr_clk;
    logic                    upd_clk;
    logic [INDEX_W-1:0]      lkp_index_q;
    logic [TAG_W-1:0]        lkp_tag_q;
    logic [CORE_W-1:0]       lkp_core_q;
    logic [SEQ_W-1:0]        lkp_seq_q;
    logic [INDEX_W-1:0]      wr_index_q;
    logic [TAG_W-1:0]        wr_tag_q;
    logic [SLOTS*SLOT_W-1:0] wr_slots_q;
    logic                    upd_lower_q;
    logic [INDEX_W-1:0]      upd_index_q;
    logic [2:0]              upd_slot_q;
    logic [TAG_W-1:0]        upd_tag_q;
    logic [1:0]              upd_gen_q;

    // register lookup fields
    pf_clock_gate u_lkp_gate (
      .clk     (clk),
      .enable  ((lkp_select[2*p] || lkp_select[2*p+1]) || !rst_stage2),
      .scan_en (scan_en),
      .gclk    (lkp_clk)
    );

    always_ff @(posedge lkp_clk) begin
      lkp_index_q <= lkp_index;
      lkp_tag_q <= lkp_tag;
      lkp_core_q <= lkp_core;
      lkp_seq_q <= lkp_seq;
    end

    // register record write fields
    pf_clock_gate u_wr_gate (
      .clk     (clk),
      .enable  ((wr_select[2*p] || wr_select[2*p+1]) || !rst_stage2),
      .scan_en (scan_en),
      .gclk    (wr_clk)
    );

    always_ff @(posedge wr_clk) begin
      wr_index_q <= wr_index;
      wr_tag_q <= wr_tag;
      wr_slots_q <= wr_slots;
    end

    // register tag update fields
    pf_clock_gate u_upd_gate (
      .clk     (clk),
      .enable  ((upd_select[2*p] || upd_select[2*p+1]) || !rst_stage2),
      .scan_en (scan_en),
      .gclk    (upd_clk)
    );

    always_ff @(posedge upd_clk) begin
      upd_lower_q <= upd_lower;
      upd_index_q <= upd_index;
      upd_slot_q <= upd_slot;
      upd_tag_q <= upd_tag;
      upd_gen_q <= upd_gen;
    end

    assign bank_lkp_index[p] = lkp_index_q;
    assign bank_lkp_tag[p] = lkp_tag_q;
    assign bank_lkp_core[p] = lkp_core_q;
    assign bank_lkp_seq[p] = lkp_seq_q;
    assign bank_wr_index[p] = wr_index_q;
    assign bank_wr_tag[p] = wr_tag_q;
    assign bank_wr_slots[p] = wr_slots_q;
    assign bank_upd_lower[p] = upd_lower_q;
    assign bank_upd_index[p] = upd_index_q;
    assign bank_upd_slot[p] = upd_slot_q;
    assign bank_upd_tag[p] = upd_tag_q;
    assign bank_upd_gen[p] = upd_gen_q;
  end

endmodule
