// Numerically controlled oscillator: a 32-bit phase accumulator and a CORDIC
// pipeline of two micro-rotations per stage. A token travels with each new
// phase and opens the clock of the next stage only, so in listen mode, where
// the phase steps once in four cycles, every stage is clocked once in four
// and cos_out/sin_out hold between strobes.
module nco (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        run_en,
  input  logic [31:0] fcw,
  input  logic        fcw_load,
  input  logic        phase_clear,
  input  logic        listen,
  input  logic        listen_stb,
  output logic [15:0] cos_out,
  output logic [15:0] sin_out
);

  localparam int STAGES = 9;
  localparam logic signed [19:0] START = 20'sd318356;

  logic run_q;

  always_ff @(posedge clk) begin
    if (srst) begin
      run_q <= 1'b0;
    end else begin
      run_q <= run_en;
    end
  end

  logic        advance;
  logic [31:0] stride;
  logic [31:0] phase;
  logic [31:0] increment;

  assign advance = run_q & (~listen | listen_stb);
  assign stride  = listen ? {increment[29:0], 2'b00} : increment;

  // phase accumulator
  logic        phase_clk;

  clock_gate u_gate_phase (
    .clk     (clk),
    .en      (srst | phase_clear | fcw_load | advance),
    .scan_en (scan_en),
    .gclk    (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (srst) begin
      phase     <= '0;
      increment <= '0;
    end else begin
      if (phase_clear) begin
        phase <= '0;
      end else if (advance) begin
        phase <= phase + stride;
      end
      if (fcw_load) begin
        increment <= fcw;
      end
    end
  end

  // stage tokens
  logic              token_clk;
  logic [STAGES:0]   token;

  clock_gate u_gate_token (
    .clk     (clk),
    .en      (srst | phase_clear | advance | (|token)),
    .scan_en (scan_en),
    .gclk    (token_clk)
  );

  always_ff @(posedge token_clk) begin
    if (srst) begin
      token <= '0;
    end else begin
      token <= {token[STAGES-1:0], phase_clear | advance};
    end
  end

  logic [STAGES:0] stage_clk;

  for (genvar j = 0; j <= STAGES; j++) begin : g_gate
    clock_gate u_gate (
      .clk     (clk),
      .en      (srst | token[j]),
      .scan_en (scan_en),
      .gclk    (stage_clk[j])
    );
  end

  // quadrant and residual angle
  logic [21:0]        rounded;
  logic [1:0]         quadrant;
  logic signed [20:0] residual;

  assign rounded = 22'((phase + 32'h2000_0200) >> 10);

  always_ff @(posedge stage_clk[0]) begin
    quadrant <= rounded[21:20];
    residual <= {~rounded[19], ~rounded[19], rounded[18:0]};
  end

  // rotations
  logic signed [19:0] x_stage [2:STAGES];
  logic signed [19:0] y_stage [2:STAGES];
  logic signed [20:0] z_stage [2:STAGES];
  logic signed [19:0] x_start;
  logic signed [19:0] y_start;

  always_comb begin
    case (quadrant)
      2'd0:    {x_start, y_start} = {START, 20'sd0};
      2'd1:    {x_start, y_start} = {20'sd0, START};
      2'd2:    {x_start, y_start} = {-START, 20'sd0};
      default: {x_start, y_start} = {20'sd0, -START};
    endcase
  end

  for (genvar j = 2; j <= STAGES; j++) begin : g_stage
    logic signed [19:0] x_in;
    logic signed [19:0] y_in;
    logic signed [20:0] z_in;
    logic signed [19:0] x_mid;
    logic signed [19:0] y_mid;
    logic signed [20:0] z_mid;
    logic signed [19:0] x_next;
    logic signed [19:0] y_next;
    logic signed [20:0] z_next;

    if (j == 2) begin : g_first
      assign x_in = x_start;
      assign y_in = y_start;
      assign z_in = residual;
    end else begin : g_chain
      assign x_in = x_stage[j-1];
      assign y_in = y_stage[j-1];
      assign z_in = z_stage[j-1];
    end

    cordic_step u_even (
      .x_in      (x_in),
      .y_in      (y_in),
      .z_in      (z_in),
      .iteration (4'(2 * (j - 2))),
      .x_out     (x_mid),
      .y_out     (y_mid),
      .z_out     (z_mid)
    );

    cordic_step u_odd (
      .x_in      (x_mid),
      .y_in      (y_mid),
      .z_in      (z_mid),
      .iteration (4'(2 * (j - 2) + 1)),
      .x_out     (x_next),
      .y_out     (y_next),
      .z_out     (z_next)
    );

    logic signed [19:0] x_reg;
    logic signed [19:0] y_reg;
    logic signed [20:0] z_reg;

    always_ff @(posedge stage_clk[j-1]) begin
      x_reg <= x_next;
      y_reg <= y_next;
      z_reg <= z_next;
    end

    assign x_stage[j] = x_reg;
    assign y_stage[j] = y_reg;
    assign z_stage[j] = z_reg;
  end

  // output rounding
  function automatic logic [15:0] round_sat16(input logic signed [19:0] value);
    logic signed [16:0] rounded_value;
    logic               carry;
    carry = value[3] & (~value[19] | (|value[2:0]));
    rounded_value = 17'(value >>> 4);
    if (carry) begin
      rounded_value = rounded_value + 17'sd1;
    end
    if (rounded_value > 17'sd32767) begin
      return 16'h7FFF;
    end else if (rounded_value < -17'sd32768) begin
      return 16'h8000;
    end
    return rounded_value[15:0];
  endfunction

  always_ff @(posedge stage_clk[STAGES]) begin
    cos_out <= round_sat16(x_stage[STAGES]);
    sin_out <= round_sat16(y_stage[STAGES]);
  end

endmodule
