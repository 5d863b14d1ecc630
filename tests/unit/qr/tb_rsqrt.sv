// Reciprocal square root unit bench

module tb_rsqrt;
  import jtp_pkg::*;

  localparam int MAX_VECTORS = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic qr_req = 1'b0;
  logic [39:0] qr_operand = '0;
  logic scaler_req = 1'b0;
  logic [39:0] scaler_operand = '0;
  logic scaler_grant;
  logic result_valid;
  logic result_scaler;
  logic [17:0] result_mant;
  logic [4:0] result_shift;

  jtp_rsqrt dut (.*);

  always #1 clk = !clk;

  logic [63:0] vectors [0:2*MAX_VECTORS];
  int count;
  int errors = 0;
  int checked = 0;

  // Expected results by issue cycle
  int cycle = 0;
  logic expect_valid [0:1023];
  logic expect_scaler [0:1023];
  logic [22:0] expect_value [0:1023];

  always @(posedge clk) cycle <= cycle + 1;

  // Check every result against the cycle it was granted in
  always @(posedge clk) begin
    if (rst_n) begin
      int slot;
      slot = (cycle - RSQRT_LATENCY) & 1023;
      if (result_valid !== (cycle >= RSQRT_LATENCY && expect_valid[slot])) begin
        $error("cycle %0d: result_valid %b, expected %b", cycle, result_valid, expect_valid[slot]);
        errors++;
      end else if (result_valid) begin
        checked++;
        if (result_scaler !== expect_scaler[slot] ||
            {result_shift, result_mant} !== expect_value[slot]) begin
          $error("cycle %0d: got tag %b shift %0d mant %0d, expected tag %b shift %0d mant %0d",
                 cycle, result_scaler, result_shift, result_mant, expect_scaler[slot],
                 expect_value[slot][22:18], expect_value[slot][17:0]);
          errors++;
        end
      end
    end
  end

  int next_qr;
  int next_scaler;
  int scaler_index;
  logic granted = 1'b0;
  int seed;

  initial begin
    $readmemh("tests/cases/qr/rsqrt_vectors.hex", vectors);
    count = int'(vectors[0]);
    if (count <= 0 || count > MAX_VECTORS) $fatal(1, "no rsqrt vectors");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int i = 0; i < 1024; i++) expect_valid[i] = 1'b0;
    $display("tb_rsqrt: %0d vectors, seed %0d", count, seed);

    // Reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Interleave both clients, the scaler holding its request until granted
    next_qr = 0;
    next_scaler = 0;
    while (next_qr < count || next_scaler < count || scaler_req) begin
      @(negedge clk);
      if (scaler_req && granted) scaler_req = 1'b0;
      if (!scaler_req && next_scaler < count && ($urandom % 2 == 0)) begin
        scaler_req = 1'b1;
        scaler_operand = 40'(vectors[1 + 2 * next_scaler]);
        scaler_index = next_scaler;
        next_scaler++;
      end
      qr_req = next_qr < count && ($urandom % 3 != 0);
      if (qr_req) qr_operand = 40'(vectors[1 + 2 * next_qr]);
      #0.1;
      if (scaler_grant !== (scaler_req && !qr_req)) begin
        $error("scaler_grant %b with requests %b %b", scaler_grant, qr_req, scaler_req);
        errors++;
      end
      granted = scaler_grant;
      expect_valid[cycle & 1023] = qr_req || scaler_grant;
      expect_scaler[cycle & 1023] = !qr_req;
      if (qr_req) begin
        expect_value[cycle & 1023] = vectors[2 + 2 * next_qr][22:0];
        next_qr++;
        if (next_qr % 500 == 0) $display("tb_rsqrt: %0d QR operands issued, %0d checked", next_qr, checked);
      end else if (scaler_grant) begin
        expect_value[cycle & 1023] = vectors[2 + 2 * scaler_index][22:0];
      end
    end
    @(negedge clk);
    qr_req = 1'b0;
    scaler_req = 1'b0;
    expect_valid[cycle & 1023] = 1'b0;
    repeat (RSQRT_LATENCY + 2) begin
      @(negedge clk);
      expect_valid[cycle & 1023] = 1'b0;
    end
    if (checked != 2 * count) begin
      $error("%0d of %0d results checked", checked, 2 * count);
      errors++;
    end
    if (errors != 0) $fatal(1, "tb_rsqrt: FAIL with %0d errors", errors);
    $display("tb_rsqrt: PASS, %0d results", checked);
    $finish;
  end

endmodule
