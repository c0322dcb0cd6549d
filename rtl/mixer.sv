// Real envelope times the NCO phasor, one sample per cycle
module mixer (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        run_en,
  input  logic [15:0] env,
  input  logic [15:0] cos_in,
  input  logic [15:0] sin_in,
  output logic [15:0] env0,
  output logic [15:0] xi,
  output logic [15:0] xq
);

  logic run_q;
  logic gclk;

  always_ff @(posedge clk) begin
    if (srst) begin
      run_q <= 1'b0;
    end else begin
      run_q <= run_en;
    end
  end

  // open through reset so the pipeline flushes
  clock_gate u_gate (
    .clk     (clk),
    .en      (run_q | srst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // input registers (cycle 0)
  logic signed [15:0] env_reg;
  logic signed [15:0] cos0;
  logic signed [15:0] sin0;

  always_ff @(posedge gclk) begin
    env_reg <= env;
    cos0    <= cos_in;
    sin0    <= sin_in;
  end

  assign env0 = env_reg;

  // products (cycle 1): cos and sin split into a signed high byte and an
  // unsigned low byte, so each multiplier is 16x8; the sign of the whole
  // product is kept for the rounding
  logic signed [23:0] cos_high;
  logic signed [24:0] cos_low;
  logic signed [23:0] sin_high;
  logic signed [24:0] sin_low;
  logic               cos_negative;
  logic               sin_negative;
  logic signed [7:0]  cos_high_byte;
  logic signed [8:0]  cos_low_byte;
  logic signed [7:0]  sin_high_byte;
  logic signed [8:0]  sin_low_byte;

  assign cos_high_byte = cos0[15:8];
  assign cos_low_byte  = {1'b0, cos0[7:0]};
  assign sin_high_byte = sin0[15:8];
  assign sin_low_byte  = {1'b0, sin0[7:0]};

  always_ff @(posedge gclk) begin
    cos_high     <= env_reg * cos_high_byte;
    cos_low      <= env_reg * cos_low_byte;
    sin_high     <= env_reg * sin_high_byte;
    sin_low      <= env_reg * sin_low_byte;
    cos_negative <= (env_reg[15] ^ cos0[15]) & (env_reg != 16'sd0) & (cos0 != 16'sd0);
    sin_negative <= (env_reg[15] ^ sin0[15]) & (env_reg != 16'sd0) & (sin0 != 16'sd0);
  end

  // round by 15 bits, ties away from zero, and saturate (cycle 2); the
  // rounding constant goes into the same adder because the sign is known
  function automatic logic [15:0] round_sat16(input logic signed [23:0] high,
                                              input logic signed [24:0] low,
                                              input logic               negative);
    logic signed [32:0] biased;
    logic signed [17:0] rounded;
    biased  = (33'(high) <<< 8) + 33'(low) + (negative ? 33'sd16383 : 33'sd16384);
    rounded = 18'(biased >>> 15);
    if (rounded > 18'sd32767) begin
      return 16'h7FFF;
    end else if (rounded < -18'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge gclk) begin
    xi <= round_sat16(cos_high, cos_low, cos_negative);
    xq <= round_sat16(sin_high, sin_low, sin_negative);
  end

endmodule
