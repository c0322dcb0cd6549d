// One CORDIC micro-rotation in rotation mode. The shifted terms are rounded to
// nearest with ties away from zero, like every other width reduction, so the
// NCO pipeline and the predistorter's serial copy give the same result.
module cordic_step (
  input  logic signed [19:0] x_in,
  input  logic signed [19:0] y_in,
  input  logic signed [20:0] z_in,
  input  logic [3:0]         iteration,
  output logic signed [19:0] x_out,
  output logic signed [19:0] y_out,
  output logic signed [20:0] z_out
);

  // atan(2^-i) in units of 2^-22 turn
  logic signed [20:0] angle;

  always_comb begin
    case (iteration)
      4'd0:    angle = 21'sd524288;
      4'd1:    angle = 21'sd309505;
      4'd2:    angle = 21'sd163534;
      4'd3:    angle = 21'sd83012;
      4'd4:    angle = 21'sd41667;
      4'd5:    angle = 21'sd20854;
      4'd6:    angle = 21'sd10430;
      4'd7:    angle = 21'sd5215;
      4'd8:    angle = 21'sd2608;
      4'd9:    angle = 21'sd1304;
      4'd10:   angle = 21'sd652;
      4'd11:   angle = 21'sd326;
      4'd12:   angle = 21'sd163;
      4'd13:   angle = 21'sd81;
      4'd14:   angle = 21'sd41;
      default: angle = 21'sd20;
    endcase
  end

  // rounded shifts
  logic [19:0]        half;
  logic               x_carry;
  logic               y_carry;
  logic signed [19:0] x_round;
  logic signed [19:0] y_round;
  logic signed [19:0] x_shift;
  logic signed [19:0] y_shift;

  assign half    = (iteration == 4'd0) ? 20'd0 : (20'd1 << (iteration - 4'd1));
  assign x_carry = (|(x_in & half)) & (~x_in[19] | (|(x_in & (half - 20'd1))));
  assign y_carry = (|(y_in & half)) & (~y_in[19] | (|(y_in & (half - 20'd1))));
  assign x_round = {19'd0, x_carry};
  assign y_round = {19'd0, y_carry};
  assign x_shift = (x_in >>> iteration) + x_round;
  assign y_shift = (y_in >>> iteration) + y_round;

  // rotate towards z = 0
  always_comb begin
    if (!z_in[20]) begin
      x_out = x_in - y_shift;
      y_out = y_in + x_shift;
      z_out = z_in - angle;
    end else begin
      x_out = x_in + y_shift;
      y_out = y_in - x_shift;
      z_out = z_in + angle;
    end
  end

endmodule
