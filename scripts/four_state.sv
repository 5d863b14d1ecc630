// Four-state reset check

`timescale 1ps/1ps

module four_state_tb;

  // Both clocks rise together, aclk on every other clk edge
  localparam int CLK_HALF = 347;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;

  // Hold every input at a known value, so that only the state starts unknown
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
  logic        csi_tvalid = 1'b0;
  logic [63:0] csi_tdata = '0;
  logic        csi_tlast = 1'b0;
  logic [1:0]  csi_tuser = '0;
  logic        phy_ready = 1'b1;
  logic        axil_awvalid = 1'b0;
  logic [7:0]  axil_awaddr = '0;
  logic        axil_wvalid = 1'b0;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_bready = 1'b1;
  logic        axil_arvalid = 1'b0;
  logic [7:0]  axil_araddr = '0;
  logic        axil_rready = 1'b1;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  wire         irq;
  wire         csi_tready;
  wire         phy_valid;
  wire  [63:0] phy_data;
  wire         phy_first;
  wire         phy_last;
  wire         axil_awready;
  wire         axil_wready;
  wire         axil_bvalid;
  wire  [1:0]  axil_bresp;
  wire         axil_arready;
  wire         axil_rvalid;
  wire  [31:0] axil_rdata;
  wire  [1:0]  axil_rresp;
  wire  [15:0] scan_out;

  jtp_top dut (.*);

  int reset_edges = 4;
  int idle_cycles = 200;
  int clk_edge = 0;
  int aclk_edge = 0;
  int unknown = 0;
  int samples = 0;

  // Drive both clocks from one process, so that their edges share a time step
  initial begin
    forever begin
      #CLK_HALF;
      clk = 1'b1;
      aclk = ~aclk;
      #CLK_HALF;
      clk = 1'b0;
    end
  end

  always @(posedge clk) clk_edge++;
  always @(posedge aclk) aclk_edge++;

  // Report every control output that is not 0 or 1
  task automatic check(input string name, input logic value, input int edge_count, input string clock);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $display("four_state: %s is %b after %s edge %0d", name, value, clock, edge_count);
      end
    end
  endtask

  // Sample mid-cycle, from the edges at which the interface fixes each output
  int clk_release;
  int aclk_release;
  always @(negedge clk) begin
    if (clk_edge >= 2) begin
      check("csi_tready", csi_tready, clk_edge, "clk");
      check("phy_valid", phy_valid, clk_edge, "clk");
    end
    if (clk_release > 0 && clk_edge >= clk_release + 5) begin
      check("phy_first", phy_first, clk_edge, "clk");
      check("phy_last", phy_last, clk_edge, "clk");
    end
  end

  always @(negedge aclk) begin
    if (aclk_edge >= 2) begin
      check("axil_awready", axil_awready, aclk_edge, "aclk");
      check("axil_wready", axil_wready, aclk_edge, "aclk");
      check("axil_bvalid", axil_bvalid, aclk_edge, "aclk");
      check("axil_arready", axil_arready, aclk_edge, "aclk");
      check("axil_rvalid", axil_rvalid, aclk_edge, "aclk");
    end
    if (aclk_release > 0 && aclk_edge >= aclk_release + 5) begin
      check("irq", irq, aclk_edge, "aclk");
    end
  end

  // Hold each reset low for its minimum number of edges, then let the block idle
  initial begin
    void'($value$plusargs("reset_edges=%d", reset_edges));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    $display("four_state: resets low for %0d edges of their clocks", reset_edges);
    if (reset_edges == 0) begin
      rst_n = 1'b1;
      aresetn = 1'b1;
    end

    fork
      begin
        wait (clk_edge == reset_edges);
        #1;
        rst_n = 1'b1;
        clk_release = reset_edges + 1;
        $display("four_state: rst_n released, edge R is clk edge %0d", clk_release);
      end
      begin
        wait (aclk_edge == reset_edges);
        #1;
        aresetn = 1'b1;
        aclk_release = reset_edges + 1;
        $display("four_state: aresetn released, edge R is aclk edge %0d", aclk_release);
      end
    join

    repeat (idle_cycles) @(posedge clk);
    #1;
    $display("four_state: csi_tready %b, phy_valid %b, phy_first %b, phy_last %b, irq %b", csi_tready,
             phy_valid, phy_first, phy_last, irq);
    $display("four_state: axil_awready %b, axil_wready %b, axil_bvalid %b, axil_arready %b, axil_rvalid %b",
             axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid);
    $display("four_state: %0d samples, %0d unknown", samples, unknown);
    if (unknown > 0 || samples == 0) begin
      $display("four_state: FAIL");
      $error("control outputs unknown after reset");
    end else begin
      $display("four_state: PASS");
    end
    $finish;
  end

endmodule
