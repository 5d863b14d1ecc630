// PHY output

module jtp_output
  import jtp_pkg::*;
(
  input  logic                               clk,
  input  logic                               gated_clk,
  input  logic                               reset,
  input  logic                               port_reset,

  input  logic                               job_valid,
  input  logic [1:0]                         job_buffer,
  input  logic [5:0]                         job_count,
  input  logic                               job_first,
  input  logic                               job_last,
  output logic                               job_accept,

  output logic [BUFFERS-1:0]                 read,
  output logic                               read_half,
  output logic [ADDR_WIDTH-1:0]              read_address,
  input  logic [BUFFERS-1:0][WORD_WIDTH-1:0] buffer_data,

  output logic                               phy_valid,
  input  logic                               phy_ready,
  output logic [63:0]                        phy_data,
  output logic                               phy_first,
  output logic                               phy_last,

  output logic                               tg_sent,
  output logic                               frame_sent,
  output logic                               drained,
  output logic                               busy
);

  localparam int QUEUE_DEPTH = 3;
  localparam int READ_STAGES = READ_LATENCY + 1;

  typedef struct packed {
    logic first;
    logic last;
    logic frame_end;
    logic buffer_end;
  } word_flags_t;

  // Read sequencing
  logic                     active;
  logic [1:0]               buffer;
  logic [4:0]               final_tg;
  logic                     frame_first;
  logic                     frame_last;
  logic [4:0]               tg;
  logic [2:0]               column;
  logic                     half;
  logic [1:0]               reserved;
  logic                     issue;
  logic                     final_read;
  word_flags_t              issue_flags;

  // Read return
  logic [READ_STAGES:1]     return_valid;
  word_flags_t [READ_STAGES:1] return_flags;
  logic [READ_LATENCY:1][1:0] return_buffer;
  logic [WORD_WIDTH-1:0]    return_word;

  // Word queue
  logic [QUEUE_DEPTH-1:0][WORD_WIDTH-1:0] queue_word;
  word_flags_t [QUEUE_DEPTH-1:0]          queue_flags;
  logic [1:0]               queue_head;
  logic [1:0]               queue_tail;
  logic [1:0]               queue_count;
  logic [1:0]               beat;
  logic                     pop;
  logic                     head_valid;
  logic [WORD_WIDTH-1:0]    head_word;
  word_flags_t              head_flags;

  // Holding register and port flip-flops
  logic                     hold_valid;
  logic [63:0]              hold_data;
  logic                     hold_first;
  logic                     hold_last;
  logic                     hold_frame_end;
  logic                     hold_buffer_end;
  logic                     take;
  logic                     refill;
  logic                     advance;
  logic                     port_frame_end;
  logic                     port_buffer_end;

  // Take a DRAIN buffer when the previous one is read
  assign job_accept = job_valid && !active;

  // Read column by column, half 0 then half 1
  assign issue      = active && reserved != 2'(QUEUE_DEPTH);
  assign final_read = tg == final_tg && column == 3'd7 && half;

  always_comb begin
    issue_flags.first      = frame_first && tg == 5'd0 && column == 3'd0 && !half;
    issue_flags.last       = column == 3'd7 && half;
    issue_flags.frame_end  = frame_last && tg == final_tg;
    issue_flags.buffer_end = tg == final_tg;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (job_accept) begin
      active <= 1'b1;
    end else if (issue && final_read) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (job_accept) begin
      buffer      <= job_buffer;
      final_tg    <= 5'(job_count - 6'd1);
      frame_first <= job_first;
      frame_last  <= job_last;
      tg          <= '0;
      column      <= '0;
      half        <= 1'b0;
    end else if (issue) begin
      half <= !half;
      if (half) begin
        column <= column + 3'd1;
        if (column == 3'd7) begin
          tg <= tg + 5'd1;
        end
      end
    end
  end

  always_comb begin
    for (int index = 0; index < BUFFERS; index++) begin
      read[index] = issue && buffer == 2'(index);
    end
  end

  assign read_half    = half;
  assign read_address = {tg, column};

  // Follow each read to its word, with a register stage on the way east
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[READ_STAGES-1:1], issue};
    end
  end

  always_ff @(posedge gated_clk) begin
    return_flags  <= {return_flags[READ_STAGES-1:1], issue_flags};
    return_buffer <= {return_buffer[READ_LATENCY-1:1], buffer};
    if (return_valid[READ_LATENCY]) begin
      return_word <= buffer_data[return_buffer[READ_LATENCY]];
    end
  end

  // Queue the words
  assign head_valid = queue_count != '0;
  assign head_word  = queue_word[queue_head];
  assign head_flags = queue_flags[queue_head];
  assign take       = hold_valid && (phy_ready || !phy_valid);
  assign refill     = head_valid && (!hold_valid || take);
  assign pop        = refill && beat == 2'd3;

  always_ff @(posedge gated_clk) begin
    if (return_valid[READ_STAGES]) begin
      queue_word[queue_tail]  <= return_word;
      queue_flags[queue_tail] <= return_flags[READ_STAGES];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      reserved    <= '0;
      beat        <= '0;
    end else begin
      if (return_valid[READ_STAGES]) begin
        queue_tail <= queue_tail == 2'(QUEUE_DEPTH - 1) ? 2'd0 : queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head == 2'(QUEUE_DEPTH - 1) ? 2'd0 : queue_head + 2'd1;
      end
      if (refill) begin
        beat <= beat + 2'd1;
      end
      queue_count <= queue_count + 2'(return_valid[READ_STAGES]) - 2'(pop);
      reserved    <= reserved + 2'(issue) - 2'(pop);
    end
  end

  // Refill the holding register, one beat of the head word at a time
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
    end else if (!hold_valid || take) begin
      hold_valid <= head_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (refill) begin
      hold_data       <= head_word[64*beat +: 64];
      hold_frame_end  <= head_flags.frame_end && head_flags.last && beat == 2'd3;
      hold_buffer_end <= head_flags.buffer_end && head_flags.last && beat == 2'd3;
    end
  end

  // Clear the framing bits in reset, so that phy_first and phy_last are known while idle
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      hold_first <= 1'b0;
      hold_last  <= 1'b0;
    end else if (refill) begin
      hold_first <= head_flags.first && beat == 2'd0;
      hold_last  <= head_flags.last && beat == 2'd3;
    end
  end

  // The port flip-flops run on the free clock, and phy_ready alone selects their next value.
  assign advance = phy_ready || !phy_valid;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      phy_valid <= 1'b0;
    end else if (advance) begin
      phy_valid <= hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      phy_data        <= hold_data;
      port_frame_end  <= hold_frame_end;
      port_buffer_end <= hold_buffer_end;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      phy_first <= 1'b0;
      phy_last  <= 1'b0;
    end else if (advance) begin
      phy_first <= hold_first;
      phy_last  <= hold_last;
    end
  end

  // Report beats taken
  always_ff @(posedge clk) begin
    if (reset) begin
      tg_sent    <= 1'b0;
      frame_sent <= 1'b0;
      drained    <= 1'b0;
    end else begin
      tg_sent    <= phy_valid && phy_ready && phy_last;
      frame_sent <= phy_valid && phy_ready && port_frame_end;
      drained    <= phy_valid && phy_ready && port_buffer_end;
    end
  end

  assign busy = active || reserved != '0 || hold_valid;

endmodule
