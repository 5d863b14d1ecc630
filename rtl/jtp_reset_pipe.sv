// Reset pipeline

module jtp_reset_pipe (
  input  logic clk,
  input  logic reset_n,
  output logic reset,
  output logic port_reset
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;

  // Stages 1 to 3 reach the logic
  always_ff @(posedge clk) begin
    stage1 <= !reset_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Stage 4 rises with stage 1 and falls one edge after stage 3, so the port handshakes stop
  // first and restart last.
  always_ff @(posedge clk) begin
    stage4 <= !reset_n || stage3;
  end

  assign reset      = stage3;
  assign port_reset = stage4;

endmodule
