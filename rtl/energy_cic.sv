// Second-order CIC decimator by 32 that also completes the mixer: its first
// integrators add the mixer products, i cos and q sin into lane I in phases 2
// and 3, q cos and minus i sin into lane Q in phases 0 and 1, on one shared
// adder, and the second integrators step once per sample. After every 32nd
// sample go starts the channel filter, whose sequencer runs the shared combs
// for lane I and then lane Q while out enters its history. start clears the
// integrators and restarts the decimation count.
module energy_cic (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [3:0]  tick,
  input  logic [27:0] product,
  input  logic        comb_i,
  input  logic        comb_q,
  output logic        go,
  output logic [15:0] out
);

  logic int1_i_gclk;
  logic int1_q_gclk;
  logic int2_i_gclk;
  logic int2_q_gclk;
  logic count_gclk;
  logic comb_i_gclk;
  logic comb_q_gclk;

  logic [4:0]  count;

  // Products enter with 4 bits below the 16-bit mixer scale, and the
  // integrators hold the full 31-bit range of a 17-bit input with gain 2^10.
  // The later stages keep only the bits above their share of the output
  // rounding: integrator 2 bits 30:9, comb 1 bits 30:11 and comb 2 bits
  // 30:12. The dropped bits reach the output through a difference, so they
  // add no offset. As the truncations depend on the integrator state, start
  // clears it, so that a result depends only on the samples since start.
  logic        lane_q;
  logic        int2_lane_q;
  logic        subtract;
  logic        zero_int1_i;
  logic        zero_int1_q;
  logic        zero_int2_i;
  logic        zero_int2_q;
  logic [30:0] term;
  logic [30:0] int1_i;
  logic [30:0] int1_q;
  logic [21:0] int2_i;
  logic [21:0] int2_q;
  logic [30:0] int1_sel;
  logic [21:0] int2_sel;
  logic [21:0] int2_term;
  logic [30:0] int1_next;
  logic [21:0] int2_next;

  logic [19:0] dly1_i;
  logic [19:0] dly1_q;
  logic [18:0] dly2_i;
  logic [18:0] dly2_q;
  logic [21:0] comb_int2;
  logic [19:0] comb_dly1;
  logic [18:0] comb_dly2;
  logic [19:0] comb1;
  logic [18:0] comb2;
  logic [19:0] rounded;
  logic [17:0] wide;

  assign lane_q      = tick[0] | tick[1];
  assign int2_lane_q = tick[3] | tick[0];
  assign subtract    = tick[1];

  clock_gate u_int1_i_gate (
    .clk     (clk),
    .en      (srst | start | tick[2] | tick[3]),
    .scan_en (scan_en),
    .gclk    (int1_i_gclk)
  );

  clock_gate u_int1_q_gate (
    .clk     (clk),
    .en      (srst | start | tick[0] | tick[1]),
    .scan_en (scan_en),
    .gclk    (int1_q_gclk)
  );

  clock_gate u_int2_i_gate (
    .clk     (clk),
    .en      (srst | start | tick[2]),
    .scan_en (scan_en),
    .gclk    (int2_i_gclk)
  );

  clock_gate u_int2_q_gate (
    .clk     (clk),
    .en      (srst | start | tick[0]),
    .scan_en (scan_en),
    .gclk    (int2_q_gclk)
  );

  clock_gate u_count_gate (
    .clk     (clk),
    .en      (srst | start | tick[2]),
    .scan_en (scan_en),
    .gclk    (count_gclk)
  );

  clock_gate u_comb_i_gate (
    .clk     (clk),
    .en      (comb_i),
    .scan_en (scan_en),
    .gclk    (comb_i_gclk)
  );

  clock_gate u_comb_q_gate (
    .clk     (clk),
    .en      (comb_q),
    .scan_en (scan_en),
    .gclk    (comb_q_gclk)
  );

  // decimation count, one step per sample in phase 2
  always_ff @(posedge count_gclk) begin
    if (srst | start) begin
      count <= '0;
    end else begin
      count <= count + 5'd1;
    end
  end

  assign go = tick[2] & (count == 5'd31) & ~start;

  // Integrators, modulo 2^31 and 2^22, on shared adders; integrator 2 takes
  // integrator 1 before the first product of a sample is added. The adder of
  // integrator 2 turns to lane Q in phase 3 and back to lane I in phase 1, the
  // cycles after the lane's integrator 1 last changed, so that its sum and the
  // D pins of integrator 2 change twice in four cycles, not every cycle.
  assign term      = {{10{product[27]}}, product[27:7]};
  assign int1_sel  = lane_q ? int1_q : int1_i;
  assign int2_sel  = int2_lane_q ? int2_q : int2_i;
  assign int2_term = int2_lane_q ? int1_q[30:9] : int1_i[30:9];
  assign int1_next = subtract ? int1_sel - term : int1_sel + term;
  assign int2_next = int2_sel + int2_term;

  // Each integrator's D pins see its sum only in the phases that open its
  // gate and zero in the others, as the gate passes no edge then; so they
  // rest between their clocks instead of following the shared adders and the
  // multiplier's partial products every cycle.
  assign zero_int1_i = srst | start | ~(tick[2] | tick[3]);
  assign zero_int1_q = srst | start | ~lane_q;
  assign zero_int2_i = srst | start | ~tick[2];
  assign zero_int2_q = srst | start | ~tick[0];

  always_ff @(posedge int1_i_gclk) begin
    if (zero_int1_i) begin
      int1_i <= '0;
    end else begin
      int1_i <= int1_next;
    end
  end

  always_ff @(posedge int1_q_gclk) begin
    if (zero_int1_q) begin
      int1_q <= '0;
    end else begin
      int1_q <= int1_next;
    end
  end

  always_ff @(posedge int2_i_gclk) begin
    if (zero_int2_i) begin
      int2_i <= '0;
    end else begin
      int2_i <= int2_next;
    end
  end

  always_ff @(posedge int2_q_gclk) begin
    if (zero_int2_q) begin
      int2_q <= '0;
    end else begin
      int2_q <= int2_next;
    end
  end

  // Combs on shared subtractors; they flush in two outputs, so no reset.
  // Integrator 2 enters only in the two comb steps and is zero otherwise, so
  // the combs, out and the filter history's D pins rest between outputs
  // instead of following integrator 2 every fourth cycle.
  assign comb_int2 = ({22{comb_i}} & int2_i) | ({22{comb_q}} & int2_q);
  assign comb_dly1 = comb_q ? dly1_q : dly1_i;
  assign comb_dly2 = comb_q ? dly2_q : dly2_i;
  assign comb1     = comb_int2[21:2] - comb_dly1;
  assign comb2     = comb1[19:1] - comb_dly2;

  always_ff @(posedge comb_i_gclk) begin
    dly1_i <= comb_int2[21:2];
    dly2_i <= comb1[19:1];
  end

  always_ff @(posedge comb_q_gclk) begin
    dly1_q <= comb_int2[21:2];
    dly2_q <= comb1[19:1];
  end

  // gain 2^14 removed: comb 2 rounded by 2 more bits, half up, then
  // saturated to 16 bits
  assign rounded = {comb2[18], comb2} + 20'd2;
  assign wide    = rounded[19:2];

  always_comb begin
    if (wide[17:15] != {3{wide[17]}}) begin
      out = wide[17] ? 16'h8000 : 16'h7FFF;
    end else begin
      out = wide[15:0];
    end
  end

endmodule
