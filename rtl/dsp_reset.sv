// dsp_rst_n is synchronized in both assertion and release, so that every
// dsp_clk register, the SRAM input registers among them, resets on a clock
// edge. In test mode the tester drives the reset directly.
module dsp_reset (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic srst
);

  logic rst_n_sync;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (rst_n_sync)
  );

  // Instantiated mux, so the test bypass has no gate-level path from the raw
  // reset in functional mode
  logic rst_n;

  sg13g2_mux2_1 u_bypass (
    .A0 (rst_n_sync),
    .A1 (rst_n_pin),
    .S  (test_mode),
    .X  (rst_n)
  );

  assign srst = ~rst_n;

endmodule
