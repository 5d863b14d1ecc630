// Committed configuration and status toward the register file

module jtp_config (
  input  logic              clk,
  input  logic              reset,
  input  logic              hold,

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

  logic [9:0] event_first;
  logic [9:0] event_second;

  // Copy the staging set once for each request. The copy waits while any stage of either reset
  // is high, so a commit pending when rst_n falls is carried out after that reset, and one whose
  // request meets aresetn is cleared with it and lost.
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_acknowledge <= 1'b0;
      limit              <= {4{32'h0400_0000}};
      ap_mask            <= 4'hF;
      user_map           <= 32'hFFFA_C688;
      passes             <= 3'd4;
    end else if (commit_request && !commit_acknowledge && !hold) begin
      commit_acknowledge <= 1'b1;
      limit              <= staged_limit;
      ap_mask            <= staged_ap_mask;
      user_map           <= staged_user_map;
      passes             <= staged_passes;
    end else if (!commit_request) begin
      commit_acknowledge <= 1'b0;
    end
  end

  // Hold each event for two cycles, so one aclk edge sees it
  always_ff @(posedge clk) begin
    if (reset) begin
      event_first  <= '0;
      event_second <= '0;
    end else begin
      event_first  <= {malformed, frame_sent, singular};
      event_second <= event_first;
    end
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
