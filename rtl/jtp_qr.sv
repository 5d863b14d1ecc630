// QR array and triangular solve

module jtp_qr
  import jtp_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         slot_start,

  // Jobs from the sequencer
  input  logic                         job_valid,
  output logic                         job_accept,
  input  logic [1:0]                   job_buffer,
  input  logic [4:0]                   job_tg,
  input  logic [7:0]                   job_active,

  // Solved tone groups
  output logic                         done_valid,
  output logic [1:0]                   done_buffer,
  output logic [4:0]                   done_tg,
  output logic [7:0]                   done_singular,

  // Compute port
  output logic                         cp_req,
  input  logic                         cp_grant,
  input  logic                         cp_yield,
  output logic [1:0]                   cp_buffer,
  output logic [ADDR_WIDTH-1:0]        cp_addr,
  output logic                         cp_write,
  input  logic                         cp_rvalid,
  input  logic [WORD_WIDTH-1:0]        cp_rdata,
  output logic [WORD_WIDTH-1:0]        cp_wdata,

  // Reciprocal square root client
  output logic                         rsqrt_req,
  output logic [RSQRT_IN_WIDTH-1:0]    rsqrt_operand,
  input  logic                         rsqrt_valid,
  input  logic                         rsqrt_scaler,
  input  logic [RSQRT_MANT_WIDTH-1:0]  rsqrt_mant,
  input  logic [RSQRT_SHIFT_WIDTH-1:0] rsqrt_shift,

  output logic                         busy
);

  // Only 8 and 4 lanes are built. Any other value names a module that does not exist.
  if (LANES != 8 && LANES != 4) begin : g_lanes_unsupported
    jtp_qr_lanes_unsupported u_stop ();
  end

  // Each lane takes ELEMENTS elements of a slot, one a cycle, and every depth below follows
  localparam int ELEMENTS = 16 / LANES;
  localparam int WINDOW_CYCLES = 28 + ELEMENTS;
  localparam int SUM_AT = 13 + ELEMENTS;
  localparam logic [4:0] ROOT_AT = 5'(25 + ELEMENTS);
  localparam logic [4:0] PIVOT_AT = 5'(26 + ELEMENTS);
  localparam logic [4:0] LAST_OFFSET = 5'(WINDOW_CYCLES - 1);
  localparam int NORM_AT = 10 + ELEMENTS;
  localparam logic [3:0] WRITE_AGE = 4'(2 * ELEMENTS + 1);
  localparam logic [3:0] LAST_AGE = 4'(9 + ELEMENTS);
  localparam int RECORDS = 2 + ELEMENTS;

  // Window program and coefficient banks
  logic run;
  logic starting;
  logic [2:0] window;
  logic [4:0] offset;
  logic run_bank;
  logic [1:0] run_buffer;
  logic [4:0] run_tg;
  logic [7:0] run_active;
  logic next_bank;
  logic [1:0] pend_buffer;
  logic [4:0] pend_tg;
  logic [7:0] pend_active;
  logic [1:0] bank_busy;
  logic [1:0] bank_ready;
  logic [1:0] bank_buffer [2];
  logic [4:0] bank_tg [2];
  logic [7:0] bank_active [2];

  logic signed [18:0] bank_coeff_re [2][28];
  logic signed [18:0] bank_coeff_im [2][28];
  logic [17:0] bank_square [2][8];
  logic [4:0] bank_pivot_shift [2][8];
  logic [2:0] bank_lane_shift [2][8];
  logic [7:0] bank_regular [2];

  logic program_end;
  logic can_accept;
  logic job_take;

  // Solve state that the window program also reads
  logic solve_run;
  logic solve_bank;
  logic solve_start;
  logic solve_done;

  // With four lanes an operation takes two slots, and every operation starts on a frame of two
  // slots. frame_next tells whether the coming slot start begins a frame.
  logic frame_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_next <= 1'b1;
    end else if (slot_start && ELEMENTS == 4) begin
      frame_next <= !frame_next;
    end
  end

  assign program_end = run && window == 3'd7 && offset == LAST_OFFSET;
  assign can_accept = !starting && (!run || (window == 3'd7 && offset == LAST_OFFSET - 5'd1))
                   && !bank_busy[next_bank] && (ELEMENTS == 2 || !frame_next);
  assign job_accept = slot_start && can_accept && rst_n;
  assign job_take = job_accept && job_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      starting <= 1'b0;
      window <= '0;
      offset <= '0;
      run_bank <= 1'b0;
      next_bank <= 1'b0;
      bank_busy <= '0;
      bank_ready <= '0;
    end else begin
      starting <= job_take;
      if (job_take) begin
        next_bank <= !next_bank;
        bank_busy[next_bank] <= 1'b1;
      end
      if (starting) begin
        run <= 1'b1;
        window <= '0;
        offset <= '0;
        run_bank <= !next_bank;
      end else if (program_end) begin
        run <= 1'b0;
      end else if (run) begin
        if (offset == LAST_OFFSET) begin
          offset <= '0;
          window <= window + 3'd1;
        end else begin
          offset <= offset + 5'd1;
        end
      end
      if (program_end) begin
        bank_ready[run_bank] <= 1'b1;
      end
      if (solve_start) begin
        bank_ready[solve_bank] <= 1'b0;
      end
      if (solve_done) begin
        bank_busy[solve_bank] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      pend_buffer <= job_buffer;
      pend_tg <= job_tg;
      pend_active <= job_active;
    end
    if (starting) begin
      run_buffer <= pend_buffer;
      run_tg <= pend_tg;
      run_active <= pend_active;
    end
    if (program_end) begin
      bank_buffer[run_bank] <= run_buffer;
      bank_tg[run_bank] <= run_tg;
      bank_active[run_bank] <= run_active;
    end
  end

  // Window slot in the next cycle
  logic [2:0] window_next;
  logic [4:0] offset_next;
  logic window_slot;
  logic [2:0] window_column;

  always_comb begin
    window_next = window;
    offset_next = offset + 5'd1;
    if (offset == LAST_OFFSET) begin
      window_next = window + 3'd1;
      offset_next = '0;
    end
    window_slot = 1'b0;
    window_column = '0;
    if (starting) begin
      window_next = '0;
      offset_next = '0;
      window_slot = 1'b1;
    end else if (run && !program_end && 5'(offset_next % ELEMENTS) == '0
                 && 5'(offset_next / ELEMENTS) < 5'd8 - {2'b0, window_next}) begin
      window_slot = 1'b1;
    end
    window_column = window_next + 3'(offset_next / ELEMENTS);
  end

  // Solve issue
  localparam logic [2:0] STEP_OWN = 3'd0;
  localparam logic [2:0] STEP_EARLIER = 3'd1;
  localparam logic [2:0] STEP_WRITE = 3'd2;
  localparam logic [2:0] STEP_LAST = 3'd3;
  localparam logic [2:0] STEP_FINAL = 3'd4;

  logic [1:0] solve_buffer;
  logic [4:0] solve_tg;
  logic [7:0] solve_active;
  logic [2:0] solve_column;
  logic [2:0] solve_step;
  logic [2:0] solve_earlier;
  logic [3:0] term_age;
  logic [3:0] write_age;
  logic [3:0] done_count;
  logic solve_finished;
  logic solve_ready;
  logic solve_issue;

  assign solve_start = !solve_run && bank_ready[solve_bank];

  always_comb begin
    case (solve_step)
      STEP_OWN:     solve_ready = 1'b1;
      STEP_EARLIER: solve_ready = write_age >= 4'd13;
      STEP_WRITE:   solve_ready = term_age >= WRITE_AGE;
      STEP_LAST:    solve_ready = term_age >= LAST_AGE;
      default:      solve_ready = term_age >= WRITE_AGE;
    endcase
  end

  // Decide one cycle ahead of the slot start. A solve step that reads or writes the buffer gives
  // the slot up to a waiting scaler request, while the windows keep their fixed program.
  assign solve_issue = solve_run && !solve_finished && !slot_start && !window_slot && solve_ready
                    && (ELEMENTS == 2 || frame_next)
                    && !(cp_yield && solve_step != STEP_LAST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solve_run <= 1'b0;
      solve_bank <= 1'b0;
      solve_finished <= 1'b0;
      solve_column <= 3'd7;
      solve_step <= STEP_OWN;
      solve_earlier <= 3'd7;
      term_age <= 4'd15;
      write_age <= 4'd15;
      done_count <= '0;
    end else begin
      if (solve_start) begin
        solve_run <= 1'b1;
        solve_finished <= 1'b0;
        solve_column <= 3'd7;
        solve_step <= STEP_OWN;
        term_age <= 4'd15;
        write_age <= 4'd15;
      end else begin
        if (term_age != 4'd15) term_age <= term_age + 4'd1;
        if (write_age != 4'd15) write_age <= write_age + 4'd1;
      end
      if (solve_issue) begin
        case (solve_step)
          STEP_OWN: begin
            if (solve_column == 3'd7) begin
              solve_column <= 3'd6;
              term_age <= '0;
            end else if (solve_column <= 3'd5) begin
              solve_step <= STEP_EARLIER;
              solve_earlier <= 3'd7;
            end else begin
              solve_step <= STEP_WRITE;
            end
          end
          STEP_EARLIER: begin
            if (solve_earlier == solve_column + 3'd2) begin
              solve_step <= STEP_WRITE;
            end
            solve_earlier <= solve_earlier - 3'd1;
          end
          STEP_WRITE: begin
            solve_step <= STEP_LAST;
            write_age <= '0;
          end
          STEP_LAST: begin
            term_age <= '0;
            if (solve_column == 3'd0) begin
              solve_step <= STEP_FINAL;
            end else begin
              solve_column <= solve_column - 3'd1;
              solve_step <= STEP_OWN;
            end
          end
          default: begin
            solve_finished <= 1'b1;
            done_count <= 4'd13;
          end
        endcase
      end
      if (done_count != '0) begin
        done_count <= done_count - 4'd1;
      end
      if (solve_done) begin
        solve_run <= 1'b0;
        solve_bank <= !solve_bank;
      end
    end
  end

  assign solve_done = solve_run && solve_finished && done_count == 4'd1;

  always_ff @(posedge clk) begin
    if (solve_start) begin
      solve_buffer <= bank_buffer[solve_bank];
      solve_tg <= bank_tg[solve_bank];
      solve_active <= bank_active[solve_bank];
    end
  end

  // Done report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= solve_done;
    end
  end

  always_ff @(posedge clk) begin
    if (solve_done) begin
      done_buffer <= solve_buffer;
      done_tg <= solve_tg;
      done_singular <= solve_active & ~bank_regular[solve_bank];
    end
  end

  assign busy = run || starting || solve_run || (bank_busy != '0);

  // Slot request and operation record, registered into the slot start
  logic issue_valid;
  logic [2:0] issue_kind;
  logic [2:0] issue_column;
  logic [2:0] issue_solve_column;
  logic issue_first;
  logic issue_last;
  logic issue_pivot;
  logic issue_zero;
  logic issue_mask;
  logic issue_request;
  logic issue_write;

  always_comb begin
    issue_valid = 1'b0;
    issue_kind = QR_OP_NONE;
    issue_column = '0;
    issue_solve_column = solve_column;
    issue_first = 1'b0;
    issue_last = 1'b0;
    issue_pivot = 1'b0;
    issue_zero = 1'b0;
    issue_mask = 1'b0;
    issue_request = 1'b0;
    issue_write = 1'b0;
    if (window_slot) begin
      issue_valid = 1'b1;
      issue_kind = QR_OP_WINDOW;
      issue_column = window_column;
      issue_pivot = 5'(offset_next / ELEMENTS) == '0;
      issue_zero = window_next == 3'd0;
      issue_mask = window_next == 3'd0 && !(starting ? pend_active[window_column] : run_active[window_column]);
      issue_request = 1'b1;
      issue_write = 1'b1;
    end else if (solve_issue) begin
      issue_valid = 1'b1;
      case (solve_step)
        STEP_OWN: begin
          issue_kind = QR_OP_OWN;
          issue_column = solve_column;
          issue_first = 1'b1;
          issue_last = solve_column == 3'd7;
          issue_request = 1'b1;
        end
        STEP_EARLIER: begin
          issue_kind = QR_OP_EARLIER;
          issue_column = solve_earlier;
          issue_request = 1'b1;
        end
        STEP_WRITE: begin
          issue_kind = QR_OP_WRITE;
          issue_column = solve_column + 3'd1;
          issue_request = 1'b1;
          issue_write = 1'b1;
        end
        STEP_LAST: begin
          issue_kind = QR_OP_LAST;
          issue_column = solve_column + 3'd1;
          issue_last = 1'b1;
        end
        default: begin
          issue_kind = QR_OP_WRITE;
          issue_column = 3'd0;
          issue_request = 1'b1;
          issue_write = 1'b1;
        end
      endcase
    end
  end

  logic [RECORDS-1:0] rec_valid;
  logic [2:0] rec_kind [RECORDS];
  logic [2:0] rec_column [RECORDS];
  logic [2:0] rec_solve_column [RECORDS];
  logic [RECORDS-1:0] rec_first;
  logic [RECORDS-1:0] rec_last;
  logic [RECORDS-1:0] rec_pivot;
  logic [RECORDS-1:0] rec_zero;
  logic [RECORDS-1:0] rec_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= '0;
      cp_req <= 1'b0;
    end else begin
      rec_valid <= {rec_valid[RECORDS-2:0], issue_valid};
      cp_req <= issue_request;
    end
  end

  always_ff @(posedge clk) begin
    rec_kind[0] <= issue_kind;
    rec_column[0] <= issue_column;
    rec_solve_column[0] <= issue_solve_column;
    rec_first[0] <= issue_first;
    rec_last[0] <= issue_last;
    rec_pivot[0] <= issue_pivot;
    rec_zero[0] <= issue_zero;
    rec_mask[0] <= issue_mask;
    for (int s = 1; s < RECORDS; s++) begin
      rec_kind[s] <= rec_kind[s-1];
      rec_column[s] <= rec_column[s-1];
      rec_solve_column[s] <= rec_solve_column[s-1];
      rec_first[s] <= rec_first[s-1];
      rec_last[s] <= rec_last[s-1];
      rec_pivot[s] <= rec_pivot[s-1];
      rec_zero[s] <= rec_zero[s-1];
      rec_mask[s] <= rec_mask[s-1];
    end
    cp_write <= issue_write;
    if (window_slot) begin
      cp_buffer <= starting ? pend_buffer : run_buffer;
      cp_addr <= {starting ? pend_tg : run_tg, window_column};
    end else begin
      cp_buffer <= solve_buffer;
      cp_addr <= {solve_tg, issue_column};
    end
  end

  // Lanes and reduction
  logic signed [32:0] lane_dot_re [LANES];
  logic signed [32:0] lane_dot_im [LANES];
  logic [5:0] lane_length [LANES];
  logic signed [36:0] tree_re;
  logic signed [36:0] tree_im;
  logic [5:0] tree_largest;
  logic [5:0] tree_length;

  logic [2:0] lane_kind;
  logic [1:0] lane_element;
  logic lane_first;
  logic lane_last;
  logic lane_pivot;
  logic lane_zero;
  logic lane_mask;
  logic signed [18:0] lane_coeff_re;
  logic signed [18:0] lane_coeff_im;
  logic [5:0] lane_shift;
  logic [5:0] lane_align;
  logic pivot_load;
  logic [2:0] pivot_shift;
  logic norm_load;
  logic signed [5:0] norm_shift;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [32*ELEMENTS/2-1:0] read_elements;
    logic [32*ELEMENTS/2-1:0] write_elements;

    // Lane l takes rows l (and l + 4 with four lanes) of each half
    if (ELEMENTS == 2) begin : g_one
      assign read_elements = cp_rdata[32*l +: 32];
      assign cp_wdata[32*l +: 32] = write_elements;
    end else begin : g_two
      assign read_elements = {cp_rdata[32*(l+4) +: 32], cp_rdata[32*l +: 32]};
      assign cp_wdata[32*l +: 32] = write_elements[31:0];
      assign cp_wdata[32*(l+4) +: 32] = write_elements[63:32];
    end

    jtp_cmac_lane #(.ELEMENTS(ELEMENTS)) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .op_kind       (lane_kind),
      .op_element    (lane_element),
      .op_first      (lane_first),
      .op_last       (lane_last),
      .op_pivot      (lane_pivot),
      .op_zero       (lane_zero),
      .op_mask       (lane_mask),
      .op_coeff_re   (lane_coeff_re),
      .op_coeff_im   (lane_coeff_im),
      .op_shift      (lane_shift),
      .op_align      (lane_align),
      .read_elements (read_elements),
      .pivot_load    (pivot_load),
      .pivot_shift   (pivot_shift),
      .norm_load     (norm_load),
      .norm_shift    (norm_shift),
      .write_elements (write_elements),
      .dot_re        (lane_dot_re[l]),
      .dot_im        (lane_dot_im[l]),
      .length        (lane_length[l])
    );
  end

  jtp_dot_tree #(.LANES(LANES)) u_tree (
    .clk         (clk),
    .lane_re     (lane_dot_re),
    .lane_im     (lane_dot_im),
    .lane_length (lane_length),
    .sum_re      (tree_re),
    .sum_im      (tree_im),
    .largest     (tree_largest)
  );

  // Register the tree's length here and not in the tree. The RTL check names the register
  // after the net that the array reads, and synthesis then keeps the same name.
  always_ff @(posedge clk) begin
    tree_length <= tree_largest;
  end

  // Pivot norm to the reciprocal square root
  logic window_regular;
  logic signed [36:0] window_dot_re [7];
  logic signed [36:0] window_dot_im [7];

  // Window operations are followed to the cycle in which their column value leaves the tree
  logic [SUM_AT:1] sample_valid;
  logic [2:0] sample_index [SUM_AT+1];

  assign sample_index[0] = rec_column[0] - window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= '0;
    end else begin
      sample_valid <= {sample_valid[SUM_AT-1:1], rec_valid[0] && rec_kind[0] == QR_OP_WINDOW};
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 1; a <= SUM_AT; a++) begin
      sample_index[a] <= sample_index[a-1];
    end
  end

  logic pivot_sample;
  logic dot_sample;

  assign pivot_sample = sample_valid[SUM_AT] && sample_index[SUM_AT] == '0;
  assign dot_sample = sample_valid[SUM_AT] && sample_index[SUM_AT] != '0;
  assign rsqrt_req = pivot_sample;
  assign rsqrt_operand = RSQRT_IN_WIDTH'(tree_re[35:0]);

  // The pivot exponent of the root is floor(lead / 2), known here 12 cycles before the root
  logic [4:0] window_shift;
  logic [5:0] norm_lead;

  always_comb begin
    norm_lead = '0;
    for (int b = 0; b < 36; b++) begin
      if (tree_re[b]) begin
        norm_lead = 6'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pivot_sample) begin
      window_regular <= tree_re >= 37'sd262144;
      window_shift <= norm_lead[5:1];
    end
    for (int e = 0; e < 7; e++) begin
      if (dot_sample && sample_index[SUM_AT] == 3'(e + 1)) begin
        window_dot_re[e] <= tree_re;
        window_dot_im[e] <= tree_im;
      end
    end
  end

  // Root of the pivot, its square and the lane shift
  logic [17:0] root_mant;
  logic [4:0] root_shift;
  logic root_regular;
  logic [23:0] square_high;
  logic [23:0] square_middle;
  logic [23:0] square_low;
  logic [35:0] square_sum;
  logic [2:0] lane_shift_new;

  always_ff @(posedge clk) begin
    if (run && offset == ROOT_AT) begin
      root_mant <= rsqrt_mant;
      root_shift <= rsqrt_shift;
      root_regular <= window_regular;
    end
    if (run && offset == PIVOT_AT) begin
      square_high <= 24'(root_mant) * 24'(root_mant[17:12]);
      square_middle <= 24'(root_mant) * 24'(root_mant[11:6]);
      square_low <= 24'(root_mant) * 24'(root_mant[5:0]);
    end
  end

  assign square_sum = {square_high, 12'd0} + {6'd0, square_middle, 6'd0} + 36'(square_low);
  assign lane_shift_new = (root_regular && root_shift < 5'd14) ? 3'(5'd14 - root_shift) : 3'd0;

  always_ff @(posedge clk) begin
    if (run && offset == LAST_OFFSET) begin
      bank_square[run_bank][window] <= root_regular ? square_sum[34:17] : 18'd0;
    end
    if (run && offset == PIVOT_AT) begin
      bank_pivot_shift[run_bank][window] <= root_shift;
      bank_lane_shift[run_bank][window] <= lane_shift_new;
      bank_regular[run_bank][window] <= root_regular;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pivot_load <= 1'b0;
    end else begin
      pivot_load <= run && offset == PIVOT_AT;
    end
  end

  always_ff @(posedge clk) begin
    pivot_shift <= lane_shift_new;
  end

  // Coefficient pipeline, one entry every other cycle from T + 27
  logic coeff_active;
  logic [2:0] coeff_left;
  logic [2:0] coeff_index;
  logic [1:0] coeff_tick;
  logic coeff_due;
  logic coeff_enter;
  logic [5:1] coeff_valid;
  logic [4:0] coeff_slot [6];
  logic [4:0] coeff_entry_slot;

  // Coefficient c_kj (j > k) is kept in slot first_slot(k) + j - k - 1, row by row
  function automatic logic [4:0] first_slot(input logic [2:0] row);
    case (row)
      3'd0:    return 5'd0;
      3'd1:    return 5'd7;
      3'd2:    return 5'd13;
      3'd3:    return 5'd18;
      3'd4:    return 5'd22;
      3'd5:    return 5'd25;
      default: return 5'd27;
    endcase
  endfunction

  assign coeff_enter = (run && offset == ROOT_AT && window != 3'd7)
                    || (coeff_active && coeff_due && coeff_left != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coeff_active <= 1'b0;
      coeff_left <= '0;
      coeff_index <= '0;
      coeff_tick <= '0;
      coeff_valid <= '0;
    end else begin
      coeff_valid <= {coeff_valid[4:1], coeff_enter};
      if (run && offset == ROOT_AT && window != 3'd7) begin
        coeff_active <= 1'b1;
        coeff_left <= 3'd6 - window;
        coeff_index <= 3'd1;
        coeff_tick <= '0;
      end else if (coeff_active) begin
        coeff_tick <= coeff_due ? 2'd0 : coeff_tick + 2'd1;
        if (coeff_due) begin
          if (coeff_left == '0) begin
            coeff_active <= 1'b0;
          end else begin
            coeff_left <= coeff_left - 3'd1;
            coeff_index <= coeff_index + 3'd1;
          end
        end
      end
    end
  end

  logic [2:0] entry_index;
  logic [4:0] entry_shift;

  assign entry_index = (run && offset == ROOT_AT) ? 3'd0 : coeff_index;
  // The first entry takes the shift as sampled. The next window may sample its own pivot before
  // the last entry of this one, so later entries use a copy.
  logic [4:0] entry_shift_held;

  always_ff @(posedge clk) begin
    if (run && offset == ROOT_AT) begin
      entry_shift_held <= window_shift;
    end
  end

  // Select the dot product of the entry. Entry index 7 falls outside the seven products and
  // reads product 0, which no valid entry uses.
  logic signed [36:0] entry_dot_re;
  logic signed [36:0] entry_dot_im;

  always_comb begin
    entry_dot_re = window_dot_re[0];
    entry_dot_im = window_dot_im[0];
    for (int e = 1; e < 7; e++) begin
      if (entry_index == 3'(e)) begin
        entry_dot_re = window_dot_re[e];
        entry_dot_im = window_dot_im[e];
      end
    end
  end

  assign coeff_due = coeff_tick == 2'(ELEMENTS - 1);
  assign entry_shift = (run && offset == ROOT_AT) ? window_shift : entry_shift_held;
  assign coeff_entry_slot = (run && offset == ROOT_AT) ? first_slot(window) : coeff_slot[0] + 5'd1;

  function automatic logic signed [25:0] saturate26(input logic signed [36:0] value);
    if (value > 37'sd33554431) begin
      return 26'sd33554431;
    end else if (value < -37'sd33554431) begin
      return -26'sd33554431;
    end
    return value[25:0];
  endfunction

  function automatic logic signed [18:0] saturate19(input logic signed [40:0] value);
    if (value > 41'sd262143) begin
      return 19'sd262143;
    end else if (value < -41'sd262143) begin
      return -19'sd262143;
    end
    return value[18:0];
  endfunction

  logic signed [25:0] scaled_re_1, scaled_im_1;
  logic signed [25:0] scaled_1 [2];
  logic signed [22:0] quotient_3 [2];
  logic signed [19:0] product_re_5, product_im_5;
  logic signed [18:0] coeff_new_re;
  logic signed [18:0] coeff_new_im;
  logic signed [43:0] quotient_sum [2];
  logic signed [41:0] product_sum [2];
  logic signed [18:0] partial_high_2 [2][3];
  logic [18:0] partial_low_2 [2][3];
  logic signed [16:0] partial_high_4 [2][3];
  logic [17:0] partial_low_4 [2][3];
  // Each multiplier stage and part has its own copy of the mantissa, to keep the fanout low
  logic [17:0] mant_first [2];
  logic [17:0] mant_second [2];
  logic [5:0] mant_first_piece [2][3];
  logic [5:0] mant_second_piece [2][3];

  always_ff @(posedge clk) begin
    if (run && offset == ROOT_AT) begin
      for (int p = 0; p < 2; p++) begin
        mant_first[p] <= rsqrt_mant;
        mant_second[p] <= rsqrt_mant;
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_mant
    assign mant_first_piece[p][0] = mant_first[p][17:12];
    assign mant_first_piece[p][1] = mant_first[p][11:6];
    assign mant_first_piece[p][2] = mant_first[p][5:0];
    assign mant_second_piece[p][0] = mant_second[p][17:12];
    assign mant_second_piece[p][1] = mant_second[p][11:6];
    assign mant_second_piece[p][2] = mant_second[p][5:0];
  end

  always_ff @(posedge clk) begin
    // Stage 1: dot part scaled by the pivot exponent
    scaled_re_1 <= saturate26(entry_dot_re >>> (entry_shift - 5'd8));
    scaled_im_1 <= saturate26(entry_dot_im >>> (entry_shift - 5'd8));
    if (coeff_enter) begin
      coeff_slot[0] <= coeff_entry_slot;
    end

    // Stages 2 and 4 multiply in six pieces: the signed top and the unsigned rest of the
    // operand, each by three 6-bit pieces of the mantissa
    for (int p = 0; p < 2; p++) begin
      for (int m = 0; m < 3; m++) begin
        partial_high_2[p][m] <= $signed(scaled_1[p][25:13]) * $signed({1'b0, mant_first_piece[p][m]});
        partial_low_2[p][m] <= scaled_1[p][12:0] * mant_first_piece[p][m];
      end

      // Stage 3: first quotient
      quotient_3[p] <= 23'(quotient_sum[p] >>> 20);

      for (int m = 0; m < 3; m++) begin
        partial_high_4[p][m] <= $signed(quotient_3[p][22:12]) * $signed({1'b0, mant_second_piece[p][m]});
        partial_low_4[p][m] <= quotient_3[p][11:0] * mant_second_piece[p][m];
      end
    end

    // Stage 5: coefficient before its shift, without the 20 bits that every shift drops
    product_re_5 <= 20'(product_sum[0] >>> 20);
    product_im_5 <= 20'(product_sum[1] >>> 20);

    for (int s = 1; s < 5; s++) begin
      coeff_slot[s] <= coeff_slot[s-1];
    end
  end

  assign scaled_1[0] = scaled_re_1;
  assign scaled_1[1] = scaled_im_1;

  for (genvar p = 0; p < 2; p++) begin : g_part
    assign quotient_sum[p] = (((44'(partial_high_2[p][0]) <<< 13) + $signed(44'(partial_low_2[p][0]))) <<< 12)
                           + (((44'(partial_high_2[p][1]) <<< 13) + $signed(44'(partial_low_2[p][1]))) <<< 6)
                           + (44'(partial_high_2[p][2]) <<< 13) + $signed(44'(partial_low_2[p][2]));
    assign product_sum[p] = (((42'(partial_high_4[p][0]) <<< 12) + $signed(42'(partial_low_4[p][0]))) <<< 12)
                          + (((42'(partial_high_4[p][1]) <<< 12) + $signed(42'(partial_low_4[p][1]))) <<< 6)
                          + (42'(partial_high_4[p][2]) <<< 12) + $signed(42'(partial_low_4[p][2]));
  end

  // Shift and saturate, zero for an irregular pivot. The shift past the 20 bits already
  // dropped is set with the root.
  logic [3:0] coeff_shift;

  always_ff @(posedge clk) begin
    if (run && offset == ROOT_AT) begin
      coeff_shift <= (rsqrt_shift > 5'd14) ? 4'(rsqrt_shift - 5'd14) : 4'd0;
    end
  end

  assign coeff_new_re = root_regular ? saturate19(41'(product_re_5 >>> coeff_shift)) : 19'sd0;
  assign coeff_new_im = root_regular ? saturate19(41'(product_im_5 >>> coeff_shift)) : 19'sd0;

  // Write the bank beside the central register
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < 28; c++) begin
        if (coeff_valid[5] && run_bank == 1'(b) && coeff_slot[4] == 5'(c)) begin
          bank_coeff_re[b][c] <= coeff_new_re;
          bank_coeff_im[b][c] <= coeff_new_im;
        end
      end
    end
  end

  // Solve scalars: column exponent, term shift and factor
  logic signed [7:0] exponent [8];
  logic [7:0] nonzero;
  logic signed [8:0] column_base;
  logic signed [8:0] own_exponent;
  logic signed [8:0] earlier_max;
  logic earlier_any;
  logic [2:0] k_0;
  logic [2:0] j_0;
  logic [2:0] z_0;
  logic [4:0] slot_0;

  assign k_0 = rec_solve_column[0];
  assign j_0 = rec_column[0];
  assign slot_0 = first_slot(k_0) + 5'(j_0) - 5'(k_0) - 5'd1;
  assign z_0 = bank_lane_shift[solve_bank][k_0];

  // Select the coefficient of the term. Slots 28 to 31 hold none and read slot 0.
  logic signed [18:0] slot_coeff_re;
  logic signed [18:0] slot_coeff_im;

  always_comb begin
    slot_coeff_re = bank_coeff_re[0][0];
    slot_coeff_im = bank_coeff_im[0][0];
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < 28; c++) begin
        if (solve_bank == 1'(b) && slot_0 == 5'(c)) begin
          slot_coeff_re = bank_coeff_re[b][c];
          slot_coeff_im = bank_coeff_im[b][c];
        end
      end
    end
  end
  assign own_exponent = -9'sd17 - 9'(signed'({1'b0, bank_pivot_shift[solve_bank][k_0], 1'b0}));

  // Prepare the own term's exponent and the largest earlier exponent of the current column
  // every cycle. Column k is current from the issue of L_(k+2) on, and U_k comes later.
  logic signed [8:0] column_own;
  logic signed [8:0] column_earlier;
  logic column_any;

  // The largest of the selected exponents, -256 where none is selected, is taken by a balanced
  // tree of comparisons, since a chain of eight was the longest path of the array.
  function automatic logic signed [8:0] larger(input logic signed [8:0] a, input logic signed [8:0] b);
    return (a > b) ? a : b;
  endfunction

  logic signed [8:0] earlier_candidate [8];
  logic signed [8:0] column_offset;

  always_comb begin
    earlier_any = 1'b0;
    for (int j = 0; j < 8; j++) begin
      if (j >= int'(solve_column) + 2 && nonzero[j]) begin
        earlier_candidate[j] = 9'(exponent[j]);
        earlier_any = 1'b1;
      end else begin
        earlier_candidate[j] = -9'sd256;
      end
    end
    earlier_max = larger(larger(larger(earlier_candidate[0], earlier_candidate[1]),
                                larger(earlier_candidate[2], earlier_candidate[3])),
                         larger(larger(earlier_candidate[4], earlier_candidate[5]),
                                larger(earlier_candidate[6], earlier_candidate[7])));
  end

  // The column's lane shift less 16, found beside the tree
  assign column_offset = 9'(signed'({1'b0, bank_lane_shift[solve_bank][solve_column]})) - 9'sd16;

  logic [2:0] j_1;
  logic [2:0] z_1;
  logic signed [8:0] own_exponent_1;
  logic signed [18:0] factor_re_1;
  logic signed [18:0] factor_im_1;
  logic signed [8:0] own_base;

  always_ff @(posedge clk) begin
    column_own <= -9'sd17 - 9'(signed'({1'b0, bank_pivot_shift[solve_bank][solve_column], 1'b0}));
    column_earlier <= earlier_max + column_offset;
    column_any <= earlier_any;
  end

  assign own_base = (column_any && column_earlier > column_own) ? column_earlier : column_own;

  // The exponent of the last weight is read one cycle after the issue, when it is known
  always_ff @(posedge clk) begin
    if (rec_valid[0] && rec_kind[0] == QR_OP_OWN) begin
      column_base <= own_base;
    end
    j_1 <= j_0;
    z_1 <= z_0;
    own_exponent_1 <= own_exponent;
    if (rec_kind[0] == QR_OP_OWN) begin
      factor_re_1 <= 19'(signed'({1'b0, bank_square[solve_bank][k_0]}));
      factor_im_1 <= '0;
    end else begin
      factor_re_1 <= -slot_coeff_re;
      factor_im_1 <= slot_coeff_im;
    end
  end

  logic signed [8:0] term_exponent_1;
  logic term_nonzero_1;

  assign term_exponent_1 = (rec_kind[1] == QR_OP_OWN) ? own_exponent_1
                         : 9'(exponent[j_1]) + 9'(signed'({1'b0, z_1})) - 9'sd16;
  assign term_nonzero_1 = (rec_kind[1] == QR_OP_OWN) || nonzero[j_1];

  function automatic logic [5:0] limit63(input logic signed [9:0] value);
    if (value > 10'sd63) begin
      return 6'd63;
    end else if (value < 10'sd0) begin
      return 6'd0;
    end
    return value[5:0];
  endfunction

  logic signed [8:0] last_final;
  logic [5:0] term_shift_2;
  logic [5:0] term_align_2;
  logic signed [18:0] factor_re_2;
  logic signed [18:0] factor_im_2;
  logic signed [8:0] norm_base;
  logic [2:0] norm_column;

  assign last_final = (term_nonzero_1 && term_exponent_1 > column_base) ? term_exponent_1 : column_base;

  always_ff @(posedge clk) begin
    factor_re_2 <= factor_re_1;
    factor_im_2 <= factor_im_1;
    term_align_2 <= '0;
    if (!term_nonzero_1) begin
      term_shift_2 <= 6'd63;
    end else if (rec_kind[1] == QR_OP_LAST) begin
      term_shift_2 <= limit63(10'(last_final) - 10'(term_exponent_1));
    end else begin
      term_shift_2 <= limit63(10'(column_base) - 10'(term_exponent_1));
    end
    if (rec_kind[1] == QR_OP_LAST) begin
      term_align_2 <= limit63(10'(last_final) - 10'(column_base));
    end
    if (rec_valid[1] && rec_last[1]) begin
      norm_base <= (rec_kind[1] == QR_OP_LAST) ? last_final : column_base;
      norm_column <= rec_solve_column[1];
    end
  end

  // Lane operation register, element e from the record at t + 2 + e
  logic [1:0] bundle_element;
  logic bundle_any;

  always_comb begin
    bundle_any = 1'b0;
    bundle_element = '0;
    for (int e = 0; e < ELEMENTS; e++) begin
      if (rec_valid[2 + e]) begin
        bundle_any = 1'b1;
        bundle_element = 2'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_kind <= QR_OP_NONE;
    end else begin
      lane_kind <= bundle_any ? rec_kind[2 + bundle_element] : QR_OP_NONE;
    end
  end

  always_ff @(posedge clk) begin
    lane_element <= bundle_element;
    lane_first <= rec_first[2 + bundle_element];
    lane_last <= rec_last[2 + bundle_element];
    lane_pivot <= rec_pivot[2 + bundle_element];
    lane_zero <= rec_zero[2 + bundle_element];
    lane_mask <= rec_mask[2 + bundle_element];
    if (rec_valid[2]) begin
      if (rec_kind[2] == QR_OP_WINDOW) begin
        lane_coeff_re <= rec_zero[2] ? 19'sd0 : coeff_new_re;
        lane_coeff_im <= rec_zero[2] ? 19'sd0 : coeff_new_im;
        lane_shift <= '0;
        lane_align <= '0;
      end else begin
        lane_coeff_re <= factor_re_2;
        lane_coeff_im <= factor_im_2;
        lane_shift <= term_shift_2;
        lane_align <= term_align_2;
      end
    end
  end

  // Normalization NORM_AT cycles after the last term of a column
  logic [NORM_AT:1] last_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_age <= '0;
      norm_load <= 1'b0;
    end else begin
      last_age <= {last_age[NORM_AT-1:1], rec_valid[0] && rec_last[0]};
      norm_load <= last_age[NORM_AT];
    end
  end

  always_ff @(posedge clk) begin
    if (last_age[NORM_AT]) begin
      norm_shift <= 6'(signed'({1'b0, tree_length}) - 7'sd15);
      exponent[norm_column] <= 8'(norm_base + 9'(signed'({1'b0, tree_length})) - 9'sd15);
      nonzero[norm_column] <= tree_length != '0;
    end
  end

`ifndef SYNTHESIS
  // Port and square-root timing that the fixed program relies on
  a_granted: assert property (@(posedge clk) disable iff (!rst_n) cp_req |-> cp_grant);
  a_read_word: assert property (@(posedge clk) disable iff (!rst_n)
                                rec_valid[3] && rec_kind[3] != QR_OP_LAST |-> cp_rvalid);
  a_root: assert property (@(posedge clk) disable iff (!rst_n)
                           run && offset == ROOT_AT |-> rsqrt_valid && !rsqrt_scaler);
`endif

endmodule
