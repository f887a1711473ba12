// Response hub

module pf_top_response_hub
  import pf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_stage2,
  input  logic                     scan_en,

  input  logic [NUM_BANKS-1:0]     bank_rsp_valid,
  input  logic [INDEX_W-1:0]       bank_rsp_index [NUM_BANKS],
  input  logic [TAG_W-1:0]         bank_rsp_tag [NUM_BANKS],
  input  logic [1:0]               bank_rsp_gen [NUM_BANKS],
  input  logic [CORE_W-1:0]        bank_rsp_core [NUM_BANKS],
  input  logic [SEQ_W-1:0]         bank_rsp_seq [NUM_BANKS],
  input  logic [NUM_BANKS-1:0]     bank_rsp_occupied,
  input  logic [NUM_BANKS-1:0]     bank_rsp_same,
  input  logic [1:0]               bank_rsp_conf [NUM_BANKS],
  input  logic [NUM_BANKS-1:0]     bank_rsp_burst,
  input  logic [SLOTS*SLOT_W-1:0]  bank_rsp_slots [NUM_BANKS],

  output logic                     rsp_valid,
  output logic [BANK_W-1:0]        rsp_bank,
  output logic [INDEX_W-1:0]       rsp_index,
  output logic [TAG_W-1:0]         rsp_tag,
  output logic [1:0]               rsp_gen,
  output logic [CORE_W-1:0]        rsp_core,
  output logic [SEQ_W-1:0]         rsp_seq,
  output logic                     rsp_occupied,
  output logic                     rsp_same,
  output logic [1:0]               rsp_conf,
  output logic                     rsp_burst,
  output logic [SLOTS*SLOT_W-1:0]  rsp_slots
);

  localparam int RSP_W = BANK_W + INDEX_W + TAG_W + 2 + CORE_W + SEQ_W + 5 + SLOTS * SLOT_W;
  localparam int PAIRS = NUM_BANKS / 2;

  logic [RSP_W-1:0] station [PAIRS];
  logic [PAIRS-1:0] station_valid;
  logic [RSP_W-1:0] merged;

  // Each bank pair (banks 2p and 2p+1) has its own station beside its pins,
  // which merges the pair by AND-OR and tags the response with the bank
  // number. Only the two station outputs then travel to the builder. At
  // most one bank answers in a cycle. Each input is gated by its own valid,
  // so the merge does not rely on an idle bank driving zeros.
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic             pair_valid;
    logic [RSP_W-1:0] pair_merged;
    logic             station_clk;
    logic             valid_q;
    logic [RSP_W-1:0] station_q;

    // merge the pair
    always_comb begin
      pair_valid = bank_rsp_valid[2*p] || bank_rsp_valid[2*p+1];
      pair_merged = '0;
      for (int b = 2 * p; b < 2 * p + 2; b++) begin
        if (bank_rsp_valid[b]) begin
          pair_merged = pair_merged | {
            BANK_W'(b),
            bank_rsp_index[b],
            bank_rsp_tag[b],
            bank_rsp_gen[b],
            bank_rsp_core[b],
            bank_rsp_seq[b],
            bank_rsp_occupied[b],
            bank_rsp_same[b],
            bank_rsp_conf[b],
            bank_rsp_burst[b],
            bank_rsp_slots[b]
          };
        end
      end
    end

    // register the pair's response
    always_ff @(posedge clk) begin
      if (!rst_stage2) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= pair_valid;
      end
    end

    pf_clock_gate u_station_gate (
      .clk     (clk),
      .enable  (pair_valid || !rst_stage2),
      .scan_en (scan_en),
      .gclk    (station_clk)
    );

    always_ff @(posedge station_clk) begin
      station_q <= pair_merged;
    end

    assign station_valid[p] = valid_q;
    assign station[p] = station_q;
  end

  // merge the two stations
  always_comb begin
    merged = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (station_valid[p]) begin
        merged = merged | station[p];
      end
    end
  end

  assign rsp_valid = |station_valid;

  assign {
    rsp_bank,
    rsp_index,
    rsp_tag,
    rsp_gen,
    rsp_core,
    rsp_seq,
    rsp_occupied,
    rsp_same,
    rsp_conf,
    rsp_burst,
    rsp_slots
  } = merged;

endmodule
