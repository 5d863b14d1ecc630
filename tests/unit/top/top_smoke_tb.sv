// Top-level smoke bench

`timescale 1ps / 1ps

module top_smoke_tb;

  localparam int CLK_PS     = 694;
  localparam int MAX_BEATS  = 8192;
  localparam int WATCHDOG   = 400000;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
  logic        irq;
  logic        csi_tvalid = 1'b0;
  logic        csi_tready;
  logic [63:0] csi_tdata = '0;
  logic        csi_tlast = 1'b0;
  logic [1:0]  csi_tuser = '0;
  logic        phy_valid;
  logic        phy_ready = 1'b0;
  logic [63:0] phy_data;
  logic        phy_first;
  logic        phy_last;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [7:0]  axil_awaddr = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [7:0]  axil_araddr = '0;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic [15:0] scan_out;

  jtp_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .aclk         (aclk),
    .aresetn      (aresetn),
    .irq          (irq),
    .csi_tvalid   (csi_tvalid),
    .csi_tready   (csi_tready),
    .csi_tdata    (csi_tdata),
    .csi_tlast    (csi_tlast),
    .csi_tuser    (csi_tuser),
    .phy_valid    (phy_valid),
    .phy_ready    (phy_ready),
    .phy_data     (phy_data),
    .phy_first    (phy_first),
    .phy_last     (phy_last),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (1'b0),
    .scan_in      (16'h0),
    .scan_out     (scan_out)
  );

  // Clocks, aclk rising with every other clk edge
  always #(CLK_PS / 2) clk = !clk;
  always #(CLK_PS) aclk = !aclk;

  // Vectors
  logic [67:0] csi_vectors [MAX_BEATS];
  logic [67:0] phy_vectors [MAX_BEATS];
  string       directory;
  int          csi_count;
  int          phy_count;
  int          tg_expected;
  int          frame_expected;
  int          status_expected;
  int          commit_beat [8];
  int          commit_drain [8];
  logic [31:0] commit_value [8][8];
  int          commit_count;
  int          errors = 0;
  int          received = 0;
  int          ready_percent = 70;
  bit          ready_toggle;
  int          valid_percent = 80;
  int          seed = 1;
  int          unused;

  task automatic load_vectors();
    int handle;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/infra/smoke";
    end
    unused = $value$plusargs("seed=%d", seed);
    unused = $value$plusargs("ready=%d", ready_percent);
    unused = $value$plusargs("valid=%d", valid_percent);
    ready_toggle = $test$plusargs("toggle");
    $readmemh({directory, "/csi.hex"}, csi_vectors);
    $readmemh({directory, "/phy.hex"}, phy_vectors);
    handle = $fopen({directory, "/summary.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "missing %s/summary.txt", directory);
    end
    unused = $fscanf(handle, "%h %h %h %h %h", csi_count, phy_count, tg_expected, frame_expected, status_expected);
    $fclose(handle);
    commit_count = 0;
    handle = $fopen({directory, "/commits.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "missing %s/commits.txt", directory);
    end
    while ($fscanf(handle, "%h %h %h %h %h %h %h %h %h", commit_beat[commit_count],
                   commit_value[commit_count][0], commit_value[commit_count][1],
                   commit_value[commit_count][2], commit_value[commit_count][3],
                   commit_value[commit_count][4], commit_value[commit_count][5],
                   commit_value[commit_count][6], commit_drain[commit_count]) == 9) begin
      commit_count++;
    end
    $fclose(handle);
    $display("smoke: %0d CSI beats, %0d PHY beats, %0d commits from %s", csi_count, phy_count, commit_count, directory);
  endtask

  // AXI4-Lite accesses, driven and sampled on the falling edge
  task automatic register_write(input logic [7:0] address, input logic [31:0] value);
    @(negedge aclk);
    axil_awvalid = 1'b1;
    axil_awaddr  = address;
    axil_wvalid  = 1'b1;
    axil_wdata   = value;
    axil_wstrb   = 4'hF;
    axil_bready  = 1'b1;
    while (!axil_awready) @(negedge aclk);
    @(negedge aclk);
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    while (!axil_bvalid) @(negedge aclk);
    @(negedge aclk);
    axil_bready = 1'b0;
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    @(negedge aclk);
    axil_arvalid = 1'b1;
    axil_araddr  = address;
    axil_rready  = 1'b1;
    while (!axil_arready) @(negedge aclk);
    @(negedge aclk);
    axil_arvalid = 1'b0;
    while (!axil_rvalid) @(negedge aclk);
    value = axil_rdata;
    @(negedge aclk);
    axil_rready = 1'b0;
  endtask

  task automatic commit(input int index);
    logic [31:0] value;
    for (int limit = 0; limit < 4; limit++) begin
      register_write(8'h10 + 8'(4 * limit), commit_value[index][limit]);
    end
    register_write(8'h20, commit_value[index][4]);
    register_write(8'h24, commit_value[index][5]);
    register_write(8'h28, commit_value[index][6]);
    register_write(8'h08, 32'h1);
    do register_read(8'h08, value); while (value[0]);
    $display("smoke: commit %0d done at %0t", index, $time);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) begin
      $error("%s reads %h, expected %h", name, value, expected);
      errors++;
    end else begin
      $display("smoke: %s = %h", name, value);
    end
  endtask

  // Send the CSI beats with random gaps, pausing for each commit
  task automatic send_stream();
    int next_commit = 0;
    for (int index = 0; index < csi_count; index++) begin
      if (next_commit < commit_count && commit_beat[next_commit] == index) begin
        @(negedge clk);
        csi_tvalid = 1'b0;
        for (int wait_cycles = 0; received < commit_drain[next_commit]; wait_cycles++) begin
          if (wait_cycles == WATCHDOG) begin
            $error("watchdog: %0d of %0d PHY beats before commit %0d", received, commit_drain[next_commit], next_commit);
            errors++;
            break;
          end
          @(negedge clk);
        end
        repeat (50) @(negedge clk);
        commit(next_commit);
        next_commit++;
      end
      @(negedge clk);
      while ($urandom_range(99) >= valid_percent) begin
        csi_tvalid = 1'b0;
        @(negedge clk);
      end
      csi_tvalid = 1'b1;
      csi_tdata  = csi_vectors[index][63:0];
      csi_tlast  = csi_vectors[index][64];
      csi_tuser  = csi_vectors[index][66:65];
      while (!csi_tready) @(negedge clk);
    end
    @(negedge clk);
    csi_tvalid = 1'b0;
  endtask

  // Hold the beat while it waits, and count idle cycles inside a tone group
  logic        waiting = 1'b0;
  logic [65:0] waiting_beat;
  bit          inside_tg;
  int          idle_cycles = 0;

  always @(negedge clk) begin
    if (rst_n && waiting && {phy_valid, phy_last, phy_first, phy_data} !== {1'b1, waiting_beat}) begin
      $error("PHY beat changed or withdrawn before it was taken: %b %h, was %h", phy_valid,
             {phy_last, phy_first, phy_data}, waiting_beat);
      errors++;
    end
    if (rst_n && inside_tg && phy_ready && !phy_valid) begin
      idle_cycles++;
    end
  end

  always @(posedge clk) begin
    waiting      <= rst_n && phy_valid && !phy_ready;
    waiting_beat <= {phy_last, phy_first, phy_data};
    if (phy_valid && phy_ready) begin
      inside_tg <= !phy_last;
    end
  end

  // Check every PHY beat that the next rising edge takes
  always @(negedge clk) begin
    phy_ready = ready_toggle ? !phy_ready : $urandom_range(99) < ready_percent;
    if (rst_n && phy_valid && phy_ready) begin
      if (received >= phy_count) begin
        $error("extra PHY beat %h", phy_data);
        errors++;
      end else if ({phy_last, phy_first, phy_data} !== phy_vectors[received][65:0]) begin
        if (errors < 10) begin
          $error("PHY beat %0d: got last %b first %b %h, expected last %b first %b %h", received,
                 phy_last, phy_first, phy_data, phy_vectors[received][65], phy_vectors[received][64],
                 phy_vectors[received][63:0]);
        end
        errors++;
      end
      received++;
      if (received % 640 == 0) begin
        $display("smoke: %0d PHY beats checked", received);
      end
    end
  end

  initial begin
    load_vectors();
    unused = $urandom(seed);
    repeat (8) @(negedge aclk);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (8) @(negedge aclk);
    check_register(8'h00, 32'h4A54_5001, "ID");
    send_stream();
    $display("smoke: all CSI beats sent at %0t", $time);
    fork
      begin
        wait (received == phy_count);
        repeat (200) @(posedge clk);
      end
      begin
        repeat (WATCHDOG) @(posedge clk);
        $error("watchdog: %0d of %0d PHY beats after %0d cycles", received, phy_count, WATCHDOG);
        errors++;
      end
    join_any
    disable fork;
    check_register(8'h38, 32'(tg_expected), "TG_COUNT");
    check_register(8'h3C, 32'(frame_expected), "FRAME_COUNT");
    check_register(8'h30, 32'(status_expected), "STATUS");
    if (errors == 0 && received == phy_count) begin
      $display("smoke: %0d PHY beats match the model, %0d idle cycles inside tone groups", received, idle_cycles);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d of %0d PHY beats", errors, received, phy_count);
    end
    $finish;
  end

endmodule
