// Memory-polynomial predistorter: y(n) = sum over k of g_k x(n - k), with g_k
// read from LUT k at the envelope of sample n - k. Tap k delays the index and
// x by k samples before its multiplier, so every tap ends in cycle 5 and one
// adder forms the sum. In CW the taps fold into one gain G (see predist_fold),
// tap 0 multiplies by G and the other taps and the LUTs stop.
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
  input  logic [15:0] env0,
  input  logic [15:0] xi,
  input  logic [15:0] xq,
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

  localparam logic [1:0] FULL = 2'd0;
  localparam logic [1:0] CALC = 2'd1;
  localparam logic [1:0] FOLD = 2'd2;
  localparam logic [1:0] EXIT = 2'd3;

  logic run_q;

  always_ff @(posedge clk) begin
    if (srst) begin
      run_q <= 1'b0;
    end else begin
      run_q <= run_en;
    end
  end

  // main gate: control, tap 0, tap sum and DAC port
  logic             main_clk;
  logic             main_en;
  logic [1:0]       state;
  logic [TX_LAST:1] tx_line;
  logic             tbl_q1;
  logic             tbl_q2;

  assign main_en = srst | run_q | tx_on | (|tx_line) | (state != FULL)
                 | tbl_req | tbl_q1 | tbl_q2 | tbl_rvalid;

  clock_gate u_gate_main (
    .clk     (clk),
    .en      (main_en),
    .scan_en (scan_en),
    .gclk    (main_clk)
  );

  // per-sample flags: tx_line[c] is tx_on of the sample in cycle c
  logic       full3;
  logic       full4;
  logic       full5;
  logic       full2;
  logic       taps2;

  always_ff @(posedge main_clk) begin
    if (srst) begin
      tx_line <= '0;
      full3   <= 1'b1;
      full4   <= 1'b1;
      full5   <= 1'b1;
    end else begin
      tx_line <= {tx_line[TX_LAST-1:1], tx_on};
      full3   <= full2;
      full4   <= full3;
      full5   <= full4;
    end
  end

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

  // fold control
  logic        fold_start;
  logic        fold_done;
  logic [31:0] gain_fold;
  logic [PD_TAPS*32-1:0] gains;

  assign fold_start = main_en & (state == FULL) & cw_hold & ~retune;
  assign full2      = (state == FULL) | (state == CALC);
  assign taps2      = (state != FOLD);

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
            state <= FOLD;
          end
        end
        FOLD: begin
          if (~cw_hold | retune) begin
            state <= (PD_TAPS > 2) ? EXIT : FULL;
          end
        end
        default: begin
          state <= FULL;
        end
      endcase
    end
  end

  predist_fold #(
    .PD_TAPS (PD_TAPS)
  ) u_fold (
    .clk       (clk),
    .srst      (srst),
    .scan_en   (scan_en),
    .start     (fold_start),
    .calc      (state == CALC),
    .fcw       (fcw),
    .gains     (gains),
    .done      (fold_done),
    .gain_fold (gain_fold)
  );

  // operands of tap 0; taps k >= 1 take x from tap k - 1
  logic [31:0] sample [PD_TAPS];
  logic [31:0] rdata  [PD_TAPS];
  logic signed [32:0] prod_re [PD_TAPS];
  logic signed [32:0] prod_im [PD_TAPS];

  logic [31:0] sample0;

  always_ff @(posedge main_clk) begin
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
        .clk     (main_clk),
        .gain    (gain),
        .sample  (sample[0]),
        .prod_re (prod_re[0]),
        .prod_im (prod_im[0])
      );
    end else begin : g_delayed
      logic tap_clk;

      clock_gate u_gate_tap (
        .clk     (clk),
        .en      (srst | (main_en & (taps2 | full3 | full4))),
        .scan_en (scan_en),
        .gclk    (tap_clk)
      );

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

  always_ff @(posedge main_clk) begin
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

  // DAC port register (cycle 7), zero unless the sample was sent with tx_on
  always_ff @(posedge main_clk) begin
    if (srst | ~tx_line[6]) begin
      dac_i <= '0;
      dac_q <= '0;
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
