// Complex multiply in two stages. The sample is split into its high byte
// (signed) and low byte (unsigned), so the first stage holds eight 16x8
// products and the second adds them into the full-precision real and
// imaginary parts. A whole 16x16 product does not fit one cycle at the slow
// corner.
module cmul (
  input  logic               clk,
  input  logic [31:0]        gain,
  input  logic [31:0]        sample,
  output logic signed [32:0] prod_re,
  output logic signed [32:0] prod_im
);

  logic signed [15:0] gain_re;
  logic signed [15:0] gain_im;
  logic signed [7:0]  i_high;
  logic signed [8:0]  i_low;
  logic signed [7:0]  q_high;
  logic signed [8:0]  q_low;

  assign gain_re = gain[31:16];
  assign gain_im = gain[15:0];
  assign i_high  = sample[31:24];
  assign i_low   = {1'b0, sample[23:16]};
  assign q_high  = sample[15:8];
  assign q_low   = {1'b0, sample[7:0]};

  // partial products (first cycle)
  logic signed [23:0] re_i_high;
  logic signed [24:0] re_i_low;
  logic signed [23:0] im_q_high;
  logic signed [24:0] im_q_low;
  logic signed [23:0] re_q_high;
  logic signed [24:0] re_q_low;
  logic signed [23:0] im_i_high;
  logic signed [24:0] im_i_low;

  always_ff @(posedge clk) begin
    re_i_high <= gain_re * i_high;
    re_i_low  <= gain_re * i_low;
    im_q_high <= gain_im * q_high;
    im_q_low  <= gain_im * q_low;
    re_q_high <= gain_re * q_high;
    re_q_low  <= gain_re * q_low;
    im_i_high <= gain_im * i_high;
    im_i_low  <= gain_im * i_low;
  end

  // sums (second cycle)
  always_ff @(posedge clk) begin
    prod_re <= (33'(re_i_high) <<< 8) + 33'(re_i_low) - (33'(im_q_high) <<< 8) - 33'(im_q_low);
    prod_im <= (33'(re_q_high) <<< 8) + 33'(re_q_low) + (33'(im_i_high) <<< 8) + 33'(im_i_low);
  end

endmodule
