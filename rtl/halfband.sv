// Halfband interpolator by 2 with fixed coefficients. Every input gives two
// outputs 16 cycles apart: first the sample four inputs back, passed through
// exactly, then the midpoint between it and the next newer sample, which is
// a 4-pair sum with the coefficients 1225, -245, 49 and -5 over 2^11.
module halfband (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        run_en,
  input  logic [15:0] din,
  input  logic        din_valid,
  output logic [15:0] dout,
  output logic        dout_valid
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

  // step counter, 1 to 17 after each input
  logic [4:0] step;

  always_ff @(posedge gclk) begin
    if (srst) begin
      step <= '0;
    end else if (din_valid) begin
      step <= 5'd1;
    end else if (step == 5'd17) begin
      step <= '0;
    end else if (step != 5'd0) begin
      step <= step + 5'd1;
    end
  end

  // sample history, newest first
  logic signed [15:0] history [8];

  always_ff @(posedge gclk) begin
    if (srst) begin
      for (int i = 0; i < 8; i++) begin
        history[i] <= '0;
      end
    end else if (din_valid) begin
      history[0] <= $signed(din);
      for (int i = 1; i < 8; i++) begin
        history[i] <= history[i-1];
      end
    end
  end

  // symmetric pairs
  logic signed [16:0] pair0;
  logic signed [16:0] pair1;
  logic signed [16:0] pair2;
  logic signed [16:0] pair3;

  always_ff @(posedge gclk) begin
    if (step == 5'd1) begin
      pair0 <= 17'(history[3]) + 17'(history[4]);
      pair1 <= 17'(history[2]) + 17'(history[5]);
      pair2 <= 17'(history[1]) + 17'(history[6]);
      pair3 <= 17'(history[0]) + 17'(history[7]);
    end
  end

  // constant products as shifts and adds
  logic signed [27:0] wide0;
  logic signed [27:0] wide1;
  logic signed [27:0] wide2;
  logic signed [27:0] wide3;
  logic signed [27:0] term0_high;
  logic signed [27:0] term0_low;
  logic signed [27:0] term1;
  logic signed [27:0] term2;
  logic signed [27:0] term3;

  always_comb begin
    wide0 = 28'(pair0);
    wide1 = 28'(pair1);
    wide2 = 28'(pair2);
    wide3 = 28'(pair3);
  end

  always_ff @(posedge gclk) begin
    if (step == 5'd2) begin
      term0_high <= (wide0 <<< 10) + (wide0 <<< 7) + (wide0 <<< 6);
      term0_low  <= (wide0 <<< 3) + wide0;
      term1      <= (wide1 <<< 4) - (wide1 <<< 8) - (wide1 <<< 2) - wide1;
      term2      <= (wide2 <<< 6) - (wide2 <<< 4) + wide2;
      term3      <= -(wide3 <<< 2) - wide3;
    end
  end

  // sum
  logic signed [27:0] partial_a;
  logic signed [27:0] partial_b;
  logic signed [27:0] total;

  always_ff @(posedge gclk) begin
    if (step == 5'd3) begin
      partial_a <= term0_high + term0_low + term1;
      partial_b <= term2 + term3;
    end
    if (step == 5'd4) begin
      total <= partial_a + partial_b;
    end
  end

  // divide by 2^11, round, saturate
  logic signed [27:0] rounding_bias;
  logic signed [27:0] rounding_sum;
  logic signed [16:0] rounded;
  logic signed [15:0] midpoint;

  always_comb begin
    if (total[27]) begin
      rounding_bias = 28'sd1023;
    end else begin
      rounding_bias = 28'sd1024;
    end
    rounding_sum = total + rounding_bias;
    rounded      = 17'(rounding_sum >>> 11);
  end

  always_ff @(posedge gclk) begin
    if (step == 5'd5) begin
      if (rounded > 17'sd32767) begin
        midpoint <= 16'sh7fff;
      end else if (rounded < -17'sd32768) begin
        midpoint <= 16'sh8000;
      end else begin
        midpoint <= 16'(rounded);
      end
    end
  end

  // output register
  always_ff @(posedge gclk) begin
    if (srst) begin
      dout <= '0;
    end else if (step == 5'd1) begin
      dout <= history[4];
    end else if (step == 5'd17) begin
      dout <= midpoint;
    end
  end

  // The valid pulse sits on the free clock and follows run_q, so that it
  // never stays high while the gate is shut.
  always_ff @(posedge clk) begin
    if (srst) begin
      dout_valid <= 1'b0;
    end else begin
      dout_valid <= run_q & ((step == 5'd1) | (step == 5'd17));
    end
  end

endmodule
