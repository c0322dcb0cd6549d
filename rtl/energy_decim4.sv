// Boxcar decimator by 4 for the ADC lanes. Each lane adds its samples into a
// sum on the run clock; the sum of four samples is complete in the cycle
// after listen_stb (phase 1), when the mixer takes it and the sum restarts.
module energy_decim4 (
  input  logic        clk_run,
  input  logic        srst,
  input  logic        block_end,
  input  logic [13:0] adc_i,
  input  logic [13:0] adc_q,
  output logic [15:0] dec_i,
  output logic [15:0] dec_q
);

  logic [15:0] sum_i;
  logic [15:0] sum_q;

  // four 14-bit samples fit 16 bits
  assign dec_i = sum_i + {{2{adc_i[13]}}, adc_i};
  assign dec_q = sum_q + {{2{adc_q[13]}}, adc_q};

  always_ff @(posedge clk_run) begin
    if (srst | block_end) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= dec_i;
      sum_q <= dec_q;
    end
  end

endmodule
