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
  logic [WORD_WIDTH-1:0]    returned_word;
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
  logic [63:0]              head_beat;
  word_flags_t              head_beat_flags;

  // Holding pair, port flip-flops and reports
  logic [1:0]               hold_valid;
  logic [1:0][63:0]         hold_data;
  word_flags_t [1:0]        hold_flags;
  logic                     taken;
  logic                     offer_valid;
  logic [63:0]              offer_data;
  word_flags_t              offer_flags;
  logic                     keep_second;
  logic                     refill;
  logic                     advance;
  logic                     port_valid_n;
  logic [63:0]              port_data_n;
  logic                     port_first_n;
  logic                     port_last_n;
  logic                     sent_valid;
  logic                     sent_last;
  logic                     sent_frame_end;
  logic                     sent_buffer_end;
  logic                     sent;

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

  always_comb begin
    case (return_buffer[READ_LATENCY])
      2'd1:    returned_word = buffer_data[1];
      2'd2:    returned_word = buffer_data[2];
      default: returned_word = buffer_data[0];
    endcase
  end

  always_ff @(posedge gated_clk) begin
    return_flags  <= {return_flags[READ_STAGES-1:1], issue_flags};
    return_buffer <= {return_buffer[READ_LATENCY-1:1], buffer};
    if (return_valid[READ_LATENCY]) begin
      return_word <= returned_word;
    end
  end

  // Queue the words
  always_ff @(posedge gated_clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (return_valid[READ_STAGES] && queue_tail == 2'(entry)) begin
        queue_word[entry]  <= return_word;
        queue_flags[entry] <= return_flags[READ_STAGES];
      end
    end
  end

  always_comb begin
    case (queue_head)
      2'd1: begin
        head_word  = queue_word[1];
        head_flags = queue_flags[1];
      end
      2'd2: begin
        head_word  = queue_word[2];
        head_flags = queue_flags[2];
      end
      default: begin
        head_word  = queue_word[0];
        head_flags = queue_flags[0];
      end
    endcase
  end

  always_comb begin
    case (beat)
      2'd0:    head_beat = head_word[63:0];
      2'd1:    head_beat = head_word[127:64];
      2'd2:    head_beat = head_word[191:128];
      default: head_beat = head_word[255:192];
    endcase
  end

  assign head_valid = queue_count != '0;

  always_comb begin
    head_beat_flags.first      = head_flags.first && beat == 2'd0;
    head_beat_flags.last       = head_flags.last && beat == 2'd3;
    head_beat_flags.frame_end  = head_flags.frame_end && head_flags.last && beat == 2'd3;
    head_beat_flags.buffer_end = head_flags.buffer_end && head_flags.last && beat == 2'd3;
  end

  // The holding pair learns of a taken beat one cycle late, from the taken flip-flop. While
  // taken is high, entry 0 is the beat already in the port flip-flops and entry 1 is offered.
  assign offer_valid = taken ? hold_valid[1] : hold_valid[0];
  assign offer_data  = taken ? hold_data[1] : hold_data[0];
  assign offer_flags = taken ? hold_flags[1] : hold_flags[0];
  assign keep_second = !taken && hold_valid[1];
  assign refill      = head_valid && !keep_second;
  assign pop         = refill && beat == 2'd3;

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

  // Move the offered beat to the front and refill behind it
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      hold_valid <= '0;
    end else begin
      hold_valid[0] <= offer_valid || refill;
      hold_valid[1] <= keep_second || (offer_valid && refill);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (offer_valid) begin
      hold_data[0] <= offer_data;
    end else if (refill) begin
      hold_data[0] <= head_beat;
    end
    if (offer_valid && refill) begin
      hold_data[1] <= head_beat;
    end
  end

  // Clear the framing bits in reset, so that phy_first and phy_last are known while idle
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      hold_flags <= '0;
    end else begin
      if (offer_valid) begin
        hold_flags[0] <= offer_flags;
      end else if (refill) begin
        hold_flags[0] <= head_beat_flags;
      end
      if (offer_valid && refill) begin
        hold_flags[1] <= head_beat_flags;
      end
    end
  end

  // The port flip-flops run on the free clock. phy_ready drives only their selects and the taken
  // flip-flop, because its input delay leaves about 220 ps inside the block.
  assign advance = phy_ready || !phy_valid;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      port_valid_n <= 1'b1;
      taken        <= 1'b0;
    end else begin
      if (advance) begin
        port_valid_n <= !offer_valid;
      end
      taken <= advance && offer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      port_data_n <= ~offer_data;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      port_first_n <= 1'b1;
      port_last_n  <= 1'b1;
    end else if (advance) begin
      port_first_n <= !offer_flags.first;
      port_last_n  <= !offer_flags.last;
    end
  end

  // Store the port values inverted. The library's flip-flops have only an inverted output, which
  // then drives the pin with no inverter between.
  assign phy_valid = !port_valid_n;
  assign phy_data  = ~port_data_n;
  assign phy_first = !port_first_n;
  assign phy_last  = !port_last_n;

  // Follow the beat in the port flip-flops one cycle late. It left at the last edge if a new
  // beat was taken in or phy_valid fell. On the core reset's second edge phy_valid falls
  // whatever phy_ready is, so the beat left only if phy_ready was high.
  always_ff @(posedge clk) begin
    sent_valid <= phy_valid && (phy_ready || !port_reset);
    if (taken) begin
      sent_last       <= hold_flags[0].last;
      sent_frame_end  <= hold_flags[0].frame_end;
      sent_buffer_end <= hold_flags[0].buffer_end;
    end
  end

  assign sent = sent_valid && (taken || !phy_valid);

  // Report beats taken
  assign tg_sent    = sent && sent_last;
  assign frame_sent = sent && sent_frame_end;
  assign drained    = sent && sent_buffer_end;

  assign busy = active || reserved != '0 || hold_valid != '0;

endmodule
