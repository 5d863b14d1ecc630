// Reciprocal square root

module jtp_rsqrt
  import jtp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         qr_req,
  input  logic [RSQRT_IN_WIDTH-1:0]    qr_operand,
  input  logic                         scaler_req,
  input  logic [RSQRT_IN_WIDTH-1:0]    scaler_operand,
  output logic                         scaler_grant,
  output logic                         result_valid,
  output logic                         result_scaler,
  output logic [RSQRT_MANT_WIDTH-1:0]  result_mant,
  output logic [RSQRT_SHIFT_WIDTH-1:0] result_shift
);

  localparam int STAGES = RSQRT_LATENCY;

  // Valid and client tag of every stage
  logic [STAGES:1] valid;
  logic [STAGES:1] tag;

  // Arbitrate, the QR array first
  assign scaler_grant = scaler_req && !qr_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], qr_req || scaler_req};
    end
  end

  always_ff @(posedge clk) begin
    tag <= {tag[STAGES-1:1], !qr_req};
  end

  // Stage 1: operand
  logic [39:0] operand_1;

  always_ff @(posedge clk) begin
    operand_1 <= qr_req ? qr_operand : scaler_operand;
  end

  // Stage 2: position of the leading one
  logic [5:0] lead;
  logic [39:0] operand_2;
  logic [4:0] exponent_2;
  logic zero_2;

  always_comb begin
    lead = '0;
    for (int b = 0; b < 40; b++) begin
      if (operand_1[b]) begin
        lead = 6'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    operand_2 <= operand_1;
    exponent_2 <= lead[5:1];
    zero_2 <= operand_1 == '0;
  end

  // Stage 3: normalize to [1, 4) and take the seed fields
  logic [39:0] normal;
  logic [20:0] bound_3;
  logic [3:0] segment_3;
  logic [7:0] offset_3;
  logic [4:0] exponent_3;
  logic zero_3;

  assign normal = operand_2 << (6'd38 - {exponent_2, 1'b0});

  always_ff @(posedge clk) begin
    bound_3 <= {1'b0, normal[39:20]} + 21'd1;
    segment_3 <= normal[39] ? {1'b1, normal[38:36]} : {1'b0, normal[37:35]};
    offset_3 <= normal[39] ? normal[35:28] : normal[34:27];
    exponent_3 <= exponent_2;
    zero_3 <= zero_2;
  end

  // Stage 4: seed line
  logic [17:0] start;
  logic [12:0] slope;

  always_comb begin
    case (segment_3)
      4'd0:    begin start = 18'd131072; slope = 13'd7497; end
      4'd1:    begin start = 18'd123575; slope = 13'd6341; end
      4'd2:    begin start = 18'd117234; slope = 13'd5456; end
      4'd3:    begin start = 18'd111778; slope = 13'd4759; end
      4'd4:    begin start = 18'd107019; slope = 13'd4198; end
      4'd5:    begin start = 18'd102821; slope = 13'd3740; end
      4'd6:    begin start = 18'd99081;  slope = 13'd3360; end
      4'd7:    begin start = 18'd95721;  slope = 13'd3040; end
      4'd8:    begin start = 18'd92681;  slope = 13'd5300; end
      4'd9:    begin start = 18'd87381;  slope = 13'd4484; end
      4'd10:   begin start = 18'd82897;  slope = 13'd3858; end
      4'd11:   begin start = 18'd79039;  slope = 13'd3365; end
      4'd12:   begin start = 18'd75674;  slope = 13'd2969; end
      4'd13:   begin start = 18'd72705;  slope = 13'd2645; end
      4'd14:   begin start = 18'd70060;  slope = 13'd2375; end
      default: begin start = 18'd67685;  slope = 13'd2149; end
    endcase
  end

  logic [17:0] start_4;
  logic [20:0] drop_4;
  logic [20:0] bound_4;
  logic [4:0] exponent_4;
  logic zero_4;

  always_ff @(posedge clk) begin
    start_4 <= start;
    drop_4 <= slope * offset_3;
    bound_4 <= bound_3;
    exponent_4 <= exponent_3;
    zero_4 <= zero_3;
  end

  // Stage 5: seed
  logic [17:0] seed_5;
  logic [20:0] bound_5;
  logic [4:0] exponent_5;
  logic zero_5;

  always_ff @(posedge clk) begin
    seed_5 <= start_4 - 18'(drop_4 >> 8);
    bound_5 <= bound_4;
    exponent_5 <= exponent_4;
    zero_5 <= zero_4;
  end

  // Stages 6 and 7: seed squared, rounded up
  logic [26:0] square_high_6;
  logic [26:0] square_low_6;
  logic [17:0] seed_6;
  logic [20:0] bound_6;
  logic [4:0] exponent_6;
  logic zero_6;

  always_ff @(posedge clk) begin
    square_high_6 <= seed_5 * seed_5[17:9];
    square_low_6 <= seed_5 * seed_5[8:0];
    seed_6 <= seed_5;
    bound_6 <= bound_5;
    exponent_6 <= exponent_5;
    zero_6 <= zero_5;
  end

  logic [35:0] square_sum;
  logic [20:0] square_7;
  logic [17:0] seed_7;
  logic [20:0] bound_7;
  logic [4:0] exponent_7;
  logic zero_7;

  assign square_sum = {square_high_6, 9'd0} + 36'(square_low_6);

  always_ff @(posedge clk) begin
    square_7 <= 21'(square_sum >> 14) + 21'd1;
    seed_7 <= seed_6;
    bound_7 <= bound_6;
    exponent_7 <= exponent_6;
    zero_7 <= zero_6;
  end

  // Stages 8 and 9: operand times the square, rounded up, and the Newton factor
  logic [31:0] product_high_8;
  logic [30:0] product_low_8;
  logic [17:0] seed_8;
  logic [4:0] exponent_8;
  logic zero_8;

  always_ff @(posedge clk) begin
    product_high_8 <= bound_7 * square_7[20:10];
    product_low_8 <= bound_7 * square_7[9:0];
    seed_8 <= seed_7;
    exponent_8 <= exponent_7;
    zero_8 <= zero_7;
  end

  logic [41:0] product_sum;
  logic signed [10:0] offset_9;
  logic [17:0] seed_9;
  logic [4:0] exponent_9;
  logic zero_9;

  assign product_sum = {product_high_8, 10'd0} + 42'(product_low_8);

  // The factor is 3 - t with t = floor(m s / 2^20) + 1, all in Q2.18. For every nonzero
  // operand it lies within 2^19 - 806 and 2^19 + 5 (all normalized operands checked), so only
  // its offset from 2^19 is kept. A zero operand gives another factor, and a result of zero.
  always_ff @(posedge clk) begin
    offset_9 <= 11'(21'd262143 - 21'(product_sum >> 20));
    seed_9 <= seed_8;
    exponent_9 <= exponent_8;
    zero_9 <= zero_8;
  end

  // Stages 10 and 11: Newton step, y0 r / 2^19 as y0 + y0 (r - 2^19) / 2^19
  logic signed [27:0] step_10;
  logic [17:0] seed_10;
  logic [4:0] exponent_10;
  logic zero_10;

  always_ff @(posedge clk) begin
    step_10 <= $signed({1'b0, seed_9}) * offset_9;
    seed_10 <= seed_9;
    exponent_10 <= exponent_9;
    zero_10 <= zero_9;
  end

  logic [18:0] root_11;
  logic [4:0] exponent_11;
  logic zero_11;

  always_ff @(posedge clk) begin
    root_11 <= 19'($signed({1'b0, seed_10}) + (step_10 >>> 19));
    exponent_11 <= exponent_10;
    zero_11 <= zero_10;
  end

  // Stage 12: clamp and output
  always_ff @(posedge clk) begin
    if (zero_11) begin
      result_mant <= '0;
      result_shift <= '0;
    end else begin
      result_mant <= (root_11 < 19'd65536) ? 18'd65536 : root_11[17:0];
      result_shift <= exponent_11;
    end
  end

  assign result_valid = valid[STAGES];
  assign result_scaler = tag[STAGES];

endmodule
