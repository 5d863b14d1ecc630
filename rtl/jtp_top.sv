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
    .hold               (port_reset || aport_reset),
    .register_reset     (areset),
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

  // Root clock gates, open while their domain is in reset
  logic ingest_clk;
  logic ingest_busy;
  logic output_clk;
  logic output_busy;
  logic output_enable;

  jtp_clock_gate u_ingest_gate (
    .clk         (clk),
    .enable      (reset || csi_tvalid || ingest_busy),
    .test_enable (scan_en),
    .gated_clk   (ingest_clk)
  );

  jtp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (reset || output_enable || output_busy),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Ingest
  logic                   free_valid;
  logic [1:0]             free_buffer;
  logic                   open;
  logic [1:0]             open_buffer;
  logic                   open_first;
  logic [3:0][31:0]       record_limit;
  logic [7:0]             record_active;
  logic [2:0]             record_passes;
  logic                   ingest_valid;
  logic                   ingest_close;
  logic                   ingest_write;
  logic [1:0]             ingest_buffer;
  logic                   ingest_half;
  logic [1:0]             ingest_slice;
  logic [ADDR_WIDTH-1:0]  ingest_address;
  logic [SLICE_WIDTH-1:0] ingest_entry_data;
  logic                   ingest_tg_end;
  logic                   ingest_last;
  logic                   ingest_credit;

  jtp_ingest u_ingest (
    .clk                (clk),
    .gated_clk          (ingest_clk),
    .reset              (reset),
    .port_reset         (port_reset),
    .csi_tvalid         (csi_tvalid),
    .csi_tready         (csi_tready),
    .csi_tdata          (csi_tdata),
    .csi_tlast          (csi_tlast),
    .csi_tuser          (csi_tuser),
    .committed_limit    (committed_limit),
    .committed_ap_mask  (committed_ap_mask),
    .committed_user_map (committed_user_map),
    .committed_passes   (committed_passes),
    .free_valid         (free_valid),
    .free_buffer        (free_buffer),
    .open               (open),
    .open_buffer        (open_buffer),
    .open_first         (open_first),
    .record_limit       (record_limit),
    .record_active      (record_active),
    .record_passes      (record_passes),
    .write_valid        (ingest_valid),
    .write_close        (ingest_close),
    .write_write        (ingest_write),
    .write_buffer       (ingest_buffer),
    .write_half         (ingest_half),
    .write_slice        (ingest_slice),
    .write_address      (ingest_address),
    .write_data         (ingest_entry_data),
    .write_tg_end       (ingest_tg_end),
    .write_last         (ingest_last),
    .write_credit       (ingest_credit),
    .malformed          (malformed_event),
    .busy               (ingest_busy)
  );

  // Compute port
  logic                  slot_start;
  logic                  qr_request;
  logic [1:0]            qr_buffer;
  logic [ADDR_WIDTH-1:0] qr_address;
  logic                  qr_write;
  logic                  qr_grant;
  logic [WORD_WIDTH-1:0] qr_write_data;
  logic                  scaler_request;
  logic [1:0]            scaler_buffer;
  logic [ADDR_WIDTH-1:0] scaler_address;
  logic                  scaler_write;
  logic                  scaler_grant;
  logic                  scaler_waiting;
  logic [WORD_WIDTH-1:0] scaler_write_data;
  logic [WORD_WIDTH-1:0] read_data;
  logic                  qr_read_valid;
  logic                  tg_written;
  logic                  buffer_closed;
  logic [1:0]            event_buffer;
  logic                  event_last;

  jtp_compute_port u_compute_port (
    .clk               (clk),
    .reset             (reset),
    .slot_start        (slot_start),
    .qr_request        (qr_request),
    .qr_buffer         (qr_buffer),
    .qr_address        (qr_address),
    .qr_write          (qr_write),
    .qr_grant          (qr_grant),
    .qr_write_data     (qr_write_data),
    .scaler_request    (scaler_request),
    .scaler_buffer     (scaler_buffer),
    .scaler_address    (scaler_address),
    .scaler_write      (scaler_write),
    .scaler_grant      (scaler_grant),
    .scaler_waiting    (scaler_waiting),
    .scaler_write_data (scaler_write_data),
    .read_data         (read_data),
    .qr_read_valid     (qr_read_valid),
    .ingest_valid      (ingest_valid),
    .ingest_close      (ingest_close),
    .ingest_write      (ingest_write),
    .ingest_buffer     (ingest_buffer),
    .ingest_half       (ingest_half),
    .ingest_slice      (ingest_slice),
    .ingest_address    (ingest_address),
    .ingest_data       (ingest_entry_data),
    .ingest_tg_end     (ingest_tg_end),
    .ingest_last       (ingest_last),
    .ingest_credit     (ingest_credit),
    .tg_written        (tg_written),
    .buffer_closed     (buffer_closed),
    .event_buffer      (event_buffer),
    .event_last        (event_last),
    .access_slices     (access_slices),
    .access_write      (access_write),
    .access_ingest     (access_ingest),
    .access_address    (access_address),
    .compute_data      (compute_data),
    .ingest_write_data (ingest_data),
    .buffer_data       (buffer_data)
  );

  // Sequencer
  logic                  qr_job_valid;
  logic [1:0]            qr_job_buffer;
  logic [4:0]            qr_job_tg;
  logic [7:0]            qr_job_active;
  logic                  qr_job_accept;
  logic                  qr_solved;
  logic [1:0]            qr_solved_buffer;
  logic [7:0]            qr_singular;
  logic                  scaler_job_valid;
  logic [1:0]            scaler_job_buffer;
  logic [4:0]            scaler_job_tg;
  logic [3:0][31:0]      scaler_job_limit;
  logic [2:0]            scaler_job_passes;
  logic                  scaler_job_accept;
  logic                  scaler_scaled;
  logic [1:0]            scaler_scaled_buffer;
  logic                  output_job_valid;
  logic [1:0]            output_job_buffer;
  logic [5:0]            output_job_count;
  logic                  output_job_first;
  logic                  output_job_last;
  logic                  output_job_accept;
  logic                  output_drained;

  jtp_sequencer u_sequencer (
    .clk               (clk),
    .reset             (reset),
    .free_valid        (free_valid),
    .free_buffer       (free_buffer),
    .open              (open),
    .open_buffer       (open_buffer),
    .open_first        (open_first),
    .record_limit      (record_limit),
    .record_active     (record_active),
    .record_passes     (record_passes),
    .tg_written        (tg_written),
    .buffer_closed     (buffer_closed),
    .event_buffer      (event_buffer),
    .event_last        (event_last),
    .qr_job_valid      (qr_job_valid),
    .qr_job_buffer     (qr_job_buffer),
    .qr_job_tg         (qr_job_tg),
    .qr_job_active     (qr_job_active),
    .qr_job_accept     (qr_job_accept),
    .qr_solved         (qr_solved),
    .qr_solved_buffer  (qr_solved_buffer),
    .qr_singular       (qr_singular),
    .scaler_job_valid  (scaler_job_valid),
    .scaler_job_buffer (scaler_job_buffer),
    .scaler_job_tg     (scaler_job_tg),
    .scaler_job_limit  (scaler_job_limit),
    .scaler_job_passes (scaler_job_passes),
    .scaler_job_accept (scaler_job_accept),
    .scaler_scaled     (scaler_scaled),
    .scaler_scaled_buffer (scaler_scaled_buffer),
    .output_job_valid  (output_job_valid),
    .output_job_buffer (output_job_buffer),
    .output_job_count  (output_job_count),
    .output_job_first  (output_job_first),
    .output_job_last   (output_job_last),
    .output_job_accept (output_job_accept),
    .output_drained    (output_drained),
    .singular          (singular_event),
    .output_enable     (output_enable)
  );

  // QR array and solve, with the reciprocal square root that it shares with the scaler
  logic                         qr_clk;
  logic                         qr_busy;
  logic                         scaler_clk;
  logic                         scaler_busy;
  logic                         unit_reset_n;
  logic                         rsqrt_qr_request;
  logic [RSQRT_IN_WIDTH-1:0]    rsqrt_qr_operand;
  logic                         rsqrt_scaler_request;
  logic [RSQRT_IN_WIDTH-1:0]    rsqrt_scaler_operand;
  logic                         rsqrt_scaler_grant;
  logic                         rsqrt_valid;
  logic                         rsqrt_scaler;
  logic [RSQRT_MANT_WIDTH-1:0]  rsqrt_mant;
  logic [RSQRT_SHIFT_WIDTH-1:0] rsqrt_shift;
  logic [4:0]                   qr_solved_tg;
  logic [4:0]                   scaler_scaled_tg;

  assign unit_reset_n = !reset;

  // The square-root unit sits behind the QR array's gate, which the scaler's work also opens.
  // The gate stays open while done_valid is high, because busy has already fallen then and a
  // closed gate would hold the report for another cycle.
  jtp_clock_gate u_qr_gate (
    .clk         (clk),
    .enable      (reset || qr_job_valid || qr_busy || qr_solved || scaler_job_valid || scaler_busy),
    .test_enable (scan_en),
    .gated_clk   (qr_clk)
  );

  jtp_clock_gate u_scaler_gate (
    .clk         (clk),
    .enable      (reset || scaler_job_valid || scaler_busy),
    .test_enable (scan_en),
    .gated_clk   (scaler_clk)
  );

  jtp_qr #(
    .LANES (LANES)
  ) u_qr (
    .clk           (qr_clk),
    .rst_n         (unit_reset_n),
    .slot_start    (slot_start),
    .job_valid     (qr_job_valid),
    .job_accept    (qr_job_accept),
    .job_buffer    (qr_job_buffer),
    .job_tg        (qr_job_tg),
    .job_active    (qr_job_active),
    .done_valid    (qr_solved),
    .done_buffer   (qr_solved_buffer),
    .done_tg       (qr_solved_tg),
    .done_singular (qr_singular),
    .cp_req        (qr_request),
    .cp_grant      (qr_grant),
    .cp_yield      (scaler_waiting),
    .cp_buffer     (qr_buffer),
    .cp_addr       (qr_address),
    .cp_write      (qr_write),
    .cp_rvalid     (qr_read_valid),
    .cp_rdata      (read_data),
    .cp_wdata      (qr_write_data),
    .rsqrt_req     (rsqrt_qr_request),
    .rsqrt_operand (rsqrt_qr_operand),
    .rsqrt_valid   (rsqrt_valid),
    .rsqrt_scaler  (rsqrt_scaler),
    .rsqrt_mant    (rsqrt_mant),
    .rsqrt_shift   (rsqrt_shift),
    .busy          (qr_busy)
  );

  jtp_rsqrt u_rsqrt (
    .clk            (qr_clk),
    .rst_n          (unit_reset_n),
    .qr_req         (rsqrt_qr_request),
    .qr_operand     (rsqrt_qr_operand),
    .scaler_req     (rsqrt_scaler_request),
    .scaler_operand (rsqrt_scaler_operand),
    .scaler_grant   (rsqrt_scaler_grant),
    .result_valid   (rsqrt_valid),
    .result_scaler  (rsqrt_scaler),
    .result_mant    (rsqrt_mant),
    .result_shift   (rsqrt_shift)
  );

  // Power scaler
  jtp_scaler #(
    .LANES (LANES)
  ) u_scaler (
    .clk             (scaler_clk),
    .rst_n           (unit_reset_n),
    .slot_start      (slot_start),
    .job_valid       (scaler_job_valid),
    .job_accept      (scaler_job_accept),
    .job_buffer      (scaler_job_buffer),
    .job_tg          (scaler_job_tg),
    .job_limit       (scaler_job_limit),
    .job_passes      (scaler_job_passes),
    .done_valid      (scaler_scaled),
    .done_buffer     (scaler_scaled_buffer),
    .done_tg         (scaler_scaled_tg),
    .cp_req          (scaler_request),
    .cp_grant        (scaler_grant),
    .cp_buffer       (scaler_buffer),
    .cp_addr         (scaler_address),
    .cp_write        (scaler_write),
    .cp_rdata        (read_data),
    .cp_wdata        (scaler_write_data),
    .rs_valid        (rsqrt_scaler_request),
    .rs_operand      (rsqrt_scaler_operand),
    .rs_grant        (rsqrt_scaler_grant),
    .rs_result_valid (rsqrt_valid && rsqrt_scaler),
    .rs_mant         (rsqrt_mant),
    .rs_shift        (rsqrt_shift),
    .busy            (scaler_busy)
  );

  // Output
  jtp_output u_output (
    .clk          (clk),
    .gated_clk    (output_clk),
    .reset        (reset),
    .port_reset   (port_reset),
    .job_valid    (output_job_valid),
    .job_buffer   (output_job_buffer),
    .job_count    (output_job_count),
    .job_first    (output_job_first),
    .job_last     (output_job_last),
    .job_accept   (output_job_accept),
    .read         (output_read),
    .read_half    (output_half),
    .read_address (output_address),
    .buffer_data  (buffer_data),
    .phy_valid    (phy_valid),
    .phy_ready    (phy_ready),
    .phy_data     (phy_data),
    .phy_first    (phy_first),
    .phy_last     (phy_last),
    .tg_sent      (tg_sent),
    .frame_sent   (frame_sent),
    .drained      (output_drained),
    .busy         (output_busy)
  );

endmodule
