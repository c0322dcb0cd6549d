// Capture of aligned transmit and ADC pairs into the 256x64 buffer. After an
// arm pulse the unit waits for tx_on and for its delay line to hold cfg_delay
// samples, then writes 256 consecutive cycles of {tx delayed by cfg_delay,
// adc}. A table read from regs takes the macro port at once and cancels a
// capture in progress, which only happens once the carrier is off.
module capture (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        run_en,
  input  logic [15:0] tx_i,
  input  logic [15:0] tx_q,
  input  logic [13:0] adc_i,
  input  logic [13:0] adc_q,
  input  logic [4:0]  cfg_delay,
  input  logic        arm,
  input  logic        tx_on,
  output logic        done,
  output logic        busy,
  input  logic        tbl_req,
  input  logic [8:0]  tbl_addr,
  output logic [31:0] tbl_rdata,
  output logic        tbl_rvalid
);

  logic run_q;
  logic gclk;
  logic line_gclk;
  logic gate_en;
  logic line_en;

  logic        armed;
  logic        writing;
  logic [4:0]  fill;
  logic [7:0]  waddr;
  logic        last_q;
  logic        start_write;
  logic        abort_write;

  logic        mem_en;
  logic        mem_we;
  logic        mem_re;
  logic [7:0]  mem_addr;
  logic [63:0] mem_din;
  logic [63:0] mem_dout;

  logic [1:0]  read_pipe;
  logic [1:0]  read_sel;

  logic [31:0] line [0:30];
  logic [31:0] tx_delayed;

  always_ff @(posedge clk) begin
    if (srst) begin
      run_q <= 1'b0;
    end else begin
      run_q <= run_en;
    end
  end

  // clock gates
  assign line_en = run_q & (armed | writing);
  assign gate_en = srst | arm | tbl_req | line_en | writing | mem_en | (|read_pipe) | tbl_rvalid | (armed & (fill != 5'd0));

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  clock_gate u_line_gate (
    .clk     (clk),
    .en      (line_en),
    .scan_en (scan_en),
    .gclk    (line_gclk)
  );

  // transmit delay line
  always_ff @(posedge line_gclk) begin
    line[0] <= {tx_i, tx_q};
    for (int k = 1; k < 31; k++) begin
      line[k] <= line[k-1];
    end
  end

  assign tx_delayed = (cfg_delay == 5'd0) ? {tx_i, tx_q} : line[cfg_delay - 5'd1];

  // capture control
  // A pause of run_en while armed empties the delay line count, so that the
  // first word never pairs a transmit sample from before the pause.
  assign start_write = armed & run_q & tx_on & (fill >= cfg_delay);
  assign abort_write = writing & (~run_q | tbl_req);

  always_ff @(posedge gclk) begin
    if (srst) begin
      armed   <= 1'b0;
      writing <= 1'b0;
      fill    <= '0;
      waddr   <= '0;
      last_q  <= 1'b0;
      done    <= 1'b0;
    end else begin
      last_q <= 1'b0;
      if (arm) begin
        armed   <= 1'b1;
        writing <= 1'b0;
        fill    <= '0;
        waddr   <= '0;
        done    <= 1'b0;
      end else if (abort_write) begin
        armed   <= 1'b1;
        writing <= 1'b0;
        fill    <= '0;
        waddr   <= '0;
      end else if (writing) begin
        waddr <= waddr + 8'd1;
        if (waddr == 8'd255) begin
          writing <= 1'b0;
          last_q  <= 1'b1;
        end
      end else if (start_write & ~tbl_req) begin
        armed   <= 1'b0;
        writing <= 1'b1;
        waddr   <= 8'd1;
      end else if (armed & ~run_q) begin
        fill <= '0;
      end else if (line_en & (fill != 5'd31)) begin
        fill <= fill + 5'd1;
      end
      if (last_q) begin
        done <= 1'b1;
      end
    end
  end

  // busy covers the last write edge, so that busy or done is always seen
  assign busy = armed | writing | last_q;

  // macro input registers
  always_ff @(posedge gclk) begin
    if (srst) begin
      mem_en <= 1'b0;
      mem_we <= 1'b0;
      mem_re <= 1'b0;
    end else if (tbl_req) begin
      mem_en   <= 1'b1;
      mem_we   <= 1'b0;
      mem_re   <= 1'b1;
      mem_addr <= tbl_addr[8:1];
    end else if ((writing & run_q) | (start_write & ~writing)) begin
      mem_en   <= 1'b1;
      mem_we   <= 1'b1;
      mem_re   <= 1'b0;
      mem_addr <= writing ? waddr : 8'd0;
      mem_din  <= {tx_delayed, {2{adc_i[13]}}, adc_i, {2{adc_q[13]}}, adc_q};
    end else begin
      mem_en <= 1'b0;
      mem_we <= 1'b0;
      mem_re <= 1'b0;
    end
  end

  sram_256x64 u_cap_ram (
    .clk  (gclk),
    .men  (mem_en),
    .wen  (mem_we),
    .ren  (mem_re),
    .addr (mem_addr),
    .din  (mem_din),
    .dout (mem_dout)
  );

  // table read pipeline
  always_ff @(posedge gclk) begin
    if (srst) begin
      read_pipe  <= '0;
      tbl_rvalid <= 1'b0;
    end else begin
      read_pipe  <= {read_pipe[0], tbl_req};
      tbl_rvalid <= read_pipe[1];
    end
  end

  always_ff @(posedge gclk) begin
    read_sel <= {read_sel[0], tbl_addr[0]};
  end

  always_ff @(posedge gclk) begin
    if (srst) begin
      tbl_rdata <= '0;
    end else if (read_pipe[1]) begin
      tbl_rdata <= read_sel[1] ? mem_dout[31:0] : mem_dout[63:32];
    end
  end

endmodule
