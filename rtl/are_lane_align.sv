// E4M3 decode and alignment

module are_lane_align
  import are_pkg::*;
(
  input  logic [7:0]           element,
  input  logic [SHIFT_W-1:0]   shift,
  output logic                 sign,
  output logic [ACC_WIDTH-2:0] magnitude,
  output logic                 nan
);

  logic [3:0]  exponent;
  logic [2:0]  mantissa;
  logic [17:0] decoded;

  assign sign = element[7];
  assign exponent = element[6:3];
  assign mantissa = element[2:0];

  // Flag the two NaN codes
  assign nan = element[6:0] == 7'h7F;

  // Decode to units of 2^-9
  always_comb begin
    if (exponent == 4'd0) begin
      decoded = {15'd0, mantissa};
    end else begin
      decoded = {14'd0, 1'b1, mantissa} << (exponent - 4'd1);
    end
  end

  // Align to the largest scale, truncating toward zero
  assign magnitude = {decoded, {GUARD{1'b0}}} >> shift;

endmodule
