// Compute port of the three buffers

module jtp_compute_port
  import jtp_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,

  // Slots
  output logic                                    slot_start,

  input  logic                                    qr_request,
  input  logic [1:0]                              qr_buffer,
  input  logic [ADDR_WIDTH-1:0]                   qr_address,
  input  logic                                    qr_write,
  output logic                                    qr_grant,
  input  logic [WORD_WIDTH-1:0]                   qr_write_data,

  input  logic                                    scaler_request,
  input  logic [1:0]                              scaler_buffer,
  input  logic [ADDR_WIDTH-1:0]                   scaler_address,
  input  logic                                    scaler_write,
  output logic                                    scaler_grant,
  output logic                                    scaler_waiting,
  input  logic [WORD_WIDTH-1:0]                   scaler_write_data,

  output logic [WORD_WIDTH-1:0]                   read_data,
  output logic                                    qr_read_valid,

  // Ingest writes and buffer events, in order
  input  logic                                    ingest_valid,
  input  logic                                    ingest_close,
  input  logic                                    ingest_write,
  input  logic [1:0]                              ingest_buffer,
  input  logic                                    ingest_half,
  input  logic [1:0]                              ingest_slice,
  input  logic [ADDR_WIDTH-1:0]                   ingest_address,
  input  logic [SLICE_WIDTH-1:0]                  ingest_data,
  input  logic                                    ingest_tg_end,
  input  logic                                    ingest_last,
  output logic                                    ingest_credit,

  output logic                                    tg_written,
  output logic                                    buffer_closed,
  output logic [1:0]                              event_buffer,
  output logic                                    event_last,

  // Buffers
  output logic [BUFFERS-1:0][1:0][3:0]            access_slices,
  output logic [BUFFERS-1:0][1:0]                 access_write,
  output logic [BUFFERS-1:0][1:0]                 access_ingest,
  output logic [BUFFERS-1:0][1:0][ADDR_WIDTH-1:0] access_address,
  output logic [WORD_WIDTH-1:0]                   compute_data,
  output logic [SLICE_WIDTH-1:0]                  ingest_write_data,
  input  logic [BUFFERS-1:0][WORD_WIDTH-1:0]      buffer_data
);

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic                   close;
    logic                   write;
    logic [1:0]             buffer;
    logic                   half;
    logic [1:0]             slice;
    logic [ADDR_WIDTH-1:0]  address;
    logic [SLICE_WIDTH-1:0] data;
    logic                   tg_end;
    logic                   last;
  } ingest_entry_t;

  typedef struct packed {
    logic                  valid;
    logic                  write;
    logic                  scaler;
    logic [1:0]            buffer;
    logic [ADDR_WIDTH-1:0] address;
  } slot_t;

  logic                                slot_phase;
  slot_t                               slot_now;
  slot_t [WRITE_LATENCY+1:1]           slot_pipe;
  slot_t                               write_half0;
  slot_t                               write_half1;
  logic [READ_LATENCY:1][1:0]          read_buffer;
  logic [READ_LATENCY:1]               read_qr;
  logic [BUFFERS-1:0][1:0]             compute_busy;
  ingest_entry_t [QUEUE_DEPTH-1:0]     queue;
  logic [$clog2(QUEUE_DEPTH)-1:0]      queue_head;
  logic [$clog2(QUEUE_DEPTH)-1:0]      queue_tail;
  logic [$clog2(QUEUE_DEPTH):0]        queue_count;
  ingest_entry_t                       head;
  ingest_entry_t                       arriving;
  logic                                head_valid;
  logic                                head_issue;
  logic                                head_busy;

  // Start a slot on every other cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_phase <= 1'b0;
    end else begin
      slot_phase <= !slot_phase;
    end
  end

  assign slot_start = !slot_phase;

  // Grant the QR array first, in the cycle of the request
  assign qr_grant     = slot_start && qr_request;
  assign scaler_grant = slot_start && scaler_request && !qr_request;

  // Mark a scaler request that a slot refused. The solve leaves the next slot to it, since the
  // scaler otherwise finds too few free slots between the windows and falls behind the QR array.
  always_ff @(posedge clk) begin
    if (reset) begin
      scaler_waiting <= 1'b0;
    end else if (slot_start) begin
      scaler_waiting <= scaler_request && !scaler_grant;
    end
  end

  always_comb begin
    slot_now.valid   = qr_grant || scaler_grant;
    slot_now.scaler  = !qr_grant;
    slot_now.write   = qr_grant ? qr_write : scaler_write;
    slot_now.buffer  = qr_grant ? qr_buffer : scaler_buffer;
    slot_now.address = qr_grant ? qr_address : scaler_address;
  end

  // Carry each slot to its write-back
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= WRITE_LATENCY + 1; stage++) begin
        slot_pipe[stage].valid <= 1'b0;
      end
    end else begin
      slot_pipe[1].valid <= slot_now.valid;
      for (int stage = 2; stage <= WRITE_LATENCY + 1; stage++) begin
        slot_pipe[stage].valid <= slot_pipe[stage-1].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_pipe[1].write   <= slot_now.write;
    slot_pipe[1].scaler  <= slot_now.scaler;
    slot_pipe[1].buffer  <= slot_now.buffer;
    slot_pipe[1].address <= slot_now.address;
    for (int stage = 2; stage <= WRITE_LATENCY + 1; stage++) begin
      slot_pipe[stage].write   <= slot_pipe[stage-1].write;
      slot_pipe[stage].scaler  <= slot_pipe[stage-1].scaler;
      slot_pipe[stage].buffer  <= slot_pipe[stage-1].buffer;
      slot_pipe[stage].address <= slot_pipe[stage-1].address;
    end
  end

  assign write_half0 = slot_pipe[WRITE_LATENCY];
  assign write_half1 = slot_pipe[WRITE_LATENCY+1];

  // Halves that the units take in this cycle
  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      compute_busy[buffer][0] = (slot_now.valid && slot_now.buffer == 2'(buffer))
                             || (write_half0.valid && write_half0.write && write_half0.buffer == 2'(buffer));
      compute_busy[buffer][1] = (slot_pipe[1].valid && slot_pipe[1].buffer == 2'(buffer))
                             || (write_half1.valid && write_half1.write && write_half1.buffer == 2'(buffer));
    end
  end

  // Ingest queue
  always_comb begin
    arriving.close   = ingest_close;
    arriving.write   = ingest_write;
    arriving.buffer  = ingest_buffer;
    arriving.half    = ingest_half;
    arriving.slice   = ingest_slice;
    arriving.address = ingest_address;
    arriving.data    = ingest_data;
    arriving.tg_end  = ingest_tg_end;
    arriving.last    = ingest_last;
  end

  always_comb begin
    case (queue_head)
      2'd1:    head = queue[1];
      2'd2:    head = queue[2];
      2'd3:    head = queue[3];
      default: head = queue[0];
    endcase
  end

  always_comb begin
    head_busy = 1'b0;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      if (head.buffer == 2'(buffer)) begin
        head_busy = head.half ? compute_busy[buffer][1] : compute_busy[buffer][0];
      end
    end
  end

  assign head_valid = queue_count != '0;
  assign head_issue = head_valid && !(head.write && head_busy);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (ingest_valid && queue_tail == 2'(entry)) begin
        queue[entry] <= arriving;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head    <= '0;
      queue_tail    <= '0;
      queue_count   <= '0;
      ingest_credit <= 1'b0;
    end else begin
      if (ingest_valid) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (head_issue) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count   <= queue_count + ($clog2(QUEUE_DEPTH)+1)'(ingest_valid) - ($clog2(QUEUE_DEPTH)+1)'(head_issue);
      ingest_credit <= head_issue;
    end
  end

  // Report written tone groups and closed buffers once the write has reached the macros
  always_ff @(posedge clk) begin
    if (reset) begin
      tg_written    <= 1'b0;
      buffer_closed <= 1'b0;
    end else begin
      tg_written    <= head_issue && head.tg_end;
      buffer_closed <= head_issue && head.close;
    end
  end

  always_ff @(posedge clk) begin
    if (head_issue) begin
      event_buffer <= head.buffer;
      event_last   <= head.last;
    end
  end

  // Drive the halves of each buffer
  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      for (int half = 0; half < 2; half++) begin
        access_slices[buffer][half]  = '0;
        access_write[buffer][half]   = 1'b0;
        access_ingest[buffer][half]  = 1'b0;
        access_address[buffer][half] = head.address;
        if (compute_busy[buffer][half]) begin
          access_slices[buffer][half] = 4'b1111;
        end else if (head_issue && head.write && head.buffer == 2'(buffer) && head.half == half[0]) begin
          for (int slice = 0; slice < 4; slice++) begin
            access_slices[buffer][half][slice] = head.slice == 2'(slice);
          end
          access_write[buffer][half]  = 1'b1;
          access_ingest[buffer][half] = 1'b1;
        end
      end
      if (slot_now.valid && slot_now.buffer == 2'(buffer)) begin
        access_address[buffer][0] = slot_now.address;
      end else if (write_half0.valid && write_half0.write && write_half0.buffer == 2'(buffer)) begin
        access_address[buffer][0] = write_half0.address;
        access_write[buffer][0]   = 1'b1;
      end
      if (slot_pipe[1].valid && slot_pipe[1].buffer == 2'(buffer)) begin
        access_address[buffer][1] = slot_pipe[1].address;
      end else if (write_half1.valid && write_half1.write && write_half1.buffer == 2'(buffer)) begin
        access_address[buffer][1] = write_half1.address;
        access_write[buffer][1]   = 1'b1;
      end
    end
  end

  assign ingest_write_data = head.data;

  // Take the write data of the unit that owns the slot
  always_comb begin
    if (write_half0.valid && write_half0.write) begin
      compute_data = write_half0.scaler ? scaler_write_data : qr_write_data;
    end else begin
      compute_data = write_half1.scaler ? scaler_write_data : qr_write_data;
    end
  end

  // Return the read words from the buffer that was read
  always_ff @(posedge clk) begin
    read_buffer[1] <= slot_now.valid ? slot_now.buffer : slot_pipe[1].buffer;
    for (int stage = 2; stage <= READ_LATENCY; stage++) begin
      read_buffer[stage] <= read_buffer[stage-1];
    end
  end

  always_comb begin
    case (read_buffer[READ_LATENCY])
      2'd1:    read_data = buffer_data[1];
      2'd2:    read_data = buffer_data[2];
      default: read_data = buffer_data[0];
    endcase
  end

  // Mark the words of QR array slots
  always_ff @(posedge clk) begin
    if (reset) begin
      read_qr <= '0;
    end else begin
      read_qr[1] <= qr_grant || (slot_pipe[1].valid && !slot_pipe[1].scaler);
      for (int stage = 2; stage <= READ_LATENCY; stage++) begin
        read_qr[stage] <= read_qr[stage-1];
      end
    end
  end

  assign qr_read_valid = read_qr[READ_LATENCY];

endmodule
