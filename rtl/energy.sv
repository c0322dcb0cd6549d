// Listen-before-talk energy detector. The ADC lanes are decimated by 4, mixed
// down by a phasor of its own on one multiplier over the four cycles of a
// decimated sample, decimated by 32 in a CIC and filtered to the channel.
// Each rate has its own clock gates: the decimator, the phasor, the mixer and
// the CIC integrators on gates opened in single phases of the decimated
// sample, and the channel filter and window only for each output.
// After start the first ENERGY_SETTLE filter outputs are dropped, then
// I^2 + Q^2 is summed over cfg_window outputs and compared with the threshold.
module energy (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        run_en,
  input  logic [13:0] adc_i,
  input  logic [13:0] adc_q,
  input  logic [31:0] fcw,
  input  logic        listen_stb,
  input  logic        start,
  input  logic [15:0] cfg_window,
  input  logic [31:0] cfg_threshold,
  output logic        done,
  output logic        busy,
  output logic [31:0] energy_value
);

  // filter outputs dropped after start: CIC and channel filter memory
  localparam logic [15:0] ENERGY_SETTLE = 16'd16;

  localparam logic [1:0] MODE_IDLE   = 2'd0;
  localparam logic [1:0] MODE_SETTLE = 2'd1;
  localparam logic [1:0] MODE_SUM    = 2'd2;

  logic run_q;
  logic run_gclk;
  logic phase1_gclk;
  logic window_gclk;
  logic sum_gclk;
  logic result_gclk;

  logic [1:0]  phase;
  logic [3:0]  tick;

  logic [15:0] dec_i;
  logic [15:0] dec_q;

  logic [15:0] hold_i;
  logic [15:0] hold_q;
  logic [11:0] hold_cos;
  logic [11:0] hold_sin;
  logic [15:0] mult_a;
  logic [11:0] mult_b;
  logic [27:0] product;
  logic [11:0] phasor_cos;
  logic [11:0] phasor_sin;

  logic        go;
  logic [15:0] cic_out;
  logic        comb_i;
  logic        comb_q;
  logic        power_valid;
  logic [31:0] power;

  logic [1:0]  mode;
  logic [15:0] count;
  logic [31:0] energy_sum;
  logic [32:0] sum_next;
  logic [31:0] sum_sat;
  logic        summing;
  logic        finish;

  always_ff @(posedge clk) begin
    if (srst) begin
      run_q <= 1'b0;
    end else begin
      run_q <= run_en;
    end
  end

  // phase of the decimated sample, 1 in the cycle after listen_stb
  always_ff @(posedge run_gclk) begin
    if (srst) begin
      phase <= '0;
    end else begin
      phase <= listen_stb ? 2'd1 : phase + 2'd1;
    end
  end

  assign tick[0] = run_q & (phase == 2'd0);
  assign tick[1] = run_q & (phase == 2'd1);
  assign tick[2] = run_q & (phase == 2'd2);
  assign tick[3] = run_q & (phase == 2'd3);

  clock_gate u_run_gate (
    .clk     (clk),
    .en      (srst | run_q),
    .scan_en (scan_en),
    .gclk    (run_gclk)
  );

  clock_gate u_phase1_gate (
    .clk     (clk),
    .en      (srst | start | tick[1]),
    .scan_en (scan_en),
    .gclk    (phase1_gclk)
  );

  // the window logic clocks only on start, on a filter output and to end done
  clock_gate u_window_gate (
    .clk     (clk),
    .en      (srst | start | power_valid | done),
    .scan_en (scan_en),
    .gclk    (window_gclk)
  );

  clock_gate u_sum_gate (
    .clk     (clk),
    .en      (srst | start | summing),
    .scan_en (scan_en),
    .gclk    (sum_gclk)
  );

  clock_gate u_result_gate (
    .clk     (clk),
    .en      (srst | finish),
    .scan_en (scan_en),
    .gclk    (result_gclk)
  );

  energy_decim4 u_decim (
    .clk     (clk),
    .srst    (srst),
    .scan_en (scan_en),
    .tick    (tick),
    .adc_i   (adc_i),
    .adc_q   (adc_q),
    .dec_i   (dec_i),
    .dec_q   (dec_q)
  );

  // channel phasor, one step per decimated sample
  energy_phasor u_phasor (
    .clk     (clk),
    .srst    (srst),
    .scan_en (scan_en),
    .start   (start),
    .step    (tick[1]),
    .fcw     (fcw),
    .cos_out (phasor_cos),
    .sin_out (phasor_sin)
  );

  // mixer, (i + jq)(cos - j sin): the products i cos, q sin, q cos and i sin
  // in phases 2, 3, 0 and 1 go to the CIC, which sums i cos + q sin into
  // lane I and q cos - i sin into lane Q. The registers reset so that no
  // unknown value reaches the CIC integrators, which would hold it for good.
  // The decimator's sum changes every cycle, so hold_i and hold_q see it only
  // in phase 1, when they load, and zero otherwise. start clears them: a
  // sample that completes in the start cycle would be mixed with the phase
  // from before start and enter the integrators that start clears, so the
  // first sample mixed is the one completed at the next phase 1.
  always_ff @(posedge phase1_gclk) begin
    if (srst | start | ~tick[1]) begin
      hold_i <= '0;
      hold_q <= '0;
    end else begin
      hold_i <= dec_i;
      hold_q <= dec_q;
    end
  end

  always_ff @(posedge phase1_gclk) begin
    if (srst) begin
      hold_cos <= '0;
      hold_sin <= '0;
    end else begin
      hold_cos <= phasor_cos;
      hold_sin <= phasor_sin;
    end
  end

  assign mult_a = (phase[0] ^ phase[1]) ? hold_i : hold_q;
  assign mult_b = phase[0] ? hold_sin : hold_cos;

  energy_mult #(
    .A_WIDTH (16),
    .B_WIDTH (12)
  ) u_mult (
    .a (mult_a),
    .b (mult_b),
    .p (product)
  );

  energy_cic u_cic (
    .clk        (clk),
    .srst       (srst),
    .scan_en    (scan_en),
    .start      (start),
    .tick       (tick),
    .product    (product),
    .comb_i     (comb_i),
    .comb_q     (comb_q),
    .go         (go),
    .out        (cic_out)
  );

  energy_chfir u_chfir (
    .clk         (clk),
    .srst        (srst),
    .scan_en     (scan_en),
    .run_q       (run_q),
    .start       (start),
    .go          (go),
    .in          (cic_out),
    .comb_i      (comb_i),
    .comb_q      (comb_q),
    .power_valid (power_valid),
    .power       (power)
  );

  // window sum, saturating at 2^32 - 1; count runs down to 1
  assign sum_next = {1'b0, energy_sum} + {1'b0, power};
  assign sum_sat  = sum_next[32] ? 32'hFFFF_FFFF : sum_next[31:0];
  assign summing  = power_valid & (mode == MODE_SUM);
  assign finish   = summing & (count == 16'd1) & ~start;

  always_ff @(posedge window_gclk) begin
    if (srst) begin
      mode  <= MODE_IDLE;
      count <= '0;
      done  <= 1'b0;
    end else begin
      done <= finish;
      if (start) begin
        mode  <= MODE_SETTLE;
        count <= ENERGY_SETTLE;
      end else if (power_valid && (mode != MODE_IDLE) && (count == 16'd1)) begin
        mode  <= (mode == MODE_SETTLE) ? MODE_SUM : MODE_IDLE;
        count <= cfg_window;
      end else if (power_valid && (mode != MODE_IDLE)) begin
        count <= count - 16'd1;
      end
    end
  end

  always_ff @(posedge sum_gclk) begin
    if (srst | start) begin
      energy_sum <= '0;
    end else begin
      energy_sum <= sum_sat;
    end
  end

  always_ff @(posedge result_gclk) begin
    if (srst) begin
      busy         <= 1'b0;
      energy_value <= '0;
    end else begin
      busy         <= (sum_sat >= cfg_threshold);
      energy_value <= sum_sat;
    end
  end

endmodule
