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
  output logic signed [7:0] out_exp
);

  // Partial products, 18 by 9 bits each
  logic              pp_valid;
  logic [1:0]        pp_point;
  logic [26:0]       low_pp;
  logic [26:0]       high_pp;
  logic signed [7:0] pp_exp;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pp_valid <= 1'b0;
    else
      pp_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    pp_point <= in_point;
    low_pp   <= in_factor * in_mant[8:0];
    high_pp  <= in_factor * in_mant[17:9];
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
    product   <= (36'(high_pp) << 9) + 36'(low_pp);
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

endmodule
