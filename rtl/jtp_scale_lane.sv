// Power scaler lane

module jtp_scale_lane (
  input  logic               clk,

  // Operands, sampled every cycle
  input  logic signed [17:0] a0,
  input  logic signed [18:0] b0,
  input  logic signed [17:0] a1,
  input  logic signed [18:0] b1,
  input  logic signed [7:0]  shift0,
  input  logic signed [7:0]  shift1,
  input  logic               round_up,
  input  logic               toward_zero,

  // Results, four cycles after the operands
  output logic [36:0]        shifted0,
  output logic [36:0]        shifted1
);

  // Operand registers
  logic signed [17:0] a_q [2];
  logic signed [18:0] b_q [2];
  logic signed [7:0]  shift_q [2];
  logic signed [7:0]  shift_pp [2];
  logic signed [7:0]  shift_sum [2];
  logic               round_q;
  logic               round_pp;
  logic               round_sum;
  logic               zero_q;
  logic               zero_pp;
  logic               zero_sum;

  always_ff @(posedge clk) begin
    a_q[0]     <= a0;
    b_q[0]     <= b0;
    a_q[1]     <= a1;
    b_q[1]     <= b1;
    shift_q[0] <= shift0;
    shift_q[1] <= shift1;
    round_q    <= round_up;
    zero_q     <= toward_zero;
  end

  // Partial products of 18 by 9 unsigned and 18 by 10 signed bits, five radix-4 digits each
  logic signed [27:0] low_pp [2];
  logic signed [27:0] high_pp [2];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      low_pp[m]   <= a_q[m] * $signed({1'b0, b_q[m][8:0]});
      high_pp[m]  <= a_q[m] * $signed(b_q[m][18:9]);
      shift_pp[m] <= shift_q[m];
    end
    round_pp <= round_q;
    zero_pp  <= zero_q;
  end

  // Product
  logic signed [36:0] product [2];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      product[m]   <= (37'(high_pp[m]) <<< 9) + 37'(low_pp[m]);
      shift_sum[m] <= shift_pp[m];
    end
    round_sum <= round_pp;
    zero_sum  <= zero_pp;
  end

  // Shift by a signed exponent from -34 to 5, rounding down or up. One arithmetic right shifter
  // of the value moved five places up serves both directions. Rounding a negative value up
  // rounds it toward zero, which is how the sweep truncates its parts.
  function automatic logic [36:0] scale_by(input logic signed [36:0] value,
                                           input logic signed [7:0] shift, input logic up);
    logic signed [41:0] wide;
    logic signed [41:0] result;
    logic [7:0]         distance;
    logic               lost;
    wide     = {value, 5'b00000};
    distance = 8'sd5 - shift;
    result   = (distance > 8'd41) ? {42{value[36]}} : wide >>> distance;
    lost     = |(wide & ~({42{1'b1}} << distance));
    return 37'(result) + 37'(up && lost);
  endfunction

  // Rounded results
  always_ff @(posedge clk) begin
    shifted0 <= scale_by(product[0], shift_sum[0], round_sum || (zero_sum && product[0][36]));
    shifted1 <= scale_by(product[1], shift_sum[1], round_sum || (zero_sum && product[1][36]));
  end

endmodule
