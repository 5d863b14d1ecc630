// Power scaler unit bench

`timescale 1ns / 1ps

module tb_scaler;
  import jtp_pkg::*;

  parameter int LANES = 8;

  localparam int CASE_LINES = 34;
  localparam int MAX_CASES  = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic slot_start = 1'b0;

  logic         job_valid = 1'b0;
  logic         job_accept;
  logic [1:0]   job_buffer = '0;
  logic [4:0]   job_tg = '0;
  logic [127:0] job_limit = '0;
  logic [2:0]   job_passes = '0;
  logic         done_valid;
  logic [1:0]   done_buffer;
  logic [4:0]   done_tg;

  logic         cp_req;
  logic         cp_grant;
  logic [1:0]   cp_buffer;
  logic [7:0]   cp_addr;
  logic         cp_write;
  logic [255:0] cp_rdata = '0;
  logic [255:0] cp_wdata;

  logic         rs_valid;
  logic [39:0]  rs_operand;
  logic         rs_grant;
  logic         result_valid;
  logic         result_scaler;
  logic [17:0]  rs_mant;
  logic [4:0]   rs_shift;
  logic         busy;

  logic         qr_rsqrt_req = 1'b0;
  logic [39:0]  qr_rsqrt_operand = '0;

  jtp_scaler #(.LANES(LANES)) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot_start      (slot_start),
    .job_valid       (job_valid),
    .job_accept      (job_accept),
    .job_buffer      (job_buffer),
    .job_tg          (job_tg),
    .job_limit       (job_limit),
    .job_passes      (job_passes),
    .done_valid      (done_valid),
    .done_buffer     (done_buffer),
    .done_tg         (done_tg),
    .cp_req          (cp_req),
    .cp_grant        (cp_grant),
    .cp_buffer       (cp_buffer),
    .cp_addr         (cp_addr),
    .cp_write        (cp_write),
    .cp_rdata        (cp_rdata),
    .cp_wdata        (cp_wdata),
    .rs_valid        (rs_valid),
    .rs_operand      (rs_operand),
    .rs_grant        (rs_grant),
    .rs_result_valid (result_valid && result_scaler),
    .rs_mant         (rs_mant),
    .rs_shift        (rs_shift),
    .busy            (busy)
  );

  // The reciprocal square root unit, shared with a random QR array
  jtp_rsqrt u_rsqrt (
    .clk            (clk),
    .rst_n          (rst_n),
    .qr_req         (qr_rsqrt_req),
    .qr_operand     (qr_rsqrt_operand),
    .scaler_req     (rs_valid),
    .scaler_operand (rs_operand),
    .scaler_grant   (rs_grant),
    .result_valid   (result_valid),
    .result_scaler  (result_scaler),
    .result_mant    (rs_mant),
    .result_shift   (rs_shift)
  );

  always #0.347222 clk = !clk;

  // Settings
  int seed = 1;
  int port_busy = 50;
  int rsqrt_busy = 20;
  bit reset_test = 1'b0;
  bit qr_program = 1'b0;
  bit any_phase = 1'b0;
  bit stream_test = 1'b0;
  int offer_gap = PROGRAM_CYCLES * 8 / LANES;

  //--------------------------------------------------------------------------------------------
  // QR array program of 240 cycles: the windows of one tone group and the solve of the one
  // before, which takes the free slots as its own dependencies allow

  localparam int PROGRAM_CYCLES = 240;
  localparam int PROGRAM_SLOTS  = PROGRAM_CYCLES / 2;

  bit program_slot [PROGRAM_SLOTS];
  int solve_done_cycle;

  function automatic bit window_slot(input int slot);
    for (int w = 0; w < 8; w++)
      if (slot >= 15 * w && slot < 15 * w + 8 - w)
        return 1'b1;
    return 1'b0;
  endfunction

  // Issue one solve operation in the next slot that allows it, and return its cycle
  function automatic int issue(input int from, input int earliest);
    int slot;
    slot = (from > earliest ? from : earliest + 1) / 2;
    while (slot < PROGRAM_SLOTS && (window_slot(slot) || program_slot[slot]))
      slot++;
    if (slot >= PROGRAM_SLOTS)
      $fatal(1, "solve does not fit the program");
    return 2 * slot;
  endfunction

  function automatic void build_program();
    int next;
    int last_write;
    int last_term;
    int t;
    for (int slot = 0; slot < PROGRAM_SLOTS; slot++)
      program_slot[slot] = window_slot(slot);

    // Column 7 is its own term alone
    t = issue(0, 0);
    program_slot[t / 2] = 1'b1;
    last_term  = t;
    last_write = -100;
    next = t + 2;

    // Column k: own term, earlier terms, write of column k + 1, and its last term in the lanes
    for (int k = 6; k >= 0; k--) begin
      int column_last;
      t = issue(next, 0);
      program_slot[t / 2] = 1'b1;
      next = t + 2;
      for (int j = 7; j >= k + 2; j--) begin
        t = issue(next, last_write + 13);
        program_slot[t / 2] = 1'b1;
        next = t + 2;
      end
      t = issue(next, last_term + 5);
      program_slot[t / 2] = 1'b1;
      last_write = t;
      next = t + 2;

      // The lanes' own term uses the lanes but leaves the port free
      t = issue(next, last_term + 11);
      last_term = t;
      next = t + 2;
    end
    t = issue(next, last_term + 5);
    program_slot[t / 2] = 1'b1;
    solve_done_cycle = t + WRITE_LATENCY + 2;
  endfunction

  // Cycle count and slot starts
  int cycle = 0;

  always @(posedge clk) begin
    cycle      <= cycle + 1;
    slot_start <= !slot_start;
  end

  //--------------------------------------------------------------------------------------------
  // Buffer model with the compute port's slot timing

  logic [255:0] memory [3][256][2];
  logic         qr_slot = 1'b0;
  logic         grant_read [64];
  logic         grant_write [64];
  logic [1:0]   grant_buffer [64];
  logic [7:0]   grant_addr [64];
  int           errors = 0;

  assign cp_grant = cp_req && !qr_slot;

  initial begin
    for (int c = 0; c < 64; c++) begin
      grant_read[c]  = 1'b0;
      grant_write[c] = 1'b0;
    end
  end

  always @(posedge clk) begin
    int slot;
    int late;

    // The QR array takes some slots, at random or by its program
    if (!slot_start)
      qr_slot <= qr_program ? program_slot[(cycle % PROGRAM_CYCLES) / 2]
                            : ($urandom_range(99) < port_busy);

    if (cp_req && !slot_start) begin
      $error("cycle %0d: compute port request outside a slot start", cycle);
      errors++;
    end

    slot = cycle % 64;
    grant_read[slot]  <= cp_req && cp_grant;
    grant_write[slot] <= cp_req && cp_grant && cp_write;
    grant_buffer[slot] <= cp_buffer;
    grant_addr[slot]   <= cp_addr;

    // Read words arrive in t + 3 and t + 4, noise otherwise
    cp_rdata <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    for (int half = 0; half < 2; half++) begin
      late = (cycle - READ_LATENCY + 1 - half + 64) % 64;
      if (grant_read[late])
        cp_rdata <= memory[grant_buffer[late]][grant_addr[late]][half];
    end

    // Write words are taken in t + 11 and t + 12
    for (int half = 0; half < 2; half++) begin
      late = (cycle - WRITE_LATENCY - half + 64) % 64;
      if (grant_write[late])
        memory[grant_buffer[late]][grant_addr[late]][half] = cp_wdata;
    end
  end

  // A random QR array at the reciprocal square root
  always @(posedge clk) begin
    if (qr_program)
      qr_rsqrt_req <= (cycle % PROGRAM_CYCLES) % 30 == 15;
    else
      qr_rsqrt_req <= ($urandom_range(99) < rsqrt_busy);
    qr_rsqrt_operand <= {$urandom, $urandom};
  end

  //--------------------------------------------------------------------------------------------
  // Checks on the ports

  always @(negedge clk) begin
    if (!rst_n) begin
      if (done_valid) begin
        $error("cycle %0d: done_valid during reset", cycle);
        errors++;
      end
    end else if (done_valid && !busy) begin
      $error("cycle %0d: done_valid while busy is low", cycle);
      errors++;
    end
  end

  //--------------------------------------------------------------------------------------------
  // Cases

  logic [255:0] vectors [0:1 + MAX_CASES * CASE_LINES];
  int           case_count;
  int           longest = 0;

  function automatic longint point_power(input int buffer, input int tg, input int point);
    longint total;
    total = 0;
    for (int column = 0; column < 8; column++)
      for (int row = 4 * point; row < 4 * point + 4; row++) begin
        logic [31:0]        element;
        logic signed [15:0] real_part;
        logic signed [15:0] imag_part;
        element   = memory[buffer][8 * tg + column][row / 8][32 * (row % 8) +: 32];
        real_part = element[15:0];
        imag_part = element[31:16];
        total += longint'(real_part) * real_part + longint'(imag_part) * imag_part;
      end
    return total;
  endfunction

  task automatic fill(input int number, input int buffer, input int tg);
    int base;
    base = 1 + number * CASE_LINES;
    for (int column = 0; column < 8; column++)
      for (int half = 0; half < 2; half++)
        memory[buffer][8 * tg + column][half] = vectors[base + 1 + 2 * column + half];
  endtask

  task automatic check(input int number, input int buffer, input int tg);
    int base;
    base = 1 + number * CASE_LINES;
    for (int column = 0; column < 8; column++)
      for (int half = 0; half < 2; half++)
        if (memory[buffer][8 * tg + column][half] !== vectors[base + 17 + 2 * column + half]) begin
          $error("case %0d: column %0d half %0d is %h, expected %h", number, column, half,
                 memory[buffer][8 * tg + column][half], vectors[base + 17 + 2 * column + half]);
          errors++;
        end
    for (int point = 0; point < 4; point++) begin
      longint limit;
      limit = 16 * longint'(vectors[base][32 * point +: 32]);
      if (point_power(buffer, tg, point) > limit) begin
        $error("case %0d: access point %0d has power %0d over its limit %0d", number, point,
               point_power(buffer, tg, point), limit);
        errors++;
      end
    end
  endtask

  // Count the jobs taken, on the edges that take them
  int accepted = 0;

  always @(posedge clk)
    if (job_valid && job_accept)
      accepted <= accepted + 1;

  // Run one job and return its cycles from accept to done
  task automatic run_job(input int number, input int buffer, input int tg, input bit at_once,
                         output int cycles);
    int base;
    int start;
    int taken;
    base = 1 + number * CASE_LINES;
    taken = accepted;

    // Stimulus changes at falling edges, and the job is taken at the next rising edge
    if (!at_once)
      @(negedge clk);

    // The sequencer offers a job just after the QR array reports its solve
    if (qr_program && !at_once) begin
      int phase;
      phase = any_phase ? $urandom_range(PROGRAM_CYCLES - 1)
                        : (solve_done_cycle + $urandom_range(3)) % PROGRAM_CYCLES;
      while ((cycle - 1) % PROGRAM_CYCLES != phase)
        @(negedge clk);
    end
    job_valid  <= 1'b1;
    job_buffer <= 2'(buffer);
    job_tg     <= 5'(tg);
    job_limit  <= vectors[base][127:0];
    job_passes <= vectors[base][130:128];
    wait (accepted != taken);
    @(negedge clk);
    start = cycle;

    // Nothing of the job is read after the accept
    job_valid  <= 1'b0;
    job_buffer <= 2'($urandom);
    job_tg     <= 5'($urandom);
    job_limit  <= {$urandom, $urandom, $urandom, $urandom};
    job_passes <= 3'($urandom);
    @(negedge clk);
    while (!done_valid) begin
      if (!busy) begin
        $error("case %0d: busy low during the job", number);
        errors++;
      end
      if (cycle - start > 4000) begin
        $error("case %0d: no done_valid after 4000 cycles", number);
        errors++;
        break;
      end
      @(negedge clk);
    end
    cycles = cycle - start;
    if (accepted != taken + 1) begin
      $error("case %0d: %0d jobs taken for one", number, accepted - taken);
      errors++;
    end
    if (done_buffer !== 2'(buffer) || done_tg !== 5'(tg)) begin
      $error("case %0d: done names buffer %0d tone group %0d", number, done_buffer, done_tg);
      errors++;
    end
  endtask

  // Mark the neighbours of a tone group, so that a stray write shows
  task automatic mark(input int buffer, input int tg);
    for (int address = 0; address < 256; address++)
      if (address / 8 != tg)
        for (int half = 0; half < 2; half++)
          memory[buffer][address][half] = {8{address[7:0], 7'd0, half[0], 16'hA5C3}};
  endtask

  task automatic check_marks(input int buffer, input int tg);
    for (int address = 0; address < 256; address++)
      if (address / 8 != tg)
        for (int half = 0; half < 2; half++)
          if (memory[buffer][address][half] !== {8{address[7:0], 7'd0, half[0], 16'hA5C3}}) begin
            $error("address %0d half %0d of buffer %0d was written", address, half, buffer);
            errors++;
          end
  endtask

  // Count finished jobs and the cycles of the first and the last, and check that each done names
  // the oldest job taken and not yet done
  int done_count = 0;
  int first_done = 0;
  int last_done = 0;
  logic [6:0] pending_jobs [$];

  always @(posedge clk) begin
    if (!rst_n)
      pending_jobs.delete();
    if (rst_n && done_valid) begin
      if (done_count == 0)
        first_done <= cycle;
      last_done  <= cycle;
      done_count <= done_count + 1;
      if (pending_jobs.size() == 0) begin
        $error("cycle %0d: done_valid without a job", cycle);
        errors++;
      end else if ({done_buffer, done_tg} !== pending_jobs.pop_front()) begin
        $error("cycle %0d: done names buffer %0d tone group %0d out of order", cycle, done_buffer,
               done_tg);
        errors++;
      end
    end
    if (rst_n && job_valid && job_accept)
      pending_jobs.push_back({job_buffer, job_tg});
  end

  // Offer the four-pass cases at the QR array's rate, and back to back once the scaler falls
  // behind, then check every tone group and report the mean interval between done pulses
  task automatic stream();
    int numbers [$];
    int offer;
    int done_before;
    for (int number = 0; number < case_count; number++)
      if (vectors[1 + number * CASE_LINES][130:128] >= 3'd4)
        numbers.push_back(number);
    for (int round = 0; round < 2; round++)
      foreach (numbers[i])
        if (round == 0)
          fill(numbers[i], i % 3, i / 3);
    done_before = done_count;

    while (qr_program && (cycle - 1) % PROGRAM_CYCLES != solve_done_cycle)
      @(negedge clk);
    offer = cycle;
    foreach (numbers[i]) begin
      int taken;
      int base;
      base = 1 + numbers[i] * CASE_LINES;
      while (cycle < offer + offer_gap * i)
        @(negedge clk);
      taken = accepted;
      job_valid  <= 1'b1;
      job_buffer <= 2'(i % 3);
      job_tg     <= 5'(i / 3);
      job_limit  <= vectors[base][127:0];
      job_passes <= vectors[base][130:128];
      wait (accepted != taken);
      @(negedge clk);
      job_valid <= 1'b0;
    end

    while (done_count - done_before < numbers.size() && cycle < offer + 800 * numbers.size())
      @(negedge clk);
    repeat (14) @(negedge clk);
    if (done_count - done_before != numbers.size()) begin
      $error("stream: %0d of %0d jobs done", done_count - done_before, numbers.size());
      errors++;
    end
    foreach (numbers[i])
      check(numbers[i], i % 3, i / 3);
    $display("scaler bench: %0d four-pass jobs streamed, offered %0d cycles apart", numbers.size(),
             offer_gap);
    $display("FIGURE scaler_interval %0d", (last_done - first_done) / (numbers.size() - 1));
  endtask

  initial begin
    int cycles;
    int buffer;
    int tg;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("port_busy=%d", port_busy));
    void'($value$plusargs("rsqrt_busy=%d", rsqrt_busy));
    reset_test = $test$plusargs("reset_test");
    qr_program = $test$plusargs("qr_program");
    any_phase  = $test$plusargs("any_phase");
    stream_test = $test$plusargs("stream");
    void'($value$plusargs("offer_gap=%d", offer_gap));
    build_program();
    if (qr_program)
      $display("scaler bench: QR program replayed, solve done in cycle %0d of %0d", solve_done_cycle,
               PROGRAM_CYCLES);
    void'($urandom(seed));
    $readmemh("tests/cases/scaler/scaler_vectors.hex", vectors);
    case_count = int'(vectors[0]);
    $display("scaler bench: %0d lanes, %0d cases, seed %0d, port %0d%% busy, rsqrt %0d%% busy",
             LANES, case_count, seed, port_busy, rsqrt_busy);

    repeat (6) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    if (reset_test) begin
      // Cut a job at a random cycle, then run a full job
      buffer = $urandom_range(2);
      tg     = $urandom_range(31);
      fill(3, buffer, tg);
      @(negedge clk);
      job_valid  <= 1'b1;
      job_buffer <= 2'(buffer);
      job_tg     <= 5'(tg);
      job_limit  <= vectors[1 + 3 * CASE_LINES][127:0];
      job_passes <= vectors[1 + 3 * CASE_LINES][130:128];
      @(negedge clk);
      job_valid <= 1'b0;
      repeat ($urandom_range(200, 1)) @(negedge clk);
      $display("scaler bench: reset at cycle %0d", cycle);
      rst_n <= 1'b0;
      repeat (4) @(negedge clk);
      if (busy || cp_req || rs_valid || done_valid || job_accept) begin
        $error("scaler active or accepting in reset");
        errors++;
      end

      // The first job comes with the first rising edge out of reset
      rst_n <= 1'b1;
    end

    if (stream_test)
      stream();

    for (int number = 0; number < case_count && !stream_test; number++) begin
      buffer = $urandom_range(2);
      tg     = $urandom_range(31);
      mark(buffer, tg);
      fill(number, buffer, tg);
      run_job(number, buffer, tg, reset_test && number == 0, cycles);
      repeat (14) @(negedge clk);
      check(number, buffer, tg);
      check_marks(buffer, tg);
      if (cycles > longest)
        longest = cycles;
      $display("scaler bench: case %0d passes %0d took %0d cycles", number,
               vectors[1 + number * CASE_LINES][130:128], cycles);
    end

    if (!stream_test)
      $display("FIGURE scaler_cycles %0d", longest);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $error("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
