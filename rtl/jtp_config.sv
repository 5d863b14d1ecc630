// Committed configuration and status toward the register file

module jtp_config (
  input  logic              clk,
  input  logic              reset,
  input  logic              hold,
  input  logic              register_reset,

  input  logic              commit_request,
  output logic              commit_acknowledge,
  input  logic [3:0][31:0]  staged_limit,
  input  logic [3:0]        staged_ap_mask,
  input  logic [31:0]       staged_user_map,
  input  logic [2:0]        staged_passes,

  output logic [3:0][31:0]  limit,
  output logic [3:0]        ap_mask,
  output logic [31:0]       user_map,
  output logic [2:0]        passes,

  input  logic [7:0]        singular,
  input  logic              malformed,
  input  logic              tg_sent,
  input  logic              frame_sent,

  output logic [9:0]        status_event,
  output logic [31:0]       tg_count,
  output logic [31:0]       frame_count
);

  localparam logic [31:0] LIMIT_RESET    = 32'h0400_0000;
  localparam logic [3:0]  AP_MASK_RESET  = 4'hF;
  localparam logic [31:0] USER_MAP_RESET = 32'hFFFA_C688;
  localparam logic [2:0]  PASSES_RESET   = 3'd4;

  logic [9:0] event_first;
  logic [9:0] event_second;
  logic       request_last;
  logic       request_seen;
  logic       set_unseen;

  // Note a commit request that rises outside both resets. One that is already high when the
  // resets end may be the register file's power-up state, which no write put there.
  always_ff @(posedge clk) begin
    request_last <= commit_request;
    if (hold || !commit_request) begin
      request_seen <= 1'b0;
    end else if (!request_last) begin
      request_seen <= 1'b1;
    end
  end

  // Copy the staging set once for each request. The copy waits while any stage of either reset
  // is high, so a commit pending when rst_n falls is carried out after that reset, and one whose
  // request meets aresetn is cleared with it and lost. A set copied from a request that was not
  // seen to rise returns to its reset values with the next register reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_acknowledge <= 1'b0;
      set_unseen         <= 1'b0;
      limit              <= {4{LIMIT_RESET}};
      ap_mask            <= AP_MASK_RESET;
      user_map           <= USER_MAP_RESET;
      passes             <= PASSES_RESET;
    end else if (register_reset && set_unseen) begin
      set_unseen         <= 1'b0;
      limit              <= {4{LIMIT_RESET}};
      ap_mask            <= AP_MASK_RESET;
      user_map           <= USER_MAP_RESET;
      passes             <= PASSES_RESET;
    end else if (commit_request && !commit_acknowledge && !hold) begin
      commit_acknowledge <= 1'b1;
      set_unseen         <= request_last && !request_seen;
      limit              <= staged_limit;
      ap_mask            <= staged_ap_mask;
      user_map           <= staged_user_map;
      passes             <= staged_passes;
    end else if (!commit_request) begin
      commit_acknowledge <= 1'b0;
    end
  end

  // Hold each event for two cycles, so one aclk edge sees it. The core reset does not clear
  // them, because the PHY port reports a beat taken on the reset's second edge.
  always_ff @(posedge clk) begin
    event_first  <= {malformed, frame_sent, singular};
    event_second <= event_first;
  end

  assign status_event = event_first | event_second;

  // Count tone groups and frames sent
  always_ff @(posedge clk) begin
    if (reset) begin
      tg_count    <= '0;
      frame_count <= '0;
    end else begin
      tg_count    <= tg_count + 32'(tg_sent);
      frame_count <= frame_count + 32'(frame_sent);
    end
  end

endmodule
