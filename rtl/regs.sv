// Register file and table access on dsp_clk, behind the dsp half of the APB
// handshake. A request is taken once the synchronized req is high: the
// request fields are captured, decoded in the next cycle and performed in the
// cycle after that, or handed to a unit's table port. ack then rises and is
// held with rdata and slverr until req falls. After a dsp reset the file
// waits for req to be low first, so that a request cut off by the reset is
// never performed.
module regs #(
  parameter int PD_TAPS = 2
) (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        req,
  input  logic        we,
  input  logic [13:2] addr,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic [31:0] rdata,
  output logic        slverr,
  input  logic        carrier_off,
  input  logic [2:0]  state,
  input  logic [5:0]  channel,
  input  logic [31:0] fcw_now,
  input  logic        hop_pending,
  input  logic        cap_busy,
  input  logic        underrun,
  input  logic        lbt_busy,
  input  logic        lbt_clear,
  input  logic        cap_done,
  input  logic        hop_done,
  input  logic [31:0] energy_value,
  output logic        cfg_pr_ask,
  output logic        cfg_lbt_en,
  output logic        cfg_hop_en,
  output logic [7:0]  cfg_tari,
  output logic [7:0]  cfg_data1,
  output logic [7:0]  cfg_pw,
  output logic [7:0]  cfg_delim,
  output logic [8:0]  cfg_rtcal,
  output logic [9:0]  cfg_trcal,
  output logic [6:0]  cfg_edge_len,
  output logic [7:0]  cfg_edge_base,
  output logic [31:0] cfg_ch_base,
  output logic [31:0] cfg_ch_step,
  output logic [31:0] cfg_dwell,
  output logic [5:0]  cfg_hop_last,
  output logic [15:0] cfg_window,
  output logic [31:0] cfg_threshold,
  output logic [4:0]  cfg_cap_delay,
  output logic        cap_arm,
  output logic        coef_we,
  output logic [4:0]  coef_addr,
  output logic [15:0] coef_wdata,
  input  logic [15:0] coef_rdata,
  output logic        hop_we,
  output logic [5:0]  hop_addr,
  output logic [5:0]  hop_wdata,
  input  logic [5:0]  hop_rdata,
  output logic        edge_req,
  output logic        edge_we,
  output logic [7:0]  edge_addr,
  output logic [31:0] edge_wdata,
  input  logic [31:0] edge_rdata,
  input  logic        edge_rvalid,
  output logic        lut_req,
  output logic        lut_we,
  output logic [1:0]  lut_sel,
  output logic [7:0]  lut_addr,
  output logic [31:0] lut_wdata,
  input  logic [31:0] lut_rdata,
  input  logic        lut_rvalid,
  output logic        cap_req,
  output logic [8:0]  cap_addr,
  input  logic [31:0] cap_rdata,
  input  logic        cap_rvalid
);

  // ID: block 0x7DFE, all-layer revision 4; the metal revision comes from tie cells
  localparam logic [23:0] ID_FIXED = 24'h7DFE_04;
  localparam logic [7:0] METAL_REVISION = 8'h00;

  logic [7:0] metal_revision_value;

  metal_revision #(
    .VALUE (METAL_REVISION)
  ) u_metal_revision (
    .revision (metal_revision_value)
  );

  // register word numbers, byte offset / 4
  localparam logic [4:0] REG_ID      = 5'd0;
  localparam logic [4:0] REG_CTRL    = 5'd1;
  localparam logic [4:0] REG_STATUS  = 5'd2;
  localparam logic [4:0] REG_EVENTS  = 5'd3;
  localparam logic [4:0] REG_PIE0    = 5'd4;
  localparam logic [4:0] REG_PIE1    = 5'd5;
  localparam logic [4:0] REG_EDGE    = 5'd6;
  localparam logic [4:0] REG_CH_BASE = 5'd8;
  localparam logic [4:0] REG_CH_STEP = 5'd9;
  localparam logic [4:0] REG_HOP     = 5'd10;
  localparam logic [4:0] REG_DWELL   = 5'd11;
  localparam logic [4:0] REG_LISTEN  = 5'd12;
  localparam logic [4:0] REG_THRESH  = 5'd13;
  localparam logic [4:0] REG_ENERGY  = 5'd14;
  localparam logic [4:0] REG_CAPTURE = 5'd15;
  localparam logic [4:0] REG_FCW     = 5'd16;

  typedef enum logic [2:0] {
    WAIT_LOW = 3'd0,
    IDLE     = 3'd1,
    DECODE   = 3'd2,
    PERFORM  = 3'd3,
    TABLE    = 3'd4,
    ACKED    = 3'd5
  } access_state_t;

  access_state_t access_state;

  logic        req_sync;
  logic        capture;
  logic        capture_clk;
  logic        request_we;
  logic [13:2] request_addr;
  logic [31:0] request_wdata;

  // handshake input
  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // request capture
  // The raw fields come from apb_clk registers that are still while req is
  // high, so they are taken only once req_sync has been seen.
  assign capture = (access_state == IDLE) & req_sync;

  clock_gate u_capture_gate (
    .clk     (clk),
    .en      (capture | srst),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (srst) begin
      request_we   <= 1'b0;
      request_addr <= '0;
    end else if (capture) begin
      request_we   <= we;
      request_addr <= addr;
    end
  end

  always_ff @(posedge capture_clk) begin
    if (capture) begin
      request_wdata <= wdata;
    end
  end

  // address decode
  logic [4:0] word;
  logic       hit_reg;
  logic       hit_coef;
  logic       hit_hop;
  logic       hit_edge;
  logic       hit_cap;
  logic       hit_lut;
  logic       read_only;
  logic       hit_table;
  logic       refused;

  assign word = request_addr[6:2];

  assign hit_reg  = (request_addr[13:7] == 7'd0) & (word <= REG_FCW) & (word != 5'd7);
  assign hit_coef = (request_addr[13:7] == 7'd1);
  assign hit_hop  = (request_addr[13:8] == 6'd1);
  assign hit_edge = (request_addr[13:10] == 4'd1);
  assign hit_cap  = (request_addr[13:11] == 3'd2);
  assign hit_lut  = (request_addr[13:12] == 2'd2) & ({30'd0, request_addr[11:10]} < PD_TAPS);

  assign read_only = hit_cap
                   | (hit_reg & ((word == REG_ID) | (word == REG_STATUS)
                               | (word == REG_ENERGY) | (word == REG_FCW)));

  assign hit_table = hit_edge | hit_cap | hit_lut;

  assign refused = ~(hit_reg | hit_coef | hit_hop | hit_table)
                 | (request_we & read_only)
                 | (hit_table & ~carrier_off);

  // access strobes, one cycle each
  logic reg_write;
  logic reg_read;
  logic error;
  logic wait_edge;
  logic wait_lut;
  logic wait_cap;

  always_ff @(posedge clk) begin
    if (srst) begin
      reg_write <= 1'b0;
      reg_read  <= 1'b0;
      error     <= 1'b0;
      coef_we   <= 1'b0;
      hop_we    <= 1'b0;
      edge_req  <= 1'b0;
      lut_req   <= 1'b0;
      cap_req   <= 1'b0;
    end else begin
      reg_write <= (access_state == DECODE) & ~refused & hit_reg & request_we;
      reg_read  <= (access_state == DECODE) & ~refused & ~hit_table & ~request_we;
      error     <= (access_state == DECODE) & refused;
      coef_we   <= (access_state == DECODE) & ~refused & hit_coef & request_we;
      hop_we    <= (access_state == DECODE) & ~refused & hit_hop & request_we;
      edge_req  <= (access_state == DECODE) & ~refused & hit_edge;
      lut_req   <= (access_state == DECODE) & ~refused & hit_lut;
      cap_req   <= (access_state == DECODE) & ~refused & hit_cap;
    end
  end

  // ARM follows the write, so that the capture unit sees the new DELAY with it
  always_ff @(posedge clk) begin
    if (srst) begin
      cap_arm <= 1'b0;
    end else begin
      cap_arm <= reg_write & (word == REG_CAPTURE) & request_wdata[8];
    end
  end

  // the table that a pending access waits on
  always_ff @(posedge clk) begin
    if (srst) begin
      wait_edge <= 1'b0;
      wait_lut  <= 1'b0;
      wait_cap  <= 1'b0;
    end else if (access_state == DECODE) begin
      wait_edge <= hit_edge;
      wait_lut  <= hit_lut;
      wait_cap  <= hit_cap;
    end
  end

  logic table_rvalid;

  assign table_rvalid = (wait_edge & edge_rvalid)
                      | (wait_lut & lut_rvalid)
                      | (wait_cap & cap_rvalid);

  // handshake state
  always_ff @(posedge clk) begin
    if (srst) begin
      access_state <= WAIT_LOW;
      ack          <= 1'b0;
    end else begin
      case (access_state)
        WAIT_LOW: begin
          if (!req_sync) begin
            access_state <= IDLE;
          end
        end
        IDLE: begin
          if (req_sync) begin
            access_state <= DECODE;
          end
        end
        DECODE: begin
          if (!refused && hit_table) begin
            access_state <= TABLE;
          end else begin
            access_state <= PERFORM;
          end
        end
        PERFORM: begin
          ack          <= 1'b1;
          access_state <= ACKED;
        end
        TABLE: begin
          if (table_rvalid) begin
            ack          <= 1'b1;
            access_state <= ACKED;
          end
        end
        default: begin
          if (!req_sync) begin
            ack          <= 1'b0;
            access_state <= IDLE;
          end
        end
      endcase
    end
  end

  // table and memory port fields
  assign coef_addr  = request_addr[6:2];
  assign coef_wdata = request_wdata[15:0];
  assign hop_addr   = request_addr[7:2];
  assign hop_wdata  = request_wdata[5:0];
  assign edge_we    = request_we;
  assign edge_addr  = request_addr[9:2];
  assign edge_wdata = request_wdata;
  assign lut_we     = request_we;
  assign lut_sel    = request_addr[11:10];
  assign lut_addr   = request_addr[9:2];
  assign lut_wdata  = request_wdata;
  assign cap_addr   = request_addr[10:2];

  // configuration registers
  logic       config_clk;
  logic [6:0] edge_len_written;

  clock_gate u_config_gate (
    .clk     (clk),
    .en      (reg_write | srst),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  // EDGE_LEN is kept inside 1 to 64 so that the encoder never sees 0
  always_comb begin
    if (request_wdata[6:0] == 7'd0) begin
      edge_len_written = 7'd1;
    end else if (request_wdata[6:0] > 7'd64) begin
      edge_len_written = 7'd64;
    end else begin
      edge_len_written = request_wdata[6:0];
    end
  end

  always_ff @(posedge config_clk) begin
    if (srst) begin
      cfg_pr_ask    <= 1'b0;
      cfg_lbt_en    <= 1'b0;
      cfg_hop_en    <= 1'b0;
      cfg_tari      <= 8'h1A;
      cfg_data1     <= 8'h34;
      cfg_pw        <= 8'h0D;
      cfg_delim     <= 8'h34;
      cfg_rtcal     <= 9'h04E;
      cfg_trcal     <= 10'h09C;
      cfg_edge_len  <= 7'd4;
      cfg_edge_base <= 8'd0;
      cfg_ch_base   <= 32'd0;
      cfg_ch_step   <= 32'd0;
      cfg_hop_last  <= 6'd0;
      cfg_dwell     <= 32'hFFFF_FFFF;
      cfg_window    <= 16'h0100;
      cfg_threshold <= 32'hFFFF_FFFF;
      cfg_cap_delay <= 5'd0;
    end else if (reg_write) begin
      case (word)
        REG_CTRL: begin
          cfg_pr_ask <= request_wdata[0];
          cfg_lbt_en <= request_wdata[1];
          cfg_hop_en <= request_wdata[2];
        end
        REG_PIE0: begin
          cfg_tari  <= request_wdata[7:0];
          cfg_data1 <= request_wdata[15:8];
          cfg_pw    <= request_wdata[23:16];
          cfg_delim <= request_wdata[31:24];
        end
        REG_PIE1: begin
          cfg_rtcal <= request_wdata[8:0];
          cfg_trcal <= request_wdata[25:16];
        end
        REG_EDGE: begin
          cfg_edge_len  <= edge_len_written;
          cfg_edge_base <= request_wdata[15:8];
        end
        REG_CH_BASE: begin
          cfg_ch_base <= request_wdata;
        end
        REG_CH_STEP: begin
          cfg_ch_step <= request_wdata;
        end
        REG_HOP: begin
          cfg_hop_last <= request_wdata[5:0];
        end
        REG_DWELL: begin
          cfg_dwell <= request_wdata;
        end
        REG_LISTEN: begin
          cfg_window <= request_wdata[15:0];
        end
        REG_THRESH: begin
          cfg_threshold <= request_wdata;
        end
        REG_CAPTURE: begin
          cfg_cap_delay <= request_wdata[4:0];
        end
        default: begin
        end
      endcase
    end
  end

  // events
  // cap_done is the capture unit's done level, so its rising edge is the event.
  logic [4:0] events;
  logic [4:0] events_clear;
  logic       cap_done_last;
  logic       cap_done_rise;

  assign events_clear = (reg_write && word == REG_EVENTS) ? request_wdata[4:0] : 5'd0;

  assign cap_done_rise = cap_done & ~cap_done_last;

  // An event in the same cycle as its clear stays set, so that none is lost.
  always_ff @(posedge clk) begin
    if (srst) begin
      events        <= 5'd0;
      cap_done_last <= 1'b0;
    end else begin
      events        <= (events & ~events_clear)
                     | {cap_done_rise, hop_done, lbt_clear, lbt_busy, underrun};
      cap_done_last <= cap_done;
    end
  end

  // result of the last listen
  logic lbt_last;

  always_ff @(posedge clk) begin
    if (srst) begin
      lbt_last <= 1'b0;
    end else if (lbt_busy) begin
      lbt_last <= 1'b1;
    end else if (lbt_clear) begin
      lbt_last <= 1'b0;
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (hit_coef) begin
      read_value = {16'd0, coef_rdata};
    end else if (hit_hop) begin
      read_value = {26'd0, hop_rdata};
    end else begin
      case (word)
        REG_ID:      read_value = {ID_FIXED, metal_revision_value};
        REG_CTRL:    read_value = {29'd0, cfg_hop_en, cfg_lbt_en, cfg_pr_ask};
        REG_STATUS:  read_value = {18'd0, channel, 1'b0, lbt_last, cap_done, cap_busy, hop_pending, state};
        REG_EVENTS:  read_value = {27'd0, events};
        REG_PIE0:    read_value = {cfg_delim, cfg_pw, cfg_data1, cfg_tari};
        REG_PIE1:    read_value = {6'd0, cfg_trcal, 7'd0, cfg_rtcal};
        REG_EDGE:    read_value = {16'd0, cfg_edge_base, 1'b0, cfg_edge_len};
        REG_CH_BASE: read_value = cfg_ch_base;
        REG_CH_STEP: read_value = cfg_ch_step;
        REG_HOP:     read_value = {26'd0, cfg_hop_last};
        REG_DWELL:   read_value = cfg_dwell;
        REG_LISTEN:  read_value = {16'd0, cfg_window};
        REG_THRESH:  read_value = cfg_threshold;
        REG_ENERGY:  read_value = energy_value;
        REG_CAPTURE: read_value = {27'd0, cfg_cap_delay};
        REG_FCW:     read_value = fcw_now;
        default:     read_value = 32'd0;
      endcase
    end
  end

  logic [31:0] table_rdata;

  assign table_rdata = ({32{wait_edge}} & edge_rdata)
                     | ({32{wait_lut}} & lut_rdata)
                     | ({32{wait_cap}} & cap_rdata);

  // response, held while ack is high
  // rdata and slverr have no reset. A dsp reset can land after ack has
  // already reached the bridge's synchronizer, and the bridge then still
  // loads them, so they must keep the finished access's response.
  logic load_response;
  logic response_clk;

  assign load_response = (access_state == PERFORM) | ((access_state == TABLE) & table_rvalid);

  clock_gate u_response_gate (
    .clk     (clk),
    .en      (load_response),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (load_response) begin
      slverr <= error;
    end
  end

  always_ff @(posedge response_clk) begin
    if (access_state == PERFORM) begin
      if (reg_read) begin
        rdata <= read_value;
      end else begin
        rdata <= 32'd0;
      end
    end else if (load_response) begin
      if (request_we) begin
        rdata <= 32'd0;
      end else begin
        rdata <= table_rdata;
      end
    end
  end

endmodule
