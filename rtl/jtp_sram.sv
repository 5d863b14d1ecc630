// Buffer macro with registered inputs

module jtp_sram
  import jtp_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   enable,
  input  logic                   write,
  input  logic [ADDR_WIDTH-1:0]  address,
  input  logic [SLICE_WIDTH-1:0] write_data,
  output logic [SLICE_WIDTH-1:0] read_data
);

  logic                   macro_enable;
  logic                   macro_write;
  logic [ADDR_WIDTH-1:0]  macro_address;
  logic [SLICE_WIDTH-1:0] macro_data;

  // Register the access beside the macro
  always_ff @(posedge clk) begin
    if (reset) begin
      macro_enable <= 1'b0;
    end else begin
      macro_enable <= enable;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      macro_write   <= write;
      macro_address <= address;
      macro_data    <= write_data;
    end
  end

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_data),
    .rd_out  (read_data)
  );

endmodule
