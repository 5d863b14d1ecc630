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

  // Results, four cycles after the operands
  output logic [31:0]        power,
  output logic [31:0]        element,
  output logic [39:0]        shifted0,
  output logic [39:0]        shifted1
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

  always_ff @(posedge clk) begin
    a_q[0]     <= a0;
    b_q[0]     <= b0;
    a_q[1]     <= a1;
    b_q[1]     <= b1;
    shift_q[0] <= shift0;
    shift_q[1] <= shift1;
    round_q    <= round_up;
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
  end

  // Product
  logic signed [36:0] product [2];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      product[m]   <= (37'(high_pp[m]) <<< 9) + 37'(low_pp[m]);
      shift_sum[m] <= shift_pp[m];
    end
    round_sum <= round_pp;
  end

  // Shift by a signed exponent from -34 to 5, rounding down or up. One right shifter of the
  // value moved five places up serves both directions.
  function automatic logic [39:0] scale_by(input logic [35:0] value, input logic signed [7:0] shift,
                                           input logic up);
    logic [40:0] wide;
    logic [40:0] result;
    logic [7:0]  distance;
    logic        lost;
    wide     = {value, 5'b00000};
    distance = 8'sd5 - shift;
    result   = (distance > 8'd40) ? 41'd0 : wide >> distance;
    lost     = |(wide & ~({41{1'b1}} << distance));
    return 40'(result) + 40'(up && lost);
  endfunction

  // Part times gain over 2^16, rounded toward zero
  function automatic logic [15:0] truncate(input logic signed [36:0] value);
    return 16'(value >>> 16) + 16'(value[36] && (value[15:0] != 16'd0));
  endfunction

  // Rounded results
  always_ff @(posedge clk) begin
    power    <= 32'(product[0]) + 32'(product[1]);
    element  <= {truncate(product[1]), truncate(product[0])};
    shifted0 <= scale_by(36'(product[0]), shift_sum[0], round_sum);
    shifted1 <= scale_by(36'(product[1]), shift_sum[1], round_sum);
  end

endmodule
