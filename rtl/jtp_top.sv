// Jasper-JTP top level

module jtp_top
  import jtp_pkg::*;
#(
  parameter int LANES = 8
) (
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

  // Only 8 and 4 lanes keep every lane on its own slice. Any other value names a module that
  // does not exist, so elaboration stops.
  if (LANES != 8 && LANES != 4) begin : gen_unsupported_lanes
    jtp_lanes_must_be_8_or_4 u_unsupported_lanes ();
  end

  // Chains are stitched by synthesis
  assign scan_out = '0;

  // Resets
  logic reset;
  logic port_reset;
  logic areset;
  logic aport_reset;

  jtp_reset_pipe u_reset_pipe (
    .clk        (clk),
    .reset_n    (rst_n),
    .reset      (reset),
    .port_reset (port_reset)
  );

  jtp_reset_pipe u_areset_pipe (
    .clk        (aclk),
    .reset_n    (aresetn),
    .reset      (areset),
    .port_reset (aport_reset)
  );

  // Registers
  logic             commit_request;
  logic             commit_acknowledge;
  logic [3:0][31:0] staged_limit;
  logic [3:0]       staged_ap_mask;
  logic [31:0]      staged_user_map;
  logic [2:0]       staged_passes;
  logic [9:0]       status_event;
  logic [31:0]      tg_count;
  logic [31:0]      frame_count;

  jtp_regs u_regs (
    .aclk               (aclk),
    .reset              (areset),
    .port_reset         (aport_reset),
    .axil_awvalid       (axil_awvalid),
    .axil_awready       (axil_awready),
    .axil_awaddr        (axil_awaddr),
    .axil_wvalid        (axil_wvalid),
    .axil_wready        (axil_wready),
    .axil_wdata         (axil_wdata),
    .axil_wstrb         (axil_wstrb),
    .axil_bvalid        (axil_bvalid),
    .axil_bready        (axil_bready),
    .axil_bresp         (axil_bresp),
    .axil_arvalid       (axil_arvalid),
    .axil_arready       (axil_arready),
    .axil_araddr        (axil_araddr),
    .axil_rvalid        (axil_rvalid),
    .axil_rready        (axil_rready),
    .axil_rdata         (axil_rdata),
    .axil_rresp         (axil_rresp),
    .irq                (irq),
    .commit_request     (commit_request),
    .commit_acknowledge (commit_acknowledge),
    .limit              (staged_limit),
    .ap_mask            (staged_ap_mask),
    .user_map           (staged_user_map),
    .passes             (staged_passes),
    .status_event       (status_event),
    .tg_count           (tg_count),
    .frame_count        (frame_count)
  );

  // Committed configuration
  logic [3:0][31:0] committed_limit;
  logic [3:0]       committed_ap_mask;
  logic [31:0]      committed_user_map;
  logic [2:0]       committed_passes;
  logic [7:0]       singular_event;
  logic             malformed_event;
  logic             tg_sent;
  logic             frame_sent;

  jtp_config u_config (
    .clk                (clk),
    .reset              (reset),
    .commit_request     (commit_request),
    .commit_acknowledge (commit_acknowledge),
    .staged_limit       (staged_limit),
    .staged_ap_mask     (staged_ap_mask),
    .staged_user_map    (staged_user_map),
    .staged_passes      (staged_passes),
    .limit              (committed_limit),
    .ap_mask            (committed_ap_mask),
    .user_map           (committed_user_map),
    .passes             (committed_passes),
    .singular           (singular_event),
    .malformed          (malformed_event),
    .tg_sent            (tg_sent),
    .frame_sent         (frame_sent),
    .status_event       (status_event),
    .tg_count           (tg_count),
    .frame_count        (frame_count)
  );

  // Buffer accesses
  logic [BUFFERS-1:0][1:0][3:0]            access_slices;
  logic [BUFFERS-1:0][1:0]                 access_write;
  logic [BUFFERS-1:0][1:0]                 access_ingest;
  logic [BUFFERS-1:0][1:0][ADDR_WIDTH-1:0] access_address;
  logic [WORD_WIDTH-1:0]                   compute_data;
  logic [SLICE_WIDTH-1:0]                  ingest_data;
  logic [BUFFERS-1:0]                      output_read;
  logic                                    output_half;
  logic [ADDR_WIDTH-1:0]                   output_address;
  logic [BUFFERS-1:0][WORD_WIDTH-1:0]      buffer_data;

  jtp_buffer u_buffer_0 (
    .clk            (clk),
    .reset          (reset),
    .access_slices  (access_slices[0]),
    .access_write   (access_write[0]),
    .access_ingest  (access_ingest[0]),
    .access_address (access_address[0]),
    .compute_data   (compute_data),
    .ingest_data    (ingest_data),
    .output_read    (output_read[0]),
    .output_half    (output_half),
    .output_address (output_address),
    .read_data      (buffer_data[0])
  );

  jtp_buffer u_buffer_1 (
    .clk            (clk),
    .reset          (reset),
    .access_slices  (access_slices[1]),
    .access_write   (access_write[1]),
    .access_ingest  (access_ingest[1]),
    .access_address (access_address[1]),
    .compute_data   (compute_data),
    .ingest_data    (ingest_data),
    .output_read    (output_read[1]),
    .output_half    (output_half),
    .output_address (output_address),
    .read_data      (buffer_data[1])
  );

  jtp_buffer u_buffer_2 (
    .clk            (clk),
    .reset          (reset),
    .access_slices  (access_slices[2]),
    .access_write   (access_write[2]),
    .access_ingest  (access_ingest[2]),
    .access_address (access_address[2]),
    .compute_data   (compute_data),
    .ingest_data    (ingest_data),
    .output_read    (output_read[2]),
    .output_half    (output_half),
    .output_address (output_address),
    .read_data      (buffer_data[2])
  );

  // Ingest, compute port, output and sequencer land next
  assign access_slices   = '0;
  assign access_write    = '0;
  assign access_ingest   = '0;
  assign access_address  = '0;
  assign compute_data    = '0;
  assign ingest_data     = '0;
  assign output_read     = '0;
  assign output_half     = 1'b0;
  assign output_address  = '0;
  assign singular_event  = '0;
  assign malformed_event = 1'b0;
  assign tg_sent         = 1'b0;
  assign frame_sent      = 1'b0;
  assign csi_tready      = 1'b0;
  assign phy_valid       = 1'b0;
  assign phy_data        = '0;
  assign phy_first       = 1'b0;
  assign phy_last        = 1'b0;

endmodule
