// Slice lane datapath

module are_slice_lane
  import are_pkg::*;
(
  input  logic [PORTS-1:0]              align_clk,
  input  logic                          sum_clk,
  input  logic [PORTS-1:0][7:0]         element,
  input  logic [PORTS-1:0][SHIFT_W-1:0] shift,
  output logic [SUM_W-1:0]              sum
);

  logic [PORTS-1:0]                sign;
  logic [PORTS-1:0][ACC_WIDTH-2:0] magnitude;
  logic [PORTS-1:0]                nan;
  logic [PORTS-1:0]                sign_q;
  logic [PORTS-1:0][ACC_WIDTH-2:0] magnitude_q;
  logic [PORTS-1:0]                nan_q;
  logic [SUM_W-1:0]                lane_sum;
  logic [SUM_W-1:0]                sum_q;

  // Decode and align each port. The sign is applied in the adder of the next stage, which
  // keeps the negation off the path from the memory output.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic                 port_sign_q;
    logic [ACC_WIDTH-2:0] port_magnitude_q;
    logic                 port_nan_q;

    are_lane_align u_align (
      .element   (element[p]),
      .shift     (shift[p]),
      .sign      (sign[p]),
      .magnitude (magnitude[p]),
      .nan       (nan[p])
    );

    always_ff @(posedge align_clk[p]) begin
      port_sign_q <= sign[p];
      port_magnitude_q <= magnitude[p];
      port_nan_q <= nan[p];
    end

    assign sign_q[p] = port_sign_q;
    assign magnitude_q[p] = port_magnitude_q;
    assign nan_q[p] = port_nan_q;
  end

  // Add the four ports
  are_lane_sum u_sum (
    .sign      (sign_q),
    .magnitude (magnitude_q),
    .nan       (nan_q),
    .sum       (lane_sum)
  );

  always_ff @(posedge sum_clk) begin
    sum_q <= lane_sum;
  end

  assign sum = sum_q;

endmodule
