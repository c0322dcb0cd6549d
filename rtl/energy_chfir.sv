// 19-tap channel filter on I and Q at fs/128, followed by I^2 + Q^2. One
// multiplier serves both lanes: 38 taps, then the two squares, all within 48
// cycles of a new sample. The taps are fixed and symmetric.
module energy_chfir (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        run_q,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        power_valid,
  output logic [31:0] power
);

  localparam int TAPS = 19;
  localparam logic [5:0] LAST_STEP = 6'd48;

  logic        data_gclk;
  logic        mac_gclk;
  logic [15:0] data_i [0:TAPS-1];
  logic [15:0] data_q [0:TAPS-1];

  logic [5:0]  step;
  logic [5:0]  operand_index;
  logic [4:0]  tap;
  logic [15:0] coef;
  logic [15:0] mult_a;
  logic [15:0] mult_b;
  logic [31:0] product;

  logic [31:0] acc_i;
  logic [31:0] acc_q;
  logic [32:0] round_i;
  logic [32:0] round_q;
  logic [17:0] wide_i;
  logic [17:0] wide_q;
  logic [15:0] fir_i;
  logic [15:0] fir_q;
  logic [31:0] square_i;

  clock_gate u_data_gate (
    .clk     (clk),
    .en      (run_q & in_valid),
    .scan_en (scan_en),
    .gclk    (data_gclk)
  );

  // The sequencer and the multiplier only clock while a sample is processed.
  // power_valid keeps the gate open for one more edge, so that it always clears.
  clock_gate u_mac_gate (
    .clk     (clk),
    .en      (srst | power_valid | (run_q & (in_valid | (step != 6'd0)))),
    .scan_en (scan_en),
    .gclk    (mac_gclk)
  );

  // sample delay lines, newest first
  always_ff @(posedge data_gclk) begin
    data_i[0] <= in_i;
    data_q[0] <= in_q;
    for (int k = 1; k < TAPS; k++) begin
      data_i[k] <= data_i[k-1];
      data_q[k] <= data_q[k-1];
    end
  end

  // step 1 is the cycle after a new sample
  always_ff @(posedge mac_gclk) begin
    if (srst) begin
      step <= '0;
    end else if (in_valid) begin
      step <= 6'd1;
    end else if ((step == LAST_STEP) || (step == 6'd0)) begin
      step <= '0;
    end else begin
      step <= step + 6'd1;
    end
  end

  // tap coefficients, Q1.15
  assign operand_index = step - 6'd1;
  assign tap = operand_index[5:1];

  always_comb begin
    case (tap)
      5'd0, 5'd18: coef = -16'sd32;
      5'd1, 5'd17: coef = -16'sd133;
      5'd2, 5'd16: coef = -16'sd266;
      5'd3, 5'd15: coef = -16'sd266;
      5'd4, 5'd14: coef = 16'sd117;
      5'd5, 5'd13: coef = 16'sd1085;
      5'd6, 5'd12: coef = 16'sd2613;
      5'd7, 5'd11: coef = 16'sd4357;
      5'd8, 5'd10: coef = 16'sd5760;
      5'd9:        coef = 16'sd6298;
      default:     coef = 16'sd0;
    endcase
  end

  // multiplier operands: taps in steps 1 to 38, squares in steps 43 and 44
  always_comb begin
    mult_a = '0;
    mult_b = '0;
    if ((step != 6'd0) && (step <= 6'd38)) begin
      mult_a = operand_index[0] ? data_q[tap] : data_i[tap];
      mult_b = coef;
    end else if (step == 6'd43) begin
      mult_a = fir_i;
      mult_b = fir_i;
    end else if (step == 6'd44) begin
      mult_a = fir_q;
      mult_b = fir_q;
    end
  end

  energy_mult u_mult (
    .clk (mac_gclk),
    .a   (mult_a),
    .b   (mult_b),
    .p   (product)
  );

  // accumulate, products arrive three cycles after their operands
  always_ff @(posedge mac_gclk) begin
    if (step == 6'd4) begin
      acc_i <= product;
    end else if (step == 6'd5) begin
      acc_q <= product;
    end else if ((step >= 6'd6) && (step <= 6'd41)) begin
      if (step[0]) begin
        acc_q <= acc_q + product;
      end else begin
        acc_i <= acc_i + product;
      end
    end
  end

  assign round_i = {acc_i[31], acc_i} + 33'h0_0000_4000 - {32'd0, acc_i[31]};
  assign round_q = {acc_q[31], acc_q} + 33'h0_0000_4000 - {32'd0, acc_q[31]};
  assign wide_i  = round_i[32:15];
  assign wide_q  = round_q[32:15];

  always_ff @(posedge mac_gclk) begin
    if (srst) begin
      fir_i <= '0;
      fir_q <= '0;
    end else if (step == 6'd42) begin
      if (wide_i[17:15] != {3{wide_i[17]}}) begin
        fir_i <= wide_i[17] ? 16'h8000 : 16'h7FFF;
      end else begin
        fir_i <= wide_i[15:0];
      end
      if (wide_q[17:15] != {3{wide_q[17]}}) begin
        fir_q <= wide_q[17] ? 16'h8000 : 16'h7FFF;
      end else begin
        fir_q <= wide_q[15:0];
      end
    end
  end

  // I^2 + Q^2, each square at most 2^30
  always_ff @(posedge mac_gclk) begin
    if (srst) begin
      square_i    <= '0;
      power       <= '0;
      power_valid <= 1'b0;
    end else begin
      power_valid <= (step == 6'd47);
      if (step == 6'd46) begin
        square_i <= product;
      end
      if (step == 6'd47) begin
        power <= square_i + product;
      end
    end
  end

endmodule
