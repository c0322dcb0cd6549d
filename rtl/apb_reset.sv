// APB reset: asynchronous assertion, release synchronized to pclk
module apb_reset (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic rst_n_sync;

  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      meta       <= 1'b0;
      rst_n_sync <= 1'b0;
    end else begin
      meta       <= 1'b1;
      rst_n_sync <= meta;
    end
  end

  sg13g2_mux2_1 u_bypass (
    .A0 (rst_n_sync),
    .A1 (rst_n_pin),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
