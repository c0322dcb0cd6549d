// Halfband interpolator by 2 with fixed coefficients. Every input gives two
// outputs 16 cycles apart: first the sample four inputs back, passed through
// exactly, then the midpoint between it and the next newer sample, a 4-pair
// sum with the coefficients 1225, -245, 49 and -5 over 2^11. Between the two
// outputs one pre-adder and one accumulator build the midpoint by Horner's
// rule, one shift-add term per cycle from weight 2^10 down to 2^0.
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
  logic [4:0] step_next;

  always_comb begin
    if (srst) begin
      step_next = '0;
    end else if (din_valid) begin
      step_next = 5'd1;
    end else if (step == 5'd17) begin
      step_next = '0;
    end else if (step != 5'd0) begin
      step_next = step + 5'd1;
    end else begin
      step_next = '0;
    end
  end

  always_ff @(posedge gclk) begin
    step <= step_next;
  end

  // sample history, newest first; entries at or beyond fill read as zero,
  // which stands for the cleared history after reset
  logic signed [15:0] history [8];
  logic [3:0]         fill;

  always_ff @(posedge gclk) begin
    if (din_valid) begin
      history[0] <= $signed(din);
      for (int i = 1; i < 8; i++) begin
        history[i] <= history[i-1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (srst) begin
      fill <= '0;
    end else if (din_valid & ~fill[3]) begin
      fill <= fill + 4'd1;
    end
  end

  // term schedule: in step t the pre-adder forms the pair of term t, and in
  // step t + 1 the accumulator takes it
  //   term  1: +p0 at 2^10 (start)   term  9: +p1 at 2^3
  //   term  2: none at 2^9           term 10: -p3 at 2^2
  //   term  3: -p1 at 2^8            term 11: +p1 at 2^1
  //   term  4: +p0 at 2^7            term 12: +p0 at 2^0
  //   term  5: +p0 at 2^6            term 13: +p1 at 2^0
  //   term  6: +p2 at 2^5            term 14: +p2 at 2^0
  //   term  7: +p2 at 2^4            term 15: -p3 at 2^0
  //   term  8: +p0 at 2^3
  // so that p0 gets 1225, p1 -245, p2 49 and p3 -5.

  // pair selection, decoded from the next step so that it comes from
  // registers
  logic [1:0] pair_index;
  logic [1:0] pair_index_next;
  logic       pair_used;

  always_comb begin
    case (step_next)
      5'd3:    pair_index_next = 2'd1;
      5'd6:    pair_index_next = 2'd2;
      5'd7:    pair_index_next = 2'd2;
      5'd9:    pair_index_next = 2'd1;
      5'd10:   pair_index_next = 2'd3;
      5'd11:   pair_index_next = 2'd1;
      5'd13:   pair_index_next = 2'd1;
      5'd14:   pair_index_next = 2'd2;
      5'd15:   pair_index_next = 2'd3;
      default: pair_index_next = 2'd0;
    endcase
  end

  always_ff @(posedge gclk) begin
    pair_index <= pair_index_next;
    pair_used  <= step_next != 5'd2;
  end

  // pre-add of pair k: history[3 - k] + history[4 + k]
  logic [2:0]         near_index;
  logic [2:0]         far_index;
  logic signed [15:0] near_sample;
  logic signed [15:0] far_sample;
  logic signed [16:0] pair;

  always_comb begin
    near_index  = 3'd3 - 3'(pair_index);
    far_index   = 3'd4 + 3'(pair_index);
    near_sample = '0;
    far_sample  = '0;
    if (pair_used & ({1'b0, near_index} < fill)) begin
      near_sample = history[near_index];
    end
    if (pair_used & ({1'b0, far_index} < fill)) begin
      far_sample = history[far_index];
    end
  end

  always_ff @(posedge gclk) begin
    pair <= 17'(near_sample) + 17'(far_sample);
  end

  // the accumulator controls of term t are decoded in step t and travel
  // with its pair
  logic term_start;
  logic term_double;
  logic term_subtract;

  always_ff @(posedge gclk) begin
    term_start    <= (step < 5'd2) | (step > 5'd15);
    term_double   <= ~((step == 5'd9) | (step == 5'd13) | (step == 5'd14) | (step == 5'd15));
    term_subtract <= (step == 5'd3) | (step == 5'd10) | (step == 5'd15);
  end

  // accumulator: start from zero, double or keep the weight, then add or
  // subtract; outside steps 3 to 16 it restarts every cycle, so it stays
  // still while the history does, and step 17 reads the value of step 16
  logic signed [27:0] acc;
  logic signed [27:0] acc_base;
  logic signed [27:0] acc_term;

  always_comb begin
    if (term_start) begin
      acc_base = '0;
    end else if (term_double) begin
      acc_base = acc <<< 1;
    end else begin
      acc_base = acc;
    end
    if (term_subtract) begin
      acc_term = -28'(pair);
    end else begin
      acc_term = 28'(pair);
    end
  end

  always_ff @(posedge gclk) begin
    acc <= acc_base + acc_term;
  end

  // divide by 2^11, round, saturate
  logic signed [27:0] rounding_bias;
  logic signed [27:0] rounding_sum;
  logic signed [16:0] rounded;
  logic signed [15:0] midpoint;

  always_comb begin
    if (acc[27]) begin
      rounding_bias = 28'sd1023;
    end else begin
      rounding_bias = 28'sd1024;
    end
    rounding_sum = acc + rounding_bias;
    rounded      = 17'(rounding_sum >>> 11);
    if (rounded > 17'sd32767) begin
      midpoint = 16'sh7fff;
    end else if (rounded < -17'sd32768) begin
      midpoint = 16'sh8000;
    end else begin
      midpoint = 16'(rounded);
    end
  end

  // output register
  logic signed [15:0] pass_sample;

  always_comb begin
    pass_sample = '0;
    if (fill > 4'd4) begin
      pass_sample = history[4];
    end
  end

  always_ff @(posedge gclk) begin
    if (srst) begin
      dout <= '0;
    end else if (step == 5'd1) begin
      dout <= pass_sample;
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
