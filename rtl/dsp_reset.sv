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

  assign srst = test_mode ? ~rst_n_pin : ~rst_n_sync;

endmodule
