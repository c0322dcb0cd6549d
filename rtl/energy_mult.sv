// 16x16 signed multiplier, operand register and two product stages
module energy_mult (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] p
);

  logic signed [15:0] a_q;
  logic signed [15:0] b_q;
  logic signed [8:0]  b_low;
  logic signed [7:0]  b_high;
  logic signed [24:0] part_low;
  logic signed [23:0] part_high;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  // split b so that each stage holds a 16x8 product
  assign b_low  = {1'b0, b_q[7:0]};
  assign b_high = b_q[15:8];

  always_ff @(posedge clk) begin
    part_low  <= a_q * b_low;
    part_high <= a_q * b_high;
  end

  always_ff @(posedge clk) begin
    p <= {part_high, 8'd0} + {{7{part_low[24]}}, part_low};
  end

endmodule
