// Register file and AXI4-Lite slave

module jtp_regs (
  input  logic              aclk,
  input  logic              reset,
  input  logic              port_reset,

  input  logic              axil_awvalid,
  output logic              axil_awready,
  input  logic [7:0]        axil_awaddr,
  input  logic              axil_wvalid,
  output logic              axil_wready,
  input  logic [31:0]       axil_wdata,
  input  logic [3:0]        axil_wstrb,
  output logic              axil_bvalid,
  input  logic              axil_bready,
  output logic [1:0]        axil_bresp,
  input  logic              axil_arvalid,
  output logic              axil_arready,
  input  logic [7:0]        axil_araddr,
  output logic              axil_rvalid,
  input  logic              axil_rready,
  output logic [31:0]       axil_rdata,
  output logic [1:0]        axil_rresp,
  output logic              irq,

  output logic              commit_request,
  input  logic              commit_acknowledge,
  output logic [3:0][31:0]  limit,
  output logic [3:0]        ap_mask,
  output logic [31:0]       user_map,
  output logic [2:0]        passes,

  input  logic [9:0]        status_event,
  input  logic [31:0]       tg_count,
  input  logic [31:0]       frame_count
);

  localparam logic [31:0] ID_VALUE = 32'h4A54_5001;

  localparam logic [5:0] ADDR_ID          = 6'h00;
  localparam logic [5:0] ADDR_COMMIT      = 6'h02;
  localparam logic [5:0] ADDR_LIMIT0      = 6'h04;
  localparam logic [5:0] ADDR_LIMIT1      = 6'h05;
  localparam logic [5:0] ADDR_LIMIT2      = 6'h06;
  localparam logic [5:0] ADDR_LIMIT3      = 6'h07;
  localparam logic [5:0] ADDR_AP_MASK     = 6'h08;
  localparam logic [5:0] ADDR_USER_MAP    = 6'h09;
  localparam logic [5:0] ADDR_PASSES      = 6'h0A;
  localparam logic [5:0] ADDR_STATUS      = 6'h0C;
  localparam logic [5:0] ADDR_IRQ_ENABLE  = 6'h0D;
  localparam logic [5:0] ADDR_TG_COUNT    = 6'h0E;
  localparam logic [5:0] ADDR_FRAME_COUNT = 6'h0F;

  logic        write_ready;
  logic        write_taken;
  logic        read_taken;
  logic [5:0]  write_index;
  logic [5:0]  read_index;
  logic [31:0] write_mask;
  logic [31:0] written_value;
  logic [31:0] read_value;
  logic [9:0]  status;
  logic [9:0]  irq_enable;
  logic [9:0]  status_next;
  logic [9:0]  irq_enable_next;
  logic [2:0]  passes_written;
  logic [31:0] ap_mask_merged;
  logic [31:0] irq_enable_merged;

  // Take a write only when both halves are present
  assign write_taken = write_ready && axil_awvalid && axil_wvalid;
  assign read_taken  = axil_arready && axil_arvalid;
  assign write_index = axil_awaddr[7:2];
  assign read_index  = axil_araddr[7:2];

  assign axil_awready = write_ready;
  assign axil_wready  = write_ready;
  assign axil_bresp   = 2'b00;
  assign axil_rresp   = 2'b00;

  // Expand the byte strobes
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      write_mask[bit_index] = axil_wstrb[bit_index / 8];
    end
  end

  // Handshake flip-flops
  always_ff @(posedge aclk) begin
    if (port_reset) begin
      write_ready  <= 1'b0;
      axil_bvalid  <= 1'b0;
      axil_arready <= 1'b0;
      axil_rvalid  <= 1'b0;
    end else begin
      write_ready <= axil_awvalid && axil_wvalid && !write_ready && !axil_bvalid;
      if (write_taken) begin
        axil_bvalid <= 1'b1;
      end else if (axil_bready) begin
        axil_bvalid <= 1'b0;
      end
      if (read_taken) begin
        axil_arready <= 1'b0;
        axil_rvalid  <= 1'b1;
      end else if (axil_rvalid && axil_rready) begin
        axil_arready <= 1'b1;
        axil_rvalid  <= 1'b0;
      end else if (!axil_rvalid) begin
        axil_arready <= 1'b1;
      end
    end
  end

  // Staging set
  function automatic logic [31:0] merge(input logic [31:0] old_value);
    return (old_value & ~write_mask) | (axil_wdata & write_mask);
  endfunction

  assign written_value     = merge(32'h0);
  assign ap_mask_merged    = merge({28'h0, ap_mask});
  assign irq_enable_merged = merge({22'h0, irq_enable});

  always_comb begin
    passes_written = written_value[2:0];
    if (written_value[2:0] == 3'd0) begin
      passes_written = 3'd1;
    end else if (written_value[2:0] > 3'd4) begin
      passes_written = 3'd4;
    end
  end

  always_ff @(posedge aclk) begin
    if (reset) begin
      limit    <= {4{32'h0400_0000}};
      ap_mask  <= 4'hF;
      user_map <= 32'hFFFA_C688;
      passes   <= 3'd4;
    end else if (write_taken) begin
      case (write_index)
        ADDR_LIMIT0:   limit[0] <= merge(limit[0]);
        ADDR_LIMIT1:   limit[1] <= merge(limit[1]);
        ADDR_LIMIT2:   limit[2] <= merge(limit[2]);
        ADDR_LIMIT3:   limit[3] <= merge(limit[3]);
        ADDR_AP_MASK:  ap_mask  <= ap_mask_merged[3:0];
        ADDR_USER_MAP: user_map <= merge(user_map);
        ADDR_PASSES: begin
          if (axil_wstrb[0]) begin
            passes <= passes_written;
          end
        end
        default: ;
      endcase
    end
  end

  // Commit request, lowered once the clk domain has copied the set
  always_ff @(posedge aclk) begin
    if (reset) begin
      commit_request <= 1'b0;
    end else if (commit_request && commit_acknowledge) begin
      commit_request <= 1'b0;
    end else if (write_taken && write_index == ADDR_COMMIT && axil_wstrb[0] && axil_wdata[0] && !commit_acknowledge) begin
      commit_request <= 1'b1;
    end
  end

  // Status and interrupt
  always_comb begin
    status_next     = status;
    irq_enable_next = irq_enable;
    if (write_taken && write_index == ADDR_STATUS) begin
      status_next = status & ~written_value[9:0];
    end
    if (write_taken && write_index == ADDR_IRQ_ENABLE) begin
      irq_enable_next = irq_enable_merged[9:0];
    end
    status_next = status_next | status_event;
  end

  always_ff @(posedge aclk) begin
    if (reset) begin
      status     <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      status     <= status_next;
      irq_enable <= irq_enable_next;
      irq        <= |(status_next & irq_enable_next);
    end
  end

  // Read data
  always_comb begin
    case (read_index)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_COMMIT:      read_value = {31'h0, commit_request};
      ADDR_LIMIT0:      read_value = limit[0];
      ADDR_LIMIT1:      read_value = limit[1];
      ADDR_LIMIT2:      read_value = limit[2];
      ADDR_LIMIT3:      read_value = limit[3];
      ADDR_AP_MASK:     read_value = {28'h0, ap_mask};
      ADDR_USER_MAP:    read_value = user_map;
      ADDR_PASSES:      read_value = {29'h0, passes};
      ADDR_STATUS:      read_value = {22'h0, status};
      ADDR_IRQ_ENABLE:  read_value = {22'h0, irq_enable};
      ADDR_TG_COUNT:    read_value = tg_count;
      ADDR_FRAME_COUNT: read_value = frame_count;
      default:          read_value = 32'h0;
    endcase
  end

  always_ff @(posedge aclk) begin
    if (read_taken) begin
      axil_rdata <= read_value;
    end
  end

endmodule
