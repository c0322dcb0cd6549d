// Second-order CIC decimator by 32 on the mixed-down lanes. The integrators
// run once per input sample behind their own gate, and the two combs run in
// two consecutive cycles after every 32nd sample behind another. start
// restarts the decimation phase so that the output grid follows it.
module energy_cic (
  input  logic        clk,
  input  logic        clk_run,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        run_q,
  input  logic        start,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  logic int_gclk;
  logic comb_gclk;

  logic [4:0]  phase;
  logic [1:0]  tick;

  logic [25:0] int1_i;
  logic [25:0] int1_q;
  logic [25:0] int2_i;
  logic [25:0] int2_q;

  logic [25:0] dly1_i;
  logic [25:0] dly1_q;
  logic [25:0] dly2_i;
  logic [25:0] dly2_q;
  logic [25:0] comb1_i;
  logic [25:0] comb1_q;
  logic [25:0] comb2_i;
  logic [25:0] comb2_q;

  logic [26:0] round_i;
  logic [26:0] round_q;
  logic [16:0] wide_i;
  logic [16:0] wide_q;

  clock_gate u_int_gate (
    .clk     (clk),
    .en      (srst | (run_q & in_valid)),
    .scan_en (scan_en),
    .gclk    (int_gclk)
  );

  clock_gate u_comb_gate (
    .clk     (clk),
    .en      (run_q & (|tick)),
    .scan_en (scan_en),
    .gclk    (comb_gclk)
  );

  // decimation phase
  always_ff @(posedge clk_run) begin
    if (srst) begin
      phase     <= '0;
      tick      <= '0;
      out_valid <= 1'b0;
    end else begin
      if (start) begin
        phase <= '0;
      end else if (in_valid) begin
        phase <= phase + 5'd1;
      end
      tick      <= {tick[0], in_valid & (phase == 5'd31) & ~start};
      out_valid <= tick[1];
    end
  end

  // integrators, modulo 2^26
  always_ff @(posedge int_gclk) begin
    if (srst) begin
      int1_i <= '0;
      int1_q <= '0;
      int2_i <= '0;
      int2_q <= '0;
    end else begin
      int1_i <= int1_i + {{10{in_i[15]}}, in_i};
      int1_q <= int1_q + {{10{in_q[15]}}, in_q};
      int2_i <= int2_i + int1_i;
      int2_q <= int2_q + int1_q;
    end
  end

  // combs, one stage per cycle; they flush in two outputs, so no reset
  always_ff @(posedge comb_gclk) begin
    if (tick[0]) begin
      dly1_i  <= int2_i;
      dly1_q  <= int2_q;
      comb1_i <= int2_i - dly1_i;
      comb1_q <= int2_q - dly1_q;
    end
    if (tick[1]) begin
      dly2_i  <= comb1_i;
      dly2_q  <= comb1_q;
      comb2_i <= comb1_i - dly2_i;
      comb2_q <= comb1_q - dly2_q;
    end
  end

  // gain 2^10 removed by a rounded shift, then saturation to 16 bits
  assign round_i = {comb2_i[25], comb2_i} + 27'h000_0200 - {26'd0, comb2_i[25]};
  assign round_q = {comb2_q[25], comb2_q} + 27'h000_0200 - {26'd0, comb2_q[25]};
  assign wide_i  = round_i[26:10];
  assign wide_q  = round_q[26:10];

  always_comb begin
    if (wide_i[16] != wide_i[15]) begin
      out_i = wide_i[16] ? 16'h8000 : 16'h7FFF;
    end else begin
      out_i = wide_i[15:0];
    end
    if (wide_q[16] != wide_q[15]) begin
      out_q = wide_q[16] ? 16'h8000 : 16'h7FFF;
    end else begin
      out_q = wide_q[15:0];
    end
  end

endmodule
