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

  logic [8:0] total;
  logic [8:0] total_up;
  logic       saturated_up;
  logic       saturated_down;

  // Add the binade. The exponent counts binades above the subnormal range, so a carry out
  // of the mantissa moves into the exponent field by itself.
  assign total = {1'b0, exponent, 3'b000} + {5'd0, quanta};

  // Prepare the code both ways, so that the rounding decision only selects. An incremented
  // bit flips when every bit below it is set.
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      total_up[i] = total[i] ^ ((total & 9'((1 << i) - 1)) == 9'((1 << i) - 1));
    end
  end

  assign saturated_down = total > CODE_MAX;
  assign saturated_up = total_up > CODE_MAX;

  // Round to nearest, ties to an even count of quanta, and clamp at 448
  assign up = round_bit & (sticky | quanta[0]);
  assign saturated = up ? saturated_up : saturated_down;
  assign code = saturated ? CODE_MAX[6:0] : up ? total_up[6:0] : total[6:0];

endmodule
