// QR array reduction across the lanes

module jtp_dot_tree #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic signed [32:0] lane_re [LANES],
  input  logic signed [32:0] lane_im [LANES],
  input  logic [5:0]         lane_length [LANES],
  output logic signed [36:0] sum_re,
  output logic signed [36:0] sum_im,
  output logic [5:0]         length
);

  // Input registers at the tree end of the lane wires
  logic signed [32:0] in_re [LANES];
  logic signed [32:0] in_im [LANES];
  logic [5:0] in_length [LANES];

  always_ff @(posedge clk) begin
    in_re <= lane_re;
    in_im <= lane_im;
    in_length <= lane_length;
  end

  // First stage: all lanes but the last pair
  localparam int PAIRS = LANES / 2;

  logic signed [35:0] first_re [2];
  logic signed [35:0] first_im [2];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      logic signed [35:0] acc_re;
      logic signed [35:0] acc_im;
      acc_re = '0;
      acc_im = '0;
      for (int l = g * PAIRS; l < (g + 1) * PAIRS; l++) begin
        acc_re = acc_re + 36'(in_re[l]);
        acc_im = acc_im + 36'(in_im[l]);
      end
      first_re[g] <= acc_re;
      first_im[g] <= acc_im;
    end
  end

  // Second stage: one value an element
  localparam int ELEMENTS = 16 / LANES;

  logic signed [35:0] part_re [ELEMENTS];
  logic signed [35:0] part_im [ELEMENTS];

  always_ff @(posedge clk) begin
    part_re[0] <= first_re[0] + first_re[1];
    part_im[0] <= first_im[0] + first_im[1];
    for (int e = 1; e < ELEMENTS; e++) begin
      part_re[e] <= part_re[e-1];
      part_im[e] <= part_im[e-1];
    end
  end

  // Column value: the last ELEMENTS values added
  always_ff @(posedge clk) begin
    logic signed [36:0] total_re;
    logic signed [36:0] total_im;
    total_re = '0;
    total_im = '0;
    for (int e = 0; e < ELEMENTS; e++) begin
      total_re = total_re + 37'(part_re[e]);
      total_im = total_im + 37'(part_im[e]);
    end
    sum_re <= total_re;
    sum_im <= total_im;
  end

  // Largest bit length over the lanes, from the lengths that each reach
  logic [39:1] reached;

  always_comb begin
    reached = '0;
    for (int b = 1; b <= 39; b++) begin
      for (int l = 0; l < LANES; l++) begin
        if (in_length[l] >= 6'(b)) begin
          reached[b] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [5:0] largest;
    largest = '0;
    for (int b = 1; b <= 39; b++) begin
      if (reached[b]) begin
        largest = 6'(b);
      end
    end
    length <= largest;
  end

endmodule
