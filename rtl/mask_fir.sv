// 64-tap symmetric mask filter at fs/32 with 32 programmable coefficients.
// Each input starts 32 multiply-accumulate steps on one time-shared multiplier:
// step k adds the pair x[n-k] + x[n-63+k] and multiplies it by coefficient k.
// The multiplier is split by coefficient byte into two 17x9 products, which
// one accumulator sums with the high product weighted by 2^8.
module mask_fir (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        run_en,
  input  logic [15:0] din,
  input  logic        din_valid,
  output logic [15:0] dout,
  output logic        dout_valid,
  input  logic        coef_we,
  input  logic [4:0]  coef_addr,
  input  logic [15:0] coef_wdata,
  output logic [15:0] coef_rdata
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

  // coefficients, clocked only on a write or in reset; every word loads from
  // one shared bus, which carries the reset value in reset
  logic coef_clock_en;
  logic coef_gclk;
  logic [15:0] coef [32];
  logic [15:0] coef_bus;
  logic [15:0] coef_bus_last;

  assign coef_clock_en = coef_we | srst;

  clock_gate u_coef_gate (
    .clk     (clk),
    .en      (coef_clock_en),
    .scan_en (scan_en),
    .gclk    (coef_gclk)
  );

  always_comb begin
    if (srst) begin
      coef_bus      = 16'h0000;
      coef_bus_last = 16'h4000;
    end else begin
      coef_bus      = coef_wdata;
      coef_bus_last = coef_wdata;
    end
  end

  always_ff @(posedge coef_gclk) begin
    for (int i = 0; i < 31; i++) begin
      if (srst | (coef_we & (coef_addr == 5'(i)))) begin
        coef[i] <= coef_bus;
      end
    end
    if (srst | (coef_we & (coef_addr == 5'd31))) begin
      coef[31] <= coef_bus_last;
    end
  end

  assign coef_rdata = coef[coef_addr];

  // sample history, newest first, shifted on din_valid; entries at or
  // beyond fill read as zero, which stands for the cleared history after
  // reset
  logic [15:0] history [64];
  logic [6:0]  fill;

  always_ff @(posedge gclk) begin
    if (din_valid) begin
      history[0] <= din;
      for (int i = 1; i < 64; i++) begin
        history[i] <= history[i-1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (srst) begin
      fill <= '0;
    end else if (din_valid & ~fill[6]) begin
      fill <= fill + 7'd1;
    end
  end

  // step sequencer
  logic       mac_busy;
  logic [4:0] tap;

  always_ff @(posedge gclk) begin
    if (srst) begin
      mac_busy <= 1'b0;
      tap      <= '0;
    end else if (din_valid) begin
      mac_busy <= 1'b1;
      tap      <= '0;
    end else if (mac_busy) begin
      tap <= tap + 5'd1;
      if (tap == 5'd31) begin
        mac_busy <= 1'b0;
      end
    end
  end

  // pre-add
  logic [15:0]        near_sample;
  logic [15:0]        far_sample;
  logic               near_filled;
  logic               far_filled;
  logic signed [16:0] pair;
  logic signed [15:0] pair_coef;
  logic               pair_valid;
  logic               pair_first;
  logic               pair_last;

  always_comb begin
    near_filled = {2'b00, tap} < fill;
    far_filled  = (7'd63 - {2'b00, tap}) < fill;
    near_sample = '0;
    far_sample  = '0;
    if (near_filled) begin
      near_sample = history[{1'b0, tap}];
    end
    if (far_filled) begin
      far_sample = history[{1'b1, ~tap}];
    end
  end

  always_ff @(posedge gclk) begin
    if (mac_busy) begin
      pair      <= 17'($signed(near_sample)) + 17'($signed(far_sample));
      pair_coef <= $signed(coef[tap]);
    end
  end

  // multiply by the coefficient bytes
  logic signed [25:0] product_low;
  logic signed [24:0] product_high;
  logic               product_valid;
  logic               product_first;
  logic               product_last;

  always_ff @(posedge gclk) begin
    if (pair_valid) begin
      product_low  <= pair * $signed({1'b0, pair_coef[7:0]});
      product_high <= pair * $signed(pair_coef[15:8]);
    end
  end

  // accumulate
  logic signed [37:0] acc;
  logic signed [37:0] acc_base;
  logic               acc_done;

  always_comb begin
    if (product_first) begin
      acc_base = '0;
    end else begin
      acc_base = acc;
    end
  end

  always_ff @(posedge gclk) begin
    if (product_valid) begin
      acc <= acc_base + 38'(product_low) + (38'(product_high) <<< 8);
    end
  end

  // divide by 2^15, round, saturate; the result waits two cycles for its
  // slot, and the accumulator is free for the next input meanwhile
  logic signed [37:0] rounding_bias;
  logic signed [22:0] rounded;
  logic signed [15:0] result;
  logic               joined_valid;
  logic               rounded_valid;

  always_comb begin
    if (acc[37]) begin
      rounding_bias = 38'sd16383;
    end else begin
      rounding_bias = 38'sd16384;
    end
    rounded = 23'((acc + rounding_bias) >>> 15);
  end

  always_ff @(posedge gclk) begin
    if (acc_done) begin
      if (rounded > 23'sd32767) begin
        result <= 16'sh7fff;
      end else if (rounded < -23'sd32768) begin
        result <= 16'sh8000;
      end else begin
        result <= 16'(rounded);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (srst) begin
      dout <= '0;
    end else if (rounded_valid) begin
      dout <= result;
    end
  end

  // pipeline control
  always_ff @(posedge gclk) begin
    if (srst) begin
      pair_valid    <= 1'b0;
      pair_first    <= 1'b0;
      pair_last     <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
      acc_done      <= 1'b0;
      joined_valid  <= 1'b0;
      rounded_valid <= 1'b0;
    end else begin
      pair_valid    <= mac_busy;
      pair_first    <= mac_busy & (tap == 5'd0);
      pair_last     <= mac_busy & (tap == 5'd31);
      product_valid <= pair_valid;
      product_first <= pair_first;
      product_last  <= pair_last;
      acc_done      <= product_valid & product_last;
      joined_valid  <= acc_done;
      rounded_valid <= joined_valid;
    end
  end

  // The valid pulse sits on the free clock and follows run_q, so that it
  // never stays high while the gate is shut.
  always_ff @(posedge clk) begin
    if (srst) begin
      dout_valid <= 1'b0;
    end else begin
      dout_valid <= run_q & rounded_valid;
    end
  end

endmodule
