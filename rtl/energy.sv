// Listen-before-talk energy detector. The ADC lanes are decimated by 4,
// mixed down by the NCO phasor with one multiplier over the four cycles of a
// decimated sample, decimated by 32 in a CIC and filtered to the channel.
// After start the first ENERGY_SETTLE filter outputs are dropped, then
// I^2 + Q^2 is summed over cfg_window outputs and compared with the threshold.
module energy (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        run_en,
  input  logic [13:0] adc_i,
  input  logic [13:0] adc_q,
  input  logic [15:0] cos_in,
  input  logic [15:0] sin_in,
  input  logic        listen_stb,
  input  logic        start,
  input  logic [15:0] cfg_window,
  input  logic [31:0] cfg_threshold,
  output logic        done,
  output logic        busy,
  output logic [31:0] energy_value
);

  // filter outputs dropped after start: CIC and channel filter memory
  localparam logic [15:0] ENERGY_SETTLE = 16'd24;

  localparam logic [1:0] MODE_IDLE   = 2'd0;
  localparam logic [1:0] MODE_SETTLE = 2'd1;
  localparam logic [1:0] MODE_SUM    = 2'd2;

  logic run_q;
  logic gclk;
  logic window_gclk;

  logic [15:0] dec_i;
  logic [15:0] dec_q;

  logic [1:0]  phase;
  logic [15:0] hold_i;
  logic [15:0] hold_q;
  logic [15:0] hold_cos;
  logic [15:0] hold_sin;
  logic [15:0] mult_a;
  logic [15:0] mult_b;
  logic [31:0] product;
  logic [31:0] partial_i;
  logic [31:0] partial_q;
  logic [32:0] sum_i;
  logic [32:0] sum_q;
  logic [33:0] round_i;
  logic [33:0] round_q;
  logic [18:0] wide_i;
  logic [18:0] wide_q;
  logic [15:0] mix_i;
  logic [15:0] mix_q;
  logic        mix_valid;

  logic        cic_valid;
  logic [15:0] cic_i;
  logic [15:0] cic_q;
  logic        power_valid;
  logic [31:0] power;

  logic [1:0]  mode;
  logic [15:0] count;
  logic [31:0] energy_sum;
  logic [32:0] sum_next;
  logic [31:0] sum_sat;

  always_ff @(posedge clk) begin
    if (srst) begin
      run_q <= 1'b0;
    end else begin
      run_q <= run_en;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (srst | run_q),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // the window logic clocks only on start, on a filter output and to end done
  clock_gate u_window_gate (
    .clk     (clk),
    .en      (srst | start | power_valid | done),
    .scan_en (scan_en),
    .gclk    (window_gclk)
  );

  energy_decim4 u_decim (
    .clk   (gclk),
    .srst  (srst),
    .stb   (listen_stb),
    .adc_i (adc_i),
    .adc_q (adc_q),
    .dec_i (dec_i),
    .dec_q (dec_q)
  );

  // channel mixer, (i + jq)(cos - j sin)
  always_ff @(posedge gclk) begin
    if (srst) begin
      phase <= '0;
    end else begin
      phase <= listen_stb ? 2'd1 : phase + 2'd1;
    end
  end

  // the mixer registers reset so that no unknown value reaches the CIC
  // integrators, which would hold it for good
  always_ff @(posedge gclk) begin
    if (srst) begin
      hold_i   <= '0;
      hold_q   <= '0;
      hold_cos <= '0;
      hold_sin <= '0;
    end else if (phase == 2'd1) begin
      hold_i   <= dec_i;
      hold_q   <= dec_q;
      hold_cos <= cos_in;
      hold_sin <= sin_in;
    end
  end

  always_comb begin
    case (phase)
      2'd2: begin
        mult_a = hold_i;
        mult_b = hold_cos;
      end
      2'd3: begin
        mult_a = hold_q;
        mult_b = hold_sin;
      end
      2'd0: begin
        mult_a = hold_q;
        mult_b = hold_cos;
      end
      default: begin
        mult_a = hold_i;
        mult_b = hold_sin;
      end
    endcase
  end

  energy_mult u_mult (
    .clk (gclk),
    .a   (mult_a),
    .b   (mult_b),
    .p   (product)
  );

  assign sum_i   = {partial_i[31], partial_i} + {product[31], product};
  assign sum_q   = {partial_q[31], partial_q} - {product[31], product};
  assign round_i = {sum_i[32], sum_i} + 34'h0_0000_4000 - {33'd0, sum_i[32]};
  assign round_q = {sum_q[32], sum_q} + 34'h0_0000_4000 - {33'd0, sum_q[32]};
  assign wide_i  = round_i[33:15];
  assign wide_q  = round_q[33:15];

  always_ff @(posedge gclk) begin
    if (srst) begin
      mix_valid <= 1'b0;
    end else begin
      mix_valid <= (phase == 2'd0);
    end
  end

  always_ff @(posedge gclk) begin
    if (srst) begin
      partial_i <= '0;
      partial_q <= '0;
      mix_i     <= '0;
      mix_q     <= '0;
    end else begin
      case (phase)
        2'd1: begin
          partial_i <= product;
        end
        2'd2: begin
          if (wide_i[18:15] != {4{wide_i[18]}}) begin
            mix_i <= wide_i[18] ? 16'h8000 : 16'h7FFF;
          end else begin
            mix_i <= wide_i[15:0];
          end
        end
        2'd3: begin
          partial_q <= product;
        end
        default: begin
          if (wide_q[18:15] != {4{wide_q[18]}}) begin
            mix_q <= wide_q[18] ? 16'h8000 : 16'h7FFF;
          end else begin
            mix_q <= wide_q[15:0];
          end
        end
      endcase
    end
  end

  energy_cic u_cic (
    .clk       (clk),
    .clk_run   (gclk),
    .srst      (srst),
    .scan_en   (scan_en),
    .run_q     (run_q),
    .start     (start),
    .in_valid  (mix_valid),
    .in_i      (mix_i),
    .in_q      (mix_q),
    .out_valid (cic_valid),
    .out_i     (cic_i),
    .out_q     (cic_q)
  );

  energy_chfir u_chfir (
    .clk         (clk),
    .srst        (srst),
    .scan_en     (scan_en),
    .run_q       (run_q),
    .in_valid    (cic_valid),
    .in_i        (cic_i),
    .in_q        (cic_q),
    .power_valid (power_valid),
    .power       (power)
  );

  // window sum, saturating at 2^32 - 1
  assign sum_next = {1'b0, energy_sum} + {1'b0, power};
  assign sum_sat  = sum_next[32] ? 32'hFFFF_FFFF : sum_next[31:0];

  always_ff @(posedge window_gclk) begin
    if (srst) begin
      mode         <= MODE_IDLE;
      count        <= '0;
      energy_sum   <= '0;
      done         <= 1'b0;
      busy         <= 1'b0;
      energy_value <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        mode       <= MODE_SETTLE;
        count      <= '0;
        energy_sum <= '0;
      end else if (power_valid) begin
        if (mode == MODE_SETTLE) begin
          if (count == ENERGY_SETTLE - 16'd1) begin
            mode  <= MODE_SUM;
            count <= '0;
          end else begin
            count <= count + 16'd1;
          end
        end else if (mode == MODE_SUM) begin
          energy_sum <= sum_sat;
          if (count == cfg_window - 16'd1) begin
            mode         <= MODE_IDLE;
            done         <= 1'b1;
            busy         <= (sum_sat >= cfg_threshold);
            energy_value <= sum_sat;
          end else begin
            count <= count + 16'd1;
          end
        end
      end
    end
  end

endmodule
