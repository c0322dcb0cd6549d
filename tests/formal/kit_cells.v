// Models of the kit cells in the RTL for the formal checks. The clock gate stays
// a black box, so that the checks find it by name. Each SRAM holds no words: a
// read returns any value, and touched flips on every access, so that an access
// counts as a change of state.
(* blackbox *)
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
endmodule

module sg13g2_mux2_1 (
  input  A0,
  input  A1,
  input  S,
  output X
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_tiehi (
  output L_HI
);
  assign L_HI = 1'b1;
endmodule

module sg13g2_tielo (
  output L_LO
);
  assign L_LO = 1'b0;
endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input             A_CLK,
  input             A_MEN,
  input             A_WEN,
  input             A_REN,
  input      [7:0]  A_ADDR,
  input      [31:0] A_DIN,
  input             A_DLY,
  output reg [31:0] A_DOUT,
  input      [31:0] A_BM,
  input             A_BIST_CLK,
  input             A_BIST_EN,
  input             A_BIST_MEN,
  input             A_BIST_WEN,
  input             A_BIST_REN,
  input      [7:0]  A_BIST_ADDR,
  input      [31:0] A_BIST_DIN,
  input      [31:0] A_BIST_BM
);
  (* keep *) reg touched;

  always @(posedge A_CLK) begin
    if (A_MEN) touched <= ~touched;
    if (A_MEN & A_REN) A_DOUT <= $anyseq;
  end
endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input             A_CLK,
  input             A_MEN,
  input             A_WEN,
  input             A_REN,
  input      [7:0]  A_ADDR,
  input      [63:0] A_DIN,
  input             A_DLY,
  output reg [63:0] A_DOUT,
  input      [63:0] A_BM,
  input             A_BIST_CLK,
  input             A_BIST_EN,
  input             A_BIST_MEN,
  input             A_BIST_WEN,
  input             A_BIST_REN,
  input      [7:0]  A_BIST_ADDR,
  input      [63:0] A_BIST_DIN,
  input      [63:0] A_BIST_BM
);
  (* keep *) reg touched;

  always @(posedge A_CLK) begin
    if (A_MEN) touched <= ~touched;
    if (A_MEN & A_REN) A_DOUT <= $anyseq;
  end
endmodule
