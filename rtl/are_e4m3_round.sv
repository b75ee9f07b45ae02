// E4M3 rounding and encoding

module are_e4m3_round (
  input  logic [3:0] quanta,
  input  logic [4:0] exponent,
  input  logic       round_bit,
  input  logic       sticky,
  output logic [6:0] code,
  output logic       up,
  output logic       saturated
);

  localparam logic [8:0] CODE_MAX = 9'h07E;

  logic [4:0] count;
  logic [8:0] total;

  // Round to nearest, ties to an even count of quanta
  assign up = round_bit & (sticky | quanta[0]);
  assign count = {1'b0, quanta} + {4'd0, up};

  // Add the binade. The exponent counts binades above the subnormal range, so a carry out
  // of the mantissa moves into the exponent field by itself.
  assign total = {1'b0, exponent, 3'b000} + {4'd0, count};

  // Clamp at 448
  assign saturated = total > CODE_MAX;
  assign code = saturated ? CODE_MAX[6:0] : total[6:0];

endmodule
