// Boxcar decimator by 4 for the ADC lanes. The samples of a block arrive in
// phases 2, 3, 0 and 1: the first is kept in phase 2, the sum of the first two
// in phase 3 and the third sample in phase 0, so that in phase 1 the sum of
// four is formed from them and the fourth sample when the mixer takes it. No
// register is clocked more than twice in four cycles.
module energy_decim4 (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,
  input  logic [3:0]  tick,
  input  logic [13:0] adc_i,
  input  logic [13:0] adc_q,
  output logic [15:0] dec_i,
  output logic [15:0] dec_q
);

  logic        single_gclk;
  logic        pair_gclk;
  logic [13:0] single_i;
  logic [13:0] single_q;
  logic [14:0] pair_i;
  logic [14:0] pair_q;

  clock_gate u_single_gate (
    .clk     (clk),
    .en      (srst | tick[2] | tick[0]),
    .scan_en (scan_en),
    .gclk    (single_gclk)
  );

  clock_gate u_pair_gate (
    .clk     (clk),
    .en      (srst | tick[3]),
    .scan_en (scan_en),
    .gclk    (pair_gclk)
  );

  // first sample in phase 2, third in phase 0
  always_ff @(posedge single_gclk) begin
    if (srst) begin
      single_i <= '0;
      single_q <= '0;
    end else begin
      single_i <= adc_i;
      single_q <= adc_q;
    end
  end

  // first two samples in phase 3; the D pins see the sum only then
  always_ff @(posedge pair_gclk) begin
    if (srst | ~tick[3]) begin
      pair_i <= '0;
      pair_q <= '0;
    end else begin
      pair_i <= {single_i[13], single_i} + {adc_i[13], adc_i};
      pair_q <= {single_q[13], single_q} + {adc_q[13], adc_q};
    end
  end

  // four 14-bit samples fit 16 bits
  assign dec_i = {pair_i[14], pair_i} + {{2{single_i[13]}}, single_i} + {{2{adc_i[13]}}, adc_i};
  assign dec_q = {pair_q[14], pair_q} + {{2{single_q[13]}}, single_q} + {{2{adc_q[13]}}, adc_q};

endmodule
