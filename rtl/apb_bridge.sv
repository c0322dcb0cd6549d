// APB3 slave on apb_clk. Every access is handed to the register file in the
// dsp domain over a 4-phase req/ack handshake, and pready is held low until
// the synchronized ack returns. The request fields have no reset and stay
// still while req is high, so the dsp side samples them as plain data. The
// dsp reset pin is synchronized here as well: while it shows the dsp domain
// in reset, an access completes at once with pslverr and req is dropped.
module apb_bridge (
  input  logic        pclk,
  input  logic        prst_n_pin,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        dsp_rst_n_pin,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [13:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        req,
  output logic        we,
  output logic [13:2] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata,
  input  logic        slverr
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    BUSY = 2'd1,
    DONE = 2'd2
  } bridge_state_t;

  bridge_state_t bridge_state;

  logic prst_n;
  logic ack_sync;
  logic dsp_rst_n_sync;
  logic dsp_down;
  logic load_request;
  logic load_read_data;
  logic request_clk;
  logic response_clk;

  // reset and synchronizers
  apb_reset u_reset (
    .clk       (pclk),
    .rst_n_pin (prst_n_pin),
    .test_mode (test_mode),
    .rst_n     (prst_n)
  );

  sync_2ff u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  sync_2ff u_dsp_rst_sync (
    .clk (pclk),
    .d   (dsp_rst_n_pin),
    .q   (dsp_rst_n_sync)
  );

  assign dsp_down = ~dsp_rst_n_sync;

  // transfer control
  // A new request waits for the previous ack to fall. After an APB reset in
  // mid-transfer this keeps the old acknowledge from ending the next access.
  assign load_request = (bridge_state == IDLE) & psel & ~dsp_down & ~ack_sync;

  assign load_read_data = ((bridge_state == IDLE) & psel & dsp_down & ~pwrite)
                        | ((bridge_state == BUSY) & (dsp_down | ack_sync) & ~we);

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      bridge_state <= IDLE;
      req          <= 1'b0;
      pready       <= 1'b0;
      pslverr      <= 1'b0;
    end else begin
      case (bridge_state)
        IDLE: begin
          if (psel && dsp_down) begin
            pready       <= 1'b1;
            pslverr      <= 1'b1;
            bridge_state <= DONE;
          end else if (load_request) begin
            req          <= 1'b1;
            bridge_state <= BUSY;
          end
        end
        BUSY: begin
          if (dsp_down) begin
            req          <= 1'b0;
            pready       <= 1'b1;
            pslverr      <= 1'b1;
            bridge_state <= DONE;
          end else if (ack_sync) begin
            req          <= 1'b0;
            pready       <= 1'b1;
            pslverr      <= slverr;
            bridge_state <= DONE;
          end
        end
        // DONE
        default: begin
          if (psel && penable) begin
            pready       <= 1'b0;
            bridge_state <= IDLE;
          end
        end
      endcase
    end
  end

  // request fields, no reset
  clock_gate u_request_gate (
    .clk     (pclk),
    .en      (load_request),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (load_request) begin
      we    <= pwrite;
      addr  <= paddr[13:2];
      wdata <= pwdata;
    end
  end

  // read data, loaded only when a read completes
  clock_gate u_response_gate (
    .clk     (pclk),
    .en      (load_read_data),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk or negedge prst_n) begin
    if (!prst_n) begin
      prdata <= 32'd0;
    end else if (load_read_data) begin
      if (dsp_down) begin
        prdata <= 32'd0;
      end else begin
        prdata <= rdata;
      end
    end
  end

endmodule
