`timescale 1ns/1ps
// APB bridge and register file across the two clocks, self-checking
module host_tb;
  localparam int TAPS = 2;

  logic dsp_clk = 0, apb_clk = 0;
  logic dsp_rst_n = 0, apb_rst_n = 0;
  logic dsp_clk_run = 1;
  logic psel = 0, penable = 0, pwrite = 0;
  logic [13:0] paddr = 0;
  logic [31:0] pwdata = 0;
  logic [31:0] prdata;
  logic pready, pslverr;
  logic req, we, ack, slverr_h;
  logic [13:2] addr;
  logic [31:0] wdata, rdata_h;
  logic srst;
  logic carrier_off = 1;
  logic underrun = 0, cap_done = 0;
  int errors = 0;

  always #3.759 if (dsp_clk_run) dsp_clk = ~dsp_clk; else dsp_clk = 0;
  always #10 apb_clk = ~apb_clk;

  dsp_reset u_dsp_reset (.clk(dsp_clk), .rst_n_pin(dsp_rst_n), .test_mode(1'b0), .srst(srst));

  apb_bridge u_bridge (
    .pclk(apb_clk), .prst_n_pin(apb_rst_n), .test_mode(1'b0), .scan_en(1'b0),
    .dsp_rst_n_pin(dsp_rst_n), .psel(psel), .penable(penable), .pwrite(pwrite),
    .paddr(paddr), .pwdata(pwdata), .prdata(prdata), .pready(pready), .pslverr(pslverr),
    .req(req), .we(we), .addr(addr), .wdata(wdata), .ack(ack), .rdata(rdata_h), .slverr(slverr_h));

  logic coef_we, hop_we, edge_req, edge_we, lut_req, lut_we, cap_req, cap_arm;
  logic [4:0] coef_addr;
  logic [15:0] coef_wdata;
  logic [5:0] hop_addr, hop_wdata;
  logic [7:0] edge_addr, lut_addr;
  logic [31:0] edge_wdata, lut_wdata;
  logic [1:0] lut_sel;
  logic [8:0] cap_addr;
  logic [15:0] coef_mem [32];
  logic [5:0] hop_mem [64];
  logic [31:0] edge_mem [256];
  logic [31:0] lut_mem [TAPS*256];
  logic [31:0] cap_mem [512];
  logic [2:0] edge_pipe, lut_pipe, cap_pipe;
  logic [31:0] edge_rd, lut_rd, cap_rd, edge_rd1, lut_rd1, cap_rd1;

  // unit stand-ins: registered coefficient read, 3-cycle tables
  logic [15:0] coef_rdata;
  logic [5:0] hop_rdata;
  always_ff @(posedge dsp_clk) begin
    if (coef_we) coef_mem[coef_addr] <= coef_wdata;
    if (hop_we) hop_mem[hop_addr] <= hop_wdata;
    coef_rdata <= coef_mem[coef_addr];
    hop_rdata <= hop_mem[hop_addr];
    edge_pipe <= srst ? 3'd0 : {edge_pipe[1:0], edge_req};
    lut_pipe <= srst ? 3'd0 : {lut_pipe[1:0], lut_req};
    cap_pipe <= srst ? 3'd0 : {cap_pipe[1:0], cap_req};
    if (edge_req) begin
      if (edge_we) edge_mem[edge_addr] <= edge_wdata;
      edge_rd1 <= edge_we ? 32'd0 : edge_mem[edge_addr];
    end
    if (lut_req) begin
      if (lut_we) lut_mem[{lut_sel[0], lut_addr}] <= lut_wdata;
      lut_rd1 <= lut_we ? 32'd0 : lut_mem[{lut_sel[0], lut_addr}];
    end
    if (cap_req) cap_rd1 <= cap_mem[cap_addr];
    edge_rd <= edge_rd1;
    lut_rd <= lut_rd1;
    cap_rd <= cap_rd1;
  end

  logic [31:0] cfg_ch_base;
  regs #(.PD_TAPS(TAPS)) u_regs (
    .clk(dsp_clk), .srst(srst), .scan_en(1'b0), .req(req), .we(we), .addr(addr), .wdata(wdata),
    .ack(ack), .rdata(rdata_h), .slverr(slverr_h), .carrier_off(carrier_off), .state(3'd5),
    .channel(6'd33), .fcw_now(32'h1234_5678), .hop_pending(1'b1), .cap_busy(1'b0),
    .underrun(underrun), .lbt_busy(1'b0), .lbt_clear(1'b0), .cap_done(cap_done), .hop_done(1'b0),
    .energy_value(32'hCAFE_0001), .cfg_pr_ask(), .cfg_lbt_en(), .cfg_hop_en(), .cfg_tari(),
    .cfg_data1(), .cfg_pw(), .cfg_delim(), .cfg_rtcal(), .cfg_trcal(), .cfg_edge_len(),
    .cfg_edge_base(), .cfg_ch_base(cfg_ch_base), .cfg_ch_step(), .cfg_dwell(), .cfg_hop_last(),
    .cfg_window(), .cfg_threshold(), .cfg_cap_delay(), .cap_arm(cap_arm),
    .coef_we(coef_we), .coef_addr(coef_addr), .coef_wdata(coef_wdata), .coef_rdata(coef_rdata),
    .hop_we(hop_we), .hop_addr(hop_addr), .hop_wdata(hop_wdata), .hop_rdata(hop_rdata),
    .edge_req(edge_req), .edge_we(edge_we), .edge_addr(edge_addr), .edge_wdata(edge_wdata),
    .edge_rdata(edge_rd), .edge_rvalid(edge_pipe[2]),
    .lut_req(lut_req), .lut_we(lut_we), .lut_sel(lut_sel), .lut_addr(lut_addr), .lut_wdata(lut_wdata),
    .lut_rdata(lut_rd), .lut_rvalid(lut_pipe[2]),
    .cap_req(cap_req), .cap_addr(cap_addr), .cap_rdata(cap_rd), .cap_rvalid(cap_pipe[2]));

  int wait_cycles;

  // back_to_back starts the setup phase right after the previous completion
  logic back_to_back = 0;

  task automatic apb(input logic write, input logic [13:0] a, input logic [31:0] d,
                     output logic [31:0] r, output logic err);
    if (!back_to_back || !psel) begin
      psel = 0;
      @(posedge apb_clk);
      #1;
    end
    psel = 1; penable = 0; pwrite = write; paddr = a; pwdata = d;
    @(posedge apb_clk);
    #1;
    penable = 1;
    wait_cycles = 0;
    forever begin
      @(posedge apb_clk);
      if (pready) break;
      wait_cycles++;
      if (wait_cycles > 200) begin
        $display("BENCH FAIL: pready stuck at %h", a);
        errors++;
        break;
      end
    end
    r = prdata;
    err = pslverr;
    #1;
    penable = 0;
    if (!back_to_back) psel = 0;
  endtask

  task automatic check_write(input logic [13:0] a, input logic [31:0] d, input logic exp_err);
    logic [31:0] r;
    logic e;
    apb(1, a, d, r, e);
    if (e !== exp_err) begin
      $display("BENCH FAIL: write %h slverr %b expected %b", a, e, exp_err);
      errors++;
    end
  endtask

  task automatic check_read(input logic [13:0] a, input logic [31:0] exp, input logic exp_err);
    logic [31:0] r;
    logic e;
    apb(0, a, 0, r, e);
    if (e !== exp_err || (!exp_err && r !== exp) || (exp_err && r !== 0)) begin
      $display("BENCH FAIL: read %h = %h slverr %b, expected %h %b", a, r, e, exp, exp_err);
      errors++;
    end
  endtask

  task automatic dsp_cycles(input int n);
    repeat (n) @(posedge dsp_clk);
  endtask

  logic [31:0] r;
  logic e;
  int longest;

  initial begin
    repeat (20) @(posedge dsp_clk);
    dsp_rst_n = 1;
    apb_rst_n = 1;
    repeat (10) @(posedge apb_clk);

    // reset values
    check_read(14'h000, 32'h7DFE0400, 0);
    check_read(14'h004, 0, 0);
    check_read(14'h008, 32'h0000_210D, 0);
    check_read(14'h00C, 0, 0);
    check_read(14'h010, 32'h340D341A, 0);
    check_read(14'h014, 32'h009C004E, 0);
    check_read(14'h018, 32'h4, 0);
    check_read(14'h02C, 32'hFFFFFFFF, 0);
    check_read(14'h030, 32'h100, 0);
    check_read(14'h034, 32'hFFFFFFFF, 0);
    check_read(14'h038, 32'hCAFE_0001, 0);
    check_read(14'h040, 32'h1234_5678, 0);

    // read/write with reserved bits
    check_write(14'h004, 32'hFFFF_FFFF, 0);
    check_read(14'h004, 32'h7, 0);
    check_write(14'h014, 32'hFFFF_FFFF, 0);
    check_read(14'h014, 32'h03FF_01FF, 0);
    check_write(14'h018, 32'h0000_AB00, 0);
    check_read(14'h018, 32'h0000_AB01, 0);
    check_write(14'h018, 32'h0000_0050, 0);
    check_read(14'h018, 32'h0000_0040, 0);
    check_write(14'h021, 32'h8765_4321, 0);
    check_read(14'h020, 32'h8765_4321, 0);
    check_write(14'h03C, 32'h0000_01FF, 0);
    check_read(14'h03C, 32'h1F, 0);

    // refused accesses
    check_write(14'h000, 32'h1, 1);
    check_write(14'h008, 32'h1, 1);
    check_write(14'h038, 32'h1, 1);
    check_write(14'h040, 32'h1, 1);
    check_read(14'h01C, 0, 1);
    check_read(14'h044, 0, 1);
    check_read(14'h200, 0, 1);
    check_read(14'h800, 0, 1);
    check_read(14'h1800, 0, 1);
    check_read(14'h2800, 0, 1);
    check_read(14'h3FFC, 0, 1);
    check_write(14'h1000, 32'h1, 1);
    check_read(14'h000, 32'h7DFE0400, 0);

    // coefficients and hop list
    check_write(14'h0FC, 32'hFFFF_8001, 0);
    check_read(14'h0FC, 32'h8001, 0);
    check_write(14'h104, 32'hFFFF_FFE5, 0);
    check_read(14'h104, 32'h25, 0);

    // tables with the carrier off, refused with it on
    check_write(14'h404, 32'hA5A5_0001, 0);
    check_write(14'h7FC, 32'h5A5A_0002, 0);
    check_read(14'h404, 32'hA5A5_0001, 0);
    check_read(14'h7FC, 32'h5A5A_0002, 0);
    check_write(14'h2404, 32'h1111_2222, 0);
    check_read(14'h2404, 32'h1111_2222, 0);
    cap_mem[9] = 32'h0BAD_F00D;
    check_read(14'h1024, 32'h0BAD_F00D, 0);
    carrier_off = 0;
    check_write(14'h404, 32'hFFFF_FFFF, 1);
    check_read(14'h404, 0, 1);
    check_read(14'h1024, 0, 1);
    check_write(14'h2404, 32'h0, 1);
    check_write(14'h0F8, 32'h0000_0003, 0);
    carrier_off = 1;
    check_read(14'h404, 32'hA5A5_0001, 0);
    check_read(14'h2404, 32'h1111_2222, 0);
    check_read(14'h0F8, 32'h3, 0);

    // events set by a pulse, cleared by writing one
    @(posedge dsp_clk); #0.5 underrun = 1;
    @(posedge dsp_clk); #0.5 underrun = 0;
    check_read(14'h00C, 32'h1, 0);
    @(posedge dsp_clk); #0.5 cap_done = 1;
    check_read(14'h00C, 32'h11, 0);
    check_read(14'h008, 32'h0000_212D, 0);
    check_write(14'h00C, 32'h1, 0);
    check_read(14'h00C, 32'h10, 0);
    check_write(14'h00C, 32'h10, 0);
    check_read(14'h00C, 32'h0, 0);
    cap_done = 0;

    // dsp reset with dsp_clk stopped: every access ends at once with an error
    @(posedge dsp_clk);
    dsp_rst_n = 0;
    repeat (20) @(posedge dsp_clk);
    dsp_clk_run = 0;
    repeat (4) @(posedge apb_clk);
    longest = 0;
    for (int k = 0; k < 3; k++) begin
      apb(0, 14'h000, 0, r, e);
      if (!e || r !== 0) begin
        $display("BENCH FAIL: access during dsp reset gave %h %b", r, e);
        errors++;
      end
      if (wait_cycles > longest) longest = wait_cycles;
    end
    apb(1, 14'h020, 32'h1, r, e);
    if (!e) begin
      $display("BENCH FAIL: write during dsp reset accepted");
      errors++;
    end
    if (longest > 0) begin
      $display("BENCH FAIL: access during dsp reset waited %0d cycles", longest);
      errors++;
    end
    dsp_clk_run = 1;
    repeat (4) @(posedge dsp_clk);
    dsp_rst_n = 1;
    repeat (3) @(posedge apb_clk);
    check_read(14'h020, 32'h0, 0);
    check_read(14'h0FC, 32'h8001, 0);

    // dsp reset at each phase of a transfer (16 dsp edges and at least 4 apb edges)
    for (int offset = 0; offset < 48; offset++) begin
      check_write(14'h024, 32'h0000_0055, 0);
      #(0.61 * offset);
      fork
        begin
          apb(offset % 2, 14'h024, 32'h0000_00AA + offset, r, e);
          if (offset % 2 == 0 && !e && r !== 32'h55) begin
            $display("BENCH FAIL: read cut by dsp reset at %0d gave %h without slverr", offset, r);
            errors++;
          end
        end
        begin
          repeat (offset) @(posedge dsp_clk);
          #1 dsp_rst_n = 0;
          repeat (16) @(posedge dsp_clk);
          #1 dsp_rst_n = 1;
        end
      join
      repeat (6) @(posedge apb_clk);
      apb(0, 14'h024, 0, r, e);
      if (e || r != 0) begin
        $display("BENCH FAIL: dsp reset at %0d left CH_STEP %h err %b", offset, r, e);
        errors++;
      end
      check_read(14'h000, 32'h7DFE0400, 0);
    end

    // APB reset in mid-write (8 apb edges): no other word changes, next read is its own
    for (int offset = 0; offset < 30; offset++) begin
      check_write(14'h024, 32'h0000_1111, 0);
      check_write(14'h028, 32'h0000_0022, 0);
      check_write(14'h408, 32'h0000_3333, 0);
      fork
        begin
          @(posedge apb_clk);
          #1;
          psel = 1; penable = 0; pwrite = 1; paddr = (offset % 2) ? 14'h408 : 14'h024; pwdata = 32'hDEAD_0000 + offset;
          @(posedge apb_clk);
          #1 penable = 1;
        end
        begin
          repeat (offset / 2 + 1) @(posedge dsp_clk);
          #0.3 apb_rst_n = 0;
          psel = 0; penable = 0;
          repeat (8) @(posedge apb_clk);
          #1 apb_rst_n = 1;
        end
      join
      check_read(14'h028, 32'h22, 0);
      if (offset % 2) begin
        apb(0, 14'h408, 0, r, e);
        if (e || !(r == 32'h3333 || r == 32'hDEAD_0000 + offset)) begin
          $display("BENCH FAIL: APB reset at %0d left edge word %h", offset, r);
          errors++;
        end
        check_read(14'h024, 32'h1111, 0);
      end else begin
        apb(0, 14'h024, 0, r, e);
        if (e || !(r == 32'h1111 || r == 32'hDEAD_0000 + offset)) begin
          $display("BENCH FAIL: APB reset at %0d left CH_STEP %h", offset, r);
          errors++;
        end
        check_read(14'h408, 32'h3333, 0);
      end
      check_read(14'h000, 32'h7DFE0400, 0);
    end

    // back-to-back transfers
    back_to_back = 1;
    for (int k = 0; k < 40; k++) begin
      check_write(14'h020, 32'h100 + k, 0);
      check_read(14'h020, 32'h100 + k, 0);
      check_read(14'h000, 32'h7DFE0400, 0);
      check_write(14'h400 + 4 * k, 32'h200 + k, 0);
      check_read(14'h400 + 4 * k, 32'h200 + k, 0);
      check_read(14'h0FC, 32'h8001, 0);
    end
    back_to_back = 0;
    psel = 0;

    // both resets together
    #3 dsp_rst_n = 0; apb_rst_n = 0;
    repeat (20) @(posedge dsp_clk);
    dsp_rst_n = 1; apb_rst_n = 1;
    repeat (3) @(posedge apb_clk);
    check_read(14'h024, 32'h0, 0);
    check_read(14'h0FC, 32'h8001, 0);

    // transfer lengths, setup phase to completing edge
    begin
      int shortest [3];
      int longest_seen [3];
      shortest = '{99, 99, 99};
      longest_seen = '{0, 0, 0};
      for (int k = 0; k < 200; k++) begin
        #(1.37 * k);
        apb(0, 14'h004, 0, r, e);
        if (wait_cycles + 2 < shortest[0]) shortest[0] = wait_cycles + 2;
        if (wait_cycles + 2 > longest_seen[0]) longest_seen[0] = wait_cycles + 2;
        apb(0, 14'h404, 0, r, e);
        if (wait_cycles + 2 < shortest[1]) shortest[1] = wait_cycles + 2;
        if (wait_cycles + 2 > longest_seen[1]) longest_seen[1] = wait_cycles + 2;
      end
      back_to_back = 1;
      for (int k = 0; k < 200; k++) begin
        apb(0, 14'h004, 0, r, e);
        if (k > 0 && wait_cycles + 1 < shortest[2]) shortest[2] = wait_cycles + 1;
        if (k > 0 && wait_cycles + 1 > longest_seen[2]) longest_seen[2] = wait_cycles + 1;
      end
      back_to_back = 0;
      psel = 0;
      $display("register transfer %0d to %0d cycles, table %0d to %0d, back-to-back register %0d to %0d",
               shortest[0], longest_seen[0], shortest[1], longest_seen[1], shortest[2], longest_seen[2]);
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end
endmodule
