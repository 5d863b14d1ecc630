// QR array complex multiply-accumulate lane

module jtp_cmac_lane
  import jtp_pkg::*;
#(
  parameter int ELEMENTS = 2
) (
  input  logic               clk,
  input  logic               rst_n,

  // Operation of this cycle, from the central register
  input  logic [2:0]         op_kind,
  input  logic [1:0]         op_element,
  input  logic               op_first,
  input  logic               op_last,
  input  logic               op_pivot,
  input  logic               op_zero,
  input  logic               op_mask,
  input  logic signed [18:0] op_coeff_re,
  input  logic signed [18:0] op_coeff_im,
  input  logic [5:0]         op_shift,
  input  logic [5:0]         op_align,
  input  logic [32*ELEMENTS/2-1:0] read_elements,

  // Pivot and normalization events
  input  logic               pivot_load,
  input  logic [2:0]         pivot_shift,
  input  logic               norm_load,
  input  logic signed [5:0]  norm_shift,

  output logic [32*ELEMENTS/2-1:0] write_elements,
  output logic signed [32:0] dot_re,
  output logic signed [32:0] dot_im,
  output logic [5:0]         length
);

  // Lane state
  logic signed [15:0] pivot_re [ELEMENTS];
  logic signed [15:0] pivot_im [ELEMENTS];
  logic signed [15:0] next_re [ELEMENTS];
  logic signed [15:0] next_im [ELEMENTS];
  logic signed [37:0] sum_re [ELEMENTS];
  logic signed [37:0] sum_im [ELEMENTS];
  logic signed [38:0] total_re [ELEMENTS];
  logic signed [38:0] total_im [ELEMENTS];
  logic signed [15:0] weight_re [ELEMENTS];
  logic signed [15:0] weight_im [ELEMENTS];

  // Element of this cycle. With four elements a slot, the second element of each word is
  // taken from a copy, because the bus already carries the next word.
  localparam int PAIR = ELEMENTS / 2;
  localparam int INDEX_BITS = (ELEMENTS == 4) ? 2 : 1;

  logic [INDEX_BITS-1:0] op_index;

  assign op_index = op_element[INDEX_BITS-1:0];

  logic [31:0] read_element;

  if (ELEMENTS == 2) begin : g_direct
    assign read_element = read_elements;
  end else begin : g_held
    logic [63:0] read_held;
    logic [63:32] read_held_twice;

    always_ff @(posedge clk) begin
      read_held <= read_elements;
      read_held_twice <= read_held[63:32];
    end

    always_comb begin
      case (op_element)
        2'd0:    read_element = read_elements[31:0];
        2'd1:    read_element = read_held[63:32];
        2'd2:    read_element = read_held[31:0];
        default: read_element = read_held_twice[63:32];
      endcase
    end
  end

  // Multiplier operand: the pivot for a window, the held weight for a last term, else the read
  logic signed [15:0] element_re;
  logic signed [15:0] element_im;

  logic signed [15:0] pivot_element_re;
  logic signed [15:0] pivot_element_im;
  logic signed [15:0] weight_element_re;
  logic signed [15:0] weight_element_im;

  always_comb begin
    pivot_element_re = pivot_re[0];
    pivot_element_im = pivot_im[0];
    weight_element_re = weight_re[0];
    weight_element_im = weight_im[0];
    for (int e = 1; e < ELEMENTS; e++) begin
      if (op_index == INDEX_BITS'(e)) begin
        pivot_element_re = pivot_re[e];
        pivot_element_im = pivot_im[e];
        weight_element_re = weight_re[e];
        weight_element_im = weight_im[e];
      end
    end
  end

  always_comb begin
    case (op_kind)
      QR_OP_WINDOW: begin
        element_re = op_zero ? 16'sd0 : pivot_element_re;
        element_im = op_zero ? 16'sd0 : pivot_element_im;
      end
      QR_OP_LAST: begin
        element_re = weight_element_re;
        element_im = weight_element_im;
      end
      default: begin
        element_re = read_element[15:0];
        element_im = read_element[31:16];
      end
    endcase
  end

  // Stage 0: input register
  logic [2:0] kind_0;
  logic [INDEX_BITS-1:0] index_0;
  logic first_0;
  logic last_0;
  logic pivot_0;
  logic signed [15:0] element_re_0;
  logic signed [15:0] element_im_0;
  logic signed [15:0] value_re_0;
  logic signed [15:0] value_im_0;
  logic signed [18:0] coeff_re_0;
  logic signed [18:0] coeff_im_0;

  // The cross products take their own copies of the operands, to halve the fanout of stage 0
  logic signed [15:0] element_copy_re_0;
  logic signed [15:0] element_copy_im_0;
  logic signed [18:0] coeff_copy_re_0;
  logic signed [18:0] coeff_copy_im_0;
  logic [5:0] shift_0;
  logic [5:0] align_0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_0 <= QR_OP_NONE;
    end else begin
      kind_0 <= op_kind;
    end
  end

  always_ff @(posedge clk) begin
    index_0 <= op_index;
    first_0 <= op_first;
    last_0 <= op_last;
    pivot_0 <= op_pivot;
    coeff_re_0 <= op_coeff_re;
    coeff_im_0 <= op_coeff_im;
    coeff_copy_re_0 <= op_coeff_re;
    coeff_copy_im_0 <= op_coeff_im;
    shift_0 <= op_shift;
    align_0 <= op_align;
    value_re_0 <= op_mask ? 16'sd0 : read_element[15:0];
    value_im_0 <= op_mask ? 16'sd0 : read_element[31:16];
    element_re_0 <= element_re;
    element_im_0 <= element_im;
    element_copy_re_0 <= element_re;
    element_copy_im_0 <= element_im;
  end

  // Stage 1: partial products, coefficient split at bits 12 and 6
  logic signed [22:0] rr_high_1, ii_high_1, ri_high_1, ir_high_1;
  logic signed [21:0] rr_middle_1, ii_middle_1, ri_middle_1, ir_middle_1;
  logic signed [21:0] rr_low_1, ii_low_1, ri_low_1, ir_low_1;
  logic [2:0] kind_1;
  logic [INDEX_BITS-1:0] index_1;
  logic first_1;
  logic last_1;
  logic pivot_1;
  logic signed [15:0] value_re_1;
  logic signed [15:0] value_im_1;
  logic [5:0] shift_1;
  logic [5:0] align_1;

  logic signed [6:0] coeff_re_high;
  logic signed [6:0] coeff_im_high;
  logic signed [6:0] coeff_re_middle;
  logic signed [6:0] coeff_im_middle;
  logic signed [6:0] coeff_re_low;
  logic signed [6:0] coeff_im_low;
  logic signed [6:0] coeff_copy_re_high;
  logic signed [6:0] coeff_copy_im_high;
  logic signed [6:0] coeff_copy_re_middle;
  logic signed [6:0] coeff_copy_im_middle;
  logic signed [6:0] coeff_copy_re_low;
  logic signed [6:0] coeff_copy_im_low;

  assign coeff_re_high = coeff_re_0[18:12];
  assign coeff_im_high = coeff_im_0[18:12];
  assign coeff_re_middle = {1'b0, coeff_re_0[11:6]};
  assign coeff_im_middle = {1'b0, coeff_im_0[11:6]};
  assign coeff_re_low = {1'b0, coeff_re_0[5:0]};
  assign coeff_im_low = {1'b0, coeff_im_0[5:0]};
  assign coeff_copy_re_high = coeff_copy_re_0[18:12];
  assign coeff_copy_im_high = coeff_copy_im_0[18:12];
  assign coeff_copy_re_middle = {1'b0, coeff_copy_re_0[11:6]};
  assign coeff_copy_im_middle = {1'b0, coeff_copy_im_0[11:6]};
  assign coeff_copy_re_low = {1'b0, coeff_copy_re_0[5:0]};
  assign coeff_copy_im_low = {1'b0, coeff_copy_im_0[5:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_1 <= QR_OP_NONE;
    end else begin
      kind_1 <= kind_0;
    end
  end

  always_ff @(posedge clk) begin
    rr_high_1 <= element_re_0 * coeff_re_high;
    ii_high_1 <= element_im_0 * coeff_im_high;
    ri_high_1 <= element_copy_re_0 * coeff_copy_im_high;
    ir_high_1 <= element_copy_im_0 * coeff_copy_re_high;
    rr_middle_1 <= element_re_0 * coeff_re_middle;
    ii_middle_1 <= element_im_0 * coeff_im_middle;
    ri_middle_1 <= element_copy_re_0 * coeff_copy_im_middle;
    ir_middle_1 <= element_copy_im_0 * coeff_copy_re_middle;
    rr_low_1 <= element_re_0 * coeff_re_low;
    ii_low_1 <= element_im_0 * coeff_im_low;
    ri_low_1 <= element_copy_re_0 * coeff_copy_im_low;
    ir_low_1 <= element_copy_im_0 * coeff_copy_re_low;
    index_1 <= index_0;
    first_1 <= first_0;
    last_1 <= last_0;
    pivot_1 <= pivot_0;
    value_re_1 <= value_re_0;
    value_im_1 <= value_im_0;
    shift_1 <= shift_0;
    align_1 <= align_0;
  end

  // Stage 2: complex product
  logic signed [34:0] product_re_2;
  logic signed [34:0] product_im_2;
  logic [2:0] kind_2;
  logic [INDEX_BITS-1:0] index_2;
  logic first_2;
  logic last_2;
  logic pivot_2;
  logic signed [15:0] value_re_2;
  logic signed [15:0] value_im_2;
  logic [5:0] shift_2;
  logic [5:0] align_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_2 <= QR_OP_NONE;
    end else begin
      kind_2 <= kind_1;
    end
  end

  always_ff @(posedge clk) begin
    product_re_2 <= ((35'(rr_high_1) - 35'(ii_high_1)) <<< 12)
                  + ((35'(rr_middle_1) - 35'(ii_middle_1)) <<< 6)
                  + 35'(rr_low_1) - 35'(ii_low_1);
    product_im_2 <= ((35'(ri_high_1) + 35'(ir_high_1)) <<< 12)
                  + ((35'(ri_middle_1) + 35'(ir_middle_1)) <<< 6)
                  + 35'(ri_low_1) + 35'(ir_low_1);
    index_2 <= index_1;
    first_2 <= first_1;
    last_2 <= last_1;
    pivot_2 <= pivot_1;
    value_re_2 <= value_re_1;
    value_im_2 <= value_im_1;
    shift_2 <= shift_1;
    align_2 <= align_1;
  end

  // Stage 3: window update, or shifted term and aligned sum
  function automatic logic signed [15:0] saturate16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sh7fff;
    end else if (value < -20'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  logic signed [15:0] updated_re_3;
  logic signed [15:0] updated_im_3;
  logic signed [34:0] term_re_3;
  logic signed [34:0] term_im_3;
  logic signed [38:0] addend_re_3;
  logic signed [38:0] addend_im_3;
  logic [2:0] kind_3;
  logic [INDEX_BITS-1:0] index_3;
  logic [ELEMENTS-1:0] capture_3;
  logic [ELEMENTS-1:0] accumulate_3;
  logic [ELEMENTS-1:0] close_3;
  logic [ELEMENTS-1:0] join_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_3 <= QR_OP_NONE;
    end else begin
      kind_3 <= kind_2;
    end
  end

  // The dot operand is the updated element itself for the pivot column, else the held pivot
  logic signed [15:0] updated_re;
  logic signed [15:0] updated_im;
  logic signed [15:0] other_re_3;
  logic signed [15:0] other_im_3;
  logic signed [15:0] other_copy_re_3;
  logic signed [15:0] other_copy_im_3;
  logic signed [15:0] updated_copy_re_3;
  logic signed [15:0] updated_copy_im_3;
  logic signed [15:0] held_re;
  logic signed [15:0] held_im;
  logic signed [37:0] running_re;
  logic signed [37:0] running_im;

  assign updated_re = saturate16(20'(value_re_2) - 20'(product_re_2 >>> 16));
  assign updated_im = saturate16(20'(value_im_2) - 20'(product_im_2 >>> 16));

  // Select the element's state
  always_comb begin
    held_re = next_re[0];
    held_im = next_im[0];
    running_re = sum_re[0];
    running_im = sum_im[0];
    for (int e = 1; e < ELEMENTS; e++) begin
      if (index_2 == INDEX_BITS'(e)) begin
        held_re = next_re[e];
        held_im = next_im[e];
        running_re = sum_re[e];
        running_im = sum_im[e];
      end
    end
  end

  // Decode the state updates of stage 4 one stage early
  logic accumulate;
  logic close;

  assign accumulate = kind_2 == QR_OP_OWN || kind_2 == QR_OP_EARLIER;
  assign close = accumulate && last_2;

  always_ff @(posedge clk) begin
    updated_re_3 <= updated_re;
    updated_im_3 <= updated_im;
    other_re_3 <= pivot_2 ? updated_re : held_re;
    other_im_3 <= pivot_2 ? updated_im : held_im;
    other_copy_re_3 <= pivot_2 ? updated_re : held_re;
    other_copy_im_3 <= pivot_2 ? updated_im : held_im;
    updated_copy_re_3 <= updated_re;
    updated_copy_im_3 <= updated_im;
    term_re_3 <= product_re_2 >>> shift_2;
    term_im_3 <= product_im_2 >>> shift_2;
    if (kind_2 == QR_OP_LAST) begin
      addend_re_3 <= 39'(running_re) >>> align_2;
      addend_im_3 <= 39'(running_im) >>> align_2;
    end else begin
      addend_re_3 <= first_2 ? 39'sd0 : 39'(running_re);
      addend_im_3 <= first_2 ? 39'sd0 : 39'(running_im);
    end
    index_3 <= index_2;
    for (int e = 0; e < ELEMENTS; e++) begin
      capture_3[e] <= kind_2 == QR_OP_WINDOW && pivot_2 && index_2 == INDEX_BITS'(e);
      accumulate_3[e] <= accumulate && index_2 == INDEX_BITS'(e);
      close_3[e] <= close && index_2 == INDEX_BITS'(e);
      join_3[e] <= kind_2 == QR_OP_LAST && index_2 == INDEX_BITS'(e);
    end
  end

  // Stage 4: pivot capture, dot partial products, running sums. Each real product of the dot
  // is split into four pieces of 8 or 9 by 8 or 9 bits, and the cross products take their own
  // operand copies.
  logic signed [15:0] dot_left [4];
  logic signed [15:0] dot_right [4];
  logic signed [15:0] piece_high_4 [4];
  logic signed [16:0] piece_cross_4 [4][2];
  logic signed [16:0] piece_low_4 [4];
  logic [2:0] kind_4;
  logic [INDEX_BITS-1:0] index_4;
  logic signed [15:0] delay_re_4;
  logic signed [15:0] delay_im_4;

  assign dot_left[0] = other_re_3;
  assign dot_right[0] = updated_re_3;
  assign dot_left[1] = other_im_3;
  assign dot_right[1] = updated_im_3;
  assign dot_left[2] = other_copy_re_3;
  assign dot_right[2] = updated_copy_im_3;
  assign dot_left[3] = other_copy_im_3;
  assign dot_right[3] = updated_copy_re_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_4 <= QR_OP_NONE;
    end else begin
      kind_4 <= kind_3;
    end
  end

  logic signed [38:0] sum_new_re;
  logic signed [38:0] sum_new_im;

  assign sum_new_re = addend_re_3 + 39'(term_re_3);
  assign sum_new_im = addend_im_3 + 39'(term_im_3);

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      piece_high_4[p] <= $signed(dot_left[p][15:8]) * $signed(dot_right[p][15:8]);
      piece_cross_4[p][0] <= $signed(dot_left[p][15:8]) * $signed({1'b0, dot_right[p][7:0]});
      piece_cross_4[p][1] <= $signed({1'b0, dot_left[p][7:0]}) * $signed(dot_right[p][15:8]);
      piece_low_4[p] <= $signed({1'b0, dot_left[p][7:0]}) * $signed({1'b0, dot_right[p][7:0]});
    end
    index_4 <= index_3;
    delay_re_4 <= updated_re_3;
    delay_im_4 <= updated_im_3;
    for (int e = 0; e < ELEMENTS; e++) begin
      if (capture_3[e]) begin
        next_re[e] <= updated_re_3;
        next_im[e] <= updated_im_3;
      end
      if (accumulate_3[e]) begin
        sum_re[e] <= sum_new_re[37:0];
        sum_im[e] <= sum_new_im[37:0];
      end
      if (close_3[e]) begin
        total_re[e] <= 39'(term_re_3);
        total_im[e] <= 39'(term_im_3);
      end
      if (join_3[e]) begin
        total_re[e] <= sum_new_re;
        total_im[e] <= sum_new_im;
      end
    end
  end

  // Stage 5: the four real products of the dot, write data delayed
  logic signed [31:0] product_5 [4];
  logic [2:0] kind_5;
  logic [INDEX_BITS-1:0] index_5;
  logic signed [15:0] delay_re_5;
  logic signed [15:0] delay_im_5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_5 <= QR_OP_NONE;
    end else begin
      kind_5 <= kind_4;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      product_5[p] <= (32'(piece_high_4[p]) <<< 16)
                    + ((32'(piece_cross_4[p][0]) + 32'(piece_cross_4[p][1])) <<< 8)
                    + 32'(piece_low_4[p]);
    end
    index_5 <= index_4;
    delay_re_5 <= delay_re_4;
    delay_im_5 <= delay_im_4;
  end

  // Stage 6: dot product and norm summed, lane outputs
  logic [2:0] kind_6;
  logic [INDEX_BITS-1:0] index_6;
  logic signed [15:0] delay_re_6;
  logic signed [15:0] delay_im_6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_6 <= QR_OP_NONE;
    end else begin
      kind_6 <= kind_5;
    end
  end

  always_ff @(posedge clk) begin
    dot_re <= 33'(product_5[0]) + 33'(product_5[1]);
    dot_im <= 33'(product_5[2]) - 33'(product_5[3]);
    index_6 <= index_5;
    delay_re_6 <= delay_re_5;
    delay_im_6 <= delay_im_5;
  end

  // Write word at t + 11 and t + 12, loaded when the first and second element pass stage 6
  if (ELEMENTS == 2) begin : g_write_one
    always_ff @(posedge clk) begin
      case (kind_6)
        QR_OP_WINDOW: write_elements <= {delay_im_6, delay_re_6};
        QR_OP_WRITE:  write_elements <= index_6[0] ? {weight_im[1], weight_re[1]}
                                                   : {weight_im[0], weight_re[0]};
        default:      write_elements <= '0;
      endcase
    end
  end else begin : g_write_two
    always_ff @(posedge clk) begin
      case (kind_6)
        QR_OP_WINDOW: begin
          if (index_6 == '0) begin
            write_elements <= {delay_im_5, delay_re_5, delay_im_6, delay_re_6};
          end else begin
            write_elements <= {delay_im_4, delay_re_4, delay_im_5, delay_re_5};
          end
        end
        QR_OP_WRITE: begin
          write_elements <= index_6[0] ? {weight_im[3], weight_re[3], weight_im[2], weight_re[2]}
                                       : {weight_im[1], weight_re[1], weight_im[0], weight_re[0]};
        end
        default: write_elements <= '0;
      endcase
    end
  end

  // Largest bit length of the totals for the normalization. The leading one of the ORed
  // magnitudes gives it without comparing the lengths.
  logic [38:0] magnitudes;

  always_comb begin
    magnitudes = '0;
    for (int e = 0; e < ELEMENTS; e++) begin
      magnitudes = magnitudes | (total_re[e] ^ {39{total_re[e][38]}});
      magnitudes = magnitudes | (total_im[e] ^ {39{total_im[e][38]}});
    end
  end

  always_ff @(posedge clk) begin
    logic [5:0] longest;
    longest = '0;
    for (int b = 0; b < 39; b++) begin
      if (magnitudes[b]) begin
        longest = 6'(b + 1);
      end
    end
    length <= longest;
  end

  // Pivot and normalization events
  logic pivot_load_0;
  logic [2:0] pivot_shift_0;
  logic [ELEMENTS-1:0] norm_pending;
  logic norm_right_0;
  logic [5:0] norm_amount_0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pivot_load_0 <= 1'b0;
      norm_pending <= '0;
    end else begin
      pivot_load_0 <= pivot_load;
      norm_pending <= {norm_pending[ELEMENTS-2:0], norm_load};
    end
  end

  // Keep the normalization shift as a direction and an unsigned amount
  always_ff @(posedge clk) begin
    pivot_shift_0 <= pivot_shift;
    if (norm_load) begin
      norm_right_0 <= !norm_shift[5];
      norm_amount_0 <= norm_shift[5] ? 6'(-norm_shift) : norm_shift;
    end
  end

  logic signed [38:0] norm_re;
  logic signed [38:0] norm_im;

  always_comb begin
    norm_re = total_re[0];
    norm_im = total_im[0];
    for (int e = 1; e < ELEMENTS; e++) begin
      if (norm_pending[e]) begin
        norm_re = total_re[e];
        norm_im = total_im[e];
      end
    end
  end

  function automatic logic signed [15:0] normalize(input logic signed [38:0] value,
                                                   input logic right,
                                                   input logic [5:0] amount);
    logic signed [38:0] shifted;
    if (right) begin
      shifted = value >>> amount;
    end else begin
      shifted = value <<< amount;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (pivot_load_0) begin
      for (int h = 0; h < ELEMENTS; h++) begin
        pivot_re[h] <= next_re[h] <<< pivot_shift_0;
        pivot_im[h] <= next_im[h] <<< pivot_shift_0;
      end
    end
    // Normalize one element a cycle through one pair of shifters
    for (int e = 0; e < ELEMENTS; e++) begin
      if (norm_pending[e] && (norm_pending >> (e + 1)) == '0) begin
        weight_re[e] <= normalize(norm_re, norm_right_0, norm_amount_0);
        weight_im[e] <= normalize(norm_im, norm_right_0, norm_amount_0);
      end
    end
  end

endmodule
