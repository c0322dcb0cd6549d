// 11-tap channel filter on I and Q at fs/128, followed by I^2 + Q^2. A
// sequencer started by go writes the new CIC output of each lane over the
// oldest entry of its history, and a read pointer then steps through the
// entries from the oldest to the newest, once for lane I and once for lane Q,
// so only the written entry changes. The squares are taken byte by byte on
// the same 16x9 multiplier, and power is valid in the last step. start
// abandons a sequence left unfinished when the last listen stopped.
module energy_chfir (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        run_q,
  input  logic        start,
  input  logic        go,
  input  logic [15:0] in,
  output logic        comb_i,
  output logic        comb_q,
  output logic        power_valid,
  output logic [31:0] power
);

  localparam int TAPS = 11;
  localparam logic [4:0] STEP_COMB_I = 5'd1;
  localparam logic [4:0] STEP_COMB_Q = 5'd3;
  localparam logic [4:0] STEP_MAC_I  = 5'd2;
  localparam logic [4:0] STEP_MAC_Q  = 5'd13;
  localparam logic [4:0] STEP_SQUARE = 5'd24;
  localparam logic [4:0] STEP_POWER  = 5'd28;

  logic step_gclk;
  logic acc_gclk;
  logic history_i_gclk;
  logic history_q_gclk;
  logic fir_i_gclk;
  logic fir_q_gclk;

  logic [4:0]  step;
  logic        mac_i;
  logic        mac_q;
  logic [15:0] history_i [0:TAPS-1];
  logic [15:0] history_q [0:TAPS-1];
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [15:0] tap_i;
  logic [15:0] tap_q;

  logic [8:0]  coef;
  logic [15:0] mult_a;
  logic [8:0]  mult_b;
  logic [24:0] product;
  logic [31:0] term;
  logic [31:0] acc_base;
  logic [31:0] acc;
  logic [15:0] fir_value;
  logic [15:0] fir_i;
  logic [15:0] fir_q;

  assign mac_i       = (step >= STEP_MAC_I) && (step < STEP_MAC_Q);
  assign mac_q       = (step >= STEP_MAC_Q) && (step < STEP_SQUARE);
  assign comb_i      = run_q & (step == STEP_COMB_I);
  assign comb_q      = run_q & (step == STEP_COMB_Q);
  assign power_valid = run_q & (step == STEP_POWER);
  assign power       = acc;

  clock_gate u_step_gate (
    .clk     (clk),
    .en      (srst | start | (run_q & (go | (step != 5'd0)))),
    .scan_en (scan_en),
    .gclk    (step_gclk)
  );

  clock_gate u_acc_gate (
    .clk     (clk),
    .en      (run_q & (step >= STEP_MAC_I) & (step < STEP_POWER)),
    .scan_en (scan_en),
    .gclk    (acc_gclk)
  );

  clock_gate u_history_i_gate (
    .clk     (clk),
    .en      (run_q & (step == STEP_COMB_I)),
    .scan_en (scan_en),
    .gclk    (history_i_gclk)
  );

  clock_gate u_history_q_gate (
    .clk     (clk),
    .en      (run_q & (step == STEP_COMB_Q)),
    .scan_en (scan_en),
    .gclk    (history_q_gclk)
  );

  clock_gate u_fir_i_gate (
    .clk     (clk),
    .en      (run_q & (step == STEP_MAC_Q)),
    .scan_en (scan_en),
    .gclk    (fir_i_gclk)
  );

  clock_gate u_fir_q_gate (
    .clk     (clk),
    .en      (run_q & (step == STEP_SQUARE)),
    .scan_en (scan_en),
    .gclk    (fir_q_gclk)
  );

  // sequencer
  always_ff @(posedge step_gclk) begin
    if (srst | start) begin
      step <= '0;
    end else if (go) begin
      step <= 5'd1;
    end else if (step == STEP_POWER) begin
      step <= '0;
    end else begin
      step <= step + 5'd1;
    end
  end

  // Pointers, modulo 11. The write pointer moves on after the lane Q entry.
  // The read pointer steps in steps 1 to 23, 23 times per output, so it is
  // one past the write pointer, at the oldest entry, in the first tap of
  // each lane.
  always_ff @(posedge step_gclk) begin
    if (srst | start) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (step == STEP_COMB_Q) begin
        write_ptr <= (write_ptr == 4'(TAPS - 1)) ? 4'd0 : write_ptr + 4'd1;
      end
      if ((step != 5'd0) && (step < STEP_SQUARE)) begin
        read_ptr <= (read_ptr == 4'(TAPS - 1)) ? 4'd0 : read_ptr + 4'd1;
      end
    end
  end

  // histories: the new sample replaces the oldest
  always_ff @(posedge history_i_gclk) begin
    for (int k = 0; k < TAPS; k++) begin
      if (write_ptr == 4'(k)) begin
        history_i[k] <= in;
      end
    end
  end

  always_ff @(posedge history_q_gclk) begin
    for (int k = 0; k < TAPS; k++) begin
      if (write_ptr == 4'(k)) begin
        history_q[k] <= in;
      end
    end
  end

  // tap reads
  always_comb begin
    tap_i = history_i[0];
    tap_q = history_q[0];
    for (int k = 1; k < TAPS; k++) begin
      if (read_ptr == 4'(k)) begin
        tap_i = history_i[k];
        tap_q = history_q[k];
      end
    end
  end

  // taps over 2^10, symmetric, in the order of the reads
  always_comb begin
    case (step)
      5'd2, 5'd12, 5'd13, 5'd23: coef = 9'd9;
      5'd3, 5'd11, 5'd14, 5'd22: coef = 9'd34;
      5'd4, 5'd10, 5'd15, 5'd21: coef = 9'd77;
      5'd5, 5'd9, 5'd16, 5'd20:  coef = 9'd128;
      5'd6, 5'd8, 5'd17, 5'd19:  coef = 9'd170;
      5'd7, 5'd18:               coef = 9'd188;
      default:                   coef = 9'd0;
    endcase
  end

  // operands: taps, then each square as a low byte and a high byte product
  always_comb begin
    if (mac_i) begin
      mult_a = tap_i;
      mult_b = coef;
    end else if (mac_q) begin
      mult_a = tap_q;
      mult_b = coef;
    end else if (step == STEP_SQUARE) begin
      mult_a = fir_i;
      mult_b = {1'b0, fir_i[7:0]};
    end else if (step == STEP_SQUARE + 5'd1) begin
      mult_a = fir_i;
      mult_b = {fir_i[15], fir_i[15:8]};
    end else if (step == STEP_SQUARE + 5'd2) begin
      mult_a = fir_q;
      mult_b = {1'b0, fir_q[7:0]};
    end else begin
      mult_a = fir_q;
      mult_b = {fir_q[15], fir_q[15:8]};
    end
  end

  energy_mult #(
    .A_WIDTH (16),
    .B_WIDTH (9)
  ) u_mult (
    .a (mult_a),
    .b (mult_b),
    .p (product)
  );

  // high byte products weigh 2^8
  always_comb begin
    if ((step == STEP_SQUARE + 5'd1) || (step == STEP_SQUARE + 5'd3)) begin
      term = {product[23:0], 8'd0};
    end else begin
      term = {{7{product[24]}}, product};
    end
  end

  // accumulator, modulo 2^32; a filter sum starts from half of its last
  // bit, so that dropping 10 bits rounds it, and the power is at most 2^31
  always_comb begin
    if ((step == STEP_MAC_I) || (step == STEP_MAC_Q)) begin
      acc_base = 32'h0000_0200;
    end else if (step == STEP_SQUARE) begin
      acc_base = '0;
    end else begin
      acc_base = acc;
    end
  end

  always_ff @(posedge acc_gclk) begin
    acc <= acc_base + term;
  end

  // the taps are positive and sum to 2^10, so the output needs no saturation
  assign fir_value = acc[25:10];

  always_ff @(posedge fir_i_gclk) begin
    fir_i <= fir_value;
  end

  always_ff @(posedge fir_q_gclk) begin
    fir_q <= fir_value;
  end

endmodule
