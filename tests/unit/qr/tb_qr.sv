// QR array unit bench

module tb_qr #(
  parameter int LANES = 8
);
  import jtp_pkg::*;

  localparam int MAX_CASES = 64;
  localparam int CASE_WORDS = 257;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic slot_start = 1'b0;

  logic job_valid = 1'b0;
  logic job_accept;
  logic [1:0] job_buffer = '0;
  logic [4:0] job_tg = '0;
  logic [7:0] job_active = '0;
  logic done_valid;
  logic [1:0] done_buffer;
  logic [4:0] done_tg;
  logic [7:0] done_singular;
  logic cp_req;
  logic cp_grant;
  logic cp_yield = 1'b0;
  logic [1:0] cp_buffer;
  logic [7:0] cp_addr;
  logic cp_write;
  logic cp_rvalid;
  logic [255:0] cp_rdata;
  logic [255:0] cp_wdata;
  logic rsqrt_req;
  logic [39:0] rsqrt_operand;
  logic scaler_req = 1'b0;
  logic [39:0] scaler_operand = '0;
  logic scaler_grant;
  logic rsqrt_valid;
  logic rsqrt_scaler;
  logic [17:0] rsqrt_mant;
  logic [4:0] rsqrt_shift;
  logic busy;

  jtp_qr #(.LANES(LANES)) dut (
    .clk, .rst_n, .slot_start,
    .job_valid, .job_accept, .job_buffer, .job_tg, .job_active,
    .done_valid, .done_buffer, .done_tg, .done_singular,
    .cp_req, .cp_grant, .cp_yield, .cp_buffer, .cp_addr, .cp_write, .cp_rvalid, .cp_rdata, .cp_wdata,
    .rsqrt_req, .rsqrt_operand, .rsqrt_valid, .rsqrt_scaler, .rsqrt_mant, .rsqrt_shift,
    .busy
  );

  jtp_rsqrt u_rsqrt (
    .clk, .rst_n,
    .qr_req (rsqrt_req), .qr_operand (rsqrt_operand),
    .scaler_req, .scaler_operand, .scaler_grant,
    .result_valid (rsqrt_valid), .result_scaler (rsqrt_scaler),
    .result_mant (rsqrt_mant), .result_shift (rsqrt_shift)
  );

  always #1 clk = !clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    slot_start <= rst_n ? !slot_start : 1'b0;
  end

  // Ask the solve to give up slots at random, as a waiting scaler does
  int yield_pct = 0;
  initial void'($value$plusargs("yield=%d", yield_pct));

  always @(posedge clk) begin
    cp_yield <= ($urandom % 100) < yield_pct;
  end

  // Behavioural buffers, half 0 and half 1 of every address
  logic [255:0] memory [3][2][256];

  // Compute port: reads sampled at t + 1 and t + 2, writes committed after t + 12 and t + 13
  logic port_read [64];
  logic port_write [64];
  logic [1:0] port_buffer [64];
  logic [7:0] port_addr [64];
  logic [255:0] read_word [64];

  assign cp_grant = cp_req;

  always @(posedge clk) begin
    int now;
    now = cycle;
    if (rst_n) begin
      if (cp_req && !slot_start) begin
        $error("cycle %0d: request outside a slot start", now);
        errors++;
      end
    end
    port_read[(now + 20) % 64] <= 1'b0;
    port_write[(now + 20) % 64] <= 1'b0;
    if (rst_n && cp_req && slot_start) begin
      port_read[now % 64] <= 1'b1;
      port_write[now % 64] <= cp_write;
      port_buffer[now % 64] <= cp_buffer;
      port_addr[now % 64] <= cp_addr;
    end
  end

  always @(posedge clk) begin
    int t;
    // Sample half 0 one cycle and half 1 two cycles after the slot start
    t = (cycle - 1 + 64) % 64;
    if (port_read[t]) read_word[(t + 3) % 64] <= memory[port_buffer[t]][0][port_addr[t]];
    t = (cycle - 2 + 64) % 64;
    if (port_read[t]) read_word[(t + 4) % 64] <= memory[port_buffer[t]][1][port_addr[t]];

    // Take the write words at t + 11 and t + 12 and commit them a cycle later
    t = (cycle - 12 + 64) % 64;
    if (port_write[t]) memory[port_buffer[t]][0][port_addr[t]] <= held_h0[t];
    t = (cycle - 13 + 64) % 64;
    if (port_write[t]) memory[port_buffer[t]][1][port_addr[t]] <= held_h1[t];
  end

  logic [255:0] held_h0 [64];
  logic [255:0] held_h1 [64];

  always @(posedge clk) begin
    int t;
    t = (cycle - 11 + 64) % 64;
    if (port_write[t]) held_h0[t] <= cp_wdata;
    t = (cycle - 12 + 64) % 64;
    if (port_write[t]) held_h1[t] <= cp_wdata;
  end

  always_comb begin
    int t3;
    int t4;
    t3 = (cycle - 3 + 64) % 64;
    t4 = (cycle - 4 + 64) % 64;
    cp_rvalid = port_read[t3] || port_read[t4];
    cp_rdata = port_read[t3] ? read_word[cycle % 64] : port_read[t4] ? read_word[cycle % 64] : 'x;
  end

  // Scaler traffic at the square-root unit
  always @(posedge clk) begin
    if (scaler_req && scaler_grant) scaler_req <= 1'b0;
    else if (!scaler_req && ($urandom % 4 == 0)) begin
      scaler_req <= 1'b1;
      scaler_operand <= 40'({$urandom, $urandom});
    end
  end

  // Control outputs are known from the first reset edge on, and quiet while the reset is low
  always @(posedge clk) begin
    if (cycle >= 2 && $isunknown({job_accept, done_valid, cp_req, rsqrt_req, busy})) begin
      $error("cycle %0d: unknown control output", cycle);
      errors++;
    end
    if (cycle >= 2 && !rst_n && (job_accept || done_valid)) begin
      $error("cycle %0d: job taken or done reported in reset", cycle);
      errors++;
    end
  end

  // Tone groups
  logic [31:0] vectors [0:MAX_CASES*CASE_WORDS];
  int count;
  int issued;
  int solved;
  int done_cycles [MAX_CASES];
  int overlapped = 0;
  int gap;
  int reset_at;
  int first;
  int report_limit;
  int seed;

  function automatic logic [1:0] case_buffer(input int n);
    return 2'(n % 3);
  endfunction

  function automatic logic [4:0] case_tg(input int n);
    return 5'((n / 3 * 7 + n % 3) % 32);
  endfunction

  task automatic reload_cases(input int from);
    for (int n = from; n < count; n++) begin
      for (int c = 0; c < 8; c++) begin
        for (int h = 0; h < 2; h++) begin
          logic [255:0] value;
          for (int r = 0; r < 8; r++) begin
            value[32*r +: 32] = vectors[1 + n * CASE_WORDS + 1 + c * 16 + h * 8 + r];
          end
          memory[case_buffer(n)][h][{case_tg(n), 3'(c)}] = value;
        end
      end
    end
  endtask

  task automatic check_case(input int n);
    int bad;
    bad = 0;
    for (int c = 0; c < 8; c++) begin
      for (int h = 0; h < 2; h++) begin
        for (int r = 0; r < 8; r++) begin
          logic [31:0] got;
          logic [31:0] want;
          got = memory[case_buffer(n)][h][{case_tg(n), 3'(c)}][32*r +: 32];
          want = vectors[1 + n * CASE_WORDS + 129 + c * 16 + h * 8 + r];
          if (got !== want) begin
            if (bad < report_limit) $error("cycle %0d: tone group %0d column %0d row %0d: got %h, expected %h", cycle, n, c, h * 8 + r, got, want);
            bad++;
          end
        end
      end
    end
    if (bad != 0) errors++;
  endtask

  // Check every solved tone group in order, three cycles after its report
  int check_at [MAX_CASES];

  always @(posedge clk) begin
    for (int n = 0; n < MAX_CASES; n++) begin
      if (check_at[n] == cycle) check_case(n);
    end
    if (done_valid && rst_n) begin
      logic [7:0] want_singular;
      want_singular = vectors[1 + solved * CASE_WORDS][15:8];
      if (done_buffer !== case_buffer(solved) || done_tg !== case_tg(solved)) begin
        $error("done %0d: buffer %0d tone group %0d, expected %0d %0d", solved, done_buffer, done_tg,
               case_buffer(solved), case_tg(solved));
        errors++;
      end
      if (done_singular !== want_singular) begin
        $error("done %0d: singular %b, expected %b", solved, done_singular, want_singular);
        errors++;
      end
      if (issued > solved + 1) overlapped++;
      done_cycles[solved] = cycle;
      check_at[solved] = cycle + 3;
      solved++;
      if (solved % 5 == 0) $display("tb_qr: %0d tone groups solved at cycle %0d", solved, cycle);
    end
  end

  initial begin
    $readmemh("tests/cases/qr/qr_vectors.hex", vectors);
    count = int'(vectors[0]);
    if (count <= 0 || count > MAX_CASES) $fatal(1, "no QR vectors");
    if (!$value$plusargs("gap=%d", gap)) gap = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("report=%d", report_limit)) report_limit = 4;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("tb_qr: %0d lanes, %0d tone groups, job gap %0d", LANES, count, gap);
    reload_cases(0);
    for (int n = 0; n < MAX_CASES; n++) check_at[n] = -1;
    if (!$value$plusargs("first=%d", first)) first = 0;
    issued = first;
    solved = first;

    repeat (6) @(negedge clk);
    rst_n = 1'b1;

    // Offer every job as soon as the previous one is taken
    while (issued < count) begin
      @(negedge clk);

      // A reset in mid-traffic drops the tone groups in flight, which are then offered again
      if (reset_at > 0 && cycle >= reset_at) begin
        $display("tb_qr: reset at cycle %0d with %0d tone groups taken and %0d solved", cycle, issued, solved);
        reset_at = 0;
        rst_n = 1'b0;
        job_valid = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (16) @(negedge clk);
        if (busy) begin
          $error("busy after the reset with no job");
          errors++;
        end
        reload_cases(solved);
        issued = solved;
        continue;
      end

      if (!job_valid) begin
        if (gap > 0) repeat ($urandom % (gap + 1)) @(negedge clk);
        job_valid = 1'b1;
        job_buffer = case_buffer(issued);
        job_tg = case_tg(issued);
        job_active = vectors[1 + issued * CASE_WORDS][7:0];
      end
      @(posedge clk);
      if (job_accept && job_valid) begin
        issued++;
        #0.1;
        job_valid = 1'b0;
      end
    end

    fork
      wait (solved == count);
      begin
        repeat ((4096 / LANES) * count + 2000) @(posedge clk);
        $error("time-out with %0d of %0d tone groups solved", solved, count);
        errors++;
      end
    join_any
    repeat (8) @(posedge clk);

    if (busy) begin
      $error("busy after the last tone group");
      errors++;
    end
    // Steady state over the second half of the run. The last solve runs alone, so it is left out.
    if (solved == count && count - first > 8) begin
      int from;
      from = first + (count - first) / 2;
      $display("tb_qr: cycles per tone group %0d.%02d (tone groups %0d to %0d, jobs always waiting when gap is 0)",
               (done_cycles[count - 2] - done_cycles[from]) / (count - 2 - from),
               (done_cycles[count - 2] - done_cycles[from]) * 100 / (count - 2 - from) % 100, from, count - 2);
    end
    $display("tb_qr: %0d of %0d tone groups solved after the next one was taken", overlapped, solved - first);
    if (errors != 0) $fatal(1, "tb_qr: FAIL with %0d errors", errors);
    $display("tb_qr: PASS, %0d tone groups", solved);
    $finish;
  end

endmodule
