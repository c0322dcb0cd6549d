// Four-stage CIC interpolator by 16. The combs run once per input sample, and
// their output enters the integrators for one cycle in sixteen (zero stuffing).
// The integrators run every cycle and wrap at 28 bits, which holds the whole
// gain of 2^12, so the wrap never reaches the output.
module cic (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        run_en,
  input  logic [15:0] din,
  input  logic        din_valid,
  output logic [15:0] dout
);

  // gate enable, held on through reset so that the gated flops reset
  logic run_q;
  logic gclk;

  always_ff @(posedge clk) begin
    run_q <= run_en | srst;
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (run_q),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // combs
  logic signed [15:0] comb0_delay;
  logic signed [16:0] comb1;
  logic signed [16:0] comb1_delay;
  logic signed [17:0] comb2;
  logic signed [17:0] comb2_delay;
  logic signed [18:0] comb3;
  logic signed [18:0] comb3_delay;
  logic signed [19:0] comb4;
  logic [3:0]         comb_valid;

  always_ff @(posedge gclk) begin
    if (srst) begin
      comb0_delay <= '0;
      comb1       <= '0;
      comb1_delay <= '0;
      comb2       <= '0;
      comb2_delay <= '0;
      comb3       <= '0;
      comb3_delay <= '0;
      comb4       <= '0;
      comb_valid  <= '0;
    end else begin
      comb_valid <= {comb_valid[2:0], din_valid};
      if (din_valid) begin
        comb1       <= $signed(din) - comb0_delay;
        comb0_delay <= $signed(din);
      end
      if (comb_valid[0]) begin
        comb2       <= comb1 - comb1_delay;
        comb1_delay <= comb1;
      end
      if (comb_valid[1]) begin
        comb3       <= comb2 - comb2_delay;
        comb2_delay <= comb2;
      end
      if (comb_valid[2]) begin
        comb4       <= comb3 - comb3_delay;
        comb3_delay <= comb3;
      end
    end
  end

  // zero stuffing
  logic signed [27:0] stuffed;

  always_comb begin
    if (comb_valid[3]) begin
      stuffed = 28'(comb4);
    end else begin
      stuffed = '0;
    end
  end

  // integrators, one register each
  logic signed [27:0] integ1;
  logic signed [27:0] integ2;
  logic signed [27:0] integ3;
  logic signed [27:0] integ4;

  always_ff @(posedge gclk) begin
    if (srst) begin
      integ1 <= '0;
      integ2 <= '0;
      integ3 <= '0;
      integ4 <= '0;
    end else begin
      integ1 <= integ1 + stuffed;
      integ2 <= integ2 + integ1;
      integ3 <= integ3 + integ2;
      integ4 <= integ4 + integ3;
    end
  end

  // divide by 2^12, round, saturate
  logic signed [28:0] integ4_wide;
  logic signed [28:0] rounding_bias;
  logic signed [28:0] rounding_sum;
  logic signed [16:0] rounded;

  always_comb begin
    integ4_wide = 29'(integ4);
    if (integ4[27]) begin
      rounding_bias = 29'sd2047;
    end else begin
      rounding_bias = 29'sd2048;
    end
    rounding_sum = integ4_wide + rounding_bias;
    rounded      = 17'(rounding_sum >>> 12);
  end

  always_ff @(posedge gclk) begin
    if (srst) begin
      dout <= '0;
    end else if (rounded > 17'sd32767) begin
      dout <= 16'h7fff;
    end else if (rounded < -17'sd32768) begin
      dout <= 16'h8000;
    end else begin
      dout <= 16'(rounded);
    end
  end

endmodule
