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

  always_comb begin
    case (op_kind)
      QR_OP_WINDOW: begin
        element_re = op_zero ? 16'sd0 : pivot_re[op_index];
        element_im = op_zero ? 16'sd0 : pivot_im[op_index];
      end
      QR_OP_LAST: begin
        element_re = weight_re[op_index];
        element_im = weight_im[op_index];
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

  // Stage 1: partial products, coefficient split at bit 10
  logic signed [24:0] rr_high_1, ii_high_1, ri_high_1, ir_high_1;
  logic signed [26:0] rr_low_1, ii_low_1, ri_low_1, ir_low_1;
  logic [2:0] kind_1;
  logic [INDEX_BITS-1:0] index_1;
  logic first_1;
  logic last_1;
  logic pivot_1;
  logic signed [15:0] value_re_1;
  logic signed [15:0] value_im_1;
  logic [5:0] shift_1;
  logic [5:0] align_1;

  logic signed [8:0] coeff_re_high;
  logic signed [8:0] coeff_im_high;
  logic signed [10:0] coeff_re_low;
  logic signed [10:0] coeff_im_low;

  logic signed [8:0] coeff_copy_re_high;
  logic signed [8:0] coeff_copy_im_high;
  logic signed [10:0] coeff_copy_re_low;
  logic signed [10:0] coeff_copy_im_low;

  assign coeff_copy_re_high = coeff_copy_re_0[18:10];
  assign coeff_copy_im_high = coeff_copy_im_0[18:10];
  assign coeff_copy_re_low = {1'b0, coeff_copy_re_0[9:0]};
  assign coeff_copy_im_low = {1'b0, coeff_copy_im_0[9:0]};
  assign coeff_re_high = coeff_re_0[18:10];
  assign coeff_im_high = coeff_im_0[18:10];
  assign coeff_re_low = {1'b0, coeff_re_0[9:0]};
  assign coeff_im_low = {1'b0, coeff_im_0[9:0]};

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
    product_re_2 <= ((35'(rr_high_1) - 35'(ii_high_1)) <<< 10) + 35'(rr_low_1) - 35'(ii_low_1);
    product_im_2 <= ((35'(ri_high_1) + 35'(ir_high_1)) <<< 10) + 35'(ri_low_1) + 35'(ir_low_1);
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
  logic signed [38:0] aligned_re_3;
  logic signed [38:0] aligned_im_3;
  logic [2:0] kind_3;
  logic [INDEX_BITS-1:0] index_3;
  logic first_3;
  logic last_3;
  logic pivot_3;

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

  assign updated_re = saturate16(20'(value_re_2) - 20'(product_re_2 >>> 16));
  assign updated_im = saturate16(20'(value_im_2) - 20'(product_im_2 >>> 16));

  always_ff @(posedge clk) begin
    updated_re_3 <= updated_re;
    updated_im_3 <= updated_im;
    other_re_3 <= pivot_2 ? updated_re : next_re[index_2];
    other_im_3 <= pivot_2 ? updated_im : next_im[index_2];
    term_re_3 <= product_re_2 >>> shift_2;
    term_im_3 <= product_im_2 >>> shift_2;
    aligned_re_3 <= 39'(sum_re[index_2]) >>> align_2;
    aligned_im_3 <= 39'(sum_im[index_2]) >>> align_2;
    index_3 <= index_2;
    first_3 <= first_2;
    last_3 <= last_2;
    pivot_3 <= pivot_2;
  end

  // Stage 4: pivot capture, dot partial products, running sums
  logic signed [23:0] p_re_re_high_4, p_im_im_high_4, p_re_im_high_4, p_im_re_high_4;
  logic signed [24:0] p_re_re_low_4, p_im_im_low_4, p_re_im_low_4, p_im_re_low_4;
  logic signed [7:0] updated_re_high;
  logic signed [7:0] updated_im_high;
  logic signed [8:0] updated_re_low;
  logic signed [8:0] updated_im_low;
  logic [2:0] kind_4;
  logic [INDEX_BITS-1:0] index_4;
  logic signed [15:0] delay_re_4;
  logic signed [15:0] delay_im_4;

  assign updated_re_high = updated_re_3[15:8];
  assign updated_im_high = updated_im_3[15:8];
  assign updated_re_low = {1'b0, updated_re_3[7:0]};
  assign updated_im_low = {1'b0, updated_im_3[7:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_4 <= QR_OP_NONE;
    end else begin
      kind_4 <= kind_3;
    end
  end

  always_ff @(posedge clk) begin
    p_re_re_high_4 <= other_re_3 * updated_re_high;
    p_im_im_high_4 <= other_im_3 * updated_im_high;
    p_re_im_high_4 <= other_re_3 * updated_im_high;
    p_im_re_high_4 <= other_im_3 * updated_re_high;
    p_re_re_low_4 <= other_re_3 * updated_re_low;
    p_im_im_low_4 <= other_im_3 * updated_im_low;
    p_re_im_low_4 <= other_re_3 * updated_im_low;
    p_im_re_low_4 <= other_im_3 * updated_re_low;
    index_4 <= index_3;
    delay_re_4 <= updated_re_3;
    delay_im_4 <= updated_im_3;
    if (kind_3 == QR_OP_WINDOW && pivot_3) begin
      next_re[index_3] <= updated_re_3;
      next_im[index_3] <= updated_im_3;
    end
    case (kind_3)
      QR_OP_OWN, QR_OP_EARLIER: begin
        if (first_3) begin
          sum_re[index_3] <= 38'(term_re_3);
          sum_im[index_3] <= 38'(term_im_3);
        end else begin
          sum_re[index_3] <= sum_re[index_3] + 38'(term_re_3);
          sum_im[index_3] <= sum_im[index_3] + 38'(term_im_3);
        end
        if (last_3) begin
          total_re[index_3] <= 39'(term_re_3);
          total_im[index_3] <= 39'(term_im_3);
        end
      end
      QR_OP_LAST: begin
        total_re[index_3] <= aligned_re_3 + 39'(term_re_3);
        total_im[index_3] <= aligned_im_3 + 39'(term_im_3);
      end
      default: begin
      end
    endcase
  end

  // Stage 5: dot product and norm summed, write data delayed
  logic signed [32:0] dot_re_5;
  logic signed [32:0] dot_im_5;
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
    dot_re_5 <= ((33'(p_re_re_high_4) + 33'(p_im_im_high_4)) <<< 8)
              + 33'(p_re_re_low_4) + 33'(p_im_im_low_4);
    dot_im_5 <= ((33'(p_re_im_high_4) - 33'(p_im_re_high_4)) <<< 8)
              + 33'(p_re_im_low_4) - 33'(p_im_re_low_4);
    index_5 <= index_4;
    delay_re_5 <= delay_re_4;
    delay_im_5 <= delay_im_4;
  end

  // Stage 6: lane outputs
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
    dot_re <= dot_re_5;
    dot_im <= dot_im_5;
    index_6 <= index_5;
    delay_re_6 <= delay_re_5;
    delay_im_6 <= delay_im_5;
  end

  // Write word at t + 11 and t + 12, loaded when the first and second element pass stage 6
  if (ELEMENTS == 2) begin : g_write_one
    always_ff @(posedge clk) begin
      case (kind_6)
        QR_OP_WINDOW: write_elements <= {delay_im_6, delay_re_6};
        QR_OP_WRITE:  write_elements <= {weight_im[index_6], weight_re[index_6]};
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
          write_elements <= {weight_im[{index_6[0], 1'b1}], weight_re[{index_6[0], 1'b1}],
                             weight_im[{index_6[0], 1'b0}], weight_re[{index_6[0], 1'b0}]};
        end
        default: write_elements <= '0;
      endcase
    end
  end

  // Bit length of the totals for the normalization
  function automatic logic [5:0] bits(input logic signed [38:0] value);
    logic [38:0] magnitude;
    magnitude = value[38] ? ~value : value;
    bits = '0;
    for (int b = 0; b < 39; b++) begin
      if (magnitude[b]) begin
        bits = 6'(b + 1);
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    logic [5:0] longest;
    longest = '0;
    for (int e = 0; e < ELEMENTS; e++) begin
      if (bits(total_re[e]) > longest) longest = bits(total_re[e]);
      if (bits(total_im[e]) > longest) longest = bits(total_im[e]);
    end
    length <= longest;
  end

  // Pivot and normalization events
  logic pivot_load_0;
  logic [2:0] pivot_shift_0;
  logic [ELEMENTS-1:0] norm_pending;
  logic [INDEX_BITS-1:0] norm_index;
  logic signed [5:0] norm_shift_0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pivot_load_0 <= 1'b0;
      norm_pending <= '0;
    end else begin
      pivot_load_0 <= pivot_load;
      norm_pending <= {norm_pending[ELEMENTS-2:0], norm_load};
    end
  end

  always_comb begin
    norm_index = '0;
    for (int e = 1; e < ELEMENTS; e++) begin
      if (norm_pending[e]) norm_index = INDEX_BITS'(e);
    end
  end

  always_ff @(posedge clk) begin
    pivot_shift_0 <= pivot_shift;
    if (norm_load) begin
      norm_shift_0 <= norm_shift;
    end
  end

  function automatic logic signed [15:0] normalize(input logic signed [38:0] value,
                                                   input logic signed [5:0] shift);
    logic signed [38:0] shifted;
    if (shift >= 0) begin
      shifted = value >>> shift;
    end else begin
      shifted = value <<< (-shift);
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
    if (norm_pending != '0) begin
      weight_re[norm_index] <= normalize(total_re[norm_index], norm_shift_0);
      weight_im[norm_index] <= normalize(total_im[norm_index], norm_shift_0);
    end
  end

endmodule
