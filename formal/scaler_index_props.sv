// Power scaler: every gain and square write stays inside its array
//
// The scaler writes gain and square_mant at step * MULTIPLIERS + n, where step comes with the
// result's tag. Synthesis reads the RTL with indexes cut to the arrays' bounds, which differs
// from the standard only where such a write would pass the end (the standard drops it). This
// checker is bound into jtp_scaler and asserts that no tag that writes those arrays carries a
// step that takes the index past the end, in any state that reset reaches.

module jtp_scaler_index_props #(
  parameter int MULTIPLIERS = 8,
  parameter int ENTRIES     = 8
) (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] tag_mode,
  input logic [2:0] tag_step
);

  // The scaler's tag modes that write gain (GAIN_OP) and square_mant (SQUARE_OP)
  localparam logic [2:0] SQUARE_OP = 3'd3;
  localparam logic [2:0] GAIN_OP   = 3'd5;

  // The proof starts with reset asserted, from any register state
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb begin
    if (first)
      assume (!rst_n);
  end

  // The last lane's index, step * MULTIPLIERS + MULTIPLIERS - 1, lies inside the array
  always_comb begin
    if (!first && (tag_mode == GAIN_OP || tag_mode == SQUARE_OP))
      assert ((int'(tag_step) + 1) * MULTIPLIERS <= ENTRIES);
  end

endmodule

bind jtp_scaler jtp_scaler_index_props #(
  .MULTIPLIERS (MULTIPLIERS),
  .ENTRIES     (8)
) u_index_props (
  .clk      (clk),
  .rst_n    (rst_n),
  .tag_mode (result_tag.mode),
  .tag_step (result_tag.step)
);
