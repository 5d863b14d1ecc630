// Power scaler

module jtp_scaler
  import jtp_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  slot_start,

  // Job
  input  logic                  job_valid,
  output logic                  job_accept,
  input  logic [1:0]            job_buffer,
  input  logic [4:0]            job_tg,
  input  logic [127:0]          job_limit,
  input  logic [2:0]            job_passes,
  output logic                  done_valid,
  output logic [1:0]            done_buffer,
  output logic [4:0]            done_tg,

  // Compute port
  output logic                  cp_req,
  input  logic                  cp_grant,
  output logic [1:0]            cp_buffer,
  output logic [ADDR_WIDTH-1:0] cp_addr,
  output logic                  cp_write,
  input  logic [WORD_WIDTH-1:0] cp_rdata,
  output logic [WORD_WIDTH-1:0] cp_wdata,

  // Reciprocal square root
  output logic                  rs_valid,
  output logic [39:0]           rs_operand,
  input  logic                  rs_grant,
  input  logic                  rs_result_valid,
  input  logic [17:0]           rs_mant,
  input  logic [4:0]            rs_shift,

  output logic                  busy
);

  // Only 8 and 4 lanes keep every scale lane on its own slice. Any other value names a module
  // that does not exist, so elaboration stops.
  if (LANES != 8 && LANES != 4) begin : gen_unsupported_lanes
    jtp_lanes_must_be_8_or_4 u_unsupported_lanes ();
  end

  localparam int LANE_COUNT      = LANES / 2;
  localparam int MULTIPLIERS     = LANES;
  localparam int PER_LANE        = 16 / LANES;
  localparam int CONSUME_CYCLES  = 2 * PER_LANE;
  localparam int USER_STEPS      = 8 / LANES;
  localparam int TERM_STEPS      = 32 / LANES;
  localparam int LANE_DELAY      = 4;
  localparam int READ_GAP        = 2 * PER_LANE;
  localparam int SWEEP_GAP       = 4;
  localparam bit SAME_SLOT       = (PER_LANE <= 2);
  localparam int SWEEP_SLOTS     = SAME_SLOT ? 8 : 16;
  localparam int GROUP_LANES     = LANE_COUNT / 2;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    SQUARE,
    TERM,
    ROOT,
    GAIN,
    SWEEP
  } state_t;

  typedef enum logic [2:0] {
    NONE,
    POWER,
    SCALE,
    SQUARE_OP,
    TERM_OP,
    GAIN_OP
  } mode_t;

  typedef struct packed {
    mode_t      mode;
    logic       half;
    logic [1:0] index;
    logic [2:0] step;
    logic [2:0] column;
    logic       first;
  } tag_t;

  state_t state;

  // Job registers
  logic [1:0]  buffer_q;
  logic [4:0]  tg_q;
  logic [2:0]  passes_q;
  logic [1:0]  pass_index;
  logic [3:0]  step;
  logic        last_pass;

  logic [1:0] done_buffer_q;
  logic [4:0] done_tg_q;

  assign last_pass  = (3'(pass_index) + 3'd1) == passes_q;
  assign job_accept = (state == IDLE) && rst_n;

  // Limit operands
  logic [17:0]       limit_head [4];
  logic [3:0]        limit_trim [4];
  logic [17:0]       root_mant [4];
  logic signed [7:0] root_exp [4];

  // Column statistics
  logic [16:0] power_mant [4][8];
  logic [4:0]  power_exp [4][8];
  logic [7:0]  share [4];
  logic [7:0]  nonzero [4];
  logic [35:0] column_power [8];
  logic [3:0]  columns_done;

  // Gains and their squares
  logic [15:0] gain [8];
  logic [16:0] square_mant [8];

  // Smallest factor of each column
  logic              min_valid [8];
  logic [17:0]       min_mant [8];
  logic signed [7:0] min_exp [8];
  logic              next_valid [8];
  logic [17:0]       next_mant [8];
  logic signed [7:0] next_exp [8];
  logic              last_factor;

  // Power sums
  logic [39:0] point_sum [4];
  logic [3:0]  point_final;

  // Words of the compute port
  logic [WORD_WIDTH-1:0] word_in [2];
  logic [WORD_WIDTH-1:0] word_out [2];

  //--------------------------------------------------------------------------------------------
  // Compute port slots

  logic [4:0] slots_issued;
  logic [2:0] slot_gap;
  logic       want_slot;
  logic       slot_capture;
  logic [2:0] slot_column;
  logic [READ_LATENCY+1:1]  read_pipe;
  logic [READ_LATENCY:1]    scale_pipe;
  logic [WRITE_LATENCY+1:1] write_pipe;
  logic [3:0] writes_done;

  always_comb begin
    want_slot    = 1'b0;
    slot_capture = 1'b1;
    cp_write     = 1'b0;
    slot_column  = slots_issued[2:0];
    if (state == READ) begin
      want_slot = slots_issued < 5'd8;
    end else if (state == SWEEP) begin
      want_slot = slots_issued < 5'(SWEEP_SLOTS);
      if (SAME_SLOT) begin
        cp_write = 1'b1;
      end else begin
        slot_column  = slots_issued[3:1];
        cp_write     = slots_issued[0];
        slot_capture = !slots_issued[0];
      end
    end
  end

  assign cp_req    = want_slot && slot_start && (slot_gap == 3'd0);
  assign cp_buffer = buffer_q;
  assign cp_addr   = {tg_q, slot_column};
  assign cp_wdata  = write_pipe[WRITE_LATENCY+1] ? word_out[1] : word_out[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_gap   <= '0;
      read_pipe  <= '0;
      write_pipe <= '0;
    end else begin
      read_pipe  <= {read_pipe[READ_LATENCY:1], cp_req && cp_grant && slot_capture};
      scale_pipe <= {scale_pipe[READ_LATENCY-1:1], state == SWEEP};
      write_pipe <= {write_pipe[WRITE_LATENCY:1], cp_req && cp_grant && cp_write};
      if (cp_req && cp_grant)
        slot_gap <= 3'((state == READ) ? READ_GAP - 1 : SWEEP_GAP - 1);
      else if (slot_gap != 3'd0)
        slot_gap <= slot_gap - 3'd1;
    end
  end

  // Capture both halves
  always_ff @(posedge clk) begin
    if (read_pipe[READ_LATENCY])
      word_in[0] <= cp_rdata;
    if (read_pipe[READ_LATENCY+1])
      word_in[1] <= cp_rdata;
  end

  //--------------------------------------------------------------------------------------------
  // Element feed, one element per lane and cycle

  logic       consume_active;
  logic       consume_scale;
  logic [2:0] consume_index;
  logic [2:0] consume_column;
  logic       consume_half;
  logic [1:0] consume_element;

  assign consume_half    = consume_index >= 3'(PER_LANE);
  assign consume_element = 2'(consume_index - (consume_half ? 3'(PER_LANE) : 3'd0));

  // Part m of the element of lane k goes to multiplier 2k + m
  logic [15:0] consume_part [MULTIPLIERS];

  // Select with constant offsets only, so that every reader of the RTL builds the same mux
  for (genvar n = 0; n < MULTIPLIERS; n++) begin : gen_part
    always_comb begin
      consume_part[n] = '0;
      for (int e = 0; e < PER_LANE; e++) begin
        if (int'(consume_element) == e) begin
          consume_part[n] = word_in[consume_half][32 * ((n / 2) * PER_LANE + e) + 16 * (n % 2) +: 16];
        end
      end
    end
  end

  // The column count wraps after the eight columns of the first read and of the sweep, and a
  // new job may start while the last sweep column is still in the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consume_active <= 1'b0;
      consume_scale  <= 1'b0;
      consume_index  <= '0;
      consume_column <= '0;
    end else begin
      if (consume_active) begin
        consume_index <= consume_index + 3'd1;
        if (consume_index == 3'(CONSUME_CYCLES - 1)) begin
          consume_active <= 1'b0;
          consume_column <= consume_column + 3'd1;
        end
      end

      // The next slot's half 0 may land in the last cycle of this one
      if (read_pipe[READ_LATENCY]) begin
        consume_active <= 1'b1;
        consume_scale  <= scale_pipe[READ_LATENCY];
        consume_index  <= '0;
      end
    end
  end

  //--------------------------------------------------------------------------------------------
  // Lane operands

  function automatic logic [15:0] saturate(input logic [39:0] value);
    return (value > 40'd65535) ? 16'hFFFF : value[15:0];
  endfunction

  // Column group of the present step. Taking the step modulo the group count keeps every index
  // of the gain and factor arrays inside them, also in steps that issue nothing.
  int step_group;

  assign step_group = int'(step) % USER_STEPS;

  // Squares start in the cycle in which the new gains are written, and take them from the lanes
  logic [15:0] square_gain [MULTIPLIERS];

  always_comb begin
    for (int n = 0; n < MULTIPLIERS; n++)
      if (result_tag.mode == GAIN_OP && result_tag.step == 3'(step))
        square_gain[n] = saturate(lane_shifted[n]);
      else
        square_gain[n] = gain[step_group * MULTIPLIERS + n];
  end

  // Exponent of a gain's square, max(0, 2 bitlength(G) - 16)
  function automatic logic [4:0] square_shift(input logic [15:0] value);
    logic [4:0] length;
    length = '0;
    for (int i = 0; i < 16; i++)
      if (value[i])
        length = 5'(i + 1);
    return (length > 5'd8) ? 5'(2 * length - 5'd16) : 5'd0;
  endfunction

  logic [36:0] lane_shifted [MULTIPLIERS];
  tag_t        tag_pipe [1:LANE_DELAY];
  tag_t        result_tag;

  assign result_tag = tag_pipe[LANE_DELAY];

  // Column group of the result, which the gain and square writes take in the same way
  int result_group;

  assign result_group = int'(result_tag.step) % USER_STEPS;

  logic signed [17:0] operand_a [MULTIPLIERS];
  logic signed [18:0] operand_b [MULTIPLIERS];
  logic signed [7:0]  operand_shift [MULTIPLIERS];
  logic               operand_round;
  logic               operand_zero;
  tag_t               issue_tag;

  always_comb begin
    issue_tag     = '0;
    operand_round = 1'b0;
    operand_zero  = 1'b0;
    for (int n = 0; n < MULTIPLIERS; n++) begin
      operand_a[n]     = '0;
      operand_b[n]     = '0;
      operand_shift[n] = '0;
    end

    if (consume_active) begin
      issue_tag.mode   = consume_scale ? SCALE : POWER;
      issue_tag.half   = consume_half;
      issue_tag.index  = consume_element;
      issue_tag.column = consume_column;
      operand_zero     = consume_scale;
      for (int n = 0; n < MULTIPLIERS; n++) begin
        operand_a[n] = 18'(signed'(consume_part[n]));
        if (consume_scale) begin
          operand_b[n]     = 19'({1'b0, gain[consume_column]});
          operand_shift[n] = -8'sd16;
        end else begin
          operand_b[n] = 19'(signed'(consume_part[n]));
        end
      end
    end else if (state == SQUARE && int'(step) < USER_STEPS) begin
      issue_tag.mode = SQUARE_OP;
      issue_tag.step = 3'(step);
      operand_round  = 1'b1;
      for (int n = 0; n < MULTIPLIERS; n++) begin
        operand_a[n]     = 18'({1'b0, square_gain[n]});
        operand_b[n]     = 19'({1'b0, square_gain[n]});
        operand_shift[n] = -8'(square_shift(square_gain[n]));
      end
    end else if (state == TERM && int'(step) < TERM_STEPS) begin
      // Serve one access point at a time, so that each sum is done as early as it can be
      issue_tag.mode  = TERM_OP;
      issue_tag.step  = 3'(step);
      issue_tag.first = (int'(step) % USER_STEPS == 0);
      operand_round   = 1'b1;
      for (int n = 0; n < MULTIPLIERS; n++) begin
        logic [1:0] point;
        int         column;
        point  = 2'(int'(step) / USER_STEPS);
        column = MULTIPLIERS * step_group + n;
        if (result_tag.mode == SQUARE_OP && int'(result_tag.step) == int'(step) % USER_STEPS)
          operand_a[n] = 18'(lane_shifted[n][16:0]);
        else
          operand_a[n] = 18'(square_mant[column]);
        operand_b[n]     = 19'(power_mant[point][column]);
        operand_shift[n] = 8'(square_shift(gain[column])) + 8'(power_exp[point][column]) - 8'sd29;
      end
    end else if (last_factor || (state == GAIN && int'(step) < USER_STEPS)) begin
      // The first gain step takes the minimum with the last factor merged in
      issue_tag.mode = GAIN_OP;
      issue_tag.step = 3'(step);
      for (int n = 0; n < MULTIPLIERS; n++) begin
        operand_a[n] = 18'({1'b0, gain[step_group * MULTIPLIERS + n]});
        if (next_valid[step_group * MULTIPLIERS + n]) begin
          operand_b[n]     = 19'(next_mant[step_group * MULTIPLIERS + n]);
          operand_shift[n] = next_exp[step_group * MULTIPLIERS + n];
        end else begin
          // Keep the gain of a column that no access point bounds: G * 2^17 * 2^-17
          operand_b[n]     = 19'sd131072;
          operand_shift[n] = -8'sd17;
        end
      end
    end
  end

  //--------------------------------------------------------------------------------------------
  // Lanes


  for (genvar k = 0; k < LANE_COUNT; k++) begin : gen_lane
    jtp_scale_lane u_lane (
      .clk      (clk),
      .a0          (operand_a[2 * k]),
      .b0          (operand_b[2 * k]),
      .a1          (operand_a[2 * k + 1]),
      .b1          (operand_b[2 * k + 1]),
      .shift0      (operand_shift[2 * k]),
      .shift1      (operand_shift[2 * k + 1]),
      .round_up    (operand_round),
      .toward_zero (operand_zero),
      .shifted0    (lane_shifted[2 * k]),
      .shifted1    (lane_shifted[2 * k + 1])
    );
  end

  // Tags follow the operands through the lanes

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 1; d <= LANE_DELAY; d++)
        tag_pipe[d] <= '0;
    end else begin
      tag_pipe[1] <= issue_tag;
      for (int d = 2; d <= LANE_DELAY; d++)
        tag_pipe[d] <= tag_pipe[d - 1];
    end
  end

  //--------------------------------------------------------------------------------------------
  // First read: partial powers of each access point

  logic        total_valid;
  logic [2:0]  total_column;
  logic [33:0] total_power [4];
  logic [35:0] column_total;

  always_ff @(posedge clk) begin
    if (!rst_n)
      total_valid <= 1'b0;
    else
      total_valid <= (result_tag.mode == POWER) && result_tag.half
                     && (result_tag.index == 2'(PER_LANE - 1));
  end

  // Add up access points 0 and 1 over half 0 and access points 2 and 3 over half 1. The next
  // column's first element replaces the totals only at the end of the cycle in which they are read.
  always_ff @(posedge clk) begin
    if (result_tag.mode == POWER) begin
      for (int g = 0; g < 2; g++) begin
        logic [33:0] total;
        total = (result_tag.index == 2'd0) ? 34'd0 : total_power[2 * result_tag.half + g];
        for (int k = g * GROUP_LANES; k < (g + 1) * GROUP_LANES; k++)
          total = total + 34'(lane_shifted[2 * k][31:0]) + 34'(lane_shifted[2 * k + 1][31:0]);
        total_power[2 * result_tag.half + g] <= total;
      end
      if (result_tag.half && result_tag.index == 2'(PER_LANE - 1))
        total_column <= result_tag.column;
    end
  end

  assign column_total = 36'(total_power[0]) + 36'(total_power[1]) + 36'(total_power[2])
                        + 36'(total_power[3]);

  // Float form with at most 16 significant bits, rounded up
  function automatic logic [21:0] float_up(input logic [33:0] value);
    int          length;
    int          exponent;
    logic [33:0] head;
    logic        lost;
    length = 0;
    for (int i = 0; i < 34; i++)
      if (value[i])
        length = i + 1;
    exponent = (length > 16) ? length - 16 : 0;
    head = value >> exponent;
    lost = |(value & ~({34{1'b1}} << exponent));
    return {5'(exponent), 17'(head + 34'(lost))};
  endfunction

  // Store the column power, and each access point's float form and share of it
  always_ff @(posedge clk) begin
    if (total_valid) begin
      column_power[total_column] <= column_total;
      for (int a = 0; a < 4; a++) begin
        logic signed [38:0] margin;
        margin = $signed({2'b00, total_power[a], 3'b000}) - $signed(39'(total_power[0]))
                 - $signed(39'(total_power[1])) - $signed(39'(total_power[2]))
                 - $signed(39'(total_power[3]));
        {power_exp[a][total_column], power_mant[a][total_column]} <= float_up(total_power[a]);
        nonzero[a][total_column] <= total_power[a] != 34'd0;
        share[a][total_column]   <= (total_power[a] != 34'd0) && !margin[38];
      end
    end
  end

  //--------------------------------------------------------------------------------------------
  // Reciprocal square root requests and results

  logic [3:0] request_index;
  logic [3:0] result_index;
  logic       request_ready;
  logic [2:0] factors_done;

  always_comb begin
    request_ready = 1'b0;
    rs_operand    = '0;
    if (state == READ) begin
      if (request_index < 4'd4) begin
        request_ready = 1'b1;
        rs_operand    = 40'(limit_head[request_index[1:0]]) << limit_trim[request_index[1:0]];
      end else if (request_index < 4'd12) begin
        request_ready = (request_index - 4'd4) < columns_done;
        rs_operand = 40'(column_power[3'(request_index - 4'd4)]);
      end
    end else if (state == ROOT && request_index < 4'd4) begin
      request_ready = point_final[request_index[1:0]];
      rs_operand    = point_sum[request_index[1:0]];
    end
  end

  assign rs_valid = request_ready;

  // Ratio multiplier: square roots of the limits, then the factors of each pass
  logic              ratio_in_valid;
  logic [17:0]       ratio_in_factor;
  logic signed [7:0] ratio_in_base;
  logic              ratio_valid;
  logic [1:0]        ratio_point;
  logic [17:0]       ratio_mant;
  logic signed [7:0] ratio_exp;
  logic [17:0]       factor_mant;
  logic signed [7:0] factor_exp;

  // Select the factor by the step alone, because the result's valid arrives late in its cycle
  always_comb begin
    ratio_in_valid = rs_result_valid && (result_index < 4'd4) && (state == READ || state == ROOT);
    if (state == ROOT)
      ratio_in_base = root_exp[result_index[1:0]] - 8'sd14;
    else
      ratio_in_base = $signed({4'd0, limit_trim[result_index[1:0]]}) - 8'sd17;
  end

  // Load the factor of the next result ahead of it, so that the mantissa meets a register
  always_ff @(posedge clk) begin
    if (state == TERM)
      ratio_in_factor <= root_mant[0];
    else if (state == READ && rs_result_valid)
      ratio_in_factor <= limit_head[2'(result_index + 4'd1)];
    else if (state == READ && result_index == 4'd0)
      ratio_in_factor <= limit_head[0];
    else if (state == ROOT && rs_result_valid)
      ratio_in_factor <= root_mant[2'(result_index + 4'd1)];
  end

  jtp_scaler_ratio u_ratio (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ratio_in_valid),
    .in_point  (result_index[1:0]),
    .in_factor (ratio_in_factor),
    .in_mant   (rs_mant),
    .in_shift  (rs_shift),
    .in_base   (ratio_in_base),
    .out_valid (ratio_valid),
    .out_point (ratio_point),
    .out_mant  (ratio_mant),
    .out_exp     (ratio_exp),
    .factor_mant (factor_mant),
    .factor_exp  (factor_exp)
  );

  always_ff @(posedge clk) begin
    if (ratio_valid && state == READ) begin
      root_mant[ratio_point] <= ratio_mant;
      root_exp[ratio_point]  <= ratio_exp;
    end
  end

  // Running minimum of the factors over each column's access points
  assign last_factor = (state == ROOT) && ratio_valid && (factors_done == 3'd3);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic member;
      logic smaller;
      member  = last_pass ? nonzero[ratio_point][j] : share[ratio_point][j];
      smaller = !min_valid[j]
                || (factor_mant == 18'd0)
                || ((min_mant[j] != 18'd0)
                    && ((factor_exp < min_exp[j])
                        || ((factor_exp == min_exp[j]) && (factor_mant < min_mant[j]))));
      next_valid[j] = min_valid[j];
      next_mant[j]  = min_mant[j];
      next_exp[j]   = min_exp[j];
      if (ratio_valid && member && smaller) begin
        next_valid[j] = 1'b1;
        next_mant[j]  = factor_mant;
        next_exp[j]   = factor_exp;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      min_valid[j] <= (state == TERM) ? 1'b0 : next_valid[j];
      min_mant[j]  <= next_mant[j];
      min_exp[j]   <= next_exp[j];
    end
  end

  //--------------------------------------------------------------------------------------------
  // Gains


  function automatic logic [15:0] start_gain(input logic [17:0] mant, input logic [4:0] shift);
    if (mant == 18'd0)
      return 16'd0;
    if (shift <= 5'd13)
      return 16'hFFFF;
    return saturate(40'(mant >> (shift - 5'd13)));
  endfunction

  always_ff @(posedge clk) begin
    if (state == READ && rs_result_valid && result_index >= 4'd4)
      gain[3'(result_index - 4'd4)] <= start_gain(rs_mant, rs_shift);

    if (result_tag.mode == GAIN_OP) begin
      for (int n = 0; n < MULTIPLIERS; n++)
        gain[result_group * MULTIPLIERS + n] <= saturate(lane_shifted[n]);
    end
    if (result_tag.mode == SQUARE_OP) begin
      for (int n = 0; n < MULTIPLIERS; n++)
        square_mant[result_group * MULTIPLIERS + n] <= 17'(lane_shifted[n]);
    end
  end

  //--------------------------------------------------------------------------------------------
  // Power sums: every operand of the sum is a lane output register

  logic [1:0] term_point;
  logic       term_last;

  assign term_point = 2'(int'(result_tag.step) / USER_STEPS);
  assign term_last  = int'(result_tag.step) % USER_STEPS == USER_STEPS - 1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_final <= '0;
    end else begin
      if (state == SQUARE)
        point_final <= '0;
      else if (result_tag.mode == TERM_OP && term_last)
        point_final[term_point] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (result_tag.mode == TERM_OP) begin
      logic [39:0] total;
      total = result_tag.first ? 40'd0 : point_sum[term_point];
      for (int n = 0; n < MULTIPLIERS; n++)
        total = total + 40'(lane_shifted[n]);
      point_sum[term_point] <= total;
    end
  end

  //--------------------------------------------------------------------------------------------
  // Scaled words

  always_ff @(posedge clk) begin
    if (result_tag.mode == SCALE) begin
      for (int k = 0; k < LANE_COUNT; k++)
        for (int e = 0; e < PER_LANE; e++)
          if (int'(result_tag.index) == e)
            word_out[result_tag.half][32 * (k * PER_LANE + e) +: 32]
              <= {lane_shifted[2 * k + 1][15:0], lane_shifted[2 * k][15:0]};
    end
  end

  //--------------------------------------------------------------------------------------------
  // Sequence of steps

  function automatic logic [3:0] limit_trim_of(input logic [32:0] operand);
    int length;
    length = 0;
    for (int i = 0; i < 33; i++)
      if (operand[i])
        length = i + 1;
    return 4'((length > 18) ? length - 18 : 0);
  endfunction

  always_ff @(posedge clk) begin
    if (job_valid && job_accept) begin
      buffer_q <= job_buffer;
      tg_q     <= job_tg;
      for (int a = 0; a < 4; a++) begin
        logic [32:0] operand;
        logic [3:0]  trim;
        operand       = {job_limit[32 * a +: 32], 1'b0};
        trim          = limit_trim_of(operand);
        limit_head[a] <= 18'(operand >> trim);
        limit_trim[a] <= trim;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      passes_q      <= 3'd1;
      pass_index    <= '0;
      step          <= '0;
      slots_issued  <= '0;
      writes_done   <= '0;
      columns_done  <= '0;
      request_index <= '0;
      result_index  <= '0;
      factors_done  <= '0;
      done_valid    <= 1'b0;
    end else begin
      done_valid <= 1'b0;

      if (cp_req && cp_grant)
        slots_issued <= slots_issued + 5'd1;
      if (rs_valid && rs_grant)
        request_index <= request_index + 4'd1;
      if (rs_result_valid)
        result_index <= result_index + 4'd1;
      if (total_valid)
        columns_done <= columns_done + 4'd1;
      if (write_pipe[WRITE_LATENCY+1]) begin
        writes_done <= (writes_done == 4'd7) ? 4'd0 : writes_done + 4'd1;
        done_valid  <= writes_done == 4'd7;
      end

      case (state)
        IDLE: begin
          if (job_valid) begin
            state         <= READ;
            passes_q      <= (job_passes == 3'd0) ? 3'd1 : (job_passes > 3'd4) ? 3'd4 : job_passes;
            pass_index    <= '0;
            slots_issued  <= '0;
            columns_done  <= '0;
            request_index <= '0;
            result_index  <= '0;
          end
        end

        READ: begin
          step <= '0;
          if (rs_result_valid && result_index == 4'd11)
            state <= SQUARE;
        end

        // The first terms take their squares from the lanes
        SQUARE: begin
          step <= step + 4'd1;
          if (step == 4'(LANE_DELAY - 1)) begin
            state <= TERM;
            step  <= '0;
          end
        end

        TERM: begin
          step <= step + 4'd1;
          if (step == 4'(TERM_STEPS - 1)) begin
            state         <= ROOT;
            step          <= '0;
            request_index <= '0;
            result_index  <= '0;
            factors_done  <= '0;
          end
        end

        ROOT: begin
          if (ratio_valid)
            factors_done <= factors_done + 3'd1;
          // The sweep reads column 0 no earlier than five cycles on, when its gain is written
          if (last_factor) begin
            state        <= (last_pass && USER_STEPS == 1) ? SWEEP : GAIN;
            step         <= 4'd1;
            slots_issued <= '0;
          end
        end

        // The squares take the new gains from the lanes
        GAIN: begin
          step <= step + 4'd1;
          if (last_pass && step == 4'(USER_STEPS - 1)) begin
            state        <= SWEEP;
            slots_issued <= '0;
          end else if (step == 4'(LANE_DELAY - 1)) begin
            state      <= SQUARE;
            step       <= '0;
            pass_index <= pass_index + 2'd1;
          end
        end

        // Take the next job once the last sweep slot is granted, and report this one when its
        // last word is written
        SWEEP: begin
          if (cp_req && cp_grant && slots_issued == 5'(SWEEP_SLOTS - 1)) begin
            state         <= IDLE;
            done_buffer_q <= buffer_q;
            done_tg_q     <= tg_q;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign done_buffer = done_buffer_q;
  assign done_tg     = done_tg_q;
  assign busy        = (state != IDLE) || done_valid || (write_pipe != '0);

endmodule
