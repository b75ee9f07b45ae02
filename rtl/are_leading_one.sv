// Leading one

module are_leading_one #(
  parameter int WIDTH = 26,
  parameter int POSITION_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      value,
  output logic [POSITION_W-1:0] position,
  output logic                  zero
);

  // Take the highest set bit
  always_comb begin
    position = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i]) begin
        position = POSITION_W'(i);
      end
    end
  end

  assign zero = value == '0;

endmodule
