// Reset stand-in of the top level

module jtp_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk,
  input  logic        aresetn,
  output logic        irq,
  input  logic        csi_tvalid,
  output logic        csi_tready,
  input  logic [63:0] csi_tdata,
  input  logic        csi_tlast,
  input  logic [1:0]  csi_tuser,
  output logic        phy_valid,
  input  logic        phy_ready,
  output logic [63:0] phy_data,
  output logic        phy_first,
  output logic        phy_last,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [7:0]  axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [7:0]  axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic reset;
  logic areset;
  logic output_enable;
  logic output_clk;
  logic [3:0] pending;
  logic pending_first;

  assign scan_out = '0;
  assign axil_bresp = '0;
  assign axil_rresp = '0;
  assign axil_rdata = '0;
  assign phy_data = csi_tdata;

  // Register the resets at their ports
  always_ff @(posedge clk) reset <= !rst_n;
  always_ff @(posedge aclk) areset <= !aresetn;

  // Gate the output unit's clock, and open the gate during reset
  always_ff @(posedge clk) begin
    if (reset) begin
      output_enable <= 1'b0;
    end else if (csi_tvalid) begin
      output_enable <= 1'b1;
    end
  end

  jtp_test_gate u_gate (.clk(clk), .enable(output_enable || reset), .gated_clk(output_clk));

  // Count tone groups behind the gate
  always_ff @(posedge output_clk) begin
    if (reset) begin
      pending <= '0;
      pending_first <= 1'b0;
    end else if (csi_tvalid && csi_tlast) begin
      pending <= pending + 1'b1;
      pending_first <= csi_tuser[0];
    end
  end

  // Drive the port flip-flops from the free clock
  always_ff @(posedge clk) begin
    if (reset) begin
      phy_valid <= 1'b0;
      phy_first <= 1'b0;
      phy_last <= 1'b0;
    end else if (phy_ready) begin
      phy_valid <= pending != '0;
      phy_first <= pending_first;
      phy_last <= pending == 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      csi_tready <= 1'b0;
    end else begin
      csi_tready <= 1'b1;
    end
  end

  always_ff @(posedge aclk) begin
    if (areset) begin
      irq <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
    end else begin
      axil_awready <= 1'b1;
      axil_wready <= 1'b1;
      axil_bvalid <= axil_awvalid && axil_wvalid;
      axil_arready <= 1'b1;
      axil_rvalid <= axil_arvalid;
    end
  end

endmodule

module jtp_test_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  logic latched;

  always_latch begin
    if (!clk) begin
      latched = enable;
    end
  end

  assign gated_clk = clk && latched;

endmodule
