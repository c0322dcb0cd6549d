// Phasor of the energy detector's channel mixer. A phase accumulator steps by
// four times the channel's increment once per decimated sample (step), and
// cos and sin (Q1.11, amplitude 2047) come from a table of the first octant,
// addressed by the phase rounded to 10 bits and mirrored into the other seven
// octants. start loads the increment and clears the phase; the two low phase
// bits are always zero and are not kept.
module energy_phasor (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        start,
  input  logic        step,
  input  logic [31:0] fcw,
  output logic [11:0] cos_out,
  output logic [11:0] sin_out
);

  logic        phase_gclk;
  logic        increment_gclk;
  logic [29:0] increment;
  logic [29:0] phase;
  logic [9:0]  index;
  logic [2:0]  octant;
  logic [7:0]  address;
  logic [21:0] entry;
  logic [10:0] near;
  logic [10:0] far;
  logic [10:0] mag_cos;
  logic [10:0] mag_sin;

  clock_gate u_increment_gate (
    .clk     (clk),
    .en      (srst | start),
    .scan_en (scan_en),
    .gclk    (increment_gclk)
  );

  clock_gate u_phase_gate (
    .clk     (clk),
    .en      (srst | start | step),
    .scan_en (scan_en),
    .gclk    (phase_gclk)
  );

  // four times the increment, modulo 2^32, without its two zero bits
  always_ff @(posedge increment_gclk) begin
    if (srst) begin
      increment <= '0;
    end else begin
      increment <= fcw[29:0];
    end
  end

  always_ff @(posedge phase_gclk) begin
    if (srst | start) begin
      phase <= '0;
    end else begin
      phase <= phase + increment;
    end
  end

  // phase rounded to 10 bits, half up, modulo a turn
  assign index   = phase[29:20] + {9'd0, phase[19]};
  assign octant  = index[9:7];
  assign address = octant[0] ? (8'd128 - {1'b0, index[6:0]}) : {1'b0, index[6:0]};

  // round(2047 cos) and round(2047 sin) of address x 2 pi / 1024
  always_comb begin
    case (address)
      8'd0: entry = {11'd2047, 11'd0};
      8'd1: entry = {11'd2047, 11'd13};
      8'd2: entry = {11'd2047, 11'd25};
      8'd3: entry = {11'd2047, 11'd38};
      8'd4: entry = {11'd2046, 11'd50};
      8'd5: entry = {11'd2046, 11'd63};
      8'd6: entry = {11'd2046, 11'd75};
      8'd7: entry = {11'd2045, 11'd88};
      8'd8: entry = {11'd2045, 11'd100};
      8'd9: entry = {11'd2044, 11'd113};
      8'd10: entry = {11'd2043, 11'd126};
      8'd11: entry = {11'd2042, 11'd138};
      8'd12: entry = {11'd2041, 11'd151};
      8'd13: entry = {11'd2040, 11'd163};
      8'd14: entry = {11'd2039, 11'd176};
      8'd15: entry = {11'd2038, 11'd188};
      8'd16: entry = {11'd2037, 11'd201};
      8'd17: entry = {11'd2036, 11'd213};
      8'd18: entry = {11'd2035, 11'd226};
      8'd19: entry = {11'd2033, 11'd238};
      8'd20: entry = {11'd2032, 11'd251};
      8'd21: entry = {11'd2030, 11'd263};
      8'd22: entry = {11'd2028, 11'd275};
      8'd23: entry = {11'd2027, 11'd288};
      8'd24: entry = {11'd2025, 11'd300};
      8'd25: entry = {11'd2023, 11'd313};
      8'd26: entry = {11'd2021, 11'd325};
      8'd27: entry = {11'd2019, 11'd338};
      8'd28: entry = {11'd2017, 11'd350};
      8'd29: entry = {11'd2015, 11'd362};
      8'd30: entry = {11'd2012, 11'd375};
      8'd31: entry = {11'd2010, 11'd387};
      8'd32: entry = {11'd2008, 11'd399};
      8'd33: entry = {11'd2005, 11'd412};
      8'd34: entry = {11'd2003, 11'd424};
      8'd35: entry = {11'd2000, 11'd436};
      8'd36: entry = {11'd1997, 11'd449};
      8'd37: entry = {11'd1994, 11'd461};
      8'd38: entry = {11'd1992, 11'd473};
      8'd39: entry = {11'd1989, 11'd485};
      8'd40: entry = {11'd1986, 11'd497};
      8'd41: entry = {11'd1983, 11'd510};
      8'd42: entry = {11'd1979, 11'd522};
      8'd43: entry = {11'd1976, 11'd534};
      8'd44: entry = {11'd1973, 11'd546};
      8'd45: entry = {11'd1969, 11'd558};
      8'd46: entry = {11'd1966, 11'd570};
      8'd47: entry = {11'd1962, 11'd582};
      8'd48: entry = {11'd1959, 11'd594};
      8'd49: entry = {11'd1955, 11'd606};
      8'd50: entry = {11'd1951, 11'd618};
      8'd51: entry = {11'd1948, 11'd630};
      8'd52: entry = {11'd1944, 11'd642};
      8'd53: entry = {11'd1940, 11'd654};
      8'd54: entry = {11'd1936, 11'd666};
      8'd55: entry = {11'd1932, 11'd678};
      8'd56: entry = {11'd1927, 11'd690};
      8'd57: entry = {11'd1923, 11'd701};
      8'd58: entry = {11'd1919, 11'd713};
      8'd59: entry = {11'd1914, 11'd725};
      8'd60: entry = {11'd1910, 11'd737};
      8'd61: entry = {11'd1905, 11'd748};
      8'd62: entry = {11'd1901, 11'd760};
      8'd63: entry = {11'd1896, 11'd772};
      8'd64: entry = {11'd1891, 11'd783};
      8'd65: entry = {11'd1886, 11'd795};
      8'd66: entry = {11'd1881, 11'd807};
      8'd67: entry = {11'd1876, 11'd818};
      8'd68: entry = {11'd1871, 11'd830};
      8'd69: entry = {11'd1866, 11'd841};
      8'd70: entry = {11'd1861, 11'd852};
      8'd71: entry = {11'd1856, 11'd864};
      8'd72: entry = {11'd1850, 11'd875};
      8'd73: entry = {11'd1845, 11'd887};
      8'd74: entry = {11'd1840, 11'd898};
      8'd75: entry = {11'd1834, 11'd909};
      8'd76: entry = {11'd1828, 11'd920};
      8'd77: entry = {11'd1823, 11'd932};
      8'd78: entry = {11'd1817, 11'd943};
      8'd79: entry = {11'd1811, 11'd954};
      8'd80: entry = {11'd1805, 11'd965};
      8'd81: entry = {11'd1799, 11'd976};
      8'd82: entry = {11'd1793, 11'd987};
      8'd83: entry = {11'd1787, 11'd998};
      8'd84: entry = {11'd1781, 11'd1009};
      8'd85: entry = {11'd1775, 11'd1020};
      8'd86: entry = {11'd1769, 11'd1031};
      8'd87: entry = {11'd1762, 11'd1042};
      8'd88: entry = {11'd1756, 11'd1052};
      8'd89: entry = {11'd1749, 11'd1063};
      8'd90: entry = {11'd1743, 11'd1074};
      8'd91: entry = {11'd1736, 11'd1085};
      8'd92: entry = {11'd1729, 11'd1095};
      8'd93: entry = {11'd1723, 11'd1106};
      8'd94: entry = {11'd1716, 11'd1116};
      8'd95: entry = {11'd1709, 11'd1127};
      8'd96: entry = {11'd1702, 11'd1137};
      8'd97: entry = {11'd1695, 11'd1148};
      8'd98: entry = {11'd1688, 11'd1158};
      8'd99: entry = {11'd1681, 11'd1168};
      8'd100: entry = {11'd1674, 11'd1179};
      8'd101: entry = {11'd1666, 11'd1189};
      8'd102: entry = {11'd1659, 11'd1199};
      8'd103: entry = {11'd1652, 11'd1209};
      8'd104: entry = {11'd1644, 11'd1219};
      8'd105: entry = {11'd1637, 11'd1229};
      8'd106: entry = {11'd1629, 11'd1239};
      8'd107: entry = {11'd1621, 11'd1249};
      8'd108: entry = {11'd1614, 11'd1259};
      8'd109: entry = {11'd1606, 11'd1269};
      8'd110: entry = {11'd1598, 11'd1279};
      8'd111: entry = {11'd1590, 11'd1289};
      8'd112: entry = {11'd1582, 11'd1299};
      8'd113: entry = {11'd1574, 11'd1308};
      8'd114: entry = {11'd1566, 11'd1318};
      8'd115: entry = {11'd1558, 11'd1328};
      8'd116: entry = {11'd1550, 11'd1337};
      8'd117: entry = {11'd1542, 11'd1347};
      8'd118: entry = {11'd1533, 11'd1356};
      8'd119: entry = {11'd1525, 11'd1365};
      8'd120: entry = {11'd1517, 11'd1375};
      8'd121: entry = {11'd1508, 11'd1384};
      8'd122: entry = {11'd1500, 11'd1393};
      8'd123: entry = {11'd1491, 11'd1402};
      8'd124: entry = {11'd1483, 11'd1411};
      8'd125: entry = {11'd1474, 11'd1421};
      8'd126: entry = {11'd1465, 11'd1430};
      8'd127: entry = {11'd1456, 11'd1439};
      8'd128: entry = {11'd1447, 11'd1447};
      default: entry = '0;
    endcase
  end

  assign near = entry[21:11];
  assign far  = entry[10:0];

  // octants 1, 2, 5 and 6 swap cos and sin
  assign mag_cos = (octant[0] ^ octant[1]) ? far : near;
  assign mag_sin = (octant[0] ^ octant[1]) ? near : far;

  // cos is negative in octants 2 to 5, sin in octants 4 to 7
  assign cos_out = (octant[1] ^ octant[2]) ? -{1'b0, mag_cos} : {1'b0, mag_cos};
  assign sin_out = octant[2] ? -{1'b0, mag_sin} : {1'b0, mag_sin};

endmodule
