// Second-order boxcar decimator by 4 for the ADC lanes
module energy_decim4 (
  input  logic        clk,
  input  logic        srst,
  input  logic        stb,
  input  logic [13:0] adc_i,
  input  logic [13:0] adc_q,
  output logic [15:0] dec_i,
  output logic [15:0] dec_q
);

  logic [17:0] int1_i;
  logic [17:0] int1_q;
  logic [17:0] int2_i;
  logic [17:0] int2_q;
  logic [17:0] dly1_i;
  logic [17:0] dly1_q;
  logic [17:0] comb1_i;
  logic [17:0] comb1_q;
  logic [17:0] dly2_i;
  logic [17:0] dly2_q;
  logic [17:0] comb2_i;
  logic [17:0] comb2_q;
  logic [18:0] round_i;
  logic [18:0] round_q;

  // integrators at fs
  always_ff @(posedge clk) begin
    if (srst) begin
      int1_i <= '0;
      int1_q <= '0;
      int2_i <= '0;
      int2_q <= '0;
    end else begin
      int1_i <= int1_i + {{4{adc_i[13]}}, adc_i};
      int1_q <= int1_q + {{4{adc_q[13]}}, adc_q};
      int2_i <= int2_i + int1_i;
      int2_q <= int2_q + int1_q;
    end
  end

  // combs at fs/4
  always_ff @(posedge clk) begin
    if (srst) begin
      dly1_i  <= '0;
      dly1_q  <= '0;
      comb1_i <= '0;
      comb1_q <= '0;
      dly2_i  <= '0;
      dly2_q  <= '0;
      comb2_i <= '0;
      comb2_q <= '0;
    end else if (stb) begin
      dly1_i  <= int2_i;
      dly1_q  <= int2_q;
      comb1_i <= int2_i - dly1_i;
      comb1_q <= int2_q - dly1_q;
      dly2_i  <= comb1_i;
      dly2_q  <= comb1_q;
      comb2_i <= comb1_i - dly2_i;
      comb2_q <= comb1_q - dly2_q;
    end
  end

  // gain 16 removed by a rounded shift of 2; the range fits 16 bits
  assign round_i = {comb2_i[17], comb2_i} + 19'd2 - {18'd0, comb2_i[17]};
  assign round_q = {comb2_q[17], comb2_q} + 19'd2 - {18'd0, comb2_q[17]};
  assign dec_i   = round_i[17:2];
  assign dec_q   = round_q[17:2];

endmodule
