// Block maximum and new scale

module are_block_max
  import are_pkg::*;
(
  input  logic                              clk,
  input  logic [LANES-1:0][VAL_W-2:0]       magnitude,
  input  logic [7:0]                        frame,
  output logic [LANES/SLICE_LANES-1:0][6:0] shift_floor,
  output logic [7:0]                        scale
);

  localparam int MAGNITUDE_W = VAL_W - 1;
  localparam int GROUPS = LANES / SLICE_LANES;

  // The top binade of E4M3 (256 to 448) has its leading one at 2^17 units of 2^-9
  localparam int TOP_BIT = 17;
  localparam int MANTISSA_BITS = 3;
  localparam int SCALE_MAX = 254;

  logic [GROUPS-1:0][MAGNITUDE_W-1:0] group_or;
  logic [GROUPS-1:0][MAGNITUDE_W-1:0] group_or_s7;
  logic [MAGNITUDE_W-1:0]             block_or;
  logic [4:0]                         lead;
  logic                               zero;
  logic signed [9:0]                  frame_wide;
  logic signed [9:0]                  lead_wide;
  logic signed [9:0]                  scale_free;
  logic [7:0]                         scale_next;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [9:0]                  floor_next;
  // verilator lint_on UNUSEDSIGNAL

  // OR the magnitudes of each lane group and register the result beside the group. Only
  // the four group results cross the partition.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_comb begin
      group_or[g] = '0;
      for (int j = 0; j < SLICE_LANES; j++) begin
        group_or[g] = group_or[g] | magnitude[SLICE_LANES*g + j];
      end
    end
  end

  always_ff @(posedge clk) begin
    group_or_s7 <= group_or;
  end

  always_comb begin
    block_or = '0;
    for (int g = 0; g < GROUPS; g++) begin
      block_or = block_or | group_or_s7[g];
    end
  end

  // Find the leading one of the block
  are_leading_one #(
    .WIDTH      (MAGNITUDE_W),
    .POSITION_W (5)
  ) u_lead (
    .value    (block_or),
    .position (lead),
    .zero     (zero)
  );

  // Set the new scale and the shift floor (least quantum exponent plus 3) for every lane.
  // A scale above 254 or below 0 is clamped, and the floor follows the clamp. An empty
  // block takes scale 0.
  assign frame_wide = $signed({2'b00, frame});
  assign lead_wide = $signed({5'd0, lead});
  assign scale_free = frame_wide + lead_wide - 10'(TOP_BIT + GUARD);

  always_comb begin
    if (!zero && scale_free > 10'(SCALE_MAX)) begin
      scale_next = 8'(SCALE_MAX);
      floor_next = 10'(SCALE_MAX + GUARD + MANTISSA_BITS) - frame_wide;
    end else if (zero || scale_free < 0) begin
      scale_next = '0;
      floor_next = 10'(GUARD + MANTISSA_BITS) - frame_wide;
    end else begin
      scale_next = scale_free[7:0];
      floor_next = lead_wide - 10'(TOP_BIT - MANTISSA_BITS);
    end
  end

  // Keep one copy of the shift floor for each lane group, so that the broadcast across the
  // partition ends at a register. Synthesis must keep these equal registers apart.
  always_ff @(posedge clk) begin
    scale <= scale_next;
    for (int g = 0; g < GROUPS; g++) begin
      shift_floor[g] <= floor_next[6:0];
    end
  end

endmodule
