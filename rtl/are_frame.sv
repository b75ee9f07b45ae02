// Block frame

module are_frame
  import are_pkg::*;
#(
  parameter int COPIES = 4
) (
  input  logic                           clk,
  input  logic [7:0]                     scale_max,
  input  logic [7:0]                     residual_scale,
  input  logic                           pass,
  output logic [7:0]                     frame,
  output logic [SHIFT_W-1:0]             sum_shift,
  output logic [COPIES-1:0][SHIFT_W-1:0] residual_shift
);

  localparam logic [8:0] SHIFT_MAX = 9'((1 << SHIFT_W) - 1);

  logic [8:0]         sum_gap;
  logic [8:0]         residual_gap;
  logic               residual_above;
  logic [SHIFT_W-1:0] sum_gap_limited;
  logic [SHIFT_W-1:0] residual_gap_limited;
  logic [SHIFT_W-1:0] residual_shift_q;

  // Take both gaps at once. The sign of one picks the frame, and a residual pass carries
  // its own scale on.
  assign sum_gap = {1'b0, residual_scale} - {1'b0, scale_max};
  assign residual_gap = {1'b0, scale_max} - {1'b0, residual_scale};
  assign residual_above = pass || residual_gap[8];

  // Shift the lower term down, saturating at 31
  assign sum_gap_limited = sum_gap > SHIFT_MAX ? '1 : sum_gap[SHIFT_W-1:0];
  assign residual_gap_limited = residual_gap > SHIFT_MAX ? '1 : residual_gap[SHIFT_W-1:0];

  always_ff @(posedge clk) begin
    frame <= residual_above ? residual_scale : scale_max;
    sum_shift <= residual_above ? sum_gap_limited : '0;
    residual_shift_q <= residual_above ? '0 : residual_gap_limited;
  end

  // Keep one copy of the residual shift for each lane group, a stage later, so that the
  // wire across the partition ends at a register. Each lane takes its own copy of the sum
  // shift. Synthesis must keep these equal registers apart.
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      residual_shift[copy] <= residual_shift_q;
    end
  end

endmodule
