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
  output logic [COPIES-1:0][SHIFT_W-1:0] sum_shift,
  output logic [COPIES-1:0][SHIFT_W-1:0] residual_shift
);

  localparam logic [7:0] SHIFT_MAX = 8'((1 << SHIFT_W) - 1);

  logic [7:0]         frame_next;
  logic [7:0]         sum_gap;
  logic [7:0]         residual_gap;
  logic [SHIFT_W-1:0] sum_shift_next;
  logic [SHIFT_W-1:0] residual_shift_next;

  // Take the larger scale as the frame. A residual pass carries its own scale on.
  assign frame_next = (pass || residual_scale > scale_max) ? residual_scale : scale_max;

  // Shift the lower term down, saturating at 31
  assign sum_gap = frame_next - scale_max;
  assign residual_gap = frame_next - residual_scale;
  assign sum_shift_next = sum_gap > SHIFT_MAX ? '1 : sum_gap[SHIFT_W-1:0];
  assign residual_shift_next = residual_gap > SHIFT_MAX ? '1 : residual_gap[SHIFT_W-1:0];

  // Keep one copy of the shifts for each lane group, so that the wire across the partition
  // ends at a register. Synthesis must keep these equal registers apart.
  always_ff @(posedge clk) begin
    frame <= frame_next;
    for (int copy = 0; copy < COPIES; copy++) begin
      sum_shift[copy] <= sum_shift_next;
      residual_shift[copy] <= residual_shift_next;
    end
  end

endmodule
