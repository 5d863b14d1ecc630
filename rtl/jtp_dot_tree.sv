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
  output logic [5:0]         largest
);

  // Input registers at the tree end of the lane wires. Each is one word with lane 0 in the top
  // bits, the order of a whole-array copy, so that synthesis and the register-by-register RTL
  // check give every flip-flop the same name.
  logic [33*LANES-1:0] in_re;
  logic [33*LANES-1:0] in_im;
  logic [6*LANES-1:0] in_length;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      in_re[33*(LANES-1-l) +: 33] <= lane_re[l];
      in_im[33*(LANES-1-l) +: 33] <= lane_im[l];
      in_length[6*(LANES-1-l) +: 6] <= lane_length[l];
    end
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
        acc_re = acc_re + 36'($signed(in_re[33*(LANES-1-l) +: 33]));
        acc_im = acc_im + 36'($signed(in_im[33*(LANES-1-l) +: 33]));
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

  // Largest bit length over the lanes, from the lengths that each reach. The QR array
  // registers it beside the column value.
  logic [39:1] reached;

  always_comb begin
    reached = '0;
    for (int b = 1; b <= 39; b++) begin
      for (int l = 0; l < LANES; l++) begin
        if (in_length[6*(LANES-1-l) +: 6] >= 6'(b)) begin
          reached[b] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    largest = '0;
    for (int b = 1; b <= 39; b++) begin
      if (reached[b]) begin
        largest = 6'(b);
      end
    end
  end

endmodule
