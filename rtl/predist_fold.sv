// Folded CW gain G = sum of g_k e^(-jkw), computed serially while the taps keep
// running. For each tap k >= 1 a serial copy of the NCO's CORDIC turns the phase
// k * fcw into cos and sin (16 cycles), and a bit-serial multiplier takes
// g_k (cos - j sin) one bit of cos and sin per cycle, MSB first (16 cycles).
// g_0 is added last and the sum is rounded to Q2.14. The same multiplier then
// forms E = env START >> 15 and the fold vector C = G E >> 15, the NCO's start
// vector for the folded tone. The fold is allowed only when both parts of G fit
// Q2.14 and C lies within the range.
module predist_fold #(
  parameter int PD_TAPS = 2
) (
  input  logic                   clk,
  input  logic                   srst,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic                   calc,
  input  logic [31:0]            fcw,
  input  logic [15:0]            env,
  input  logic [PD_TAPS*32-1:0]  gains,
  output logic                   done,
  output logic [31:0]            gain_fold,
  output logic [39:0]            fold_vec,
  output logic                   fold_ok
);

  localparam logic signed [19:0] START = 20'sd318356;
  // |Re C| and |Im C| at most this, so |C| stays under START
  localparam logic signed [19:0] LIMIT = 20'sd225000;

  // steps within one tap
  localparam logic [5:0] CORDIC_LOAD = 6'd0;
  localparam logic [5:0] CORDIC_LAST = 6'd16;
  localparam logic [5:0] CORDIC_OUT  = 6'd17;
  localparam logic [5:0] MULT_FIRST  = 6'd18;
  localparam logic [5:0] MULT_LAST   = 6'd33;

  // steps after the taps
  localparam logic [5:0] G_DONE      = 6'd2;
  localparam logic [5:0] E_FIRST     = 6'd3;
  localparam logic [5:0] E_LAST      = 6'd18;
  localparam logic [5:0] E_ROUND     = 6'd19;
  localparam logic [5:0] C_FIRST     = 6'd20;
  localparam logic [5:0] C_LAST      = 6'd39;
  localparam logic [5:0] C_ROUND     = 6'd40;
  localparam logic [5:0] C_CHECK     = 6'd41;

  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (srst | start | calc),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  logic [5:0] step;
  logic [1:0] tap;
  logic       tapping;
  logic       g_done;
  logic       e_mult;
  logic       c_mult;

  assign tapping = (tap != 2'(PD_TAPS));
  assign g_done  = calc & ~tapping & (step == G_DONE);
  assign done    = calc & ~tapping & (step == C_CHECK);
  assign e_mult  = ~tapping & (step >= E_FIRST) & (step <= E_LAST);
  assign c_mult  = ~tapping & (step >= C_FIRST) & (step <= C_LAST);

  always_ff @(posedge gclk) begin
    if (srst | start) begin
      step <= '0;
      tap  <= 2'd1;
    end else if (tapping & (step == MULT_LAST)) begin
      step <= '0;
      tap  <= tap + 2'd1;
    end else begin
      step <= step + 6'd1;
    end
  end

  // gains of the tap in work, and g_0
  logic signed [15:0] gain_re;
  logic signed [15:0] gain_im;
  logic signed [15:0] gain0_re;
  logic signed [15:0] gain0_im;

  assign gain_re  = gains[32*tap+16 +: 16];
  assign gain_im  = gains[32*tap +: 16];
  assign gain0_re = gains[31:16];
  assign gain0_im = gains[15:0];

  // phase k * fcw
  logic [31:0] phase;

  always_ff @(posedge gclk) begin
    if (start) begin
      phase <= fcw;
    end else if (step == MULT_FIRST) begin
      phase <= phase + fcw;
    end
  end

  // serial CORDIC, then cos and sin shifted out MSB first
  logic [21:0]        rounded;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic signed [20:0] z;
  logic signed [19:0] x_next;
  logic signed [19:0] y_next;
  logic signed [20:0] z_next;
  logic signed [19:0] x_start;
  logic signed [19:0] y_start;
  logic [3:0]         iteration;

  assign rounded   = 22'((phase + 32'h2000_0200) >> 10);
  assign iteration = 4'(step - 6'd1);

  always_comb begin
    case (rounded[21:20])
      2'd0:    {x_start, y_start} = {START, 20'sd0};
      2'd1:    {x_start, y_start} = {20'sd0, START};
      2'd2:    {x_start, y_start} = {-START, 20'sd0};
      default: {x_start, y_start} = {20'sd0, -START};
    endcase
  end

  cordic_step u_step (
    .x_in      (x),
    .y_in      (y),
    .z_in      (z),
    .iteration (iteration),
    .x_out     (x_next),
    .y_out     (y_next),
    .z_out     (z_next)
  );

  function automatic logic signed [19:0] round_sat16(input logic signed [19:0] value);
    logic signed [16:0] rounded_value;
    logic               carry;
    carry = value[3] & (~value[19] | (|value[2:0]));
    rounded_value = 17'(value >>> 4);
    if (carry) begin
      rounded_value = rounded_value + 17'sd1;
    end
    if (rounded_value > 17'sd32767) begin
      return 20'sd32767;
    end else if (rounded_value < -17'sd32768) begin
      return -20'sd32768;
    end
    return 20'(rounded_value);
  endfunction

  // round a product by 15 bits to 20; E and C cannot exceed 20 bits
  function automatic logic signed [19:0] round_20(input logic signed [34:0] value);
    logic carry;
    carry = value[14] & (~value[34] | (|value[13:0]));
    return value[34:15] + 20'(carry);
  endfunction

  always_ff @(posedge gclk) begin
    if (~tapping) begin
      if (step == G_DONE) begin
        x <= {env, 4'd0};
      end else if (step == E_ROUND) begin
        x <= round_20(prod_re);
      end else if (e_mult | c_mult) begin
        x <= x <<< 1;
      end
    end else begin
      if (step == CORDIC_LOAD) begin
        x <= x_start;
        y <= y_start;
        z <= {~rounded[19], ~rounded[19], rounded[18:0]};
      end else if (step <= CORDIC_LAST) begin
        x <= x_next;
        y <= y_next;
        z <= z_next;
      end else if (step == CORDIC_OUT) begin
        x <= round_sat16(x);
        y <= round_sat16(y);
      end else begin
        x <= x <<< 1;
        y <= y <<< 1;
      end
    end
  end

  // bit-serial multiply, MSB first (the first bit weighs negative): g_k
  // (cos - j sin) with bit 15 of cos and sin, then env START and G E with
  // bit 19 of x
  logic               cos_bit;
  logic               sin_bit;
  logic               mult;
  logic               mult_first;
  logic signed [19:0] mult_re;
  logic signed [19:0] mult_im;
  logic signed [20:0] term_re;
  logic signed [20:0] term_im;
  logic signed [34:0] prod_re;
  logic signed [34:0] prod_im;
  logic signed [34:0] base_re;
  logic signed [34:0] base_im;

  assign cos_bit    = tapping ? x[15] : x[19];
  assign sin_bit    = tapping & y[15];
  assign mult       = (tapping & (step >= MULT_FIRST)) | e_mult | c_mult;
  assign mult_first = tapping ? (step == MULT_FIRST) : ((step == E_FIRST) | (step == C_FIRST));
  assign base_re    = mult_first ? 35'sd0 : (prod_re <<< 1);
  assign base_im    = mult_first ? 35'sd0 : (prod_im <<< 1);

  always_comb begin
    if (tapping) begin
      mult_re = 20'(gain_re);
      mult_im = 20'(gain_im);
    end else if (e_mult) begin
      mult_re = START;
      mult_im = 20'sd0;
    end else begin
      mult_re = 20'(signed'(gain_fold[31:16]));
      mult_im = 20'(signed'(gain_fold[15:0]));
    end
  end

  assign term_re = (cos_bit ? 21'(mult_re) : 21'sd0) + (sin_bit ? 21'(mult_im) : 21'sd0);
  assign term_im = (cos_bit ? 21'(mult_im) : 21'sd0) - (sin_bit ? 21'(mult_re) : 21'sd0);

  always_ff @(posedge gclk) begin
    if (mult) begin
      if (mult_first) begin
        prod_re <= base_re - 35'(term_re);
        prod_im <= base_im - 35'(term_im);
      end else begin
        prod_re <= base_re + 35'(term_re);
        prod_im <= base_im + 35'(term_im);
      end
    end
  end

  // accumulate the taps, then g_0
  logic signed [34:0] acc_re;
  logic signed [34:0] acc_im;
  logic               add_prod;
  logic               add_gain0;

  assign add_prod  = (step == 6'd0) & (tap != 2'd1);
  assign add_gain0 = ~tapping & (step == 6'd1);

  always_ff @(posedge gclk) begin
    if (start) begin
      acc_re <= '0;
      acc_im <= '0;
    end else if (add_prod) begin
      acc_re <= acc_re + 35'(prod_re);
      acc_im <= acc_im + 35'(prod_im);
    end else if (add_gain0) begin
      acc_re <= acc_re + (35'(gain0_re) <<< 15);
      acc_im <= acc_im + (35'(gain0_im) <<< 15);
    end
  end

  // round by 15 bits to Q2.14 and saturate
  function automatic logic [15:0] round_sat_gain(input logic signed [34:0] value);
    logic signed [19:0] rounded_value;
    logic               carry;
    carry = value[14] & (~value[34] | (|value[13:0]));
    rounded_value = 20'(value >>> 15);
    if (carry) begin
      rounded_value = rounded_value + 20'sd1;
    end
    if (rounded_value > 20'sd32767) begin
      return 16'h7FFF;
    end else if (rounded_value < -20'sd32768) begin
      return 16'h8000;
    end
    return rounded_value[15:0];
  endfunction

  // rounded value within Q2.14
  function automatic logic fits_gain(input logic signed [34:0] value);
    logic signed [20:0] rounded_value;
    logic               carry;
    carry = value[14] & (~value[34] | (|value[13:0]));
    rounded_value = 21'(value >>> 15) + 21'(carry);
    return (rounded_value <= 21'sd32767) & (rounded_value >= -21'sd32768);
  endfunction

  // A saturated G would fold a carrier other than the tap sum's, so such a
  // hold keeps the full tap sum.
  logic gain_fits;

  always_ff @(posedge gclk) begin
    if (g_done) begin
      gain_fold <= {round_sat_gain(acc_re), round_sat_gain(acc_im)};
      gain_fits <= fits_gain(acc_re) & fits_gain(acc_im);
    end
  end

  // fold vector C = G E >> 15, and its range
  logic signed [19:0] vec_x;
  logic signed [19:0] vec_y;

  always_ff @(posedge gclk) begin
    if (calc & ~tapping & (step == C_ROUND)) begin
      vec_x <= round_20(prod_re);
      vec_y <= round_20(prod_im);
    end
  end

  always_ff @(posedge gclk) begin
    if (srst | start) begin
      fold_ok <= 1'b0;
    end else if (done) begin
      fold_ok <= gain_fits & (vec_x <= LIMIT) & (vec_x >= -LIMIT) & (vec_y <= LIMIT) & (vec_y >= -LIMIT);
    end
  end

  assign fold_vec = {vec_x, vec_y};

endmodule
