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

  buffer_state_t    free_state;
  buffer_state_t    qr_state;
  buffer_state_t    qr_next_state;
  logic [5:0]       qr_count;
  logic [5:0]       qr_written;
  logic [7:0]       qr_active;
  buffer_state_t    sc_state;
  buffer_state_t    sc_next_state;
  logic [5:0]       sc_count;
  logic [5:0]       sc_written;
  logic [5:0]       sc_solved;
  logic [3:0][31:0] sc_limit;
  logic [2:0]       sc_passes;
  buffer_state_t    job_state;
  logic [5:0]       job_written;
  logic             job_first;
  logic             job_last;
  logic [7:0]       solved_active;

  function automatic logic [1:0] next_buffer(input logic [1:0] buffer);
    return buffer == 2'(BUFFERS - 1) ? 2'd0 : buffer + 2'd1;
  endfunction

  function automatic logic finished(input buffer_state_t buffer_state);
    return buffer_state == CLOSED || buffer_state == DRAIN;
  endfunction

  // Select the records that the pointers name
  always_comb begin
    free_state    = state[0];
    qr_state      = state[0];
    qr_next_state = state[1];
    qr_count      = qr_taken[0];
    qr_written    = written[0];
    qr_active     = active[0];
    sc_state      = state[0];
    sc_next_state = state[1];
    sc_count      = scaler_taken[0];
    sc_written    = written[0];
    sc_solved     = solved[0];
    sc_limit      = limit[0];
    sc_passes     = passes[0];
    job_state     = state[0];
    job_written   = written[0];
    job_first     = first[0];
    job_last      = last[0];
    solved_active = active[0];
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      if (next_buffer(last_opened) == 2'(buffer)) begin
        free_state = state[buffer];
      end
      if (qr_buffer == 2'(buffer)) begin
        qr_state   = state[buffer];
        qr_count   = qr_taken[buffer];
        qr_written = written[buffer];
        qr_active  = active[buffer];
      end
      if (next_buffer(qr_buffer) == 2'(buffer)) begin
        qr_next_state = state[buffer];
      end
      if (scaler_buffer == 2'(buffer)) begin
        sc_state   = state[buffer];
        sc_count   = scaler_taken[buffer];
        sc_written = written[buffer];
        sc_solved  = solved[buffer];
        sc_limit   = limit[buffer];
        sc_passes  = passes[buffer];
      end
      if (next_buffer(scaler_buffer) == 2'(buffer)) begin
        sc_next_state = state[buffer];
      end
      if (job_buffer == 2'(buffer)) begin
        job_state   = state[buffer];
        job_written = written[buffer];
        job_first   = first[buffer];
        job_last    = last[buffer];
      end
      if (qr_solved_buffer == 2'(buffer)) begin
        solved_active = active[buffer];
      end
    end
  end

  // Offer the oldest buffer, which is the next one in turn
  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid  <= 1'b0;
      free_buffer <= '0;
    end else begin
      free_valid  <= free_state == FREE && !open;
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
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        if (open && open_buffer == 2'(buffer) && state[buffer] == FREE) begin
          state[buffer]        <= OPEN;
          written[buffer]      <= '0;
          solved[buffer]       <= '0;
          scaled[buffer]       <= '0;
          qr_taken[buffer]     <= '0;
          scaler_taken[buffer] <= '0;
          last_opened          <= 2'(buffer);
        end
        if (qr_job_valid && qr_job_accept && qr_buffer == 2'(buffer)) begin
          qr_taken[buffer] <= qr_taken[buffer] + 6'd1;
        end
        if (scaler_job_valid && scaler_job_accept && scaler_buffer == 2'(buffer)) begin
          scaler_taken[buffer] <= scaler_taken[buffer] + 6'd1;
        end
        if (tg_written && event_buffer == 2'(buffer)) begin
          written[buffer] <= written[buffer] + 6'd1;
        end
        if (buffer_closed && event_buffer == 2'(buffer)) begin
          state[buffer] <= CLOSED;
        end
        if (qr_solved && qr_solved_buffer == 2'(buffer)) begin
          solved[buffer] <= solved[buffer] + 6'd1;
        end
        if (scaler_scaled && scaler_scaled_buffer == 2'(buffer)) begin
          scaled[buffer] <= scaled[buffer] + 6'd1;
        end
      end
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        if (state[buffer] == CLOSED && scaled[buffer] == written[buffer]) begin
          state[buffer] <= DRAIN;
        end
      end
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        if (output_drained && drain_buffer == 2'(buffer)) begin
          state[buffer] <= FREE;
        end
      end
    end
  end

  // Configuration record of each buffer
  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      if (open && open_buffer == 2'(buffer)) begin
        first[buffer]  <= open_first;
        limit[buffer]  <= record_limit;
        active[buffer] <= record_active;
        passes[buffer] <= record_passes;
      end
      if (buffer_closed && event_buffer == 2'(buffer)) begin
        last[buffer] <= event_last;
      end
      if (open && open_buffer == 2'(buffer)) begin
        last[buffer] <= 1'b0;
      end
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
      if ((qr_state == FREE || (finished(qr_state) && qr_count == qr_written)) && qr_next_state != FREE) begin
        qr_buffer <= next_buffer(qr_buffer);
      end
      if ((sc_state == FREE || (finished(sc_state) && sc_count == sc_written)) && sc_next_state != FREE) begin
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

  assign qr_job_valid  = (qr_state == OPEN || qr_state == CLOSED) && qr_count < qr_written;
  assign qr_job_buffer = qr_buffer;
  assign qr_job_tg     = qr_count[4:0];
  assign qr_job_active = qr_active;

  assign scaler_job_valid  = sc_state != FREE && sc_count < sc_solved;
  assign scaler_job_buffer = scaler_buffer;
  assign scaler_job_tg     = sc_count[4:0];
  assign scaler_job_limit  = sc_limit;
  assign scaler_job_passes = sc_passes;

  assign output_job_valid  = job_state == DRAIN;
  assign output_job_buffer = job_buffer;
  assign output_job_count  = job_written;
  assign output_job_first  = job_first;
  assign output_job_last   = job_last;

  // Report singular columns that were active
  always_ff @(posedge clk) begin
    if (reset) begin
      singular <= '0;
    end else begin
      singular <= qr_solved ? qr_singular & solved_active : '0;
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
