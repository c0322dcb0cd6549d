// Memory-polynomial predistorter: y(n) = sum over k of g_k x(n - k), with g_k
// read from LUT k at the envelope of sample n - k. Tap k delays the index and
// x by k samples before its multiplier, so every tap ends in cycle 5 and one
// adder forms the sum. In CW the taps fold into one gain G and a vector
// C = G env (see predist_fold); the NCO then rotates C itself, its folded
// samples wait seven cycles in a small buffer and go straight to the DAC port,
// and the mixer, every tap and the LUTs stop.
module predist #(
  parameter int PD_TAPS = 2
) (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        run_en,
  input  logic        tx_on,
  input  logic        cw_hold,
  input  logic        lut_clear,
  input  logic        retune,
  input  logic [31:0] fcw,
  input  logic        cap_busy,
  input  logic [15:0] env0,
  input  logic [15:0] xi,
  input  logic [15:0] xq,
  input  logic [15:0] tone_i,
  input  logic [15:0] tone_q,
  input  logic        tone_fold,
  output logic        nco_fold,
  output logic [39:0] fold_vec,
  output logic        mix_stop,
  output logic        cap_run,
  output logic [13:0] dac_i,
  output logic [13:0] dac_q,
  output logic [15:0] cap_i,
  output logic [15:0] cap_q,
  input  logic        tbl_req,
  input  logic        tbl_we,
  input  logic [1:0]  tbl_sel,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic [31:0] tbl_rdata,
  output logic        tbl_rvalid
);

  localparam int TX_LAST = 7;
  // last pipeline cycle whose sample mode is kept
  localparam int MODE_LAST = 7;
  // folded samples wait here between the NCO output and the DAC port
  localparam int TONE_DEPTH = 7;
  // the mixer stops this many cycles after the first folded phase
  localparam logic [4:0] MIX_STOP_AGE = 5'd10;

  localparam logic [1:0] FULL  = 2'd0;
  localparam logic [1:0] CALC  = 2'd1;
  localparam logic [1:0] READY = 2'd2;

  logic run_q;

  always_ff @(posedge clk) begin
    if (srst) begin
      run_q <= 1'b0;
    end else begin
      run_q <= run_en;
    end
  end

  // main gate: control, sample modes and DAC port
  logic             main_clk;
  logic             main_en;
  logic [1:0]       state;
  logic [TX_LAST:1] tx_line;
  logic             tbl_q1;
  logic             tbl_q2;
  logic [MODE_LAST:0] mode_line;

  assign main_en = srst | run_q | tx_on | (|tx_line) | (state != FULL) | nco_fold | (|mode_line)
                 | tbl_req | tbl_q1 | tbl_q2 | tbl_rvalid;

  clock_gate u_gate_main (
    .clk     (clk),
    .en      (main_en),
    .scan_en (scan_en),
    .gclk    (main_clk)
  );

  // per-sample flags: tx_line[c] is tx_on of the sample in cycle c, and
  // mode_line[c] is set when that sample is folded (its DAC value comes from
  // the NCO); the NCO marks its output a cycle before the sample's cycle 0
  logic full3;
  logic full5;
  logic tap_en;

  always_ff @(posedge main_clk) begin
    if (srst) begin
      tx_line   <= '0;
      mode_line <= '0;
    end else begin
      tx_line   <= {tx_line[TX_LAST-1:1], tx_on};
      mode_line <= {mode_line[MODE_LAST-1:0], tone_fold};
    end
  end

  // a sample takes the full tap sum when it and the PD_TAPS - 1 before it
  // were not folded; right after a fold, tap 0 uses G alone
  if (PD_TAPS > 2) begin : g_full3
    assign full3 = ~(|mode_line[5:3]);
    assign full5 = ~(|mode_line[7:5]);
  end else begin : g_full2
    assign full3 = ~(|mode_line[4:3]);
    assign full5 = ~(|mode_line[6:5]);
  end

  // the taps run while an unfolded sample is in cycles 2 to 5
  assign tap_en = srst | (main_en & ~(&mode_line[5:2]));

  // LUT index of the sample at the mixer input
  logic [15:0] env_magnitude;
  logic [7:0]  index0;

  assign env_magnitude = env0[15] ? (16'd0 - env0) : env0;
  assign index0        = env_magnitude[15] ? 8'hFF : env_magnitude[14:7];

  // index and tx flag seen by tap k: those of sample n - k
  logic [7:0] index_line [1:PD_TAPS-1];
  logic       tap_tx     [PD_TAPS];
  logic [7:0] tap_index  [PD_TAPS];

  assign tap_index[0] = index0;
  assign tap_tx[0]    = tx_on;

  for (genvar k = 1; k < PD_TAPS; k++) begin : g_line
    always_ff @(posedge main_clk) begin
      index_line[k] <= tap_index[k-1];
    end
    assign tap_index[k] = index_line[k];
    assign tap_tx[k]    = tx_line[k];
  end

  // table port pipeline
  logic [1:0] sel_q1;
  logic [1:0] sel_q2;
  logic [1:0] sel_q3;

  always_ff @(posedge main_clk) begin
    if (srst) begin
      tbl_q1     <= 1'b0;
      tbl_q2     <= 1'b0;
      tbl_rvalid <= 1'b0;
    end else begin
      tbl_q1     <= tbl_req;
      tbl_q2     <= tbl_q1;
      tbl_rvalid <= tbl_q2;
    end
  end

  always_ff @(posedge main_clk) begin
    sel_q1 <= tbl_sel;
    sel_q2 <= sel_q1;
    sel_q3 <= sel_q2;
  end

  // fold control: G and C are computed once per hold; the NCO folds while
  // they are valid, the hold lasts, tx_on is high and no capture is busy
  logic        fold_start;
  logic        fold_done;
  logic        fold_ok;
  logic        fold_allow;
  logic [4:0]  fold_age;
  logic [31:0] gain_fold;
  logic [PD_TAPS*32-1:0] gains;

  assign fold_start = main_en & (state == FULL) & cw_hold & ~retune;
  assign fold_allow = (state == READY) & cw_hold & ~retune & fold_ok & tx_on & ~cap_busy;

  always_ff @(posedge main_clk) begin
    if (srst) begin
      state <= FULL;
    end else begin
      case (state)
        FULL: begin
          if (cw_hold & ~retune) begin
            state <= CALC;
          end
        end
        CALC: begin
          if (~cw_hold | retune) begin
            state <= FULL;
          end else if (fold_done) begin
            state <= READY;
          end
        end
        READY: begin
          if (~cw_hold | retune) begin
            state <= FULL;
          end
        end
        default: begin
          state <= FULL;
        end
      endcase
    end
  end

  // fold request to the NCO, and the mixer's stop once its last sample left
  always_ff @(posedge main_clk) begin
    if (srst) begin
      nco_fold <= 1'b0;
      fold_age <= '0;
      mix_stop <= 1'b0;
    end else begin
      nco_fold <= fold_allow;
      mix_stop <= fold_allow & nco_fold & (fold_age >= MIX_STOP_AGE);
      if (~nco_fold) begin
        fold_age <= '0;
      end else if (fold_age != 5'd31) begin
        fold_age <= fold_age + 5'd1;
      end
    end
  end

  // capture only while x(n) is live
  assign cap_run = ~mode_line[2];

  predist_fold #(
    .PD_TAPS (PD_TAPS)
  ) u_fold (
    .clk       (clk),
    .srst      (srst),
    .scan_en   (scan_en),
    .start     (fold_start),
    .calc      (state == CALC),
    .fcw       (fcw),
    .env       (env0),
    .gains     (gains),
    .done      (fold_done),
    .gain_fold (gain_fold),
    .fold_vec  (fold_vec),
    .fold_ok   (fold_ok)
  );

  // folded samples from the NCO, seven cycles in a ring of registers; each
  // entry is read and rewritten on the same edge, so only one is clocked
  logic [2:0]  tone_ptr;
  logic [27:0] tone_ring [TONE_DEPTH];
  logic [27:0] tone_out;

  always_ff @(posedge main_clk) begin
    if (srst | (tone_ptr == 3'(TONE_DEPTH - 1))) begin
      tone_ptr <= '0;
    end else begin
      tone_ptr <= tone_ptr + 3'd1;
    end
  end

  for (genvar e = 0; e < TONE_DEPTH; e++) begin : g_ring
    logic ring_clk;

    clock_gate u_gate_ring (
      .clk     (clk),
      .en      (tone_fold & (tone_ptr == 3'(e))),
      .scan_en (scan_en),
      .gclk    (ring_clk)
    );

    logic [27:0] entry;

    always_ff @(posedge ring_clk) begin
      entry <= {tone_i[13:0], tone_q[13:0]};
    end

    assign tone_ring[e] = entry;
  end

  assign tone_out = tone_ring[tone_ptr];

  // operands of tap 0; taps k >= 1 take x from tap k - 1
  logic [31:0] sample [PD_TAPS];
  logic [31:0] rdata  [PD_TAPS];
  logic signed [32:0] prod_re [PD_TAPS];
  logic signed [32:0] prod_im [PD_TAPS];

  logic [31:0] sample0;
  logic        tap_clk;

  // tap registers, tap sum included, stop while every sample in them is folded
  clock_gate u_gate_taps (
    .clk     (clk),
    .en      (tap_en),
    .scan_en (scan_en),
    .gclk    (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    sample0 <= {xi, xq};
  end

  assign sample[0] = sample0;
  assign cap_i     = sample0[31:16];
  assign cap_q     = sample0[15:0];

  for (genvar k = 0; k < PD_TAPS; k++) begin : g_tap
    // LUT access: index registered at the macro pins (cycle 1), macro access
    // (cycle 2), read data straight into rdata (cycle 3)
    logic        lut_clk;
    logic        table_hit;
    logic        read;
    logic        mem_en_next;
    logic        mem_en;
    logic        mem_we;
    logic        mem_re;
    logic [7:0]  mem_addr;
    logic [31:0] mem_din;
    logic [31:0] mem_dout;
    logic        held;
    logic        read_pending;

    assign table_hit   = tbl_req & (tbl_sel == 2'(k));
    assign read        = tap_tx[k] & ~(held & (tap_index[k] == mem_addr));
    assign mem_en_next = table_hit | read;

    clock_gate u_gate_lut (
      .clk     (clk),
      .en      (srst | lut_clear | mem_en_next | mem_en | read_pending),
      .scan_en (scan_en),
      .gclk    (lut_clk)
    );

    always_ff @(posedge lut_clk) begin
      if (srst) begin
        mem_en <= 1'b0;
        mem_we <= 1'b0;
        mem_re <= 1'b0;
      end else begin
        mem_en <= mem_en_next;
        if (table_hit) begin
          mem_we <= tbl_we;
          mem_re <= ~tbl_we;
        end else if (read) begin
          mem_we <= 1'b0;
          mem_re <= 1'b1;
        end
      end
    end

    always_ff @(posedge lut_clk) begin
      if (table_hit) begin
        mem_addr <= tbl_addr;
        mem_din  <= tbl_wdata;
      end else if (read) begin
        mem_addr <= tap_index[k];
      end
    end

    // held gain valid for the index at mem_addr
    always_ff @(posedge lut_clk) begin
      if (srst | lut_clear | table_hit) begin
        held <= 1'b0;
      end else if (read) begin
        held <= 1'b1;
      end
    end

    always_ff @(posedge lut_clk) begin
      if (srst) begin
        read_pending <= 1'b0;
      end else begin
        read_pending <= mem_en & mem_re;
      end
    end

    sram_256x32 u_lut (
      .clk  (lut_clk),
      .men  (mem_en),
      .wen  (mem_we),
      .ren  (mem_re),
      .addr (mem_addr),
      .din  (mem_din),
      .dout (mem_dout)
    );

    logic [31:0] read_data;

    always_ff @(posedge lut_clk) begin
      if (read_pending) begin
        read_data <= mem_dout;
      end
    end

    assign rdata[k] = read_data;

    assign gains[32*k +: 32] = rdata[k];

    // complex multiply (cycles 4 and 5)
    if (k == 0) begin : g_lead
      logic [31:0] gain;

      assign gain = full3 ? rdata[0] : gain_fold;

      cmul u_cmul (
        .clk     (tap_clk),
        .gain    (gain),
        .sample  (sample[0]),
        .prod_re (prod_re[0]),
        .prod_im (prod_im[0])
      );
    end else begin : g_delayed
      logic [31:0] sample_delayed;

      always_ff @(posedge tap_clk) begin
        sample_delayed <= sample[k-1];
      end

      assign sample[k] = sample_delayed;

      cmul u_cmul (
        .clk     (tap_clk),
        .gain    (rdata[k]),
        .sample  (sample[k]),
        .prod_re (prod_re[k]),
        .prod_im (prod_im[k])
      );
    end
  end

  // tap sum (cycle 6), kept as its upper bits and the rounding carry; the
  // increment and saturation follow in cycle 7 so that neither stage holds
  // two long carry chains
  logic signed [34:0] sum_re;
  logic signed [34:0] sum_im;

  always_comb begin
    sum_re = 35'(prod_re[0]);
    sum_im = 35'(prod_im[0]);
    for (int k = 1; k < PD_TAPS; k++) begin
      if (full5 & tx_line[5+k]) begin
        sum_re = sum_re + 35'(prod_re[k]);
        sum_im = sum_im + 35'(prod_im[k]);
      end
    end
  end

  logic signed [18:0] y_re;
  logic signed [18:0] y_im;
  logic               carry_re;
  logic               carry_im;

  always_ff @(posedge tap_clk) begin
    y_re     <= sum_re[34:16];
    y_im     <= sum_im[34:16];
    carry_re <= sum_re[15] & (~sum_re[34] | (|sum_re[14:0]));
    carry_im <= sum_im[15] & (~sum_im[34] | (|sum_im[14:0]));
  end

  function automatic logic [13:0] round_sat14(input logic signed [18:0] high, input logic carry);
    logic signed [19:0] rounded;
    rounded = 20'(high);
    if (carry) begin
      rounded = rounded + 20'sd1;
    end
    if (rounded > 20'sd8191) begin
      return 14'h1FFF;
    end else if (rounded < -20'sd8192) begin
      return 14'h2000;
    end
    return rounded[13:0];
  endfunction

  // DAC port register (cycle 7), zero unless the sample was sent with tx_on;
  // a folded sample comes from the ring
  always_ff @(posedge main_clk) begin
    if (srst | ~tx_line[6]) begin
      dac_i <= '0;
      dac_q <= '0;
    end else if (mode_line[6]) begin
      dac_i <= tone_out[27:14];
      dac_q <= tone_out[13:0];
    end else begin
      dac_i <= round_sat14(y_re, carry_re);
      dac_q <= round_sat14(y_im, carry_im);
    end
  end

  // table read data
  always_comb begin
    tbl_rdata = rdata[0];
    for (int k = 1; k < PD_TAPS; k++) begin
      if (sel_q3 == 2'(k)) begin
        tbl_rdata = rdata[k];
      end
    end
  end

endmodule
