// Hop list, 64 channel numbers, with a host port and a lookup port
module sched_hop (
  input  logic       clk,
  input  logic       srst,
  input  logic       scan_en,
  input  logic       hop_we,
  input  logic [5:0] hop_addr,
  input  logic [5:0] hop_wdata,
  output logic [5:0] hop_rdata,
  input  logic [5:0] lookup_index,
  output logic [5:0] lookup_channel
);

  logic       gclk;
  logic [5:0] entry [0:63];

  // the list is clocked only for host writes and reset
  clock_gate u_gate (
    .clk     (clk),
    .en      (srst | hop_we),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 64; k++) begin
      if (srst) begin
        entry[k] <= '0;
      end else if (hop_we && (hop_addr == 6'(k))) begin
        entry[k] <= hop_wdata;
      end
    end
  end

  assign hop_rdata      = entry[hop_addr];
  assign lookup_channel = entry[lookup_index];

endmodule
