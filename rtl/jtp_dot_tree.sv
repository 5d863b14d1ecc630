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

  // Second stage: one value a half
  logic signed [35:0] half_re;
  logic signed [35:0] half_im;
  logic signed [35:0] previous_re;
  logic signed [35:0] previous_im;

  always_ff @(posedge clk) begin
    half_re <= first_re[0] + first_re[1];
    half_im <= first_im[0] + first_im[1];
    previous_re <= half_re;
    previous_im <= half_im;
  end

  // Column value: half 1 added to half 0
  always_ff @(posedge clk) begin
    sum_re <= 37'(half_re) + 37'(previous_re);
    sum_im <= 37'(half_im) + 37'(previous_im);
  end

  // Largest bit length over the lanes
  always_ff @(posedge clk) begin
    logic [5:0] largest;
    largest = '0;
    for (int l = 0; l < LANES; l++) begin
      if (in_length[l] > largest) begin
        largest = in_length[l];
      end
    end
    length <= largest;
  end

endmodule
