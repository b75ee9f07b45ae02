// Leading one

module are_leading_one #(
  parameter int WIDTH = 26,
  parameter int POSITION_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      value,
  output logic [POSITION_W-1:0] position,
  output logic                  zero
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SIZE = 1 << LEVELS;

  logic [LEVELS:0][SIZE-1:0]                 found;
  logic [LEVELS:0][SIZE-1:0][POSITION_W-1:0] place;

  // Merge the halves of each span, the upper half first, so that the depth grows with the
  // logarithm of the width
  always_comb begin
    found = '0;
    place = '0;
    found[0] = SIZE'(value);
    for (int level = 0; level < LEVELS; level++) begin
      for (int node = 0; node < (SIZE >> (level + 1)); node++) begin
        found[level + 1][node] = found[level][2 * node + 1] || found[level][2 * node];
        if (found[level][2 * node + 1]) begin
          place[level + 1][node] = place[level][2 * node + 1] | POSITION_W'(1 << level);
        end else begin
          place[level + 1][node] = place[level][2 * node];
        end
      end
    end
  end

  assign position = place[LEVELS][0];
  assign zero = !found[LEVELS][0];

endmodule
