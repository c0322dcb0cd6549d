// Feedback ADC port registers
module adc_port (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        run_en,
  input  logic [13:0] adc_i_pin,
  input  logic [13:0] adc_q_pin,
  output logic [13:0] adc_i,
  output logic [13:0] adc_q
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

  // srst opens the gate so that the port registers clear in reset
  clock_gate u_gate (
    .clk     (clk),
    .en      (run_q | srst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (srst) begin
      adc_i <= '0;
      adc_q <= '0;
    end else begin
      adc_i <= adc_i_pin;
      adc_q <= adc_q_pin;
    end
  end

endmodule
