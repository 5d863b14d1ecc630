// Buffer of eight macros in two halves

module jtp_buffer
  import jtp_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  input  logic [1:0][3:0]             access_slices,
  input  logic [1:0]                  access_write,
  input  logic [1:0]                  access_ingest,
  input  logic [1:0][ADDR_WIDTH-1:0]  access_address,
  input  logic [WORD_WIDTH-1:0]       compute_data,
  input  logic [SLICE_WIDTH-1:0]      ingest_data,

  input  logic                        output_read,
  input  logic                        output_half,
  input  logic [ADDR_WIDTH-1:0]       output_address,

  output logic [WORD_WIDTH-1:0]       read_data
);

  logic [1:0][3:0]                    macro_enable;
  logic [1:0]                         macro_write;
  logic [1:0][ADDR_WIDTH-1:0]         macro_address;
  logic [1:0][3:0][SLICE_WIDTH-1:0]   macro_data;
  logic [1:0][WORD_WIDTH-1:0]         half_data;
  logic [1:0]                         read_issued;
  logic [1:0]                         read_done;

  // Select the access of each half
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      macro_write[half]   = access_write[half] && !output_read;
      macro_address[half] = output_read ? output_address : access_address[half];
      for (int slice = 0; slice < 4; slice++) begin
        macro_enable[half][slice] = access_slices[half][slice] || (output_read && output_half == half[0]);
        macro_data[half][slice]   = access_ingest[half] ? ingest_data : compute_data[slice*SLICE_WIDTH +: SLICE_WIDTH];
      end
    end
  end

  // Macros
  jtp_sram u_sram_h0_m0 (
    .clk        (clk),
    .reset      (reset),
    .enable     (macro_enable[0][0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (macro_data[0][0]),
    .read_data  (half_data[0][0*SLICE_WIDTH +: SLICE_WIDTH])
  );

  jtp_sram u_sram_h0_m1 (
    .clk        (clk),
    .reset      (reset),
    .enable     (macro_enable[0][1]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (macro_data[0][1]),
    .read_data  (half_data[0][1*SLICE_WIDTH +: SLICE_WIDTH])
  );

  jtp_sram u_sram_h0_m2 (
    .clk        (clk),
    .reset      (reset),
    .enable     (macro_enable[0][2]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (macro_data[0][2]),
    .read_data  (half_data[0][2*SLICE_WIDTH +: SLICE_WIDTH])
  );

  jtp_sram u_sram_h0_m3 (
    .clk        (clk),
    .reset      (reset),
    .enable     (macro_enable[0][3]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (macro_data[0][3]),
    .read_data  (half_data[0][3*SLICE_WIDTH +: SLICE_WIDTH])
  );

  jtp_sram u_sram_h1_m0 (
    .clk        (clk),
    .reset      (reset),
    .enable     (macro_enable[1][0]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (macro_data[1][0]),
    .read_data  (half_data[1][0*SLICE_WIDTH +: SLICE_WIDTH])
  );

  jtp_sram u_sram_h1_m1 (
    .clk        (clk),
    .reset      (reset),
    .enable     (macro_enable[1][1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (macro_data[1][1]),
    .read_data  (half_data[1][1*SLICE_WIDTH +: SLICE_WIDTH])
  );

  jtp_sram u_sram_h1_m2 (
    .clk        (clk),
    .reset      (reset),
    .enable     (macro_enable[1][2]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (macro_data[1][2]),
    .read_data  (half_data[1][2*SLICE_WIDTH +: SLICE_WIDTH])
  );

  jtp_sram u_sram_h1_m3 (
    .clk        (clk),
    .reset      (reset),
    .enable     (macro_enable[1][3]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (macro_data[1][3]),
    .read_data  (half_data[1][3*SLICE_WIDTH +: SLICE_WIDTH])
  );

  // Track reads to the macro outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= '0;
      read_done   <= '0;
    end else begin
      read_issued[0] <= (|macro_enable[0]) && !macro_write[0];
      read_issued[1] <= (|macro_enable[1]) && !macro_write[1];
      read_done      <= read_issued;
    end
  end

  // Register the half that was read
  always_ff @(posedge clk) begin
    if (|read_done) begin
      read_data <= read_done[1] ? half_data[1] : half_data[0];
    end
  end

endmodule
