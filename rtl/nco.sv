// Numerically controlled oscillator: a 32-bit phase accumulator and a CORDIC
// pipeline of two micro-rotations per stage. A token travels with each new
// phase and opens the clock of the next stage only, so a stage is clocked
// only while a phase passes through it. In the CW fold a phase taken while
// fold is high rotates the fold vector instead of the constant start vector,
// and its result leaves as a DAC sample, rounded and saturated to 14 bits; a
// mode bit travels down the pipeline with each phase.
module nco (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        run_en,
  input  logic [31:0] fcw,
  input  logic        fcw_load,
  input  logic        phase_clear,
  input  logic        fold,
  input  logic [39:0] fold_vec,
  output logic [15:0] cos_out,
  output logic [15:0] sin_out,
  output logic        fold_out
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
  logic [31:0] phase;
  logic [31:0] increment;

  assign advance = run_q;

  // phase accumulator
  logic        phase_clk;
  logic        increment_clk;

  clock_gate u_gate_phase (
    .clk     (clk),
    .en      (srst | phase_clear | advance),
    .scan_en (scan_en),
    .gclk    (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (srst | phase_clear) begin
      phase <= '0;
    end else begin
      phase <= phase + increment;
    end
  end

  clock_gate u_gate_increment (
    .clk     (clk),
    .en      (srst | fcw_load),
    .scan_en (scan_en),
    .gclk    (increment_clk)
  );

  always_ff @(posedge increment_clk) begin
    if (srst) begin
      increment <= '0;
    end else begin
      increment <= fcw;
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

  // quadrant and residual angle; the first micro-rotation has no shift, so
  // its direction, the quarter turn it leads to and its residual are known
  // here and registered with the mode
  logic [21:0]        rounded;
  logic [1:0]         quadrant;
  logic signed [20:0] residual;
  logic [1:0]         turn_next;
  logic [1:0]         turn;
  logic signed [20:0] z_first;
  logic [STAGES:0]    mode;

  assign rounded  = 22'((phase + 32'h2000_0200) >> 10);
  assign quadrant = rounded[21:20];
  assign residual = {~rounded[19], ~rounded[19], rounded[18:0]};

  // quarter turn after the first micro-rotation, by quadrant and direction
  always_comb begin
    case ({quadrant, residual[20]})
      3'b000:  turn_next = 2'd0;
      3'b001:  turn_next = 2'd1;
      3'b010:  turn_next = 2'd2;
      3'b011:  turn_next = 2'd0;
      3'b100:  turn_next = 2'd3;
      3'b101:  turn_next = 2'd2;
      3'b110:  turn_next = 2'd1;
      default: turn_next = 2'd3;
    endcase
  end

  always_ff @(posedge stage_clk[0]) begin
    turn     <= turn_next;
    z_first  <= residual[20] ? (residual + 21'sd524288) : (residual - 21'sd524288);
    mode[0]  <= fold & ~srst;
  end

  // The first micro-rotation turns the start vector to one of the four
  // quarter turns of (a, b) = (x - y, x + y). For the constant that is
  // (START, START); for the fold vector the four values are registered on the
  // first folded phase, so that the first stage only selects.
  logic               vec_clk;
  logic signed [19:0] vec_x;
  logic signed [19:0] vec_y;
  logic signed [19:0] vec_a;
  logic signed [19:0] vec_b;
  logic signed [19:0] vec_na;
  logic signed [19:0] vec_nb;

  assign vec_x = fold_vec[39:20];
  assign vec_y = fold_vec[19:0];

  clock_gate u_gate_vec (
    .clk     (clk),
    .en      (fold & ~mode[0]),
    .scan_en (scan_en),
    .gclk    (vec_clk)
  );

  always_ff @(posedge vec_clk) begin
    vec_a  <= vec_x - vec_y;
    vec_b  <= vec_x + vec_y;
    vec_na <= vec_y - vec_x;
    vec_nb <= -vec_x - vec_y;
  end

  logic signed [19:0] turn_a;
  logic signed [19:0] turn_b;
  logic signed [19:0] turn_na;
  logic signed [19:0] turn_nb;

  assign turn_a  = mode[0] ? vec_a : START;
  assign turn_b  = mode[0] ? vec_b : START;
  assign turn_na = mode[0] ? vec_na : -START;
  assign turn_nb = mode[0] ? vec_nb : -START;

  // rotations
  logic signed [19:0] x_stage [2:STAGES];
  logic signed [19:0] y_stage [2:STAGES];
  logic signed [20:0] z_stage [2:STAGES];
  logic signed [19:0] x_first;
  logic signed [19:0] y_first;

  always_comb begin
    case (turn)
      2'd0:    {x_first, y_first} = {turn_a, turn_b};
      2'd1:    {x_first, y_first} = {turn_b, turn_na};
      2'd2:    {x_first, y_first} = {turn_nb, turn_a};
      default: {x_first, y_first} = {turn_na, turn_nb};
    endcase
  end

  for (genvar j = 2; j <= STAGES; j++) begin : g_stage
    logic signed [19:0] x_mid;
    logic signed [19:0] y_mid;
    logic signed [20:0] z_mid;
    logic signed [19:0] x_next;
    logic signed [19:0] y_next;
    logic signed [20:0] z_next;

    if (j == 2) begin : g_first
      assign x_mid = x_first;
      assign y_mid = y_first;
      assign z_mid = z_first;
    end else begin : g_chain
      cordic_step u_even (
        .x_in      (x_stage[j-1]),
        .y_in      (y_stage[j-1]),
        .z_in      (z_stage[j-1]),
        .iteration (4'(2 * (j - 2))),
        .x_out     (x_mid),
        .y_out     (y_mid),
        .z_out     (z_mid)
      );
    end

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
      x_reg     <= x_next;
      y_reg     <= y_next;
      z_reg     <= z_next;
      mode[j-1] <= mode[j-2] & ~srst;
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

  // folded DAC sample: round by 5 bits and saturate to 14
  function automatic logic [15:0] round_sat14(input logic signed [19:0] value);
    logic signed [15:0] rounded_value;
    logic               carry;
    carry = value[4] & (~value[19] | (|value[3:0]));
    rounded_value = 16'(value >>> 5);
    if (carry) begin
      rounded_value = rounded_value + 16'sd1;
    end
    if (rounded_value > 16'sd8191) begin
      return 16'h1FFF;
    end else if (rounded_value < -16'sd8192) begin
      return 16'hE000;
    end
    return rounded_value;
  endfunction

  always_ff @(posedge stage_clk[STAGES]) begin
    if (mode[STAGES-1]) begin
      cos_out <= round_sat14(x_stage[STAGES]);
      sin_out <= round_sat14(y_stage[STAGES]);
    end else begin
      cos_out <= round_sat16(x_stage[STAGES]);
      sin_out <= round_sat16(y_stage[STAGES]);
    end
    mode[STAGES] <= mode[STAGES-1] & ~srst;
  end

  assign fold_out = mode[STAGES];

endmodule
