// Power scaler ratio multiplier

module jtp_scaler_ratio (
  input  logic              clk,
  input  logic              rst_n,

  // Operand and reciprocal square root
  input  logic              in_valid,
  input  logic [1:0]        in_point,
  input  logic [17:0]       in_factor,
  input  logic [17:0]       in_mant,
  input  logic [4:0]        in_shift,
  input  logic signed [7:0] in_base,

  // Normalized product, two cycles after the operand
  output logic              out_valid,
  output logic [1:0]        out_point,
  output logic [17:0]       out_mant,
  output logic signed [7:0] out_exp,

  // The same for a factor, whose product is zero or lies in [2^33, 2^35)
  output logic [17:0]       factor_mant,
  output logic signed [7:0] factor_exp
);

  // Partial products, 18 by 6 bits each, because the mantissa arrives late from the unit
  logic              pp_valid;
  logic [1:0]        pp_point;
  logic [23:0]       partial [3];
  logic signed [7:0] pp_exp;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pp_valid <= 1'b0;
    else
      pp_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    pp_point <= in_point;
    for (int p = 0; p < 3; p++)
      partial[p] <= in_factor * in_mant[6 * p +: 6];
    pp_exp   <= in_base - $signed({3'b000, in_shift});
  end

  // Product
  logic              sum_valid;
  logic [1:0]        sum_point;
  logic [35:0]       product;
  logic signed [7:0] sum_exp;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= pp_valid;
  end

  always_ff @(posedge clk) begin
    sum_point <= pp_point;
    product   <= (36'(partial[2]) << 12) + (36'(partial[1]) << 6) + 36'(partial[0]);
    sum_exp   <= pp_exp;
  end

  // Normalize so that bit 17 is the leading one
  int length;

  always_comb begin
    length = 0;
    for (int i = 0; i < 36; i++)
      if (product[i])
        length = i + 1;
  end

  assign out_valid = sum_valid;
  assign out_point = sum_point;
  assign out_mant  = (length >= 18) ? 18'(product >> (length - 18)) : 18'(product << (18 - length));
  assign out_exp   = (length == 0) ? 8'sd0 : sum_exp + 8'(length - 18);

  // Select between two positions only, because the factor feeds the minimum in the same cycle
  assign factor_mant = product[34] ? product[34:17] : product[33:16];
  assign factor_exp  = (product[34:33] == 2'b00) ? 8'sd0 : sum_exp + (product[34] ? 8'sd17 : 8'sd16);

endmodule
