// Buffer sequencer

module jtp_sequencer
  import jtp_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,

  // Ingest
  output logic                         free_valid,
  output logic [1:0]                   free_buffer,
  input  logic                         open,
  input  logic [1:0]                   open_buffer,
  input  logic                         open_first,
  input  logic [3:0][31:0]             record_limit,
  input  logic [7:0]                   record_active,
  input  logic [2:0]                   record_passes,
  input  logic                         tg_written,
  input  logic                         buffer_closed,
  input  logic [1:0]                   event_buffer,
  input  logic                         event_last,

  // QR array
  output logic                         qr_job_valid,
  output logic [1:0]                   qr_job_buffer,
  output logic [4:0]                   qr_job_tg,
  output logic [7:0]                   qr_job_active,
  input  logic                         qr_job_accept,
  input  logic                         qr_solved,
  input  logic [1:0]                   qr_solved_buffer,
  input  logic [7:0]                   qr_singular,

  // Scaler
  output logic                         scaler_job_valid,
  output logic [1:0]                   scaler_job_buffer,
  output logic [4:0]                   scaler_job_tg,
  output logic [3:0][31:0]             scaler_job_limit,
  output logic [2:0]                   scaler_job_passes,
  input  logic                         scaler_job_accept,
  input  logic                         scaler_scaled,
  input  logic [1:0]                   scaler_scaled_buffer,

  // Output
  output logic                         output_job_valid,
  output logic [1:0]                   output_job_buffer,
  output logic [5:0]                   output_job_count,
  output logic                         output_job_first,
  output logic                         output_job_last,
  input  logic                         output_job_accept,
  input  logic                         output_drained,

  output logic [7:0]                   singular,
  output logic                         output_enable
);

  typedef enum logic [1:0] {
    FREE   = 2'd0,
    OPEN   = 2'd1,
    CLOSED = 2'd2,
    DRAIN  = 2'd3
  } buffer_state_t;

  buffer_state_t [BUFFERS-1:0]   state;
  logic [BUFFERS-1:0][5:0]       written;
  logic [BUFFERS-1:0][5:0]       solved;
  logic [BUFFERS-1:0][5:0]       scaled;
  logic [BUFFERS-1:0][5:0]       qr_taken;
  logic [BUFFERS-1:0][5:0]       scaler_taken;
  logic [BUFFERS-1:0]            first;
  logic [BUFFERS-1:0]            last;
  logic [BUFFERS-1:0][3:0][31:0] limit;
  logic [BUFFERS-1:0][7:0]       active;
  logic [BUFFERS-1:0][2:0]       passes;

  logic [1:0] last_opened;
  logic [1:0] qr_buffer;
  logic [1:0] scaler_buffer;
  logic [1:0] job_buffer;
  logic [1:0] drain_buffer;

  function automatic logic [1:0] next_buffer(input logic [1:0] buffer);
    return buffer == 2'(BUFFERS - 1) ? 2'd0 : buffer + 2'd1;
  endfunction

  function automatic logic finished(input buffer_state_t buffer_state);
    return buffer_state == CLOSED || buffer_state == DRAIN;
  endfunction

  // Offer the oldest buffer, which is the next one in turn
  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid  <= 1'b0;
      free_buffer <= '0;
    end else begin
      free_valid  <= state[next_buffer(last_opened)] == FREE && !open;
      free_buffer <= next_buffer(last_opened);
    end
  end

  // Buffer states and counts
  always_ff @(posedge clk) begin
    if (reset) begin
      last_opened <= 2'(BUFFERS - 1);
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        state[buffer]   <= FREE;
        written[buffer] <= '0;
        solved[buffer]  <= '0;
        scaled[buffer]  <= '0;
        qr_taken[buffer]     <= '0;
        scaler_taken[buffer] <= '0;
      end
    end else begin
      if (open && state[open_buffer] == FREE) begin
        state[open_buffer]   <= OPEN;
        written[open_buffer] <= '0;
        solved[open_buffer]  <= '0;
        scaled[open_buffer]  <= '0;
        qr_taken[open_buffer]     <= '0;
        scaler_taken[open_buffer] <= '0;
        last_opened          <= open_buffer;
      end
      if (qr_job_valid && qr_job_accept) begin
        qr_taken[qr_buffer] <= qr_taken[qr_buffer] + 6'd1;
      end
      if (scaler_job_valid && scaler_job_accept) begin
        scaler_taken[scaler_buffer] <= scaler_taken[scaler_buffer] + 6'd1;
      end
      if (tg_written) begin
        written[event_buffer] <= written[event_buffer] + 6'd1;
      end
      if (buffer_closed) begin
        state[event_buffer] <= CLOSED;
      end
      if (qr_solved) begin
        solved[qr_solved_buffer] <= solved[qr_solved_buffer] + 6'd1;
      end
      if (scaler_scaled) begin
        scaled[scaler_scaled_buffer] <= scaled[scaler_scaled_buffer] + 6'd1;
      end
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        if (state[buffer] == CLOSED && scaled[buffer] == written[buffer]) begin
          state[buffer] <= DRAIN;
        end
      end
      if (output_drained) begin
        state[drain_buffer] <= FREE;
      end
    end
  end

  // Configuration record of each buffer
  always_ff @(posedge clk) begin
    if (open) begin
      first[open_buffer]  <= open_first;
      limit[open_buffer]  <= record_limit;
      active[open_buffer] <= record_active;
      passes[open_buffer] <= record_passes;
    end
    if (buffer_closed) begin
      last[event_buffer] <= event_last;
    end
    if (open) begin
      last[open_buffer] <= 1'b0;
    end
  end

  // Hand out tone groups in the order the buffers were opened. A pointer moves on from a buffer
  // whose jobs are all taken, or that was freed under it, and skips buffers that finished before
  // it came round again.
  always_ff @(posedge clk) begin
    if (reset) begin
      qr_buffer     <= '0;
      scaler_buffer <= '0;
      job_buffer    <= '0;
      drain_buffer  <= '0;
    end else begin
      if ((state[qr_buffer] == FREE || (finished(state[qr_buffer]) && qr_taken[qr_buffer] == written[qr_buffer]))
          && state[next_buffer(qr_buffer)] != FREE) begin
        qr_buffer <= next_buffer(qr_buffer);
      end
      if ((state[scaler_buffer] == FREE
           || (finished(state[scaler_buffer]) && scaler_taken[scaler_buffer] == written[scaler_buffer]))
          && state[next_buffer(scaler_buffer)] != FREE) begin
        scaler_buffer <= next_buffer(scaler_buffer);
      end
      if (output_job_valid && output_job_accept) begin
        job_buffer <= next_buffer(job_buffer);
      end
      if (output_drained) begin
        drain_buffer <= next_buffer(drain_buffer);
      end
    end
  end

  assign qr_job_valid  = (state[qr_buffer] == OPEN || state[qr_buffer] == CLOSED) && qr_taken[qr_buffer] < written[qr_buffer];
  assign qr_job_buffer = qr_buffer;
  assign qr_job_tg     = qr_taken[qr_buffer][4:0];
  assign qr_job_active = active[qr_buffer];

  assign scaler_job_valid  = state[scaler_buffer] != FREE && scaler_taken[scaler_buffer] < solved[scaler_buffer];
  assign scaler_job_buffer = scaler_buffer;
  assign scaler_job_tg     = scaler_taken[scaler_buffer][4:0];
  assign scaler_job_limit  = limit[scaler_buffer];
  assign scaler_job_passes = passes[scaler_buffer];

  assign output_job_valid  = state[job_buffer] == DRAIN;
  assign output_job_buffer = job_buffer;
  assign output_job_count  = written[job_buffer];
  assign output_job_first  = first[job_buffer];
  assign output_job_last   = last[job_buffer];

  // Report singular columns that were active
  always_ff @(posedge clk) begin
    if (reset) begin
      singular <= '0;
    end else begin
      singular <= qr_solved ? qr_singular & active[qr_solved_buffer] : '0;
    end
  end

  // Open the output's gate while a buffer waits to be sent
  always_comb begin
    output_enable = 1'b0;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      if (state[buffer] == DRAIN) begin
        output_enable = 1'b1;
      end
    end
  end

endmodule
